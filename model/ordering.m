-- Ordering protocol of the check unit: two queues, two addresses, any grant order

-- Left out: cycle timing (the pipeline model has it, with the cycle in which a held write may
-- still be granted), stamp values and their wrap, the hash, channels, the bank states, the refill
-- register and the arbiter's choice (any eligible entry may be granted at any time). Entries are
-- numbered in arrival order, and two of other queues may arrive at one port-clock edge. At any
-- time the oldest live entry that is still fresh may expire, together with one of its edge.
-- Two rechecks in one cycle compare nothing with each other and appear as one after the other.
const
  NUM_QUEUES: 2;
  NUM_ENTRIES: 4;
  NUM_ADDRESSES: 2;
  WINDOW_DEPTH: 2;
  NUM_TRACKERS: 2;
  INFLIGHT_ENTRIES: 2;

  -- fault probes, each 0 as designed
  -- a read that finds no tracker holds nothing
  FAULT_HOLD_NOTHING: 0;
  -- a write that finds no tracker waits at the head of its queue for one
  FAULT_WRITE_WAITS: 0;
  -- two expired entries put the read first even when it is behind
  FAULT_EXPIRED_READ_FIRST: 0;
  -- a recheck also follows younger reads of its own window
  FAULT_RECHECK_YOUNGER: 0;
  -- a recheck that settles a write beats a read's unsettled mark of the same cycle
  FAULT_SETTLE_WINS: 0;
  -- the counter of the earlier design: it may pause between any two arrivals, nothing expires,
  -- and equal stamps put the read first unless it is behind
  FAULT_PAUSE: 0;

  -- 0: an expired read and an expired write stay in free order once the later of their two
  -- checks found the read behind; 1: the order is judged afresh at the grant and at the read
  BEHIND_AT_GRANT: 0;

type
  queue_t: 0..NUM_QUEUES-1;
  entry_t: 0..NUM_ENTRIES-1;
  count_t: 0..NUM_ENTRIES;
  address_t: 0..NUM_ADDRESSES-1;
  tracker_t: 0..NUM_TRACKERS-1;
  tracker_or_none_t: 0..NUM_TRACKERS;
  port_t: 0..1;

  -- an entry stays in its queue (SRAM or refill register) until its check
  place_t: enum { Unborn, Queue, Window, Flight, Gone };

  backend_message_t: enum { NoMessage, Command, ReadDone };

  -- what one check port does in a cycle, decided from the state before either port acts
  port_state_t: record
    entry: count_t;
    recheck: boolean;
    needs_tracker: boolean;
    tracker: tracker_or_none_t;
    -- a write unsettled by a read on the other port
    crossed: boolean;
  end;

var
  born: count_t;
  last_stamp: count_t;

  place: array[entry_t] of place_t;
  owner: array[entry_t] of queue_t;
  write: array[entry_t] of boolean;
  address: array[entry_t] of address_t;
  -- arrived at the port-clock edge of the entry before it
  together: array[entry_t] of boolean;
  expired: array[entry_t] of boolean;
  -- only for the pause fault
  stamp: array[entry_t] of count_t;
  unsettled: array[entry_t] of boolean;

  -- the trackers a read carries and those a write waits on
  tracker_bit: array[entry_t] of array[tracker_t] of boolean;
  holds: array[entry_t] of array[tracker_t] of boolean;

  backend_channel: array[entry_t] of backend_message_t;

  -- a read found behind at the later of its and a write's checks, and a read whose address holds
  -- the data of a write that must come after it
  free_pair: array[entry_t] of array[entry_t] of boolean;
  stale: array[entry_t] of boolean;

-- an older entry of the read's own queue to its address, not yet granted
function behind(r: entry_t): boolean;
begin
  return exists x: entry_t do
    place[x] = Window & x < r & owner[x] = owner[r] & address[x] = address[r]
  end;
end;

function same_address(a: entry_t; b: entry_t): boolean;
begin
  return a != b & address[a] = address[b];
