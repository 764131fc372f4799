#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases, or a grade's folder below it."""

import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import evb_model as m  # noqa: E402
import evb_stimulus as stimulus  # noqa: E402
from evb_stimulus import core_ns  # noqa: E402
from evb_stimulus import Ambiguous, Case, EXPECT_OPTIONAL, build_expected, write_case  # noqa: E402
from evb_stimulus import (EVENT_FIRST, EVENT_FRAME, EVENT_LAST, EVENT_RESET, LOSS_DISABLED,  # noqa: E402
                          LOSS_FLUSH, LOSS_FORMAT, LOSS_FRAME, LOSS_FULL, LOSS_LATE, LOSS_PARITY, LOSS_PIXEL,
                          LOSS_VETO)
from evb_stimulus import (RESET_NS, TRIAL_ARRIVAL, TRIAL_CLEAR_SET, TRIAL_DISABLE, TRIAL_DISABLE_SET,  # noqa: E402
                          TRIAL_FIRST, TRIAL_FLAG_CLEAR, TRIAL_PORT_RESET, TRIAL_TIMEOUT_WRITE, WATCH_QUIET,
                          WATCH_TIMEOUT)

BUILDERS = {}


def case(function):
    BUILDERS[function.__name__.replace("case_", "")] = function
    return function


LINK_TIMEOUT = 20_000


def sweep_ns():
    """From rst_n to past the map sweep."""
    return core_ns(1050)



# Board flag, beside the codes in evb_stimulus: a record that the board
# counts in P(N) although it begins before the port is ready
SEND_EARLY_COUNTED = 8


def early(test, port, word, edge, nibbles=16):
    """A record whose frame nibble is taken at the given rising edge of the port's clock after rst_n rises
    (edge 1 is the first). The receive side's own reset holds edges 1 and 2, and edge 4 is the first whose
    record can be written, so a record framed at edge 3 or earlier is never written. The model refuses a
    record that begins before the port is ready, so it never sees these."""
    start, length = test.resets[-1]
    release = float(round(start) + round(length))
    board = test.boards[port]
    cycle = max(0, board.first_cycle_at(release) - 1)
    while board.quarter(4 * cycle + 1) <= release:
        cycle += 1
    margin = board.quarter(4 * cycle + 1) - release
    if margin < 0.1 or board.period - margin < 0.1:
        raise Ambiguous(f"{test.name}: port {port} edge {margin:.2f} ns from the rst_n release")
    cycle += edge - 1
    at_ns = math.floor(board.quarter(4 * cycle) + 1e-6)
    assert test.link_free[port] <= at_ns and board.first_cycle_at(at_ns) == cycle
    item = test.send(port, word, at_ns, nibbles=nibbles)
    test.ignored.add(id(item))
    return item


def after_sweep(test):
    return test.ready_ns + sweep_ns()


# Where the chip's slot is shorter than the boards' 40 ns per record, board 3
# holds back its records this long after the map sweep, well inside the
# time-out, and the other queues build the backlog that the measured stretch
# drains.
HOLD_NS = 30_000.0
BACKLOG_MEASURE = (200, 3800)


@case
def case_workload():
    """All four boards at full rate, back to back, for the throughput figure."""
    test = Case("workload", seed=11)
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])
    count = 1200
    backlog = core_ns(m.SLOT_CYCLES) < m.RECORD_NS / 4
    for step in range(count):
        for port in range(4):
            at = None
            if backlog and port == 3 and step == 0:
                at = after_sweep(test) + HOLD_NS
            test.pulse_now(port, rng.randrange(1024), rng.randrange(1, 1 << 16), at)
    test.finish()
    test.measure = BACKLOG_MEASURE if backlog else (400, 4 * count - 400)
    return test


IDLE_GAPS = 5


def case_idle():
    """Markers only, each board starting every marker one record gap after the timestamp of its last, for the
    idle power figure. No configuration is written, since that would be a record of another kind."""
    test = Case("workload", seed=12)
    first = test.ready_ns + 200.0
    end = first + IDLE_GAPS * m.RECORD_GAP_NS
    for port in range(4):
        board = test.boards[port]
        at = first
        while True:
            begin = test.begin_ns(port, at)
            if begin > end:
                break
            stamp = test.stamp(begin)
            test.marker(port, at, stamp)
            stamp_ns = ((stamp - test.base) & m.MASK32) * m.TICK_NS
            limit = stamp_ns + m.RECORD_GAP_NS
            at = limit - board.period
            while test.begin_ns(port, at) > limit:
                at -= board.period
    test.settle_ns = end - 2500.0
    test.end_ns = end
    return test


# Pixel plan for random traffic. Lone pulses use rows that no other board's lone
# pulses touch, crosstalk pairs sit in rows 16 and 18, clusters in rows 22 to 29.
LONE_ROWS = [(0, 4, 8, 12), (2, 6, 10, 14), (0, 4, 8, 12), (2, 6, 10, 14)]
CROSSTALK_PIXELS = [32 * row + 4 * column for row in (16, 18) for column in range(7)]


def lone_pixel(rng, port):
    return 32 * rng.choice(LONE_ROWS[port]) + 4 * rng.randrange(8) + port


def random_events(test, rng, start_ns, stop_ns, spacing_ns, crosstalk=8, coincidence=16):
    """Board events: lone pulses, crosstalk pairs, coincidences across boards and ties."""
    events = [[] for _ in range(4)]
    time = start_ns
    number = 0
    while time < stop_ns:
        time += rng.expovariate(1.0 / spacing_ns)
        stamp = test.stamp(time)
        kind = rng.random()
        port = rng.randrange(4)
        number += 1
        if kind < 0.25:
            pixel = rng.choice(CROSSTALK_PIXELS) + port
            big = rng.randrange(2000, 60000)
            events[port].append((stamp, pixel, big, number))
            events[port].append(((stamp + rng.randrange(crosstalk + 1)) & m.MASK32, pixel + 4,
                                 rng.choice([big, rng.randrange(1, big)]), number))
        elif kind < 0.37:
            pixel = 32 * rng.randrange(22, 29) + 4 * rng.randrange(1, 7) + port
            other = pixel + rng.choice([-1, 1, 31, 32, 33])
            events[port].append((stamp, pixel, rng.randrange(1, 60000), number))
            events[other % 4].append(((stamp + rng.randrange(coincidence + 1)) & m.MASK32, other,
                                      rng.randrange(1, 60000), number))
        elif kind < 0.45:
            first = rng.randrange(4)
            second = (first + rng.randrange(1, 4)) % 4
            for board in (first, second):
                events[board].append((stamp, lone_pixel(rng, board), rng.randrange(1, 60000), number))
        else:
            events[port].append((stamp, lone_pixel(rng, port), rng.randrange(1, 60000), number))
    return events


def play_events(test, events, ports=range(4), delay_ns=300.0, marker_ns=1000.0, skip=()):
    """Each board sends its pulses in time order once seen, and a marker when idle."""
    for port in ports:
        pulses = sorted(events[port], key=lambda event: (event[0] - test.base) & m.MASK32)
        previous = None
        for stamp, pixel, height, number in pulses:
            if number in skip:
                continue
            if previous is not None and not m.before(previous, stamp):
                stamp = (previous + 1) & m.MASK32
            seen_ns = ((stamp - test.base) & m.MASK32) * m.TICK_NS + delay_ns
            while test.link_free[port] + marker_ns < seen_ns:
                test.marker(port, test.link_free[port] + marker_ns)
            test.pulse(port, stamp, pixel, height, seen_ns, label=str(number))
            previous = stamp


def without_ambiguity(build, tries=40):
    """Random cases drop each event whose outcome the specification leaves to timing."""
    skip = set()
    for _ in range(tries):
        test = build(skip)
        try:
            build_expected(test)
            return test
        except Ambiguous as problem:
            if not problem.label:
                raise
            skip.add(int(problem.label))
    raise Ambiguous(f"{test.name}: still ambiguous after {tries} events removed")


def crosstalk_map(test, pixels):
    for pixel in pixels:
        test.config(m.map_write(pixel, m.map_entry(pixel & 31, pixel >> 5, pixel + 4, True)))


@case
def case_random():
    """Random traffic across the timestamp wrap, with crosstalk pairs, coincidences and ties."""
    def build(skip):
        test = Case("random", seed=21, base=(1 << 32) - 4000)
        rng = test.rng
        start = after_sweep(test)
        events = random_events(test, rng, start, start + 60_000.0, 110.0)
        pixels = [pixel + port for pixel in CROSSTALK_PIXELS for port in range(4)]
        test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])
        crosstalk_map(test, pixels)
        play_events(test, events, skip=skip)
        test.finish()
        return test
    return without_ambiguity(build)


RESET_MIN_NS = 1001.0

# Filler pixels with even x and y in rows 0 to 14 never neighbor each other.
FILLERS = [32 * row + column for row in range(0, 16, 2) for column in range(0, 32, 2)]


def filler(index):
    return FILLERS[index % len(FILLERS)]


def traffic(test, ports, start_ns, stop_ns, pixel=None, height=None):
    """Pulses back to back on each port until stop_ns."""
    rng = test.rng
    for port in ports:
        at = start_ns
        while test.begin_ns(port, at) < stop_ns:
            channel = pixel(port) if pixel else lone_pixel(rng, port)
            test.pulse_now(port, channel, height or rng.randrange(1, 60000), at)
            at = None


def burst(test, ports, count, first_stamp, special, start_ns=None, fill=0):
    """Dense timestamps: record k of every port has first_stamp + k, so merge slot = len(ports) * k + rank."""
    for step in range(count):
        for port in ports:
            pixel, height = special.get((port, step), (filler(fill), 1000 + step))
            fill += 1
            test.pulse(port, (first_stamp + step) & m.MASK32, pixel, height,
                       start_ns if step == 0 and start_ns is not None else test.link_free[port])
    return fill


