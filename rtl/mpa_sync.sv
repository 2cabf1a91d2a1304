// Two-flop synchronizer for a level
module mpa_sync (
  input logic clk,
  // The stages have no reset, so the receiving side keeps seeing the sending
  // side's level while it is in reset itself.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic reset,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
