#!/usr/bin/env python3
"""Cycle-level reference model of the arbiter's clk_arb side."""

import argparse
import sys
from dataclasses import dataclass, field

PORT_NAMES = ("cpu", "gpu", "npu", "isp", "vid", "dsp", "saf", "dma")
NUM_PORTS = 8
NUM_FAST_PORTS = 6
NUM_QUEUES = 16
NUM_CHANNELS = 2
NUM_BANKS = 16
CREDITS_PER_CLASS = 64
INFLIGHT_ENTRIES = 32
NUM_TRACKERS = 4
CHECK_PORTS = 2
WAIT_LIMIT = 1023

# A stamp expires once the counter is this many blocks (an eighth of the stamp range) past it.
EXPIRY_BLOCKS = 3

# accept-to-command latency without contention
IDLE_LATENCY_FAST = 7
IDLE_LATENCY_LOW = 9

HIT = "hit"
MISS = "miss"
CONFLICT = "conflict"


def port_period(port):
    return 2 if port < NUM_FAST_PORTS else 4


# Cycle 0 is the first cycle after reset, and both divided clocks rise on the edge that ends it.
def port_edge(port, edge):
    return edge >= 1 and (edge - 1) % port_period(port) == 0


# The hash folds address bits 31:6 to 12 bits as the RTL package does.
def map_address(address):
    channel = (address >> 6) & 1
    column = (address >> 7) & 0x1F
    bank = ((address >> 12) ^ (address >> 16)) & 0xF
    row = (address >> 16) & 0xFFFF
    hash_value = ((address >> 6) ^ (address >> 18) ^ (address >> 30)) & 0xFFF
    return channel, bank, row, column, hash_value


@dataclass(eq=False)
class Request:
    port: int
    real_time: bool
    write: bool
    address: int
    tag: int
    cycle: int
    sequence: int = 0
    channel: int = 0
    bank: int = 0
    row: int = 0
    column: int = 0
    hash: int = 0
    accepted: int = None
    written: int = None
    stamp: int = None
    entered: int = None
    presented: int = None
    done: int = None
    read_id: int = None
    retired: bool = False
    # a read whose window held an older entry of its queue to its address at its check
    behind: bool = False

    def __post_init__(self):
        self.channel, self.bank, self.row, self.column, self.hash = map_address(self.address)

    @property
    def queue(self):
        return 2 * self.port + (1 if self.real_time else 0)

    @property
    def atom(self):
        return self.address >> 6

    @property
    def name(self):
        return f"{PORT_NAMES[self.port]}:{self.tag}"


@dataclass(eq=False)
class Slot:
    request: Request
    entered: int
    mask: list
    tracker: int = None
    granted: bool = False
    # trackers set in a write's slot by reads of other queues, each with the first cycle in
    # which the slot shows it
    holds: list = field(default_factory=list)
    # tracker a read carries for the writes it holds, until its read-done
    carried: int = None
    # first cycle in which the slot shows a write as unsettled, None while settled
    unsettled: int = None


@dataclass
class Refill:
    request: Request


@dataclass
class CheckRequest:
    queue: int
    request: Request
    # the unsettled write's slot for a recheck, None for a refill
    slot: Slot = None


@dataclass
class Config:
    window_depth: int = 4
    act_busy: int = 4
    pre_busy: int = 4
    weights: tuple = (4,) * NUM_PORTS
    aging_limits: tuple = (128,) * NUM_PORTS
    stamp_bits: int = 16
    # cycles added between a grant and the release of its slot, to see how the grant rate
    # depends on the refill loop
    loop_extra: int = 0
    # clk_arb cycles during which a port is disabled, as (port, first, last)
    disabled: tuple = ()
    # clk_arb cycles during which a channel's cmd_ready is low, as (channel, first, last)
    stalls: tuple = ()


@dataclass
class Backend:
    read_latency: int = 17
    act_delay: int = 2
    pre_delay: int = 2


