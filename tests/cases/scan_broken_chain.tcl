# ============================================================================
# scan_broken_chain.tcl  Final netlist with one chain link skipped
# ============================================================================
# make scan-shift-selftest runs scripts/scan_shift on the netlist written
# here, which must report chain 5 broken.

source flow/common.tcl
load_stage final

set block [ord::get_db_block]

# Chain 5 in shift order
set chain_file [open $build_dir/scan/chains.txt]
set chain {}
foreach line [split [read $chain_file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "5" && [lindex $fields 2] ne "lockup"} {
    lappend chain [lindex $fields 3]
  }
}
close $chain_file

# The 12th flop takes its SI from the 10th flop's source, so the 11th flop
# drops out of the chain.
set skipped [$block findInst [lindex $chain 10]]
set next    [$block findInst [lindex $chain 11]]
set si      [$next findITerm SI]
$si disconnect
$si connect [[$skipped findITerm SI] getNet]

# Written as the hand-off netlist is, without fill, tap and decap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

file mkdir $build_dir/scan_broken
write_verilog -remove_cells $physical_cells $build_dir/scan_broken/$design.v
