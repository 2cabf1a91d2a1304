-- Ordering protocol of the check unit: two queues, one address, any grant order

-- Left out: cycle timing (the pipeline model has it), stamp wrap, the hash, channels, the bank
-- states and the arbiter's choice (any eligible entry may be granted at any time).
const
  NUM_QUEUES: 2;
  NUM_ENTRIES: 5;
  WINDOW_DEPTH: 2;
  NUM_TRACKERS: 1;
  INFLIGHT_ENTRIES: 2;

type
  queue_t: 0..NUM_QUEUES-1;
  entry_t: 0..NUM_ENTRIES-1;
  count_t: 0..NUM_ENTRIES;
  tracker_t: 0..NUM_TRACKERS-1;

  -- where an entry is
  place_t: enum { Unborn, Sram, Refill, Window, Flight, Gone };

  -- refill register of a queue
  wait_t: enum { Ready, WaitPop, WaitTracker, WaitWrite };

  -- messages in flight: one channel per entry to and from the back-end, one per refill register
  backend_message_t: enum { NoMessage, Command, ReadDone };
  wake_message_t: enum { NoWake, WakePop, WakeTracker, WakeWrite };

var
  born: count_t;
  last_stamp: count_t;

  place: array[entry_t] of place_t;
  owner: array[entry_t] of queue_t;
  write: array[entry_t] of boolean;
  stamp: array[entry_t] of count_t;

  -- own-window mask and tracker bits of a window or in-flight entry
  mask: array[entry_t] of array[entry_t] of boolean;
  tracker_bit: array[entry_t] of array[tracker_t] of boolean;
  has_tracker: array[entry_t] of boolean;
  tracker: array[entry_t] of tracker_t;
  tracker_busy: array[tracker_t] of boolean;

  refill_wait: array[queue_t] of wait_t;

  -- who gets a wake message when a refill register pops, a tracker frees or a write is granted
  wake_on_pop: array[queue_t] of array[queue_t] of boolean;
  wake_on_tracker: array[queue_t] of boolean;
  wake_on_write: array[queue_t] of boolean;

  backend_channel: array[entry_t] of backend_message_t;
  wake_channel: array[queue_t] of wake_message_t;

-- order of the specification: stamps, then a read before a write, then arrival within a queue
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

procedure retire_fields(e: entry_t);
begin
  place[e] := Gone;
  undefine owner[e];
  undefine write[e];
  undefine stamp[e];
  undefine tracker[e];
  has_tracker[e] := false;
  for x: entry_t do
    mask[e][x] := false;
  end;
  for k: tracker_t do
    tracker_bit[e][k] := false;
  end;
end;

-- result of one check port, computed from the state before either port acts
type
  outcome_t: enum { Admit, AdmitTracked, BlockPop, BlockTracker, BlockWrite };

function check(e: entry_t): outcome_t;
var counted: boolean;
begin
  if write[e] then
    for x: entry_t do
      if place[x] = Refill & x != e then
        if !write[x] & older(x, e) then
          return BlockPop;
        end;
      end;
    end;
    counted := false;
    for x: entry_t do
      if place[x] = Window & !write[x] & older(x, e) then
        counted := true;
      end;
      if place[x] = Flight then
        counted := true;
      end;
    end;
    if counted then
      for k: tracker_t do
        if !tracker_busy[k] then
          return AdmitTracked;
        end;
      end;
      return BlockTracker;
    end;
    return Admit;
  end;

  for x: entry_t do
    if place[x] = Window & write[x] & older(e, x) then
      return BlockWrite;
    end;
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
  case BlockWrite:
    refill_wait[q] := WaitWrite;
    wake_on_write[q] := true;
    return;
  case BlockTracker:
    refill_wait[q] := WaitTracker;
    wake_on_tracker[q] := true;
    return;
  case AdmitTracked:
    -- the other port may have taken the last tracker in this cycle
    found := false;
    for j: tracker_t do
      if !found & !tracker_busy[j] then
        k := j;
        found := true;
      end;
    end;
    if !found then
      refill_wait[q] := WaitTracker;
      wake_on_tracker[q] := true;
      return;
    end;
    tracker_busy[k] := true;
    has_tracker[e] := true;
    tracker[e] := k;
    for x: entry_t do
      if place[x] = Window & !write[x] & older(x, e) then
        tracker_bit[x][k] := true;
      end;
      if place[x] = Flight then
        tracker_bit[x][k] := true;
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
  if write[e] & has_tracker[e] then
    for x: entry_t do
      if tracker_bit[x][tracker[e]] then
        return false;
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
  for e: entry_t do
    place[e] := Unborn;
    undefine owner[e];
    undefine write[e];
    undefine stamp[e];
    undefine tracker[e];
    has_tracker[e] := false;
    for x: entry_t do
      mask[e][x] := false;
    end;
    for k: tracker_t do
      tracker_bit[e][k] := false;
    end;
  end;
  for k: tracker_t do
    tracker_busy[k] := false;
  end;
  for e: entry_t do
    backend_channel[e] := NoMessage;
  end;
  for q: queue_t do
    wake_channel[q] := NoWake;
    refill_wait[q] := Ready;
    wake_on_tracker[q] := false;
    wake_on_write[q] := false;
    for p: queue_t do
      wake_on_pop[q][p] := false;
    end;
  end;
end;

-- arrivals, in stamp order; equal stamps come from two ports in one cycle
ruleset q: queue_t; is_write: boolean; same_cycle: boolean do
  rule "arrive"
    born < NUM_ENTRIES & (same_cycle -> (born > 0 & last_stamp != 0))
  ==>
  begin
    if !same_cycle then
      last_stamp := last_stamp + 1;
    end;
    place[born] := Sram;
    owner[born] := q;
    write[born] := is_write;
    stamp[born] := last_stamp;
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
  if second_outcome = BlockPop | second_outcome = BlockWrite | second_outcome = BlockTracker then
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

    if write[e] then
      if has_tracker[e] then
        tracker_busy[tracker[e]] := false;
        for q: queue_t do
          if wake_on_tracker[q] then
            wake_on_tracker[q] := false;
            wake(WakeTracker, q);
          end;
        end;
      end;
      for q: queue_t do
        if wake_on_write[q] then
          wake_on_write[q] := false;
          wake(WakeWrite, q);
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
    case WakeWrite:
      if refill_wait[q] != WaitWrite then
        error "write wake at a refill register that does not wait for one";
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
    tracker_bit[x][k] -> (tracker_busy[k] & (place[x] = Window | place[x] = Flight) & !write[x])
  end end;
