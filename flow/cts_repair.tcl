# ============================================================================
# cts_repair.tcl  Repair of transition, setup and hold after the tree
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl
load_stage tree

set stage_dir $build_dir/cts
file mkdir $stage_dir
estimate_parasitics -placement

# Tree before repair
report_clock_skew         -digits 1 >  $stage_dir/tree.txt
report_worst_slack -max   -digits 1 >> $stage_dir/tree.txt
report_worst_slack -min   -digits 1 >> $stage_dir/tree.txt
report_check_types -max_slew -violators -digits 1 >> $stage_dir/tree.txt

repair_design
# Repair works on the worst paths only and stops after 100 iterations. An
# iteration takes about 8 s on the full block with both corners, and the
# gating checks of the clock-gate copies that fail after the tree are not
# within its reach.
repair_timing -setup -repair_tns 0 -max_iterations 100
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage cts

set summary [open $stage_dir/summary.txt w]
puts $summary [format "%-24s %s"   "clock buffers"      [llength [get_cells -quiet clkbuf*]]]
puts $summary [format "%-24s %d"   "slew violations"    [sta::max_slew_violation_count]]
puts $summary [format "%-24s %d"   "load violations"    [sta::max_capacitance_violation_count]]
puts $summary [format "%-24s %.0f" "cell area (um2)"    [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "%-24s %.1f" "utilization (%)"    [expr {[rsz::utilization] * 100}]]
close $summary
report_worst_slack -max -digits 1 >> $stage_dir/summary.txt
report_tns                -digits 1 >> $stage_dir/summary.txt
report_worst_slack -min -digits 1 >> $stage_dir/summary.txt
report_clock_skew         -digits 1 >> $stage_dir/summary.txt
