"""Reference model against the directed cases, plus unit checks of the model itself."""

import glob
import os
import random
import sys

import pytest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

from case_file import CaseError, parse_case, run_case, run_case_file  # noqa: E402
from mpa_model import (INFLIGHT_ENTRIES, NUM_TRACKERS, Backend, Config, Model, PORT_NAMES,  # noqa: E402
                       Refill, Request, Slot, map_address)
import workloads  # noqa: E402

CASE_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
CASES = sorted(glob.glob(os.path.join(CASE_DIR, "*.case")))


def port(name):
    return PORT_NAMES.index(name)


def run_until(model, done, limit=2000):
    if model.cycle == 0:
        model.port_edges(0)
    while not done() and model.cycle < limit:
        model.step()


def slot_of(model, request):
    return next(s for s in model.windows[request.queue] if s is not None and s.request is request)


# A request placed straight into a window or refill register, tagged with its stamp
def placed_request(model, name, write, address, stamp):
    request = Request(port(name), False, write, address, stamp, 0)
    request.stamp = stamp
    request.accepted = request.written = request.entered = 0
    model.requests.append(request)
    model.unfinished[request.queue].append(request)
    return request


def place_in_window(model, request, unsettled=None):
    slot = Slot(request, 0, [], unsettled=unsettled)
    window = model.windows[request.queue]
    window[window.index(None)] = slot
    if not request.write:
        model.live_reads.setdefault(request.atom, []).append(request)
    return slot


# all trackers carried by a read that never retires
def take_all_trackers(model):
    carrier = Request(port("dma"), False, False, 0x07f00000, 1, 0)
    model.trackers = [[carrier] for _ in range(NUM_TRACKERS)]


# directed cases
def test_cases_present():
    assert CASES, "no case files in tests/cases"


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p) for p in CASES])
def test_case(path):
    problems = run_case_file(path)
    assert not problems, "\n".join(problems)


# listed misses and the expectation that each breaks
# Any other problem fails the test outright, so that a broken case file is not taken as the known miss.
ORDER_MISSES = {"expired_behind_read_holds_younger_write": "after_done: vid:6 presented",
                "expired_younger_read_of_disabled_port": "vid:6 latency"}


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="the model, like the RTL, orders two expired requests as the interface allows and not "
                          "by arrival")
@pytest.mark.parametrize("name", sorted(ORDER_MISSES))
def test_order_miss(name):
    problems = run_case_file(os.path.join(CASE_DIR, "order_misses", name + ".case"))
    others = [p for p in problems if not p.startswith(ORDER_MISSES[name])]
    if others:
        pytest.fail("\n".join(others))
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


@pytest.mark.parametrize("trackers", ["free", "taken"])
@pytest.mark.parametrize("latency,outcome", [(5, "first"), (6, "first"), (7, "held"), (8, "held")])
def test_hold_starts_after_the_read_enters(latency, outcome, trackers):
    # The read-done of an older DSP read frees the write in the cycle of the GPU read's check
    # (latency 5), one cycle later (6), or after it (7, 8). The read sits behind six GPU reads
    # that wait for a late activate. With trackers taken, three writes follow reads of the
    # disabled NPU and the CPU write takes the fourth, so the read marks the write unsettled
    # instead of holding it, with the same timing.
    config = Config(disabled=((port("npu"), 0, 299),)) if trackers == "taken" else Config()
    model = Model(config, Backend(read_latency=latency, act_delay=20, pre_delay=4))
    if trackers == "taken":
        for index, name in enumerate(("isp", "vid", "saf")):
            address = 0x00a10000 | (index << 7)
            model.add_request(port("npu"), False, False, address, index + 1, 1)
            model.add_request(port(name), False, True, address, 1, 5)
    model.add_request(port("dsp"), False, False, 0x00770600, 1, 1)
    for index in range(6):
        model.add_request(port("gpu"), False, False, 0x00509000 | (index << 7), index + 1, 1 + 2 * index)
    read = model.add_request(port("gpu"), False, False, 0x00770600, 10, 13)
    write = model.add_request(port("cpu"), False, True, 0x00770600, 1, 15)

    run_until(model, lambda: read.entered is not None)
    slot = slot_of(model, write)
    if trackers == "taken":
        assert slot.unsettled == read.entered and not slot.holds
    else:
        assert slot.unsettled is None and [start for _, start in slot.holds] == [read.entered]

    model.run()
    assert not model.errors
    assert read.entered > write.entered
    if outcome == "first":
        assert write.presented == read.entered + latency - 5
    else:
        assert write.presented > read.done


