-- Ordering protocol of the check unit: two queues, one address, any grant order

-- Left out: cycle timing (the pipeline model has it, with the cycle of a read's hold), stamp wrap,
-- the hash, channels, the bank states and the arbiter's choice (any eligible entry may be granted
-- at any time). Epochs are any coarsening of the stamps: each arrival may start a new one.
const
  NUM_QUEUES: 2;
  NUM_ENTRIES: 4;
  WINDOW_DEPTH: 2;
  NUM_TRACKERS: 2;
  INFLIGHT_ENTRIES: 2;

  -- design choices, each 1 as designed (fault probes set one to 0)
  READ_HOLD: 1;
  EQUAL_EPOCH_HELD: 1;
  OWN_QUEUE_WAIT: 1;
  FREE_AFTER_CARRIERS: 1;

  -- 0: a tracker is free once no write holds it and no read carries it; 1: as the check unit's
  -- taken bit, which the first granted write that holds the tracker clears
  TAKEN_BIT_RELEASE: 0;

type
  queue_t: 0..NUM_QUEUES-1;
  entry_t: 0..NUM_ENTRIES-1;
  count_t: 0..NUM_ENTRIES;
  tracker_t: 0..NUM_TRACKERS-1;

  -- where an entry is
  place_t: enum { Unborn, Sram, Refill, Window, Flight, Gone };

  -- refill register of a queue
  wait_t: enum { Ready, WaitPop, WaitTracker, WaitGrant };

  -- messages in flight: one channel per entry to and from the back-end, one per refill register
  backend_message_t: enum { NoMessage, Command, ReadDone };
  wake_message_t: enum { NoWake, WakePop, WakeTracker, WakeGrant };

var
  born: count_t;
  last_stamp: count_t;
  last_epoch: count_t;

  place: array[entry_t] of place_t;
  owner: array[entry_t] of queue_t;
  write: array[entry_t] of boolean;
  stamp: array[entry_t] of count_t;
  epoch: array[entry_t] of count_t;

  -- own-window mask of a window entry, the trackers a read carries and those a write waits on
  mask: array[entry_t] of array[entry_t] of boolean;
  tracker_bit: array[entry_t] of array[tracker_t] of boolean;
  holds: array[entry_t] of array[tracker_t] of boolean;
  taken: array[tracker_t] of boolean;

  refill_wait: array[queue_t] of wait_t;

  -- who gets a wake message when a refill register pops, a tracker frees or a queue is granted
  wake_on_pop: array[queue_t] of array[queue_t] of boolean;
  wake_on_tracker: array[queue_t] of boolean;
  wake_on_grant: array[queue_t] of boolean;

  backend_channel: array[entry_t] of backend_message_t;
  wake_channel: array[queue_t] of wake_message_t;

-- order of the specification, which is arrival order here: equal stamps put a read first
function older(a: entry_t; b: entry_t): boolean;
begin
  if stamp[a] != stamp[b] then
    return stamp[a] < stamp[b];
  end;
  if owner[a] = owner[b] then
    return a < b;
  end;
  return !write[a] & write[b];
end;

-- reads that a write checked now must follow, whatever their age
function counts_read(x: entry_t): boolean;
begin
  return (place[x] = Window | place[x] = Flight) & !write[x];
end;

-- writes of other queues' windows that a read checked now holds: its own epoch and later
function holds_write(e: entry_t; x: entry_t): boolean;
begin
  return READ_HOLD = 1 & place[x] = Window & write[x] & owner[x] != owner[e] &
         (epoch[x] > epoch[e] | (EQUAL_EPOCH_HELD = 1 & epoch[x] = epoch[e]));
end;

function must_hold(e: entry_t): boolean;
begin
  return exists x: entry_t do holds_write(e, x) end;
end;

-- an older entry of the read's own queue in its window
function own_in_window(e: entry_t): boolean;
begin
  return OWN_QUEUE_WAIT = 1 & exists x: entry_t do place[x] = Window & owner[x] = owner[e] end;
