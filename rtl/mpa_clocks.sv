// Root clock muxes, clock dividers and reset synchronizers.
// The divided clocks are clk_arb pulses from two clock gates enabled by a
// two-bit phase counter, which keeps them on the clk_arb tree. The counter
// rests at 3 in a clk_arb reset, where both divided clocks pulse on every edge.
// Both rise again on the first edge after release, the edge at which the phase
// reads 0. The clk_arb reset is asserted on a clk_low edge, so that ready
// can be lowered from a clk_low register for every port edge at which the
// clk_arb domain is in reset.
module mpa_clocks (
  input logic clk_arb,
  input logic hclk,
  input logic scan_clk,
  input logic scan_mode,
  input logic arb_rst_n,
  input logic port_rst_n,
  input logic low_rst_n,
  input logic hresetn,
  output logic clk_arb_root,
  output logic clk_port,
  output logic clk_low,
  output logic hclk_root,
  output logic arb_reset,
  output logic port_reset,
  output logic low_reset,
  output logic h_reset,
  output logic ready_hold,
  output logic [1:0] phase
);

  (* fsm_encoding = "none" *)
  logic [1:0] phase_gray_q;
  logic [1:0] phase_q;
  logic port_clock_enable;
  logic low_clock_enable;
  logic port_domain_rst_n;
  logic low_domain_rst_n;
  logic arb_pending;
  logic [2:0] arb_pending_q;
  logic arb_assert_edge;

  // root clock muxes
  mpa_clock_mux u_arb_mux (
    .clk_func(clk_arb),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(clk_arb_root)
  );

  mpa_clock_mux u_hclk_mux (
    .clk_func(hclk),
    .clk_test(scan_clk),
    .select(scan_mode),
    .clk_out(hclk_root)
  );

  // divider phase
  // The counter runs in Gray code (0, 1, 3, 2), so that each bit's next value
  // is a gate of the reset and one register bit. A binary count let synthesis
  // merge the reset into a complex gate that stays unknown in a four-state
  // simulation started from X, although the silicon resets.
  always_ff @(posedge clk_arb_root) begin
    if (arb_reset) begin
      phase_gray_q <= 2'b10;
    end else begin
      phase_gray_q <= {phase_gray_q[0], ~phase_gray_q[1]};
    end
  end

  assign phase_q = {phase_gray_q[1], phase_gray_q[1] ^ phase_gray_q[0]};
  assign phase = phase_q;

  // dividers
  assign port_clock_enable = phase_q[0] | arb_reset;
  assign low_clock_enable = (phase_q == 2'd3) | arb_reset;

  mpa_clock_gate u_div_port (
    .clk_in(clk_arb_root),
    .enable(port_clock_enable),
    .test_enable(scan_mode),
    .clk_out(clk_port)
  );

  mpa_clock_gate u_div_low (
    .clk_in(clk_arb_root),
    .enable(low_clock_enable),
    .test_enable(scan_mode),
    .clk_out(clk_low)
  );

  // reset synchronizers
  // A clk_arb reset also holds both divided domains in reset.
  assign port_domain_rst_n = port_rst_n & arb_rst_n;
  assign low_domain_rst_n = low_rst_n & arb_rst_n;

  // clk_arb reset, asserted on a clk_low edge
  // A reset pending for four edges is asserted whatever the phase. While the
  // phase counter runs, a clk_low edge has come by then, so this only lets a
  // four-state simulation leave the unknown phase of power-up.
  always_ff @(posedge clk_arb_root) begin
    arb_pending_q <= {arb_pending_q[1:0], arb_pending};
  end

  assign arb_assert_edge = (phase_q == 2'd3) | (arb_pending_q[2] & arb_pending);

  mpa_reset_sync u_arb_reset (
    .clk(clk_arb_root),
    .reset_n_async(arb_rst_n),
    .scan_mode(scan_mode),
    .assert_edge(arb_assert_edge),
    .pending(arb_pending),
    .reset(arb_reset)
  );

  // ready hold
  // Taken on the clk_low edge that asserts the clk_arb reset, so every port
  // sees it from its next edge on, through a path of a whole port cycle.
  always_ff @(posedge clk_low) begin
    ready_hold <= arb_pending;
  end

  mpa_reset_sync u_port_reset (
    .clk(clk_port),
    .reset_n_async(port_domain_rst_n),
    .scan_mode(scan_mode),
    .assert_edge(1'b1),
    .pending(),
    .reset(port_reset)
  );

  mpa_reset_sync u_low_reset (
    .clk(clk_low),
    .reset_n_async(low_domain_rst_n),
    .scan_mode(scan_mode),
    .assert_edge(1'b1),
    .pending(),
    .reset(low_reset)
  );

  mpa_reset_sync u_h_reset (
    .clk(hclk_root),
    .reset_n_async(hresetn),
    .scan_mode(scan_mode),
    .assert_edge(1'b1),
    .pending(),
    .reset(h_reset)
  );

endmodule