def test_read_behind_own_write_enters_at_once():
    # vid's write W and its younger read R1 wait in vid's window while vid is disabled. gpu's
    # write W0 follows R1, and gpu's read R behind W0 enters its window with the same delay as
    # W0, without waiting for gpu's grants. W is older than R, so R does not hold it. R is behind
    # W0, which changes nothing while the stamps are fresh.
    model = Model(Config(disabled=((port("vid"), 0, 149),)))
    write = model.add_request(port("vid"), False, True, 0x00770600, 1, 1)
    younger = model.add_request(port("vid"), False, False, 0x00770600, 2, 3)
    own_write = model.add_request(port("gpu"), False, True, 0x00770600, 1, 11)
    read = model.add_request(port("gpu"), False, False, 0x00770600, 2, 13)
    model.run(limit=2000)
    assert not model.errors
    assert all(r.presented is not None for r in model.requests)
    assert write.presented < younger.presented < own_write.presented < read.presented
    assert read.behind and read.entered < own_write.presented
    assert read.entered - read.written == own_write.entered - own_write.written


def test_fresh_behind_read_holds_younger_write():
    # gpu's read R waits behind gpu's own write W0 while gpu is disabled, and vid's write W
    # arrives later. R is behind, but its stamp is fresh and older than W's, so W waits for R's
    # read-done.
    model = Model(Config(disabled=((port("gpu"), 0, 99),)), Backend(read_latency=20))
    own_write = model.add_request(port("gpu"), False, True, 0x00770600, 1, 1)
    read = model.add_request(port("gpu"), False, False, 0x00770600, 2, 3)
    write = model.add_request(port("vid"), False, True, 0x00770600, 1, 21)
    model.run(limit=2000)
    assert not model.errors
    assert read.behind and not model.expired(read)
    assert own_write.presented < read.presented < read.done < write.presented


def expired_ring(model_class):
    # vid's write W and read X enter their window while vid is disabled, so X is behind W.
    # gpu's write W0 and read R wait in gpu's SRAM behind five channel 1 reads, one of them held
    # in the output by a stall, and are checked once the stall ends, with every stamp expired.
    # A stall of channel 0 keeps W0 in gpu's window while R is checked, so R is behind W0.
    config = Config(stamp_bits=6, disabled=((port("vid"), 0, 199),), stalls=((1, 5, 60), (0, 5, 150)))
    model = model_class(config, Backend(read_latency=20))
    model.add_request(port("dsp"), False, False, 0x00880600, 1, 1)
    write = model.add_request(port("vid"), False, True, 0x00770600, 1, 1)
    read_x = model.add_request(port("vid"), False, False, 0x00770600, 2, 3)
    for index in range(5):
        model.add_request(port("gpu"), False, False, 0x00509040 + 0x80 * index, index + 1, 1 + 2 * index)
    own_write = model.add_request(port("gpu"), False, True, 0x00770600, 6, 11)
    read_r = model.add_request(port("gpu"), False, False, 0x00770600, 7, 13)
    return model, (write, read_x, own_write, read_r)


