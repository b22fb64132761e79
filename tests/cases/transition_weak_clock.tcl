# ============================================================================
# transition_weak_clock.tcl  Routed database with a weak clock buffer
# ============================================================================
# openroad -no_init -no_splash -exit tests/cases/transition_weak_clock.tcl,
# with L1D_ODB naming the routed source and L1D_CASE_ODB the copy to write.

read_db $::env(L1D_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Clock buffer with the largest fanout
set buffer  ""
set fanout  0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $fanout} {
    set fanout $loads
    set buffer $inst
  }
}
if {$buffer eq ""} {
  error "no clock buffer in $::env(L1D_ODB)"
}

# The smallest buffer of the same flavour cannot drive it within 45 ps.
set weak [regsub {^BUF\w+_ASAP7_75t_} [[$buffer getMaster] getName] {BUFx2_ASAP7_75t_}]
$buffer swapMaster [$db findMaster $weak]
puts "transition_weak_clock: [$buffer getName] ($fanout loads) is now $weak"

file mkdir [file dirname $::env(L1D_CASE_ODB)]
write_db $::env(L1D_CASE_ODB)
