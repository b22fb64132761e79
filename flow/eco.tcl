# ============================================================================
# eco.tcl  Timing and transition repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/common.tcl

# Two kinds of ECO. The vt kind (the default) swaps threshold flavours on
# the routed database and nothing else: the flavours of a cell share its
# outline and pins, so the wires stay as they are and no router runs. The
# route kind repairs with new and resized cells and routes again; on this
# block the router then takes every net again (run 08: 155 min, 382 markers
# after pass 20, where the route stage had left 22).
#
# One session reads one mode, because OpenSTA cannot drop an SDC once read.
# The shift session repairs shift hold and legalizes its cells but leaves
# the routing to the func session, which repairs transitions, setup and func
# hold, so that one router pass serves both. The check session reads the
# routed result in shift again and writes the stage database.
set eco_mode    $::env(L1D_ECO_MODE)
set eco_threads [expr {[info exists ::env(L1D_ECO_THREADS)] ? $::env(L1D_ECO_THREADS) : 6}]
set eco_rounds  [expr {[info exists ::env(L1D_ECO_ROUNDS)]  ? $::env(L1D_ECO_ROUNDS)  : 1}]
set_thread_count $eco_threads

set stage_dir $build_dir/eco
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set hold_margin       10
set setup_iterations  150
set vt_iterations     400
set slvt_limit_pct    35.0
# The router ends at pass 20 unless L1D_ECO_ROUTE_ITER says otherwise (the
# test on the bounded route of run 05 used 1), so that markers the router
# cannot clear do not hold the stage for its 64 default passes.
set route_end_iter    [expr {[info exists ::env(L1D_ECO_ROUTE_ITER)] ? $::env(L1D_ECO_ROUTE_ITER) : 20}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Master and origin of every instance, for the change count and the locks
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $state
}

# Pins of every signal net, to find the nets whose wires no longer fit
proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Signal nets that carry wires but no global-route guides. A database read
# back from DEF has none, and the incremental global route gives guides only
# to the nets that repair changes, so a net whose wires a round destroys
# would reach the router with neither.
proc nets_without_guides {{names {}}} {
  set block [ord::get_db_block]
  set count 0
  if {[llength $names] == 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
          && [llength [$net getGuides]] == 0} {
        incr count
      }
    }
    return $count
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
      incr count
    }
  }
  return $count
}

# Outline and pin shapes of a master, to tell a threshold swap from a resize
proc master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return $shape
}

# Any instance whose new master differs from the old one in outline or pins
# goes back to its old master, so that the routed wires still fit. A resize
# to another outline can also move the cell (run 11: one cell moved, and
# the session stopped at FLW-0065), so an instance whose master now has the
# old outline and pins goes back to its old origin too.
proc revert_resizes {before} {
  set db [ord::get_db]
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set old_state [dict get $before [$inst getName]]
    set old [lindex $old_state 0]
    set master [$inst getMaster]
    set old_master [$db findMaster $old]
    if {$old ne [$master getName] && [master_shape $old_master] ne [master_shape $master]} {
      $inst swapMaster $old_master
      incr reverted
    }
    if {[lrange $old_state 1 end] ne [$inst getOrigin]
        && [master_shape $old_master] eq [master_shape [$inst getMaster]]} {
      $inst setOrigin {*}[lrange $old_state 1 end]
    }
  }
  return $reverted
}

