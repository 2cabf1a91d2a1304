-- Check pipeline, cycle by cycle: three queues to one address on one channel

-- Left out: other addresses and the hash (every entry collides), the bank states, levels and
-- round robin (the arbiter's pick is free), aging, credits, the SRAM read stage and the read-done
-- latency (any read in flight may retire in any cycle). The counter pauses while any entry is a
-- quarter of the stamp range old, and an epoch may end at any step of the counter.
const
  NUM_QUEUES: 3;
  WINDOW_DEPTH: 2;
  SRAM_DEPTH: 2;
  NUM_TRACKERS: 2;
  INFLIGHT_ENTRIES: 2;
  NUM_REQUESTS: 4;
  STAMP_RANGE: 8;
  STAMP_QUARTER: 2;

  -- design choices, each 1 as designed (fault probes set one to 0)
  READ_HOLD: 1;
  EQUAL_EPOCH_HELD: 1;
  OWN_QUEUE_WAIT: 1;
  FREE_AFTER_CARRIERS: 1;

  -- 0: a tracker is free once no write holds it and no read carries it; 1: as the check unit's
  -- taken bit, which the first granted write that holds the tracker clears
  TAKEN_BIT_RELEASE: 0;

  -- 0: a read granted in the previous cycle has left its window; 1: as the check unit, whose
  -- compares still see it in its slot, and whose wait set by the check outlasts that grant
  OWN_SEES_LEAVING_READ: 0;

type
  queue_t: 0..NUM_QUEUES-1;
  queue_or_none_t: 0..NUM_QUEUES;
  slot_t: 0..WINDOW_DEPTH-1;
  sram_index_t: 0..SRAM_DEPTH-1;
  sram_count_t: 0..SRAM_DEPTH;
  tracker_t: 0..NUM_TRACKERS-1;
  id_t: 0..INFLIGHT_ENTRIES-1;
  id_or_none_t: 0..INFLIGHT_ENTRIES;
  request_count_t: 0..NUM_REQUESTS;
  batch_t: 0..NUM_REQUESTS-1;
  stamp_t: 0..STAMP_RANGE-1;

  -- An entry keeps its stamp and epoch as ages, the counter minus the stamp and the epoch count
  -- minus the entry's epoch, modulo the range. The compares are the same, and the model does not
  -- carry the counter's absolute value.
  entry_t: record
    write: boolean;
    age: stamp_t;
    epoch_age: stamp_t;
    -- arrival cycle among this round's arrivals, for the order checks only
    batch: batch_t;
  end;

  -- WaitGranted: the queue was granted, and the check port is chosen in the next cycle
  wait_t: enum { Ready, WaitPop, WaitTracker, WaitGrant, WaitGranted };

  refill_t: record
    valid: boolean;
    entry: entry_t;
    wait: wait_t;
    pop_mask: array[queue_t] of boolean;
  end;

  -- A read carries tracker bits, and a write waits on the trackers in its holds. A slot is fresh
  -- in the cycle after its check.
  window_slot_t: record
    valid: boolean;
    granted: boolean;
    fresh: boolean;
    entry: entry_t;
    mask: array[slot_t] of boolean;
    holds: array[tracker_t] of boolean;
    bits: array[tracker_t] of boolean;
  end;

  candidate_t: record
    valid: boolean;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    write: boolean;
  end;

  inflight_t: record
    valid: boolean;
    bits: array[tracker_t] of boolean;
    entry: entry_t;
  end;

  outcome_t: enum { NotChecked, Admit, AdmitTracked, BlockPop, BlockTracker, BlockOwn };

var
  arrivals: request_count_t;
  batch: request_count_t;

  -- requests accepted at the ports, written into the SRAM at the end of this cycle
  ingress: array[queue_t] of boolean;
  ingress_write: array[queue_t] of boolean;

  sram: array[queue_t] of array[sram_index_t] of entry_t;
  sram_count: array[queue_t] of sram_count_t;
  refill: array[queue_t] of refill_t;
  window: array[queue_t] of array[slot_t] of window_slot_t;
  candidate: array[queue_t] of candidate_t;
  grant: grant_t;
  inflight: array[id_t] of inflight_t;
  taken_bit: array[tracker_t] of boolean;

-- stamps compare modulo their range
function stamp_older(a: entry_t; b: entry_t): boolean;
var difference: 0..STAMP_RANGE-1;
begin
  if a.age = b.age then
    return !a.write & b.write;
  end;
  difference := (a.age + STAMP_RANGE - b.age) % STAMP_RANGE;
  return difference < STAMP_RANGE / 2;
end;

-- writes in other queues' windows that a read checked now holds: its own epoch and later
function holds_write(read: entry_t; slot: window_slot_t): boolean;
var difference: 0..STAMP_RANGE-1;
begin
  if READ_HOLD = 0 | !slot.valid | slot.granted | !slot.entry.write then
    return false;
  end;
  difference := (read.epoch_age + STAMP_RANGE - slot.entry.epoch_age) % STAMP_RANGE;
  return difference < STAMP_RANGE / 2 & (EQUAL_EPOCH_HELD = 1 | difference != 0);
end;

-- an older entry of the read's own queue in its window
function own_in_window(q: queue_t): boolean;
begin
  if OWN_QUEUE_WAIT = 0 then
    return false;
  end;
  for s: slot_t do
    if window[q][s].valid & (!window[q][s].granted | (OWN_SEES_LEAVING_READ = 1 & !window[q][s].entry.write)) then
      return true;
    end;
  end;
  return false;
end;

-- the true order, from arrival cycles
function arrived_before(a: entry_t; b: entry_t): boolean;
begin
  return a.batch < b.batch | (a.batch = b.batch & !a.write & b.write);
end;

function inflight_count(retiring: id_or_none_t): 0..INFLIGHT_ENTRIES;
var n: 0..INFLIGHT_ENTRIES;
begin
  n := 0;
  for i: id_t do
    if inflight[i].valid & i != retiring then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slot(q: queue_t): boolean;
begin
  for s: slot_t do
    if !window[q][s].valid then
      return true;
    end;
  end;
  return false;
end;

-- A tracker is busy while a write in a window holds it or a read in a window or in flight
-- carries it.
function tracker_busy(k: tracker_t): boolean;
begin
  if TAKEN_BIT_RELEASE = 1 & taken_bit[k] then
    return true;
  end;
  for q: queue_t do
    for s: slot_t do
      if window[q][s].valid & !window[q][s].granted then
        if (FREE_AFTER_CARRIERS = 1 & window[q][s].bits[k]) | (TAKEN_BIT_RELEASE = 0 & window[q][s].holds[k]) then
          return true;
        end;
      end;
    end;
  end;
  for i: id_t do
    if FREE_AFTER_CARRIERS = 1 & inflight[i].valid & inflight[i].bits[k] then
      return true;
    end;
  end;
  return false;
end;

function tracker_free(): boolean;
begin
  for k: tracker_t do
    if !tracker_busy(k) then
      return true;
    end;
  end;
  return false;
end;

function wants_check(q: queue_t): boolean;
begin
  return refill[q].valid & free_slot(q) &
         (refill[q].wait = Ready | (refill[q].wait = WaitTracker & tracker_free()));
end;

function requesting_count(): 0..NUM_QUEUES;
var n: 0..NUM_QUEUES;
begin
  n := 0;
  for q: queue_t do
    if wants_check(q) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the check port outcome for queue q, against the state of this cycle
function check(q: queue_t; retiring: id_or_none_t): outcome_t;
var e: entry_t;
var counted: boolean;
begin
  e := refill[q].entry;
  if e.write then
    for p: queue_t do
      if p != q & refill[p].valid then
        if !refill[p].entry.write & stamp_older(refill[p].entry, e) then
          return BlockPop;
        end;
      end;
    end;
    counted := false;
    for p: queue_t do
      for s: slot_t do
        if window[p][s].valid & !window[p][s].granted & !window[p][s].entry.write then
          counted := true;
        end;
      end;
    end;
    for i: id_t do
      if inflight[i].valid & i != retiring then
        counted := true;
      end;
    end;
  else
    counted := false;
    for p: queue_t do
      for s: slot_t do
        if p != q & holds_write(e, window[p][s]) then
          counted := true;
        end;
      end;
    end;
    if counted & own_in_window(q) then
      return BlockOwn;
    end;
  end;
  if !counted then
    return Admit;
  end;
  if tracker_free() then
    return AdmitTracked;
  end;
  return BlockTracker;
end;

-- the oldest slot of a window, when nothing holds it back
function best_slot(q: queue_t; retiring: id_or_none_t): candidate_t;
var result: candidate_t;
var blocked: boolean;
begin
  result.valid := false;
  undefine result.slot;
  for s: slot_t do
    if window[q][s].valid & !window[q][s].granted then
      blocked := false;
      for j: slot_t do
        if window[q][s].mask[j] then
          blocked := true;
        end;
      end;
      for k: tracker_t do
        if window[q][s].holds[k] then
          for p: queue_t do
            for r: slot_t do
              if window[p][r].valid & !window[p][r].granted & window[p][r].bits[k] then
                blocked := true;
              end;
            end;
          end;
          for i: id_t do
            if inflight[i].valid & i != retiring & inflight[i].bits[k] then
              blocked := true;
            end;
          end;
        end;
      end;
      if !window[q][s].entry.write & inflight_count(retiring) >= INFLIGHT_ENTRIES then
        blocked := true;
      end;
      if !blocked then
        result.valid := true;
        result.slot := s;
      end;
    end;
  end;
  return result;
end;

-- The counter stops while any entry is a quarter of the range old.
function stamp_paused(): boolean;
begin
  for q: queue_t do
    if refill[q].valid & refill[q].entry.age >= STAMP_QUARTER then
      return true;
    end;
    for s: slot_t do
      if window[q][s].valid & window[q][s].entry.age >= STAMP_QUARTER then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for q: queue_t do
    if ingress[q] | sram_count[q] != 0 | refill[q].valid then
      return false;
    end;
    for s: slot_t do
      if window[q][s].valid then
        return false;
      end;
    end;
  end;
  for i: id_t do
    if inflight[i].valid then
      return false;
    end;
  end;
  return !grant.valid;
end;

procedure clear_refill(q: queue_t);
begin
  refill[q].valid := false;
  undefine refill[q].entry;
  refill[q].wait := Ready;
  for p: queue_t do
    refill[q].pop_mask[p] := false;
  end;
end;

procedure clear_slot(q: queue_t; s: slot_t);
begin
  window[q][s].valid := false;
  window[q][s].granted := false;
  window[q][s].fresh := false;
  undefine window[q][s].entry;
  for j: slot_t do
    window[q][s].mask[j] := false;
  end;
  for k: tracker_t do
    window[q][s].holds[k] := false;
    window[q][s].bits[k] := false;
  end;
end;

procedure clear_inflight(i: id_t);
begin
  inflight[i].valid := false;
  undefine inflight[i].entry;
  for k: tracker_t do
    inflight[i].bits[k] := false;
  end;
end;

-- ordering rules, asserted when the arbiter grants slot s of queue q
procedure check_order(q: queue_t; s: slot_t; retiring: id_or_none_t);
var e: entry_t;
begin
  e := window[q][s].entry;
  for j: slot_t do
    if j != s & window[q][j].valid & !window[q][j].granted then
      assert !arrived_before(window[q][j].entry, e) "same-queue order";
    end;
  end;
  if refill[q].valid then
    assert !arrived_before(refill[q].entry, e) "same-queue order";
  end;
  -- A read in the cycle after its check may still be passed.
  if e.write then
    for p: queue_t do
      for r: slot_t do
        if window[p][r].valid & !window[p][r].granted & !window[p][r].fresh & !window[p][r].entry.write then
          assert !arrived_before(window[p][r].entry, e)
            "write granted while an older read is in a window";
        end;
      end;
    end;
    for i: id_t do
      if inflight[i].valid & i != retiring then
        assert !arrived_before(inflight[i].entry, e)
          "write granted while an older read is in flight";
      end;
    end;
  end;
end;

startstate
begin
  arrivals := 0;
  batch := 0;
  for q: queue_t do
    ingress[q] := false;
    undefine ingress_write[q];
    for i: sram_index_t do
      undefine sram[q][i];
    end;
    sram_count[q] := 0;
    clear_refill(q);
    for s: slot_t do
      clear_slot(q, s);
    end;
    candidate[q].valid := false;
    undefine candidate[q].slot;
  end;
  grant.valid := false;
  undefine grant.queue;
  undefine grant.slot;
  undefine grant.write;
  for i: id_t do
    clear_inflight(i);
  end;
  for k: tracker_t do
    taken_bit[k] := false;
  end;
end;

-- requests of one cycle, from any ports, before the cycle's edge
ruleset q: queue_t; is_write: boolean do
  rule "accept"
    !ingress[q] & arrivals < NUM_REQUESTS & sram_count[q] < SRAM_DEPTH
  ==>
  begin
    ingress[q] := true;
    ingress_write[q] := is_write;
    arrivals := arrivals + 1;
  end;
end;

-- One clk_arb cycle. The choices are the inputs: the arbiter's pick (the bank states and the round
-- robin are left free), one read-done, which refill loses a check port when three ask, and whether
-- a step of the counter ends an epoch.
ruleset pick: queue_or_none_t; retiring: id_or_none_t; skipped: queue_or_none_t; new_epoch: boolean do
  rule "cycle"
    -- a read-done only for a read in flight
    (retiring = INFLIGHT_ENTRIES | inflight[retiring].valid) &
    -- the arbiter picks an unmasked candidate, a read only with a free read id
    (pick = NUM_QUEUES |
     (candidate[pick].valid & !(grant.valid & grant.queue = pick) &
      (window[pick][candidate[pick].slot].entry.write | inflight_count(retiring) < INFLIGHT_ENTRIES))) &
    -- a refill loses a check port only when three ask
    (skipped = NUM_QUEUES ? requesting_count() <= 2 : (requesting_count() = 3 & wants_check(skipped))) &
    -- an epoch ends only on a step of the counter
    (new_epoch -> !stamp_paused())
  ==>
  var outcome: array[queue_t] of outcome_t;
  var next_candidate: array[queue_t] of candidate_t;
  var popped: array[queue_t] of boolean;
  var new_bits: array[queue_t] of array[slot_t] of array[tracker_t] of boolean;
  var new_holds: array[queue_t] of array[slot_t] of array[tracker_t] of boolean;
  var taken_now: array[tracker_t] of boolean;
  var new_inflight_bits: array[id_t] of array[tracker_t] of boolean;
  var any_arrival: boolean;
  var taken: boolean;
  var k: tracker_t;
  var assigned: array[queue_t] of tracker_t;
  var free: slot_t;
  var found: boolean;
  var paused: boolean;
  var old_grant: grant_t;
  var e: entry_t;
  begin
    any_arrival := false;
    for q: queue_t do
      undefine assigned[q];
    end;

    paused := stamp_paused();

    -- check ports, all against the state of this cycle
    for q: queue_t do
      if wants_check(q) & q != skipped then
        outcome[q] := check(q, retiring);
      else
        outcome[q] := NotChecked;
      end;
      popped[q] := false;
      for s: slot_t do
        for j: tracker_t do
          new_bits[q][s][j] := false;
          new_holds[q][s][j] := false;
        end;
      end;
    end;
    for j: tracker_t do
      taken_now[j] := false;
    end;
    for i: id_t do
      for j: tracker_t do
        new_inflight_bits[i][j] := false;
      end;
    end;

    -- trackers go to the checked entries in port order
    for q: queue_t do
      if outcome[q] = AdmitTracked then
        found := false;
        for j: tracker_t do
          if !found & !tracker_busy(j) & !taken_now[j] then
            k := j;
            found := true;
          end;
        end;
        if found then
          taken_now[k] := true;
          assigned[q] := k;
          e := refill[q].entry;
          if e.write then
            for p: queue_t do
              for s: slot_t do
                if window[p][s].valid & !window[p][s].granted & !window[p][s].entry.write then
                  new_bits[p][s][k] := true;
                end;
              end;
            end;
            for i: id_t do
              if inflight[i].valid & i != retiring then
                new_inflight_bits[i][k] := true;
              end;
            end;
          else
            for p: queue_t do
              for s: slot_t do
                if p != q & holds_write(e, window[p][s]) then
                  new_holds[p][s][k] := true;
                end;
              end;
            end;
          end;
        else
          outcome[q] := BlockTracker;
        end;
      end;
    end;

    -- candidates for the next cycle, from the slots of this one
    for q: queue_t do
      next_candidate[q] := best_slot(q, retiring);
    end;

    old_grant := grant;

    -- the slot granted last cycle is freed
    if old_grant.valid then
      clear_slot(old_grant.queue, old_grant.slot);
    end;

    -- read-done
    if retiring != INFLIGHT_ENTRIES then
      clear_inflight(retiring);
    end;

    -- tracker bits and holds set by this cycle's checks, seen by the candidates of the next cycle
    for p: queue_t do
      for s: slot_t do
        for j: tracker_t do
          if new_bits[p][s][j] then
            window[p][s].bits[j] := true;
          end;
          if new_holds[p][s][j] then
            window[p][s].holds[j] := true;
          end;
        end;
      end;
    end;
    for i: id_t do
      for j: tracker_t do
        if new_inflight_bits[i][j] then
          inflight[i].bits[j] := true;
        end;
      end;
    end;

    -- arbiter: the grant register, a read id, the tracker of a granted write
    if pick != NUM_QUEUES then
      check_order(pick, candidate[pick].slot, retiring);
      grant.valid := true;
      grant.queue := pick;
      grant.slot := candidate[pick].slot;
      grant.write := window[pick][grant.slot].entry.write;
      window[pick][grant.slot].granted := true;
      for s: slot_t do
        window[pick][s].mask[grant.slot] := false;
      end;
      if grant.write then
        for j: tracker_t do
          if window[pick][grant.slot].holds[j] then
            taken_bit[j] := false;
          end;
        end;
      else
        taken := false;
        for i: id_t do
          if !taken & !inflight[i].valid then
            inflight[i].valid := true;
            inflight[i].entry := window[pick][grant.slot].entry;
            inflight[i].bits := window[pick][grant.slot].bits;
            taken := true;
          end;
        end;
        assert taken "read granted with no free read id";
      end;
    else
      grant.valid := false;
      undefine grant.queue;
      undefine grant.slot;
      undefine grant.write;
    end;

    for q: queue_t do
      for s: slot_t do
        window[q][s].fresh := false;
      end;
    end;

    -- check outcomes: slot entry or a wait in the refill register
    for q: queue_t do
      switch outcome[q]
      case Admit, AdmitTracked:
        found := false;
        for s: slot_t do
          if !found & !window[q][s].valid then
            free := s;
            found := true;
          end;
        end;
        assert found "check granted without a free slot";
        e := refill[q].entry;
        window[q][free].valid := true;
        window[q][free].granted := false;
        window[q][free].fresh := true;
        window[q][free].entry := e;
        if !e.write then
          -- a read's stamp is not compared again
          window[q][free].entry.age := 0;
          window[q][free].entry.epoch_age := 0;
        end;
        for s: slot_t do
          window[q][free].mask[s] := s != free & window[q][s].valid & !window[q][s].granted;
        end;
        if outcome[q] = AdmitTracked then
          taken_bit[assigned[q]] := TAKEN_BIT_RELEASE = 1;
          if e.write then
            window[q][free].holds[assigned[q]] := true;
          else
            window[q][free].bits[assigned[q]] := true;
          end;
        end;
        popped[q] := true;
        clear_refill(q);
      case BlockPop:
        refill[q].wait := WaitPop;
        for p: queue_t do
          if p != q & refill[p].valid then
            if !refill[p].entry.write & stamp_older(refill[p].entry, refill[q].entry) then
              refill[q].pop_mask[p] := true;
            end;
          end;
        end;
      case BlockTracker:
        refill[q].wait := WaitTracker;
      case BlockOwn:
        refill[q].wait := WaitGrant;
      else
      end;
    end;

    -- wakes
    -- A pop in the cycle of the check clears the new mask bit too. Without this the write waits
    -- for a second pop of that refill register, which may never come.
    -- A grant of the queue, seen in the grant register, ends a wait for it, but not a wait that
    -- this cycle's check sets.
    for q: queue_t do
      if refill[q].valid & refill[q].wait = WaitGranted then
        refill[q].wait := Ready;
      end;
      if refill[q].valid & refill[q].wait = WaitGrant & old_grant.valid & old_grant.queue = q then
        if OWN_SEES_LEAVING_READ = 0 | outcome[q] = NotChecked then
          refill[q].wait := WaitGranted;
        end;
      end;
      if refill[q].valid & refill[q].wait = WaitPop then
        for p: queue_t do
          if popped[p] then
            refill[q].pop_mask[p] := false;
          end;
        end;
        if forall p: queue_t do !refill[q].pop_mask[p] end then
          refill[q].wait := Ready;
        end;
      end;
    end;

    -- SRAM head into an empty refill register, arrivals into the SRAM
    for q: queue_t do
      if !refill[q].valid & sram_count[q] > 0 then
        refill[q].valid := true;
        refill[q].entry := sram[q][0];
        refill[q].wait := Ready;
        for i: sram_index_t do
          if i + 1 < sram_count[q] then
            sram[q][i] := sram[q][i + 1];
          end;
        end;
        undefine sram[q][sram_count[q] - 1];
        sram_count[q] := sram_count[q] - 1;
      end;
      if ingress[q] then
        sram[q][sram_count[q]].write := ingress_write[q];
        sram[q][sram_count[q]].age := 0;
        sram[q][sram_count[q]].epoch_age := 0;
        sram[q][sram_count[q]].batch := batch;
        sram_count[q] := sram_count[q] + 1;
        ingress[q] := false;
        undefine ingress_write[q];
        any_arrival := true;
      end;
    end;
    if any_arrival then
      batch := batch + 1;
    end;

    candidate := next_candidate;
    for q: queue_t do
      if candidate[q].valid then
        if !window[q][candidate[q].slot].valid then
          candidate[q].valid := false;
          undefine candidate[q].slot;
        end;
      end;
    end;
    -- the counter advances, so every stamp ages
    if !paused then
      for q: queue_t do
        for i: sram_index_t do
          if i < sram_count[q] then
            sram[q][i].age := (sram[q][i].age + 1) % STAMP_RANGE;
          end;
        end;
        if refill[q].valid then
          refill[q].entry.age := (refill[q].entry.age + 1) % STAMP_RANGE;
        end;
        for s: slot_t do
          if window[q][s].valid & window[q][s].entry.write then
            window[q][s].entry.age := (window[q][s].entry.age + 1) % STAMP_RANGE;
          end;
        end;
      end;
    end;
    if new_epoch then
      for q: queue_t do
        for i: sram_index_t do
          if i < sram_count[q] then
            sram[q][i].epoch_age := (sram[q][i].epoch_age + 1) % STAMP_RANGE;
          end;
        end;
        if refill[q].valid then
          refill[q].entry.epoch_age := (refill[q].entry.epoch_age + 1) % STAMP_RANGE;
        end;
        for s: slot_t do
          if window[q][s].valid & window[q][s].entry.write then
            window[q][s].entry.epoch_age := (window[q][s].entry.epoch_age + 1) % STAMP_RANGE;
          end;
        end;
      end;
    end;

    -- a new round once everything has drained
    if arrivals = NUM_REQUESTS & drained() then
      arrivals := 0;
      batch := 0;
    end;
  end;
end;

invariant "read ids"
  inflight_count(INFLIGHT_ENTRIES) <= INFLIGHT_ENTRIES;

invariant "a waiting refill register holds an entry"
  forall q: queue_t do refill[q].wait != Ready -> refill[q].valid end;

invariant "tracker bits on reads, holds on writes"
  forall q: queue_t do forall s: slot_t do forall k: tracker_t do
    (!window[q][s].bits[k] | (window[q][s].valid & !window[q][s].entry.write)) &
    (!window[q][s].holds[k] | (window[q][s].valid & window[q][s].entry.write))
  end end end;

liveness "everything drains"
  drained();
