# ============================================================================
# tree_rematch.tcl  Tree-stage trial: last tree level matched again (analysis)
# ============================================================================
# Not part of the flow. scripts/analysis/tree_trial.sh runs the tree stage
# with a copy of flow/cts.tcl that sources this file just before its clock
# buffer sizes, when the builder's tree, the gate copies and the macro
# buffers are in place. Run 16's record (runs/16-release-rebuild.rst,
# section 2) gives the trials and their figures.
#
# The builder matches its leaf clusters to the leaves of the H-tree and puts
# the last-level buffers beside their level-3 driver, so each last-level net
# runs from one corner of its region to loads that reach into the
# neighbouring regions (pin spans of 65 to 134 um in run 14). Here the loads
# of the last level (the leaf buffers) are matched again to the last-level
# drivers by nearest distance, with a cap of 1.25 times the mean on the
# loads of a driver, in 12 rounds of a capacity-limited k-means, and each
# driver moves to the middle of its loads.
#
#   L1D_TREE_LEVELS  levels treated so, from the last one up (default 1)
#   L1D_TREE_SPLIT   span in um: the last level gets a level of buffers
#                    below it, one for each part of its loads (default off)
#   L1D_TREE_TRUNK   1: a BUFx24 halfway along the clk port trunk
#                    (default off)

proc tree_driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads: instances whose input A is on a net driven by one of the drivers
# returns the number of loads moved to another driver
proc rematch_level {loads max_over} {
  set block [ord::get_db_block]
  # drivers and their nets
  set drivers [dict create]
  foreach load $loads {
    set driver [tree_driver_of [$load findITerm A]]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    dict set drivers [$driver getName] $driver
  }
  set names [dict keys $drivers]
  set k [llength $names]
  if {$k < 1} { return {} }
  set cap [expr {int(ceil([llength $loads] / double($k) * $max_over))}]
  # centres start at the middle of each driver's present loads
  set centre [dict create]
  foreach name $names {
    set xs 0; set ys 0; set n 0
    foreach load $loads {
      if {[[tree_driver_of [$load findITerm A]] getName] ne $name} continue
      lassign [inst_xy $load] x y
      incr xs $x; incr ys $y; incr n
    }
    dict set centre $name [list [expr {$xs / max($n,1)}] [expr {$ys / max($n,1)}]]
  }
  set assign [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set pairs {}
    foreach load $loads {
      lassign [inst_xy $load] x y
      foreach name $names {
        lassign [dict get $centre $name] cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] [$load getName] $name]
      }
    }
    set pairs [lsort -integer -index 0 $pairs]
    set assign [dict create]
    set count  [dict create]
    foreach name $names { dict set count $name 0 }
    foreach pair $pairs {
      lassign $pair d load name
      if {[dict exists $assign $load] || [dict get $count $name] >= $cap} continue
      dict set assign $load $name
      dict incr count $name
    }
    foreach name $names {
      set xs 0; set ys 0; set n 0
      dict for {load owner} $assign {
        if {$owner ne $name} continue
        lassign [inst_xy [$block findInst $load]] x y
        incr xs $x; incr ys $y; incr n
      }
      if {$n > 0} { dict set centre $name [list [expr {$xs / $n}] [expr {$ys / $n}]] }
    }
  }
  # reconnect and move
  set moved 0
  foreach load $loads {
    set name [dict get $assign [$load getName]]
    set driver [dict get $drivers $name]
    set target [[$driver findITerm Y] getNet]
    set pin [$load findITerm A]
    if {[$pin getNet] ne $target} {
      $pin disconnect
      $pin connect $target
      incr moved
    }
  }
  foreach name $names {
    set driver [dict get $drivers $name]
    lassign [dict get $centre $name] cx cy
    set box [$driver getBBox]
    $driver setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $driver setPlacementStatus PLACED
  }
  utl::report "Clock tree: [llength $loads] loads matched again to $k drivers (cap $cap), $moved moved"
  return [dict values $drivers]
}

