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
# Input path detours
# ----------------------------------------------------------------------------
# Global placement weighs a gate whose other inputs come from one side and
# whose load lies on the far side the same anywhere between them. On run 29
# the L2 request select's AND3 stood 180 um west of the register it feeds,
# and the load select crossed the die and back through eight buffers. A gate
# on an input path within the margin, whose only load lies past buffers
# alone, moves beside that load where the path runs at least 30 um shorter.
# No path through such a gate runs longer, since every one continues to the
# same load. The buffers on both sides go, and repair buffers the nets again.
set detour_margin 150.0
set detour_limit  [expr {30 * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement

proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc load_count {pin} {
  llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

set detour_moves   {}
set detour_buffers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 5000 -endpoint_path_count 1 -slack_max $detour_margin] {
  set pins  [lmap point [get_property $path points] {get_property $point pin}]
  set cells {}
  for {set i 1} {$i + 1 < [llength $pins] - 1} {incr i 2} {
    set iterm [sta::sta_to_db_pin [lindex $pins $i]]
    lappend cells [list [$iterm getInst] [lindex $pins $i] [lindex $pins [expr {$i + 1}]]]
  }
  for {set k 0} {$k < [llength $cells]} {incr k} {
    lassign [lindex $cells $k] inst input output
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock] || [$inst isFixed]} continue
    if {[dict exists $detour_moves [$inst getName]]} continue

    set before {}
    set j [expr {$k - 1}]
    while {$j >= 0 && [string match BUF* [[[lindex $cells $j 0] getMaster] getName]]} {
      lappend before [[lindex $cells $j 0] getName]
      incr j -1
    }
    set source [expr {$j >= 0 ? [pin_point [lindex $cells $j 2]] : [pin_point [lindex $pins 0]]}]

    set after  {}
    set single [expr {[load_count $output] == 1}]
    set j [expr {$k + 1}]
    while {$j < [llength $cells] && [string match BUF* [[[lindex $cells $j 0] getMaster] getName]]} {
      lappend after [[lindex $cells $j 0] getName]
      set single [expr {$single && [load_count [lindex $cells $j 2]] == 1}]
      incr j
    }
    if {!$single} continue
    set load_pin [expr {$j < [llength $cells] ? [lindex $cells $j 1] : [lindex $pins end]}]
    set load     [pin_point $load_pin]
    set here     [pin_point $input]
    set saving   [expr {[distance $source $here] + [distance $here $load] - [distance $source $load]}]
    if {$saving < $detour_limit} continue

    set target [[[sta::sta_to_db_pin $load_pin] getInst] getLocation]
    dict set detour_moves [$inst getName] [list {*}[$inst getLocation] {*}$target \
                                              [expr {$saving / double([$block getDbUnitsPerMicron])}]]
    $inst setLocation {*}$target
    foreach name [concat $before $after] { dict set detour_buffers $name 1 }
  }
}
dict for {name move} $detour_moves {
  utl::report [format "Input path detour: %s from (%d, %d) to (%d, %d), %.1f um shorter" $name {*}$move]
}
set buffer_names [dict keys $detour_buffers]
if {[llength $buffer_names] > 0} {
  remove_buffers {*}[get_cells $buffer_names]
}
utl::report "Input path detours: [dict size $detour_moves] gates moved, [llength $buffer_names] buffers removed"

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