def test_expired_behind_reads_are_order_free():
    # X and R are behind their own queue's writes, so within the expired tie neither holds the
    # other queue's write and W0 does not follow X. W0 then goes ahead of X, which arrived
    # earlier.
    model, ring = expired_ring(Model)
    write, read_x, own_write, read_r = ring
    run_until(model, lambda: read_r.entered is not None)
    assert all(model.expired(r) for r in ring)
    assert own_write.entered > read_x.entered and read_x.behind and read_r.behind
    assert slot_of(model, own_write).tracker is None and not slot_of(model, write).holds
    model.run(limit=1000)
    assert not model.errors
    assert own_write.presented < read_r.presented < write.presented < read_x.presented


def test_expired_ring_without_behind_exception():
    # If the expired tie put every read first, W0 would follow X and R would hold W, while X
    # waits for W and R for W0, and none of the four would be granted.
    class ReadAlwaysFirst(Model):
        def stamp_older(self, first, second, behind=False):
            return Model.stamp_older(self, first, second)

    model, ring = expired_ring(ReadAlwaysFirst)
    model.run(limit=1000)
    assert all(r.presented is None for r in ring)


def test_expired_read_holds_younger_fresh_write():
    # npu's read R waits behind its disabled port until its stamp expires. cpu's write W comes
    # later with a fresh stamp that the modulo compare alone would put before R's, and W waits
    # for R's read-done.
    model = Model(Config(stamp_bits=6, disabled=((port("npu"), 0, 299),)), Backend(read_latency=20))
    read = model.add_request(port("npu"), False, False, 0x00770600, 1, 1)
    write = model.add_request(port("cpu"), False, True, 0x00770600, 1, 100)
    run_until(model, lambda: write.entered is not None)
    assert model.expired(read) and not model.expired(write)
    assert (write.stamp - read.stamp) % 64 >= 32
    assert slot_of(model, write).tracker is not None
    model.run(limit=2000)
    assert not model.errors
    assert write.presented > read.done


def test_expired_tie_puts_read_first():
    # cpu's write W waits behind its disabled port, and npu's younger read R waits in npu's SRAM
    # behind five channel 1 reads until a stall ends. Both stamps have expired at R's check, R
    # is not behind, so R holds W although W arrived first.
    config = Config(stamp_bits=6, disabled=((port("cpu"), 0, 79),), stalls=((1, 5, 60),))
    model = Model(config, Backend(read_latency=40))
    write = model.add_request(port("cpu"), False, True, 0x00770600, 1, 1)
    for index in range(5):
        model.add_request(port("npu"), False, False, 0x00509040 + 0x80 * index, index + 1, 1 + 2 * index)
    read = model.add_request(port("npu"), False, False, 0x00770600, 6, 11)
    run_until(model, lambda: read.entered is not None)
    assert model.expired(read) and model.expired(write) and not read.behind
    assert slot_of(model, write).holds
    model.run(limit=2000)
    assert not model.errors
    assert write.presented > read.done


def test_younger_read_of_disabled_port_leaves_older_write():
    # An isp read waits for its disabled port for a long time. cpu's write W and npu's younger
    # read R of a disabled port arrive meanwhile with their own stamps, so R holds nothing and W
    # goes at once.
    model = Model(Config(stamp_bits=12, disabled=((port("isp"), 0, 3000), (port("npu"), 0, 3000))))
    model.add_request(port("isp"), False, False, 0x00100000, 1, 1)
    write = model.add_request(port("cpu"), False, True, 0x00770600, 1, 1500)
    read = model.add_request(port("npu"), False, False, 0x00770600, 1, 1502)
    run_until(model, lambda: write.presented is not None, limit=1600)
    assert not model.errors
    assert read.stamp != write.stamp
    assert write.presented - write.accepted == 7


