# ============================================================================
# floorplan.tcl  Outline, macro lane units, pins and taps
# ============================================================================

source [file dirname [info script]]/common.tcl

read_physical
read_verilog $::env(L1D_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL. It was sized from the synthesized cell
# area of the frozen RTL (6,682.5 um2) and the macros (14,547.5 um2) at 52%
# utilization as a 3:2 core, then rounded to whole rows and M4 tracks in y
# and sites and M5 tracks in x. The same sizing is repeated here and only
# reported, so that a netlist that would move the outline shows in the log.
set target_utilization 0.52
set aspect_ratio       1.5
set core_margin        1.08
set die_width          249.696
set die_height         166.320

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_target  [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height  [expr {sqrt($core_target / $aspect_ratio)}]
set sized_width  [snap [expr {$core_height * $aspect_ratio + 2 * $core_margin}] 0.432]
set sized_height [snap [expr {$core_height + 2 * $core_margin}] 2.16]
if {abs($sized_width - $die_width) > 0.001 || abs($sized_height - $die_height) > 0.001} {
  utl::warn FLW 10 [format "the netlist sizes the die at %.3f x %.3f um, the frozen outline is %.3f x %.3f um" \
    $sized_width $sized_height $die_width $die_height]
}

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

setup_design
check_constraints

set core_box  [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
utl::report [format "Cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Macro lane units
# ----------------------------------------------------------------------------
# Every fakeram has its pins on the west edge of its R0 view, so MY turns them
# east. Each lane unit is a half-0 macro facing east and a half-1 macro facing
# west across the lane channel. Macro origins sit on the M4 track pitch so the
# pins land on tracks.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

lassign [master_size fakeram_256x64] data_width data_height
set lane_channel  12.56
set row_gap       6.0
set unit_width    [expr {2 * $data_width + $lane_channel}]
set field_width   [expr {3 * $unit_width}]
set field_height  [expr {3 * $data_height + 2 * $row_gap}]
set field_x       [snap [expr {$die_width * 0.212}] 0.054]
set field_y       [snap [expr {($die_height - $field_height) / 2}] 0.048]

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] \
    -location [list [snap $x 0.001] [snap $y 0.048]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Macros by master and by a pattern on the hierarchical name without escapes,
# in name order, so half 0 comes before half 1
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Lane, column and row of each unit. Lane j holds data macros j (half 0) and
# j + 8 (half 1). The dirty lane takes the centre unit so that the mask merge
# sits equally far from every lane.
set lane_units {
  0      0  0
  1      1  0
  2      2  0
  3      0  1
  dirty  1  1
  4      2  1
  5      0  2
  6      1  2
  7      2  2
}

foreach {lane column row} $lane_units {
  if {$lane eq "dirty"} {
    set units [macros_of fakeram_256x64 {u_dirty}]
  } else {
    set units [macros_of fakeram_256x64 "lane\\\[$lane\\\].*data"]
  }
  if {[llength $units] != 2} {
    utl::error FLW 10 "Lane $lane has [llength $units] data macros, expected 2"
  }
  set x [expr {$field_x + $column * $unit_width}]
  set y [expr {$field_y + $row * ($data_height + $row_gap)}]
  place_at [lindex $units 0] $x $y MY
  place_at [lindex $units 1] [expr {$x + $data_width + $lane_channel}] $y R0
}

# Tags stacked at mid-height in the west band, pins east toward the compare.
# Each tag's rd_out[0] pin lies on M4 48 nm above its lower edge, and the
# macro's M4 obstruction fills its whole outline, so with the tags abutted
# the router cannot reach that pin without breaking M4 spacing to the tag
# below (runs 08 and 10: three M4 Metal Spacing markers, one at each inner
# edge, at x 34.9 um). A gap of six M4 tracks (0.288 um) separates them; the
# placement halo keeps cells out of it.
lassign [master_size fakeram7_64x28] tag_width tag_height
set compare_channel 18.0
set tag_gap 0.288
set tags [macros_of fakeram7_64x28 {u_tag}]
set tag_x [expr {$field_x - $compare_channel - $tag_width}]
set tag_y [expr {$die_height / 2 - 2 * $tag_height - 1.5 * $tag_gap}]
foreach tag $tags {
  place_at $tag $tag_x $tag_y MY
  set tag_y [expr {$tag_y + $tag_height + $tag_gap}]
}

# Buffer macro flush with the field, pins east toward the L2 write registers
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set buffer [macros_of fakeram7_64x256 {u_wcb}]
place_at $buffer [expr {$field_x + $field_width}] [expr {$die_height / 2 - $buffer_height / 2}] MY

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 11 "Macro [$inst getName] was not placed by the floorplan"
    }
    incr placed
  }
}
utl::report "Placed $placed macros"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Side pins go on M4 and the texture pins on M5, spread evenly over a stretch
# of an edge and snapped to the layer's tracks.
suppress_message PPL 70

proc place_pin_row {pins side low high} {
  set count [llength $pins]
  set step  [expr {($high - $low) / double($count)}]
  set position [expr {$low + $step / 2}]
  foreach pin $pins {
    switch $side {
      west  { set layer M4; set x 0.0;              set y [pin_track $position 0.012] }
      east  { set layer M4; set x $::die_width;     set y [pin_track $position 0.012] }
      south { set layer M5; set y 0.0;              set x [pin_track $position 0.012] }
      north { set layer M5; set y $::die_height;    set x [pin_track $position 0.012] }
    }
    set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.024 0.192}}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

proc pin_track {position offset} {
  return [expr {$offset + round(($position - $offset) / 0.048) * 0.048}]
}

proc bits {port from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# Store data, byte enables and response data of lane j, byte by byte
proc lsu_lane_pins {lane} {
  set pins {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set low [expr {64 * $lane + 8 * $byte}]
    lappend pins {*}[bits lsu_req_wdata $low [expr {$low + 7}]]
    lappend pins "lsu_req_be\[[expr {8 * $lane + $byte}]\]"
    lappend pins {*}[bits lsu_rsp_data $low [expr {$low + 7}]]
  }
  return $pins
}

proc fill_lane_pins {lanes} {
  set pins {}
  foreach lane $lanes {
    lappend pins {*}[bits l2_fill_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
  }
  return $pins
}

# Pin bands follow the lane rows and meet at the middle of the row gaps
set edge_low    2.0
set edge_high   [expr {$die_height - 2.0}]
set band_split1 [expr {$field_y + $data_height + $row_gap / 2}]
set band_split2 [expr {$band_split1 + $data_height + $row_gap}]

set lsu_control [concat lsu_req_valid lsu_req_ready [bits lsu_req_op 0 1] \
  [bits lsu_req_addr 0 33] [bits lsu_req_id 0 7] lsu_rsp_valid [bits lsu_rsp_id 0 7]]

place_pin_row [concat [lsu_lane_pins 0] [lsu_lane_pins 1] [lsu_lane_pins 2]] \
  west $edge_low $band_split1
place_pin_row [concat [lsu_lane_pins 3] $lsu_control [lsu_lane_pins 4]] \
  west $band_split1 $band_split2
place_pin_row [concat [lsu_lane_pins 5] [lsu_lane_pins 6] [lsu_lane_pins 7]] \
  west $band_split2 $edge_high

# The clock enters at the middle of the east edge, between the two halves of
# the L2 write channel, which leaves the buffer macro straight east.
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 0 11] \
  [bits apb_pwdata 0 31] [bits apb_prdata 0 31] apb_pready apb_pslverr]
set scan_pins [concat scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
set l2_read_pins [concat l2_req_valid l2_req_ready [bits l2_req_addr 0 27] [bits l2_req_id 0 2] \
  l2_fill_valid l2_fill_ready [bits l2_fill_id 0 2]]
set l2_write_low  [concat l2_wr_valid l2_wr_ready [bits l2_wr_addr 0 28] [bits l2_wr_mask 0 31] \
  [bits l2_wr_data 0 95]]
set l2_write_high [bits l2_wr_data 96 255]
set middle [expr {$die_height / 2}]

place_pin_row [concat $apb_pins [fill_lane_pins {0 1 2 3}]] east $edge_low $band_split1
place_pin_row [concat $l2_read_pins $l2_write_low] east $band_split1 [expr {$middle - 0.5}]
place_pin_row [list clk] east [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [concat $l2_write_high rst_n] east [expr {$middle + 0.5}] $band_split2
place_pin_row [concat [fill_lane_pins {4 5 6 7}] $scan_pins] east $band_split2 $edge_high

# Bit i of tex_in stands straight above bit i of tex_out, bit 0 at the west
set texture_pitch [expr {floor(0.85 * $die_width / 544 / 0.048) * 0.048}]
set texture_low   [expr {$die_width / 2 - 272 * $texture_pitch}]
set texture_high  [expr {$die_width / 2 + 272 * $texture_pitch}]
place_pin_row [bits tex_in 0 543]  north $texture_low $texture_high
place_pin_row [bits tex_out 0 543] south $texture_low $texture_high

foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    utl::error FLW 12 "Port [$term getName] has no pin on the edge"
  }
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
# Rows stop a micron short of every macro, which leaves the macro pins room
# for access and keeps cells out of the halo.
set halo 1.0

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Row gap blockages
# ----------------------------------------------------------------------------
# Left open, the gaps between unit rows fill with whatever crosses the field,
# and the routes choke at the mouths of the lane channels. The gaps get soft
# blockages, which keep global placement out and still take repair buffers.
# The lane channels stay open. A 60% partial blockage on them stalled the
# legalizer in rip-up and replace.
for {set row 0} {$row < 2} {incr row} {
  set gap_low [expr {$field_y + ($row + 1) * $data_height + $row * $row_gap}]
  create_blockage -soft \
    -region [list $field_x $gap_low [expr {$field_x + $field_width}] [expr {$gap_low + $row_gap}]]
}

# ----------------------------------------------------------------------------
# North strip blockage
# ----------------------------------------------------------------------------
# The strip between the top unit row and the north edge holds the north
# texture stage, which is placed there by itself, and carries the wires
# that run east and west over the top of the field. Left open, global
# placement filled it with the buffer's entry masks and their logic (runs 26
# to 28: 862 of the 1,536 mask registers above the field, 1,202 M6 edges
# over in the placement estimate, detours at global route and an M2 short
# there after the detailed route). A soft blockage over the field's width
# keeps global placement out of it and still takes repair buffers. On run
# 29 the masks then sat in the east band by the buffer macro (1,293 of
# them), and the placement estimate overflowed 213 M6 edges; the same
# blockage on the south strip as well (trial 29b) left 461 over, with the
# replacement state pushed into the west band.
set core_box  [$block getCoreArea]
set field_top [expr {$field_y + $field_height + $halo}]
create_blockage -soft \
  -region [list $field_x $field_top [expr {$field_x + $field_width}] [expr {[$core_box yMax] / double($dbu)}]]

save_stage floorplan
