# ============================================================================
# cts.tcl  Clock trees for clk and pclk, repair after the tree
# ============================================================================

source flow/common.tcl
load_stage scan

set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set stage_dir  $build_dir/cts
file mkdir $stage_dir

# Clock cells in the flops' own Vt
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set vt [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]
    break
  }
}

# ----------------------------------------------------------------------------
# Clock wires and layers
# ----------------------------------------------------------------------------
# The platform's clock estimate (51 ohm/um) is far above the M6 and M7 wires
# that carry the trunks, and it inflates every buffer level. The M6 layer
# figures (11.9 ohm/um) in turn are below the extracted trunk: the twelve
# upper tree nets of run 08 came out at 17.6 ohm/um and 0.155 fF/um over
# 753 um of wire, vias to the buffer pins included, and the nets from the
# last tree level to the cluster buffers reached 178.6 ps of slew at SS. The
# builder takes the extracted figures.
set_wire_rc -clock -resistance 1.76E-02 -capacitance 1.55E-01

# Non-leaf clock nets are held to M6 and M7, leaf nets route as signals.
set_routing_layers -signal M2-M7 -clock M6-M7

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The port buffer is a BUFx24, which the builder then takes as the net's own
# clock buffer, so it stays out of the tree's list.
set tree_buffers [list BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt]

# Clock port buffers
# The SDC drives every input, clocks too, from a BUFx4, which cannot carry
# the trunk from the east edge to the middle of the core within the clock
# slew limit. A strong buffer at each clock port takes that wire.
foreach clock {clk pclk} {
  set port_pin [[$block findBTerm $clock] getBBox]
  insert_buffer \
    -net          $clock \
    -buffer_cell  BUFx24_ASAP7_75t_$vt \
    -location     [list [expr {[$port_pin xMin] / double($dbu) - 3}] [expr {[$port_pin yMin] / double($dbu)}]] \
    -buffer_name  clkbuf_port_$clock \
    -net_name     ${clock}_port
}
detailed_placement

# Clock gates
# Many gated nets span most of the die (a buffer entry's mask flops sit in
# every lane). Left to itself the builder puts the gates on a tree of their
# own, builds a die-wide tree behind each gate and pads every other branch to
# match (610 to 884 ps of insertion), and it clocks the gates 150 to 300 ps
# ahead of the flops that launch their enables. Each gate is copied instead
# for every group of up to 12 of its flops within a 20 um bin, as an ICGx4
# in the flops' Vt at the middle of the group, which drives its flops
# directly (16 flops gave 46 ps of clock slew). During the build every copy
# is stood in for by a flop (see below).
set region_size  [expr {20 * $dbu}]
set region_loads 12

proc sink_groups {iterms} {
  set bins [dict create]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set key [list [expr {[$box xMin] / $::region_size}] [expr {[$box yMin] / $::region_size}]]
    dict lappend bins $key [list $iterm [$box xMin]]
  }
  set groups {}
  dict for {key members} $bins {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $::region_loads} {
      set chunk [lrange $members $first [expr {$first + $::region_loads - 1}]]
      lappend groups [lmap member $chunk {lindex $member 0}]
    }
  }
  return $groups
}

proc input_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_copies {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set strong    [$db findMaster ICGx4_ASAP7_75t_$vt]
  set region    0
  foreach iterms [sink_groups [input_iterms $gated_net]] {
    if {$region == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $strong [$gate getName]_region$region]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_region$region]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy swapMaster $strong
    $copy setLocation {*}[group_centre $iterms]
    $copy setPlacementStatus PLACED
    lappend gate_copies $copy
    incr region

    # Scan enable from the buffer that serves the group's own flops, since
    # repair leaves that constant net alone and one net to every copy would
    # cross the die unbuffered.
    set local_enable [[[lindex $iterms 0] getInst] findITerm SE]
    if {$local_enable ne "NULL" && [$local_enable getNet] ne "NULL"} {
      set scan_pin [$copy findITerm SE]
      set scan_net [$local_enable getNet]
      $scan_pin disconnect
      $scan_pin connect $scan_net
    }
  }
}
utl::report "Clock gates: [llength $gates] split into [llength $gate_copies] copies"
global_connect
detailed_placement

# Register groups
# A gated flop sits one gate delay below the tree that the builder balances,
# and an ungated flop on the same leaf would be clocked that much earlier,
# which costs a hold buffer on most short paths between the two. Ungated
# registers are grouped like the gate copies' flops, and each group is driven
# by a BUFx5, whose delay matches the ICGx4's within 3 ps over the loads of a
# group.
set group_master  [$db findMaster BUFx5_ASAP7_75t_$vt]
set register_buffers {}
foreach clock {clk pclk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  set root_net [[$port_buffer findITerm Y] getNet]
  set registers {}
  foreach iterm [input_iterms $root_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend registers $iterm
  }
  foreach iterms [sink_groups $registers] {
    set name   clkbuf_group_${clock}_[llength $register_buffers]
    set buffer [odb::dbInst_create $block $group_master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[group_centre $iterms]
    $buffer setPlacementStatus PLACED
    lappend register_buffers $buffer
  }
}
utl::report "Clock tree: [llength $register_buffers] register group buffers"
global_connect
detailed_placement

# Enable fan-out
# The copies of a gate spread over the die, and repair strings its enable
# through them as one chain of small buffers (30 in a row on one net, about
# 800 ps). Each 60 um group of a gate's copies gets a buffer of its own at
# the middle of the group instead, so that repair sees only the few long
# wires between the groups.
set enable_region [expr {60 * $dbu}]
set enable_buffer [$db findMaster BUFx4f_ASAP7_75t_$vt]
set enable_buffers 0
set enable_nets    {}
set group_buffers  {}
foreach gate $gates {
  set enable_net [[$gate findITerm ENA] getNet]
  lappend enable_nets $enable_net
  set groups [dict create]
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "ENA"} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend groups [list [expr {[$box xMin] / $enable_region}] [expr {[$box yMin] / $enable_region}]] $iterm
  }
  if {[dict size $groups] < 2} continue
  dict for {key iterms} $groups {
    if {[llength $iterms] < 2} continue
    set name   [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]_enable$enable_buffers
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[group_centre $iterms]
    $buffer setPlacementStatus PLACED
    lappend group_buffers [$buffer getName]
    incr enable_buffers
  }
}