class Channel:
    """Back-end of one channel, and the block's view of it (shadow, in-flight ids, arbiter)."""

    def __init__(self, index, backend):
        self.index = index
        self.backend = backend

        # back-end side
        self.backend_open = [None] * NUM_BANKS
        self.backend_ready = [0] * NUM_BANKS
        self.events = []
        self.dones = []
        self.event_sequence = 0

        # shadow, as the block sees it
        self.open_row = [None] * NUM_BANKS
        self.busy_until = [-1] * NUM_BANKS
        self.wait_activate = [None] * NUM_BANKS

        # read ids
        self.inflight = [None] * INFLIGHT_ENTRIES
        self.taken = 0

        # arbiter
        self.deficit = [0] * NUM_PORTS
        self.last_port = NUM_PORTS - 1
        self.grant = None
        self.presented_events = []

    def schedule(self, when, kind, bank, row=None):
        self.event_sequence += 1
        self.events.append((when, self.event_sequence, kind, bank, row))

    def accept(self, request, cycle):
        # A read that needs a row opened counts its latency from the activate.
        bank = request.bank
        if self.backend_open[bank] != request.row:
            act_time = cycle + self.backend.act_delay
            if self.backend_open[bank] is not None:
                pre_time = cycle + self.backend.pre_delay
                self.schedule(pre_time, "pre", bank)
                act_time = pre_time + max(1, self.backend.act_delay)
            self.schedule(act_time, "act", bank, request.row)
            self.backend_open[bank] = request.row
            self.backend_ready[bank] = act_time
        if not request.write:
            service = max(cycle, self.backend_ready[bank])
            self.dones.append((service + self.backend.read_latency, request))

    def refresh(self, cycle):
        self.schedule(cycle, "pre_all", None)
        for bank in range(NUM_BANKS):
            later = [e for e in self.events if e[2] == "act" and e[3] == bank and e[0] > cycle]
            self.backend_open[bank] = later[-1][4] if later else None

    def present_events(self, cycle):
        """Events on the act and pre ports in this cycle: at most one of each, never one bank twice."""
        due = sorted(e for e in self.events if e[0] <= cycle)
        activate = None
        precharge = None
        blocked_banks = set()
        for event in due:
            when, sequence, kind, bank, row = event
            if kind == "act":
                clash = precharge is not None and (precharge[2] == "pre_all" or precharge[3] == bank)
                if activate is None and bank not in blocked_banks and not clash:
                    activate = event
                blocked_banks.add(bank)
            else:
                clash = activate is not None and (kind == "pre_all" or activate[3] == bank)
                if precharge is None and not clash and (kind != "pre_all" or not blocked_banks) \
                        and bank not in blocked_banks:
                    precharge = event
                if kind == "pre_all":
                    blocked_banks.update(range(NUM_BANKS))
                else:
                    blocked_banks.add(bank)
        chosen = [e for e in (precharge, activate) if e is not None]
        for event in chosen:
            self.events.remove(event)
        return [(e[2], e[3], e[4]) for e in chosen]

    def present_done(self, cycle):
        due = [d for d in self.dones if d[0] <= cycle]
        if not due:
            return None
        first = min(due, key=lambda d: (d[0], d[1].sequence))
        self.dones.remove(first)
        return first[1]

    # shadow
    def apply_event(self, kind, bank, row, cycle, config):
        if kind == "act":
            self.open_row[bank] = row
            self.busy_until[bank] = max(self.busy_until[bank], cycle + config.act_busy)
            if self.wait_activate[bank] == row:
                self.wait_activate[bank] = None
        elif kind == "pre":
            self.open_row[bank] = None
            self.busy_until[bank] = max(self.busy_until[bank], cycle + config.pre_busy)
        else:
            for each in range(NUM_BANKS):
                self.open_row[each] = None
                self.busy_until[each] = max(self.busy_until[each], cycle + config.pre_busy)

    def row_tag(self, request):
        open_row = self.open_row[request.bank]
        if open_row is None:
            return MISS
        return HIT if open_row == request.row else CONFLICT

    def bank_busy(self, bank, present_cycle):
        return present_cycle <= self.busy_until[bank] or self.wait_activate[bank] is not None

    def ids_taken(self):
        return self.taken


