"""Reference model against the directed cases, plus unit checks of the model itself."""

import glob
import os
import random
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

from case_file import CaseError, parse_case, run_case, run_case_file  # noqa: E402
from mpa_model import (INFLIGHT_ENTRIES, Backend, Config, Model, PORT_NAMES,  # noqa: E402
                       map_address)
import workloads  # noqa: E402

CASE_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
CASES = sorted(glob.glob(os.path.join(CASE_DIR, "*.case")))


def port(name):
    return PORT_NAMES.index(name)


# directed cases
def test_cases_present():
    assert CASES, "no case files in tests/cases"


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p) for p in CASES])
def test_case(path):
    problems = run_case_file(path)
    assert not problems, "\n".join(problems)


def test_bad_case_is_reported():
    problems = run_case_file(os.path.join(MODEL_DIR, "bad_case.case"))
    assert any(p.startswith("order:") for p in problems)


def test_bad_latency_is_reported():
    problems = run_case_file(os.path.join(MODEL_DIR, "bad_latency.case"))
    assert any(p.startswith("cpu:1 latency") for p in problems)
    assert any(p.startswith("gpu:2 latency") for p in problems)


def test_burst_and_settings_are_read():
    case = parse_case(os.path.join(MODEL_DIR, "bad_latency.case"))
    assert [r[4] for r in case.requests] == [0x00208000, 0x00209000, 0x00209080]
    assert [r[5] for r in case.requests] == [1, 1, 2]
    assert case.enables == [(0, 0xFE), (200, 0xFF)]
    assert case.stalls == [(1, 0, 100)]
    assert case.aging == {port("gpu"): 1023}


@pytest.mark.parametrize("line", ["enable 10 1ff", "stall 10 2 5", "stall 10 0 0", "aging cpu 1024",
                                  "burst 1 cpu be rd 00001000 1 2", "expect latency cpu:x 4"])
def test_bad_setting_lines(tmp_path, line):
    path = tmp_path / "bad.case"
    path.write_text(f"req 1 cpu be rd 00001000 1\n{line}\nexpect max_latency 12\n")
    with pytest.raises(CaseError):
        parse_case(str(path))


def test_unreadable_case(tmp_path):
    path = tmp_path / "broken.case"
    path.write_text("req 1 cpu be rd 00001000\nexpect max_latency 12\n")
    with pytest.raises(CaseError):
        parse_case(str(path))


def test_unknown_reference(tmp_path):
    path = tmp_path / "unknown.case"
    path.write_text("req 1 cpu be rd 00001000 1\nexpect order cpu:1 gpu:1\n")
    assert run_case_file(str(path))


# address map
def test_address_map_example():
    channel, bank, row, column, _ = map_address(0x00123480)
    assert (channel, column, bank, row) == (0, 9, 1, 0x0012)


def test_hash_ignores_byte_offset():
    assert map_address(0x12345640)[4] == map_address(0x1234567F)[4]


# latency
@pytest.mark.parametrize("name,latency", [("cpu", 7), ("dsp", 7), ("saf", 9), ("dma", 9)])
def test_idle_latency(name, latency):
    model = Model()
    request = model.add_request(port(name), False, False, 0x00400000, 1, 21)
    model.run()
    assert request.presented - request.accepted == latency


# ordering
def test_write_waits_for_read_done():
    model = Model(backend=Backend(read_latency=30))
    read = model.add_request(port("gpu"), False, False, 0x00808000, 1, 1)
    write = model.add_request(port("cpu"), False, True, 0x00808000, 2, 5)
    model.run()
    assert not model.errors
    assert write.presented > read.done


def test_younger_read_may_pass_older_write():
    model = Model(backend=Backend(read_latency=30))
    blocker = model.add_request(port("npu"), False, False, 0x00808000, 1, 1)
    write = model.add_request(port("cpu"), False, True, 0x00808000, 2, 3)
    read = model.add_request(port("gpu"), False, False, 0x00808000, 3, 5)
    model.run()
    assert not model.errors
    assert read.presented < write.presented
    assert write.presented > blocker.done


def test_older_read_holds_younger_write():
    # The write enters its window behind a read of a disabled port (npu) while the older read of gpu
    # still waits in its SRAM behind five reads. Once gpu is enabled, that read reaches its window
    # and holds the write until its read-done.
    config = Config(disabled=((port("gpu"), 0, 120), (port("npu"), 0, 200)))
    model = Model(config, Backend(read_latency=60))
    blocker = model.add_request(port("npu"), False, False, 0x00808000, 1, 1)
    for index in range(5):
        model.add_request(port("gpu"), False, False, 0x0080a000 + 0x80 * index, 1 + index, 3)
    read = model.add_request(port("gpu"), False, False, 0x00808000, 6, 3)
    write = model.add_request(port("cpu"), False, True, 0x00808000, 1, 40)
    model.run()
    assert not model.errors
    assert write.presented > blocker.done
    assert write.presented > read.done


@pytest.mark.parametrize("latency,outcome", [(5, "first"), (6, "first"), (7, "held"), (8, "held")])
def test_hold_starts_after_the_read_enters(latency, outcome):
    # The read-done of an older DSP read frees the write in the cycle of the GPU read's check
    # (latency 5), one cycle later (6), or after it (7, 8). The read sits behind six GPU reads
    # that wait for a late activate.
    model = Model(backend=Backend(read_latency=latency, act_delay=20, pre_delay=4))
    model.add_request(port("dsp"), False, False, 0x00770600, 1, 1)
    for index in range(6):
        model.add_request(port("gpu"), False, False, 0x00509000 | (index << 7), index + 1, 1 + 2 * index)
    read = model.add_request(port("gpu"), False, False, 0x00770600, 10, 13)
    write = model.add_request(port("cpu"), False, True, 0x00770600, 1, 15)
    model.run()
    assert not model.errors
    assert read.entered > write.entered
    if outcome == "first":
        assert write.presented == read.entered + latency - 5
    else:
        assert write.presented > read.done


