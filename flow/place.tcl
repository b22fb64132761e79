# ============================================================================
# place.tcl  Electrical and timing repair, detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage global

set block [ord::get_db_block]
set report_dir $build_dir/place
file mkdir $report_dir

# The scan enable tree is repaired with the case lifted, as in global
# placement.
unset_case_analysis [get_ports scan_en]

# Texture stage registers were held at their pins through global placement
foreach inst [$block getInsts] {
  if {[regexp {^u_tex_stage_(north|south)\.q} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
# Slew repair alone strings small buffers along the long nets across the
# field, so a setup pass follows that rebuffers and resizes the worst paths.
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 0

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
read_constraints
check_constraints
save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 1 > $report_dir/setup.rpt
report_tns -digits 1 >> $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set instances 0
set slvt      0
foreach inst [$block getInsts] {
  incr instances
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
utl::report [format "SLVT %d of %d instances (%.1f%%)" $slvt $instances [expr {100.0 * $slvt / $instances}]]

# The global route gives the congestion map only. Its guides are not kept,
# since the database was saved before it, and two rip-up rounds are enough to
# show where the overflow sits. The router stops on an edge counter overflow
# (GRT-0228) in the heaviest channel, so a failure here is reported and the
# saved database stands.
set congestion_rounds 2
if {[catch {global_route -allow_congestion -congestion_iterations $congestion_rounds -verbose \
              -congestion_report_file $report_dir/congestion.rpt} message]} {
  utl::warn FLW 30 "Congestion estimate stopped: $message"
}
