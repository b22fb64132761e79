# ============================================================================
# scan.tcl  Scan chains stitched by placement
# ============================================================================

source flow/common.tcl
load_stage place

set block        [ord::get_db_block]
set db           [ord::get_db]
set stage_dir    $build_dir/scan
set chain_count  16
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 10 "only [llength $flops] scan flops in the placed design"
}

# The reset synchronizers clear asynchronously, and no scan flop can: the
# flops off the chains must be exactly theirs.
source [file dirname [info script]]/scan_plain.tcl
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
set faults [l1d_plain_flop_faults $plain]
if {[llength $faults] > 0} {
  utl::error FLW 11 "flops off the scan chains: [join $faults {; }]"
}
puts "Flops off the chains: [llength $plain], each a reset synchronizer flop"

# Cells of the flops' own Vt
set vt           [regsub {^.*_ASAP7_75t_} [[[lindex $flops 0] getMaster] getName] {}]
set lockup_cell  [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_cell  [$db findMaster BUFx4_ASAP7_75t_$vt]

# ----------------------------------------------------------------------------
# Clock domain and synchronizer stages
# ----------------------------------------------------------------------------
set pclk_flops [dict create]
foreach cell [all_registers -clock pclk -edge_triggered -cells] {
  dict set pclk_flops [sta::sta_to_db_inst $cell] 1
}

# A synchronizer's first stage (register meta of l1d_sync) may feed only its
# second stage, so it never drives a lockup latch or a scan output.
proc sync_first_stage {inst} {
  regexp {(^|[./])meta(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set die_right [[$block getDieArea] xMax]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\\?\[([0-9]+)\\?\]$} [$bterm getName] -> side index]} continue
  set box [$bterm getBBox]
  if {[$box xMax] != $die_right} {
    utl::error FLW 12 "[$bterm getName] is not on the east edge"
  }
  dict set port $side $index $bterm
  dict set port_y $side $index [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach side {in out} {
  if {[dict size [dict get $port $side]] != $chain_count} {
    utl::error FLW 13 "scan_$side has [dict size [dict get $port $side]] placed bits, not $chain_count"
  }
}

# Chains are banded bottom to top, and band k takes the k-th lowest scan_in.
set port_order {}
dict for {index y} [dict get $port_y in] {
  lappend port_order [list $index $y]
}
set port_order [lmap entry [lsort -integer -index 1 $port_order] {lindex $entry 0}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are cut into horizontal bands of equal count. Each chain runs west
# from its scan_in along the band's half nearer that pin and comes back east
# along the other half, so both ends sit at the east edge. Within a chain the
# pclk flops come first and the clk flops last, with one lockup latch between,
# so every chain that holds clk flops ends on one: scan_out is timed against
# clk, and a pclk flop at a chain end would drive it across the clocks.
set placed {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [lsort -integer -index 2 $placed]

set base   [expr {[llength $placed] / $chain_count}]
set extra  [expr {[llength $placed] % $chain_count}]
set start  0
set chains {}
for {set band 0} {$band < $chain_count} {incr band} {
  set size   [expr {$base + ($band < $extra)}]
  set flops_in_band [lrange $placed $start [expr {$start + $size - 1}]]
  incr start $size

  set index  [lindex $port_order $band]
  set half   [expr {$size / 2}]
  set lower  [lrange $flops_in_band 0 [expr {$half - 1}]]
  set upper  [lrange $flops_in_band $half end]
  if {[dict get $port_y in $index] > [dict get $port_y out $index]} {
    set outward $upper
    set inward  $lower
  } else {
    set outward $lower
    set inward  $upper
  }
  set route [concat [lsort -integer -decreasing -index 1 $outward] [lsort -integer -index 1 $inward]]

  set clk_segment  {}
  set pclk_segment {}
  foreach entry $route {
    set inst [lindex $entry 0]
    if {[dict exists $pclk_flops $inst]} {
      lappend pclk_segment $inst
    } else {
      lappend clk_segment $inst
    }
  }

  # Segment ends that are synchronizer first stages swap with the nearest
  # earlier flop that is not.
  set segments {}
  foreach segment [list $pclk_segment $clk_segment] {
    set last [expr {[llength $segment] - 1}]
    if {$last >= 0 && [sync_first_stage [lindex $segment $last]]} {
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![sync_first_stage [lindex $segment $k]]} break
      }
      if {$k < 0} {
        utl::error FLW 14 "chain $index: no flop to end a segment on"
      }
      set held    [lindex $segment $k]
      set segment [lreplace $segment $k $k]
      lappend segment $held
    }
    lappend segments $segment
  }
  dict set chains $index $segments
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc move_inside {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chain_file [open $stage_dir/chains.txt w]
puts $chain_file [format "# %-6s %-8s %-8s %s" chain position clock instance]
set lockups    0
set hop_total  0
set lengths    {}

dict for {index segments} $chains {
  lassign $segments pclk_segment clk_segment

  # scan_in buffer at the pin
  set in_bterm  [dict get $port in $index]
  set in_buffer [odb::dbInst_create $block $buffer_cell scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set feed [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm Y] connect $feed
  move_inside $in_buffer $die_right [dict get $port_y in $index]
  set previous $in_buffer

  set position 0
  foreach segment [list $pclk_segment $clk_segment] clock {pclk clk} {
    if {[llength $segment] == 0} continue

    # Lockup latch, open while the launching pclk is low
    if {$clock eq "clk" && [llength $pclk_segment] > 0} {
      set launch [lindex $pclk_segment end]
      set lockup [odb::dbInst_create $block $lockup_cell scan_lockup_$index]
      [$lockup findITerm D]   connect $feed
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set feed [odb::dbNet_create $block scan_lockup_out_$index]
      [$lockup findITerm Q] connect $feed
      set from [$launch getBBox]
      set to   [[lindex $segment 0] getBBox]
      move_inside $lockup [expr {([$from xMin] + [$to xMin]) / 2}] [expr {([$from yMin] + [$to yMin]) / 2}]
      puts $chain_file [format "  %-6d %-8d %-8s %s" $index $position lockup [$lockup getName]]
      incr position
      incr lockups
    }

    foreach flop $segment {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $feed
      set feed [[$flop findITerm QN] getNet]
      set from [$previous getBBox]
      set to   [$flop getBBox]
      incr hop_total [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
      puts $chain_file [format "  %-6d %-8d %-8s %s" $index $position $clock [$flop getName]]
      set previous $flop
      incr position
    }
  }
  lappend lengths [expr {[llength $clk_segment] + [llength $pclk_segment]}]

  # scan_out buffer at the pin, in place of the RTL's tie
  set out_bterm [dict get $port out $index]
  set out_net   [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_cell scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $feed
  [$out_buffer findITerm Y] connect $out_net
  move_inside $out_buffer $die_right [dict get $port_y out $index]
}
close $chain_file

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 15 "chain lengths differ by more than one flop: $lengths"
}

# Tie cells left without a load
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Incremental placement
# ----------------------------------------------------------------------------
# The new buffers and latches sit where their nets meet, and the legalizer
# moves them to the nearest free sites without disturbing the rest.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
save_stage scan
write_verilog $stage_dir/$design.v

set summary [open $stage_dir/summary.txt w]
puts $summary [format "%-24s %s" "scan flops"        [llength $flops]]
puts $summary [format "%-24s %s" "chains"            $chain_count]
puts $summary [format "%-24s %s" "chain length"      "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"]
puts $summary [format "%-24s %s" "lockup latches"    $lockups]
puts $summary [format "%-24s %s" "flops off chain"   [llength $plain]]
puts $summary [format "%-24s %s" "tie cells removed" $ties_removed]
puts $summary [format "%-24s %.0f" "chain hops (um)"  [expr {$hop_total / double([$block getDbUnitsPerMicron])}]]
puts $summary [format "%-24s %.0f" "cell area (um2)"  [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "%-24s %.1f" "utilization (%)"  [expr {[rsz::utilization] * 100}]]
close $summary
report_worst_slack -max -digits 1 >> $stage_dir/summary.txt
report_tns                -digits 1 >> $stage_dir/summary.txt
report_worst_slack -min -digits 1 >> $stage_dir/summary.txt
