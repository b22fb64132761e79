# ============================================================================
# route.tcl  Global route, antenna repair and detailed route
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl

set stage_dir  $build_dir/route
file mkdir $stage_dir

# The database after global route and repair is kept, and a run with
# L1D_ROUTE_RESUME set starts the detailed route from it.
set global_db $stage_dir/${design}_global.odb
set resume    [expr {[info exists ::env(L1D_ROUTE_RESUME)] && [file exists $global_db]}]
if {$resume} {
  read_db $global_db
  setup_design
} else {
  file delete -force $global_db
  load_stage cts
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M8 and M9 carry the grid only. Non-leaf clock nets stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# The global route keeps 15% of the tracks of M2 to M7 in reserve here,
# against 25% at placement, and M6 keeps its 5%. Macros block M1 to M4 over
# the three macro rows, so east-west signals run in the channels between
# them, and the north channel (y 140 to 160 um) fills M2, M4 and M6. On the
# tree database of the RTL of commit c7eae43, with 25% reserved, the signal
# route around the clock routes left 318 nets more than 100 um longer than
# their pin span (net67286: 111 um span, 483 um routed, 82.5 fF), and setup
# at the first global-route estimate stood at -272.1 ps (TNS -18.9 ns), led
# by the buffer's entry_mask registers, which the tree stage's placement
# estimate gave +73 ps. With 15% the same route left 80 such nets, -115.7 ps
# and TNS -4.5 ns; with 20%, 235 nets and -198.6 ps. Critical-net priority
# (-critical_nets_percentage 10) left the incremental signal route unchanged.
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M6 0.05

# ----------------------------------------------------------------------------
# Electrical repair and port drivers
# ----------------------------------------------------------------------------
# The func SDC holds scan_en at 0, and repair leaves a constant net alone, so
# the scan-enable tree kept the slew of its first split (each BUFx4 leaf of
# global placement drives up to 32 SE pins): on run 12, 376 SE pins were over
# 70 ps at SS after routing, median 74.9 ps. The case is lifted for slew and
# load repair and set again, as the func SDC has it, before timing repair.
proc repair_electrical {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# On run 12 the 44 fF outputs were driven by buffers that repair had placed
# up to 35 um from their pins (l2_wr_addr[21]: pin at (249.5, 66.5) um, its
# BUFx24 at (244.3, 31.9) um). That routed wire is 1.5 kOhm in 19 segments
# and vias, and the slew at the pin was 179.0 ps at SS; 176 output pins
# missed 70 ps, all on such wires. A driver that drives an output alone and
# lies farther than max_distance from its pin is moved to the pin's side of
# the core and legalized there. The long wire then lies on the driver's
# input, where it loads one buffer pin, and repair sizes or buffers its
# source.
proc place_port_drivers {max_distance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set limit [expr {round($max_distance * $dbu)}]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || [llength [[$bterm getNet] getBTerms]] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pin    [$bterm getBBox]
    set pin_x  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $limit} {
      continue
    }
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    lappend moved [list $inst $bterm]
  }
  detailed_placement
  set worst 0
  foreach entry $moved {
    lassign $entry inst bterm
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
  }
  utl::info FLW 36 [format "output drivers: %d moved to their pins, farthest now %.1f um" [llength $moved] $worst]
  return [llength $moved]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$resume} {
  set overflow 0
} else {
  # Slew repair with margin
  # The detailed route makes the wires longer than the global route's
  # estimate: on run 08 the extracted design had 2,838 pins over the 70 ps
  # limit against 1,002 on the global-route estimate, and a sample of eight
  # failing nets ran 1.25 to 3.9 times their pin span, at the resistance and
  # capacitance per micron that the estimate assumes. Slew and load are
  # therefore repaired to 85% and 90% of their limits. Margins of 30% and
  # 20% (run 09) strung small repeaters along every long net and took setup
  # from -3.1 to -148.4 ps on placement parasitics, and to -273.0 ps at the
  # global route; 15% cost -39.8 ps. Each repeater that repair inserts on
  # global-route parasitics reroutes the dirty nets, so the bulk is repaired
  # on placement parasitics before the global route.
  set slew_margin 15
  set cap_margin  10
  estimate_parasitics -placement
  repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement

  # Clock nets first. In one global route of all nets the router weighs the
  # tree's upper nets, which may use M6 and M7 only, against every signal
  # that crosses the macro field on M6, and on run 22 it detoured them round
  # a congested M6 (clknet_4_12 at 85.4 fF against 38.5 fF on the placement
  # estimate), so that the clock reached the dirty-mask macros about 200 ps
  # late; on run 25's tree database the route had not converged after 40
  # extra iterations. The clock nets are therefore routed alone, with every
  # signal net marked special, which the router skips. The signal nets are
  # then taken apart, built again under their own names inside an
  # incremental route, which adds each as a new net, and routed around the
  # clock routes, which the incremental route leaves in place. A net that a
  # callback of the incremental route reached while the router did not know
  # it stopped the session (odb connect into GlobalRouter::addDirtyNet), so
  # each is disconnected and destroyed before the incremental route starts.
  # On run 25's tree database the clock nets took 2 s and the signal nets
  # 165 s with no overflow left, clknet_4_12 loaded 36.8 to 40.9 fF, and
  # setup stood at -45.8 ps (TNS -0.61 ns) before any repair.
  proc route_clocks_first {congestion} {
    set block [ord::get_db_block]
    set signals {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      lappend signals $net
      $net setSpecial
    }
    if {[catch {global_route -congestion_iterations 100 -verbose} message]} {
      utl::error FLW 37 "global route of the clock nets overflows: $message"
    }
    set rebuild {}
    foreach net $signals {
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      # A net with one pin is built again too: the router must know every
      # net that a later move can reach. Left special and unknown to it,
      # one such net stopped run 29 (segmentation fault in
      # GlobalRouter::addDirtyNet) when the legalizer moved its cell inside
      # the incremental route after the first repair.
      if {[llength $iterms] + [llength $bterms] == 0} {
        $net clearSpecial
        continue
      }
      foreach iterm $iterms { $iterm disconnect }
      foreach bterm $bterms { $bterm disconnect }
      lappend rebuild [list [$net getName] [$net getSigType] $iterms $bterms]
      odb::dbNet_destroy $net
    }
    global_route -start_incremental
    foreach entry $rebuild {
      lassign $entry name type iterms bterms
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
      foreach bterm $bterms { $bterm connect $net }
      foreach iterm $iterms { $iterm connect $net }
    }
    global_route -end_incremental -congestion_report_file $congestion
    set clocks 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} { incr clocks }
    }
    utl::info FLW 38 "global route: $clocks clock nets first, [llength $rebuild] signal nets around them"
    set overflow 0
    if {[file exists $congestion]} {
      set map [open $congestion]
      set overflow [regexp -all -line {^violation type} [read $map]]
      close $map
    }
    return $overflow
  }

  # An overflow stops the stage here, with the database and the congestion map
  # kept for the viewer.
  set congestion $stage_dir/congestion.rpt
  file delete -force $congestion
  set overflow [route_clocks_first $congestion]
  if {$overflow > 0} {
    write_db $stage_dir/${design}_overflow.odb
    utl::error FLW 30 "global route overflows on $overflow edges, see $congestion"
  }

  # Repair on global-route parasitics
  estimate_parasitics -global_routing
  repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  estimate_parasitics -global_routing
  # Repair works on the worst paths only and stops after 100 iterations. An
  # iteration takes about 8 s on the full block with both corners, and the
  # gating checks of the clock-gate copies that fail after the tree are not
  # within its reach.
  # A bounded run (L1D_ROUTE_BOUNDED) leaves setup repair to the tree stage.
  if {![info exists ::env(L1D_ROUTE_BOUNDED)]} {
    repair_timing -setup -repair_tns 0 -max_iterations 100
  }
  repair_hold
  # Setup repair moves and resizes drivers without the margins above (run 08:
  # the 44 fF output l2_req_addr[1] was left on a 64 um wire from a BUFx24 that
  # setup repair had placed by its source, 242.8 ps after extraction), so slew
  # and load are repaired once more, last, at their limits, after the output
  # drivers are put by their pins. Moved before the first global route as
  # well (a trial on run 12's tree database: 422 drivers), they left that
  # route with 166 overflowing edges, 158 of them on M7 in three cells of
  # one upper clock net at (46.7, 92) um, so they move only here.
  global_route -start_incremental
  place_port_drivers 10
  # Until the incremental route ends, the moved drivers' nets keep their old
  # routes, on which repair judges the long input wire short: on run 13 the
  # inputs of 71 moved drivers, each driven by an INVx1 over 19 to 102 um,
  # reached up to 237.7 ps at SS once routed (142 of its 269 slew pins after
  # the threshold swaps). So the moves are routed first and their parasitics
  # estimated again.
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_electrical
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose

  # Congestion map
  set overflow 0
  if {[file exists $congestion]} {
    set map [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $map]]
    close $map
  }
  if {$overflow > 0} {
    write_db $stage_dir/${design}_overflow.odb
    utl::error FLW 31 "$overflow congested edges after repair, see $congestion"
  }

  set summary [open $stage_dir/summary_global.txt w]
  puts $summary [format "%-24s %d"   "overflow (edges)"    $overflow]
  puts $summary [format "%-24s %d"   "slew violations"     [sta::max_slew_violation_count]]
  puts $summary [format "%-24s %.1f" "utilization (%)"     [expr {[rsz::utilization] * 100}]]
  close $summary
  report_worst_slack -max -digits 1 >> $stage_dir/summary_global.txt
  report_tns                -digits 1 >> $stage_dir/summary_global.txt
  report_worst_slack -min -digits 1 >> $stage_dir/summary_global.txt
  write_db $global_db

  # A trial stops here with L1D_ROUTE_GLOBAL_ONLY set, so that an idea is judged
  # at global route before a detailed route is spent on it.
  if {[info exists ::env(L1D_ROUTE_GLOBAL_ONLY)]} {
    exit
  }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# ASAP7's technology LEF states no antenna rules, so both checks are expected
