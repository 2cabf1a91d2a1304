// Lookahead window of one queue.
// The oldest entries of the queue sit in WINDOW_DEPTH slots that never shift,
// with an age matrix for the order in which they were filled. Each slot's row
// tag follows the bank events of its channel, and every cycle the best
// eligible slot per channel is registered as that channel's candidate: aged
// first, then hits, then the rest, oldest first among equals. The registers
// run on their own clock gate, which opens while the window holds an entry,
// its queue is on a check port or has just passed one, or the block is in
// reset. A write that the check unit leaves unsettled is not eligible, and
// the window offers its unsettled writes back to the check unit in turn.
module mpa_window
  import mpa_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input logic clk,
  input logic reset,
  input logic scan_mode,

  // refill, and the check's verdict on the entry written in the previous cycle
  input logic on_port,
  input logic entered,
  input entry_t refill_entry,
  input logic refill_expired,
  input logic [STAMP_BLOCK_BITS-1:0] stamp_block,
  input row_tag_t enter_row_tag,
  input logic [NUM_TRACKERS-1:0] enter_trackers,
  input logic enter_behind,
  input logic enter_recheck,

  // this queue granted in this cycle, per channel
  input logic [NUM_CHANNELS-1:0] pick,

  // grants of the previous cycle, which the assertions compare with the
  // window's own copy
  input logic [NUM_CHANNELS-1:0] grant_here,
  input grant_t [NUM_CHANNELS-1:0] grant,

  // channel state, with the bank events of the previous cycle
  input bank_event_t [NUM_CHANNELS-1:0] bank_event,
  input logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_blocked,
  input logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_has_hit,
  input logic [NUM_CHANNELS-1:0] ids_exhausted,
  input logic [NUM_TRACKERS-1:0] trackers_busy,
  input logic port_enable,
  input logic [WAIT_BITS-1:0] aging_limit,

  // tracker bits and recheck marks set by the check unit
  input logic [WINDOW_DEPTH-1:0][NUM_TRACKERS-1:0] set_trackers,
  input logic [WINDOW_DEPTH-1:0] set_recheck,
  input logic [WINDOW_DEPTH-1:0] clear_recheck,

  // the write offered for a recheck, and its choice by a check port
  output logic recheck_wanted,
  output logic [WINDOW_DEPTH-1:0] recheck_slot,
  output logic [WINDOW_DEPTH-1:0] recheck_older,
  output slot_view_t recheck_view,
  output logic [STAMP_BITS-1:0] recheck_stamp,
  input logic recheck_taken,

  // state seen by the other units
  output slot_view_t [WINDOW_DEPTH-1:0] slots,
  output logic [WINDOW_DEPTH-1:0][STAMP_BITS-1:0] slot_stamps,
  output slot_view_t [NUM_CHANNELS-1:0] granted_slots,
  output logic [NUM_CHANNELS-1:0][STAMP_BITS-1:0] granted_stamps,
  output logic [WINDOW_DEPTH-1:0] open_slots,
  output logic [WINDOW_DEPTH-1:0] parked_slot,
  output logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] hit_banks,
  output logic [NUM_TRACKERS-1:0] read_trackers,
  output logic [NUM_TRACKERS-1:0] write_trackers,
  output logic [NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] freed_trackers,
  output logic [NUM_CHANNELS-1:0][NUM_TRACKERS-1:0] late_trackers,
  output logic [WINDOW_DEPTH-1:0] settled,

  output candidate_t [NUM_CHANNELS-1:0] candidate
);

  localparam int NUM_PAIRS = WINDOW_DEPTH * (WINDOW_DEPTH - 1) / 2;
  localparam logic [WAIT_BITS-1:0] WAIT_MAX = '1;

  // position of the pair (i, j), i < j, in the age matrix
  function automatic int pair_index(input int i, input int j);
    return i * WINDOW_DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic gated_clk;
  logic active;

  logic [WINDOW_DEPTH-1:0] valid_q;
  entry_t [WINDOW_DEPTH-1:0] entry_q;
  row_tag_t [WINDOW_DEPTH-1:0] row_tag_q;
  logic [WINDOW_DEPTH-1:0][WAIT_BITS-1:0] wait_q;
  logic [WINDOW_DEPTH-1:0] aged_q;
  logic [WINDOW_DEPTH-1:0][NUM_TRACKERS-1:0] trackers_q;
  logic [WINDOW_DEPTH-1:0] behind_q;
  logic [WINDOW_DEPTH-1:0] expired_q;
  logic [WINDOW_DEPTH-1:0] slot_expired;
  logic [WINDOW_DEPTH-1:0] recheck_q;
  logic [WINDOW_DEPTH-1:0] recheck_after_q;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] order_mask_q;
  logic [NUM_PAIRS-1:0] filled_first_q;
  candidate_t [NUM_CHANNELS-1:0] candidate_q;
  logic [NUM_CHANNELS-1:0][WINDOW_DEPTH-1:0] granted_q;
  logic [NUM_CHANNELS-1:0][WINDOW_DEPTH-1:0] freed_q;
  logic [WINDOW_DEPTH-1:0] freed;
  logic [WINDOW_DEPTH-1:0] parked_q;

  logic [WINDOW_DEPTH-1:0] freeing;
  logic [WINDOW_DEPTH-1:0] valid;
  logic [WINDOW_DEPTH-1:0] live;
  logic [WINDOW_DEPTH-1:0] open;
  logic [WINDOW_DEPTH-1:0] enter_slot;
  logic [WINDOW_DEPTH-1:0] same_address;
  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] older;
  row_tag_t [WINDOW_DEPTH-1:0] row_tag_next;
  logic [WINDOW_DEPTH-1:0][WAIT_BITS-1:0] wait_next;
  logic [WINDOW_DEPTH-1:0] aged_next;
  logic [WINDOW_DEPTH-1:0] activated;
  logic [WINDOW_DEPTH-1:0] precharged;
  logic [WINDOW_DEPTH-1:0] eligible;
  logic [WINDOW_DEPTH-1:0][1:0] rank;
  logic [WINDOW_DEPTH-1:0] best;
  candidate_t [NUM_CHANNELS-1:0] candidate_next;
  logic [WINDOW_DEPTH-1:0] unsettled;

  // clock gate
  assign active = reset | on_port | entered | (|valid_q);

  mpa_clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(active),
    .test_enable(scan_mode),
    .clk_out(gated_clk)
  );

  // own copy of the grant
  // Each window registers which of its slots the arbiters granted, from its
  // own candidate registers, so that freeing a slot needs no wire from the
  // arbiters in the cycle after the grant.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      granted_q <= '0;
      freed_q <= '0;
    end else begin
      freed_q <= granted_q;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          granted_q[c][s] <= pick[c] & (candidate_q[c].slot == SLOT_BITS'(s));
        end
      end
    end
  end

  // slots freed by the previous cycle's grants
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      freeing[s] = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        freeing[s] = freeing[s] | granted_q[c][s];
      end
    end
  end

  // slots in use
  // The refill register is written into the first open slot whenever the
  // queue is on a check port, and the slot is parked there. The check's
  // verdict arrives registered in the next cycle and makes the parked slot
  // valid, so no slot register waits for the check in its own cycle.
  assign valid = valid_q | (entered ? parked_q : '0);
  assign live = valid & ~freeing;
  assign freed = freed_q[0] | freed_q[1];
  assign open = ~valid | freeing;
  assign enter_slot = open & (~open + WINDOW_DEPTH'(1));

  // The check unit counts the open slots itself, with its own copy of the
  // verdict.
  assign open_slots = ~valid_q | freeing;
  assign parked_slot = parked_q;

  // age order
  always_comb begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = filled_first_q[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~filled_first_q[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // older slots of this queue to the entering address
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      same_address[s] = live[s] & (entry_q[s].hash == refill_entry.hash) & (entry_q[s].channel == refill_entry.channel);
    end
  end

  // row tags follow the bank events
  // An event reaches the tags one cycle late, and an entry that entered with
  // the event already applied takes it again. The bank stays busy for at
  // least three cycles after any event, so no slot is chosen on a tag that
  // is out of date.
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      bank_event_t slot_event;
      slot_event = bank_event[entry_q[s].channel];
      activated[s] = slot_event.act_valid & (slot_event.act_bank == entry_q[s].bank);
      precharged[s] = slot_event.pre_valid & (slot_event.pre_all | (slot_event.pre_bank == entry_q[s].bank));
      row_tag_next[s] = row_tag_q[s];
      if (activated[s]) begin
        row_tag_next[s] = (slot_event.act_row == entry_q[s].row) ? TAG_HIT : TAG_CONFLICT;
      end else if (precharged[s]) begin
        row_tag_next[s] = TAG_MISS;
      end
    end
  end

  // wait counts
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      wait_next[s] = (wait_q[s] == WAIT_MAX) ? wait_q[s] : wait_q[s] + WAIT_BITS'(1);
      aged_next[s] = wait_next[s] > aging_limit;
    end
  end

  // eligibility
  // An event of this cycle is left to the arbiter, which drops the
  // candidate of that bank.
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      logic channel;
      logic [BANK_BITS-1:0] bank;
      logic conflict_held;
      logic access_held;
      logic order_held;
      channel = entry_q[s].channel;
      bank = entry_q[s].bank;
      conflict_held = (row_tag_q[s] == TAG_CONFLICT) & bank_has_hit[channel][bank] & ~aged_q[s];
      access_held = entry_q[s].write ? (|((trackers_q[s] | set_trackers[s]) & trackers_busy)) | recheck_q[s] | set_recheck[s] : ids_exhausted[channel];
      order_held = |(order_mask_q[s] & ~freeing);
      eligible[s] = live[s] & port_enable & ~bank_blocked[channel][bank] & ~conflict_held & ~access_held & ~order_held;
      rank[s] = aged_q[s] ? 2'd2 : ((row_tag_q[s] == TAG_HIT) ? 2'd1 : 2'd0);
    end
  end

  // best slot per channel
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      best[s] = eligible[s];
      for (int j = 0; j < WINDOW_DEPTH; j++) begin
        if (j != s) begin
          logic beats;
          beats = (rank[j] > rank[s]) | ((rank[j] == rank[s]) & older[j][s]);
          best[s] = best[s] & ~(eligible[j] & (entry_q[j].channel == entry_q[s].channel) & beats);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      candidate_next[c] = '0;
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        candidate_t offer;
        offer.valid = 1'b1;
        offer.slot = SLOT_BITS'(s);
        offer.aged = aged_q[s];
        offer.row_tag = row_tag_q[s];
        offer.write = entry_q[s].write;
        offer.bank = entry_q[s].bank;
        offer.row = entry_q[s].row;
        offer.column = entry_q[s].column;
        offer.tag = entry_q[s].tag;
        if (best[s] && (entry_q[s].channel == c[0])) begin
          candidate_next[c] = candidate_next[c] | offer;
        end
      end
    end
  end

  assign candidate = candidate_q;

  // slot state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_q <= '0;
      parked_q <= '0;
      candidate_q <= '0;
    end else begin
      valid_q <= live;
      parked_q <= on_port ? enter_slot : '0;
      candidate_q <= candidate_next;
    end
  end

  // slot contents
  // Contents have no reset: everything read from a slot is qualified by its
  // valid bit.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (on_port && enter_slot[s]) begin
        entry_q[s] <= refill_entry;
        row_tag_q[s] <= enter_row_tag;
        wait_q[s] <= '0;
        aged_q[s] <= 1'b0;
        trackers_q[s] <= enter_trackers;
        behind_q[s] <= enter_behind;
        expired_q[s] <= refill_expired;
        recheck_q[s] <= enter_recheck;
        order_mask_q[s] <= same_address;
      end else begin
        row_tag_q[s] <= row_tag_next[s];
        wait_q[s] <= wait_next[s];
        aged_q[s] <= aged_next[s];
        expired_q[s] <= slot_expired[s];
        trackers_q[s] <= trackers_q[s] | (freed[s] ? '0 : set_trackers[s]);
        recheck_q[s] <= (recheck_q[s] & ~clear_recheck[s]) | set_recheck[s];
        order_mask_q[s] <= order_mask_q[s] & ~freeing;
      end
    end
  end

  // fill order
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = i + 1; j < WINDOW_DEPTH; j++) begin
        if (on_port && enter_slot[j]) begin
          filled_first_q[pair_index(i, j)] <= 1'b1;
        end else if (on_port && enter_slot[i]) begin
          filled_first_q[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // expired stamps
  // A slot's stamp is expired once it falls three blocks behind the counter,
  // and stays so, since its block bits repeat after a lap.
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      slot_expired[s] = expired_q[s] | stamp_expired(entry_q[s].stamp, stamp_block);
    end
  end

  // views for the check unit and the top
  // A read whose slot is being freed is not in the in-flight table before
  // the end of this cycle, so the checks still see it here.
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      slots[s].valid = valid[s] & ~(freeing[s] & entry_q[s].write);
      slots[s].write = entry_q[s].write;
      slots[s].behind = behind_q[s];
      slots[s].expired = slot_expired[s];
      slots[s].channel = entry_q[s].channel;
      slots[s].hash = entry_q[s].hash;
      slot_stamps[s] = entry_q[s].stamp;
    end
  end

  // recheck choice
  // Unsettled writes take turns: the search starts after the slot offered
  // last, so that a write whose reads have retired is not stuck behind one
  // that still waits. Only live slots count as older, since a free slot may
  // take a younger entry before the recheck compares.
  assign unsettled = recheck_q & live;
  assign recheck_wanted = |unsettled;

  always_comb begin
    logic [WINDOW_DEPTH-1:0] upper;
    upper = unsettled & recheck_after_q;
    recheck_slot = (|upper) ? (upper & (~upper + WINDOW_DEPTH'(1))) : (unsettled & (~unsettled + WINDOW_DEPTH'(1)));
    recheck_view = '0;
    recheck_stamp = '0;
    recheck_older = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (recheck_slot[s]) begin
        recheck_view = slots[s];
        recheck_stamp = entry_q[s].stamp;
        for (int j = 0; j < WINDOW_DEPTH; j++) begin
          recheck_older[j] = older[j][s] & live[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      recheck_after_q <= '1;
    end else if (recheck_taken) begin
      recheck_after_q <= ~((recheck_slot << 1) - WINDOW_DEPTH'(1));
    end
  end

  // slots in their window for two cycles or more, for the top's assertion
  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      settled[s] = wait_q[s] > WAIT_BITS'(1);
    end
  end

  // Bits for a read that left its slot in the previous cycle go to its
  // in-flight entry.
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      late_trackers[c] = '0;
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        late_trackers[c] = late_trackers[c] | (freed_q[c][s] ? set_trackers[s] : '0);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      granted_slots[c] = '0;
      granted_stamps[c] = '0;
      freed_trackers[c] = '0;
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (granted_q[c][s]) begin
          granted_slots[c].valid = valid[s];
          granted_slots[c].write = entry_q[s].write;
          granted_slots[c].behind = behind_q[s];
          granted_slots[c].expired = slot_expired[s];
          granted_slots[c].channel = entry_q[s].channel;
          granted_slots[c].hash = entry_q[s].hash;
          granted_stamps[c] = entry_q[s].stamp;
          freed_trackers[c] = trackers_q[s] | set_trackers[s];
        end
      end
    end
  end

  // hits and read trackers
  // The hits are those of the next cycle, which the top registers for the
  // conflict rule. Entries entering at the end of this cycle are added there
  // by the check unit.
  always_comb begin
    hit_banks = '0;
    read_trackers = '0;
    write_trackers = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (live[s] && (row_tag_next[s] == TAG_HIT)) begin
        hit_banks[entry_q[s].channel][entry_q[s].bank] = 1'b1;
      end
      read_trackers = read_trackers | ((valid[s] & ~entry_q[s].write) ? trackers_q[s] : '0);
      write_trackers = write_trackers | ((valid[s] & entry_q[s].write) ? trackers_q[s] : '0);
    end
  end

  // same-address entries of one queue leave in arrival order
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        assert (granted_q[c] == (grant_here[c] ? grant[c].slot_select[WINDOW_DEPTH-1:0] : '0));
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          if (granted_q[c][s]) begin
            assert (valid[s]);
            for (int j = 0; j < WINDOW_DEPTH; j++) begin
              assert (!(live[j] && older[j][s] && (entry_q[j].hash == entry_q[s].hash) && (entry_q[j].channel == entry_q[s].channel)));
            end
          end
        end
      end
      assert (!(entered && (parked_q == '0)));
      assert ((valid_q & parked_q) == '0);
      assert (!(on_port && (open == '0)));
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        if (entered && parked_q[s]) begin
          assert (entry_q[s].hash == address_hash(entry_q[s].channel, entry_q[s].bank, entry_q[s].row, entry_q[s].column));
        end
      end
    end
  end

endmodule