def readout_pair(test, first, second):
    test.config(m.map_write(first, m.map_entry(first & 31, first >> 5, second, True)))


@case
def case_resets():
    """rst_n at every cycle of a record, its crossings and a port reset handshake, port resets alone and together."""
    test = Case("resets", seed=51)
    test.resets = [(0.0, RESET_MIN_NS)]
    rng = test.rng

    def epoch_start():
        start = test.ready_ns
        # A framed nibble pair on the last edge that the reset holds must leave no
        # partial record behind, or the first record would count a frame error.
        for port in range(4):
            test.held_frame(port, m.pulse(test.stamp(start), 32 * LONE_ROWS[port][0] + port, 3))
        test.config(m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT), start)
        for port in (1, 2, 3):
            test.pulse_now(port, lone_pixel(rng, port), 77, start)
        for port in range(4):
            test.marker(port, start + 200)
        return start

    # rst_n stepped across port 2's record k and the cycles of its queue write
    for step in range(11):
        start = epoch_start()
        busy = start + sweep_ns() - 2000
        if step < 10:
            traffic(test, range(4), busy, busy + 4500)
            target = [item for item in test.sends if item.port == 2 and item.begin_ns >= busy + 4000][0]
            board = test.boards[2]
            reset_at = target.begin_ns + step * board.period + 0.25 * board.period
        else:
            # rst_n while a port reset is in progress
            reset_at = busy + 3200
            traffic(test, range(4), busy, busy + 2000)
            test.config(m.register_write(m.CONTROL, 0x20F), None)
            traffic(test, range(4), busy + 2000, reset_at)
        test.link_free = [min(free, reset_at) for free in test.link_free]
        test.reset(reset_at, RESET_MIN_NS)

    # rst_n stepped by one core cycle from the write of port 2's record through
    # the write pointer's crossing, the head load and the pop pointer's way back
    for step in range(math.ceil(180.0 / stimulus.CORE_NS)):
        start = epoch_start()
        busy = start + sweep_ns() - 2000
        traffic(test, range(4), busy, busy + 4500)
        target = [item for item in test.sends if item.port == 2 and item.begin_ns >= busy + 4000][0]
        reset_at = clear_release(test, target.begin_ns + (9.75 + step * stimulus.CORE_NS / 20.0) * test.boards[2].period)
        test.link_free = [min(free, reset_at) for free in test.link_free]
        test.reset(reset_at, RESET_MIN_NS)

    # rst_n stepped by one core cycle through the request and acknowledge of
    # port 0's reset by its own write, with only a marker queued. The write
    # waits for the map sweep, so it is consumed within a few cycles of the
    # sweep's end at every timing, and the steps start once it has been
    # consumed at all of them.
    for step in range(handshake_steps()):
        start = epoch_start()
        write = test.config(m.register_write(m.CONTROL, 0x10F), test.link_free[0])
        release = test.resets[-1][0] + test.resets[-1][1]
        reset_at = clear_release(test, release + core_ns(1034) + core_ns(step))
        test.markers(reset_at - 200, 300.0, start_ns=write.begin_ns)
        test.link_free = [min(free, reset_at) for free in test.link_free]
        test.reset(reset_at, RESET_MIN_NS)

    # final epoch: each port reset alone, then all four together, each followed by a record right after
    start = epoch_start()
    at = start + sweep_ns()
    traffic(test, range(4), at, at + 1000)
    at += 1500
    for bits in (0x1, 0x2, 0x4, 0x8, 0xF):
        write = test.config(m.register_write(m.CONTROL, bits << 8 | 0xF), at)
        traffic(test, range(1, 4), at - 600, at + 1500)
        done = write.begin_ns + 7.5 * test.boards[0].period + port_reset_ns()
        for port in range(4):
            if bits >> port & 1:
                test.pulse_now(port, lone_pixel(rng, port), 99, done + 300 * port, back=10)
        test.markers(done + 2000, 500.0, start_ns=at + 1600)
        at = done + 2500

    # then port 2 reset eight times under its own back-to-back traffic, which
    # starts one receive cycle later against the write each time, so that
    # every cycle of a record meets the start and the end of the reset
    for shift in range(8):
        base = max(test.link_free) + 1000
        test.markers(base + 2500, 400.0, ports=[1, 3], start_ns=base - 800)
        traffic(test, [2], base - 600 + shift * test.boards[2].period, base + 1500)
        write = test.config(m.register_write(m.CONTROL, 0x40F), base)
        test.markers(base + 2500, 400.0, ports=[0], start_ns=write.begin_ns + 200)
        test.markers(base + 3500, 400.0, start_ns=base + 1600)
    test.finish()
    return test


# The handshake steps start 1,034 core cycles after the release before them,
# where every timing has consumed the write, and 480 ns of steps reach past the
# end of the port reset.
def handshake_steps():
    return math.ceil(480.0 / stimulus.CORE_NS)


def clear_release(test, reset_at):
    """A whole-nanosecond reset start whose release lies at least 0.1 ns from every board's rising edge."""
    start = float(round(reset_at))
    for _ in range(10):
        release = start + round(RESET_MIN_NS)
        margins = []
        for board in test.boards:
            cycle = max(0, board.first_cycle_at(release) - 1)
            while board.quarter(4 * cycle + 1) <= release:
                cycle += 1
            margins.append(board.quarter(4 * cycle + 1) - release)
        if all(0.1 <= margin <= board.period - 0.1 for margin, board in zip(margins, test.boards)):
            return start
        start += 1.0
    raise Ambiguous(f"{test.name}: no clear release near {reset_at:.1f} ns")


# slowest end of a port reset after its write's last beat: crossing and decision,
# then 560 core cycles and 8 receive cycles
def port_reset_ns():
    return 200.0 + core_ns(8) + core_ns(560) + 8 * 20.002 + 20.0


@case
def case_port_reset():
    """Port resets with queued, refused and returning records, and port 0 resetting itself."""
    test = Case("port_reset", seed=61)
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])
    start = test.ready_ns + 400

    # queues filled during the sweep; port 2 mixes in markers, which are never counted
    stop = start + sweep_ns() + 9000
    for port in (1, 3):
        traffic(test, [port], start, stop)
    at = start
    while test.begin_ns(2, at) < stop:
        if rng.random() < 0.25:
            test.marker(2, at)
        else:
            test.pulse_now(2, lone_pixel(rng, 2), rng.randrange(1, 60000), at)
        at = None

    # port 0 carries the write into the middle of its own full queue, then a second one
    traffic(test, [0], start, start + 4000)
    test.config(m.register_write(m.CONTROL, 0x40F), None)
    test.config(m.register_write(m.CONTROL, 0x40F), None)
    traffic(test, [0], test.link_free[0], stop)

    # port 0 resets itself behind a queue that port 3 holds up, with pulses and a map write behind the write
    quiet = stop + 12_000
    test.markers(quiet - 3000, 400.0, ports=[0, 1, 2, 3])
    test.markers(quiet, 400.0, ports=[0, 1, 2], start_ns=quiet - 3000)
    for _ in range(3):
        test.pulse_now(0, lone_pixel(rng, 0), 4, quiet)
    write = test.config(m.register_write(m.CONTROL, 0x10F), None)
    test.pulse_now(0, lone_pixel(rng, 0), 5, None)
    test.pulse_now(0, lone_pixel(rng, 0), 6, None)
    test.config(m.map_write(808, m.map_entry(8, 25, enable=False)), None)
    test.pulse_now(0, lone_pixel(rng, 0), 7, None)
    test.markers(quiet + 4000, 400.0, ports=[1, 2, 3], start_ns=quiet + 1600)
    released = min(item.begin_ns for item in test.sends if item.port == 3 and item.begin_ns >= quiet + 1600)
    done = max(write.begin_ns, released + 200) + 7.5 * test.boards[0].period + port_reset_ns()
    test.config(m.map_write(812, m.map_entry(12, 25, enable=False)), done)
    test.markers(done + 1000, 400.0, ports=[0, 1, 2, 3], start_ns=quiet + 4000)
    for pixel in (808, 812):
        test.pulse_now(0, pixel, 11, done + 1500)
    test.markers(done + 3000, 400.0, ports=[0, 1, 2, 3], start_ns=done + 1700)
    test.finish()
    return test


