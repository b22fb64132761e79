# Bad input for the bench's counter check after a core reset (run
# test=reset_core): the load-miss event flop of rtl/l1d_pipe.sv loses its
# reset, so a miss that the pipeline registered in the cycle before rst_n
# fell is counted at the first edge after the reset.
s/^\( *\)event_load_miss <= 1'b0;$/\1;/