# The enable's driver is a logic gate sized for the one gate it drove. A
# strong buffer beside it takes the wires to the gates and groups, or repair
# strings small buffers along them. Other loads stay on the driver.
set enable_root [$db findMaster BUFx12f_ASAP7_75t_$vt]
foreach enable_net [lsort -unique $enable_nets] {
  set driver {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $group_buffers)} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} continue
  set name   [regsub -all {[^A-Za-z0-9_]} [$enable_net getName] _]_root
  set buffer [odb::dbInst_create $block $enable_root $name]
  set net    [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr enable_buffers
}
utl::report "Clock gates: $enable_buffers enable buffers"
global_connect
detailed_placement

# Stand-ins
# Every gate copy and every macro clock pin is stood in for by a flop on its
# clock net during the build, so that the builder clusters and balances them
# with the ungated registers. Left on the net, the macros would get a tree of
# their own, clocked well ahead of the flops. A macro's stand-in sits beside
# its clock pin on the macro's left edge.
set stand_in_master [$db findMaster DFFHQNx1_ASAP7_75t_$vt]
set stand_ins {}
foreach copy [concat $gate_copies $register_buffers] {
  set clock_pin [$copy findITerm [expr {[string match ICG* [[$copy getMaster] getName]] ? "CLK" : "A"}]]
  set clock_net [$clock_pin getNet]
  set stand_in  [odb::dbInst_create $block $stand_in_master cts_stand_in_[llength $stand_ins]]
  $stand_in setLocation {*}[$copy getLocation]
  $stand_in setPlacementStatus PLACED
  $clock_pin disconnect
  [$stand_in findITerm CLK] connect $clock_net
  lappend stand_ins [list $stand_in $copy]
}

set macro_stand_ins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set box       [$clock_pin getBBox]
  set stand_in  [odb::dbInst_create $block $stand_in_master cts_stand_in_macro_[llength $macro_stand_ins]]
  $stand_in setLocation [expr {[$box xMin] - [$stand_in_master getWidth]}] [$box yMin]
  $stand_in setPlacementStatus PLACED
  $clock_pin disconnect
  [$stand_in findITerm CLK] connect $clock_net
  lappend macro_stand_ins [list $stand_in $clock_pin]
}

# The builder sizes its levels for the library's slew limit unless told
# otherwise. The kit rule is 45 ps on clock nets, with 5 ps kept for routing.
# Leaf clusters of 10 and 60 um between tree buffers took the insertion
# delay from 366 to 333 ps at SS on placement parasitics (run 06 trials).
configure_cts_characterization -max_slew 40

clock_tree_synthesis \
  -buf_list                     $tree_buffers \
  -root_buf                     BUFx16f_ASAP7_75t_$vt \
  -sink_clustering_enable \
  -sink_clustering_size         10 \
  -sink_clustering_buffer       BUFx12f_ASAP7_75t_$vt \
  -distance_between_buffers     60 \
  -repair_clock_nets

# Each gate copy and group buffer takes its stand-in's clock net, and the
# stand-in goes.
foreach entry $stand_ins {
  lassign $entry stand_in copy
  set clock_net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [$copy findITerm [expr {[string match ICG* [[$copy getMaster] getName]] ? "CLK" : "A"}]] connect $clock_net
}
global_connect

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# A macro clock pin loads 25 fF, which would break the 45 ps clock slew on a
# shared leaf. Each macro gets a strong buffer of its own on the leaf net
# that clocked its stand-in.
foreach entry $macro_stand_ins {
  lassign $entry stand_in pin
  set leaf_net [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  set name   [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$vt] clkbuf_macro_$name]
  set net    [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set clock_pin [$pin getBBox]
  $buffer setLocation [expr {[$clock_pin xMin] - [[$buffer getMaster] getWidth]}] [$clock_pin yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

# Clock buffer sizes
# The builder sizes its levels from its own wire model, and the last tree
# level and the leaves come out at up to 49 ps of slew against the 45 ps
# rule. A tree buffer whose worst load sees more than 38 ps steps up one
# size, which also shortens its delay, so a level whose buffers all step
# stays balanced.
set clock_sizes [list BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx24_ASAP7_75t_$vt]
set_propagated_clock [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} continue
    set worst 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 38} {
      $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  utl::report "Clock tree: $resized buffers sized up"
}
detailed_placement

# The tree is saved for the repair session. Repair in this session reads
# pins of the removed stand-ins and crashes.
save_stage tree