@case
def case_window():
    """Window reach at the smallest and largest WINDOW_TIME, veto, equal heights and numbering."""
    test = Case("window", seed=71, base=0x2000_0000)
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])

    # readout neighbors and physical neighbors, well away from the fillers and each other
    for first in (600, 610, 620, 700, 710, 720, 730, 800, 810, 820, 830, 900, 910):
        readout_pair(test, first, first + 4)
    physical = [(660, 661), (740, 772), (840, 841), (870, 902)]
    start = test.ready_ns + 600

    # the largest WINDOW_TIME, four ports saturated from the sweep: slot = 4k + port
    largest = 4 * m.WINDOW_DEPTH
    test.config(m.register_write(m.WINDOW_TIME, largest), None)
    reach = largest // 16
    special = {
        (1, 10): (600, 50), (1, 10 + reach): (604, 80),     # W/4 slots: veto on the framer's copy
        (2, 20): (660, 70), (2, 20 + reach): (661, 70),     # W/4 slots: number on the framer's copy
        (0, 30): (610, 90), (1, 30 + reach): (614, 40),     # one more: storage reused, both leave
    }
    fill = burst(test, range(4), 60, test.stamp(start, 30), special, start)

    # the smallest WINDOW_TIME under full traffic
    test.config(m.register_write(m.WINDOW_TIME, 48), None)
    fill = burst(test, range(4), 20, test.stamp(test.link_free[0], 30), {}, fill=fill)

    # hold the merge on port 3, queue up ports 0 to 2, then release: slot = 3k + port
    held = max(test.link_free) + 200
    special = {
        (0, 10): (620, 50), (0, 14): (624, 80),      # 12 slots: veto on the framer's copy
        (1, 20): (740, 60), (1, 24): (772, 60),      # 12 slots: number on the framer's copy
        (0, 30): (700, 900), (1, 34): (704, 40),     # 13 slots: released entry vetoes the newer
        (0, 40): (710, 40), (1, 44): (714, 900),     # 13 slots: released entry cannot veto
        (0, 50): (720, 500), (1, 58): (724, 30),     # 25 slots: storage reused, both leave
    }
    first = test.stamp(held, 30)
    fill = burst(test, range(3), 70, first, special, held, fill)
    test.marker(3, held + 4000, (first + 70) & m.MASK32)

    # one pulse at a time on a quiet link
    quiet = max(test.link_free) + 2000
    test.markers(quiet, 500.0, start_ns=held + 4200)

    def pair(port, first_pixel, second_pixel, first_height, second_height, gap, between=0):
        nonlocal quiet
        stamp = test.stamp(quiet, 30)
        test.pulse(port, stamp, first_pixel, first_height, quiet)
        for index in range(between):
            test.pulse(port, (stamp + 1 + index) & m.MASK32, filler(index), 10, None)
        test.pulse(port, (stamp + gap) & m.MASK32, second_pixel, second_height, None)
        quiet = max(test.link_free) + 1500
        test.markers(quiet, 500.0, start_ns=quiet - 1400)

    pair(1, 800, 804, 90, 30, 8)                    # at the crosstalk limit
    pair(2, 810, 814, 90, 30, 9)                    # one tick past it
    pair(3, 820, 824, 45, 45, 3)                    # equal heights, the newer goes
    pair(0, 830, 834, 20, 70, 8, between=1)         # A-B-C: the older is smaller
    pair(1, 900, 904, 20, 70, 8, between=1)         # A-B-C again on another board
    pair(2, 910, 914, 80, 35, 8, between=2)         # two between: the released entry vetoes
    for number in range(17):
        one, two = physical[number % len(physical)]
        pair(number % 4, one, two, 10 + number, 20 + number, rng.randrange(17))

    # At a core period below 10 ns the host's floor on WINDOW_TIME lies above
    # the register's, and the farthest neighbor that the rule allows is tried
    # at the floor and at the largest CROSSTALK_TIME of the largest window.
    crosstalk = m.RESET_VALUES[m.CROSSTALK_TIME]
    floor = m.window_floor(crosstalk, stimulus.CORE_NS)
    if floor > crosstalk + 40:
        quiet = farthest_neighbor(test, quiet, floor, crosstalk, 940, 944)
        largest = 4 * m.WINDOW_DEPTH
        limit = m.crosstalk_limit(largest, stimulus.CORE_NS)
        quiet = farthest_neighbor(test, quiet, largest, limit, 950, 954)
    test.finish()
    return test


def farthest_neighbor(test, quiet, window, crosstalk, first_pixel, second_pixel):
    """Pulses A, B and C on one board, A and C readout neighbors crosstalk ticks apart, with C's record
    starting the pulse time plus two record times after A's. The other boards' floors lie past C, so
    no merge wait hides the distance, and the larger C must veto A while A is still in the window."""
    test.config(m.register_write(m.WINDOW_TIME, window), None)
    test.config(m.register_write(m.CROSSTALK_TIME, crosstalk), None)
    readout_pair(test, first_pixel, second_pixel)
    quiet = max(quiet, max(test.link_free) + 1500)
    test.markers(quiet - 600, 500.0, start_ns=quiet - 1900)
    stamp = test.stamp(quiet, 100)
    for port in (0, 2, 3):
        test.marker(port, quiet - 300, (stamp + crosstalk + 12) & m.MASK32)
    reach = crosstalk * m.TICK_NS + 2 * m.RECORD_NS
    test.pulse(1, stamp, first_pixel, 20, quiet)
    test.pulse(1, (stamp + crosstalk // 2) & m.MASK32, filler(3), 10, quiet + reach - m.RECORD_NS)
    test.pulse(1, (stamp + crosstalk) & m.MASK32, second_pixel, 70, quiet + reach)
    quiet = max(test.link_free) + 1500
    test.markers(quiet, 500.0, start_ns=quiet - 1400)
    return quiet


@case
def case_merge():
    """Time order across markers, late ports, configuration data and the timestamp half range."""
    test = Case("merge", seed=81, base=0x9000_0000, core_ppm=50.0,
                boards=[m.Board(-50, 0.0), m.Board(-50, 4.3), m.Board(-50, 9.1), m.Board(-50, 15.6)])
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, 500)])
    start = test.ready_ns + sweep_ns()

    # Port 0 has no floor while its first configuration record waits for the
    # sweep, and its first pulse is older than every other port's. The board
    # time lies in the half before 0, so a floor of 0 would not hold the others.
    test.pulse(0, test.stamp(start - 2600, 30), 32 * 4, 2, start - 2600)

    # configuration data with every pattern in its top bits, between pulses on every port
    # Port 0's pulses behind them were seen long before they could be sent, so every
    # other port must wait for them at port 0's floor.
    traffic(test, range(1, 4), start - 2000, start + 6000)
    traffic(test, [0], start - 2000, start + 2000)
    for data in (0x40, 0x5000_0000, 0x9000_0040, 0xC000_0000):
        test.config(m.map_write(1000 + (data >> 30), data | m.map_entry(8, 31)), None)
        test.pulse_now(0, lone_pixel(rng, 0), 3, None, back=300)
    for data in (0x10, 0x4000_0010, 0x8000_0010, 0xC000_0010):
        test.config(m.register_write(m.COINCIDENCE_TIME, data), None)
        test.pulse_now(0, lone_pixel(rng, 0), 4, None, back=300)
    test.config(m.register_write(m.WINDOW_TIME, 0x40), None)
    traffic(test, [0], test.link_free[0], start + 6000)

    # one port with markers only, three full ones, boards fast and the core slow
    at = max(test.link_free) + 100
    stop = at + 12_000
    while test.begin_ns(0, at) < stop:
        test.marker(0, at)
        at = None
    traffic(test, range(1, 4), max(test.link_free[1:]), stop)

    # port 3 goes quiet, times out, and returns behind with old pulses
    at = max(test.link_free) + 200
    test.markers(at + 9000, 600.0, ports=[0, 1, 2], start_ns=at)
    old = test.stamp(at, 60)
    test.markers(at + 9000, 600.0, ports=[0, 1, 2], start_ns=at + 9000)
    test.pins_quiet = at + 8000
    test.pin_checks.append((at + 8000, 0x07, 0x0F))
    for index in range(3):
        test.pulse(3, (old + index) & m.MASK32, lone_pixel(rng, 3), 5, at + 9000)
    test.marker(3, at + 9600)
    traffic(test, range(4), at + 10_500, at + 12_000)

    # a long spell of markers that carries the board time past half the range
    at = max(test.link_free) + 500
    last = test.last_stamp[0]
    for step in range(1, 9):
        stamp = (last + step * (1 << 28) - (1000 if step == 8 else 0)) & m.MASK32
        for port in range(4):
            test.marker(port, at, stamp)
        at += 400
    test.pulse(1, (last + (1 << 31) + 2000) & m.MASK32, lone_pixel(rng, 1), 8, at)
    for port in range(4):
        test.marker(port, at + 300, (last + (1 << 31) + 3000) & m.MASK32)

    # a busy port after a single marker: its floor follows its pulses
    at += 1000
    base = (last + (1 << 31) + 3000) & m.MASK32
    test.marker(1, at, base)
    for step in range(1, 4):
        at += 1000
        test.pulse(1, (base + step * (1 << 29) - 10) & m.MASK32, lone_pixel(rng, 1), 9, at)
        for port in (0, 2, 3):
            test.marker(port, at + 500, (base + step * (1 << 29)) & m.MASK32)
    at += 1500
    test.pulse(0, (base + (1 << 31) + 100) & m.MASK32, lone_pixel(rng, 0), 9, at)
    for port in (2, 3):
        test.marker(port, at, (base + (1 << 31) + 110) & m.MASK32)
    test.pulse(1, (base + (1 << 31) + 90) & m.MASK32, lone_pixel(rng, 1), 9, at + 300)
    for port in range(4):
        test.marker(port, at + 1000, (base + (1 << 31) + 200) & m.MASK32)
    test.base = (base + (1 << 31) + 300 - int((at + 1200) // m.TICK_NS)) & m.MASK32

    # every link times out, then one board returns with a pulse older than the reference
    at = max(test.link_free) + 200
    old = test.stamp(at, 200)
    test.pin_checks.append((at + 7000, 0x00, 0x0F))
    test.pulse(2, old, lone_pixel(rng, 2), 12, at + 8000)
    test.markers(at + 9000, 500.0, start_ns=at + 8500)
    test.finish()
    return test


@case
def case_status_phase():
    """A lone record's latency against the status stream, and status record times."""
    test = Case("status_phase", seed=91)
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])
    at = test.ready_ns + sweep_ns() + 2000
    test.markers(at, 500.0)
    for probe in range(24):
        port = (0, 3, 1, 2)[probe % 4]
        # other boards step their floors past the probe first, so it never waits in the merge
        send_at = at + 2500 + core_ns(rng.randrange(8))
        test.markers(send_at, 500.0, ports=[other for other in range(4) if other != port], start_ns=at)
        stamp = test.stamp(send_at, 200)
        test.pulse(port, stamp, lone_pixel(rng, port), 100 + probe, send_at, probe=True)
        at = send_at + 500
    test.markers(at + 2000, 500.0, start_ns=at)
    core_ps = round(stimulus.CORE_NS * 1000)
    test.probe = (64, core_ps + 500, 120_000 + core_ps * 8 + (8 + 64) * core_ps)
    test.finish()
    return test


