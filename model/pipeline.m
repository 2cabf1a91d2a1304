-- Check pipeline, cycle by cycle: two queues, two addresses, one channel

-- Left out: the hash, the bank states, levels and round robin (the arbiter's pick is free), aging,
-- credits, the SRAM read stage and the read-done latency (any read in flight may retire in any
-- cycle). A refill is checked in the first cycle it can be, and later only while the ports serve
-- other queues. Slots are kept in arrival order, so unsettled slots take turns by age rather than
-- by slot number. An entry carries its rank in arrival order instead of a stamp, and two entries
-- accepted in one cycle share a rank. The oldest entries that are still fresh may expire in any
-- cycle, however soon after their write, so every wait that the model shortens is covered.
--
-- The sizes are cut to finish within the time limit. With two queues no queue waits while the
-- ports serve others. A free tracker that both ports want goes to the port of the lower-numbered
-- queue. The message model has either port first.
const
  NUM_QUEUES: 2;
  NUM_ADDRESSES: 2;
  WINDOW_DEPTH: 2;
  SRAM_DEPTH: 2;
  NUM_TRACKERS: 2;
  INFLIGHT_ENTRIES: 2;
  NUM_REQUESTS: 4;

  -- fault probes, each 0 as designed
  -- a read that finds no tracker holds nothing
  FAULT_HOLD_NOTHING: 0;
  -- a write that finds no tracker waits in its refill register for one
  FAULT_WRITE_WAITS: 0;
  -- two expired entries put the read first even when it is behind
  FAULT_EXPIRED_READ_FIRST: 0;
  -- a recheck also follows younger reads of its own window
  FAULT_RECHECK_YOUNGER: 0;
  -- a recheck that settles a write beats a read's unsettled mark of the same cycle
  FAULT_SETTLE_WINS: 0;

  -- 0: an expired read behind at its check and an expired write are in free order; 1: the
  -- order is judged afresh at the grant and at the read-done
  BEHIND_AT_GRANT: 0;

type
  queue_t: 0..NUM_QUEUES-1;
  queue_or_none_t: 0..NUM_QUEUES;
  address_t: 0..NUM_ADDRESSES-1;
  position_t: 0..WINDOW_DEPTH-1;
  slot_count_t: 0..WINDOW_DEPTH;
  sram_index_t: 0..SRAM_DEPTH-1;
  sram_count_t: 0..SRAM_DEPTH;
  tracker_t: 0..NUM_TRACKERS-1;
  tracker_or_none_t: 0..NUM_TRACKERS;
  id_t: 0..INFLIGHT_ENTRIES-1;
  id_or_none_t: 0..INFLIGHT_ENTRIES;
  request_count_t: 0..NUM_REQUESTS;
  port_t: 0..1;

  rank_t: 0..NUM_REQUESTS-1;

  entry_t: record
    write: boolean;
    address: address_t;
    rank: rank_t;
    expired: boolean;
  end;

  -- A window keeps its slots in arrival order, oldest first. A slot is fresh in the cycle after
  -- its check. A read carries tracker bits, and a write waits on the trackers in its holds.
  slot_t: record
    entry: entry_t;
    fresh: boolean;
    unsettled: boolean;
    holds: array[tracker_t] of boolean;
    bits: array[tracker_t] of boolean;
    -- order bookkeeping of a read
    behind_at_check: boolean;
    stale: boolean;
  end;

  -- Refill and recheck alternate when both want a port, and unsettled slots take turns.
  window_t: record
    count: slot_count_t;
    slots: array[position_t] of slot_t;
    recheck_first: boolean;
    rotation: position_t;
  end;

  candidate_t: record
    valid: boolean;
    position: position_t;
  end;

  inflight_t: record
    valid: boolean;
    queue: queue_t;
    entry: entry_t;
    bits: array[tracker_t] of boolean;
    behind_at_check: boolean;
    stale: boolean;
  end;

  -- what a check port does in a cycle, decided from the state at the start of the cycle
  port_state_t: record
    valid: boolean;
    queue: queue_t;
    recheck: boolean;
    position: position_t;
    needs_tracker: boolean;
    tracker: tracker_or_none_t;
    crossed: boolean;
  end;

var
  arrivals: request_count_t;

  -- requests accepted at the ports, written into the SRAM at the end of this cycle
  ingress: array[queue_t] of boolean;
  ingress_entry: array[queue_t] of entry_t;

  sram: array[queue_t] of array[sram_index_t] of entry_t;
  sram_count: array[queue_t] of sram_count_t;
  refill_valid: array[queue_t] of boolean;
  refill: array[queue_t] of entry_t;
  window: array[queue_t] of window_t;
  candidate: array[queue_t] of candidate_t;
  inflight: array[id_t] of inflight_t;

-- window views
function slot_valid(q: queue_t; i: position_t): boolean;
begin
  return i < window[q].count;
end;

function slot_entry(q: queue_t; i: position_t): entry_t;
begin
  return window[q].slots[i].entry;
end;

-- an older entry of the queue's window to the address, at position i or at its end
function behind_at(q: queue_t; i: slot_count_t; a: address_t): boolean;
begin
  for j: position_t do
    if j < i & slot_valid(q, j) then
      if window[q].slots[j].entry.address = a then
        return true;
      end;
    end;
  end;
  return false;
end;

-- order key as a check sees it: read r, behind or not, before write w of another queue
function read_first(r: entry_t; r_behind: boolean; w: entry_t): boolean;
begin
  if r.expired & w.expired then
    return FAULT_EXPIRED_READ_FIRST = 1 | !r_behind;
  end;
  if r.expired != w.expired then
    return r.expired;
  end;
  return r.rank <= w.rank;
end;

-- Order of arrival between write w of queue wq and read r of queue rq, for the order and data
-- checks, except for an expired pair with a behind read. Within one queue only a read in flight
-- can be older than a write in the window.
function must_follow_read(wq: queue_t; w: entry_t; rq: queue_t; r: entry_t;
                          behind_at_check: boolean; behind_now: boolean; in_flight: boolean): boolean;
begin
  if wq = rq then
    return in_flight;
  end;
  if r.rank > w.rank then
    return false;
  end;
  if r.expired & w.expired then
    if BEHIND_AT_GRANT = 1 then
      return !behind_now;
    end;
    return !behind_at_check;
  end;
  return true;
end;

-- reads that a write of queue q at position limit (WINDOW_DEPTH for a refill) follows
function follows_slot(q: queue_t; w: entry_t; limit: slot_count_t; p: queue_t; i: position_t): boolean;
var r: entry_t;
begin
  if !slot_valid(p, i) then
    return false;
  end;
  r := slot_entry(p, i);
  if r.write | r.address != w.address then
    return false;
  end;
  if p = q then
    return i < limit | FAULT_RECHECK_YOUNGER = 1;
  end;
  return read_first(r, window[p].slots[i].behind_at_check, w);
end;

function follows_inflight(w: entry_t; id: id_t): boolean;
begin
  return inflight[id].valid & inflight[id].entry.address = w.address;
end;

function must_follow(q: queue_t; w: entry_t; limit: slot_count_t): boolean;
begin
  for p: queue_t do
    for i: position_t do
      if follows_slot(q, w, limit, p, i) then
        return true;
      end;
    end;
  end;
  for id: id_t do
    if follows_inflight(w, id) then
      return true;
    end;
  end;
  return false;
end;

-- writes of other queues' windows that a read of queue q holds
function holds_slot(q: queue_t; r: entry_t; p: queue_t; i: position_t): boolean;
var w: entry_t;
begin
  if p = q | !slot_valid(p, i) then
    return false;
  end;
  w := slot_entry(p, i);
  if !w.write | w.address != r.address then
    return false;
  end;
  return read_first(r, behind_at(q, WINDOW_DEPTH, r.address), w);
end;

function must_hold(q: queue_t; r: entry_t): boolean;
begin
  for p: queue_t do
    for i: position_t do
      if holds_slot(q, r, p, i) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A tracker is busy while a write holds it or a read in a window or in flight carries it.
function tracker_busy(k: tracker_t): boolean;
begin
  for q: queue_t do
    for i: position_t do
      if slot_valid(q, i) then
        if window[q].slots[i].bits[k] | window[q].slots[i].holds[k] then
          return true;
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid & inflight[id].bits[k] then
      return true;
    end;
  end;
  return false;
end;

function inflight_count(): 0..INFLIGHT_ENTRIES;
var n: 0..INFLIGHT_ENTRIES;
begin
  n := 0;
  for id: id_t do
    if inflight[id].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_unsettled(q: queue_t): boolean;
begin
  for i: position_t do
    if slot_valid(q, i) then
      if window[q].slots[i].unsettled then
        return true;
      end;
    end;
  end;
  return false;
end;

function unsettled_count(q: queue_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: position_t do
    if slot_valid(q, i) then
      if window[q].slots[i].unsettled then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function any_tracker_free(): boolean;
begin
  return exists k: tracker_t do !tracker_busy(k) end;
end;

-- With the write-wait fault a write that must follow reads asks for a port only with a tracker free.
function wants_refill_check(q: queue_t): boolean;
begin
  if !refill_valid[q] | window[q].count >= WINDOW_DEPTH then
    return false;
  end;
  if FAULT_WRITE_WAITS = 1 & refill[q].write then
    return any_tracker_free() | !must_follow(q, refill[q], WINDOW_DEPTH);
  end;
  return true;
end;

function wants_port(q: queue_t): boolean;
begin
  return wants_refill_check(q) | has_unsettled(q);
end;

function requesting_count(): 0..NUM_QUEUES;
var n: 0..NUM_QUEUES;
begin
  n := 0;
  for q: queue_t do
    if wants_port(q) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the unsettled slot whose turn it is
function recheck_position(q: queue_t): position_t;
var i: position_t;
begin
  i := window[q].rotation;
  for step: position_t do
    if slot_valid(q, i) then
      if window[q].slots[i].unsettled then
        return i;
      end;
    end;
    i := (i + 1) % WINDOW_DEPTH;
  end;
  error "no unsettled slot";
end;

-- the oldest slot that nothing holds back
function best_slot(q: queue_t; granted: position_t; granting: boolean): candidate_t;
var result: candidate_t;
var blocked: boolean;
var s: slot_t;
begin
  result.valid := false;
  undefine result.position;
  for i: position_t do
    if slot_valid(q, i) & !result.valid & !(granting & i = granted) then
      s := window[q].slots[i];
      blocked := s.unsettled | behind_at(q, i, s.entry.address);
      for k: tracker_t do
        if s.holds[k] then
          for p: queue_t do
            for j: position_t do
              if slot_valid(p, j) & window[p].slots[j].bits[k] then
                blocked := true;
              end;
            end;
          end;
          for id: id_t do
            if inflight[id].valid & inflight[id].bits[k] then
              blocked := true;
            end;
          end;
        end;
      end;
      if !blocked then
        result.valid := true;
        result.position := i;
      end;
    end;
  end;
  return result;
end;

-- tracker bookkeeping
function tracker_seen(k: tracker_t; a: address_t): boolean;
begin
  for q: queue_t do
    for i: position_t do
      if slot_valid(q, i) then
        if (window[q].slots[i].bits[k] | window[q].slots[i].holds[k]) & window[q].slots[i].entry.address = a then
          return true;
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid then
      if inflight[id].bits[k] & inflight[id].entry.address = a then
        return true;
      end;
    end;
  end;
  return false;
end;

function holders(k: tracker_t): 0..NUM_QUEUES*WINDOW_DEPTH;
var n: 0..NUM_QUEUES*WINDOW_DEPTH;
begin
  n := 0;
  for q: queue_t do
    for i: position_t do
      if slot_valid(q, i) then
        if window[q].slots[i].holds[k] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function carriers(k: tracker_t): 0..NUM_QUEUES*WINDOW_DEPTH+INFLIGHT_ENTRIES;
var n: 0..NUM_QUEUES*WINDOW_DEPTH+INFLIGHT_ENTRIES;
begin
  n := 0;
  for q: queue_t do
    for i: position_t do
      if slot_valid(q, i) then
        if window[q].slots[i].bits[k] then
          n := n + 1;
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid & inflight[id].bits[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- rank of the oldest written entries that are not expired, NUM_REQUESTS when there are none
function oldest_fresh(): request_count_t;
var oldest: request_count_t;
begin
  oldest := NUM_REQUESTS;
  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        if !sram[q][i].expired & sram[q][i].rank < oldest then
          oldest := sram[q][i].rank;
        end;
      end;
    end;
    if refill_valid[q] then
      if !refill[q].expired & refill[q].rank < oldest then
        oldest := refill[q].rank;
      end;
    end;
    for i: position_t do
      if slot_valid(q, i) then
        if !window[q].slots[i].entry.expired & window[q].slots[i].entry.rank < oldest then
          oldest := window[q].slots[i].entry.rank;
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid & inflight[id].behind_at_check then
      if !inflight[id].entry.expired & inflight[id].entry.rank < oldest then
        oldest := inflight[id].entry.rank;
      end;
    end;
  end;
  return oldest;
end;

function drained(): boolean;
begin
  for q: queue_t do
    if ingress[q] | sram_count[q] != 0 | refill_valid[q] | window[q].count != 0 then
      return false;
    end;
  end;
  return inflight_count() = 0;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s.entry;
  s.fresh := false;
  s.unsettled := false;
  s.behind_at_check := false;
  s.stale := false;
  for k: tracker_t do
    s.holds[k] := false;
    s.bits[k] := false;
  end;
end;

procedure clear_inflight(id: id_t);
begin
  inflight[id].valid := false;
  undefine inflight[id].queue;
  undefine inflight[id].entry;
  inflight[id].behind_at_check := false;
  inflight[id].stale := false;
  for k: tracker_t do
    inflight[id].bits[k] := false;
  end;
end;

-- the slot at position i leaves its window, and the younger ones move up
procedure remove_slot(q: queue_t; i: position_t);
begin
  for j: position_t do
    if j >= i & j + 1 < window[q].count then
      window[q].slots[j] := window[q].slots[j + 1];
    end;
  end;
  window[q].count := window[q].count - 1;
  clear_slot(window[q].slots[window[q].count]);
end;

-- the entries of one rank expire, or with rank NUM_REQUESTS every entry is fresh again
procedure set_expiry(var e: entry_t; rank: request_count_t);
begin
  if rank = NUM_REQUESTS then
    e.expired := false;
  elsif e.rank = rank then
    e.expired := true;
  end;
end;

procedure expire_rank(rank: request_count_t);
begin
  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        set_expiry(sram[q][i], rank);
      end;
    end;
    if refill_valid[q] then
      set_expiry(refill[q], rank);
    end;
    for i: position_t do
      if slot_valid(q, i) then
        set_expiry(window[q].slots[i].entry, rank);
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid & inflight[id].behind_at_check then
      set_expiry(inflight[id].entry, rank);
    end;
  end;
end;

procedure note_kind(e: entry_t; q: queue_t; only_expired: boolean;
                    var reads: array[queue_t] of array[address_t] of boolean;
                    var writes: array[queue_t] of array[address_t] of boolean);
begin
  if e.expired | !only_expired then
    if e.write then
      writes[q][e.address] := true;
    else
      reads[q][e.address] := true;
    end;
  end;
end;

-- a read and a write of other queues to one address, both expired if only_expired
function read_write_pair(only_expired: boolean): boolean;
var reads: array[queue_t] of array[address_t] of boolean;
var writes: array[queue_t] of array[address_t] of boolean;
begin
  for q: queue_t do
    for a: address_t do
      reads[q][a] := false;
      writes[q][a] := false;
    end;
  end;
  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        note_kind(sram[q][i], q, only_expired, reads, writes);
      end;
    end;
    if refill_valid[q] then
      note_kind(refill[q], q, only_expired, reads, writes);
    end;
    for i: position_t do
      if slot_valid(q, i) then
        note_kind(window[q].slots[i].entry, q, only_expired, reads, writes);
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid & inflight[id].behind_at_check then
      note_kind(inflight[id].entry, inflight[id].queue, only_expired, reads, writes);
    end;
  end;
  return exists q: queue_t do exists p: queue_t do exists a: address_t do
    q != p & reads[q][a] & writes[p][a]
  end end end;
end;

-- Expiry shows only where an expired read and an expired write of other queues to one address
-- meet, since an expired entry comes before a fresh one just as in arrival order. So expiry goes
-- on until such a pair is expired, and while there is none every entry is kept fresh. A read in
-- flight that was not behind at its check is left out, since a write follows it whether or not
-- both are expired. This merges states that no order decision can tell apart.
procedure update_expiry(more: boolean);
begin
  if more & oldest_fresh() != NUM_REQUESTS then
    expire_rank(oldest_fresh());
    while !read_write_pair(true) & oldest_fresh() != NUM_REQUESTS do
      expire_rank(oldest_fresh());
    end;
  end;
  if !read_write_pair(true) then
    expire_rank(NUM_REQUESTS);
  end;
end;

-- ranks in use, for renumbering
procedure note_rank(e: entry_t; var used: array[rank_t] of boolean);
begin
  used[e.rank] := true;
end;

procedure renumber(var e: entry_t; new_rank: array[rank_t] of rank_t);
begin
  e.rank := new_rank[e.rank];
end;

-- Only the order of ranks matters, so the live ones are renumbered from 0 to merge states that
-- differ only in the gaps left by entries that have gone.
procedure compact_ranks();
var used: array[rank_t] of boolean;
var new_rank: array[rank_t] of rank_t;
var n: request_count_t;
begin
  for v: rank_t do
    used[v] := false;
    new_rank[v] := 0;
  end;
  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        note_rank(sram[q][i], used);
      end;
    end;
    if refill_valid[q] then
      note_rank(refill[q], used);
    end;
    for i: position_t do
      if slot_valid(q, i) then
        note_rank(window[q].slots[i].entry, used);
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid then
      note_rank(inflight[id].entry, used);
    end;
  end;

  n := 0;
  for v: rank_t do
    if used[v] then
      new_rank[v] := n;
      n := n + 1;
    end;
  end;

  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        renumber(sram[q][i], new_rank);
      end;
    end;
    if refill_valid[q] then
      renumber(refill[q], new_rank);
    end;
    for i: position_t do
      if slot_valid(q, i) then
        renumber(window[q].slots[i].entry, new_rank);
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid then
      renumber(inflight[id].entry, new_rank);
    end;
  end;
end;

-- the rank after every live one
function next_rank(): request_count_t;
var n: request_count_t;
begin
  n := 0;
  for q: queue_t do
    for i: sram_index_t do
      if i < sram_count[q] then
        if sram[q][i].rank >= n then
          n := sram[q][i].rank + 1;
        end;
      end;
    end;
    if refill_valid[q] then
      if refill[q].rank >= n then
        n := refill[q].rank + 1;
      end;
    end;
    for i: position_t do
      if slot_valid(q, i) then
        if window[q].slots[i].entry.rank >= n then
          n := window[q].slots[i].entry.rank + 1;
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid then
      if inflight[id].entry.rank >= n then
        n := inflight[id].entry.rank + 1;
      end;
    end;
  end;
  return n;
end;

-- ordering rules, asserted when the arbiter grants position i of queue q
procedure check_order(q: queue_t; i: position_t);
var e: entry_t;
var r: entry_t;
begin
  e := slot_entry(q, i);
  assert !behind_at(q, i, e.address) "same-queue order";
  if e.write then
    for p: queue_t do
      for j: position_t do
        if p != q & slot_valid(p, j) then
          r := slot_entry(p, j);
          if !r.write & r.address = e.address & !window[p].slots[j].fresh then
            assert !must_follow_read(q, e, p, r, window[p].slots[j].behind_at_check, behind_at(p, j, r.address), false)
              "write granted while an older read is in a window";
          end;
        end;
      end;
    end;
    for id: id_t do
      if inflight[id].valid then
        if inflight[id].entry.address = e.address then
          assert !must_follow_read(q, e, inflight[id].queue, inflight[id].entry, inflight[id].behind_at_check, false, true)
            "write granted while an older read is in flight";
        end;
      end;
    end;
  end;
end;

-- the address now holds the data of a write of queue q; a read whose check came in this cycle
-- may see it
procedure note_write_data(q: queue_t; w: entry_t);
var r: entry_t;
begin
  for p: queue_t do
    for j: position_t do
      if slot_valid(p, j) then
        r := slot_entry(p, j);
        if !r.write & r.address = w.address then
          window[p].slots[j].stale := !window[p].slots[j].fresh &
            must_follow_read(q, w, p, r, window[p].slots[j].behind_at_check, behind_at(p, j, r.address), false);
        end;
      end;
    end;
  end;
  for id: id_t do
    if inflight[id].valid then
      if inflight[id].entry.address = w.address then
        inflight[id].stale := must_follow_read(q, w, inflight[id].queue, inflight[id].entry, inflight[id].behind_at_check, false, true);
      end;
    end;
  end;
end;

startstate
begin
  arrivals := 0;
  for q: queue_t do
    ingress[q] := false;
    undefine ingress_entry[q];
    for i: sram_index_t do
      undefine sram[q][i];
    end;
    sram_count[q] := 0;
    refill_valid[q] := false;
    undefine refill[q];
    window[q].count := 0;
    for i: position_t do
      clear_slot(window[q].slots[i]);
    end;
    window[q].recheck_first := false;
    window[q].rotation := 0;
    candidate[q].valid := false;
    undefine candidate[q].position;
  end;
  for id: id_t do
    clear_inflight(id);
  end;
end;

-- Requests of one cycle, from any ports, before the cycle's edge. Those of one cycle share a
-- rank. The first of a round goes to address 0.
ruleset q: queue_t; is_write: boolean; a: address_t do
  rule "accept"
    !ingress[q] & arrivals < NUM_REQUESTS & sram_count[q] < SRAM_DEPTH & (arrivals = 0 -> a = 0)
  ==>
  begin
    ingress[q] := true;
    ingress_entry[q].write := is_write;
    ingress_entry[q].address := a;
    ingress_entry[q].rank := next_rank();
    ingress_entry[q].expired := false;
    for p: queue_t do
      if p != q & ingress[p] then
        ingress_entry[q].rank := ingress_entry[p].rank;
      end;
    end;
    arrivals := arrivals + 1;
  end;
end;

-- One clk_arb cycle. The choices are the inputs: the arbiter's pick (the bank states and the round
-- robin are left free), one read-done, which queue loses a check port when three ask, and whether
-- the oldest fresh stamps expire.
ruleset pick: queue_or_none_t; retiring: id_or_none_t; skipped: queue_or_none_t; expire: boolean do
  rule "cycle"
    (retiring = INFLIGHT_ENTRIES | inflight[retiring].valid) &
    (pick = NUM_QUEUES |
     (candidate[pick].valid &
      (window[pick].slots[candidate[pick].position].entry.write | inflight_count() < INFLIGHT_ENTRIES))) &
    (skipped = NUM_QUEUES ? requesting_count() <= 2 : (requesting_count() = 3 & wants_port(skipped))) &
    (expire -> (oldest_fresh() != NUM_REQUESTS & read_write_pair(false)))
  ==>
  var ports: array[port_t] of port_state_t;
  var used: port_t;
  var taken: array[tracker_t] of boolean;
  var found: boolean;
  var port: port_state_t;
  var e: entry_t;
  var limit: slot_count_t;
  var next_candidate: array[queue_t] of candidate_t;
  var new_bits: array[queue_t] of array[position_t] of array[tracker_t] of boolean;
  var new_holds: array[queue_t] of array[position_t] of array[tracker_t] of boolean;
  var new_inflight_bits: array[id_t] of array[tracker_t] of boolean;
  var marked: array[queue_t] of array[position_t] of boolean;
  var settling: array[queue_t] of array[position_t] of boolean;
  var entering: array[queue_t] of boolean;
  var entering_unsettled: array[queue_t] of boolean;
  var entering_tracker: array[queue_t] of tracker_or_none_t;
  var entering_behind: array[queue_t] of boolean;
  var both_wanted: array[queue_t] of boolean;
  var granted: position_t;
  var s: slot_t;
  var queue: queue_t;
  var tracker: tracker_t;
  begin
    -- A queue takes one port, for its refill or a recheck by turns. Port 0 goes to the
    -- lower-numbered queue.
    used := 0;
    for p: port_t do
      ports[p].valid := false;
      undefine ports[p].queue;
      ports[p].recheck := false;
      undefine ports[p].position;
      ports[p].needs_tracker := false;
      ports[p].tracker := NUM_TRACKERS;
      ports[p].crossed := false;
    end;
    for q: queue_t do
      both_wanted[q] := wants_refill_check(q) & has_unsettled(q);
      if wants_port(q) & q != skipped then
        ports[used].valid := true;
        ports[used].queue := q;
        ports[used].recheck := !wants_refill_check(q) | (both_wanted[q] & window[q].recheck_first);
        if ports[used].recheck then
          ports[used].position := recheck_position(q);
        end;
        if used = 0 then
          used := 1;
        end;
      end;
    end;

    -- compares, all against the state at the start of the cycle
    for p: port_t do
      if ports[p].valid then
        queue := ports[p].queue;
        if ports[p].recheck then
          e := slot_entry(queue, ports[p].position);
          ports[p].needs_tracker := must_follow(queue, e, ports[p].position);
        else
          e := refill[queue];
          if e.write then
            for o: port_t do
              if o != p & ports[o].valid & !ports[o].recheck then
                if !refill[ports[o].queue].write & refill[ports[o].queue].address = e.address then
                  ports[p].crossed := true;
                end;
              end;
            end;
            ports[p].needs_tracker := !ports[p].crossed & must_follow(queue, e, WINDOW_DEPTH);
          else
            ports[p].needs_tracker := must_hold(queue, e);
          end;
        end;
      end;
    end;

    -- port 0 takes the lowest free tracker and port 1 the highest
    for k: tracker_t do
      taken[k] := false;
    end;
    for p: port_t do
      if ports[p].needs_tracker then
        found := false;
        for j: tracker_t do
          tracker := (p = 0) ? j : NUM_TRACKERS - 1 - j;
          if !found & !tracker_busy(tracker) & !taken[tracker] then
            ports[p].tracker := tracker;
            taken[tracker] := true;
            found := true;
          end;
        end;
      end;
    end;

    -- marks of this cycle's checks, in the slots and in-flight reads from the next cycle
    for q: queue_t do
      entering[q] := false;
      entering_unsettled[q] := false;
      entering_tracker[q] := NUM_TRACKERS;
      entering_behind[q] := false;
      for i: position_t do
        marked[q][i] := false;
        settling[q][i] := false;
        for k: tracker_t do
          new_bits[q][i][k] := false;
          new_holds[q][i][k] := false;
        end;
      end;
    end;
    for id: id_t do
      for k: tracker_t do
        new_inflight_bits[id][k] := false;
      end;
    end;

    for p: port_t do
      port := ports[p];
      if port.valid then
        queue := port.queue;
        if port.recheck then
          e := slot_entry(queue, port.position);
          limit := port.position;
        else
          e := refill[queue];
          limit := WINDOW_DEPTH;
        end;
        if e.write then
          if port.needs_tracker & port.tracker != NUM_TRACKERS then
            tracker := port.tracker;
            for r: queue_t do
              for i: position_t do
                if follows_slot(queue, e, limit, r, i) then
                  new_bits[r][i][tracker] := true;
                end;
              end;
            end;
            for id: id_t do
              if follows_inflight(e, id) then
                new_inflight_bits[id][tracker] := true;
              end;
            end;
          end;
          if port.recheck then
            if port.needs_tracker & port.tracker != NUM_TRACKERS then
              new_holds[queue][port.position][port.tracker] := true;
              settling[queue][port.position] := true;
            elsif !port.needs_tracker then
              settling[queue][port.position] := true;
            end;
          elsif !(FAULT_WRITE_WAITS = 1 & port.needs_tracker & port.tracker = NUM_TRACKERS) then
            entering[queue] := true;
            entering_tracker[queue] := port.tracker;
            entering_unsettled[queue] := port.crossed | (port.needs_tracker & port.tracker = NUM_TRACKERS);
          end;
        else
          entering[queue] := true;
          entering_behind[queue] := behind_at(queue, WINDOW_DEPTH, e.address);
          if port.needs_tracker then
            entering_tracker[queue] := port.tracker;
            for r: queue_t do
              for i: position_t do
                if holds_slot(queue, e, r, i) then
                  if port.tracker != NUM_TRACKERS then
                    new_holds[r][i][port.tracker] := true;
                  elsif FAULT_HOLD_NOTHING = 0 then
                    marked[r][i] := true;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- candidates for the next cycle, from the slots of this one
    for q: queue_t do
      granted := 0;
      if q = pick then
        granted := candidate[q].position;
      end;
      next_candidate[q] := best_slot(q, granted, q = pick);
    end;

    -- order checks, against the state at the start of the cycle
    if pick != NUM_QUEUES then
      granted := candidate[pick].position;
      check_order(pick, granted);
      if window[pick].slots[granted].entry.write then
        note_write_data(pick, window[pick].slots[granted].entry);
      end;
    end;

    -- marks land
    for q: queue_t do
      for i: position_t do
        if slot_valid(q, i) then
          for k: tracker_t do
            window[q].slots[i].bits[k] := window[q].slots[i].bits[k] | new_bits[q][i][k];
            window[q].slots[i].holds[k] := window[q].slots[i].holds[k] | new_holds[q][i][k];
          end;
          if settling[q][i] & (!marked[q][i] | FAULT_SETTLE_WINS = 1) then
            window[q].slots[i].unsettled := false;
          elsif marked[q][i] then
            window[q].slots[i].unsettled := true;
          end;
          window[q].slots[i].fresh := false;
        end;
      end;
    end;
    for id: id_t do
      if inflight[id].valid then
        for k: tracker_t do
          inflight[id].bits[k] := inflight[id].bits[k] | new_inflight_bits[id][k];
        end;
      end;
    end;

    -- read-done
    if retiring != INFLIGHT_ENTRIES then
      assert !inflight[retiring].stale "read returns the data of a write that must come after it";
      clear_inflight(retiring);
    end;

    -- a granted write leaves, a granted read takes a free read id
    if pick != NUM_QUEUES then
      granted := candidate[pick].position;
      s := window[pick].slots[granted];
      if !s.entry.write then
        found := false;
        for j: id_t do
          if !found & !inflight[j].valid then
            inflight[j].valid := true;
            inflight[j].queue := pick;
            inflight[j].entry := s.entry;
            inflight[j].entry.expired := s.entry.expired & s.behind_at_check;
            inflight[j].bits := s.bits;
            inflight[j].behind_at_check := s.behind_at_check;
            inflight[j].stale := s.stale;
            found := true;
          end;
        end;
        assert found "read granted with no free read id";
      end;
      remove_slot(pick, granted);
      if next_candidate[pick].valid & next_candidate[pick].position > granted then
        next_candidate[pick].position := next_candidate[pick].position - 1;
      end;
    end;

    -- checked refills enter their windows
    for q: queue_t do
      if entering[q] then
        e := refill[q];
        s := window[q].slots[window[q].count];
        s.entry := e;
        s.fresh := true;
        s.unsettled := entering_unsettled[q];
        s.behind_at_check := entering_behind[q];
        s.stale := false;
        if entering_tracker[q] != NUM_TRACKERS then
          if e.write then
            s.holds[entering_tracker[q]] := true;
          else
            s.bits[entering_tracker[q]] := true;
          end;
        end;
        window[q].slots[window[q].count] := s;
        window[q].count := window[q].count + 1;
        refill_valid[q] := false;
        undefine refill[q];
      end;
    end;

    -- turns of the recheck, kept only while they can matter
    for p: port_t do
      if ports[p].valid then
        queue := ports[p].queue;
        if both_wanted[queue] then
          window[queue].recheck_first := !ports[p].recheck;
        end;
        if ports[p].recheck then
          window[queue].rotation := (ports[p].position + 1) % WINDOW_DEPTH;
        end;
      end;
    end;
    for q: queue_t do
      if !both_wanted[q] then
        window[q].recheck_first := false;
      end;
      if unsettled_count(q) < 2 then
        window[q].rotation := 0;
      end;
    end;

    -- SRAM head into an empty refill register, arrivals into the SRAM
    for q: queue_t do
      if !refill_valid[q] & sram_count[q] > 0 then
        refill_valid[q] := true;
        refill[q] := sram[q][0];
        for i: sram_index_t do
          if i + 1 < sram_count[q] then
            sram[q][i] := sram[q][i + 1];
          end;
        end;
        sram_count[q] := sram_count[q] - 1;
        undefine sram[q][sram_count[q]];
      end;
      if ingress[q] then
        sram[q][sram_count[q]] := ingress_entry[q];
        sram_count[q] := sram_count[q] + 1;
        ingress[q] := false;
        undefine ingress_entry[q];
      end;
    end;

    candidate := next_candidate;

    -- expiry, after the moves of the cycle
    update_expiry(expire);

    compact_ranks();

    -- a new round once everything has drained
    if arrivals = NUM_REQUESTS & drained() then
      arrivals := 0;
    end;
  end;
end;

invariant "read ids"
  inflight_count() <= INFLIGHT_ENTRIES;

invariant "tracker bits on reads, holds and unsettled marks on writes"
  forall q: queue_t do forall i: position_t do
    i < window[q].count ->
      ((window[q].slots[i].unsettled -> window[q].slots[i].entry.write) &
       forall k: tracker_t do
         (window[q].slots[i].bits[k] -> !window[q].slots[i].entry.write) &
         (window[q].slots[i].holds[k] -> window[q].slots[i].entry.write)
       end)
  end end;

invariant "a tracker joins entries of one address"
  forall k: tracker_t do forall a: address_t do
    tracker_seen(k, a) -> !tracker_seen(k, 1 - a)
  end end;

invariant "a tracker joins one write to reads or one read to writes"
  forall k: tracker_t do holders(k) < 2 | carriers(k) < 2 end;

liveness "everything drains"
  drained();
