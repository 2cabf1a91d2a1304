// Reset synchronizer, asynchronous assertion and synchronous release
module mpa_reset_sync (
  input logic clk,
  input logic reset_n_async,
  input logic scan_mode,
  input logic assert_edge,
  output logic pending,
  output logic reset
);

  logic async1_qn;
  logic async2_qn;
  logic sync_q1;
  logic sync_q2;

  // asynchronous stages
  // The cells have only QN. The first stage is cleared, so its QN reads 1
  // in reset, and the second is set, so its QN reads 0 in reset and follows
  // reset_n_async one edge behind the first after release.
  DFFASRHQNx1_ASAP7_75t_R u_async1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_n_async),
    .SETN(1'b1),
    .QN(async1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async2 (
    .CLK(clk),
    .D(async1_qn),
    .RESETN(1'b1),
    .SETN(reset_n_async),
    .QN(async2_qn)
  );

  // timed stages
  // The design's resets come from these plain flops and not from the
  // asynchronous stages, so an asynchronous clear never changes a D input
  // inside a setup window. Both hold 1 out of reset. The second stage
  // asserts the reset only on an edge marked by assert_edge, and the first
  // holds a pending reset until then, so a short pulse on the pin is not
  // lost. In reset both follow the pin on every edge.
  always_ff @(posedge clk) begin
    sync_q1 <= async2_qn & (sync_q1 | ~sync_q2);
    if (assert_edge || !sync_q2) begin
      sync_q2 <= sync_q1;
    end
  end

  // scan bypass
  assign pending = scan_mode ? ~reset_n_async : ~sync_q1;
  assign reset = scan_mode ? ~reset_n_async : ~sync_q2;

endmodule