# Boards without a frequency offset, so that every trial of a sweep meets
# every clock at the same phase. Their edges fall 1.3, 3.8, 6.3 and 8.8 ns
# after a core clock edge.
FLAG_BOARDS = [m.Board(0.0, 1.3), m.Board(0.0, 3.8), m.Board(0.0, 6.3), m.Board(0.0, 8.8)]
STOP_TIMEOUT = 300


def flag_clear(test, at_ns=None):
    return test.config(m.register_write(m.FLAG_CLEAR, 0), at_ns)


@case
def case_link_stop():
    """A board clock stopped in a record, link timeouts, returns in time and behind, and the time-out flag."""
    test = Case("link_stop", seed=101, boards=DRIFT_BOARDS, core_ppm=DRIFT_CORE_PPM)
    rng = test.rng

    # off-nominal clocks first, then rst_n and the exact sweeps on nominal ones
    drift_section(test)
    at = math.ceil((max(test.link_free) + 400) / 20.0) * 20.0
    test.reset(at, RESET_NS, boards=FLAG_BOARDS, core_ppm=0.0)

    # after rst_n, port 3's board stays silent until it times out
    first_timeout = 2500
    test.opening([m.register_write(m.LINK_TIMEOUT, first_timeout)], first_marker=False)
    release = test.resets[-1][0] + test.resets[-1][1]
    timeout_ns = release + core_ns(first_timeout)
    alive(test, [0, 1, 2], timeout_ns + 1800, start_ns=test.ready_ns + 200)
    test.watch(WATCH_TIMEOUT, 0xF, test.ready_ns + 1000, timeout_ns + 1500, falls=1)
    test.trial(TRIAL_FIRST, FIRST_GROUP, 3, release, timeout_ns + 1500, first_timeout)
    test.pin_checks += [(timeout_ns - 1000, 0x0F, 0x2F), (timeout_ns + 1000, 0x27, 0x2F)]
    alive(test, [3], timeout_ns + 3000, start_ns=timeout_ns + 1600)
    flag_clear(test, timeout_ns + 2000)
    test.config(m.register_write(m.LINK_TIMEOUT, STOP_TIMEOUT), None)
    at = max(test.link_free) + 200
    alive(test, range(4), at, start_ns=timeout_ns + 1800)

    def busy(until):
        for port in range(4):
            while test.link_free[port] < until:
                gap = rng.choice([0, 160, 500])
                test.pulse_now(port, lone_pixel(rng, port), rng.randrange(1, 60000), test.link_free[port] + gap)

    busy(at + 3000)
    # port 1 stops its clock nine nibbles into a record
    cut_at = test.link_free[1] + 100
    test.pulse_now(1, lone_pixel(rng, 1), 1, cut_at, nibbles=9, stop_cycles=400)
    for port in (0, 2, 3):
        test.markers(cut_at + 8000, 500.0, ports=[port], start_ns=cut_at)
    test.pin_checks.append((cut_at + 6000, 0x0D, 0x0F))
    test.pulse_now(1, lone_pixel(rng, 1), 2, None)
    at = max(test.link_free) + 200
    busy(at + 3000)

    # port 2 stops between records and returns with a pulse held from before
    at = max(test.link_free) + 200
    held = test.stamp(at, 30)
    test.marker(2, at, (held - 1) & m.MASK32)
    test.link_free[2] += 200 * test.boards[2].period
    test.sends[-1].stop_cycles = 200
    test.markers(at + 6000, 500.0, ports=[0, 1, 3], start_ns=at)
    test.pulse(2, held, lone_pixel(rng, 2), 3, at + 6000)
    test.markers(at + 8000, 500.0, start_ns=at + 6200)

    # every clock stops, then port 3 returns first with a pulse older than the reference
    at = max(test.link_free) + 200
    for port in range(4):
        test.marker(port, at)
        test.sends[-1].stop_cycles = 300 + 20 * port
        test.link_free[port] += (300 + 20 * port) * test.boards[port].period
    test.pin_checks.append((at + 5500, 0x00, 0x0F))
    for order, port in enumerate((3, 0, 1)):
        test.pulse(port, test.stamp(at, 150 - order), lone_pixel(rng, port), 4, at + 7000 + 400 * order)
    test.markers(at + 12_000, 500.0, start_ns=at + 8500)

    for port in range(4):
        timeout_in_traffic(test, port)
    leave_without_flag(test)
    timeout_behind(test, 2)
    enable_before_timeout(test, 1)
    timeout_write(test)

    # exact-cycle meetings and a record's arrival across the time-out window
    meet_sweep(test, TRIAL_DISABLE, 0, 1, disable_sweep())
    meet_sweep(test, TRIAL_PORT_RESET, 1, 2, reset_sweep())
    meet_sweep(test, TRIAL_FLAG_CLEAR, 2, 3, clear_sweep())
    for port in range(4):
        arrival_sweep(test, 3 + port, port, arrival_sweep_settings()[port])
    meet_sweep(test, TRIAL_CLEAR_SET, 7, 2, clear_set_sweep())
    meet_sweep(test, TRIAL_DISABLE_SET, DISABLE_SET_GROUP, 3, disable_set_sweep())
    meet_sweep(test, TRIAL_TIMEOUT_WRITE, 8, 1, timeout_write_sweep())

    at = max(test.link_free) + 400
    test.config(m.register_write(m.LINK_TIMEOUT, STOP_TIMEOUT), at)
    flag_clear(test)
    test.markers(at + 2000, 400.0, start_ns=at)
    test.finish()
    return test


def alive(test, ports, until_ns, start_ns=None):
    test.markers(until_ns, 400.0, ports=ports, start_ns=start_ns)


def timeout_in_traffic(test, port):
    """The board of one port stops in the middle of traffic, times out, and returns."""
    others = [other for other in range(4) if other != port]
    at = max(test.link_free) + 200
    clear = flag_clear(test, at)
    alive(test, range(4), clear.begin_ns + 1000, start_ns=at)
    start = max(test.link_free) + 100
    traffic(test, range(4), start, start + 2000)
    quiet = test.link_free[port]
    traffic(test, others, start, quiet + 1500)
    back = quiet + core_ns(STOP_TIMEOUT) + 2000
    alive(test, others, back + 3000, start_ns=max(test.link_free[other] for other in others))
    test.watch(WATCH_TIMEOUT, 0xF, start, back - 200, falls=1)
    test.pin_checks.append((back - 600, 0x20 | 0xF & ~(1 << port), 0x2F))
    alive(test, [port], back + 3000, start_ns=back)
    test.pin_checks.append((back + 1500, 0x2F, 0x2F))
    traffic(test, range(4), back + 3000, back + 4000)


def leave_without_flag(test):
    """A disable, a port reset under traffic, and silent boards after a port reset set no flag."""

    # port 1 disabled under traffic, timed out while disabled, enabled while timed out
    at = max(test.link_free) + 200
    flag_clear(test, at)
    start = max(test.link_free) + 1000
    alive(test, range(4), start, start_ns=at)
    traffic(test, range(4), start, start + 1000)
    test.config(m.register_write(m.CONTROL, 0x00D), None)
    traffic(test, range(4), start + 1000, start + 2500)
    quiet = max(test.link_free)
    enable_at = quiet + 3 * core_ns(STOP_TIMEOUT)
    alive(test, [0, 2, 3], enable_at - 200, start_ns=quiet)
    test.pin_checks.append((enable_at - 1000, 0x0D, 0x2F))
    enable = test.config(m.register_write(m.CONTROL, 0x00F), enable_at)
    alive(test, [0, 2, 3], enable.begin_ns + 4000, start_ns=enable.begin_ns + 200)
    test.pin_checks.append((enable.begin_ns + 1500, 0x0D, 0x2F))
    alive(test, [1], enable.begin_ns + 4000, start_ns=enable.begin_ns + 2000)
    test.pin_checks.append((enable.begin_ns + 3500, 0x0F, 0x2F))
    test.watch(WATCH_QUIET, 0xF, start, enable.begin_ns + 4000, falls=1)

    # port 2 reset under traffic, its board sending on
    start = max(test.link_free) + 200
    traffic(test, range(4), start, start + 1000)
    test.config(m.register_write(m.CONTROL, 0x40F), None)
    traffic(test, range(4), start + 1000, start + 8000)
    end = max(test.link_free) + 300
    alive(test, range(4), end + 1000, start_ns=end - 300)
    test.pin_checks.append((end + 500, 0x0F, 0x2F))
    test.watch(WATCH_QUIET, 0xF, start, end + 1000, falls=1)

    # ports 3 and then 0 reset with their boards silent for four time-outs after the reset
    for port, control in ((3, 0x80F), (0, 0x10F)):
        others = [other for other in range(4) if other != port]
        start = max(test.link_free) + 200
        alive(test, range(4), start + 1000, start_ns=start)
        quiet = test.link_free[port]
        write = test.config(m.register_write(m.CONTROL, control), max(test.link_free[0], quiet + 300))
        back = write.begin_ns + port_reset_ns() + 4 * core_ns(STOP_TIMEOUT)
        alive(test, others, back + 2000, start_ns=start + 1000)
        test.pin_checks.append((back - 1000, 0xF & ~(1 << port), 0x2F))
        alive(test, [port], back + 2000, start_ns=back)
        test.pin_checks.append((back + 1500, 0x0F, 0x2F))
        test.watch(WATCH_QUIET, 0xF, start + 200, back + 2000, falls=1)