# Signal nets with two pins or more and no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# One summary row: slack in ps, TNS in ns, violation counts in pins
proc figures {step added resized markers} {
  set wns   [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns   [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set row [format "%-26s %-6s %8.1f %8.2f %6d %8.1f %6d %6d %5d %6d %7d %8d %6.1f" \
    $step $::eco_mode $wns $tns [sta::endpoint_violation_count max] \
    $hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    $added $resized $markers [slvt_share]]
  lappend ::summary_rows $row
  utl::info FLW 50 "ECO figures: $row"
}

proc write_summary {} {
  set header [format "%-26s %-6s %8s %8s %6s %8s %6s %6s %5s %6s %7s %8s %6s" \
    step mode "WNS ps" "TNS ns" setup "hold ps" hold slew cap added resized markers "SLVT %"]
  set new [expr {$::eco_mode eq "shift" || ($::eco_mode eq "vt" && ![info exists ::env(L1D_ECO_AFTER_ROUTE)])}]
  set file [open $::stage_dir/summary.txt [expr {$new ? "w" : "a"}]]
  if {$new} {
    puts $file $header
  }
  puts $file [join $::summary_rows \n]
  close $file
}

# Nets whose pins changed, or that reach a cell that was added, resized or
# moved, need new wires.
proc changed_nets {instances_before nets_before instances_after nets_after} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name state} $instances_after {
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Counts of cells added and resized against an earlier state
proc changes {before after} {
  set added   0
  set resized 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
  }
  return [list $added $resized]
}

# Cells that are neither new nor resized are locked, so that legalization
# moves only the cells that repair touched.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A pin without an access point (DRT-1231) can stop the router on a net that
# repair never touched. Its wires are destroyed too and the route is run
# again, at most three times.
proc route_changed {report} {
  set block [ord::get_db_block]
  set args [list -output_drc $report -verbose 1]
  if {$::route_end_iter ne ""} {
    lappend args -droute_end_iter $::route_end_iter
  }
  for {set attempt 1} {1} {incr attempt} {
    # The error that the router raises carries only its code; the pins are
    # named in the log lines before it ("Pin <inst>/<pin> does not have
    # access point", run 12), which the session tees into a string.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [concat \
      [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $output] \
      [regexp -all -inline {No access point for (\S+)/(\S+) } $output]]
    if {$attempt > 3 || [llength $pins] == 0} {
      write_db $::stage_dir/${::design}_${::eco_mode}_failed.odb
      utl::error FLW 51 "detailed route stopped: $message"
    }
    set rebuilt 0
    foreach {match inst_name pin_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        utl::warn FLW 74 "DRT-1231 names $inst_name/$pin_name, which the database does not hold"
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rebuilt
      }
    }
    # Another attempt with the same wires would stop the same way.
    if {$rebuilt == 0} {
      write_db $::stage_dir/${::design}_${::eco_mode}_failed.odb
      utl::error FLW 51 "detailed route stopped: $message, and no named pin had a wire to rebuild"
    }
    utl::warn FLW 52 "DRT-1231 on [expr {[llength $pins] / 3}] pin(s), their wires rebuilt, attempt [expr {$attempt + 1}]"
  }
}

# Transitions by threshold swap
# On the routed database of run 12 the slew misses at SS were mostly a few
# ps over the 70 ps limit (911 pins, median 74.9 ps at the scan-enable pins
# and 72.7 ps at other data pins, with 923 more pins within 5 ps under it),
# on nets driven by LVT and RVT buffers. The SLVT flavour of a driver has the
# same outline and pins and a stronger output, so its routed wires stay. The
# driver of each data net with a slew miss is swapped to SLVT, unless its
# output already has less hold slack than the hold margin, or it drives a
# clock net. Clock nets and the port nets, whose slew comes from the wire,
# are left to the stages before routing.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc slew_swaps {} {
  set db    [ord::get_db]
  set done  [dict create]
  set swaps 0
  set held  0
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm  [sta::sta_to_db_pin $driver]
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]
          || [string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL" || [master_shape $twin] ne [master_shape [$inst getMaster]]} {
        continue
      }
      if {[get_property $driver slack_min] < $::hold_margin} {
        incr held
        continue
      }
      $inst swapMaster $twin
      incr swaps
    }
  }
  utl::info FLW 75 "slew swaps: $swaps drivers to SLVT, $held held back for hold"
  return $swaps
}

