# ============================================================================
# tree_global.tcl  Clock tree judged on a plain global route (analysis)
# ============================================================================
# Reads a tree stage database, routes it globally as the route stage's first
# global route does (same layers and adjustments, no repair before or
# after), and writes to L1D_OUT the clock figures on the global-route
# estimate at the session's corner: the clock-slew list of
# clock_slew_nets.tcl, the clocks' latency spread at the registers and
# macros, and the worst setup and hold slack. Not a flow stage or a check:
# a tree trial is judged here before a full route stage is spent on it.
#
#   L1D_ODB  tree stage database;  L1D_OUT  report to write
set ::clock_tree_built 1
source flow/common.tcl
read_db $::env(L1D_ODB)
setup_design
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(L1D_OUT) w]

# Clock pins over 45 ps, by net
set rows {}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0; set loads 0; set driver -; set kind leaf; set nover 0
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set b [$inst getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin]
    if {[$iterm isOutputSignal]} { set driver "[$inst getName]:[[$inst getMaster] getName]"; continue }
    if {![$iterm isInputSignal]} continue
    incr loads
    set m [[$inst getMaster] getName]
    if {[string match BUF* $m] || [string match INV* $m]} { set kind nonleaf }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set s [get_property $pin slew_max]
    if {$s > 45} { incr nover }
    set worst [expr {max($worst, $s)}]
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  incr over $nover
  if {$worst > 45} { lappend rows [list $worst [$net getName] $kind $loads $nover $span $driver] }
}
puts $out "clock pins over 45 ps: $over, nets over: [llength $rows]"
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 39] {
  puts $out [format "%6.1f %-45s %-7s loads %3d over %3d span %7.1f um %s" {*}$r]
}

# Latency at the clock pins of registers and macros, per clock, as
# scripts/clock_report.tcl measures it (late rising arrival from the port)
foreach clock {clk pclk} {
  set lo 1e9; set hi -1e9; set n 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 52 "[get_full_name $pin] has no clock arrival"
    }
    set lo [expr {min($lo, $arrival)}]; set hi [expr {max($hi, $arrival)}]; incr n
  }
  puts $out [format "%s: %d clock pins, insertion %.1f ps, skew %.1f ps (earliest %.1f ps)" $clock $n $hi [expr {$hi - $lo}] $lo]
}
report_clock_skew -digits 1 > $::env(L1D_OUT).skew
puts $out "setup: [format %.1f [sta::worst_slack -max]] ps"
puts $out "hold:  [format %.1f [sta::worst_slack -min]] ps"
close $out
