# ============================================================================
# global_place.tcl  Scan swap, scan enable tree, global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $build_dir/global
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Every DFFHQN is replaced by the SDFH of the same drive and threshold voltage
# under the same name. The reset synchronizers keep their flops, because no
# scan flop has an asynchronous clear. SE joins scan_en, and SI loops back to
# the flop's own QN until the chains are stitched by location, which loads
# each output as a chain will.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "No scan_en net to join the scan enables to"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {reset_sync} $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 21 "No scan twin for $master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::report "Swapped $swapped flops to scan flops"

# The flops left plain must be exactly the reset synchronizers' flops
source [file dirname [info script]]/scan_plain.tcl
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set faults [l1d_plain_flop_faults $plain]
if {[llength $faults] > 0} {
  utl::error FLW 22 "flops off the scan chains: [join $faults {; }]"
}
utl::report "Flops off the chains: [llength $plain], each a reset synchronizer flop"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant, so every flop with an
# asynchronous clear has its SETN on one TIEHI net with the other constant
# inputs of the block. To the placer that net is a wire like any other: it
# pulls the reset synchronizers' port copies at the LSU port on the west edge
# and at the L2 ports on the east edge toward each other, and the handshake
# logic that they gate with them. Each constant input gets a tie cell of its own before any
# placement, so that a tie net joins one load only. A tie net that also
# drives a port keeps the port alone.
set ties_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net   [$output getNet]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength [$net getBTerms]] == 0} {
      set loads [lrange $loads 1 end]
    }
    foreach iterm $loads {
      set name    [$inst getName]_load$ties_added
      set tie     [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      incr ties_added
    }
  }
}
utl::report "Tie cells: $ties_added added, one for each constant input"

global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The scan enable now reaches every scan flop. Each resize of a flop makes
# the timer estimate that net again, so repair would crawl on it. A first
# placement without spreading gives the flops rough places, and the net is
# split there by location before any repair sees it: its loads are halved
# across their longer extent until each group has few enough, and each group
# gets a buffer at its centre.
proc location_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [location_groups [lrange $sorted $half end] $limit]]
}

proc split_by_location {net limit master prefix} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $x $y $iterm]
    }
  }
  set buffers {}
  foreach group [location_groups $items $limit] {
    set index  [llength $buffers]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend buffers $buffer
  }
  return $buffers
}

set leaf_loads  32
set trunk_loads 16

global_placement -skip_nesterov_place

set scan_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set leaves [split_by_location $scan_enable $leaf_loads  $scan_buffer scan_en_leaf]
set trunks [split_by_location $scan_enable $trunk_loads $scan_buffer scan_en_trunk]
utl::report "Scan enable split over [llength $leaves] leaf and [llength $trunks] trunk buffers"
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and repair leaves a constant net
# alone, so the scan enable tree would keep the slew of an unbuffered port.
# The case is lifted for placement and repair, and the SDC is read again for
# the closing checks.
unset_case_analysis [get_ports scan_en]

buffer_ports

# ----------------------------------------------------------------------------
# Texture stages
# ----------------------------------------------------------------------------
# Stage 1 must sit at the north pins and stage 2 at the south pins, with a
# whole cycle between them. Timing alone lets the placer pull both stages
# together, so each register is put under its own pin before global placement
# and held there. Four bits share the width of four pin pitches, one row each,
# in the four rows along the edge. Detailed placement legalizes them later.
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

foreach {stage port} {north tex_in south tex_out} {
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp [format {^u_tex_stage_%s\.q\\?\[(\d+)\\?\]} $stage] [$inst getName] -> bit]} {
      continue
    }
    set pin [$block findBTerm [format {%s[%d]} $port [expr {$bit - $bit % 4}]]]
    set pin_x [[$pin getBBox] xMin]
    set x [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site_width) * $site_width}]
    if {$stage eq "north"} {
      set y [expr {[$core yMax] - ($bit % 4 + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + ($bit % 4) * $row_height}]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr members
  }
  if {$members != 544} {
    utl::error FLW 22 "Texture stage $stage has $members registers, expected 544"
  }
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Closing checks
# ----------------------------------------------------------------------------
global_connect
check_supplies 0
read_constraints
check_constraints
save_stage global