# Transitions by size
# After the threshold swaps of run 14, 71 data pins stayed over the 70 ps
# limit at SS in sign-off (70.1 to 89.5 ps): their drivers were SLVT already,
# had no SLVT twin, or had too little hold slack to be swapped. In the size
# round the driver of each data net that still misses steps up to the next
# stronger cell of its function and flavour (two steps when the pin is more
# than 15% over), unless its output has less hold slack than the hold margin.
# The round then legalizes the resized cells and routes their nets again.
proc master_pins {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc stronger_cell {master_name steps} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> stem size strength flavour]} {
    return {}
  }
  set master [[ord::get_db] findMaster $master_name]
  set area   [expr {[$master getWidth] * [$master getHeight]}]
  set pins   [master_pins $master]
  set larger {}
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${stem}x\\d+f?_ASAP7_75t_${flavour}\$" $name]} continue
      if {[master_pins $candidate] ne $pins} continue
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area > $area || ($candidate_area == $area && $name ne $master_name
          && [regexp {x(\d+)} $name -> candidate_size] && $candidate_size > $size)} {
        lappend larger [list $name $candidate_area]
      }
    }
  }
  if {[llength $larger] == 0} {
    return {}
  }
  set larger [lsort -integer -index 1 $larger]
  return [lindex $larger [expr {min($steps, [llength $larger]) - 1}] 0]
}

proc slew_sizes {} {
  set db      [ord::get_db]
  set limit   70.0
  set done    [dict create]
  set resized 0
  set held    0
  set largest 0
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set steps [expr {[get_property $pin slew_max] > 1.15 * $limit ? 2 : 1}]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
        continue
      }
      set twin [stronger_cell $master $steps]
      if {$twin eq ""} {
        incr largest
        continue
      }
      if {[get_property $driver slack_min] < $::hold_margin} {
        incr held
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      incr resized
    }
  }
  utl::info FLW 77 "slew sizes: $resized drivers stepped up, $held held back for hold, $largest at their largest size"
  return $resized
}

