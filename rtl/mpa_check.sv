// Refill check unit: two check ports, blocking trackers and the stamp counter.
// A refill register enters its window only through a check port, which
// compares the entry with every window slot, every other refill register and
// the in-flight reads of its channel, as they stand after the previous cycle's
// grants and read-dones. A write waits outside its window while an older read
// to its address sits in another refill register. Otherwise it enters, and if
// reads to its address are in windows or in flight it takes a blocking
// tracker, whose bit those reads carry until they retire. A read never waits
// for a write of another queue. When writes of other queues to its address
// are in windows already and not older than its own stamp epoch, the read
// holds them: it takes a tracker, sets its bit in those writes and carries
// it itself, so they wait for its read-done.
//
// Window compares ignore age, except that a read holds only writes of its own
// stamp epoch or later, so that a stream of younger reads cannot hold a write
// back for long. Only refill registers are ordered by the whole stamp. A held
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
//   cycle 5   window slot, made valid by the registered verdict; the window
//             chooses its candidates, and the reads that a write must follow
//             take its tracker bit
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
// Deadlock: an entry in a window waits for reads that were in a window or in
// flight when it was admitted, for older slots of its own window, and a held
// write for the read that holds it. A read holds writes only when no older
// entry of its own queue to its address is in its window, so a holding read
// waits for nothing in the windows. Outside them a read that must hold waits
// for such an entry to be granted or for a free tracker, and a write waits for
// a read in a refill register. Trackers come free as admitted writes are
// granted and their carriers retire. No chain of waits can close.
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
  input logic [NUM_QUEUES-1:0] prefetch_valid,
  input entry_t [NUM_QUEUES-1:0] prefetch_entry,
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
  output logic [NUM_QUEUES-1:0][WINDOW_DEPTH-1:0][NUM_TRACKERS-1:0] set_slot_trackers,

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
  input logic [NUM_QUEUES-1:0] queue_granted,
  input logic [NUM_TRACKERS-1:0] trackers_busy,
  input logic [NUM_TRACKERS-1:0] trackers_held,

  // arrival stamp
  input logic stale_seen,
  input logic stamp_load,
  output logic [STAMP_BITS-1:0] stamp,
  output logic [1:0] stale_quadrant
);

  localparam int NUM_CHECK_PORTS = 2;
  localparam int STAMP_MSB = STAMP_BITS - 1;

  // the fields a check port needs
  typedef struct packed {
    logic write;
    logic channel;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [HASH_BITS-1:0] hash;
    logic [STAMP_BITS-1:0] stamp;
  } checked_t;

  // the fields that the window compares read, held once for each group of
  // COMPARE_GROUP_SIZE queues
  localparam int COMPARE_GROUPS = 4;
  localparam int COMPARE_GROUP_SIZE = NUM_QUEUES / COMPARE_GROUPS;
  typedef struct packed {
    logic write;
    logic channel;
    logic [HASH_BITS-1:0] hash;
    logic [EPOCH_BITS-1:0] epoch;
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
  compared_t [COMPARE_GROUPS-1:0][NUM_CHECK_PORTS-1:0] port_compared_q;
  checked_t [NUM_CHECK_PORTS-1:0] port_entry_inverted_q;
  logic [NUM_QUEUES-1:0] popped_q;
  logic [QUEUE_BITS-1:0] pointer_q;

  // refill waits
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] refill_mask_q;
  logic [NUM_QUEUES-1:0] wait_tracker_q;
  logic [NUM_QUEUES-1:0] wait_own_q;

  // blocking trackers in use, and the matches of the previous cycle's checks
  logic [NUM_TRACKERS-1:0] tracker_used_q;
  logic [NUM_TRACKERS-1:0] tracker_carried_q;
  logic [NUM_TRACKERS-1:0] tracker_held_q;
  logic [NUM_CHECK_PORTS-1:0] takes_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_TRACKERS-1:0] tracker_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_marks_q;
  logic [NUM_CHECK_PORTS-1:0][NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_matches_q;

  // stamp counter
  logic [STAMP_BITS-1:0] stamp_q;
  logic [STAMP_BITS-1:0] stamp_next;
  logic [STAMP_BITS-1:0] write_stamp_q;
  logic stale_seen_q;

  logic [NUM_TRACKERS-1:0] free_trackers;
  logic [NUM_QUEUES-1:0] free_slot;
  logic [NUM_QUEUES-1:0] two_free_slots;
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] refill_mask;
  logic [NUM_QUEUES-1:0] refill_waiting;
  logic [NUM_QUEUES-1:0] checkable;
  logic [NUM_CHECK_PORTS-1:0] port_live;
  logic [NUM_CHECK_PORTS-1:0] port_current;
  logic [NUM_QUEUES-1:0] may_pop;

  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_reads;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_holds;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] window_marks;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0][WINDOW_DEPTH-1:0] own_matches;
  logic [NUM_CHECK_PORTS-1:0][NUM_QUEUES-1:0] refill_blockers;
  logic [NUM_CHECK_PORTS-1:0][NUM_CHANNELS-1:0][INFLIGHT_ENTRIES-1:0] inflight_matches;
  logic [NUM_CHECK_PORTS-1:0] refill_blocked;
  logic [NUM_CHECK_PORTS-1:0] hold_blocked;
  logic [NUM_CHECK_PORTS-1:0] needs_tracker;
  logic [NUM_CHECK_PORTS-1:0] tracker_granted;
  logic [NUM_CHECK_PORTS-1:0][NUM_TRACKERS-1:0] port_tracker;
  logic [NUM_CHECK_PORTS-1:0] admit;
  logic [NUM_CHECK_PORTS-1:0] gets_tracker;
  logic [NUM_CHECK_PORTS-1:0] takes_tracker;
  row_tag_t [NUM_CHECK_PORTS-1:0] port_row_tag;

  logic [NUM_QUEUES-1:0] request;
  logic several;
  logic [NUM_QUEUES-1:0] pick_up;
  logic [NUM_QUEUES-1:0] pick_down;
  checked_t [NUM_QUEUES-1:0] next_entry;
  checked_t [NUM_CHECK_PORTS-1:0] port_entry_next;

  // refills ready for a check
  // A refill waiting for a tracker tries again as soon as any tracker is free.
  // A read's hold sets its tracker in several writes, and the first of them
  // granted returns it, so a tracker also stays taken while a write still
  // holds it or a read still carries it.
  assign free_trackers = ~tracker_used_q & ~tracker_carried_q & ~tracker_held_q;

  // A mask bit clears once its queue has popped, which is seen here from the
  // registered pop.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      refill_mask[q] = refill_mask_q[q] & ~popped_q;
      refill_waiting[q] = (|refill_mask[q]) | wait_own_q[q] | (wait_tracker_q[q] & ~(|free_trackers));
    end
  end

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
  // A speculative port holds a valid entry only if its queue popped. A queue
  // is chosen with a free slot, its refill valid and no wait pending, and
  // only a check of its own can set a wait, so the one thing left to test
  // here is a tracker wait whose free tracker has gone since.
  assign checkable = refill_valid & ~refill_waiting;

  always_comb begin
    on_port = '0;
    may_pop = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      port_current[p] = port_valid_q[p] & (~port_speculative_q[p] | port_popped_q[p]);
      port_live[p] = port_current[p] & ~((|(port_queue_q[p] & wait_tracker_q)) & ~(|free_trackers));
      on_port = on_port | (port_valid_q[p] ? port_queue_q[p] : '0);
      may_pop = may_pop | (port_live[p] ? port_queue_q[p] : '0);
    end
  end

  // compares of each check port
  // The window compares of each group of queues read that group's copy of
  // the compared fields, and the rest the inverted copy of the port entry.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      checked_t copy;
      copy = ~port_entry_inverted_q[p];

      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int s = 0; s < WINDOW_DEPTH; s++) begin
          compared_t checked;
          slot_view_t slot;
          logic same;
          logic [EPOCH_BITS-1:0] epochs_apart;
          checked = port_compared_q[q / COMPARE_GROUP_SIZE][p];
          slot = slots[q][s];
          same = slot.valid & (slot.hash == checked.hash) & (slot.channel == checked.channel);
          epochs_apart = slot_stamps[q][s][STAMP_MSB -: EPOCH_BITS] - checked.epoch;
          window_reads[p][q][s] = same & checked.write & ~slot.write;
          window_holds[p][q][s] = same & ~checked.write & slot.write & ~epochs_apart[EPOCH_BITS-1] & ~port_queue_q[p][q];
          window_marks[p][q][s] = window_reads[p][q][s] | window_holds[p][q][s];
          own_matches[p][q][s] = same & port_queue_q[p][q];
        end
      end

      for (int r = 0; r < NUM_QUEUES; r++) begin
        logic [STAMP_BITS-1:0] difference;
        logic tie;
        difference = refill_entry[r].stamp - copy.stamp;
        tie = refill_entry[r].stamp == copy.stamp;
        refill_blockers[p][r] = refill_valid[r] & ~port_queue_q[p][r] & ~refill_entry[r].write & copy.write & (refill_entry[r].hash == copy.hash) & (refill_entry[r].channel == copy.channel) & (tie | difference[STAMP_MSB]);
      end

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
          inflight_matches[p][c][i] = copy.write & (copy.channel == c[0]) & inflight_live[c][i] & (inflight_hash[c][i] == copy.hash);
        end
      end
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
  // differ unless only one is free, and then port 0 has it. A read that must
  // hold writes while an older entry of its own queue to its address is in
  // its window waits until its queue has been granted, because that entry may
  // itself wait for the writes it would hold. A read granted in the previous
  // cycle still shows in its slot, so a grant seen in the cycle of the check
  // lets the read try again at once.
  always_comb begin
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      refill_blocked[p] = |refill_blockers[p];
      hold_blocked[p] = (|window_holds[p]) & (|own_matches[p]);
      needs_tracker[p] = ~refill_blocked[p] & ~hold_blocked[p] & ((|window_marks[p]) | (|inflight_matches[p]));
    end
    port_tracker[0] = lowest_tracker(free_trackers);
    port_tracker[1] = highest_tracker(free_trackers);
    tracker_granted[0] = |free_trackers;
    tracker_granted[1] = (|free_trackers) & ~(port_live[0] & (port_tracker[0] == port_tracker[1]));
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      admit[p] = port_live[p] & ~refill_blocked[p] & ~hold_blocked[p] & (~needs_tracker[p] | tracker_granted[p]);
      gets_tracker[p] = needs_tracker[p] & tracker_granted[p];
      takes_tracker[p] = admit[p] & needs_tracker[p];
    end
  end

  // pops and window entry
  // The window takes the row tag and tracker whether or not the entry is
  // admitted, and only its valid bit follows the pop.
  always_comb begin
    pop = '0;
    enter_row_tag = '0;
    enter_trackers = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      pop = pop | (admit[p] ? port_queue_q[p] : '0);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (port_queue_q[p][q]) begin
          enter_row_tag[q] = port_row_tag[p];
          enter_trackers[q] = gets_tracker[p] ? port_tracker[p] : '0;
        end
      end
    end
  end

  // tracker bits in the reads a write must follow, and in the writes a read
  // holds
  // The bits are set one cycle after the check, from registered matches, so
  // that no slot or in-flight entry waits for the admission. In that cycle
  // the trackers just taken count as busy. A read that left its slot in the
  // cycle of the check is reached through the in-flight entry it moved to.
  always_ff @(posedge clk) begin
    if (reset) begin
      takes_q <= '0;
    end else begin
      takes_q <= takes_tracker;
    end
  end

  always_ff @(posedge clk) begin
    tracker_q <= port_tracker;
    window_marks_q <= window_marks;
    inflight_matches_q <= inflight_matches;
  end

  always_comb begin
    fresh_trackers = '0;
    for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
      fresh_trackers = fresh_trackers | (takes_q[p] ? tracker_q[p] : '0);
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int s = 0; s < WINDOW_DEPTH; s++) begin
        set_slot_trackers[q][s] = '0;
        for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
          set_slot_trackers[q][s] = set_slot_trackers[q][s] | ((takes_q[p] & window_marks_q[p][q][s]) ? tracker_q[p] : '0);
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
      if (port_live[p] && (port_row_tag[p] == TAG_HIT)) begin
        enter_hit_banks[copy.channel][copy.bank] = 1'b1;
      end
    end
  end

  // refill wait state
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_mask_q <= '0;
      wait_tracker_q <= '0;
      wait_own_q <= '0;
      tracker_used_q <= '0;
      tracker_carried_q <= '0;
      tracker_held_q <= '0;
    end else begin
      refill_mask_q <= refill_mask;
      wait_own_q <= wait_own_q & ~queue_granted;
      tracker_carried_q <= trackers_busy;
      tracker_held_q <= trackers_held;
      for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (port_live[p] && port_queue_q[p][q]) begin
            refill_mask_q[q] <= refill_blocked[p] ? refill_blockers[p] : '0;
            wait_tracker_q[q] <= needs_tracker[p] & ~tracker_granted[p];
            wait_own_q[q] <= hold_blocked[p] & ~queue_granted[q];
          end
        end
      end
      tracker_used_q <= (tracker_used_q & ~trackers_released) | (takes_tracker[0] ? port_tracker[0] : '0) | (takes_tracker[1] ? port_tracker[1] : '0);
    end
  end

  // check-port choice for the next cycle
  // A queue that may pop now asks again for its prefetched entry, which is
  // in its refill register next cycle if the pop happens. Without a free
  // slot it cannot pop, and then it cannot ask either.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic ready;
      logic from_refill;
      ready = ~refill_waiting[q];
      if (may_pop[q]) begin
        request[q] = ready & prefetch_valid[q] & two_free_slots[q];
      end else begin
        request[q] = ready & (refill_valid[q] | prefetch_valid[q]) & free_slot[q];
      end
      from_refill = refill_valid[q] & ~may_pop[q];
      next_entry[q].write = from_refill ? refill_entry[q].write : prefetch_entry[q].write;
      next_entry[q].channel = from_refill ? refill_entry[q].channel : prefetch_entry[q].channel;
      next_entry[q].bank = from_refill ? refill_entry[q].bank : prefetch_entry[q].bank;
      next_entry[q].row = from_refill ? refill_entry[q].row : prefetch_entry[q].row;
      next_entry[q].hash = from_refill ? refill_entry[q].hash : prefetch_entry[q].hash;
      next_entry[q].stamp = from_refill ? refill_entry[q].stamp : prefetch_entry[q].stamp;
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

  always_comb begin
    port_entry_next = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      port_entry_next[0] = port_entry_next[0] | (pick_up[q] ? next_entry[q] : '0);
      port_entry_next[1] = port_entry_next[1] | (pick_down[q] ? next_entry[q] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= '0;
      port_queue_q <= '0;
      port_speculative_q <= '0;
      port_popped_q <= '0;
      popped_q <= '0;
      pointer_q <= '0;
    end else begin
      port_valid_q[0] <= |pick_up;
      port_valid_q[1] <= |pick_down;
      port_queue_q[0] <= pick_up;
      port_queue_q[1] <= pick_down;
      port_speculative_q[0] <= |(pick_up & may_pop);
      port_speculative_q[1] <= |(pick_down & may_pop);
      port_popped_q[0] <= |(pick_up & pop);
      port_popped_q[1] <= |(pick_down & pop);
      popped_q <= pop;
      if (|pick_up) begin
        pointer_q <= encode(pick_up) + QUEUE_BITS'(1);
      end
    end
  end

  // The port entry is held inverted for the compares with the refill
  // registers, the in-flight tables and the bank shadow, and its compared
  // fields once more, uninverted, for the windows of each group of queues
  // (queues COMPARE_GROUP_SIZE * g and up), so that each copy can sit next
  // to the windows it serves. A single register here fed the compares of all
  // sixteen windows across the core, and its wires set the worst setup path
  // after global routing. The keep attribute stops synthesis from merging
  // the equal copies.
  always_ff @(posedge clk) begin
    port_entry_inverted_q <= ~port_entry_next;
  end

  for (genvar g = 0; g < COMPARE_GROUPS; g++) begin : g_compared
    (* keep *) always_ff @(posedge clk) begin
      for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
        port_compared_q[g][p].write <= port_entry_next[p].write;
        port_compared_q[g][p].channel <= port_entry_next[p].channel;
        port_compared_q[g][p].hash <= port_entry_next[p].hash;
        port_compared_q[g][p].epoch <= port_entry_next[p].stamp[STAMP_MSB -: EPOCH_BITS];
      end
    end
  end

  // stamp counter
  // The counter stops at the last value of its quadrant while any entry
  // stamped in the quadrant before is still waiting, so live stamps stay
  // within half the range and compare correctly modulo the range.
  always_comb begin
    stamp_next = stamp_q;
    if (!(stale_seen_q && (&stamp_q[STAMP_MSB-2:0]))) begin
      stamp_next = stamp_q + STAMP_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_q <= '0;
      stale_seen_q <= 1'b0;
    end else begin
      stale_seen_q <= stale_seen;
      stamp_q <= stamp_next;
    end
  end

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
  assign stale_quadrant = stamp_q[STAMP_MSB -: 2] - 2'd1;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((port_queue_q[0] & port_queue_q[1]) == '0);
      assert ((pop & ~refill_valid) == '0);
      assert (!(takes_tracker[0] && takes_tracker[1] && (port_tracker[0] == port_tracker[1])));
      assert ((tracker_used_q & (takes_tracker[0] ? port_tracker[0] : '0)) == '0);
      assert ((pick_up & pick_down) == '0);
      for (int p = 0; p < NUM_CHECK_PORTS; p++) begin
        assert (!(port_valid_q[p] && ((port_queue_q[p] & free_slot) == '0)));
        assert (!(port_current[p] && (port_live[p] != (|(port_queue_q[p] & checkable)))));
      end
    end
  end

endmodule