end;

function live(e: entry_t): boolean;
begin
  return place[e] = Queue | place[e] = Window | place[e] = Flight;
end;

-- a arrived before b or at the same edge
function arrived_first(a: entry_t; b: entry_t): boolean;
begin
  return a < b | (a = b + 1 & together[a]);
end;

-- order key as a check sees it now: read r of one queue before write w of another
function read_first(r: entry_t; w: entry_t): boolean;
begin
  if expired[r] & expired[w] then
    return FAULT_EXPIRED_READ_FIRST = 1 | !behind(r);
  end;
  if expired[r] != expired[w] then
    return expired[r];
  end;
  if FAULT_PAUSE = 1 then
    if stamp[r] = stamp[w] then
      return !behind(r);
    end;
    return stamp[r] < stamp[w];
  end;
  return arrived_first(r, w);
end;

-- the order of arrival, kept between write w and read r for the order and data checks except
-- when both are expired and the read is behind
function must_follow_read(w: entry_t; r: entry_t): boolean;
begin
  if owner[r] = owner[w] then
    return r < w;
  end;
  if !arrived_first(r, w) then
    return false;
  end;
  if expired[r] & expired[w] then
    if BEHIND_AT_GRANT = 1 then
      return !behind(r);
    end;
    return !free_pair[r][w];
  end;
  return true;
end;

-- reads a write follows; a recheck looks only at older slots of its own window
function follows(w: entry_t; r: entry_t; recheck: boolean): boolean;
begin
  if (place[r] != Window & place[r] != Flight) | !same_address(w, r) | write[r] then
    return false;
  end;
  switch place[r]
  case Flight:
    return true;
  case Window:
    if owner[r] = owner[w] then
      return !recheck | r < w | FAULT_RECHECK_YOUNGER = 1;
    end;
    return read_first(r, w);
  else
    return false;
  end;
end;

function must_follow(w: entry_t; recheck: boolean): boolean;
begin
  return exists r: entry_t do follows(w, r, recheck) end;
end;

-- writes of other queues' windows that a read holds
function holds_write(r: entry_t; w: entry_t): boolean;
begin
  if place[w] != Window | !same_address(r, w) | !write[w] | owner[w] = owner[r] then
    return false;
  end;
  return read_first(r, w);
end;

function must_hold(r: entry_t): boolean;
begin
  return exists w: entry_t do holds_write(r, w) end;
end;

function tracker_free(k: tracker_t): boolean;
begin
  return forall x: entry_t do !tracker_bit[x][k] & !holds[x][k] end;
end;

function free_count(): 0..NUM_TRACKERS;
var n: 0..NUM_TRACKERS;
begin
  n := 0;
  for k: tracker_t do
    if tracker_free(k) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lowest or highest free tracker, NUM_TRACKERS when none is free
function pick_tracker(highest: boolean): tracker_or_none_t;
var result: tracker_or_none_t;
begin
  result := NUM_TRACKERS;
  for k: tracker_t do
    if tracker_free(k) & (highest | result = NUM_TRACKERS) then
      result := k;
    end;
  end;
  return result;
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

-- oldest queued entry of a queue, NUM_ENTRIES when it is empty
function head(q: queue_t): count_t;
begin
  for e: entry_t do
    if place[e] = Queue & owner[e] = q then
      return e;
    end;
  end;
  return NUM_ENTRIES;
end;

function can_check(q: queue_t): boolean;
begin
  return head(q) != NUM_ENTRIES & window_count(q) < WINDOW_DEPTH;
end;

function can_recheck(e: entry_t): boolean;
begin
  return place[e] = Window & unsettled[e];
end;

procedure clear_entry(e: entry_t);
begin
  undefine owner[e];
  undefine write[e];
  undefine address[e];
  together[e] := false;
  expired[e] := false;
  stamp[e] := 0;
  unsettled[e] := false;
  stale[e] := false;
  for k: tracker_t do
    tracker_bit[e][k] := false;
    holds[e][k] := false;
  end;
  for x: entry_t do
    free_pair[e][x] := false;
    free_pair[x][e] := false;
  end;
