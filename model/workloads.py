"""Sustained workloads for the grant rate against window depth."""

import multiprocessing

from mpa_model import Backend, Config, Model, PORT_NAMES

DEPTHS = (2, 3, 4, 5, 6)
# Six ports starting together need six checks at once, so the first refills wait for the two
# check ports. We measure the streaming workloads after that start.
WARM_UP = 100


def stream_address(port, index):
    # Port p streams over its own 128 atoms of row 0, banks 2p and 2p+1, both channels and every
    # column. The channel changes on every request and the bank on every second one.
    channel = index & 1
    bank = (index >> 1) & 1
    column = (index >> 2) % 32
    return (port << 13) | (bank << 12) | (column << 7) | (channel << 6)


def add_stream(model, port, real_time, count, write_every=0, start=0, first_index=0):
    for index in range(first_index, first_index + count):
        write = write_every == 1 or (write_every > 1 and index % write_every == 0)
        model.add_request(port, real_time, write, stream_address(port, index), index % 256, start)


STREAMS = (
    # port, real-time, writes
    ("cpu", False, 0),
    ("gpu", False, 1),
    ("npu", True, 0),
    ("isp", False, 3),
    ("vid", True, 1),
    ("dsp", False, 2),
)


def streaming(depth, loop_extra, reads_only=False, blocked_write=False, cycles=1000):
    config = Config(window_depth=depth, loop_extra=loop_extra)
    backend = Backend(read_latency=17 if reads_only else 12, act_delay=3, pre_delay=3)
    # The safety island stays disabled, so its read waits in its window for the whole run and the
    # CPU's younger write to that address stays blocked in the CPU window.
    if blocked_write:
        saf = PORT_NAMES.index("saf")
        config.disabled = ((saf, 0, cycles),)
    model = Model(config, backend)
    if blocked_write:
        blocker = stream_address(saf, 5)
        model.add_request(saf, False, False, blocker, 1, 0)
    for name, real_time, writes in STREAMS:
        port = PORT_NAMES.index(name)
        if blocked_write and name == "cpu":
            add_stream(model, port, real_time, 4)
            model.add_request(port, real_time, True, blocker, 200, 0)
            add_stream(model, port, real_time, 1000, first_index=4)
            continue
        add_stream(model, port, real_time, 1000, 0 if reads_only else writes)
    model.measure = WARM_UP
    model.run(cycles=cycles)
    return model


def two_queues(depth, loop_extra, rounds=3, round_cycles=400, disabled_cycles=160):
    # Both ports are held off for a while each round, so that their queues fill and then drain at
    # full rate. A fast port alone sends only one request every other cycle.
    config = Config(window_depth=depth, loop_extra=loop_extra)
    cpu = PORT_NAMES.index("cpu")
    gpu = PORT_NAMES.index("gpu")
    config.disabled = tuple((port, r * round_cycles, r * round_cycles + disabled_cycles - 1)
                            for r in range(rounds) for port in (cpu, gpu))
    model = Model(config, Backend(read_latency=12, act_delay=3, pre_delay=3))
    add_stream(model, cpu, False, 2000)
    add_stream(model, gpu, False, 2000, write_every=2)
    model.measure = 0
    model.run(cycles=rounds * round_cycles)
    return model


WORKLOADS = (
    ("six queues streaming hits, both channels", lambda d, x: streaming(d, x)),
    ("two backlogged queues, channels alternating", lambda d, x: two_queues(d, x)),
    ("reads only, read-done after 17 cycles", lambda d, x: streaming(d, x, reads_only=True)),
    ("one blocked write among streaming queues", lambda d, x: streaming(d, x, blocked_write=True)),
)


def table_cell(job):
    index, depth, loop_extra = job
    title, build = WORKLOADS[index]
    model = build(depth, loop_extra)
    if model.errors:
        raise RuntimeError(f"{title}, depth {depth}: {model.errors[0]}")
    return model.grant_rate()


def depth_table(loop_extra=0, processes=2):
    jobs = [(index, depth, loop_extra) for index in range(len(WORKLOADS)) for depth in DEPTHS]
    with multiprocessing.Pool(processes) as pool:
        rates = pool.map(table_cell, jobs, chunksize=1)
    rows = []
    for index, (title, _) in enumerate(WORKLOADS):
        rows.append((title, rates[index * len(DEPTHS):(index + 1) * len(DEPTHS)]))
    return rows


def format_rate(rates):
    return "/".join("-" if r is None else f"{r:.1f}" for r in rates)


def print_depth_table(loop_extra=0):
    rows = depth_table(loop_extra)
    title_width = max(len(title) for title, _ in rows)
    loop = 3 + loop_extra
    print(f"grant rate per channel in %, channel 0/1, refill loop {loop} cycles")
    print(" " * title_width + "".join(f"  depth {d:<5}" for d in DEPTHS))
    for title, cells in rows:
        print(title.ljust(title_width) + "".join(f"  {format_rate(c):<11}" for c in cells))
    full = [depth for column, depth in enumerate(DEPTHS)
            if all(min(cells[column]) >= 100.0 for _, cells in rows)]
    print(f"depths at 100% in every workload: {', '.join(map(str, full)) or 'none'}")
    print(f"A slot is granted, freed, refilled and offered again every {loop + 1} cycles, so a queue "
          f"granted in every cycle needs {loop + 1} slots and one granted every other cycle needs "
          f"{(loop + 2) // 2}.")