def timeout_behind(test, port):
    """A port that returns from a time-out with a pulse older than the reference is behind, and its
    board's next silence times it out and sets the flag while it is still behind."""
    others = [other for other in range(4) if other != port]
    at = max(test.link_free) + 200
    flag_clear(test, at)
    alive(test, range(4), at + 1000, start_ns=at)
    quiet = test.link_free[port]
    held = test.stamp(quiet + 500)
    back = quiet + core_ns(STOP_TIMEOUT) + 3000
    alive(test, others, back + 600, start_ns=quiet)
    test.watch(WATCH_TIMEOUT, 0xF, quiet, back - 200, falls=1)
    test.pulse(port, held, lone_pixel(test.rng, port), 5, back)
    clear = flag_clear(test, back + 600)
    alive(test, others, back + 6000, start_ns=clear.begin_ns)
    test.pin_checks.append((clear.begin_ns + 1000, 0x0F, 0x2F))
    test.watch(WATCH_TIMEOUT, 0xF, clear.begin_ns + 600, back + 5800, falls=1)
    test.pin_checks.append((back + 5500, 0x2F & ~(1 << port), 0x2F))
    alive(test, range(4), back + 8000, start_ns=back + 6000)
    test.pin_checks.append((back + 7500, 0x2F, 0x2F))


def enable_before_timeout(test, port):
    """A silent port disabled before its count runs out, and enabled again shortly before it would,
    times out while enabled and sets the flag."""
    others = [other for other in range(4) if other != port]
    at = max(test.link_free) + 200
    flag_clear(test, at)
    alive(test, range(4), at + 1000, start_ns=at)
    quiet = test.link_free[port]
    disable = test.config(m.register_write(m.CONTROL, 0x00F & ~(1 << port)), quiet + 200)
    enable_at = quiet + core_ns(STOP_TIMEOUT) - 700
    alive(test, others, enable_at - 200, start_ns=disable.begin_ns + 400)
    enable = test.config(m.register_write(m.CONTROL, 0x00F), enable_at)
    end = quiet + core_ns(STOP_TIMEOUT) + 2000
    alive(test, others, end, start_ns=enable.begin_ns + 200)
    test.watch(WATCH_QUIET, 0xF, at, disable.begin_ns + 800, falls=1)
    test.pin_checks.append((disable.begin_ns + 1000, 0x0F & ~(1 << port), 0x2F))
    test.pin_checks.append((enable.begin_ns + 450, 0x0F, 0x2F))
    test.watch(WATCH_TIMEOUT, 0xF, disable.begin_ns + 800, end - 200, falls=1)
    test.pin_checks.append((end - 300, 0x2F & ~(1 << port), 0x2F))
    alive(test, range(4), end + 2000, start_ns=end)


def timeout_write(test):
    """A LINK_TIMEOUT write below port 2's empty count times it out at once."""
    at = max(test.link_free) + 200
    flag_clear(test, at)
    test.config(m.register_write(m.LINK_TIMEOUT, 3000), None)
    alive(test, range(4), at + 1500, start_ns=at)
    quiet = test.link_free[2]
    write_at = quiet + 15_000
    alive(test, [0, 1, 3], write_at - 200, start_ns=quiet)
    write = test.config(m.register_write(m.LINK_TIMEOUT, 200), write_at)
    test.pin_checks.append((write.begin_ns, 0x0F, 0x2F))
    test.pin_checks.append((write.begin_ns + 160 + 600, 0x2B, 0x2F))
    back = write.begin_ns + 2500
    alive(test, [0, 1, 3], back + 2000, start_ns=write.begin_ns + 200)
    test.watch(WATCH_TIMEOUT, 0xF, quiet, back - 200, falls=1)
    alive(test, [2], back + 2000, start_ns=back)


# Sweeps: the first LINK_TIMEOUT, the number of trials, when the other request
# starts on port 0's link and how long a trial lasts, in ns from its start.
# The port's last marker starts 1,200 ns into the trial, so the first
# LINK_TIMEOUT lies 6 cycles short of the request's distance from it.
def meet_first(request_ns, before=6):
    return round((request_ns - 1200) / stimulus.CORE_NS) - before


def disable_sweep():
    return (meet_first(2200), 12, 2200, 4000)


def reset_sweep():
    return (meet_first(2200), 12, 2200, 9400)


def clear_sweep():
    return (meet_first(2200), 12, 2200, 4000)


def clear_set_sweep():
    return (meet_first(2200), 12, 2200, 4000)


# The LINK_TIMEOUT write sweep writes the swept value at the time of the
# disable sweep's request, on the same port, after a first value that lets
# no port time out before it
def timeout_write_sweep():
    return (meet_first(2200), 12, 2200, 4000)


WRITE_FIRST_TIMEOUT = 1000
FIRST_GROUP = 9

# A refused write sets stat_error before the FLAG_CLEAR of the flag-set
# sweep, and that sweep's pins are watched from after its rise
REFUSED = m.register_write(0x3FF, 0)
CLEAR_SET_WATCH_NS = 2200

# The disable sweep with the flag already set by a refused write, and a
# FLAG_CLEAR written right behind the disable. It runs until the disabled
# port's time-out comes a few cycles after the clear.
def disable_set_sweep():
    return (meet_first(2200, before=3), 28, 2200, 4000)


DISABLE_SET_GROUP = 14


# Arrival sweeps: the first LINK_TIMEOUT, the number of trials, when the
# second record starts on the port's link and how long a trial lasts. The
# first, a marker, starts 1200 ns before it, so the last nibbles are 120
# core cycles apart at 10 ns and the trials take that interval from
# LINK_TIMEOUT + 8 down to LINK_TIMEOUT - 3.
def arrival_sweep_settings():
    return [(round(1200 / stimulus.CORE_NS) - 8, 12, 1800, 3000)] * 4


def phase_step_ns():
    """Trials start on a multiple of both the board and the core period, so every trial meets every
    clock at the same phase."""
    core_ps = round(stimulus.CORE_NS * 1000)
    return math.lcm(20_000, core_ps) / 1000


def trial_start(test):
    step = phase_step_ns()
    return math.ceil((max(test.link_free) + 400) / step) * step


def on_time(test, port, word, at_ns):
    """A record that starts exactly when asked, so that every trial keeps its phase."""
    if test.begin_ns(port, at_ns) >= at_ns + 20:
        raise Ambiguous(f"{test.name}: port {port} busy at {at_ns:.0f} ns")
    if (word >> 4) & 3 == m.MARKER:
        return test.marker(port, at_ns)
    return test.send(port, word, at_ns)


def markers_at(test, port, first_ns, stop_ns, every_ns=400.0):
    at = first_ns
    while at < stop_ns:
        on_time(test, port, m.marker(0), at)
        at += every_ns


def meet_sweep(test, kind, group, port, sweep):
    """Port N times out LINK_TIMEOUT cycles after its last marker, one cycle later in each trial,
    against a disable, a port reset or a FLAG_CLEAR that takes effect at the same edge in every trial."""
    first_timeout, count, request_ns, length_ns = sweep
    for step in range(count):
        request = {
            TRIAL_DISABLE: m.register_write(m.CONTROL, 0x00F & ~(1 << port)),
            TRIAL_DISABLE_SET: m.register_write(m.CONTROL, 0x00F & ~(1 << port)),
            TRIAL_PORT_RESET: m.register_write(m.CONTROL, 0x00F | 1 << (8 + port)),
            TRIAL_FLAG_CLEAR: m.register_write(m.FLAG_CLEAR, 0),
            TRIAL_CLEAR_SET: m.register_write(m.FLAG_CLEAR, 0),
            TRIAL_TIMEOUT_WRITE: m.register_write(m.LINK_TIMEOUT, first_timeout + step),
        }[kind]
        start = trial_start(test)
        timeout = WRITE_FIRST_TIMEOUT if kind == TRIAL_TIMEOUT_WRITE else first_timeout + step
        writes = [m.register_write(m.LINK_TIMEOUT, timeout), m.register_write(m.FLAG_CLEAR, 0)]
        if kind in (TRIAL_DISABLE, TRIAL_PORT_RESET, TRIAL_TIMEOUT_WRITE, TRIAL_DISABLE_SET):
            writes.insert(0, m.register_write(m.CONTROL, 0x00F))
        if kind == TRIAL_DISABLE_SET:
            writes[-1] = REFUSED
        for index, word in enumerate(writes):
            on_time(test, 0, word, start + 200 * index)
        watch_from = 1400
        if kind == TRIAL_CLEAR_SET:
            markers_at(test, 0, start + 600, start + request_ns - 1000)
            on_time(test, 0, REFUSED, start + request_ns - 800)
            watch_from = CLEAR_SET_WATCH_NS
        else:
            markers_at(test, 0, start + 600, start + request_ns - 200)
        on_time(test, 0, request, start + request_ns)
        after = start + request_ns + 400
        if kind == TRIAL_DISABLE_SET:
            on_time(test, 0, m.register_write(m.FLAG_CLEAR, 0), start + request_ns + 200)
            after += 200
            test.pin_checks.append((start + watch_from, 0x20, 0x20))
        markers_at(test, 0, after, start + length_ns - 200)
        markers_at(test, port, start + 100, start + 1000)
        on_time(test, port, m.marker(0), start + 1200)
        for other in (1, 2, 3):
            if other != port:
                markers_at(test, other, start + 100, start + length_ns - 200)
        test.trial(kind, group, port, start + watch_from, start + length_ns, first_timeout + step)


# Boards 50 ppm fast and the core 50 ppm slow, as in the merge case. A marker
# and the next record DRIFT_RECORDS board cycles apart are then 2,499.75 core
# cycles apart, so the record meets clk_core a quarter cycle earlier in phase
# than the marker did, and the phases move by about 2.7 ns from one trial to
# the next.
DRIFT_BOARDS = [m.Board(-50, 0.0), m.Board(-50, 4.3), m.Board(-50, 9.1), m.Board(-50, 15.6)]
DRIFT_CORE_PPM = 50.0
DRIFT_RECORDS = 1250
DRIFT_MARKER_NS = 1000.0
DRIFT_TRIALS = 6
DRIFT_GROUP = 10


def drift_section(test):
    """Arrival trials on every port with both crossings moving against clk_core."""
    test.opening()
    alive(test, range(4), after_sweep(test) + 1000, start_ns=test.ready_ns + 600)
    core_period = stimulus.CORE_NS * (1 + test.core_ppm * 1e-6)
    for port in range(4):
        board = test.boards[port]
        apart = DRIFT_RECORDS * board.period / core_period
        drift_sweep(test, DRIFT_GROUP + port, port, math.floor(apart) - DRIFT_TRIALS + 1)


