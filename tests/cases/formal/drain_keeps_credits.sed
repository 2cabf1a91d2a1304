# target: mpa_queue.sv
# expect: FAIL
# A queue whose drain keeps counting returned credits instead of dropping them.
s/^      credits_next = '0;$/      credits_next = credits_next;/