end;

-- port decisions
function idle_port(): port_state_t;
var p: port_state_t;
begin
  p.entry := NUM_ENTRIES;
  p.recheck := false;
  p.needs_tracker := false;
  p.tracker := NUM_TRACKERS;
  p.crossed := false;
  return p;
end;

function decide(e: entry_t; recheck: boolean; other: port_state_t): port_state_t;
var p: port_state_t;
begin
  p := idle_port();
  p.entry := e;
  p.recheck := recheck;
  if write[e] then
    p.crossed := !recheck & other.entry != NUM_ENTRIES & !other.recheck;
    if p.crossed then
      p.crossed := !write[other.entry] & same_address(e, other.entry) & owner[other.entry] != owner[e];
    end;
    p.needs_tracker := !p.crossed & must_follow(e, recheck);
  else
    p.needs_tracker := must_hold(e);
  end;
  return p;
end;

-- Ports share out the free trackers, the lowest to the port that has priority. With one free
-- tracker the other port finds none.
procedure share_trackers(var first: port_state_t; var second: port_state_t);
begin
  if first.needs_tracker then
    first.tracker := pick_tracker(false);
  end;
  if second.needs_tracker then
    if first.needs_tracker then
      if free_count() >= 2 then
        second.tracker := pick_tracker(true);
      end;
    else
      second.tracker := pick_tracker(false);
    end;
  end;
end;

function blocked(p: port_state_t): boolean;
begin
  return FAULT_WRITE_WAITS = 1 & p.entry != NUM_ENTRIES & !p.recheck & p.needs_tracker &
         p.tracker = NUM_TRACKERS;
end;

-- a read and a write meet at the later of their checks
procedure note_pair(r: entry_t; w: entry_t);
begin
  if owner[r] != owner[w] & same_address(r, w) then
    free_pair[r][w] := behind(r);
  end;
end;

-- One cycle of the check ports, each against the state before either acts. A read's unsettled
-- mark outlasts a recheck that settles the write in the same cycle.
procedure run_ports(a: port_state_t; b: port_state_t);
var entering: array[entry_t] of boolean;
var new_bits: array[entry_t] of array[tracker_t] of boolean;
var new_holds: array[entry_t] of array[tracker_t] of boolean;
var marked: array[entry_t] of boolean;
var settling: array[entry_t] of boolean;
var p: port_state_t;
var e: entry_t;
var k: tracker_t;
begin
  for x: entry_t do
    entering[x] := false;
    marked[x] := false;
    settling[x] := false;
    for j: tracker_t do
      new_bits[x][j] := false;
      new_holds[x][j] := false;
    end;
  end;

  for port: port_t do
    if port = 0 then
      p := a;
    else
      p := b;
    end;
    if p.entry != NUM_ENTRIES & !blocked(p) then
      e := p.entry;
      entering[e] := !p.recheck;
      if write[e] then
        if p.crossed | (p.needs_tracker & p.tracker = NUM_TRACKERS) then
          marked[e] := true;
        else
          settling[e] := true;
        end;
        if p.needs_tracker & p.tracker != NUM_TRACKERS then
          k := p.tracker;
          assert tracker_free(k) "tracker taken while in use";
          new_holds[e][k] := true;
          for r: entry_t do
            if follows(e, r, p.recheck) then
              new_bits[r][k] := true;
            end;
          end;
        end;
      elsif p.needs_tracker then
        if p.tracker != NUM_TRACKERS then
          k := p.tracker;
          assert tracker_free(k) "tracker taken while in use";
          new_bits[e][k] := true;
        end;
        for w: entry_t do
          if holds_write(e, w) then
            if p.tracker != NUM_TRACKERS then
              new_holds[w][p.tracker] := true;
            elsif FAULT_HOLD_NOTHING = 0 then
              marked[w] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- free pairs, judged before the entries move
  for x: entry_t do
    if entering[x] then
      for y: entry_t do
        if place[y] = Window | place[y] = Flight | entering[y] then
          if write[x] & !write[y] then
            note_pair(y, x);
          elsif !write[x] & write[y] & place[y] != Flight then
            note_pair(x, y);
          end;
        end;
      end;
    end;
  end;

  for x: entry_t do
    if entering[x] then
      place[x] := Window;
      stale[x] := false;
    end;
    for j: tracker_t do
      tracker_bit[x][j] := tracker_bit[x][j] | new_bits[x][j];
      holds[x][j] := holds[x][j] | new_holds[x][j];
    end;
    if settling[x] & (!marked[x] | FAULT_SETTLE_WINS = 1) then
      unsettled[x] := false;
    elsif marked[x] then
      unsettled[x] := true;
    end;
  end;
