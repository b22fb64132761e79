# Bad input for scripts/prove_miss_queue_copy: the copy of request_valid
# leaves reset at 1, so it differs from request_valid in the first cycle
# after a reset.
s/request_valid_copy <= 1'b0;/request_valid_copy <= 1'b1;/
