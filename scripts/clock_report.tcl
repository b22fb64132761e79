# ============================================================================
# clock_report.tcl  Clock skew, insertion, slew and trunk layers
# ============================================================================
# One corner a session (L1D_CORNERS=slow or fast), on the routed database.

set ::clock_tree_built 1
source flow/common.tcl
if {[llength $corners] != 1} {
  utl::error FLW 50 "clock_report needs one corner loaded, not: $corners"
}
set corner [lindex $corners 0]
load_stage final

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set targets {skew 80 insertion 350 slew 45 trunk 90}

read_spef -corner $corner $build_dir/final/$design.spef

set report [open $build_dir/final/clock_report_$corner.txt w]
puts $report "corner $corner, parasitics from $build_dir/final/$design.spef"
puts $report ""
set failures 0

# ----------------------------------------------------------------------------
# Skew and insertion over every sink
# ----------------------------------------------------------------------------
# Sinks are the register clock pins, macro clock pins and lockup latches
# included. Clock gates are tree cells, not sinks. Insertion is the late
# arrival of the rising edge from the clock port, and skew is the spread of
# that arrival over the clock's sinks.
set worst_skew      0
set worst_insertion 0
puts $report [format "%-6s %6s %10s %10s %10s  %s" clock sinks "min (ps)" "max (ps)" "skew (ps)" "latest sink"]
foreach clock {clk pclk} {
  set earliest {}
  set latest   {}
  set count    0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      utl::error FLW 51 "[get_full_name $pin] has no clock arrival"
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest      $arrival
      set latest_pin  [get_full_name $pin]
    }
    incr count
  }
  set skew [expr {$latest - $earliest}]
  puts $report [format "%-6s %6d %10.1f %10.1f %10.1f  %s" $clock $count $earliest $latest $skew $latest_pin]
  set worst_skew      [expr {max($skew, $worst_skew)}]
  set worst_insertion [expr {max($latest, $worst_insertion)}]
}
puts $report ""
utl::teeStringBegin
report_clock_skew -setup -digits 1
report_clock_skew -hold  -digits 1
puts -nonewline $report [utl::teeStringEnd]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Every pin on a clock net, tree buffers and gates included
set worst_slew 0
set worst_pin  {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------
# A trunk net is a clock net that reaches no sink, the nets the routing rule
# holds to M6 and M7. Wire length is summed per layer from the routed paths.
proc layer_lengths {net lengths_name} {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH     - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT    - \
      $odb::dbWireDecoder_VWIRE {
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {$previous ne ""} {
          set layer [[$decoder getLayer] getName]
          set step  [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $step
        }
        set previous $point
      }
  }
}

set trunk_lengths {}
set trunk_nets    0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_register_clock]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  incr trunk_nets
  layer_lengths $net trunk_lengths
}

set trunk_total 0
dict for {layer length} $trunk_lengths {
  incr trunk_total $length
}
set trunk_upper 0
foreach layer {M6 M7} {
  if {[dict exists $trunk_lengths $layer]} {
    incr trunk_upper [dict get $trunk_lengths $layer]
  }
}
if {$trunk_total == 0} {
  utl::error FLW 52 "no routed trunk wire found on $trunk_nets trunk nets"
}
set trunk_share [expr {100.0 * $trunk_upper / $trunk_total}]

puts $report ""
puts $report "trunk wire by layer ($trunk_nets nets)"
foreach layer [lsort [dict keys $trunk_lengths]] {
  set length [dict get $trunk_lengths $layer]
  puts $report [format "  %-4s %9.1f um %6.1f %%" $layer [expr {$length / double($dbu)}] [expr {100.0 * $length / $trunk_total}]]
}

# ----------------------------------------------------------------------------
# Against the targets
# ----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-28s %8s %8s  %s" figure measured target verdict]
foreach {name value limit sense} [list \
    "skew (ps)"                  $worst_skew      [dict get $targets skew]      max \
    "insertion (ps)"             $worst_insertion [dict get $targets insertion] max \
    "clock slew (ps)"            $worst_slew      [dict get $targets slew]      max \
    "trunk on M6 and M7 (%)"     $trunk_share     [dict get $targets trunk]     min] {
  set met [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$met} {
    incr failures
  }
  puts $report [format "%-28s %8.1f %8s  %s" $name $value $limit [expr {$met ? "met" : "MISSED"}]]
}
puts $report "worst clock slew at $worst_pin"
close $report

set summary [open $build_dir/final/clock_report_$corner.txt]
puts [read $summary]
close $summary
if {$failures > 0} {
  utl::error FLW 53 "$failures clock target(s) missed at $corner"
}