end;

-- a write that must follow a read is not eligible while the read carries its tracker
function eligible(e: entry_t): boolean;
begin
  if unsettled[e] then
    return false;
  end;
  if exists x: entry_t do place[x] = Window & x < e & owner[x] = owner[e] & same_address(x, e) end then
    return false;
  end;
  if write[e] then
    return forall k: tracker_t do
      !holds[e][k] | forall x: entry_t do !tracker_bit[x][k] end
    end;
  end;
  return inflight_count() < INFLIGHT_ENTRIES;
end;

startstate
begin
  born := 0;
  last_stamp := 0;
  for e: entry_t do
    place[e] := Unborn;
    backend_channel[e] := NoMessage;
    clear_entry(e);
  end;
end;

-- Arrivals in order. An arrival may join the port-clock edge of the one before, if that one is
-- of the other queue, still queued and fresh, and alone at its edge. With the pause fault a join
-- means instead that the counter pauses and the stamp is shared.
ruleset q: queue_t; is_write: boolean; a: address_t; join: boolean do
  rule "arrive"
    born < NUM_ENTRIES & (born = 0 -> (!join & a = 0 & q = 0)) &
    (join & FAULT_PAUSE = 0 ->
      (place[born - 1] = Queue & owner[born - 1] != q & !expired[born - 1] & !together[born - 1]))
  ==>
  begin
    place[born] := Queue;
    owner[born] := q;
    write[born] := is_write;
    address[born] := a;
    together[born] := FAULT_PAUSE = 0 & join;
    if FAULT_PAUSE = 1 then
      if !join & born > 0 then
        last_stamp := last_stamp + 1;
      end;
      stamp[born] := last_stamp;
    end;
    born := born + 1;
  end;
end;

-- The oldest live entry that is not expired expires, with an entry that arrived at its edge.
rule "expire"
  FAULT_PAUSE = 0 & exists e: entry_t do live(e) & !expired[e] end
==>
var oldest: count_t;
begin
  oldest := NUM_ENTRIES;
  for e: entry_t do
    if oldest = NUM_ENTRIES & live(e) & !expired[e] then
      oldest := e;
    end;
  end;
  expired[oldest] := true;
  if oldest + 1 < NUM_ENTRIES then
    if live(oldest + 1) & together[oldest + 1] then
      expired[oldest + 1] := true;
    end;
  end;
end;

-- one check port in use
ruleset q: queue_t do
  rule "check"
    can_check(q)
  ==>
  var p: port_state_t;
  begin
    p := decide(head(q), false, idle_port());
    if p.needs_tracker then
      p.tracker := pick_tracker(false);
    end;
    run_ports(p, idle_port());
  end;
end;

ruleset e: entry_t do
  rule "recheck"
    can_recheck(e)
  ==>
  var p: port_state_t;
  begin
    p := decide(e, true, idle_port());
    if p.needs_tracker then
      p.tracker := pick_tracker(false);
    end;
    run_ports(p, idle_port());
  end;