def drift_sweep(test, group, port, first_timeout):
    """The margin of the record over LINK_TIMEOUT steps down by one cycle from trial to trial,
    from above the window's upper bound to below its lower one."""
    board = test.boards[port]
    length_ns = 600 + DRIFT_RECORDS * board.period + 1400
    for step in range(DRIFT_TRIALS):
        start = trial_start(test)
        on_time(test, 0, m.register_write(m.LINK_TIMEOUT, first_timeout + step), start)
        on_time(test, 0, m.register_write(m.FLAG_CLEAR, 0), start + 200)
        if port != 0:
            on_time(test, port, m.marker(0), start + 100)
        first = on_time(test, port, m.marker(0), start + 600)

        # a whole nanosecond just before the edge, so the record starts on it
        record = on_time(test, port, m.marker(0), math.floor(first.begin_ns + DRIFT_RECORDS * board.period))
        if abs(record.begin_ns - first.begin_ns - DRIFT_RECORDS * board.period) > 1e-6:
            raise Ambiguous(f"{test.name}: port {port} drift trial record off its edge")
        markers_at(test, port, record.begin_ns + 400, start + length_ns - 200)
        for other in range(4):
            if other != port:
                markers_at(test, other, start + (600 if other == 0 else 100), start + length_ns - 200,
                           DRIFT_MARKER_NS)
        test.trial(TRIAL_ARRIVAL, group, port, start + 1000, start + length_ns, first_timeout + step, record)


def arrival_sweep(test, group, port, sweep):
    """Port N's queue empties, and one record arrives at the same time in every trial while the
    time-out edge moves one cycle later from trial to trial."""
    first_timeout, count, arrival_ns, length_ns = sweep
    for step in range(count):
        start = trial_start(test)
        on_time(test, 0, m.register_write(m.LINK_TIMEOUT, first_timeout + step), start)
        on_time(test, 0, m.register_write(m.FLAG_CLEAR, 0), start + 200)
        if port != 0:
            on_time(test, port, m.marker(0), start + 100)
        first = on_time(test, port, m.marker(0), start + 600)
        record = on_time(test, port, m.marker(0), start + arrival_ns)
        between = [item for item in test.sends if item.port == port][-2]
        if between is not first:
            raise Ambiguous(f"{test.name}: port {port} sends between the two records of an arrival trial")
        markers_at(test, port, start + arrival_ns + 400, start + length_ns - 200)
        for other in range(4):
            if other != port:
                markers_at(test, other, start + (600 if other == 0 else 100), start + length_ns - 200)
        test.trial(TRIAL_ARRIVAL, group, port, start + 1000, start + length_ns, first_timeout + step, record)


def drop_pin(offset):
    """stat_drop in the status pin value, where a drop counted in the given word sets it."""
    return 0x10 if offset in m.DROP_FLAG else 0


@case
def case_config():
    """Defaults before the map is loaded, a map write right after reset, refused values, FLAG_CLEAR."""
    test = Case("config", seed=111)
    rng = test.rng
    test.base = (-int((test.ready_ns + sweep_ns() + 400) // m.TICK_NS)) & m.MASK32
    test.config(m.map_write(1023, m.map_entry(31, 31, enable=False)))
    test.config(m.map_write(36, m.map_entry(4, 1, neighbor=0, neighbor_valid=True)))
    test.config(m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT))
    test.opening()
    at = test.ready_ns + sweep_ns()

    # Pulses near time 0 next to pixel 0, with its readout neighbor and equal zero heights,
    # would meet an unwritten window entry as if it held a record.
    test.pulse(2, 2, 33, 0, at)
    test.pulse(3, 3, 36, 0, at)
    at += 1000
    test.markers(at, 400.0, start_ns=at - 1000)

    # default map: pixels 100 and 101 are physical neighbors, then 101 moves away
    stamp = test.stamp(at, 30)
    test.pulse(0, stamp, 100, 40, at)
    test.pulse(0, (stamp + 5) & m.MASK32, 101, 50, None)
    test.config(m.map_write(101, m.map_entry(20, 20)), None)
    test.pulse(0, (stamp + 30) & m.MASK32, 100, 40, None)
    test.pulse(0, (stamp + 35) & m.MASK32, 101, 50, None)
    test.pulse(1, (stamp + 60) & m.MASK32, 1023, 50, at + 1200)
    test.markers(at + 3000, 400.0, start_ns=at + 200)

    # refused values, and checks against a WINDOW_TIME that still waits for the window
    writes = [
        (m.WINDOW_TIME, 47), (m.WINDOW_TIME, 4 * m.WINDOW_DEPTH + 1), (m.WINDOW_TIME, 0x8000_0030), (m.CROSSTALK_TIME, 25),
        (m.COINCIDENCE_TIME, 256), (m.LINK_TIMEOUT, 63), (m.LINK_TIMEOUT, 1 << 24), (0x006, 1),
        (0x3FF, 0), (m.WINDOW_TIME, 48), (m.CROSSTALK_TIME, 16), (m.CROSSTALK_TIME, 8),
        (m.COINCIDENCE_TIME, 0),
    ]
    at = max(test.link_free) + 200
    for address, data in writes:
        test.config(m.register_write(address, data), at)
    traffic(test, range(1, 4), at, at + 2000)
    at = max(test.link_free) + 300
    test.markers(at, 400.0, start_ns=at - 300)

    # COINCIDENCE_TIME 0: only equal times are numbered
    stamp = test.stamp(at, 30)
    test.pulse(2, stamp, 300, 10, at)
    test.pulse(3, stamp, 301, 10, at)
    test.pulse(2, (stamp + 20) & m.MASK32, 400, 10, None)
    test.pulse(3, (stamp + 21) & m.MASK32, 401, 10, None)
    at += 2000
    test.markers(at, 400.0, start_ns=at - 1600)

    # a link error raises stat_error and, by the revision's rule, stat_drop,
    # FLAG_CLEAR drops them, a refused write raises stat_error
    test.send(2, m.pulse(test.stamp(at, 30), 9, 9) ^ 1 << 20, at)
    test.markers(at + 2000, 400.0, start_ns=at + 200)
    test.pin_checks.append((at + 1800, 0x2F | drop_pin(m.ST_PARITY), 0x3F))
    test.config(m.register_write(m.FLAG_CLEAR, 0), at + 2000)
    test.markers(at + 4000, 400.0, start_ns=at + 2200)
    test.pin_checks.append((at + 3800, 0x0F, 0x3F))
    test.config(m.register_write(m.WINDOW_TIME, 3), at + 4000)
    test.markers(at + 6000, 400.0, start_ns=at + 4200)
    test.pin_checks.append((at + 5800, 0x2F, 0x3F))

    # a disabled port drops its pulses and holds no merge
    at += 6000
    test.config(m.register_write(m.CONTROL, 0x00B), at)
    test.markers(at + 2000, 400.0, ports=[0, 1, 3], start_ns=at)
    test.markers(at + 1000, 400.0, ports=[2], start_ns=at)
    for index in range(5):
        test.pulse_now(2, lone_pixel(rng, 2), 20 + index, at + 1000)
    test.markers(at + 3000, 400.0, ports=[2], start_ns=at + 1000)
    test.pin_checks.append((at + 2800, 0x0B | drop_pin(m.ST_DISABLED), 0x1F))
    test.config(m.register_write(m.CONTROL, 0x004), at + 3000)
    test.markers(at + 5000, 400.0, ports=[2], start_ns=at + 3000)
    test.markers(at + 4000, 400.0, ports=[0, 1, 3], start_ns=at + 3000)
    for port in (0, 1, 3):
        for index in range(3):
            test.pulse_now(port, lone_pixel(rng, port), 30 + index, at + 4000)
    test.markers(at + 6000, 400.0, ports=[0, 1, 3], start_ns=at + 4000)
    test.pin_checks.append((at + 5800, 0x04 | drop_pin(m.ST_DISABLED), 0x1F))
    test.config(m.register_write(m.CONTROL, 0x00F), at + 6000)
    test.markers(at + 8000, 400.0, start_ns=at + 5000)
    traffic(test, range(4), at + 8000, at + 9000)
    test.finish()
    return test


@case
def case_coincidences():
    """Physical-neighbor pairs at full rate until status word 4 has counted past 2^14."""
    test = Case("coincidences", seed=141)
    rng = test.rng
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT), m.register_write(m.COINCIDENCE_TIME, 0)])

    # With COINCIDENCE_TIME 0 only equal timestamps meet. Record k of every
    # port carries first + k, so ports 0 and 1 form one pair and ports 2 and 3
    # another, and each pair gives out one number. Rows 0 to 7 and 16 to 23
    # keep the two pairs of a step apart.
    steps = 8300
    first = test.stamp(test.ready_ns + 400)
    for step in range(steps):
        stamp = (first + step) & m.MASK32
        for pair, rows in ((0, range(0, 8)), (2, range(16, 24))):
            pixel = 32 * rng.choice(rows) + 2 * rng.randrange(16)
            for port, channel in ((pair, pixel), (pair + 1, pixel + 1)):
                test.pulse(port, stamp, channel, rng.randrange(1, 60000), test.link_free[port])
    test.finish()
    return test


@case
def case_test_mode():
    """Records through every port with test_mode high and scan_en low."""
    test = Case("test_mode", seed=131, test_mode=True)
    test.opening([m.register_write(m.LINK_TIMEOUT, LINK_TIMEOUT)])
    at = test.ready_ns + sweep_ns()
    test.markers(at, 500.0)
    traffic(test, range(4), at, at + 1500)
    test.finish()
    return test