def test_read_behind_own_write_waits_to_hold():
    # vid's write W and its younger read R1 wait in vid's window while vid is disabled. gpu's
    # write W0 enters behind R1's window entry and waits for R1. gpu's read R must hold W, but
    # W0 is in its window, so R stays in its refill register until gpu has been granted.
    # Entering at once would close the chain W, R, W0, R1, W.
    model = Model(Config(disabled=((port("vid"), 0, 149),)))
    write = model.add_request(port("vid"), False, True, 0x00770600, 1, 1)
    younger = model.add_request(port("vid"), False, False, 0x00770600, 2, 3)
    own_write = model.add_request(port("gpu"), False, True, 0x00770600, 1, 11)
    read = model.add_request(port("gpu"), False, False, 0x00770600, 2, 13)
    model.run(limit=2000)
    assert not model.errors
    assert all(r.presented is not None for r in model.requests)
    assert write.presented < younger.presented < own_write.presented < read.presented
    assert read.entered > own_write.presented


def test_stall_holds_command():
    model = Model(Config(stalls=((0, 5, 30),)))
    first = model.add_request(port("cpu"), False, False, 0x00400000, 1, 1)
    second = model.add_request(port("gpu"), False, False, 0x00401000, 1, 1)
    model.run()
    assert first.presented <= 30
    assert second.presented > 31


def test_random_traffic_to_few_addresses():
    for seed in range(200):
        rng = random.Random(seed)
        model = Model(backend=Backend(rng.choice((5, 17, 40)), rng.choice((2, 10, 20)), rng.choice((2, 4))))
        addresses = (0x00770600, 0x00770640, 0x00509000, 0x00509080, 0x01509000)
        stimulus = sorted((rng.randrange(1, 100), rng.randrange(8), rng.random() < 0.3,
                           rng.random() < 0.4, rng.choice(addresses)) for _ in range(40))
        for tag, (cycle, port_index, real_time, write, address) in enumerate(stimulus):
            model.add_request(port_index, real_time, write, address, tag, cycle)
        model.run(limit=20000)
        assert not model.errors, f"seed {seed}: {model.errors[0]}"
        assert all(r.presented is not None for r in model.requests), f"seed {seed}"


def test_stamp_order_wraps():
    model = Model(Config(stamp_bits=4))
    older = model.add_request(0, False, False, 0, 1, 0)
    younger = model.add_request(1, False, True, 0, 1, 0)
    older.stamp, younger.stamp = 14, 2
    assert model.stamp_older(older, younger)
    assert not model.stamp_older(younger, older)
    younger.stamp = 14
    assert model.stamp_older(older, younger)


def test_stamp_counter_pauses_for_old_entry():
    config = Config(stamp_bits=6, disabled=((port("isp"), 0, 400),))
    model = Model(config)
    model.add_request(port("isp"), False, False, 0x00100000, 1, 1)
    model.run(cycles=200)
    waiting = model.windows[2 * port("isp")][0].request
    assert (model.stamp_counter - waiting.stamp) % 64 == 16


# resources
def test_inflight_limit():
    model = Model(backend=Backend(read_latency=120))
    for index in range(48):
        model.add_request(index % 6, index % 2 == 1, False, 0x01000000 | (index << 7), index, 1 + index // 6)
    peak = 0
    model.run(cycles=40)
    while model.cycle < 400:
        model.step()
        peak = max(peak, model.channels[0].ids_taken())
    assert peak == INFLIGHT_ENTRIES
    assert all(r.presented is not None for r in model.requests)
    read_ids = {}
    for request in model.requests:
        assert request.read_id is not None
        read_ids.setdefault(request.read_id, []).append((request.presented, request.done))
    for spans in read_ids.values():
        spans.sort()
        for (_, done), (presented, _) in zip(spans, spans[1:]):
            assert presented > done


def test_weights_share_grants():
    # Three queues fill while their ports are disabled, then drain on channel 0 alone.
    weights = [4] * 8
    weights[port("cpu")] = 8
    weights[port("gpu")] = 2
    names = ("cpu", "gpu", "npu")
    disabled = tuple((port(name), 0, 199) for name in names)
    model = Model(Config(weights=tuple(weights), disabled=disabled))
    for name in names:
        for index in range(64):
            model.add_request(port(name), False, False, workloads.stream_address(port(name), 2 * index),
                              index, 1)
    model.run(cycles=260)
    granted = [r for r in model.requests if r.presented is not None and r.presented >= 200]
    share = {name: sum(1 for r in granted if r.port == port(name)) for name in names}
    assert share["cpu"] >= share["npu"] > share["gpu"]


def test_refresh_does_not_hang_bank(tmp_path):
    case_path = tmp_path / "refresh.case"
    case_path.write_text("""backend 17 2 2
req 1 cpu be rd 01000000 1
req 61 gpu be rd 01000100 1
req 61 npu be rd 01000180 1
refresh 62 0
expect max_latency 40
""")
    model = run_case(parse_case(str(case_path)))
    assert all(r.presented is not None for r in model.requests)
    assert not any(ch.wait_activate[0] for ch in model.channels)


# grant rate
def test_depth_four_sustains_two_queues():
    model = workloads.two_queues(4, 0, rounds=2)
    assert min(model.grant_rate()) > 99.0


def test_depth_two_halves_two_queues():
    model = workloads.two_queues(2, 0, rounds=2)
    assert max(model.grant_rate()) < 55.0
