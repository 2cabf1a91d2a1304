#!/usr/bin/env python3
"""Grant rate of the testbench's workload run against the number of check ports and their choice."""

import argparse
import multiprocessing
import random

import mpa_model
from mpa_model import Backend, Config, Model, NUM_FAST_PORTS, NUM_QUEUES, port_edge

SEEDS = 6
WARM_UP = 300
BLOCKED_WRITE_CYCLES = 2500
READS_ONLY_CYCLES = 1500

# (choice, ports); "unlimited" serves every queue that asks for a check at once
ARRANGEMENTS = (
    ("round robin", 2),
    ("one per channel first", 2),
    ("oldest per channel first", 2),
    ("round robin", 3),
    ("one per channel first", 3),
    ("round robin", 4),
    ("two per channel", 4),
    ("round robin", NUM_QUEUES),
)


def make_address(channel, bank, row, column):
    # the testbench's map: bank bits are XORed with the row
    return (row << 16) | (((bank ^ row) & 0xF) << 12) | (column << 7) | (channel << 6)


# Choice of the refills and rechecks to serve in one cycle

def choose(requesting, choice, ports):
    if choice == "oldest per channel first":
        requesting = sorted(requesting, key=lambda asked: asked.request.accepted)
    by_channel = [[asked for asked in requesting if asked.request.channel == c] for c in range(2)]
    if choice == "two per channel":
        return by_channel[0][:ports // 2] + by_channel[1][:ports // 2]
    if choice == "round robin":
        return requesting[:ports]
    served = [waiting[0] for waiting in by_channel if waiting]
    for asked in requesting:
        if len(served) >= ports:
            break
        if asked not in served:
            served.append(asked)
    return served[:ports]


def choose_checks_with(choice, ports):
    def choose_checks(self, requesting):
        return choose(requesting, choice, ports)
    return choose_checks


# The testbench's workload run, first two phases

def workload(seed):
    rng = random.Random(seed)
    model = Model(Config(window_depth=4), Backend(read_latency=17, act_delay=2, pre_delay=2))
    rate = [60 if p < NUM_FAST_PORTS else 40 for p in range(8)]
    real_time_pct = [40 if p < NUM_FAST_PORTS else 20 for p in range(8)]
    write_pct = [30] * 8
    enabled = [True] * 8
    count = [0] * 8
    tags = [0] * 8

    def generate(cycle):
        for port in range(8):
            if not enabled[port] or not port_edge(port, cycle + 1) or len(model.pending[port]) >= 2:
                continue
            if rng.randrange(100) >= rate[port]:
                continue
            real_time = rng.randrange(100) < real_time_pct[port]
            write = rng.randrange(100) < write_pct[port]
            channel = count[port] & 1
            bank = 2 * port + count[port] % 2
            column = (count[port] // 2) % 32
            address = make_address(channel, bank, 0x200 + port, column)
            model.add_request(port, real_time, write, address, tags[port], cycle + 1)
            tags[port] = (tags[port] + 1) % 256
            count[port] += 1

    # A write from port 4 follows each read that another port has just been granted.
    def inject():
        if model.pending[4] or model.unfinished[8] or model.unfinished[9] or model.ingress[4] is not None:
            return
        reads = [r for r in model.requests if not r.write and r.presented is not None and r.port != 4
                 and model.cycle - r.presented < 4 and r.done is None]
        if reads:
            model.add_request(4, False, True, reads[-1].address, tags[4], model.cycle + 1)
            tags[4] = (tags[4] + 1) % 256

    def run(cycles, blocked_write=False):
        for _ in range(cycles):
            generate(model.cycle)
            if blocked_write:
                inject()
            model.step()

    def counters():
        return list(model.work_grants), list(model.work_cycles)

    model.measure = 0
    model.port_edges(0)
    run(WARM_UP)
    enabled[4] = False
    start = counters()
    run(BLOCKED_WRITE_CYCLES, blocked_write=True)
    blocked = counters()
    write_pct[:] = [0] * 8
    enabled[4] = True
    run(100)
    reads_start = counters()
    run(READS_ONLY_CYCLES)
    reads = counters()
    if model.errors:
        raise RuntimeError(model.errors[0])
    rates = []
    for (grants_a, work_a), (grants_b, work_b) in ((start, blocked), (reads_start, reads)):
        rates.append(min(100.0 * (grants_b[c] - grants_a[c]) / (work_b[c] - work_a[c]) for c in range(2)))
    return rates


def job(arguments):
    choice, ports, seed = arguments
    mpa_model.CHECK_PORTS = ports
    Model.choose_checks = choose_checks_with(choice, ports)
    return workload(seed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()
    jobs = [(choice, ports, seed) for choice, ports in ARRANGEMENTS for seed in range(SEEDS)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(job, jobs)
    print(f"lower channel's grant rate in %, seeds 0 to {SEEDS - 1}")
    print(f"{'check ports':<14}{'choice':<28}{'blocked-write phase':<44}reads-only phase")
    for index, (choice, ports) in enumerate(ARRANGEMENTS):
        rows = results[index * SEEDS:(index + 1) * SEEDS]
        label = "unlimited" if ports == NUM_QUEUES else str(ports)
        blocked = " ".join(f"{r[0]:6.2f}" for r in rows)
        reads = " ".join(f"{r[1]:6.2f}" for r in rows)
        print(f"{label:<14}{choice:<28}{blocked:<44}{reads}")


if __name__ == "__main__":
    main()
