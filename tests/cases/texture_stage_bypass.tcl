# ============================================================================
# texture_stage_bypass.tcl  Placed database with one texture bit single-staged
# ============================================================================
# openroad -no_init -no_splash -exit tests/cases/texture_stage_bypass.tcl,
# with L1D_ODB naming the placed source and L1D_CASE_ODB the copy to write.

set bit 100

read_db $::env(L1D_ODB)
set block [ord::get_db_block]

# Second-stage register of the bit, through any buffers and inverters
set net [[$block findBTerm "tex_out\[$bit\]"] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "tex_out\[$bit\] has no driving cell"
  }
  if {[$driver findITerm D] ne "NULL"} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# Its data comes straight from the port, so the first stage drops out.
set data [$register findITerm D]
$data disconnect
$data connect [[$block findBTerm "tex_in\[$bit\]"] getNet]
puts "texture_stage_bypass: [$register getName] now takes tex_in\[$bit\]"

file mkdir [file dirname $::env(L1D_CASE_ODB)]
write_db $::env(L1D_CASE_ODB)
