# ============================================================================
# cts_shift.tcl  Hold repair under the shift-mode constraints
# ============================================================================

# The tree stage repairs hold in func only. Shift times the scan ports and
# the chains between clk and pclk registers, which func does not, so the
# same database is repaired once more with the shift constraints loaded.
set ::clock_tree_built 1
source flow/common.tcl
load_stage cts

set stage_dir $build_dir/cts

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts

set summary [open $stage_dir/summary_shift.txt w]
puts $summary "shift-mode hold after repair"
close $summary
report_worst_slack -min -digits 1 >> $stage_dir/summary_shift.txt
