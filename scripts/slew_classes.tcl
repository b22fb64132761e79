# ============================================================================
# slew_classes.tcl  Pins over the transition limit, by class
# ============================================================================
# Reads a routed database and its SPEF at one corner (the session's), lists
# every pin over its max_transition with its net, the net's pin span and its
# driver, and counts them by class: scan-enable pins, output ports, other data
# pins and clock pins. The classes point at the stage that must repair them
# (runs/13-slew-and-size-eco.rst). An unparsed line of the timer's report
# stops the script, and so does a count that differs from the timer's own.
#
#   L1D_ODB, L1D_SPEF  database and SPEF
#   L1D_SLEW_OUT       list to write; the summary goes to stdout and to
#                      L1D_SLEW_OUT.summary

set ::clock_tree_built 1
source flow/common.tcl
read_db $::env(L1D_ODB)
setup_design
read_spef $::env(L1D_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]

set rows   {}
set counts [dict create]
set parsed 0
foreach line [split $report \n] {
  if {[regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    puts stderr "slew_classes: unparsed line '$line'"
    exit 1
  }
  incr parsed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts stderr "slew_classes: '$name' is neither a pin nor a port"
      exit 1
    }
    set net [$bterm getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  set driver "-"
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  } elseif {$pin eq ""} {
    set class port
  } elseif {[regexp {/SE$} $name]} {
    set class scan_enable
  } else {
    set class data
  }
  dict incr counts $class
  lappend rows [format "%-12s %6.1f %-50s %-40s %7.1f %s" $class $slew $name [$net getName] $span $driver]
}

if {$parsed != [sta::max_slew_violation_count]} {
  puts stderr "slew_classes: $parsed pins read, the timer counts [sta::max_slew_violation_count]"
  exit 1
}

set out [open $::env(L1D_SLEW_OUT) w]
puts $out [format "%-12s %6s %-50s %-40s %7s %s" class "ps" pin net "span um" driver]
puts $out [join $rows \n]
close $out

set summary [format "corner %s, %d pins over the limit:" $::env(SIGNOFF_CORNER) $parsed]
foreach class {scan_enable port data clock} {
  append summary [format " %s %d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $summary
set out [open $::env(L1D_SLEW_OUT).summary w]
puts $out $summary
close $out