# Tie cells
# Synthesis leaves one tie cell per constant, and placement puts it beside
# one of its loads: on run 16 the block's only TIEHIx1 drove seven flop
# inputs over a 123.6 um net, 75.5 ps at SS and FF. Each load of a tie net
# but the nearest gets a tie cell of its own at its side, which the round
# legalizes with the resized cells.
proc split_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set box [$inst getBBox]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {abs([$load xMin] - [$box xMin]) + abs([$load yMin] - [$box yMin])}]]
      }
      set loads [lsort -integer -index 1 $loads]
      foreach entry [lrange $loads 1 end] {
        set iterm [lindex $entry 0]
        set name  [$inst getName]_split$added
        set tie   [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        set load [[$iterm getInst] getBBox]
        $tie setLocation [$load xMin] [$load yMin]
        $tie setPlacementStatus PLACED
        incr added
      }
    }
  }
  utl::info FLW 78 "tie cells: $added added, one for each load of a shared tie net"
  return $added
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Repair, legalization of the touched cells and incremental global route.
# A routed round then destroys the wires of the changed nets and of the nets
# carried over from the shift session, routes and extracts again. An
# unrouted round returns its changed nets instead.
proc eco_round {round repairs route {carried {}}} {
  global drc_report spef markers
  set instances_before [instance_state]
  set nets_before      [net_state]

  global_route -start_incremental
  uplevel #0 $repairs
  legalize_changed $instances_before

  set instances_after [instance_state]
  set nets_after      [net_state]
  lassign [changes $instances_before $instances_after] added resized
  set nets [lsort -unique [concat $carried \
    [changed_nets $instances_before $nets_before $instances_after $nets_after]]]
  set destroyed 0
  if {$route} {
    set destroyed [destroy_wires $nets]
  }
  utl::info FLW 54 "round $round in $::eco_mode: $added cells added, $resized resized, [llength $nets] nets changed, $destroyed wires destroyed"

  set congestion $::stage_dir/congestion_$::eco_mode.rpt
  global_route -end_incremental -congestion_report_file $congestion
  # A destroyed net without a guide is left unrouted by the router, which
  # run 08 found only after 155 min of routing (394 nets): stop here instead.
  if {$route} {
    set unguided [nets_without_guides $nets]
    if {$unguided > 0} {
      write_db $::stage_dir/${::design}_${::eco_mode}_unguided.odb
      utl::error FLW 63 "$unguided of [llength $nets] changed nets have no global-route guide"
    }
  }
  set overflow 0
  if {[file exists $congestion]} {
    set map [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $map]]
    close $map
  }
  if {$overflow > 0} {
    utl::warn FLW 55 "$overflow congested edges after the incremental global route, see $congestion"
  }

  if {!$route || [llength $nets] == 0} {
    figures "round $round, not routed" $added $resized $markers
    return $nets
  }

  set report $::stage_dir/drc_$::eco_mode.rpt
  set start [clock seconds]
  route_changed $report
  set drc_report $report
  utl::info FLW 56 "detailed route of round $round took [expr {([clock seconds] - $start) / 60}] min"
  if {![design_is_routed]} {
    write_db $::stage_dir/${::design}_${::eco_mode}_unrouted.odb
    utl::error FLW 57 "design has unrouted nets after round $round"
  }
  set antennas [check_antennas -report_file $::stage_dir/antenna_$::eco_mode.rpt]
  if {$antennas > 0} {
    utl::warn FLW 58 "$antennas antenna violations after round $round, not repaired in the ECO"
  }

  # Extraction reads the wires as the router left them, and it drops the
  # router's patches from the database. The routed database is therefore
  # written first, and the session does not write its database again: the
  # size round of run 12 wrote it after extraction, and sign-off's routing
  # check then found 15,192 corner-spacing, end-of-line and spacing markers
  # on M2 to M7, and its drc 22,878 via enclosures (V1.M2.EN.2), all where
  # patches had been.
  set ::routed_db $::stage_dir/${::eco_mode}_routed.odb
  write_db $::routed_db
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::stage_dir/$::eco_mode.spef
  write_spef $spef
  read_parasitics $spef

  set markers [count_markers $report]
  figures "round $round, routed" $added $resized $markers
  return {}
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# Each session hands the next its database, SPEF and router report. The func
# session reads the routed SPEF, so the nets that shift repair split are
# judged without wires until they are routed.
switch $eco_mode {
  shift {
    set source_db  [stage_db route]
    set spef       $build_dir/route/$design.spef
    set drc_report $build_dir/route/drc.rpt
    set start_step "routed database"
  }
  func {
    set source_db  $stage_dir/shift.odb
    set spef       $build_dir/route/$design.spef
    set drc_report $build_dir/route/drc.rpt
    set start_step "shift repaired"
  }
  check {
    set source_db  $stage_dir/func.odb
    set spef       $stage_dir/func.spef
    set drc_report $stage_dir/drc_func.rpt
    set start_step "func repaired, routed"
  }
  size {
    set source_db  $stage_dir/func.odb
    set spef       $stage_dir/func.spef
    set drc_report $stage_dir/drc_func.rpt
    set start_step "Vt swaps applied"
  }
  vt - vt_apply {
    # After a routed func round (the route kind) the swaps start from its
    # database, so that they recover the setup that new repair cells cost.
    if {[info exists ::env(L1D_ECO_AFTER_ROUTE)]} {
      set source_db  $stage_dir/func_routed.odb
      set spef       $stage_dir/func_routed.spef
      set drc_report $stage_dir/drc_func_routed.rpt
      set start_step "func repaired, routed"
    } else {
      set source_db  [stage_db route]
      set spef       $build_dir/route/$design.spef
      set drc_report $build_dir/route/drc.rpt
      set start_step "routed database"
    }
  }
  default {
    utl::error FLW 59 "unknown ECO mode '$eco_mode' (shift, func, size, check, vt or vt_apply)"
  }
}
read_db $source_db
setup_design
set_routing_layers -signal M2-M7 -clock M6-M7

# A database without guides (read back from DEF, as the route database of
# run 08 was) gets a full global route first, so that every net has guides
# from which the incremental route of the round can start.
set unguided [nets_without_guides]
if {$unguided > 0} {
  utl::warn FLW 64 "$unguided routed nets have no global-route guide, global route runs in full"
  global_route -congestion_iterations 100
}
define_process_corner -ext_model_index 0 X
read_parasitics $spef

