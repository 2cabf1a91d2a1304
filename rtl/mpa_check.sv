// Refill check unit: two check ports, blocking trackers and the stamp counter.
// A check port compares the entry at the head of a queue with every window
// slot, the in-flight reads of its channel and the other queues' heads, and
// the entry enters its window in the next cycle whatever it finds. A write
// takes a blocking tracker for the reads it must follow (older reads of its
// address in windows, and reads in flight), which carry the tracker's bit until
// their read-done. A read takes one to hold the younger writes of its address
// in other windows. Without a free tracker the write enters unsettled, or the
// read marks the writes it holds unsettled, and a write also stays unsettled
// while a read of its address waits at the head of another queue for its
// check. An unsettled write is not eligible and goes through a check port
// again, alternating with its queue's refills, until it finds nothing to
// follow or gets a tracker.
//
// Requests are ordered by arrival. The stamp counter moves every cycle and
// never stops, so a stamp is the cycle of its queue write modulo the range,
// and entries of one queue have different stamps. Equal stamps of two queues
// were written at one port-clock edge, and then the read goes first. A stamp
// expires when it falls three blocks (24,576 cycles) behind the counter; an
// expired entry comes before every entry that is not, and two entries that are
// both expired are ordered as one pair: the read goes first unless it is
// behind (see slot_view_t). Unexpired stamps are less than half the range
// apart, so the compare modulo the range gives the order of arrival. A held
// write can still be granted in the cycle after the read's check, since its
// candidate for that cycle was chosen before.
//
// Pipeline of an idle fast port, by clk_arb cycle after the accepting edge
// (a low-rate port writes two cycles later):
//
//   cycle 0   the request sits in the ingress register
//   cycle 2   written into its SRAM at the port-clock edge that starts it,
//             stamped, and read out at once
//   cycle 3   prefetch stage (SRAM output); a check port is chosen for it
//   cycle 4   refill register; the check port compares and tags it, and
//             the window parks it in its first open slot
//   cycle 5   window slot, made valid by the registered pop; the window
//             chooses its candidates, and the slots and in-flight reads that
//             the check marked take their tracker bits
//   cycle 6   candidate register; the arbiter grants it
//   cycle 7   output register drives cmd_valid; the window frees the slot
//             and rewrites that channel's candidate
//   cycle 8   the in-flight table holds the read, with the slot's tracker
//             bits
//
// A queue just popped can be checked again in the next cycle: the port is
// chosen speculatively from the prefetch stage and dropped if the pop did not
// happen.
//
// Deadlock: every wait between entries points at an entry that arrived
// earlier (its own queue's older entries, or the reads a write follows or is
// held by), at a read written at the same port-clock edge, or, between two
// expired entries, at a read that is not behind. A read waits only for older
// entries of its own queue, and a read that is not behind waits for none, so
// a chain of waits leaves every entry it reaches for an earlier one or ends.
// No chain can close.
module mpa_check
  import mpa_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input logic clk,
  input logic reset,

  // queues
  input logic [NUM_QUEUES-1:0] refill_valid,
  input entry_t [NUM_QUEUES-1:0] refill_entry,
  input logic [NUM_QUEUES-1:0] refill_expired,
  input logic [NUM_QUEUES-1:0] prefetch_valid,
  input entry_t [NUM_QUEUES-1:0] prefetch_entry,
  input logic [NUM_QUEUES-1:0] prefetch_expired,
  output logic [NUM_QUEUES-1:0] pop,

  // windows
  input logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] open_slots,
  input logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] parked_slot,
  output logic [NUM_QUEUES-1:0] entered,
  input slot_view_t [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] slots,
  input logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0][STAMP_BITS-1:0] slot_stamps,
  output logic [NUM_QUEUES-1:0] on_port,
  output row_tag_t [NUM_QUEUES-1:0] enter_row_tag,
  output logic [NUM_QUEUES-1:0][NUM_TRACKERS-1:0] enter_trackers,
  output logic [NUM_QUEUES-1:0] enter_behind,
  output logic [NUM_QUEUES-1:0] enter_recheck,
  output logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0][NUM_TRACKERS-1:0] set_slot_trackers,
  output logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] set_recheck,
  output logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] clear_recheck,

  // unsettled writes offered by the windows
  input logic [NUM_QUEUES-1:0] recheck_wanted,
  input logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] recheck_slot,
  input logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] recheck_older,
  input slot_view_t [NUM_QUEUES-1:0] recheck_view,
  input logic [NUM_QUEUES-1:0][STAMP_BITS-1:0] recheck_stamp,
  output logic [NUM_QUEUES-1:0] recheck_taken,

  // in-flight reads
  input logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_live,
  input logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0][HASH_BITS-1:0] inflight_hash,
  output logic [NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0][NUM_TRACKERS-1:0] set_inflight_trackers,
  output logic [NUM_TRACKERS-1:0] fresh_trackers,

  // bank shadows with this cycle's event applied
  input logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] bank_open,
  input logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] enter_hit_banks,

  // grants of the previous cycle, and the trackers still carried by reads
  // or held by writes
  input logic [NUM_TRACKERS-1:0] trackers_released,
  input logic [NUM_TRACKERS-1:0] trackers_busy,
  input logic [NUM_TRACKERS-1:0] trackers_held,

  // arrival stamp, the counter's block and the lap marks of the queues
  input logic stamp_load,
  output logic [STAMP_BITS-1:0] stamp,
  output logic [STAMP_BLOCK_BITS-1:0] stamp_block,
  output logic lap_mark
);

  localparam int NUM_CHECK_PORTS = 2;
  localparam int STAMP_MSB = STAMP_BITS - 1;

  // the fields a check port needs
  typedef struct packed {
    logic recheck;
    logic write;
    logic channel;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [HASH_BITS-1:0] hash;
    logic [STAMP_BITS-1:0] stamp;
    logic expired;
  } checked_t;

  // the fields that the window compares read, held once for each group of
  // COMPARE_GROUP_SIZE queues
  localparam int COMPARE_GROUPS = 4;
  localparam int COMPARE_GROUP_SIZE = NUM_QUEUES / COMPARE_GROUPS;
  typedef struct packed {
    logic write;
    logic channel;
    logic [HASH_BITS-1:0] hash;
    logic [STAMP_BITS-1:0] stamp;
    logic expired;
  } compared_t;

  // lowest and highest set bit, as prefix ORs so that they map to trees
  function automatic logic [NUM_QUEUES-1:0] lowest(input logic [NUM_QUEUES-1:0] request);
    logic [NUM_QUEUES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_QUEUES; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [NUM_QUEUES-1:0] highest(input logic [NUM_QUEUES-1:0] request);
    logic [NUM_QUEUES-1:0] above;
    above[NUM_QUEUES-1] = 1'b0;
    for (int i = NUM_QUEUES - 2; i >= 0; i--) begin
      above[i] = above[i+1] | request[i+1];
    end
    return request & ~above;
  endfunction

  function automatic logic [NUM_TRACKERS-1:0] lowest_tracker(input logic [NUM_TRACKERS-1:0] free);
    logic [NUM_TRACKERS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_TRACKERS; i++) begin
      below[i] = below[i-1] | free[i-1];
    end
    return free & ~below;
  endfunction

  function automatic logic [NUM_TRACKERS-1:0] highest_tracker(input logic [NUM_TRACKERS-1:0] free);
    logic [NUM_TRACKERS-1:0] above;
    above[NUM_TRACKERS-1] = 1'b0;
    for (int i = NUM_TRACKERS - 2; i >= 0; i--) begin
      above[i] = above[i+1] | free[i+1];
    end
    return free & ~above;
  endfunction

  function automatic logic [QUEUE_BITS-1:0] encode(input logic [NUM_QUEUES-1:0] onehot);
    logic [QUEUE_BITS-1:0] index;
    index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      index = index | (onehot[q] ? QUEUE_BITS'(q) : '0);
    end
    return index;
  endfunction

  // check ports, chosen one cycle ahead
  logic [NUM_CHECK_PORTS-1:0] port_valid_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0] port_queue_q;
  logic [NUM_CHECK_PORTS-1:0] port_speculative_q;
  logic [NUM_CHECK_PORTS-1:0] port_popped_q;
  logic [NUM_CHECK_PORTS-1:0] port_recheck_q;
  logic [NUM_CHECK_PORTS-1:0][WINDOW_DEPTH-1:0] port_slot_q;
  logic [NUM_CHECK_PORTS-1:0][WINDOW_DEPTH-1:0] port_older_q;
  compared_t [COMPARE_GROUPS-1:0][NUM_CHECK_PORTS-1:0] port_compared_q;
  checked_t [NUM_CHECK_PORTS-1:0] port_entry_inverted_q;
  logic [NUM_QUEUES-1:0] popped_q;
  logic [QUEUE_BITS-1:0] pointer_q;

  // recheck turns: a queue with both a refill and an unsettled write takes
  // them in turn, and a write just rechecked is not offered again before its
  // result has reached its window
  logic [NUM_QUEUES-1:0] recheck_turn_q;
  logic [NUM_QUEUES-1:0] rechecked_q;

  // blocking trackers in use, and the marks of the previous cycle's checks
  logic [NUM_TRACKERS-1:0] tracker_used_q;
  logic [NUM_TRACKERS-1:0] tracker_carried_q;
  logic [NUM_TRACKERS-1:0] tracker_held_q;
  logic [NUM_CHECK_PORTS-1:0] takes_q;
  logic [NUM_CHECK_PORTS-1:0] unsettles_q;
  logic [NUM_CHECK_PORTS-1:0] settles_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_TRACKERS-1:0] tracker_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_marks_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0] checked_queue_q;
  logic [NUM_CHECK_PORTS-1:0][WINDOW_DEPTH-1:0] checked_slot_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_matches_q;

  // stamp counter
  logic [STAMP_BITS-1:0] stamp_q;
  logic [STAMP_BITS-1:0] stamp_next;
  logic [STAMP_BITS-1:0] write_stamp_q;
  logic [1:0] lap_phase_q;
  logic lap_mark_q;

  logic [NUM_TRACKERS-1:0] free_trackers;
  logic [NUM_QUEUES-1:0] free_slot;
  logic [NUM_QUEUES-1:0] two_free_slots;
  logic [NUM_CHECK_PORTS-1:0] port_live;
  logic [NUM_CHECK_PORTS-1:0] port_refill;
  logic [NUM_QUEUES-1:0] may_pop;
  logic [NUM_QUEUES-1:0] on_recheck;

  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_follows;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_holds;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] own_matches;
  logic [NUM_CHECK_PORTS-1:0][NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_matches;
  logic [NUM_CHECK_PORTS-1:0] behind;
  logic [NUM_CHECK_PORTS-1:0] head_read;
  logic [NUM_CHECK_PORTS-1:0] needs_tracker;
  logic [NUM_CHECK_PORTS-1:0] tracker_granted;
  logic [NUM_CHECK_PORTS-1:0][NUM_TRACKERS-1:0] port_tracker;
  logic [NUM_CHECK_PORTS-1:0] admit;
  logic [NUM_CHECK_PORTS-1:0] takes_tracker;
  logic [NUM_CHECK_PORTS-1:0] unsettles;
  logic [NUM_CHECK_PORTS-1:0] settles;
  row_tag_t [NUM_CHECK_PORTS-1:0] port_row_tag;

  logic [NUM_QUEUES-1:0] refill_request;
  logic [NUM_QUEUES-1:0] recheck_request;
  logic [NUM_QUEUES-1:0] recheck_chosen;
  logic [NUM_QUEUES-1:0] request;
  logic several;
  logic [NUM_QUEUES-1:0] pick_up;
  logic [NUM_QUEUES-1:0] pick_down;
  checked_t [NUM_QUEUES-1:0] next_entry;
  checked_t [NUM_CHECK_PORTS-1:0] port_entry_next;
  logic [NUM_CHECK_PORTS-1:0][WINDOW_DEPTH-1:0] port_slot_next;
  logic [NUM_CHECK_PORTS-1:0][WINDOW_DEPTH-1:0] port_older_next;

  // free trackers
  // A read's hold sets its tracker in several writes, and the first of them
  // granted returns it, so a tracker also stays taken while a write still
  // holds it or a read still carries it.
  assign free_trackers = ~tracker_used_q & ~tracker_carried_q & ~tracker_held_q;

  // open slots, with the entry each window parked in the previous cycle
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [WINDOW_DEPTH-1:0] open;
      open = open_slots[q] & ~(popped_q[q] ? parked_slot[q] : '0);
      free_slot[q] = |open;
      two_free_slots[q] = |(open & (open - WINDOW_DEPTH'(1)));
    end
  end

  assign entered = popped_q;

  // ports in use
  // A speculative port holds a valid entry only if its queue popped. A
  // refill on a live port always enters its window.
  always_comb begin
    on_port = '0;
    on_recheck = '0;
    may_pop = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      port_refill[p] = port_valid_q[p] & ~port_recheck_q[p];
      port_live[p] = port_valid_q[p] & (port_recheck_q[p] | ~port_speculative_q[p] | port_popped_q[p]);
      on_port = on_port | (port_refill[p] ? port_queue_q[p] : '0);
      on_recheck = on_recheck | ((port_valid_q[p] & port_recheck_q[p]) ? port_queue_q[p] : '0);
      may_pop = may_pop | ((port_live[p] & ~port_recheck_q[p]) ? port_queue_q[p] : '0);
    end
  end

  // compares of each check port
  // The window compares of each group of queues read that group's copy of
  // the compared fields, and the rest the inverted copy of the port entry.
  // Slots of the entry's own window are all older than a refill, and a
  // recheck looks only at those older than its own slot.
  // Order of arrival: an expired slot comes before an unexpired entry, and of
  // two unexpired ones the older stamp comes first. Equal stamps put the read
  // first, which the carry into the stamp difference decides: a checked write
  // takes a slot with its own stamp as first, a checked read does not. Two
  // expired entries put the read first too, unless it is behind, and then the
  // pair is in free order.
  // A read checked while an older entry of its own queue to its address is
  // in its window enters it behind that entry.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] same;
      copy = ~port_entry_inverted_q[p];

      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          compared_t checked;
          checked = port_compared_q[q / COMPARE_GROUP_SIZE][p];
          same[q][s] = slots[q][s].valid & (slots[q][s].hash == checked.hash) & (slots[q][s].channel == checked.channel);
          own_matches[p][q][s] = same[q][s] & port_queue_q[p][q];
        end
      end
      behind[p] = |own_matches[p];

      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          compared_t checked;
          logic [STAMP_BITS:0] apart;
          logic checked_expired;
          logic read_carry;
          logic slot_first;
          logic slot_write;
          logic own;
          checked = port_compared_q[q / COMPARE_GROUP_SIZE][p];
          checked_expired = checked.expired | stamp_expired(checked.stamp, stamp_q[STAMP_MSB -: STAMP_BLOCK_BITS]);
          read_carry = ~checked.write;
          apart = {1'b0, slot_stamps[q][s]} + {1'b0, ~checked.stamp} + {{STAMP_BITS{1'b0}}, read_carry};
          if (slots[q][s].expired) begin
            slot_first = ~checked_expired | (checked.write ? ~slots[q][s].behind : behind[p]);
          end else begin
            slot_first = ~checked_expired & apart[STAMP_MSB];
          end
          slot_write = slots[q][s].write;
          own = port_queue_q[p][q];
          window_follows[p][q][s] = same[q][s] & checked.write & ~slot_write & (own ? (~copy.recheck | port_older_q[p][s]) : slot_first);
          window_holds[p][q][s] = same[q][s] & ~checked.write & slot_write & ~own & ~slot_first;
        end
      end

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
          inflight_matches[p][c][i] = copy.write & (copy.channel == c[0]) & inflight_live[c][i] & (inflight_hash[c][i] == copy.hash);
        end
      end
    end
  end

  // reads of the write's address at the heads of other queues
  // Such a read is checked within the check ports' latency, and until then it
  // is in no window, so the write is left unsettled for a recheck. The read on
  // the other port in this cycle is one of them.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t mine;
      mine = ~port_entry_inverted_q[p];
      head_read[p] = 1'b0;
      for (int r = 0; r < NUM_QUEUES; r++) begin
        head_read[p] = head_read[p] | (refill_valid[r] & free_slot[r] & ~port_queue_q[p][r] & ~refill_entry[r].write & (refill_entry[r].hash == mine.hash) & (refill_entry[r].channel == mine.channel));
      end
      head_read[p] = head_read[p] & mine.write;
    end
  end

  // row tag of each entry under check
  // The row is compared with the open row of every bank first, and the bank
  // only selects a result, so that the bank bits do not fan out to every row
  // bit of the shadow.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] row_open;
      copy = ~port_entry_inverted_q[p];
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          row_open[c][b] = bank_open[c][b] & (bank_row[c][b] == copy.row);
        end
      end
      port_row_tag[p] = TAG_MISS;
      if (bank_open[copy.channel][copy.bank]) begin
        port_row_tag[p] = row_open[copy.channel][copy.bank] ? TAG_HIT : TAG_CONFLICT;
      end
    end
  end

  // decisions
  // Port 0 takes the lowest free tracker and port 1 the highest, so they
  // differ unless only one is free, and then port 0 has it. A write beside a
  // read at the head of another queue takes no tracker, since its recheck
  // will.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      needs_tracker[p] = port_live[p] & ~head_read[p] & ((|window_follows[p]) | (|window_holds[p]) | (|inflight_matches[p]));
    end
    port_tracker[0] = lowest_tracker(free_trackers);
    port_tracker[1] = highest_tracker(free_trackers);
    tracker_granted[0] = |free_trackers;
    tracker_granted[1] = (|free_trackers) & ~(port_live[0] & (port_tracker[0] == port_tracker[1]));
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      copy = ~port_entry_inverted_q[p];
      admit[p] = port_live[p] & ~port_recheck_q[p];
      takes_tracker[p] = needs_tracker[p] & tracker_granted[p];
      unsettles[p] = needs_tracker[p] & ~tracker_granted[p] & ~copy.write;
      settles[p] = port_live[p] & port_recheck_q[p] & ~head_read[p] & (~needs_tracker[p] | tracker_granted[p]);
    end
  end

  // pops and window entry
  // The window takes the row tag, tracker and marks whether or not the entry
  // is admitted, and only its valid bit follows the pop.
  always_comb begin
    pop = '0;
    enter_row_tag = '0;
    enter_trackers = '0;
    enter_behind = '0;
    enter_recheck = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      copy = ~port_entry_inverted_q[p];
      pop = pop | (admit[p] ? port_queue_q[p] : '0);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (port_refill[p] && port_queue_q[p][q]) begin
          enter_row_tag[q] = port_row_tag[p];
          enter_trackers[q] = takes_tracker[p] ? port_tracker[p] : '0;
          enter_behind[q] = ~copy.write & behind[p];
          enter_recheck[q] = copy.write & (head_read[p] | (needs_tracker[p] & ~tracker_granted[p]));
        end
      end
    end
  end

  // tracker bits and recheck marks
  // They are set one cycle after the check, from registered matches, so that
  // no slot or in-flight entry waits for the check. In that cycle the
  // trackers just taken count as busy. A read that left its slot in the cycle
  // of the check is reached through the in-flight entry it moved to. A
  // rechecked write that takes a tracker holds it in its own slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      takes_q <= '0;
      unsettles_q <= '0;
      settles_q <= '0;
    end else begin
      takes_q <= takes_tracker;
      unsettles_q <= unsettles;
      settles_q <= settles;
    end
  end

  always_ff @(posedge clk) begin
    tracker_q <= port_tracker;
    inflight_matches_q <= inflight_matches;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_queue_q[p] <= port_recheck_q[p] ? port_queue_q[p] : '0;
      checked_slot_q[p] <= port_slot_q[p];
      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          window_marks_q[p][q][s] <= window_follows[p][q][s] | window_holds[p][q][s];
        end
      end
    end
  end

  always_comb begin
    fresh_trackers = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      fresh_trackers = fresh_trackers | (takes_q[p] ? tracker_q[p] : '0);
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        set_slot_trackers[q][s] = '0;
        set_recheck[q][s] = 1'b0;
        clear_recheck[q][s] = 1'b0;
        for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
          logic own_slot;
          own_slot = checked_queue_q[p][q] & checked_slot_q[p][s];
          set_slot_trackers[q][s] = set_slot_trackers[q][s] | ((takes_q[p] & (window_marks_q[p][q][s] | own_slot)) ? tracker_q[p] : '0);
          set_recheck[q][s] = set_recheck[q][s] | (unsettles_q[p] & window_marks_q[p][q][s]);
          clear_recheck[q][s] = clear_recheck[q][s] | (settles_q[p] & own_slot);
        end
      end
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
        set_inflight_trackers[c][i] = '0;
        for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
          set_inflight_trackers[c][i] = set_inflight_trackers[c][i] | ((takes_q[p] & inflight_matches_q[p][c][i]) ? tracker_q[p] : '0);
        end
      end
    end
  end

  // hits that enter the windows at the end of this cycle, counted for the
  // conflict rule whether or not the check admits them
  always_comb begin
    enter_hit_banks = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      copy = ~port_entry_inverted_q[p];
      if (port_live[p] && port_refill[p] && (port_row_tag[p] == TAG_HIT)) begin
        enter_hit_banks[copy.channel][copy.bank] = 1'b1;
      end
    end
  end

  // trackers in use
  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_used_q <= '0;
      tracker_carried_q <= '0;
      tracker_held_q <= '0;
    end else begin
      tracker_carried_q <= trackers_busy;
      tracker_held_q <= trackers_held;
      tracker_used_q <= (tracker_used_q & ~trackers_released) | (takes_tracker[0] ? port_tracker[0] : '0) | (takes_tracker[1] ? port_tracker[1] : '0);
    end
  end

  // check-port choice for the next cycle
  // A queue that may pop now asks again for its prefetched entry, which is
  // in its refill register next cycle if the pop happens. Without a free
  // slot it cannot pop, and then it cannot ask either.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic from_refill;
      if (may_pop[q]) begin
        refill_request[q] = prefetch_valid[q] & two_free_slots[q];
      end else begin
        refill_request[q] = (refill_valid[q] | prefetch_valid[q]) & free_slot[q];
      end
      recheck_request[q] = recheck_wanted[q] & ~on_recheck[q] & ~rechecked_q[q];
      recheck_chosen[q] = recheck_request[q] & (~refill_request[q] | recheck_turn_q[q]);
      request[q] = refill_request[q] | recheck_request[q];
      from_refill = refill_valid[q] & ~may_pop[q];
      next_entry[q].recheck = recheck_chosen[q];
      if (recheck_chosen[q]) begin
        next_entry[q].write = 1'b1;
        next_entry[q].channel = recheck_view[q].channel;
        next_entry[q].bank = '0;
        next_entry[q].row = '0;
        next_entry[q].hash = recheck_view[q].hash;
        next_entry[q].stamp = recheck_stamp[q];
        next_entry[q].expired = recheck_view[q].expired;
      end else begin
        next_entry[q].write = from_refill ? refill_entry[q].write : prefetch_entry[q].write;
        next_entry[q].channel = from_refill ? refill_entry[q].channel : prefetch_entry[q].channel;
        next_entry[q].bank = from_refill ? refill_entry[q].bank : prefetch_entry[q].bank;
        next_entry[q].row = from_refill ? refill_entry[q].row : prefetch_entry[q].row;
        next_entry[q].hash = from_refill ? refill_entry[q].hash : prefetch_entry[q].hash;
        next_entry[q].stamp = from_refill ? refill_entry[q].stamp : prefetch_entry[q].stamp;
        next_entry[q].expired = from_refill ? refill_expired[q] : prefetch_expired[q];
      end
    end
  end

  // Port 0 searches up from the round-robin pointer and port 1 down from
  // just below it, so they pick different queues whenever two ask.
  always_comb begin
    logic [NUM_QUEUES-1:0] at_or_after_pointer;
    logic [NUM_QUEUES-1:0] upper;
    logic [NUM_QUEUES-1:0] lower;
    at_or_after_pointer = '1 << pointer_q;
    upper = request & at_or_after_pointer;
    lower = request & ~at_or_after_pointer;
    several = (request & ~lowest(request)) != '0;
    pick_up = (|upper) ? lowest(upper) : lowest(lower);
    pick_down = several ? ((|lower) ? highest(lower) : highest(upper)) : '0;
  end

  assign recheck_taken = (pick_up | pick_down) & recheck_chosen;

  always_comb begin
    port_entry_next = '0;
    port_slot_next = '0;
    port_older_next = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      port_entry_next[0] = port_entry_next[0] | (pick_up[q] ? next_entry[q] : '0);
      port_entry_next[1] = port_entry_next[1] | (pick_down[q] ? next_entry[q] : '0);
      port_slot_next[0] = port_slot_next[0] | (pick_up[q] ? recheck_slot[q] : '0);
      port_slot_next[1] = port_slot_next[1] | (pick_down[q] ? recheck_slot[q] : '0);
      port_older_next[0] = port_older_next[0] | (pick_up[q] ? recheck_older[q] : '0);
      port_older_next[1] = port_older_next[1] | (pick_down[q] ? recheck_older[q] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= '0;
      port_queue_q <= '0;
      port_speculative_q <= '0;
      port_popped_q <= '0;
      port_recheck_q <= '0;
      popped_q <= '0;
      pointer_q <= '0;
      recheck_turn_q <= '0;
      rechecked_q <= '0;
    end else begin
      port_valid_q[0] <= |pick_up;
      port_valid_q[1] <= |pick_down;
      port_queue_q[0] <= pick_up;
      port_queue_q[1] <= pick_down;
      port_speculative_q[0] <= |(pick_up & may_pop & ~recheck_chosen);
      port_speculative_q[1] <= |(pick_down & may_pop & ~recheck_chosen);
      port_popped_q[0] <= |(pick_up & pop);
      port_popped_q[1] <= |(pick_down & pop);
      port_recheck_q[0] <= |(pick_up & recheck_chosen);
      port_recheck_q[1] <= |(pick_down & recheck_chosen);
      popped_q <= pop;
      rechecked_q <= on_recheck;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if ((pick_up[q] | pick_down[q]) && recheck_request[q] && refill_request[q]) begin
          recheck_turn_q[q] <= ~recheck_chosen[q];
        end
      end
      if (|pick_up) begin
        pointer_q <= encode(pick_up) + QUEUE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    port_slot_q <= port_slot_next;
    port_older_q <= port_older_next;
  end

  // The port entry is held inverted for the compares with the other port,
  // the in-flight tables and the bank shadow, and its compared fields once
  // more, uninverted, for the windows of each group of queues (queues
  // COMPARE_GROUP_SIZE * g and up), so that each copy can sit next to the
  // windows it serves. A single register here fed the compares of all sixteen
  // windows across the core, and its wires set the worst setup path after
  // global routing. The keep attribute stops synthesis from merging the
  // equal copies.
  always_ff @(posedge clk) begin
    port_entry_inverted_q <= ~port_entry_next;
  end

  for (genvar g = 0; g < COMPARE_GROUPS; g++) begin : g_compared
    (* keep *) always_ff @(posedge clk) begin
      for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
        port_compared_q[g][p].write <= port_entry_next[p].write;
        port_compared_q[g][p].channel <= port_entry_next[p].channel;
        port_compared_q[g][p].hash <= port_entry_next[p].hash;
        port_compared_q[g][p].stamp <= port_entry_next[p].stamp;
        port_compared_q[g][p].expired <= port_entry_next[p].expired;
      end
    end
  end

  // stamp counter
  // It moves every cycle. The lap mark comes in the middle of every third
  // block, so the mark before the last is between three and six blocks old:
  // an entry written before it is expired, and one written after it has a
  // stamp less than a lap old, whose block bits name its block uniquely.
  localparam int BLOCK_LOW_BITS = STAMP_BITS - STAMP_BLOCK_BITS;

  assign stamp_next = stamp_q + STAMP_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_q <= '0;
      lap_phase_q <= '0;
      lap_mark_q <= 1'b0;
    end else begin
      stamp_q <= stamp_next;
      if (&stamp_q[BLOCK_LOW_BITS-1:0]) begin
        lap_phase_q <= (lap_phase_q == 2'd2) ? 2'd0 : lap_phase_q + 2'd1;
      end
      lap_mark_q <= (stamp_q[BLOCK_LOW_BITS-1:0] == BLOCK_LOW_BITS'(2 ** (BLOCK_LOW_BITS - 1))) && (lap_phase_q == 2'd0);
    end
  end

  assign stamp_block = stamp_q[STAMP_MSB -: STAMP_BLOCK_BITS];
  assign lap_mark = lap_mark_q;

  // write stamp
  // The queue SRAMs sample the stamp on port-clock edges. This copy loads
  // only in cycles of an even divider phase, on the clk_arb edge that enters
  // phase 1 or 3, so it holds across every port-clock edge with the value
  // the counter has in the cycle before that edge. The hold multicycle of the
  // write pins in the constraints rests on this.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_stamp_q <= '0;
    end else if (stamp_load) begin
      write_stamp_q <= stamp_next;
    end
  end

  assign stamp = write_stamp_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((port_queue_q[0] & port_queue_q[1]) == '0);
      assert ((pop & ~refill_valid) == '0);
      assert (!(takes_tracker[0] && takes_tracker[1] && (port_tracker[0] == port_tracker[1])));
      assert ((tracker_used_q & (takes_tracker[0] ? port_tracker[0] : '0)) == '0);
      assert ((pick_up & pick_down) == '0);
      for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
        assert (!(port_refill[p] && ((port_queue_q[p] & free_slot) == '0)));
        assert (!(port_valid_q[p] && port_recheck_q[p] && ((port_queue_q[p] & recheck_wanted) == '0)));
        assert (!(port_valid_q[p] && port_recheck_q[p] && ((port_slot_q[p] & (port_slot_q[p] - WINDOW_DEPTH'(1))) != '0)));
      end
    end
  end

endmodule
