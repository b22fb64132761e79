# ============================================================================
# scan_gate_wrong_enable.tcl  Final netlist with one gate copy off scan_en
# ============================================================================
# make scan-shift-selftest runs scripts/scan_shift on the netlist written
# here, which must report a chain broken. The first clock-gate copy of the
# tree stage takes its functional enable on SE as well, so its flops shift
# only while that enable happens to be high.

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
puts "scan_gate_wrong_enable: SE of [$gate getName] moved from [[$se getNet] getName] to [[[$gate findITerm ENA] getNet] getName]"
$se disconnect
$se connect [[$gate findITerm ENA] getNet]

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