set summary_rows {}
set markers [count_markers $drc_report]
figures $start_step 0 0 $markers

# ----------------------------------------------------------------------------
# Repairs by mode
# ----------------------------------------------------------------------------
# SLVT is barred from repair once the share comes within two points of the
# specification's limit.
set slvt_barred [expr {[slvt_share] > $slvt_limit_pct - 2.0}]
if {$slvt_barred} {
  set_dont_use *_ASAP7_75t_SL
  utl::warn FLW 60 [format "SLVT at %.1f%% of cells, barred from repair" [slvt_share]]
}

set shift_repairs {
  repair_hold
}
# Setup repair sizes and swaps only. A buffer that it inserts starts without
# wire parasitics (EST-0027), so it looks better than it routes: on run 05
# the estimate was -86.9 ps and the routed result -404.9 ps.
# The func SDC holds scan_en at 0, and repair leaves a constant net alone, so
# the scan-enable tree would keep the slew that the moves after placement,
# the hold buffers and the routed wires gave it (run 11: 212 SE pins at 75 to
# 91 ps at SS). The case is lifted for the slew and load repair and set
# again, as the func SDC has it, before timing repair.
#
# A repeater that slew repair puts on a routed wire is sized without the
# wires it will drive (EST-0027). On run 12 (commit 3ab3e7d) BUFx2 and BUFx3
# repeaters then drove 12 to 25 fF at 62 to 86 ps once routed, and setup
# went from -81.4 to -119.7 ps. The two smallest buffers are barred from this
# repair, and slew and load are repaired to 85% and 90% of their limits, the
# margins of the route stage, since the new wires are routed afterwards.
set func_repairs {
  set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $small_buffers
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use $small_buffers
  if {$::slvt_barred} {
    set_dont_use *_ASAP7_75t_SL
  }
  repair_timing -setup -repair_tns 100 -max_iterations $::setup_iterations \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_hold
}

# The size kind resizes only, after the threshold swaps. On run 12 the swap
# session's repair reached -0.035 ps, but ten of its 143 moves were resizes
# to another outline, which the swap kind must take back (-45.2 ps). Here
# they stand, and only the nets of the resized cells are routed again. No
# buffer is added and no hold repair runs: with both corners loaded the
# session reads hold misses that sign-off, one corner at a time, does not.
# On run 12's routed database this round resized 18 cells to +0.1 ps in the
# session, and the 19 nets that it routed again came out at -4.7 ps on one
# endpoint once extracted, so it repairs to a margin of its own.
set size_margin 15
set size_repairs {
  split_ties
  slew_sizes
  repair_timing -setup -setup_margin $::size_margin -repair_tns 100 \
    -max_iterations $::setup_iterations \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}

