// Property of mpa_queue's drain after a port reset, bound into the queue for the proof in
// tests/formal/queue_drain.sby.
//
// The drain ends (draining_q falls) only in a cycle with draining_q set and the domain's reset low, and
// then follows the queue's idle term. This property holds the returned-credit count at zero in every such
// cycle, so there the idle term's credit part is always true and idle equals its occupancy part.
//
// Environment: the domain's reset is a register of the port or low-rate clock. Outside a clk_arb reset the
// divider phase gives those clocks an edge at most every second clk_arb edge (the port clock on odd phases,
// the low-rate clock on phase 3), so a change of the domain's reset after two cycles without a clk_arb
// reset holds for one more cycle. In a clk_arb reset the port clocks run on every clk_arb edge, and the
// queue's own reset clears the count.
module queue_drain_props
  import mpa_pkg::*;
#(
  parameter int COUNT_BITS = QUEUE_ADDR_BITS + 1
) (
  input logic clk,
  input logic reset,
  input logic domain_reset,
  input logic draining_q,
  input logic [COUNT_BITS-1:0] credits_q
);

  logic past_valid = 1'b0;
  logic reset_past;
  logic reset_past2;
  logic domain_reset_past;
  logic domain_reset_past2;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    reset_past <= reset;
    reset_past2 <= reset_past;
    domain_reset_past <= domain_reset;
    domain_reset_past2 <= domain_reset_past;
  end

  // the proof starts in a clk_arb reset
  always_comb begin
    if (!past_valid) begin
      assume (reset);
    end
  end

  always_ff @(posedge clk) begin
    if (past_valid && !reset_past && !reset_past2 && (domain_reset_past2 != domain_reset_past)) begin
      assume (domain_reset == domain_reset_past);
    end
    if (past_valid && !reset && draining_q && !domain_reset) begin
      assert (credits_q == '0);
    end
  end

endmodule

bind mpa_queue queue_drain_props u_drain_props (
  .clk(clk),
  .reset(reset),
  .domain_reset(domain_reset),
  .draining_q(draining_q),
  .credits_q(credits_q)
);
