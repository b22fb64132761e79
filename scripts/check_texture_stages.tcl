# ============================================================================
# check_texture_stages.tcl  Texture register stages, connection and placement
# ============================================================================
# openroad -no_init -no_splash -exit scripts/check_texture_stages.tcl, with
# L1D_ODB naming a placed database.

set width       544
# Depth of the north and south bands of the floorplan
set band_um     14.0

if {![info exists ::env(L1D_ODB)] || ![file exists $::env(L1D_ODB)]} {
  puts "check_texture_stages: no database, set L1D_ODB"
  exit 1
}
read_db $::env(L1D_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_texture_stages: $::env(L1D_ODB) holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Cone tracing
# ----------------------------------------------------------------------------
# The start points of the combinational cone behind a net: input ports,
# register outputs, and anything that cannot carry the bit (macros, ties,
# open inputs).
proc cone_sources {net} {
  set sources {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      lappend sources {open -}
      continue
    }
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1

    set driven 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [list port [$bterm getName]]
        set driven 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driven 1
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sources [list macro [$inst getName]]
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        lappend sources [list flop [$inst getName]]
      } elseif {[regexp {^(DHL|DLL|ICG)} [$master getName]]} {
        lappend sources [list latch [$inst getName]]
      } else {
        set inputs 0
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
            incr inputs
          }
        }
        if {$inputs == 0} {
          lappend sources [list constant [$inst getName]]
        }
      }
    }
    if {!$driven} {
      lappend sources [list undriven [$net getName]]
    }
  }
  return $sources
}

# The single register behind a net, or an empty string
proc single_flop {sources} {
  if {[llength $sources] == 1 && [lindex $sources 0 0] eq "flop"} {
    return [lindex $sources 0 1]
  }
  return ""
}

proc data_net {block name} {
  set data [[$block findInst $name] findITerm D]
  if {$data eq "NULL"} {
    return NULL
  }
  return [$data getNet]
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------
set problems {}
set north    {}
set south    {}
for {set bit 0} {$bit < $width} {incr bit} {
  set output [$block findBTerm "tex_out\[$bit\]"]
  set input  [$block findBTerm "tex_in\[$bit\]"]
  if {$output eq "NULL" || $input eq "NULL"} {
    lappend problems "bit $bit has no tex_in or tex_out port"
    continue
  }

  set second [single_flop [cone_sources [$output getNet]]]
  if {$second eq ""} {
    lappend problems "tex_out\[$bit\] is not driven through one register: [cone_sources [$output getNet]]"
    continue
  }
  set first_sources [cone_sources [data_net $block $second]]
  set first [single_flop $first_sources]
  if {$first eq ""} {
    lappend problems "$second takes its data from $first_sources, not from one register"
    continue
  }
  set port_sources [cone_sources [data_net $block $first]]
  if {$port_sources ne [list [list port "tex_in\[$bit\]"]]} {
    lappend problems "$first takes its data from $port_sources, not from tex_in\[$bit\]"
    continue
  }
  lappend north [list $bit $first  $input]
  lappend south [list $bit $second $output]
}

set flops [concat [lmap entry $north {lindex $entry 1}] [lmap entry $south {lindex $entry 1}]]
if {[llength [lsort -unique $flops]] != [llength $flops]} {
  lappend problems "a register serves more than one stage or bit"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each stage must lie in the band along its own pin edge. The distance to the
# pin of its own bit is reported beside it.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set report {}
foreach {stage entries edge} [list north $north [$die yMax] south $south [$die yMin]] {
  set worst_edge  0.0
  set worst_pin 0.0
  set outside     0
  foreach entry $entries {
    lassign $entry bit name port
    set inst [$block findInst $name]
    if {![$inst isPlaced]} {
      incr outside
      if {$outside <= 5} {
        lappend problems "$stage stage bit $bit ($name) is not placed"
      }
      continue
    }
    lassign [centre [$inst getBBox]] x y
    lassign [centre [$port getBBox]] pin_x pin_y
    set edge_um  [expr {abs($y - $edge) / $dbu}]
    set pin_um   [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set worst_edge  [expr {max($worst_edge, $edge_um)}]
    set worst_pin [expr {max($worst_pin, $pin_um)}]
    if {$edge_um > $band_um} {
      incr outside
      if {$outside <= 5} {
        lappend problems [format "%s stage bit %d (%s) lies %.1f um from its edge and %.1f um from its pin" \
          $stage $bit $name $edge_um $pin_um]
      }
    }
  }
  if {$outside > 5} {
    lappend problems "[expr {$outside - 5}] more $stage stage registers out of place"
  }
  lappend report [format "%-8s %10d %14.1f %14.1f %10d" $stage [llength $entries] $worst_edge $worst_pin $outside]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-8s %10s %14s %14s %10s" stage registers "edge (um)" "pin (um)" "outside"]
puts [join $report \n]
puts [format "limit: %.1f um from the edge, %d bits of two stages" $band_um $width]

foreach problem [lrange $problems 0 19] {
  puts "  $problem"
}
if {[llength $problems] > 0} {
  puts "check_texture_stages: FAIL, [llength $problems] problems"
  exit 1
}
puts "check_texture_stages: PASS"