end;

function tracker_free(k: tracker_t): boolean;
begin
  for x: entry_t do
    if FREE_AFTER_CARRIERS = 1 & tracker_bit[x][k] then
      return false;
    end;
    if TAKEN_BIT_RELEASE = 0 & holds[x][k] then
      return false;
    end;
  end;
  return TAKEN_BIT_RELEASE = 0 | !taken[k];
end;

function any_tracker_free(): boolean;
begin
  for k: tracker_t do
    if tracker_free(k) then
      return true;
    end;
  end;
  return false;
end;

function window_count(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if place[e] = Window & owner[e] = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function inflight_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if place[e] = Flight then
      n := n + 1;
    end;
  end;
  return n;
end;

function refill_entry(q: queue_t): count_t;
begin
  for e: entry_t do
    if place[e] = Refill & owner[e] = q then
      return e;
    end;
  end;
  return NUM_ENTRIES;
end;

procedure wake(kind: wake_message_t; q: queue_t);
begin
  if wake_channel[q] != NoWake then
    error "second wake message to one refill register";
  end;
  wake_channel[q] := kind;
end;

procedure tracker_wakes();
begin
  if any_tracker_free() then
    for q: queue_t do
      if wake_on_tracker[q] then
        wake_on_tracker[q] := false;
        wake(WakeTracker, q);
      end;
    end;
  end;
end;

procedure retire_fields(e: entry_t);
begin
  place[e] := Gone;
  undefine owner[e];
  undefine write[e];
  undefine stamp[e];
  undefine epoch[e];
  for x: entry_t do
    mask[e][x] := false;
  end;
  for k: tracker_t do
    tracker_bit[e][k] := false;
    holds[e][k] := false;
  end;
  tracker_wakes();
end;

-- result of one check port, computed from the state before either port acts
type
  outcome_t: enum { Admit, AdmitTracked, BlockPop, BlockTracker, BlockOwn };

function check(e: entry_t): outcome_t;
var counted: boolean;
begin
  counted := false;
  if write[e] then
    for x: entry_t do
      if place[x] = Refill & x != e then
        if !write[x] & older(x, e) then
          return BlockPop;
        end;
      end;
    end;
    for x: entry_t do
      if counts_read(x) then
        counted := true;
      end;
    end;
  else
    counted := must_hold(e);
    if counted & own_in_window(e) then
      return BlockOwn;
    end;
  end;
  if counted then
    if any_tracker_free() then
      return AdmitTracked;
    end;
    return BlockTracker;
  end;
  return Admit;
end;

procedure apply_check(e: entry_t; outcome: outcome_t);
var q: queue_t;
var k: tracker_t;
var found: boolean;
begin
  q := owner[e];
  switch outcome
  case BlockPop:
    refill_wait[q] := WaitPop;
    for x: entry_t do
      if place[x] = Refill & x != e then
        if !write[x] & older(x, e) then
          wake_on_pop[owner[x]][q] := true;
        end;
      end;
    end;
    return;
  case BlockTracker:
    refill_wait[q] := WaitTracker;
    wake_on_tracker[q] := true;
    return;
  case BlockOwn:
    refill_wait[q] := WaitGrant;
    wake_on_grant[q] := true;
    return;
  case AdmitTracked:
    -- the other port may have taken the last tracker in this cycle
    found := false;
    for j: tracker_t do
      if !found & tracker_free(j) then
        k := j;
        found := true;
      end;
    end;
    if !found then
      refill_wait[q] := WaitTracker;
      wake_on_tracker[q] := true;
      return;
    end;
    if TAKEN_BIT_RELEASE = 1 then
      taken[k] := true;
    end;
    if write[e] then
      holds[e][k] := true;
      for x: entry_t do
        if counts_read(x) then
          tracker_bit[x][k] := true;
        end;
      end;
    else
      -- the read carries the tracker, and each write it holds waits on it
      tracker_bit[e][k] := true;
      for x: entry_t do
        if holds_write(e, x) then
          holds[x][k] := true;
        end;
      end;
    end;
  else
  end;

  for x: entry_t do
    mask[e][x] := place[x] = Window & owner[x] = q;
  end;
  place[e] := Window;
  refill_wait[q] := Ready;

  -- the pop wakes writes that waited for this refill register
  for waiter: queue_t do
    if wake_on_pop[q][waiter] then
      wake_on_pop[q][waiter] := false;
      wake(WakePop, waiter);
    end;
  end;
end;

function eligible(e: entry_t): boolean;
begin
  for x: entry_t do
    if mask[e][x] & place[x] = Window then
      return false;
    end;
  end;
  for k: tracker_t do
    if holds[e][k] then
      for x: entry_t do
        if tracker_bit[x][k] then
          return false;
        end;
      end;
    end;
  end;
  if !write[e] & inflight_count() >= INFLIGHT_ENTRIES then
    return false;
  end;
  return true;
end;

startstate
begin
  born := 0;
  last_stamp := 0;
  last_epoch := 0;
  for e: entry_t do
    place[e] := Unborn;
    undefine owner[e];
    undefine write[e];
    undefine stamp[e];
    undefine epoch[e];
    for x: entry_t do
      mask[e][x] := false;
    end;
    for k: tracker_t do
      tracker_bit[e][k] := false;
      holds[e][k] := false;
    end;
  end;
  for e: entry_t do
    backend_channel[e] := NoMessage;
  end;
  for k: tracker_t do
    taken[k] := false;
  end;
  for q: queue_t do
    wake_channel[q] := NoWake;
    refill_wait[q] := Ready;
    wake_on_tracker[q] := false;
    wake_on_grant[q] := false;
    for p: queue_t do
      wake_on_pop[q][p] := false;
    end;
  end;
end;

-- arrivals, in stamp order; equal stamps come from two ports in one cycle, and a new stamp may
-- start a new epoch
ruleset q: queue_t; is_write: boolean; step: 0..2 do
  rule "arrive"
    born < NUM_ENTRIES & (step = 0 -> born > 0) & (born = 0 -> step = 1)
  ==>
  begin
    if step != 0 then
      last_stamp := last_stamp + 1;
    end;
    if step = 2 then
      last_epoch := last_epoch + 1;
    end;
    place[born] := Sram;
    owner[born] := q;
    write[born] := is_write;
    stamp[born] := last_stamp;
    epoch[born] := last_epoch;
    born := born + 1;
  end;
end;

-- the oldest SRAM entry of a queue moves into its empty refill register
ruleset q: queue_t do
  rule "refill"
    refill_entry(q) = NUM_ENTRIES & exists e: entry_t do place[e] = Sram & owner[e] = q end
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if !found & place[e] = Sram & owner[e] = q then
        place[e] := Refill;
        refill_wait[q] := Ready;
        found := true;
      end;
    end;
  end;
end;

-- one check port in use
ruleset q: queue_t do
  rule "check"
    refill_entry(q) != NUM_ENTRIES & refill_wait[q] = Ready & window_count(q) < WINDOW_DEPTH
  ==>
  var e: entry_t;
  begin
    e := refill_entry(q);
    apply_check(e, check(e));
  end;
end;

-- both check ports in one cycle, each seeing the other's entry
rule "check both"
  refill_entry(0) != NUM_ENTRIES & refill_wait[0] = Ready & window_count(0) < WINDOW_DEPTH &
  refill_entry(1) != NUM_ENTRIES & refill_wait[1] = Ready & window_count(1) < WINDOW_DEPTH
==>
var first: entry_t;
var second: entry_t;
var first_outcome: outcome_t;
var second_outcome: outcome_t;
begin
  first := refill_entry(0);
  second := refill_entry(1);
  first_outcome := check(first);
  second_outcome := check(second);

  -- waits register before the other port pops, so that its pop wakes them
  if second_outcome = BlockPop | second_outcome = BlockTracker | second_outcome = BlockOwn then
    apply_check(second, second_outcome);
    apply_check(first, first_outcome);
  else
    apply_check(first, first_outcome);
    apply_check(second, second_outcome);
  end;
end;

-- a grant, in any order the arbiter and the bank states allow
ruleset e: entry_t do
  rule "grant"
    place[e] = Window & eligible(e)
  ==>
  begin
    for x: entry_t do
      if place[x] != Unborn & place[x] != Gone & x != e then
        assert !(owner[x] = owner[e] & x < e & (place[x] = Sram | place[x] = Refill | place[x] = Window))
          "same-queue order";
        assert !(write[e] & !write[x] & older(x, e) & (place[x] = Window | place[x] = Flight))
          "write granted while an older read is in a window or in flight";
      end;
    end;

    if wake_on_grant[owner[e]] then
      wake_on_grant[owner[e]] := false;
      wake(WakeGrant, owner[e]);
    end;
    if write[e] then
      for k: tracker_t do
        if holds[e][k] then
          taken[k] := false;
        end;
      end;
      retire_fields(e);
    else
      place[e] := Flight;
      for x: entry_t do
        mask[e][x] := false;
      end;
      if backend_channel[e] != NoMessage then
        error "command to the back-end while one is in flight";
      end;
      backend_channel[e] := Command;
    end;
  end;
end;

-- message delivery, in any order
ruleset e: entry_t do
  rule "back-end takes a command"
    backend_channel[e] = Command
  ==>
  begin
    backend_channel[e] := ReadDone;
  end;

  rule "read-done"
    backend_channel[e] = ReadDone
  ==>
  begin
    backend_channel[e] := NoMessage;
    if place[e] != Flight then
      error "read-done for an entry that is not in flight";
    end;
    retire_fields(e);
  end;
end;

ruleset q: queue_t do
  rule "wake"
    wake_channel[q] != NoWake
  ==>
  begin
    switch wake_channel[q]
    case WakePop:
      if refill_wait[q] != WaitPop then
        error "pop wake at a refill register that does not wait for one";
      end;
    case WakeTracker:
      if refill_wait[q] != WaitTracker then
        error "tracker wake at a refill register that does not wait for one";
      end;
    case WakeGrant:
      if refill_wait[q] != WaitGrant then
        error "grant wake at a refill register that does not wait for one";
      end;
    end;
    wake_channel[q] := NoWake;
    refill_wait[q] := Ready;
  end;
end;

-- Start over once every request has completed. Every other rule moves an entry on or consumes a
-- wake that such a move sent, so the only cycles in the state graph pass through this rule. A state
-- from which the requests cannot all complete therefore ends in a deadlock, which the verifier
-- reports, and we need no liveness property (it would double the run time).
rule "restart"
  born = NUM_ENTRIES & forall e: entry_t do place[e] = Gone end
==>
begin
  born := 0;
  last_stamp := 0;
  last_epoch := 0;
  for e: entry_t do
    place[e] := Unborn;
  end;
end;

invariant "window depth"
  forall q: queue_t do window_count(q) <= WINDOW_DEPTH end;

invariant "read ids"
  inflight_count() <= INFLIGHT_ENTRIES;

invariant "one refill register per queue"
  forall a: entry_t do forall b: entry_t do
    (a != b & place[a] = Refill & place[b] = Refill) -> owner[a] != owner[b]
  end end;

invariant "tracker bits only on reads that wait to retire"
  forall x: entry_t do forall k: tracker_t do
    tracker_bit[x][k] -> ((place[x] = Window | place[x] = Flight) & !write[x])
  end end;

invariant "trackers waited on only by writes in windows"
  forall x: entry_t do forall k: tracker_t do
    holds[x][k] -> (place[x] = Window & write[x])
  end end;
