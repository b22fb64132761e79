# Bad input for scripts/apb_read_hold: the core reset clears the read
# acknowledge at once, as before the repair, so read_data_clk is loaded again
# while the request is still high.
s/read_ack  <= read_ack \&\& read_req_clk;/read_ack  <= 1'b0;/