def test_write_without_free_tracker_enters_unsettled():
    # Four writes follow reads of the disabled npu and take every tracker. isp's write W to
    # the address of an in-flight dsp read then enters its window at once, unsettled, and is
    # settled by a recheck once the dsp read has retired.
    model = Model(Config(disabled=((port("npu"), 0, 299),)), Backend(read_latency=40))
    for index, name in enumerate(("cpu", "gpu", "vid", "saf")):
        address = 0x00a10000 | (index << 7)
        model.add_request(port("npu"), False, False, address, index + 1, 1)
        model.add_request(port(name), False, True, address, 1, 5)
    read = model.add_request(port("dsp"), False, False, 0x00770600, 1, 21)
    write = model.add_request(port("isp"), False, True, 0x00770600, 1, 41)
    run_until(model, lambda: write.entered is not None)
    assert None not in model.trackers
    assert write.entered - write.written == 3
    assert slot_of(model, write).unsettled == write.entered
    model.run(limit=2000)
    assert not model.errors
    assert all(r.presented is not None for r in model.requests)
    assert read.done < write.presented < 300


def test_read_without_free_tracker_marks_younger_write():
    # Every tracker is taken, and channel 0's stall keeps gpu's window full, so gpu's read R
    # waits at the head of its queue while vid's younger write W to its address enters vid's
    # window. Once a gpu slot frees, R enters at once and marks W unsettled. W's recheck finds
    # R and no free tracker, so W settles only after R's read-done.
    config = Config(disabled=((port("npu"), 0, 399), (port("vid"), 0, 99)), stalls=((0, 5, 60),))
    model = Model(config, Backend(read_latency=40))
    for index, name in enumerate(("cpu", "isp", "dsp", "saf")):
        address = 0x00a10000 | (index << 7)
        model.add_request(port("npu"), False, False, address, index + 1, 1)
        model.add_request(port(name), False, True, address, 1, 5)
    model.add_request(port("gpu"), False, False, 0x00509000, 1, 1)
    for index in range(4):
        model.add_request(port("gpu"), False, False, 0x00509080 + 0x80 * index, index + 2, 3)
    read = model.add_request(port("gpu"), False, False, 0x00770640, 10, 11)
    write = model.add_request(port("vid"), False, True, 0x00770640, 1, 13)
    run_until(model, lambda: read.entered is not None)
    assert write.entered < read.entered
    assert slot_of(model, write).unsettled == read.entered
    model.run(limit=3000)
    assert not model.errors
    assert all(r.presented is not None for r in model.requests)
    assert write.presented > read.done


def test_same_cycle_read_on_other_port_unsettles_write():
    # A dma read and a cpu write to one address are written into their queues in one cycle and
    # checked together. The write enters unsettled and its recheck makes it follow the read.
    model = Model()
    read = model.add_request(port("dma"), False, False, 0x00660200, 1, 1)
    write = model.add_request(port("cpu"), False, True, 0x00660200, 1, 3)
    run_until(model, lambda: write.entered is not None)
    assert read.entered == write.entered
    slot = slot_of(model, write)
    assert slot.unsettled == write.entered and slot.tracker is None
    model.run()
    assert not model.errors
    assert write.presented > read.done


def test_unsettled_mark_wins_over_settle():
    # cpu's unsettled write W is rechecked while gpu's older read R is checked on the other port
    # with no tracker free. The recheck finds no read, since R is not yet in its window, but R
    # marks W, and W stays unsettled.
    model = Model()
    take_all_trackers(model)
    write = placed_request(model, "cpu", True, 0x00770600, 10)
    slot = place_in_window(model, write, unsettled=0)
    read = placed_request(model, "gpu", False, 0x00770600, 5)
    model.refill[read.queue] = Refill(read)
    model.step()
    assert read.entered == 1
    assert slot.unsettled is not None

    # the next recheck finds R and no tracker
    model.step()
    assert slot.unsettled is not None and slot.tracker is None


