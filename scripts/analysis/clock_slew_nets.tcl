# ============================================================================
# clock_slew_nets.tcl  Clock pins over 45 ps, by clock net (analysis)
# ============================================================================
# Reads a routed database and a SPEF at the session's corner, with clocks
# propagated, and lists each clock net with a pin over 45 ps: worst slew,
# leaf or non-leaf (a non-leaf net drives clock buffers), loads, pins over,
# pin span and driver. The names of the non-leaf nets go to L1D_OUT.nonleaf,
# which scripts/analysis/spef_scale.py reads. Not a flow stage or a check.
#
#   L1D_ODB, L1D_SPEF  database and SPEF;  L1D_OUT  list to write
#   With L1D_SPEF empty, placement parasitics with the tree stage's clock
#   wire figures stand in (a placed database before routing); with
#   L1D_SPEF=global, the global-route estimate of a database that carries
#   its guides.
set ::clock_tree_built 1
source flow/common.tcl
read_db $::env(L1D_ODB)
setup_design
if {$::env(L1D_SPEF) eq "global"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  estimate_parasitics -global_routing
} elseif {$::env(L1D_SPEF) ne ""} {
  read_spef $::env(L1D_SPEF)
} else {
  set_wire_rc -clock -resistance 1.76E-02 -capacitance 1.55E-01
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set over 0
set over_leaf 0
set over_nonleaf 0
set nonleaf_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0; set loads 0; set driver -; set kind leaf; set nover 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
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
  set xs {}; set ys {}
  foreach it [$net getITerms] { set b [[$it getInst] getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  set len [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  incr over $nover
  if {$kind eq "leaf"} { incr over_leaf $nover } else { incr over_nonleaf $nover }
  if {$worst > 45} {
    lappend rows [list $worst [$net getName] $kind $loads $nover $len $driver]
    if {$kind eq "nonleaf"} { lappend nonleaf_names [$net getName] }
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set out [open $::env(L1D_OUT) w]
puts $out "clock pins over 45 ps: $over (leaf nets $over_leaf, non-leaf nets $over_nonleaf), nets over: [llength $rows]"
foreach r $rows { puts $out [format "%6.1f %-45s %-7s loads %3d over %3d span %7.1f um %s" {*}$r] }
close $out
set f [open $::env(L1D_OUT).nonleaf w]; puts $f [join $nonleaf_names \n]; close $f
puts "clock pins over 45 ps: $over (leaf $over_leaf, non-leaf $over_nonleaf)"
