# ============================================================================
# scan_gate_wrong_enable.tcl  Final netlist with one gate copy off scan_en
# ============================================================================
# make scan-shift-selftest runs scripts/scan_shift on the netlist written
# here, which must report a chain broken. The first clock-gate copy of the
# tree stage takes SE and its functional enable from a tie-low cell, so it
# stays closed through the shift as a copy off scan_en does whenever its
# enable is low. Moving SE alone onto the enable net passed on run 28's
# netlist, whose first copy had that net high in every shift cycle.

source flow/common.tcl
load_stage final

set block [ord::get_db_block]

set copies [lsort [lmap inst [$block getInsts] {
  expr {[string match *_region* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]
        ? [$inst getName] : [continue]}
}]]
if {[llength $copies] == 0} {
  puts "scan_gate_wrong_enable: no clock-gate copy in the final database"
  exit 1
}
set gate [$block findInst [lindex $copies 0]]
set se   [$gate findITerm SE]
set ena  [$gate findITerm ENA]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie        [odb::dbInst_create $block $tie_master scan_gate_wrong_enable_tie]
set tie_net    [odb::dbNet_create $block scan_gate_wrong_enable_low]
[$tie findITerm L] connect $tie_net
puts "scan_gate_wrong_enable: SE of [$gate getName] moved from [[$se getNet] getName] and ENA from [[$ena getNet] getName] to [$tie_net getName]"
$se disconnect
$se connect $tie_net
$ena disconnect
$ena connect $tie_net

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

file mkdir $build_dir/scan_wrong_enable
write_verilog -remove_cells $physical_cells $build_dir/scan_wrong_enable/$design.v
