// SRAM queue of one port and class.
// Requests are written on the port clock at an address that clk_arb moves
// one clk_arb edge after each port-clock edge with a write. The read side
// keeps the head of the queue in a refill register, with the next entry
// already read out of the SRAM behind it, so the refill can pop every cycle.
// Occupancy, returned credits and the drain after a port reset are counted on
// clk_arb.
//
// Expired stamps: the stamp stored with an entry names its block only modulo
// the eight blocks of the range, so an entry that waits in the SRAM for a
// whole lap of the counter would look new again. The queue therefore counts,
// at each lap mark (one every three blocks), the entries still unread, and
// an entry read out while the count of the mark before the last is not yet
// used up is expired whatever its stamp says. An entry written after that
// mark is less than six blocks old, so its stamp names its block uniquely.
module mpa_queue
  import mpa_pkg::*;
#(
  parameter logic QUEUE_CLASS = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic port_clk,
  input logic port_edge,
  input logic domain_reset,
  input logic port_idle,

  // ingress
  input logic held_valid,
  input logic held_class,
  input entry_t held_entry,
  output logic ready_allow,
  output logic credit_send,

  // arrival stamp, the counter's block and the lap marks
  input logic [STAMP_BITS-1:0] stamp,
  input logic [STAMP_BLOCK_BITS-1:0] stamp_block,
  input logic lap_mark,

  // read side
  input logic pop,
  output logic refill_valid,
  output entry_t refill_entry,
  output logic refill_expired,
  output logic prefetch_valid,
  output entry_t prefetch_entry,
  output logic prefetch_expired,

  // grants of the previous cycle
  input logic [NUM_CHANNELS-1:0] granted,
  output logic idle
);

  localparam int PAD_BITS = 64 - ENTRY_BITS;
  localparam int COUNT_BITS = QUEUE_ADDR_BITS + 1;

  logic write_enable;
  logic written;
  entry_t stamped_entry;
  logic [63:0] write_data;
  // The top bit of the SRAM word is padding.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_enable;
  logic refill_load;

  logic [QUEUE_ADDR_BITS-1:0] write_pointer_q;
  logic written_q;
  logic [QUEUE_ADDR_BITS-1:0] read_pointer_q;
  logic [QUEUE_ADDR_BITS-1:0] read_pointer_step;
  logic [COUNT_BITS-1:0] unread_q;
  logic [COUNT_BITS-1:0] unread_kept;
  logic [COUNT_BITS-1:0] unread_taken;
  logic [COUNT_BITS-1:0] occupancy_q;
  logic [COUNT_BITS-1:0] credits_q;
  logic [COUNT_BITS-1:0] credits_next;
  logic [1:0] grant_count;
  logic credit_send_q;
  logic draining_q;
  logic prefetch_valid_q;
  logic refill_valid_q;
  entry_t refill_entry_q;
  logic [COUNT_BITS-1:0] unread_next;
  logic [COUNT_BITS-1:0] lap_count_q;
  logic [COUNT_BITS-1:0] lap_count_before_q;
  logic prefetch_expired_q;
  logic refill_expired_q;

  // write side
  // The SRAM samples its write address on port-clock edges, and the address
  // is a clk_arb register. It moves on the clk_arb edge after the write, which
  // enters an odd divider phase (1 or 3), and so never on a port-clock edge. The hold multicycle of the write pins in the constraints rests on
  // this, and the assertion at the end of the module checks it.
  assign write_enable = held_valid & (held_class == QUEUE_CLASS);
  assign written = port_edge & write_enable;

  always_comb begin
    stamped_entry = held_entry;
    stamped_entry.stamp = stamp;
  end

  assign write_data = {{PAD_BITS{1'b0}}, stamped_entry};

  mpa_sram_64x64 u_sram (
    .rclk(clk),
    .read_enable(read_enable),
    .read_address(read_pointer_q),
    .read_data(read_data),
    .wclk(port_clk),
    .write_enable(write_enable),
    .write_address(write_pointer_q),
    .write_data(write_data)
  );

  // read side
  // The SRAM output holds between reads, so it serves as the prefetch
  // stage behind the refill register.
  assign prefetch_entry = read_data[ENTRY_BITS-1:0];
  assign refill_load = prefetch_valid_q & (~refill_valid_q | pop);
  assign read_enable = (unread_q != '0) & (~prefetch_valid_q | refill_load);

  // The read enable comes late from the pop, so it selects between sums
  // formed in parallel rather than entering the adders.
  assign unread_kept = unread_q + COUNT_BITS'(written);
  assign unread_taken = unread_kept - COUNT_BITS'(1);
  assign read_pointer_step = read_pointer_q + QUEUE_ADDR_BITS'(1);
  assign unread_next = read_enable ? unread_taken : unread_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      written_q <= 1'b0;
      read_pointer_q <= '0;
      unread_q <= '0;
      prefetch_valid_q <= 1'b0;
      refill_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + QUEUE_ADDR_BITS'(written_q);
      written_q <= written;
      read_pointer_q <= read_enable ? read_pointer_step : read_pointer_q;
      unread_q <= unread_next;
      prefetch_valid_q <= read_enable | (prefetch_valid_q & ~refill_load);
      refill_valid_q <= refill_load | (refill_valid_q & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (refill_load) begin
      refill_entry_q <= prefetch_entry;
    end
  end

  // expired stamps
  // lap_count_q counts the entries written up to the last lap mark and not
  // yet read, lap_count_before_q those written up to the mark before it. The
  // entry read in a cycle is the oldest unread one, so it was written before
  // that earlier mark exactly while lap_count_before_q is not zero. Once
  // expired, an entry stays expired in every stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      lap_count_q <= '0;
      lap_count_before_q <= '0;
    end else begin
      if (lap_mark) begin
        lap_count_q <= unread_next;
      end else if (read_enable && (lap_count_q != '0)) begin
        lap_count_q <= lap_count_q - COUNT_BITS'(1);
      end
      if (lap_mark) begin
        lap_count_before_q <= lap_count_q - COUNT_BITS'(read_enable && (lap_count_q != '0));
      end else if (read_enable && (lap_count_before_q != '0)) begin
        lap_count_before_q <= lap_count_before_q - COUNT_BITS'(1);
      end
    end
  end

  assign prefetch_expired = prefetch_expired_q | stamp_expired(prefetch_entry.stamp, stamp_block);
  assign refill_expired = refill_expired_q | stamp_expired(refill_entry_q.stamp, stamp_block);

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_expired_q <= 1'b0;
      refill_expired_q <= 1'b0;
    end else begin
      prefetch_expired_q <= read_enable ? (lap_count_before_q != '0) : prefetch_expired;
      refill_expired_q <= refill_load ? prefetch_expired : refill_expired;
    end
  end

  assign refill_valid = refill_valid_q;
  assign refill_entry = refill_entry_q;
  assign prefetch_valid = prefetch_valid_q;

  // occupancy and credits
  // Credits freed while the port drains after its own reset are dropped,
  // because the master restores all its credits when ready rises.
  assign grant_count = {1'b0, granted[0]} + {1'b0, granted[1]};

  always_comb begin
    credits_next = credits_q + COUNT_BITS'(grant_count) - COUNT_BITS'(port_edge & credit_send_q);
    if (draining_q) begin
      credits_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy_q <= '0;
      credits_q <= '0;
      credit_send_q <= 1'b0;
      draining_q <= 1'b1;
    end else begin
      occupancy_q <= occupancy_q + COUNT_BITS'(written) - COUNT_BITS'(grant_count);
      credits_q <= credits_next;
      credit_send_q <= credits_next != '0;
      draining_q <= domain_reset | (draining_q & ~port_idle);
    end
  end

  assign credit_send = credit_send_q;
  assign ready_allow = ~draining_q & ~reset;
  assign idle = (occupancy_q == '0) & (credits_q == '0);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(written && (occupancy_q == COUNT_BITS'(QUEUE_ENTRIES))));
      assert (!(pop && !refill_valid_q));
      assert (occupancy_q >= COUNT_BITS'(grant_count));
      assert (!(port_edge && written_q));
      assert (lap_count_before_q <= lap_count_q);
      assert (lap_count_q <= unread_q);
    end
  end

endmodule