end;

-- both check ports in one cycle, for two queues, each port seeing the other's entry
ruleset q: queue_t; p: queue_t; first_priority: boolean do
  rule "check both"
    q < p & can_check(q) & can_check(p)
  ==>
  var a: port_state_t;
  var b: port_state_t;
  begin
    a := idle_port();
    a.entry := head(q);
    b := idle_port();
    b.entry := head(p);
    a := decide(head(q), false, b);
    b := decide(head(p), false, a);
    if first_priority then
      share_trackers(a, b);
    else
      share_trackers(b, a);
    end;
    run_ports(a, b);
  end;
end;

ruleset q: queue_t; e: entry_t; check_priority: boolean do
  rule "check and recheck"
    can_check(q) & can_recheck(e) & owner[e] != q
  ==>
  var a: port_state_t;
  var b: port_state_t;
  begin
    a := idle_port();
    a.entry := head(q);
    b := decide(e, true, a);
    a := decide(head(q), false, b);
    if check_priority then
      share_trackers(a, b);
    else
      share_trackers(b, a);
    end;
    run_ports(a, b);
  end;
end;

-- a grant, in any order the arbiter and the bank states allow
ruleset e: entry_t do
  rule "grant"
    place[e] = Window & eligible(e)
  ==>
  begin
    for x: entry_t do
      if (place[x] = Queue | place[x] = Window) & owner[x] = owner[e] & x < e then
        assert !same_address(x, e) "same-queue order";
      end;
      if (place[x] = Window | place[x] = Flight) & write[e] & !write[x] & same_address(x, e) then
        assert !must_follow_read(e, x) "write granted while an older read is in a window or in flight";
      end;
    end;

    if write[e] then
      -- the address now holds this write's data
      for x: entry_t do
        if (place[x] = Window | (place[x] = Flight & backend_channel[x] = Command)) &
           !write[x] & same_address(x, e) then
          stale[x] := must_follow_read(e, x);
        end;
      end;
      place[e] := Gone;
      clear_entry(e);
    else
      place[e] := Flight;
      backend_channel[e] := Command;
    end;
  end;
end;

-- the back-end reads the data, then returns the read-done
ruleset e: entry_t do
  rule "back-end reads"
    backend_channel[e] = Command
  ==>
  begin
    assert !stale[e] "read returns the data of a write that must come after it";
    backend_channel[e] := ReadDone;
  end;

  rule "read-done"
    backend_channel[e] = ReadDone
  ==>
  begin
    backend_channel[e] := NoMessage;
    place[e] := Gone;
    clear_entry(e);
  end;
end;

-- Start over once every request has completed. Every other rule moves an entry on, settles a
-- write or expires an entry, and only a check, which moves an entry on, unsettles one. So the
-- only cycles in the state graph pass through this rule. A state from which the requests cannot
-- all complete therefore ends in a deadlock, which the verifier reports.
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

invariant "tracker bits on reads, holds and unsettled marks on writes in windows"
  forall x: entry_t do
    (unsettled[x] -> (place[x] = Window & write[x])) &
    forall k: tracker_t do
      (tracker_bit[x][k] -> ((place[x] = Window | place[x] = Flight) & !write[x])) &
      (holds[x][k] -> (place[x] = Window & write[x]))
    end
  end;

invariant "a tracker joins entries of one address"
  forall k: tracker_t do forall a: entry_t do forall b: entry_t do
    ((tracker_bit[a][k] | holds[a][k]) & (tracker_bit[b][k] | holds[b][k])) ->
      (a = b | address[a] = address[b])
  end end end;

invariant "a tracker joins one write to reads or one read to writes"
  forall k: tracker_t do
    !((exists a: entry_t do exists b: entry_t do a != b & holds[a][k] & holds[b][k] end end) &
      (exists a: entry_t do exists b: entry_t do a != b & tracker_bit[a][k] & tracker_bit[b][k] end end))
  end;
