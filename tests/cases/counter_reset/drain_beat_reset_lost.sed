# Bad input for the bench's counter check after a core reset (run
# test=reset_core): the drain-beat event flop of rtl/l1d_wcb.sv loses its
# reset, so a write beat that the L2 accepted in the cycle before rst_n fell
# is counted at the first edge after the reset.
s/^\( *\)event_drain_beat <= 1'b0;$/\1;/
