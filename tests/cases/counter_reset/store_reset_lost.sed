# Bad input for the bench's counter check after a core reset (run
# test=reset_core): the store decision flop of rtl/l1d_pipe.sv loses its
# reset, so a store that left P2 in the cycle before rst_n fell is counted
# at the first edge after the reset.
s/^\( *\)store_decided <= 1'b0;$/\1;/
