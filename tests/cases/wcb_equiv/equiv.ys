# Sequential equivalence of the write-combining buffer against an earlier
# version of itself (gold: old.sv, module l1d_wcb_old), with the clock gate
# and the RAM replaced by the same stand-ins in both. Run by
# scripts/equiv_wcb from the folder that holds old.sv.
read_slang stand_ins.sv old.sv new.sv --top l1d_wcb_old --top l1d_wcb
proc
flatten l1d_wcb_old l1d_wcb
opt_clean
opt -fast
equiv_make l1d_wcb_old l1d_wcb equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
