# Bad input for the bench's counter check after a core reset (run
# test=reset_core): the release event flop of rtl/l1d_pipe.sv loses its
# reset, so a release that completed in the cycle before rst_n fell is
# counted at the first edge after the reset.
s/^\( *\)event_release   <= 1'b0;$/\1;/