def test_rechecks_alternate_with_refills():
    # cpu's window holds two unsettled writes that find older gpu reads and no tracker, and
    # cpu's queue has two refills behind them. The queue's check alternates between refill and
    # recheck while both ask, and the rechecks rotate between the two slots.
    model = Model(Config(disabled=((port("gpu"), 0, 100),)))
    take_all_trackers(model)
    for index in range(2):
        address = 0x00770600 + 0x80 * index
        place_in_window(model, placed_request(model, "gpu", False, address, 5))
        place_in_window(model, placed_request(model, "cpu", True, address, 10 + index), unsettled=0)
    first = placed_request(model, "cpu", False, 0x00880600, 12)
    second = placed_request(model, "cpu", False, 0x00880680, 13)
    model.refill[first.queue] = Refill(first)
    model.read_data[second.queue] = second
    served = []
    choose_checks = model.choose_checks

    def recording_choice(requesting):
        chosen = choose_checks(requesting)
        served.extend(asked.request.tag for asked in chosen)
        return chosen

    model.choose_checks = recording_choice
    for _ in range(6):
        model.step()
    assert served == [12, 10, 13, 11, 10, 11]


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


def test_random_traffic_with_expiring_stamps():
    # With 5-bit stamps a stamp expires 9 to 12 cycles after its write, so many pairs meet
    # expired, and a disabled port keeps its entries in their windows.
    for seed in range(100):
        rng = random.Random(seed)
        first = rng.randrange(100)
        config = Config(stamp_bits=5, disabled=((rng.randrange(8), first, first + rng.randrange(20, 200)),))
        model = Model(config, Backend(rng.choice((5, 40, 120)), rng.choice((2, 10)), 2))
        addresses = (0x00770600, 0x00770640, 0x00509000)
        stimulus = sorted((rng.randrange(1, 150), rng.randrange(8), rng.random() < 0.3,
                           rng.random() < 0.5, rng.choice(addresses)) for _ in range(60))
        for tag, (cycle, port_index, real_time, write, address) in enumerate(stimulus):
            model.add_request(port_index, real_time, write, address, tag, cycle)
        model.run(limit=5000)
        assert not model.errors, f"seed {seed}: {model.errors[0]}"
        assert all(r.presented is not None for r in model.requests), f"seed {seed}"


def stamped_request(model, name, write, written):
    request = Request(port(name), False, write, 0x00770600, written, 0)
    request.written = written
    request.stamp = written % (1 << model.config.stamp_bits)
    return request


def test_order_key():
    # With 4-bit stamps a block is two cycles and a stamp expires 5 or 6 cycles after its write.
    model = Model(Config(stamp_bits=4))
    model.cycle = 18
    older = stamped_request(model, "cpu", False, 14)
    younger = stamped_request(model, "gpu", True, 18)
    assert younger.stamp < older.stamp
    assert model.stamp_older(older, younger) and not model.stamp_older(younger, older)

    # one port-clock edge: the read first
    together = stamped_request(model, "npu", True, 14)
    assert model.stamp_older(older, together) and not model.stamp_older(together, older)

    # an expired stamp before every fresh one
    model.cycle = 21
    assert model.expired(older) and not model.expired(younger)
    young_read = stamped_request(model, "isp", False, 18)
    old_write = stamped_request(model, "vid", True, 14)
    assert model.stamp_older(old_write, young_read)
    assert not model.stamp_older(young_read, old_write)

    # two expired stamps: the read first unless it is behind
    model.cycle = 24
    assert model.expired(young_read) and model.expired(old_write)
    assert model.stamp_older(young_read, old_write)
    assert not model.stamp_older(young_read, old_write, behind=True)
    assert not model.stamp_older(old_write, young_read)


@pytest.mark.parametrize("written,wait", [(8191, 16385), (0, 24576), (3 * 8192 + 5, 24571)])
def test_stamp_expires_three_blocks_on(written, wait):
    model = Model()
    request = stamped_request(model, "cpu", False, written)
    model.cycle = written + wait - 1
    assert not model.expired(request)
    model.cycle = written + wait
    assert model.expired(request)


def test_stamp_counter_never_pauses():
    config = Config(stamp_bits=6, disabled=((port("isp"), 0, 400),))
    model = Model(config)
    model.add_request(port("isp"), False, False, 0x00100000, 1, 1)
    model.run(cycles=200)
    assert model.stamp_counter == 200 % 64
    assert model.expired(model.windows[2 * port("isp")][0].request)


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
