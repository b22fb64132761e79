# ============================================================================
# pdn.tcl  Rails, M8 and M9 mesh, macro connections
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails climb to the mesh through via stacks on narrow M7 spines. pdngen
# cannot stack straight from M2 to M9 while M8 straps run parallel to the
# rails, and the spines also give the M7 to M8 vias a crossing. The cut
# pitches keep V6 and V8 apart as the rule deck wants.
set spine_pitch  10.8
set spine_offset 2.7

# M8 and M9 take the widest straps that the deck allows (2 um, 1 um apart)
# because a bump feeds a single point on one strap and most of the drop lies
# in the spread from that point.
set strap_width 2.0
set strap_pitch 6.0

# Bump rows lie on the M8 straps of their own rail, so that each feed point
# is a crossing of M8 and M9 and the current leaves it in four directions.
# The bump array is the one that scripts/power_sources.tcl assumes: a 50 um
# pitch centred on the die, with the VSS rows half a pitch above the VDD rows.
# An odd number of M8 pitches per bump pitch puts both rails' rows on a strap.
set bump_pitch      50.0
set die_height      [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_bottom     [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_vdd_row   [expr {($die_height - $bump_pitch * (round($die_height / $bump_pitch) - 1)) / 2.0}]
set row_strap_pitch [expr {$bump_pitch / 9}]
set row_strap_width 1.76
set row_offset      [expr {fmod($first_vdd_row - $core_bottom, $row_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $spine_pitch -offset $spine_offset

# Rail-end spines. Rows stop at the macros' halos, so a rail beside a macro
# is fed from one side only, and where the nearest spine of its own net
# stands far from that end the whole stub hangs on one stack. Run 10's worst
# static drop (VDD 3.10%, 21.7 mV) was a BUFx24 clock buffer at the east end
# of the lane-6 channel, 8.7 um from the channel's only VDD spine; the next
# worst (2.6%) another at the west end of the rows east of the buffer macro.
# A stub of length L fed from one end drops as much as a rail between two
# stacks 2L apart, so every rail end is kept within half a spine pitch of a
# spine of its own net: where it is not, one more spine of that net goes
# 1 um inside the end, moved along until it stands 1 um clear of every other
# spine. The spine pattern is the one pdngen lays from the pitch and offset
# above: centres at the core's left edge plus the offset and each half
# pitch, VSS first. The check after pdngen reads the spines back.
set core_x0      [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1      [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set end_reach    [expr {$spine_pitch / 2.0}]
set spine_clear  1.0
set spine_centres {}
for {set k 0} {$core_x0 + $spine_offset + $k * $spine_pitch / 2.0 < $core_x1} {incr k} {
  lappend spine_centres [list [expr {$core_x0 + $spine_offset + $k * $spine_pitch / 2.0}] \
                              [expr {$k % 2 == 0 ? "VSS" : "VDD"}]]
}

# Row segments: each distinct stretch of row between macros or core edges
proc row_segments {block dbu} {
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  return [lsort -unique $segments]
}

# The farthest a rail end of a net lies from a spine of that net in one
# segment, and which end it is (a spine counts if it stands 0.3 um inside)
proc rail_dead_end {spines net low high} {
  set inside {}
  foreach spine $spines {
    lassign $spine x n
    if {$n eq $net && $x >= $low + 0.3 && $x <= $high - 0.3} { lappend inside $x }
  }
  if {[llength $inside] == 0} { return [list [expr {$high - $low}] low] }
  set inside [lsort -real $inside]
  set left  [expr {[lindex $inside 0] - $low}]
  set right [expr {$high - [lindex $inside end]}]
  if {$left >= $right} { return [list $left low] }
  return [list $right high]
}

proc spine_clear_at {spines x clear} {
  foreach spine $spines {
    if {abs([lindex $spine 0] - $x) < $clear} { return 0 }
  }
  return 1
}

set added_spines {}
foreach segment [row_segments $block $dbu] {
  lassign $segment low high
  foreach net {VDD VSS} {
    for {set round 0} {$round < 4} {incr round} {
      lassign [rail_dead_end $spine_centres $net $low $high] reach side
      if {$reach <= $end_reach} { break }
      # Candidates from 1 um inside the end, alternately farther in and out
      set start [expr {$side eq "low" ? $low + 1.0 : $high - 1.0}]
      set found ""
      for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
          set x [expr {$start + $sign * $step * 0.054}]
          if {$x < $low + 0.3 || $x > $high - 0.3} { continue }
          if {[spine_clear_at $spine_centres $x $spine_clear]} { set found $x; break }
        }
        if {$found ne ""} { break }
      }
      if {$found eq ""} {
        utl::error FLW 70 "no room for a $net spine in the rows from $low to $high um"
      }
      lappend spine_centres [list $found $net]
      lappend added_spines  [list [format %.3f $found] $net]
      add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $spine_pitch \
        -offset [expr {$found - $core_x0}] -nets $net -number_of_straps 1
    }
  }
}
utl::info FLW 71 "[llength $added_spines] rail-end spines: [lsort -real -index 0 $added_spines]"
add_pdn_stripe -grid core -layer M8 -width $row_strap_width -pitch $row_strap_pitch \
  -offset $row_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
# Each rail-to-spine stack is two cuts wide. At the full width of the spine
# (seven cuts, 0.5 um) its M3 landing closed the M3 tracks beside it, and
# the router left 19 shorts on such landings in the north band and at the
# south edge (run 08). Two cuts gave 7.7% more M3 and 5.8% more M5 in the
# global route and raised the static drop by 0.18 (VDD) and 0.15 (VSS)
# points on the cells of run 08 (VSS 2.87% of the 3% limit).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# M5 stripes cross the M4 supply stripes of the data, dirty and buffer macros
# and climb to the M8 straps. The kit allows a single V5 cut in each climb,
# so a macro needs many climbs: the stripes stand at 4.32 um. Each climb
# lands pads on M6, the only horizontal layer over the field, so the climbs
# are held to four cuts a level. Pads as tall as the strap closed M6 inside
# every strap band at a 2.88 um stripe pitch (run 04).
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# A tag macro is only 6 um tall, and the four stand in one column. Each gets
# its own M7 stripes, one of each net every 2.16 um, which cross all of its
# M4 stripes and the M8 straps over the column. The tags take no halo: with
# one, the halos of neighbours overlap and pdngen drops the M7 to M8 vias
# of a strap that lies across their common edge. Signals cross the tag
# column on M5 (one M7 wire crossed it in run 05), so the stripes cost
# little routing.
define_pdn_grid -name tags -voltage_domains CORE -macro \
  -cells {fakeram7_64x28} -grid_over_boundary

add_pdn_stripe -grid tags -layer M7 -width 0.544 -pitch 2.16 -offset 0.5

add_pdn_connect -grid tags -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tags -layers {M7 M8}

pdngen

# Read the spines back and hold every rail end within reach of its own net
set built_spines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend built_spines [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $net]
      }
    }
  }
}
set far_ends 0
foreach segment [row_segments $block $dbu] {
  lassign $segment low high
  foreach net {VDD VSS} {
    lassign [rail_dead_end $built_spines $net $low $high] reach side
    if {$reach > $end_reach + 0.01} {
      utl::warn FLW 72 "$net rails from $low to $high um reach [format %.2f $reach] um to a spine"
      incr far_ends
    }
  }
}
if {$far_ends > 0} {
  utl::error FLW 73 "$far_ends rail segments end farther than $end_reach um from a spine of their net"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies

save_stage pdn