set carried_file $stage_dir/shift_nets.txt
switch $eco_mode {
  shift {
    set carried [eco_round 1 $shift_repairs 0]
    set file [open $carried_file w]
    puts $file [join $carried \n]
    close $file
    write_db $stage_dir/shift.odb
  }
  func {
    set file [open $carried_file]
    set carried [split [string trim [read $file]] \n]
    close $file
    set shift_nets [llength $carried]
    # A second routed round would route on a database whose patches the
    # first round's extraction dropped.
    if {$eco_rounds > 1} {
      utl::error FLW 76 "one routed round per session, not $eco_rounds"
    }
    eco_round 1 $func_repairs 1 $carried
    if {[info exists routed_db]} {
      file copy -force $routed_db $stage_dir/func.odb
    } else {
      write_db $stage_dir/func.odb
    }
    file copy -force $stage_dir/func.odb $stage_dir/func_routed.odb
    if {$spef ne "$stage_dir/func.spef"} {
      if {$shift_nets > 0} {
        utl::error FLW 62 "the func session routed nothing, so $shift_nets shift nets stay unrouted"
      }
      file copy -force $spef $stage_dir/func.spef
      file copy -force $drc_report $stage_dir/drc_func.rpt
    }
    file copy -force $stage_dir/func.spef $stage_dir/func_routed.spef
    file copy -force $stage_dir/drc_func.rpt $stage_dir/drc_func_routed.rpt
  }
  size {
    eco_round 1 $size_repairs 1
    if {[info exists routed_db]} {
      file copy -force $routed_db $stage_dir/func_routed.odb
    } else {
      write_db $stage_dir/func_routed.odb
    }
    file copy -force $spef $stage_dir/func_routed.spef
    file copy -force $drc_report $stage_dir/drc_func_routed.rpt
  }
  vt {
    # The resizer chooses the swaps. Its cell replacement drops the wires of
    # the nets around a swapped cell (149 nets on run 08), so this session
    # only writes the swaps, and the next applies them to the routed
    # database with a plain master swap, which keeps every wire.
    set instances_before [instance_state]
    set nets_before      [net_state]
    # The resizer reports each swap to the global router, which must be set
    # up first (without it the swap stops OpenROAD in addDirtyNet). Pin
    # swaps change connections and are left out.
    global_route -start_incremental
    if {!$slvt_barred} {
      for {set pass 1} {$pass <= 2} {incr pass} {
        if {[slew_swaps] == 0} {
          break
        }
      }
      figures "slew swaps chosen" 0 [lindex [changes $instances_before [instance_state]] 1] $markers
    }
    repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_buffering \
      -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_iterations $vt_iterations
    set reverted [revert_resizes $instances_before]
    set instances_after [instance_state]
    set nets_after      [net_state]
    lassign [changes $instances_before $instances_after] added resized
    set moved 0
    set swaps {}
    dict for {name state} $instances_after {
      if {![dict exists $instances_before $name]
          || [lrange [dict get $instances_before $name] 1 end] ne [lrange $state 1 end]} {
        incr moved
      } elseif {[lindex [dict get $instances_before $name] 0] ne [lindex $state 0]} {
        lappend swaps [list $name [lindex $state 0]]
      }
    }
    set rewired [llength [changed_nets {} $nets_before {} $nets_after]]
    if {$added > 0 || $moved > 0 || $rewired > 0 || [dict size $nets_before] != [dict size $nets_after]} {
      utl::error FLW 65 "Vt swap changed the layout: $added cells added, $moved moved, $rewired nets rewired"
    }
    set file [open $stage_dir/vt_swaps.txt w]
    puts $file [join $swaps \n]
    close $file
    utl::info FLW 66 "Vt swap: $resized cells swapped, $reverted resizes reverted, no cell moved or added, no net changed"
    figures "Vt swap chosen" 0 $resized $markers
  }
  vt_apply {
    set block   [ord::get_db_block]
    set unwired [unwired_nets]
    set file [open $stage_dir/vt_swaps.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    set swapped 0
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      lassign $line name master_name
      set inst   [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 67 "Vt swap '$line' names no instance or no master"
      }
      if {[master_shape [$inst getMaster]] ne [master_shape $master]} {
        utl::error FLW 68 "Vt swap '$line' changes the cell's outline or pins"
      }
      $inst swapMaster $master
      incr swapped
    }
    if {[unwired_nets] != $unwired} {
      utl::error FLW 69 "[unwired_nets] nets without wires after the Vt swaps, $unwired before"
    }
    utl::info FLW 70 "Vt swap: $swapped cells swapped on the routed database, every wire kept"
    figures "Vt swap applied, wires kept" 0 $swapped $markers
    write_db $stage_dir/func.odb
    file copy -force $spef $stage_dir/func.spef
    file copy -force $drc_report $stage_dir/drc_func.rpt
  }
  check {
    if {[unwired_nets] > 0} {
      utl::error FLW 71 "[unwired_nets] signal nets have no wires"
    }
    save_stage eco
    file copy -force $spef $stage_dir/$design.spef
    file copy -force $drc_report $stage_dir/drc.rpt
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Whatever a round leaves unmet is in the summary, and the stage goes on.
write_summary
set slvt [slvt_share]
if {$slvt > $slvt_limit_pct} {
  utl::warn FLW 61 [format "SLVT at %.1f%% of cells, over the %.0f%% limit" $slvt $slvt_limit_pct]
}