set tree_levels [expr {[info exists ::env(L1D_TREE_LEVELS)] ? $::env(L1D_TREE_LEVELS) : 1}]
set level_loads {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} { lappend level_loads $inst }
}
for {set level 0} {$level < $tree_levels} {incr level} {
  set level_loads [rematch_level $level_loads 1.25]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Split level
# ----------------------------------------------------------------------------
# With L1D_TREE_SPLIT set (um), the loads of each last-level net are cut by
# halves along the longer side until no part spans more than that, and each
# part gets a buffer of its own at its middle, driven by the last-level
# buffer, which moves to the middle of those new buffers. Unlike the copies
# of run 15, which hung on the level-3 net, the new buffers add a level, so
# every wire of the last two levels stays within the split span or the
# spread of the parts.
proc split_span_of {iterms} {
  set xs {}; set ys {}
  foreach iterm $iterms {
    lassign [inst_xy [$iterm getInst]] x y
    lappend xs $x; lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_parts {iterms limit} {
  lassign [split_span_of $iterms] dx dy
  if {$dx + $dy <= $limit || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap iterm $iterms { list $iterm [lindex [inst_xy [$iterm getInst]] $axis] }]
  set keyed [lsort -integer -index 1 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [split_parts $lower $limit] [split_parts $upper $limit]]
}
if {[info exists ::env(L1D_TREE_SPLIT)] && $::env(L1D_TREE_SPLIT) > 0} {
  set split_limit  [expr {round($::env(L1D_TREE_SPLIT) * $dbu)}]
  set split_master [$db findMaster BUFx16f_ASAP7_75t_$vt]
  set split_count  0
  set level_drivers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set driver [tree_driver_of [$inst findITerm A]]
    if {$driver ne ""} { dict set level_drivers [$driver getName] $driver }
  }
  dict for {name driver} $level_drivers {
    set net   [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set parts [split_parts $loads $split_limit]
    set xs 0; set ys 0
    set part 0
    foreach iterms $parts {
      set buffer [odb::dbInst_create $block $split_master ${name}_part$part]
      set part_net [odb::dbNet_create $block [$net getName]_part$part]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $part_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $part_net
      }
      set cx 0; set cy 0
      foreach iterm $iterms {
        lassign [inst_xy [$iterm getInst]] x y
        incr cx $x; incr cy $y
      }
      set cx [expr {$cx / [llength $iterms]}]
      set cy [expr {$cy / [llength $iterms]}]
      $buffer setLocation [expr {$cx - [$split_master getWidth] / 2}] [expr {$cy - [$split_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr xs $cx; incr ys $cy
      incr part
      incr split_count
    }
    set box [$driver getBBox]
    $driver setLocation [expr {$xs / $part - ([$box xMax] - [$box xMin]) / 2}] [expr {$ys / $part - ([$box yMax] - [$box yMin]) / 2}]
  }
  utl::report "Clock tree: [dict size $level_drivers] last-level nets split into $split_count parts of at most $::env(L1D_TREE_SPLIT) um"
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Trunk repeater
# ----------------------------------------------------------------------------
# With L1D_TREE_TRUNK set, the wire from the clk port buffer to the root of
# the tree (about 124 um) gets a BUFx24 at its middle.
if {[info exists ::env(L1D_TREE_TRUNK)] && $::env(L1D_TREE_TRUNK) > 0} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_port_clk* [$inst getName]] || [string match clkbuf_port_clk_* [$inst getName]]} continue
    if {[string match *pclk* [$inst getName]]} continue
    set net   [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [inst_xy $inst] x0 y0
    set xs 0; set ys 0
    foreach iterm $loads { lassign [inst_xy [$iterm getInst]] x y; incr xs $x; incr ys $y }
    set x1 [expr {$xs / [llength $loads]}]
    set y1 [expr {$ys / [llength $loads]}]
    set master [$db findMaster BUFx24_ASAP7_75t_$vt]
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_clk]
    set trunk  [odb::dbNet_create $block clknet_trunk_clk]
    $trunk setSigType CLOCK
    foreach iterm $loads { $iterm disconnect; $iterm connect $trunk }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trunk
    $buffer setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    utl::report "Clock tree: trunk repeater [$buffer getName] between [$inst getName] and [llength $loads] load(s)"
  }
  global_connect
  detailed_placement
}