# Boards without a frequency offset for the stat_drop sweeps. At 10 ns port
# 2's edges fall exactly 10 ns after port 1's, so a loss moved from port 1 to
# port 2 and back, 10 ns later each time, reaches the pins one core cycle
# later in each trial. At another core period ports 1 to 3 start records a
# third of a board cycle apart, so that every core cycle holds a record start
# of one of them, at least 1 ns from its edges.
DROP_SWEEP_BOARDS = [m.Board(0.0, 1.3), m.Board(0.0, 3.8), m.Board(0.0, 13.8), m.Board(0.0, 8.8)]
THIRDS_BOARDS = [m.Board(0.0, 1.3), m.Board(0.0, 3.0), m.Board(0.0, 10.0), m.Board(0.0, 17.0)]

# A record is written to its queue on the rising edge 2.5 board cycles after
# the falling edge of its last nibble, 205 ns after the record starts, and
# the first core edge after that write starts its crossing.
WRITE_AFTER_NS = 205.0


def drop_sweep_boards():
    return DROP_SWEEP_BOARDS if stimulus.CORE_NS == 10.0 else THIRDS_BOARDS


ERROR_BOARDS = [m.Board(50, 0.0), m.Board(-30, 3.1), m.Board(20, 7.7), m.Board(-50, 12.9)]

# Sweeps of a loss against a FLAG_CLEAR: the clear starts on port 0's link
# at CLEAR_AT_NS into each trial and the loss at its offset plus 10 ns a
# trial, so the loss's edge runs from a few cycles before the clear's to a
# few cycles after it
DROP_SWEEP_TRIALS = 12
DROP_SWEEP_NS = 4000
CLEAR_AT_NS = 2000
LATE_SWEEP_AT_NS = 1940
PARITY_SWEEP_AT_NS = 2000
LATE_SWEEP_GROUP = 1
PARITY_SWEEP_GROUP = 2

# Window trials: pixels of the readout pair and the disabled pixel, away
# from the lone pulses' rows
VETO_PIXELS = (32 * 20 + 9, 32 * 20 + 13)
OFF_PIXEL = 32 * 21 + 17
DROP_TRIAL_NS = 5000
FLUSH_TRIAL_NS = 10_000
LONE_AT_NS = 2500
WATCH_FROM_NS = 800
MARKER_NS = 400


@case
def case_errors():
    """Parity, frame, format and full-queue drops with their counts, and stat_drop for every kind of loss."""
    test = Case("errors", seed=121, boards=drop_sweep_boards())
    rng = test.rng

    # Port 0 resets itself by a write that waits at its head for the map sweep,
    # and the pulse queued behind the write is flushed. A pulse on port 3 sets
    # the time reference, so that the sweeps' old pulses are late.
    test.opening()
    release = test.resets[-1][0] + test.resets[-1][1]
    test.config(m.register_write(m.CONTROL, 0x10F), test.ready_ns + 600)
    test.pulse_now(0, lone_pixel(rng, 0), 40, None)
    done = release + sweep_ns() + port_reset_ns()
    test.pulse_now(3, lone_pixel(rng, 3), 41, test.ready_ns + 600)
    alive(test, range(1, 4), done, start_ns=test.ready_ns + 600)
    alive(test, [0], done, start_ns=test.ready_ns + 1400)
    test.drop_trial(LOSS_FLUSH, 0, release + 5000, done, source=EVENT_RESET)

    # stat_drop against a FLAG_CLEAR, with the flag clear before the loss, and
    # with it set by a late pulse and a parity error as the loss
    for step in range(DROP_SWEEP_TRIALS):
        drop_sweep_trial(test, LATE_SWEEP_GROUP, step)
    for step in range(DROP_SWEEP_TRIALS):
        drop_sweep_trial(test, PARITY_SWEEP_GROUP, step)
    at = math.ceil((max(test.link_free) + 400) / 20.0) * 20.0
    test.reset(at, RESET_NS, boards=ERROR_BOARDS, core_ppm=0.0)
    test.opening(first_marker=False)

    # Records begun before the receive side is ready. None of them is written.
    # A register write and a pulse framed at the first edge after the receive
    # side's own reset count nowhere, and neither does a pulse that began in
    # the reset. A fragment framed there and cut short by the first real
    # record, right at the ready point, is one frame error, and that record
    # is taken whole.
    early(test, 0, m.register_write(m.WINDOW_TIME, 4 * m.WINDOW_DEPTH), 3)
    early(test, 1, m.pulse(test.stamp(test.ready_ns, 200), lone_pixel(rng, 1), 21), 3)
    fragment = early(test, 2, m.pulse(test.stamp(test.ready_ns, 200), lone_pixel(rng, 2), 22), 3, nibbles=6)
    test.flags[id(fragment)] |= SEND_EARLY_COUNTED
    test.extra_counts = {m.port_word(2, m.ST_FRAME): 1}
    early(test, 3, m.pulse(test.stamp(test.ready_ns, 200), lone_pixel(rng, 3), 23), -3)
    test.pulse_now(2, lone_pixel(rng, 2), 24, test.ready_ns)
    start = test.ready_ns + 200
    for port in (0, 2):
        test.marker(port, start)

    # Port 3 stays silent, so it holds the merge while the queues fill. Ports
    # 1 and 2 fill first and port 0 last, so that port 0 can clear the flag
    # before each port's first full-queue drop.
    for port in (1, 2):
        at = start + 400
        for index in range(m.QUEUE_RECORDS):
            test.pulse_now(port, lone_pixel(rng, port), 1 + index, at)
            at = None
    for port in (1, 2):
        overflow(test, port, max(test.link_free) + 2000)
    at = max(test.link_free) + 2000
    flag_clear(test, at)
    for index in range(m.QUEUE_RECORDS):
        test.pulse_now(0, lone_pixel(rng, 0), 1 + index, at + 1000 if index == 0 else None)
    overflow(test, 0, test.link_free[0] + 2000, clear=False)
    full = max(test.link_free)
    test.marker(3, full + 200, test.stamp(full, 0))
    at = full + 66_000
    test.markers(at, 1000.0, start_ns=full + 400)

    # then port 0 goes quiet, and its old floor holds the merge while port 3 fills
    quiet = test.link_free[0] + 100
    at = quiet + 200
    for index in range(m.QUEUE_RECORDS):
        test.pulse_now(3, lone_pixel(rng, 3), 1 + index, at)
        at = None
    test.markers(test.link_free[3] + 2000, 1000.0, ports=[1, 2], start_ns=quiet)
    overflow(test, 3, test.link_free[3] + 2000)
    full = test.link_free[3]
    test.markers(full, 1000.0, ports=[1, 2], start_ns=max(test.link_free[1:3]))
    test.marker(0, full + 200, test.stamp(full, 0))
    at = full + 24_000
    test.markers(at, 1000.0, start_ns=full + 400)

    # link errors on every port
    def good(port):
        return m.pulse(test.stamp(test.link_free[port], 30), lone_pixel(rng, port), 500)

    test.send(1, good(1) ^ 1 << 23, at)
    test.send(2, good(2) ^ 1 << 7, at)
    test.send(0, m.register_write(m.COINCIDENCE_TIME, 20) ^ 1 << 50, at, counted=True)
    test.send(3, m.marker(test.stamp(at, 40)) ^ 1 << 12, at, counted=True)
    test.pulse_now(1, lone_pixel(rng, 1), 9, None, nibbles=9)
    test.pulse_now(1, lone_pixel(rng, 1), 10, None)
    test.pulse_now(2, lone_pixel(rng, 2), 11, None, frame_fall=5)
    test.pulse_now(2, lone_pixel(rng, 2), 12, None)
    test.pulse_now(3, lone_pixel(rng, 3), 13, None, nibbles=6)
    test.pulse_now(3, lone_pixel(rng, 3), 14, None)
    test.send(3, m.pack(test.stamp(test.link_free[3], 30), lone_pixel(rng, 3), 15, m.PULSE, reserved=4), None)
    test.send(2, m.register_write(m.WINDOW_TIME, 48), None, counted=True)
    test.send(1, m.pack(test.stamp(test.link_free[1], 40), 0, 0, m.MARKER, reserved=1), None, counted=True)
    test.pulse_now(0, lone_pixel(rng, 0), 16, None, nibbles=11)
    test.pulse_now(0, lone_pixel(rng, 0), 17, None)
    test.send(0, m.pack(test.stamp(test.link_free[0], 30), lone_pixel(rng, 0), 18, m.PULSE, reserved=2), None)
    traffic(test, range(4), max(test.link_free) + 200, max(test.link_free) + 1500)

    # every other kind of loss on every port, one at a time
    at = max(test.link_free) + 400
    test.markers(at + 1500, MARKER_NS, start_ns=at)
    readout_pair(test, *VETO_PIXELS)
    test.config(m.map_write(OFF_PIXEL, m.map_entry(OFF_PIXEL & 31, OFF_PIXEL >> 5, enable=False)))
    test.markers(at + 3000, MARKER_NS, start_ns=at + 1500)
    for port in range(4):
        for loss in (LOSS_PARITY, LOSS_FRAME, LOSS_FORMAT, LOSS_LATE, LOSS_DISABLED, LOSS_VETO, LOSS_PIXEL):
            drop_window_trial(test, loss, port)
        drop_window_trial(test, LOSS_FRAME, port, falling=True)
        if port != 0:
            drop_window_trial(test, LOSS_FLUSH, port)
    traffic(test, range(4), max(test.link_free) + 200, max(test.link_free) + 1500)
    test.finish()
    return test


def overflow(test, port, at, clear=True):
    """The first full-queue drop of a held port, with the flag cleared just before it, then 17 more
    pulses and two markers, which the full queue drops uncounted, once the trial has ended."""
    if clear:
        flag_clear(test, at - 1000)
    begin = test.begin_ns(port, at)
    first = test.pulse_now(port, lone_pixel(test.rng, port), 1 + m.QUEUE_RECORDS, at)
    test.drop_trial(LOSS_FULL, port, begin - 400, begin + 3000, first)
    at = begin + 3000
    for index in range(m.QUEUE_RECORDS + 1, 530):
        test.pulse_now(port, lone_pixel(test.rng, port), 1 + index, at)
        at = None
        if index in (515, 520):
            test.marker(port, None)


