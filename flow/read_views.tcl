# ============================================================================
# read_views.tcl  Read-back of the hand-off views
# ============================================================================

source flow/common.tcl

set final_dir $build_dir/final
set what      $::env(L1D_READ)
set failures  {}

# Component count and die outline of the final DEF, from its header
proc def_header {def} {
  set handle [open $def]
  set die {}
  set components {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set ::def_units $units
    }
    if {[regexp {^COMPONENTS (\d+)} $line -> components]} break
  }
  close $handle
  if {$die eq "" || $components eq ""} {
    utl::error FLW 80 "no DIEAREA or COMPONENTS line in $def"
  }
  return [list $die $components]
}

if {$what ni {sdc physical abstract}} {
  utl::error FLW 82 "unknown read-back '$what'"
}

# ----------------------------------------------------------------------------
# Netlist, SPEF and SDC of one mode and corner
# ----------------------------------------------------------------------------
if {$what eq "sdc"} {
  set corner [lindex $corners 0]
  set tag    [string tolower [dict get $corner_tags $corner]]
  set mode   $::env(SIGNOFF_MODE)
  set base   $final_dir/${design}_${mode}_$tag

  read_physical
  read_verilog $final_dir/$design.v
  link_design $design
  read_spef $final_dir/$design.spef

  # Drivers without parasitics are allowed only on nets with no load, such
  # as the unread address bits and the tree's dummy loads.
  set unannotated 0
  set partial     0
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "parasitic annotation report not understood"
  } elseif {$partial > 0} {
    lappend failures "$partial drivers partly without parasitics"
  }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  puts "$unannotated drivers without parasitics, [llength $loaded] of them with loads"
  if {[llength $loaded] > 0} {
    lappend failures "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 4]"
  }

  set ::env(L1D_SDC) $base.sdc
  read_constraints
  check_constraints

  # The flat SDC on the netlist and SPEF must time as the committed SDC did
  # on the database.
  set handle [open $base.slack]
  set expected [read $handle]
  close $handle
  foreach {check side} {setup max hold min} {
    set measured [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set wanted   [dict get $expected $check]
    puts [format "%-6s %-5s %s slack %.2f ps, written %.2f ps" $mode $tag $check $measured $wanted]
    if {abs($measured - $wanted) > 0.5} {
      lappend failures "$check slack [format %.2f $measured] ps against [format %.2f $wanted] ps when written"
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist with physical cells
# ----------------------------------------------------------------------------
if {$what eq "physical"} {
  lassign [def_header $final_dir/$design.def] die components
  read_physical
  utl::teeStringBegin
  read_verilog $final_dir/${design}_physical.v
  link_design $design
  set log [utl::teeStringEnd]

  # The kit's fakeram Liberty has no supply pins, so the link drops the
  # macros' VDD and VSS connections with a warning each. Any other pin that
  # does not link fails the read.
  set dropped [regexp -all -line -inline {^.*STA-0201.*$} $log]
  set other   [lsearch -all -inline -not -regexp $dropped {port (VDD|VSS) not found}]
  if {[llength $other] > 0} {
    lappend failures "[llength $other] pins do not link, first: [lindex $other 0]"
  }
  set instances [llength [[ord::get_db_block] getInsts]]
  puts "physical netlist: $instances instances, final DEF $components components, [llength $dropped] macro supply pins dropped"
  if {$instances != $components} {
    lappend failures "$instances instances against $components in the final DEF"
  }
}

# ----------------------------------------------------------------------------
# LEF abstract and Liberty views
# ----------------------------------------------------------------------------
if {$what eq "abstract"} {
  lassign [def_header $final_dir/$design.def] die components
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $final_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    utl::error FLW 81 "$final_dir/$design.lef holds no macro $design"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Outline
  set width  [expr {round(double([lindex $die 2] - [lindex $die 0]) / $::def_units * $dbu)}]
  set height [expr {round(double([lindex $die 3] - [lindex $die 1]) / $::def_units * $dbu)}]
  if {[$master getType] ne "BLOCK" || [$master getWidth] != $width || [$master getHeight] != $height} {
    lappend failures "macro is [$master getType] [$master getWidth] x [$master getHeight], die $width x $height"
  }

  # Signal pins on an edge, on a layer that runs across that edge
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supplies $name [[$box getTechLayer] getName]
        }
      }
      continue
    }
    lappend signals $name
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer     [$box getTechLayer]
        set direction [$layer getDirection]
        set edges {}
        if {[$box xMin] == 0}       { lappend edges west }
        if {[$box xMax] == $width}  { lappend edges east }
        if {[$box yMin] == 0}       { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
        set across [expr {$direction eq "HORIZONTAL" ? {west east} : {south north}}]
        if {[llength $edges] != 1 || [lindex $edges 0] ni $across} {
          lappend failures "pin $name on [$layer getName] ($direction) at edges {$edges}"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      lappend failures "no supply pin $net"
    }
  }

  # Obstructions: the whole outline on M1 to M7, the grid's own shapes on
  # M8 and M9
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set full [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
    dict lappend blocked $layer $full
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer] || 1 ni [dict get $blocked $layer]} {
      lappend failures "$layer not blocked over the outline"
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $blocked $layer] && 1 in [dict get $blocked $layer]} {
      lappend failures "$layer blocked over the whole outline, not by the grid"
    }
  }
  if {![dict exists $blocked M8]} {
    lappend failures "M8 grid missing from the obstructions"
  }
  puts [format "abstract: %d signal pins, supplies %s, %d obstruction shapes" \
    [llength $signals] [lsort [dict keys $supplies]] [llength [$master getObstructions]]]

  # Liberty views: the abstract's signal pins, setup, hold and
  # clock-to-output arcs
  set lef_ports [lsort $signals]
  foreach tag {ss tt ff} {
    read_liberty $final_dir/${design}_$tag.lib
    set cell {}
    foreach candidate [get_lib_cells -quiet ${design}_$tag/$design] {
      set cell $candidate
    }
    if {$cell eq ""} {
      lappend failures "no cell $design in ${design}_$tag.lib"
      continue
    }
    set ports {}
    set supply_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend supply_ports [$port name]
      } elseif {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend ports [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend ports [$port bus_name]
      }
    }
    $iterator finish
    set ports [lsort -unique $ports]
    if {$ports ne $lef_ports} {
      set missing [llength [lmap port $lef_ports {if {$port in $ports} continue; set port}]]
      set extra   [lmap port $ports {if {$port in $lef_ports} continue; set port}]
      lappend failures "${design}_$tag.lib: $missing abstract pins missing, pins not in the abstract: [lrange $extra 0 4]"
    }
    if {[lsort $supply_ports] ne [lsort [dict keys $supplies]]} {
      lappend failures "${design}_$tag.lib: supply pins {$supply_ports}, abstract {[dict keys $supplies]}"
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    puts "${design}_$tag.lib: [llength $ports] pins, arcs $roles"
    foreach role {setup hold "Reg Clk to Q"} {
      if {![dict exists $roles $role]} {
        lappend failures "${design}_$tag.lib has no $role arc"
      }
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "read_views: $failure"
  }
  utl::error FLW 83 "read-back of the $what view failed: [llength $failures] finding(s)"
}
puts "read_views: $what view read back"