# to find nothing. A finding is repaired, and after detailed routing also
# routed again.
set antenna_global [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antenna_global > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A bounded run stops the router after its second pass (the end iteration
# counts from the first pass as 0), on 14 threads, and keeps whatever
# violations that pass leaves. On the full block the first pass took 44
# minutes on 8 threads and left 32,819 violations, and the second ran at
# about 50 minutes (run 05), so an unbounded route does not fit a working
# session.
set drc_report $stage_dir/drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
# A full route ends at pass 30 (the router's own default is 64) so that a
# route that stops converging still writes its database with the markers it
# leaves, for the ECO stage and the record. Run 06 went from 30,028 markers
# after the first pass to 50 after the seventh and stayed there, in 2 h 20
# min on 10 threads and up to 35 GB, so the full route runs with nothing
# beside it.
if {[info exists ::env(L1D_ROUTE_BOUNDED)]} {
  set_thread_count 14
  lappend route_args -droute_end_iter 1
} else {
  set_thread_count 12
  set end_iter [expr {[info exists ::env(L1D_ROUTE_END_ITER)] ? $::env(L1D_ROUTE_END_ITER) : 30}]
  lappend route_args -droute_end_iter $end_iter
}
if {[catch {detailed_route {*}$route_args} message]} {
  write_db $stage_dir/${design}_failed.odb
  utl::error FLW 34 "detailed route stopped: $message"
}

set antenna_detailed [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_detailed > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
  set antenna_detailed [check_antennas -report_file $stage_dir/antenna.rpt]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage route

set drc_count 0
if {[file exists $drc_report]} {
  set markers [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type} [read $markers]]
  close $markers
}

# The router's patches go with extraction, so the database is written first.
# Extraction reaches the timer only through a SPEF, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$design.spef
}

set summary [open $stage_dir/summary.txt w]
puts $summary [format "%-24s %d"   "overflow (edges)"    $overflow]
puts $summary [format "%-24s %d"   "router DRC markers"  $drc_count]
puts $summary [format "%-24s %d"   "antenna violations"  $antenna_detailed]
puts $summary [format "%-24s %d"   "slew violations"     [sta::max_slew_violation_count]]
puts $summary [format "%-24s %.0f" "cell area (um2)"     [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "%-24s %.1f" "utilization (%)"     [expr {[rsz::utilization] * 100}]]
close $summary
report_worst_slack -max -digits 1 >> $stage_dir/summary.txt
report_tns                -digits 1 >> $stage_dir/summary.txt
report_worst_slack -min -digits 1 >> $stage_dir/summary.txt

# Markers that the router leaves go on to the ECO stage, whose router works
# on them again, and sign-off's routing check judges what remains. The stage
# therefore warns and keeps its database (run 08 left 22 markers after pass
# 30 and the error that stood here stopped the flow before the ECO).
if {$drc_count > 0} {
  utl::warn FLW 32 "$drc_count DRC markers after detailed route, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 33 "design has unrouted nets"
}
