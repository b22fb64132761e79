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

# ----------------------------------------------------------------------------
# Input capture skew
# ----------------------------------------------------------------------------
# Input budgets count from the mean clock arrival, so a gate copy that the
# tree clocks early takes that time from every input path its flops capture
# (the L2 request registers behind l2_req_ready: 62.7 ps of a 54.3 ps miss
# on run 29), and routing cost such paths up to 80 ps more than this
# estimate. Where a copy's flops capture an input path with less than that
# margin and launch with time to spare, buffers ahead of its clock pin delay
# the gated clock. The delay takes at most half the flops' distance to the
# latest sink, since the placement estimate gives the tree's wires about
# 1.4 times their routed latency and the buffers' own delay stays, so that
# skew and insertion stay as the tree built them.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set skew_reserve 60.0
set skew_goal    100.0
set skew_share   0.5
set skew_margin  5.0
set skew_steps   8

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set vt [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    break
  }
}
set skew_master BUFx4f_ASAP7_75t_$vt

set late_last 0
foreach pin [all_registers -clock clk -clock_pins] {
  set late_last [expr {max($late_last, [get_property $pin arrival_max_rise])}]
}

# Gate copies that clock an input endpoint within the margin
set skew_gates {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max $skew_goal] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set inst [sta::sta_to_db_inst [$endpoint instance]]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  foreach iterm [[$clock_iterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      dict set skew_gates [$driver getName] 1
    }
  }
}

set skew_buffers 0
set skew_report [open $stage_dir/skew.txt w]
puts $skew_report [format "latest sink %.1f ps\n" $late_last]
puts $skew_report [format "%-48s %6s %9s %9s %9s %9s %9s" gate flops capture launch late delay added]
foreach name [dict keys $skew_gates] {
  set gate    [$block findInst $name]
  set capture 1e9
  set launch  1e9
  set late    0
  set flops   0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set flop [[$iterm getInst] getName]
    incr flops
    set late [expr {max($late, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
    foreach pin [get_pins -of_objects [get_cells $flop]] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} continue
      if {[get_property $pin direction] eq "output"} {
        set launch [expr {min($launch, $slack)}]
      } elseif {[regsub {^.*/} [get_full_name $pin] {}] eq "D"} {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  set delay [expr {min($skew_goal - $capture, $launch - $skew_reserve, $skew_share * ($late_last - $late))}]
  set clock_pin [get_pins $name/CLK]
  set start [get_property $clock_pin arrival_max_rise]
  set step 0
  while {$delay >= 10.0 && $step < $skew_steps \
           && [get_property $clock_pin arrival_max_rise] < $start + $delay - $skew_margin} {
    lassign [$gate getLocation] x y
    insert_buffer \
      -buffer_cell $skew_master \
      -load_pins   [list $clock_pin] \
      -location    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_skew_$skew_buffers \
      -net_name    clknet_skew_$skew_buffers
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr skew_buffers
    incr step
    estimate_parasitics -placement
  }
  puts $skew_report [format "%-48s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $flops $capture $launch $late \
                       [expr {max(0.0, $delay)}] [expr {[get_property $clock_pin arrival_max_rise] - $start}]]
}
close $skew_report
utl::report "Input capture skew: [dict size $skew_gates] gates, $skew_buffers buffers"
detailed_placement
estimate_parasitics -placement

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
