// Four-state reset bench, driven by reset_x.py
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 64;
  localparam int WINDOW_CYCLES = 32;
  localparam int RUN_CYCLES = 256;

  `include "harness.vh"

  logic window = 1'b0;
  logic report = 1'b0;

  `include "watch.vh"

  // clocks, hclk unrelated to clk_arb
  always #0.588 clk_arb = ~clk_arb;

  initial begin
    #1.3;
    forever #2.5 hclk = ~hclk;
  end

  // Every register starts at X. All four resets fall at once with the clocks running and rise together.
  initial begin
    arb_rst_n = 1'b0;
    port_rst_n = 1'b0;
    low_rst_n = 1'b0;
    hresetn = 1'b0;

    // The window opens once every domain has had time to take its reset values.
    repeat (WINDOW_CYCLES) @(posedge clk_arb);
    #0.1 window = 1'b1;
    repeat (RESET_CYCLES - WINDOW_CYCLES) @(posedge clk_arb);

    #0.3;
    $display("RESET release %0t", $realtime);
    arb_rst_n = 1'b1;
    port_rst_n = 1'b1;
    low_rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_arb);
    #0.1;
    $display("RESET window %0t", $realtime);
    report = 1'b1;
    #0.1;
    $display("DONE");
    $finish;
  end

endmodule


// An output or output bus, watched for X and Z in the window
module reset_x_watch #(
  parameter NAME = "",
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic window,
  input logic report
);

  int unknown = 0;
  realtime first_unknown = -1.0;
  realtime known_from = -1.0;

  initial begin
    #0;
    if (!$isunknown(value)) known_from = $realtime;
  end

  always @(value) begin
    if ($isunknown(value)) begin
      known_from = -1.0;
    end else if (known_from < 0.0) begin
      known_from = $realtime;
    end
  end

  always @(value or posedge window) begin
    if (window && $isunknown(value)) begin
      unknown++;
      if (first_unknown < 0.0) first_unknown = $realtime;
    end
  end

  always @(posedge report) begin
    $display("OUTPUT %0s unknown %0d first_unknown %.3f known_from %.3f value %b", NAME, unknown,
             first_unknown, known_from, value);
  end

endmodule
