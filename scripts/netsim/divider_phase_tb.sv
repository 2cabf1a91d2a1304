// Divider phase bench over every reset, driven by divider_phase.py
`timescale 1ns/1ps
module divider_phase_tb;

  `include "harness.vh"
  `include "probes.vh"

  always #0.588 clk_arb = ~clk_arb;

  initial begin
    #1.3;
    forever #2.5 hclk = ~hclk;
  end

  // Reference from the interface specification, section Resets
  // model_reset is the clk_arb reset that the registers see at the next edge. It is asserted on the
  // first clk_low edge (phase 3 before it) after the first edge that follows the pin's fall, or on the
  // fifth edge after the fall when the phase is unknown, and released after the fourth edge that follows
  // its rise.
  logic model_reset = 1'bx;
  logic [1:0] model_phase = 2'bxx;
  int fall_edges = 0;
  int rise_edges = 0;

  // results of the running test
  string test = "power_up";
  int checked = 0;
  int errors = 0;
  int wrong [4] = '{0, 0, 0, 0};
  realtime first_error = -1.0;
  logic [1:0] arb_restart = 2'bzz;
  logic port_restart = 1'bz;
  logic [1:0] low_restart = 2'bzz;
  logic resync = 1'b0;

  task automatic compare(input int index, input string what, input logic [1:0] value,
                         input logic [1:0] expected);
    if ($isunknown(expected)) return;
    checked++;
    if (value !== expected) begin
      errors++;
      wrong[index]++;
      if (first_error < 0.0) first_error = $realtime;
      if (errors <= 5) begin
        $display("MISMATCH %0s %0s %b expected %b at %.3f", test, what, value, expected, $realtime);
      end
    end
  endtask

  logic seen;
  logic [1:0] previous;
  logic expect_port;
  logic expect_low;

  always @(posedge clk_arb) begin
    seen = model_reset;
    previous = model_phase;

    // Each test starts from the phase that the design reads, so that it judges only its own reset.
    if (resync) begin
      if (seen === 1'b0 && !$isunknown(div_low_phase) && div_low_phase !== previous) begin
        $display("RESYNC %0s from %b to %b at %.3f", test, previous, div_low_phase, $realtime);
        previous = div_low_phase;
      end
      resync = 1'b0;
    end

    if (seen === 1'b1) begin
      model_phase = 2'd3;
      expect_port = 1'b1;
      expect_low = 1'b1;
    end else if (seen === 1'b0 && !$isunknown(previous)) begin
      model_phase = previous + 2'd1;
      expect_port = previous[0];
      expect_low = previous == 2'd3;
    end else begin
      model_phase = 2'bxx;
      expect_port = 1'bx;
      expect_low = 1'bx;
    end

    if (arb_rst_n === 1'b0) begin
      fall_edges++;
      rise_edges = 0;
      if (model_reset !== 1'b1 && fall_edges >= 2 && (previous === 2'd3 || fall_edges >= 5)) model_reset = 1'b1;
    end else begin
      rise_edges++;
      fall_edges = 0;
      if (rise_edges >= 4) model_reset = 1'b0;
    end

    // The divided clocks are pulses of clk_arb's high half, so they are read in it.
    #0.3;
    compare(0, "div_low_phase", div_low_phase, model_phase);
    compare(1, "div_port_phase", {1'b0, div_port_phase}, {1'b0, model_phase[0]});
    compare(2, "clk_port", {1'b0, clk_port_probe}, {1'b0, expect_port});
    compare(3, "clk_low", {1'b0, clk_low_probe}, {1'b0, expect_low});
    if (arb_rst_n === 1'b1 && rise_edges == 5) arb_restart = div_low_phase;
  end

  // Phase at each divided domain's first edge after its internal release, the fifth after the pin rises
  int port_edges = 0;
  int low_edges = 0;

  always @(posedge clk_port_probe) begin
    port_edges = (port_rst_n & arb_rst_n) === 1'b1 ? port_edges + 1 : 0;
    if (port_edges == 5) #0.3 port_restart = div_port_phase;
  end

  always @(posedge clk_low_probe) begin
    low_edges = (low_rst_n & arb_rst_n) === 1'b1 ? low_edges + 1 : 0;
    if (low_edges == 5) #0.3 low_restart = div_low_phase;
  end

  // Writes on one fast and one low-rate port, so that the resets come in mid-operation. Inputs change
  // just after the edges after which the port's phase reads 0, as the interface specification asks.
  // Forty writes a port stay within the 64 credits of a class, so the bench needs no credit count.
  logic fast_ready_before = 1'b0;
  logic low_ready_before = 1'b0;
  logic traffic = 1'b0;
  int fast_sent = 0;
  int low_sent = 0;
  int fast_cycles = 0;
  int low_cycles = 0;

  always @(posedge clk_arb) begin
    #0.3;
    if (div_port_phase === 1'b0) begin
      if (fast_cpu_req_valid && fast_ready_before) fast_sent++;
      fast_cycles++;
      fast_cpu_req_valid = traffic && fast_sent < 40 && fast_cycles % 4 != 0;
      fast_cpu_req_data = {30'd0, 1'b0, 1'b1, 32'h0001_0000 * fast_sent[7:0] + 32'h40 * fast_sent[7:0]};
    end
    if (div_low_phase === 2'd0) begin
      if (low_saf_req_valid && low_ready_before) low_sent++;
      low_cycles++;
      low_saf_req_valid = traffic && low_sent < 40 && low_cycles % 4 != 0;
      low_saf_req_data = {30'd0, 1'b0, 1'b1, 32'h0100_0000 + 32'h0001_1000 * low_sent[7:0]};
    end
    fast_ready_before = fast_cpu_req_ready === 1'b1;
    low_ready_before = low_saf_req_ready === 1'b1;
  end

  task automatic finish_test();
    $display({"TEST %0s checked %0d errors %0d first_error %.3f arb_restart %b port_restart %b",
              " low_restart %b div_low_phase %0d div_port_phase %0d clk_port %0d clk_low %0d"},
             test, checked, errors, first_error, arb_restart, port_restart, low_restart,
             wrong[0], wrong[1], wrong[2], wrong[3]);
    checked = 0;
    errors = 0;
    wrong = '{0, 0, 0, 0};
    first_error = -1.0;
    arb_restart = 2'bzz;
    port_restart = 1'bz;
    low_restart = 2'bzz;
    resync = 1'b1;
  endtask

  task automatic drive(input string name, input logic level);
    if (name == "arb_rst_n") arb_rst_n = level;
    if (name == "port_rst_n") port_rst_n = level;
    if (name == "low_rst_n") low_rst_n = level;
    if (name == "hresetn") hresetn = level;
  endtask

  task automatic pulse(input string name, input realtime fall, input int cycles, input realtime rise);
    #0.4;
    finish_test();
    test = name;
    #(fall);
    drive(name, 1'b0);
    repeat (cycles) @(posedge clk_arb);
    #(rise);
    drive(name, 1'b1);
    repeat (64) @(posedge clk_arb);
  endtask

  // Power-up with every register at X, then each reset alone in mid-operation
  initial begin
    arb_rst_n = 1'b0;
    port_rst_n = 1'b0;
    low_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (40) @(posedge clk_arb);
    #0.3;
    arb_rst_n = 1'b1;
    port_rst_n = 1'b1;
    low_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (24) @(posedge clk_arb);
    traffic = 1'b1;
    repeat (40) @(posedge clk_arb);

    pulse("arb_rst_n", 0.2, 21, 0.45);
    pulse("port_rst_n", 0.5, 22, 0.1);
    pulse("low_rst_n", 0.35, 27, 0.25);
    pulse("hresetn", 0.15, 40, 0.7);
    finish_test();
    $display("TRAFFIC fast %0d low %0d", fast_sent, low_sent);
    $display("DONE");
    $finish;
  end

endmodule