def plan_records(test, start, length, plan, quiet):
    """The records of one trial in time order on every link: plan maps an offset in ns and a port to
    a sender, and markers keep every link alive, MARKER_NS apart, outside each port's quiet spans."""
    events = [(offset, port, sender) for (offset, port), sender in plan.items()]
    for port in range(4):
        busy = [offset for offset, other in plan if other == port]
        offset = 100
        while offset < length - 200:
            spans = quiet.get(port, []) + [(planned - 300, planned + 500) for planned in busy]
            if not any(first <= offset < last for first, last in spans):
                events.append((offset, port, None))
            offset += MARKER_NS
    items = {}
    for offset, port, sender in sorted(events, key=lambda event: event[0]):
        if sender is None:
            if test.link_free[port] <= start + offset:
                test.marker(port, start + offset)
        else:
            items[offset, port] = sender(start + offset)
    return items


def drop_window_trial(test, loss, port, falling=False):
    """One loss on port, timed from its pin event, with the flag cleared 800 ns before the watch starts.
    A frame error cuts a record short with a new frame, or with a frame bit on a falling-edge nibble.
    Lone pulses find every other port's floor past them and their own port quiet, so they are released
    at once. A port reset flushes a pulse that another port's silent floor holds in the queue."""
    rng = test.rng
    start = trial_start(test)
    length = FLUSH_TRIAL_NS if loss == LOSS_FLUSH else DROP_TRIAL_NS
    clear = m.register_write(m.FLAG_CLEAR, 0)
    plan = {(200, 0): lambda at: test.send(0, clear, at)}
    quiet = {}
    source = EVENT_LAST
    offset = 1000
    event_port = port

    def lone(at, pixel, height):
        return test.pulse(port, test.stamp(at, 200), pixel, height, at)

    if loss == LOSS_PARITY:
        plan[offset, port] = lambda at: test.send(port, m.pulse(test.stamp(at, 30), lone_pixel(rng, port), 7)
                                                  ^ 1 << (20 + port), at)
    elif loss == LOSS_FORMAT:
        plan[offset, port] = lambda at: test.send(port, m.pack(test.stamp(at, 30), lone_pixel(rng, port), 7,
                                                               m.PULSE, reserved=1 + port), at)
    elif loss == LOSS_FRAME and falling:
        source = EVENT_FRAME
        plan[offset, port] = lambda at: test.pulse_now(port, lone_pixel(rng, port), 7, at, frame_fall=5)
    elif loss == LOSS_FRAME:
        source = EVENT_FIRST

        def cut(at):
            test.pulse_now(port, lone_pixel(rng, port), 7, at, nibbles=9)
            return test.marker(port, None)
        plan[offset, port] = cut
    elif loss == LOSS_LATE:
        plan[offset, port] = lambda at: test.pulse(port, test.stamp(start, 2000), lone_pixel(rng, port), 7, at)
    elif loss == LOSS_DISABLED:
        disable = m.register_write(m.CONTROL, 0x00F & ~(1 << port))
        plan[400, 0] = lambda at: test.send(0, disable, at)
        offset = 1200
        plan[offset, port] = lambda at: test.pulse_now(port, lone_pixel(rng, port), 7, at)
        plan[2400, 0] = lambda at: test.send(0, m.register_write(m.CONTROL, 0x00F), at)
    elif loss == LOSS_VETO:
        offset = LONE_AT_NS

        def pair(at):
            first = lone(at, VETO_PIXELS[0], 900)
            return test.pulse(port, (((first.word >> 32) + 1) & m.MASK32), VETO_PIXELS[1], 100, None)
        plan[offset, port] = pair
        quiet[port] = [(0, LONE_AT_NS + 500)]
    elif loss == LOSS_PIXEL:
        offset = LONE_AT_NS
        plan[offset, port] = lambda at: lone(at, OFF_PIXEL, 7)
        quiet[port] = [(0, LONE_AT_NS + 500)]
    elif loss == LOSS_FLUSH:
        holder = {1: 2, 2: 3, 3: 1}[port]
        plan[800, port] = lambda at: test.pulse_now(port, lone_pixel(rng, port), 7, at)
        offset = 1600
        event_port = 0
        plan[offset, 0] = lambda at: test.send(0, m.register_write(m.CONTROL, 0x00F | 1 << (8 + port)), at)
        quiet[holder] = [(0, 3000)]
        quiet[port] = [(0, length)]
    items = plan_records(test, start, length, plan, quiet)
    test.drop_trial(loss, port, start + WATCH_FROM_NS, start + length, items[offset, event_port], source)


def sweep_loss(test, start, first_offset, step):
    """Port and start offset of a sweep's loss, one core cycle later than the first trial's per step."""
    if stimulus.CORE_NS == 10.0:
        return 1 + step % 2, first_offset + 10 * step

    def begin_of(port, offset):
        board = test.boards[port]
        return board.quarter(4 * board.first_cycle_at(start + offset))

    period = stimulus.CORE_NS
    first_write = begin_of(1, first_offset) + WRITE_AFTER_NS
    edge = period / 2 + (math.ceil((first_write - period / 2) / period) + step) * period
    best = None
    for port in (1, 2, 3):
        for offset in range(int(edge - period - WRITE_AFTER_NS - start) - 25, int(edge - WRITE_AFTER_NS - start) + 1):
            write = begin_of(port, offset) + WRITE_AFTER_NS
            margin = min(write - (edge - period), edge - write)
            if margin > 0 and (best is None or margin > best[0] + 1e-9):
                best = (margin, port, offset)
    if best is None or best[0] < 1.0:
        raise Ambiguous(f"{test.name}: no record start for sweep step {step}")
    return best[1], best[2]


def drop_sweep_trial(test, group, step):
    """One trial of a sweep: a FLAG_CLEAR at the same time in every trial, and a late pulse or a parity
    error one core cycle later from trial to trial, on ports 1 and 2 in turn at 10 ns and on the port
    whose edge fits the cycle otherwise. The parity sweep sets the flag first with a late pulse on
    port 3."""
    start = trial_start(test)
    clear = m.register_write(m.FLAG_CLEAR, 0)
    plan = {(200, 0): lambda at: on_time(test, 0, clear, at),
            (CLEAR_AT_NS, 0): lambda at: on_time(test, 0, clear, at)}
    if group == LATE_SWEEP_GROUP:
        port, offset = sweep_loss(test, start, LATE_SWEEP_AT_NS, step)
        plan[offset, port] = lambda at: test.pulse(port, test.stamp(start, 2000), lone_pixel(test.rng, port), 7, at)
        watch = 1000
        loss = LOSS_LATE
    else:
        port, offset = sweep_loss(test, start, PARITY_SWEEP_AT_NS, step)
        plan[600, 3] = lambda at: test.pulse(3, test.stamp(start, 2000), lone_pixel(test.rng, 3), 6, at)
        plan[offset, port] = lambda at: test.send(port, m.pulse(test.stamp(at, 30), lone_pixel(test.rng, port), 7)
                                                  ^ 1 << 40, at)
        watch = 1400
        loss = LOSS_PARITY
    items = plan_records(test, start, DROP_SWEEP_NS, plan, {})
    record = items[offset, port]
    board = test.boards[port]
    if abs(record.begin_ns - board.quarter(4 * board.first_cycle_at(start + offset))) > 1e-6:
        raise Ambiguous(f"{test.name}: sweep record on port {port} starts {record.begin_ns - start:.1f} ns into "
                        f"its trial, not on the edge after {offset}")
    test.drop_trial(loss, port, start + watch, start + DROP_SWEEP_NS, record, sweep=group, step=step)


def add_counts(test, directory):
    """Counts of records that the model never sees, added to the expected status words."""
    extra = getattr(test, "extra_counts", {})
    if not extra:
        return
    path = directory / test.name / "status.hex"
    lines = path.read_text().splitlines(keepends=True)
    header = sum(1 for line in lines if line.startswith("//"))
    for index, count in extra.items():
        value = int(lines[header + index], 16)
        value = value & ~0xFFFF | (value + count) & 0xFFFF
        lines[header + index] = f"{value:016x}\n"
    path.write_text("".join(lines))


def make(name, period_ns, directory):
    stimulus.set_core_period(period_ns)
    if name == "idle":
        stimulus.set_options("--idle")
        built = case_idle()
    else:
        built = BUILDERS[name]()
    events, status, nominal = write_case(built, directory)
    add_counts(built, directory)
    optional = sum(1 for event in events if event[0] & EXPECT_OPTIONAL)
    return (f"{name}: {len(built.sends)} records sent, {len(events)} expected ({optional} optional), "
            f"{built.end_ns / 1000:.1f} us")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--core-period-ns", type=float, default=10.0,
                        help="clk_core period of the grade (default 10.0)")
    parser.add_argument("--out", type=Path,
                        help="folder for the cases (default tests/cases, or tests/cases/grade_N for N MHz)")
    parser.add_argument("--jobs", type=int, default=1, help="cases built side by side")
    parser.add_argument("--idle", action="store_true",
                        help="write only the marker-only workload for the idle power figure, into tests/cases/idle "
                             "or tests/cases/idle_N for N MHz")
    arguments = parser.parse_args()
    if arguments.idle:
        directory = arguments.out or stimulus.idle_folder(arguments.core_period_ns)
        names = ["idle"]
    else:
        directory = arguments.out or stimulus.grade_folder(arguments.core_period_ns)
        names = arguments.names or list(BUILDERS)
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = [pool.submit(make, name, arguments.core_period_ns, directory) for name in names]
        for job in jobs:
            print(job.result(), flush=True)


if __name__ == "__main__":
    main()
