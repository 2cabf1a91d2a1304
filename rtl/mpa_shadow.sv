// Bank-state shadow of one channel.
// Each of the 16 banks keeps its open row, a busy timer loaded by the
// back-end's activates and precharges, and a flag that holds the bank after a
// granted miss or conflict until the back-end activates the granted row.
// While the flag is set, the row register holds the awaited row instead of
// the open one: the bank takes no grant then, and the activate it waits for
// makes both the same again. Lookups see the registered event of the current
// cycle already applied.
module mpa_shadow
  import mpa_pkg::*;
(
  input logic clk,
  input logic reset,
  input bank_event_t bank_event,
  input logic [5:0] act_busy,
  input logic [5:0] pre_busy,

  // grant of the previous cycle
  input logic grant_valid,
  input logic [BANK_BITS-1:0] grant_bank,
  input logic [ROW_BITS-1:0] grant_row,

  output logic [NUM_BANKS-1:0] bank_busy,
  output logic [NUM_BANKS-1:0] bank_idle,
  output logic [NUM_BANKS-1:0] bank_open,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_row
);

  logic [NUM_BANKS-1:0] open_q;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] row_q;
  logic [NUM_BANKS-1:0][5:0] timer_q;
  logic [NUM_BANKS-1:0] waiting_q;
  logic [NUM_BANKS-1:0] busy_q;
  logic [NUM_BANKS-1:0] idle_q;

  logic [NUM_BANKS-1:0] activated;
  logic [NUM_BANKS-1:0] precharged;
  logic [NUM_BANKS-1:0] granted;
  logic [NUM_BANKS-1:0] grant_needs_activate;
  logic [NUM_BANKS-1:0] wait_done;
  logic [NUM_BANKS-1:0] waiting_next;
  logic [NUM_BANKS-1:0][5:0] timer_next;
  logic [5:0] act_time;
  logic [5:0] pre_time;

  // events and grants per bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      activated[b] = bank_event.act_valid & (bank_event.act_bank == BANK_BITS'(b));
      precharged[b] = bank_event.pre_valid & (bank_event.pre_all | (bank_event.pre_bank == BANK_BITS'(b)));
      granted[b] = grant_valid & (grant_bank == BANK_BITS'(b));
    end
  end

  // state with this cycle's event applied
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_open[b] = activated[b] | (open_q[b] & ~precharged[b]);
      bank_row[b] = (activated[b] & ~waiting_q[b]) ? bank_event.act_row : row_q[b];
    end
  end

  // activate wait
  // A grant whose row is not open once this cycle's event is applied waits
  // for the activate of exactly that row. Checking after the event keeps a
  // row that the back-end has just reopened from holding its bank forever.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_needs_activate[b] = granted[b] & ~(bank_open[b] & (bank_row[b] == grant_row));
      wait_done[b] = activated[b] & (bank_event.act_row == row_q[b]);
      if (grant_needs_activate[b]) begin
        waiting_next[b] = 1'b1;
      end else if (wait_done[b]) begin
        waiting_next[b] = 1'b0;
      end else begin
        waiting_next[b] = waiting_q[b];
      end
    end
  end

  // busy timers
  // Busy values below 3 load as 3. An event never shortens the window that
  // an earlier event of the same bank still holds.
  assign act_time = (act_busy < 6'd3) ? 6'd3 : act_busy;
  assign pre_time = (pre_busy < 6'd3) ? 6'd3 : pre_busy;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [5:0] remaining;
      logic [5:0] load;
      remaining = (timer_q[b] != '0) ? timer_q[b] - 6'd1 : '0;
      load = activated[b] ? act_time : pre_time;
      if ((activated[b] || precharged[b]) && (load > remaining)) begin
        timer_next[b] = load;
      end else begin
        timer_next[b] = remaining;
      end
    end
  end

  // banks that take no grant
  // The timer holds a bank only while it reads 3 or more, because the
  // candidate register and the output register add two cycles. A command
  // then reaches the port at the earliest ACT_BUSY + 2 or PRE_BUSY + 2
  // cycles after the event is presented. The flag is registered from the
  // next state, once for the windows and once, inverted, for the arbiter, so
  // that synthesis keeps the two copies apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      timer_q <= '0;
      waiting_q <= '0;
      busy_q <= '0;
      idle_q <= '1;
    end else begin
      open_q <= bank_open;
      timer_q <= timer_next;
      waiting_q <= waiting_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        busy_q[b] <= (timer_next[b] > 6'd2) | waiting_next[b];
        idle_q[b] <= (timer_next[b] < 6'd3) & ~waiting_next[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      row_q[b] <= grant_needs_activate[b] ? grant_row : bank_row[b];
    end
  end

  assign bank_busy = busy_q;
  assign bank_idle = idle_q;

endmodule
