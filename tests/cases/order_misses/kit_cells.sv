// Kit cells that the RTL instantiates, modelled from the functions of their Liberty views

`timescale 1ns/1ps

// Every register also takes its set or clear at time 0, since a pin that starts low gives no edge.
bit kit_cells_start = 1'b0;

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;

  always @(posedge CLK or negedge SETN or posedge (~RESETN & SETN) or posedge kit_cells_start)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;

  initial kit_cells_start = 1'b1;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;

  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