class Model:
    """Ports, queues, windows, check ports, trackers and both channels, one step per clk_arb cycle."""

    def __init__(self, config=None, backend=None):
        self.config = config or Config()
        self.backend = backend or Backend()
        self.cycle = 0
        self.sequence = 0

        self.channels = [Channel(c, self.backend) for c in range(NUM_CHANNELS)]
        self.pending = [[] for _ in range(NUM_PORTS)]
        self.credits = [[CREDITS_PER_CLASS, CREDITS_PER_CLASS] for _ in range(NUM_PORTS)]
        self.credit_arrivals = []
        self.ingress = [None] * NUM_PORTS
        self.sram = [[] for _ in range(NUM_QUEUES)]
        self.read_data = [None] * NUM_QUEUES
        self.refill = [None] * NUM_QUEUES
        self.windows = [[None] * self.config.window_depth for _ in range(NUM_QUEUES)]
        self.candidates = [[None, None] for _ in range(NUM_QUEUES)]
        self.credit_counter = [0] * NUM_QUEUES
        self.slot_release = []
        self.check_pointer = NUM_QUEUES - 1
        self.trackers = [None] * NUM_TRACKERS
        self.tracker_writes = [None] * NUM_TRACKERS
        self.recheck_turn = [False] * NUM_QUEUES
        self.recheck_pointer = [self.config.window_depth - 1] * NUM_QUEUES
        self.stamp_counter = 0
        self.refresh_plan = []

        self.requests = []
        self.live_slots = None
        self.live_reads = {}
        self.unfinished = [[] for _ in range(NUM_QUEUES)]
        self.work_cycles = [0, 0]
        self.work_grants = [0, 0]
        self.measure = None
        self.errors = []
        self.done_log = []

    # stimulus
    def add_request(self, port, real_time, write, address, tag, cycle):
        request = Request(port, real_time, write, address, tag, cycle)
        self.sequence += 1
        request.sequence = self.sequence
        self.pending[port].append(request)
        self.requests.append(request)
        return request

    def add_refresh(self, cycle, channel):
        self.refresh_plan.append((cycle, channel))

    # ordering, aging and eligibility
    def expired(self, request):
        # The RTL's sticky bits and lap counts amount to the block difference on the unwrapped
        # counter, which is the cycle number here.
        shift = self.config.stamp_bits - 3
        return (self.cycle >> shift) - (request.written >> shift) >= EXPIRY_BLOCKS

    def stamp_older(self, first, second, behind=False):
        """True when `first` comes before `second` by the order key."""
        if first.queue == second.queue:
            return first.sequence < second.sequence
        first_expired = self.expired(first)
        second_expired = self.expired(second)

        # An expired pair is tied, and a behind read leaves it in free order.
        if first_expired and second_expired:
            return not first.write and second.write and not behind
        if first_expired != second_expired:
            return first_expired

        range_size = 1 << self.config.stamp_bits
        difference = (second.stamp - first.stamp) % range_size
        if difference == 0:
            return not first.write and second.write
        return difference < range_size // 2

    def must_precede(self, read, write):
        """The interface's order of a read before a write to its address, from their arrival."""
        if read.queue == write.queue:
            return read.sequence < write.sequence
        if self.expired(read) and self.expired(write) and read.behind:
            return False
        return read.written <= write.written

    @staticmethod
    def same_address(first, second):
        return first.channel == second.channel and first.hash == second.hash

    def stalled(self, channel, cycle):
        return any(index == channel and first <= cycle <= last for index, first, last in self.config.stalls)

    def port_enabled(self, port, cycle):
        for disabled_port, first, last in self.config.disabled:
            if disabled_port == port and first <= cycle <= last:
                return False
        return True

    def wait_count(self, slot, cycle):
        return min(cycle - slot.entered, WAIT_LIMIT)

    def aged(self, slot, cycle):
        return self.wait_count(slot, cycle) > self.config.aging_limits[slot.request.port]

    def window_slots(self, queue):
        if self.live_slots is not None:
            return self.live_slots[queue]
        return [s for s in self.windows[queue] if s is not None and not s.granted]

    def tracker_clear(self, tracker):
        return all(read.retired for read in self.trackers[tracker])

    def free_tracker(self):
        return self.trackers.index(None) if None in self.trackers else None

    def release_trackers(self):
        # A tracker stays taken while its write holds it, a read carries it, or a write it holds
        # waits for its grant. A recheck that gives a write a new tracker leaves the old one taken
        # until the reads that carry it retire.
        followed = {slot.tracker for window in self.windows for slot in window
                    if slot is not None and not slot.granted and slot.tracker is not None}
        for tracker, reads in enumerate(self.trackers):
            if reads is None or tracker in followed or not self.tracker_clear(tracker):
                continue
            writes = self.tracker_writes[tracker]
            if writes is None or all(write.presented is not None for write in writes):
                self.trackers[tracker] = None
                self.tracker_writes[tracker] = None

    def hit_banks(self):
        banks = [set(), set()]
        for queue in range(NUM_QUEUES):
            for slot in self.window_slots(queue):
                request = slot.request
                if self.channels[request.channel].row_tag(request) == HIT:
                    banks[request.channel].add(request.bank)
        return banks

    def eligible(self, slot, cycle, hit_banks, present):
        """Eligibility of a window slot in `cycle` for a command first presented in cycle `present`."""
        request = slot.request
        channel = self.channels[request.channel]
        if not self.port_enabled(request.port, cycle):
            return False
        if channel.bank_busy(request.bank, present):
            return False
        if not request.write and channel.ids_taken() >= INFLIGHT_ENTRIES:
            return False
        tag = channel.row_tag(request)
        if tag == CONFLICT and request.bank in hit_banks[request.channel] and not self.aged(slot, cycle):
            return False
        if slot.tracker is not None and not self.tracker_clear(slot.tracker):
            return False
        # A mark that the slot shows from cycle m keeps the write out of the candidate chosen in m,
        # but the candidate chosen in m - 1 may still be granted in m.
        if slot.unsettled is not None and present >= slot.unsettled + 2:
            return False
        if any(present >= start + 2 and not self.tracker_clear(tracker) for tracker, start in slot.holds):
            return False
        if any(older.presented is None for older in slot.mask):
            return False
        return True

    # one clk_arb cycle
    def step(self):
        cycle = self.cycle
        config = self.config

        # registered bank events and read-dones of the last cycle
        for channel in self.channels:
            for kind, bank, row in channel.presented_events:
                channel.apply_event(kind, bank, row, cycle - 1, config)
            channel.presented_events = []
        for channel, read in self.done_log:
            if read.read_id is not None and self.channels[channel].inflight[read.read_id] is read:
                self.channels[channel].inflight[read.read_id] = None
                self.channels[channel].taken -= 1
                read.retired = True
                self.live_reads[read.atom].remove(read)
        self.done_log = []
        self.release_trackers()

        # back-end: commands, refresh, events and read-dones presented in this cycle
        # A command whose cmd_ready is low stays in the output, and its channel grants nothing.
        holding = [channel.grant is not None and self.stalled(channel.index, cycle) for channel in self.channels]
        for channel, hold in zip(self.channels, holding):
            if channel.grant is not None and not hold:
                channel.accept(channel.grant, cycle)
        for when, index in self.refresh_plan:
            if when == cycle:
                self.channels[index].refresh(cycle)
        for channel in self.channels:
            channel.presented_events = channel.present_events(cycle)
            read = channel.present_done(cycle)
            if read is not None:
                read.done = cycle
                self.done_log.append((channel.index, read))

        if self.measure is not None and cycle >= self.measure:
            self.measure_work(cycle)

        # windows release slots granted last cycle
        for when, queue, slot_index in list(self.slot_release):
            if when == cycle:
                self.windows[queue][slot_index] = None
                self.slot_release.remove((when, queue, slot_index))
        for channel in self.channels:
            if channel.grant is not None and channel.grant.presented == cycle:
                request = channel.grant
                for index, slot in enumerate(self.windows[request.queue]):
                    if slot is not None and slot.request is request:
                        release = cycle + 1 + self.config.loop_extra
                        self.slot_release.append((release, request.queue, index))

        self.live_slots = [[s for s in w if s is not None and not s.granted] for w in self.windows]
        hit_banks = self.hit_banks()
        admitted, settled, marked = self.check_entries(cycle)
        arbiter_grants = [None if hold else self.arbitrate(channel, cycle, hit_banks)
                          for channel, hold in zip(self.channels, holding)]
        new_candidates = self.select_candidates(cycle, hit_banks)
        self.live_slots = None

        # edge: grant registers
        for channel, grant, hold in zip(self.channels, arbiter_grants, holding):
            if hold:
                continue
            channel.grant = grant
            if grant is not None:
                grant.presented = cycle + 1
                for slot in self.windows[grant.queue]:
                    if slot is not None and slot.request is grant:
                        slot.granted = True
                self.credit_counter[grant.queue] += 1
                self.unfinished[grant.queue].remove(grant)
        self.candidates = new_candidates

        # edge: settled and unsettled writes
        # A read's mark wins over a settling recheck of the same cycle.
        for slot, tracker in settled:
            slot.unsettled = None
            if tracker is not None:
                slot.tracker = tracker
        for slot in marked:
            if slot.unsettled is None:
                slot.unsettled = cycle + 1

        # edge: refill pipeline
        for queue in range(NUM_QUEUES):
            slot_entry = admitted.get(queue)
            if slot_entry is not None:
                windows = self.windows[queue]
                free = windows.index(None)
                slot_entry.entered = cycle + 1
                slot_entry.request.entered = cycle + 1
                windows[free] = slot_entry
                if not slot_entry.request.write:
                    self.live_reads.setdefault(slot_entry.request.atom, []).append(slot_entry.request)
                self.refill[queue] = None
            if self.refill[queue] is None and self.read_data[queue] is not None:
                self.refill[queue] = Refill(self.read_data[queue])
                self.read_data[queue] = None
            sram = self.sram[queue]
            if self.read_data[queue] is None and sram and sram[0].written <= cycle:
                self.read_data[queue] = sram.pop(0)

        # edge: ingress and SRAM writes on port-clock edges
        self.stamp_counter = (self.stamp_counter + 1) % (1 << config.stamp_bits)
        self.port_edges(cycle + 1)
        self.cycle += 1

    def port_edges(self, edge):
        for when, port, class_index in list(self.credit_arrivals):
            if when == edge:
                self.credits[port][class_index] += 1
                self.credit_arrivals.remove((when, port, class_index))
        for port in range(NUM_PORTS):
            if not port_edge(port, edge):
                continue
            period = port_period(port)
            held = self.ingress[port]
            if held is not None:
                held.written = edge
                held.stamp = self.stamp_counter
                self.sram[held.queue].append(held)
                self.ingress[port] = None
            for class_index in (0, 1):
                queue = 2 * port + class_index
                if self.credit_counter[queue] > 0:
                    self.credit_counter[queue] -= 1
                    self.credit_arrivals.append((edge + period, port, class_index))
            self.accept(port, edge)

    def accept(self, port, edge):
        queue = self.pending[port]
        if not queue:
            return
        request = queue[0]
        if request.cycle > edge:
            return
        class_index = 1 if request.real_time else 0
        if self.credits[port][class_index] == 0:
            return
        self.credits[port][class_index] -= 1
        queue.pop(0)
        request.accepted = edge
        self.ingress[port] = request
        self.unfinished[request.queue].append(request)

    # check ports
    def requesting_checks(self, cycle):
        requesting = []
        for offset in range(1, NUM_QUEUES + 1):
            queue = (self.check_pointer + offset) % NUM_QUEUES
            refill = self.refill[queue]
            if None not in self.windows[queue]:
                refill = None
            recheck = self.next_recheck(queue, cycle)
            if recheck is not None and (refill is None or self.recheck_turn[queue]):
                requesting.append(CheckRequest(queue, recheck.request, recheck))
            elif refill is not None:
                requesting.append(CheckRequest(queue, refill.request))
        return requesting

    def next_recheck(self, queue, cycle):
        window = self.windows[queue]
        depth = len(window)
        for offset in range(1, depth + 1):
            slot = window[(self.recheck_pointer[queue] + offset) % depth]
            if slot is None or slot.granted or slot.unsettled is None:
                continue
            if slot.unsettled <= cycle:
                return slot
        return None

    def choose_checks(self, requesting):
        return requesting[:CHECK_PORTS]

    def check_entries(self, cycle):
        served = self.choose_checks(self.requesting_checks(cycle))
        if served:
            self.check_pointer = served[-1].queue

        # refill and recheck turns
        for asked in served:
            self.recheck_turn[asked.queue] = asked.slot is None
            if asked.slot is not None:
                self.recheck_pointer[asked.queue] = self.windows[asked.queue].index(asked.slot)

        admitted = {}
        settled = []
        marked = []
        for asked in served:
            if asked.slot is not None:
                self.recheck(asked.slot, settled)
            elif asked.request.write:
                others = [o.request for o in served if o is not asked and o.slot is None]
                admitted[asked.queue] = self.check_write(asked.request, others, cycle)
            else:
                admitted[asked.queue] = self.check_read(asked.request, cycle, marked)
        return admitted, settled, marked

    def reads_to_follow(self, write, own_slots):
        """Reads of the write's address in the given own slots, older in other windows, and in flight."""
        reads = [s.request for s in own_slots if not s.request.write and self.same_address(s.request, write)]
        for queue in range(NUM_QUEUES):
            if queue == write.queue:
                continue
            for slot in self.window_slots(queue):
                other = slot.request
                if not other.write and self.same_address(other, write) and \
                        self.stamp_older(other, write, other.behind):
                    reads.append(other)
        for read in self.channels[write.channel].inflight:
            if read is not None and not read.retired and self.same_address(read, write):
                reads.append(read)
        return reads

    def read_at_head(self, write):
        """A read of the write's address at the head of another queue, with a free slot to enter."""
        for queue in range(NUM_QUEUES):
            refill = self.refill[queue]
            if queue == write.queue or refill is None or None not in self.windows[queue]:
                continue
            if not refill.request.write and self.same_address(refill.request, write):
                return True
        return False

    def check_write(self, entry, others, cycle):
        own = self.window_slots(entry.queue)
        mask = [s.request for s in own if self.same_address(s.request, entry)]
        slot = Slot(entry, cycle + 1, mask)

        # A read of the address on the other port, or waiting at the head of its queue for a
        # check, is in no window yet, so the write leaves the compare to its recheck.
        if any(not other.write and self.same_address(other, entry) for other in others) or \
                self.read_at_head(entry):
            slot.unsettled = cycle + 1
            return slot

        reads = self.reads_to_follow(entry, own)
        if reads:
            tracker = self.free_tracker()
            if tracker is None:
                slot.unsettled = cycle + 1
            else:
                self.trackers[tracker] = reads
                slot.tracker = tracker
        return slot

    def check_read(self, entry, cycle, marked):
        own = self.window_slots(entry.queue)
        mask = [s.request for s in own if self.same_address(s.request, entry)]
        entry.behind = bool(mask)
        slot = Slot(entry, cycle + 1, mask)

        # younger writes of other queues
        held = []
        for queue in range(NUM_QUEUES):
            if queue == entry.queue:
                continue
            for other in self.window_slots(queue):
                write = other.request
                if write.write and self.same_address(write, entry) and \
                        self.stamp_older(entry, write, entry.behind):
                    held.append(other)
        if not held:
            return slot

        tracker = self.free_tracker()
        if tracker is None:
            marked.extend(held)
            return slot
        self.trackers[tracker] = [entry]
        self.tracker_writes[tracker] = [other.request for other in held]
        for other in held:
            other.holds.append((tracker, cycle + 1))
        slot.carried = tracker
        return slot

    def recheck(self, slot, settled):
        write = slot.request
        if self.read_at_head(write):
            return
        older = [s for s in self.window_slots(write.queue) if s.request.sequence < write.sequence]
        reads = self.reads_to_follow(write, older)
        if not reads:
            settled.append((slot, None))
            return
        tracker = self.free_tracker()
        if tracker is not None:
            self.trackers[tracker] = reads
            settled.append((slot, tracker))

    # candidates
    def select_candidates(self, cycle, hit_banks):
        result = [[None, None] for _ in range(NUM_QUEUES)]
        for queue in range(NUM_QUEUES):
            best = [None, None]
            for slot in self.window_slots(queue):
                if not self.eligible(slot, cycle, hit_banks, cycle + 2):
                    continue
                request = slot.request
                tag = self.channels[request.channel].row_tag(request)
                if self.aged(slot, cycle):
                    key = (0, 0, request.sequence)
                else:
                    key = (1, 0 if tag == HIT else 1, request.sequence)
                if best[request.channel] is None or key < best[request.channel][0]:
                    best[request.channel] = (key, slot)
            for channel in range(NUM_CHANNELS):
                if best[channel] is not None:
                    result[queue][channel] = best[channel][1]
        return result

    # arbiter
    def arbitrate(self, channel, cycle, hit_banks):
        masked_queue = channel.grant.queue if channel.grant is not None else None
        offers = {}
        for queue in range(NUM_QUEUES):
            slot = self.candidates[queue][channel.index]
            if slot is None or queue == masked_queue or slot.granted:
                continue
            if not self.eligible(slot, cycle, hit_banks, cycle + 1):
                continue
            real_time = queue % 2 == 1
            high = real_time or self.aged(slot, cycle)
            offers[queue] = (high, slot)
        if not offers:
            return None

        level = any(high for high, _ in offers.values())
        ports = sorted({q // 2 for q, (high, _) in offers.items() if high == level})
        order = [(channel.last_port + k) % NUM_PORTS for k in range(1, NUM_PORTS + 1)]
        picked = next((p for p in order if p in ports and channel.deficit[p] > 0), None)
        if picked is None:
            for port in range(NUM_PORTS):
                channel.deficit[port] = max(self.config.weights[port], 1)
            picked = next(p for p in order if p in ports)
        channel.deficit[picked] -= 1
        channel.last_port = picked

        queue = 2 * picked + 1
        if queue not in offers or offers[queue][0] != level:
            queue = 2 * picked
        slot = offers[queue][1]
        request = slot.request

        if channel.row_tag(request) != HIT:
            channel.wait_activate[request.bank] = request.row
        if not request.write:
            read_id = channel.inflight.index(None)
            channel.inflight[read_id] = request
            channel.taken += 1
            request.read_id = read_id
        self.check_order_at_grant(request)
        return request

    def check_order_at_grant(self, request):
        """Ordering rules of the specification, asserted on every grant."""
        for older in self.unfinished[request.queue]:
            if older is request:
                break
            if older.atom == request.atom:
                self.errors.append(f"cycle {self.cycle}: {request.name} passes {older.name} in its own queue")
        if request.write:
            # A read that entered its window in this cycle holds the write only from the next one.
            for read in self.live_reads.get(request.atom, []):
                if read.entered < self.cycle and self.must_precede(read, request):
                    self.errors.append(f"cycle {self.cycle}: write {request.name} granted while "
                                       f"older read {read.name} is in a window or in flight")

    # throughput measurement of the specification, section Throughput
    def measure_work(self, cycle):
        taken = [ch.ids_taken() for ch in self.channels]
        for channel_index in range(NUM_CHANNELS):
            channel = self.channels[channel_index]
            queues_with_work = 0
            for queue in range(NUM_QUEUES):
                if self.queue_has_work(queue, channel, cycle, taken[channel_index]):
                    queues_with_work += 1
                    if queues_with_work >= 2:
                        break
            if queues_with_work >= 2:
                self.work_cycles[channel_index] += 1
                grant = channel.grant
                if grant is not None and grant.presented == cycle:
                    self.work_grants[channel_index] += 1

    def queue_has_work(self, queue, channel, cycle, taken):
        # An enable reaches the grant register two cycles after it takes effect, through the
        # candidate register, so we count a port's work from then on.
        port = queue // 2
        if not all(self.port_enabled(port, cycle - k) for k in range(3)):
            return False
        latency = IDLE_LATENCY_FAST if port < NUM_FAST_PORTS else IDLE_LATENCY_LOW
        for request in self.unfinished[queue]:
            if request.accepted > cycle - latency:
                break
            if request.channel != channel.index:
                continue
            if channel.bank_busy(request.bank, cycle) or channel.row_tag(request) == CONFLICT:
                continue
            if not request.write and taken >= INFLIGHT_ENTRIES:
                continue
            if request.write and any(self.stamp_older(read, request, read.behind)
                                     for read in self.live_reads.get(request.atom, [])):
                continue
            return True
        if self.channels[channel.index].grant is not None:
            grant = self.channels[channel.index].grant
            if grant.queue == queue and grant.presented == cycle and \
                    grant.accepted <= cycle - latency:
                return True
        return False

    # run
    def run(self, cycles=None, limit=100000):
        end = cycles if cycles is not None else limit
        if self.cycle == 0:
            self.port_edges(0)
        while self.cycle < end:
            self.step()
            if cycles is None and self.idle():
                break
        return self

    def idle(self):
        if any(self.pending) or any(self.unfinished):
            return False
        if any(ch.grant is not None or ch.dones or ch.events for ch in self.channels):
            return False
        if self.done_log:
            return False
        return all(when < self.cycle for when, _ in self.refresh_plan)

    def grant_rate(self):
        rates = []
        for channel in range(NUM_CHANNELS):
            if self.work_cycles[channel] == 0:
                rates.append(None)
            else:
                rates.append(100.0 * self.work_grants[channel] / self.work_cycles[channel])
        return rates


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth-table", action="store_true", help="grant rate against window depth")
    parser.add_argument("--loop-extra", type=int, default=0, help="cycles added to the refill loop")
    parser.add_argument("--trace", action="store_true", help="print the life of every request")
    parser.add_argument("cases", nargs="*", help="case files to run")
    args = parser.parse_args(argv)

    if args.depth_table:
        from workloads import print_depth_table
        print_depth_table(args.loop_extra)
        return 0

    from case_file import run_case_file
    failures = 0
    for path in args.cases:
        problems = run_case_file(path, trace=args.trace)
        status = "FAIL" if problems else "PASS"
        print(f"{status} {path}")
        for problem in problems:
            print(f"  {problem}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
