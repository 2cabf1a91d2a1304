# target: queue_drain_props.sv
# expect: FAIL
# The environment without the divided clock's hold: the domain's reset may then rise and fall again
# within one clk_arb cycle, and the drain starts with credits still counted.
s/^    if (past_valid && !reset_past && !reset_past2 && (domain_reset_past2 != domain_reset_past)) begin$/    if (1'b0) begin/
