#!/usr/bin/env python3
"""Channel 0's grant rate under head-of-line loss in the windows, for three channel orders."""

import argparse
import multiprocessing
import random
import sys

from mpa_model import Backend, Config, Model, NUM_FAST_PORTS
from workloads import WARM_UP

SEEDS = range(1, 7)
DEPTHS = (4, 6)
CYCLES = 1100
REQUESTS = 1000


# Channel of the n-th request of a queue

def alternating(depth, rng, index):
    return index & 1


def random_order(depth, rng, index):
    return rng.randrange(2)


def depth_then_one(depth, rng, index):
    return 0 if index % (depth + 1) == depth else 1


ORDERS = (
    ("alternating", alternating, False),
    ("random", random_order, True),
    ("depth for channel 1, then one for channel 0", depth_then_one, False),
)


def channel_address(port, channel, count):
    # Every request of a port and channel is a row hit in one of the port's two banks, and no
    # atom comes again within the run's queue depth.
    bank = count & 1
    column = (count >> 1) % 32
    return (port << 13) | (bank << 12) | (column << 7) | (channel << 6)


def grant_rate(job):
    order, depth, seed, cycles = job
    title, channel_of, _ = ORDERS[order]
    rng = random.Random(seed)
    model = Model(Config(window_depth=depth), Backend(read_latency=17, act_delay=3, pre_delay=3))

    for port in range(NUM_FAST_PORTS):
        counts = [0, 0]
        for index in range(REQUESTS):
            channel = channel_of(depth, rng, index)
            address = channel_address(port, channel, counts[channel])
            counts[channel] += 1
            model.add_request(port, False, False, address, index % 256, 0)

    model.measure = WARM_UP
    model.run(cycles=cycles)
    if model.errors:
        raise RuntimeError(f"{title}, depth {depth}, seed {seed}: {model.errors[0]}")
    rate = model.grant_rate()[0]
    if rate is None:
        raise RuntimeError(f"{title}, depth {depth}, seed {seed}: no cycle with work for channel 0")
    return rate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--processes", type=int, default=2)
    arguments = parser.parse_args()

    jobs = [(order, depth, seed, arguments.cycles)
            for order, (_, _, seeded) in enumerate(ORDERS) for depth in DEPTHS
            for seed in (SEEDS if seeded else SEEDS[:1])]
    try:
        with multiprocessing.Pool(arguments.processes) as pool:
            rates = pool.map(grant_rate, jobs, chunksize=1)
    except RuntimeError as error:
        print(f"head-of-line: {error}", file=sys.stderr)
        return 1

    print(f"channel 0's grant rate in %, six fast ports streaming best-effort read hits, "
          f"read-done after 17 cycles, measured in cycles {WARM_UP} to {arguments.cycles - 1}")
    for order, (title, _, seeded) in enumerate(ORDERS):
        for depth in DEPTHS:
            cell = [r for (o, d, _, _), r in zip(jobs, rates) if o == order and d == depth]
            figure = f"{min(cell):.1f} to {max(cell):.1f} (seeds {SEEDS[0]} to {SEEDS[-1]})" \
                if seeded else f"{cell[0]:.1f}"
            print(f"{title:<46}depth {depth}  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
