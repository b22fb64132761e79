# ============================================================================
# slvt_overuse.tcl  Database with every RVT cell swapped to SLVT
# ============================================================================
# openroad -no_init -no_splash -exit tests/cases/slvt_overuse.tcl, with
# L1D_ODB naming the source and L1D_CASE_ODB the database to write.

read_db $::env(L1D_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_overuse: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(L1D_CASE_ODB)]
write_db $::env(L1D_CASE_ODB)
