import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import evb_model as m  # noqa: E402

BOARDS = [m.Board(50, 0.0), m.Board(-30, 3.1), m.Board(20, 7.7), m.Board(-50, 12.9)]
BASE = 0x9000_0000
START = 12_000.0


def stamp_at(time_ns):
    return (BASE + int(time_ns // 10)) & m.MASK32


def opening(config=()):
    sends = [m.Send(0, word, 0.0) for word in config]
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(0)), 200.0))
    return sends


# Core periods of the two grades. Tests that take the grade fixture run at
# both, since their outcome must not depend on the core clock.
PERIODS = [10.0, 9.0]
core_period = [10.0]


@pytest.fixture(params=PERIODS, ids=["10ns", "9ns"])
def grade(request):
    core_period[0] = request.param
    yield request.param
    core_period[0] = 10.0


def run(sends, end_ns, timing=m.NOMINAL):
    return m.simulate(sends, BOARDS, end_ns, timing, core_period_ns=core_period[0])


def accounting(result, sends):
    pulses = sum(1 for item in sends if item.kind == m.PULSE)
    extra = sum(1 for item in sends if item.kind != m.PULSE and result.fates.get(sends.index(item)) in
                ("parity", "frame", "format", "full", "flush"))
    drops = sum(result.status[m.port_word(port, offset)] for port in range(4) for offset in m.PORT_DROPS)
    drops += sum(result.status[offset] for offset in m.CHIP_DROPS)
    return pulses + extra, result.status[m.ST_SENT] + drops


# record coding

def test_parity_makes_even_records():
    word = m.pulse(0x1234_5678, 1023, 0xFFFF)
    assert m.parity_ok(word)
    assert not m.parity_ok(word ^ 1 << 40)
    info = m.fields(word)
    assert (info["stamp"], info["channel"], info["height"], info["kind"]) == (0x1234_5678, 1023, 0xFFFF, 0)


def test_output_records():
    event = m.event_record(5, 7, 9, 3)
    assert m.parity_ok(event)
    assert (event >> 2) & 0xF == 3 and (event >> 1) & 1 == 0
    status = m.status_record(0, 12, 0xABCD, True)
    assert m.parity_ok(status)
    assert (status >> 1) & 1 == 1 and (status >> 2) & 1 == 1


def test_serial_order_across_wrap():
    assert m.before(0xFFFF_FFF0, 0x0000_0010)
    assert not m.before(0x0000_0010, 0xFFFF_FFF0)
    assert m.not_after(7, 7)
    assert not m.before(0, 1 << 31) and not m.before(1 << 31, 0)
    assert m.distance(0xFFFF_FFFF, 3) == 4


def test_default_map():
    word = m.map_default(0x3A5)
    assert word & 31 == 0x05 and (word >> 5) & 31 == 0x1D and (word >> 21) & 1 == 1 and (word >> 20) & 1 == 0


# merge

def random_traffic(seed, count=60):
    rng = random.Random(seed)
    sends = opening()
    for port in range(4):
        time = START
        for _ in range(count):
            time += rng.choice([160, 160, 320, 700])
            sends.append(m.Send(port, m.pulse(stamp_at(time - 300) + port, 64 * port + rng.randrange(8) * 2,
                                              rng.randrange(1, 1000)), time))
        for extra in range(6):
            sends.append(m.Send(port, m.marker(stamp_at(time + 2000 * extra)), time + 2000 * extra + 300))
    return sends


@pytest.mark.usefixtures("grade")
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_merge_releases_in_time_order(seed):
    sends = random_traffic(seed)
    result = run(sends, START + 80_000)
    stamps = [event["stamp"] for event in result.events]
    assert len(stamps) == 240
    for first, second in zip(stamps, stamps[1:]):
        assert m.not_after(first, second)
    assert all(fate in ("sent", "marker") for fate in result.fates.values())


@pytest.mark.usefixtures("grade")
def test_equal_stamps_go_in_port_order():
    sends = opening()
    for port in (3, 1, 2, 0):
        sends.append(m.Send(port, m.pulse(stamp_at(5000), 100 + 200 * port, 50), START))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(9000)), START + 500))
    result = run(sends, START + 3000)
    assert [event["port"] for event in result.events] == [0, 1, 2, 3]


@pytest.mark.usefixtures("grade")
def test_marker_floor_releases_and_empty_port_holds():
    sends = [m.Send(port, m.marker(stamp_at(0)), 200.0) for port in range(3)]
    sends.append(m.Send(0, m.pulse(stamp_at(3000), 10, 5), START))
    early = run(sends, START + 3000)
    assert early.events == []
    sends.append(m.Send(3, m.marker(stamp_at(4000)), START + 5000))
    sends += [m.Send(port, m.marker(stamp_at(4000)), START + 5000) for port in (1, 2)]
    later = run(sends, START + 8000)
    assert len(later.events) == 1


@pytest.mark.usefixtures("grade")
def test_port_without_floor_holds_behind_configuration():
    # BASE lies in the half before 0, so a floor of 0 would not hold the other ports
    sends = [m.Send(0, m.register_write(m.LINK_TIMEOUT, 5000), 0.0)]
    sends += [m.Send(port, m.pulse(stamp_at(2000), 8 * port, 10), 200.0) for port in (1, 2, 3)]
    sends.append(m.Send(0, m.pulse(stamp_at(1000), 0, 10), START + 2000))
    sends += [m.Send(port, m.marker(stamp_at(9000)), START + 3000) for port in range(4)]
    result = run(sends, START + 6000)
    assert [event["port"] for event in result.events] == [0, 1, 2, 3]
    assert result.status[m.ST_WRITES] == 1


@pytest.mark.usefixtures("grade")
def test_timed_out_port_returns_late():
    config = [m.register_write(m.LINK_TIMEOUT, 2000)]
    sends = opening(config)
    for step in range(40):
        time = START + 1000 * step
        for port in range(3):
            sends.append(m.Send(port, m.pulse(stamp_at(time), 10 + 100 * port, 7), time))
    sends.append(m.Send(3, m.pulse(stamp_at(START), 500, 9), START + 30_000))
    # one board cycle ahead of the other boards' next pulses, so that it reaches its head first at any core period
    sends.append(m.Send(3, m.pulse(stamp_at(START + 35_000), 502, 9), START + 35_980))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(START + 60_000)), START + 60_000))
    result = run(sends, START + 70_000)
    assert result.status[m.port_word(3, m.ST_LATE)] == 1
    assert result.status[m.port_word(3, m.ST_TAKEN)] == 2
    stamps = [event["stamp"] for event in result.events]
    assert all(m.not_after(a, b) for a, b in zip(stamps, stamps[1:]))
    assert len(stamps) == 121


@pytest.mark.usefixtures("grade")
def test_reference_follows_markers_across_half_range():
    sends = opening()
    first = stamp_at(1000)
    sends.append(m.Send(2, m.pulse(first, 3, 3), START))
    time = START
    stamp = first
    for step in range(4):
        time += 2000
        stamp = (first + (step + 1) * (1 << 29) - 1000 * (step == 3)) & m.MASK32
        for port in range(4):
            sends.append(m.Send(port, m.marker(stamp), time))
    late = (first + (1 << 31) + 2000) & m.MASK32
    sends.append(m.Send(0, m.pulse(late, 3, 3), time + 1000))
    for port in (1, 2, 3):
        sends.append(m.Send(port, m.marker(late + 50), time + 1000))
    sends.append(m.Send(1, m.pulse(late - 100, 4, 3), time + 2500))
    for port in range(4):
        sends.append(m.Send(port, m.marker((stamp + 10_000) & m.MASK32), time + 3000))
    result = run(sends, time + 8000)
    assert result.status[m.port_word(0, m.ST_LATE)] == 0
    assert result.status[m.port_word(1, m.ST_LATE)] == 1
    assert [event["stamp"] for event in result.events] == [first, late]


@pytest.mark.usefixtures("grade")
def test_configuration_is_outside_the_merge():
    sends = opening()
    for port in range(4):
        sends.append(m.Send(port, m.pulse(stamp_at(2000) + port, 8 * port, 10), START))
    sends.append(m.Send(0, m.map_write(3, 0x4000_0000 | m.map_entry(3, 0)), START + 200))
    sends.append(m.Send(0, m.register_write(0x7, 1), START + 400))
    sends.append(m.Send(0, m.register_write(m.COINCIDENCE_TIME, 0x8000_0010), START + 600))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(4000)), START + 1000))
    result = run(sends, START + 4000)
    assert result.status[m.ST_SENT] == 4
    assert result.status[m.ST_WRITES] == 1
    assert result.status[m.ST_REFUSED] == 2
    assert result.flags["error"]


# window

def pair_case(first_height, second_height, gap_ticks, crosstalk=8):
    config = [m.register_write(m.CROSSTALK_TIME, crosstalk),
              m.map_write(100, m.map_entry(0, 10, neighbor=101, neighbor_valid=True)),
              m.map_write(101, m.map_entry(20, 10))]
    sends = opening(config)
    sends.append(m.Send(1, m.pulse(stamp_at(2000), 100, first_height), START))
    sends.append(m.Send(2, m.pulse(stamp_at(2000) + gap_ticks, 101, second_height), START + 40))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(3000)), START + 500))
    return run(sends, START + 3000)


@pytest.mark.usefixtures("grade")
def test_veto_takes_the_smaller_height():
    result = pair_case(500, 200, 3)
    assert [m.fields(event["word"])["height"] for event in result.events] == [500]
    assert result.status[m.ST_VETO] == 1
    result = pair_case(200, 500, 3)
    assert [m.fields(event["word"])["height"] for event in result.events] == [500]


@pytest.mark.usefixtures("grade")
def test_equal_heights_veto_the_newer():
    result = pair_case(300, 300, 2)
    assert [event["port"] for event in result.events] == [1]


@pytest.mark.usefixtures("grade")
def test_crosstalk_limit_is_inclusive():
    assert len(pair_case(300, 200, 8).events) == 1
    assert len(pair_case(300, 200, 9).events) == 2


@pytest.mark.usefixtures("grade")
def test_coincidence_numbers():
    sends = opening()
    pixels = [40, 41, 73, 200, 201]
    for index, pixel in enumerate(pixels):
        time = START + 40 * index
        sends.append(m.Send(index % 4, m.pulse(stamp_at(2000) + (0 if index < 3 else 100) + index, pixel, 50),
                            time))
    # markers soon enough that pixel 73 meets both entries within WINDOW_TIME at either core period
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(5000)), START + 400))
    result = run(sends, START + 3000)
    numbers = {event["word"] >> 22 & 0x3FF: event["number"] for event in result.events}
    assert numbers == {40: 1, 41: 1, 73: 1, 200: 2, 201: 2}
    assert result.status[m.ST_NUMBERS] == 2


@pytest.mark.usefixtures("grade")
def test_disabled_pixel_and_port():
    config = [m.map_write(5, m.map_entry(5, 0, enable=False)), m.register_write(m.CONTROL, 0x00B)]
    sends = opening(config)
    sends.append(m.Send(1, m.pulse(stamp_at(2000), 5, 1), START))
    sends.append(m.Send(2, m.pulse(stamp_at(2001), 300, 1), START))
    sends.append(m.Send(3, m.pulse(stamp_at(2002), 600, 1), START))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(3000)), START + 500))
    result = run(sends, START + 3000)
    assert result.status[m.ST_PIXEL] == 1
    assert result.status[m.port_word(2, m.ST_DISABLED)] == 1
    assert result.status[m.ST_SENT] == 1
    assert result.status[m.ST_LINKS] & 0xFF == 0xBB


@pytest.mark.usefixtures("grade")
def test_window_time_applies_on_an_empty_window():
    config = [m.register_write(m.WINDOW_TIME, 48)]
    sends = opening(config)
    for step in range(30):
        time = START + 160 * step
        for port in range(4):
            sends.append(m.Send(port, m.pulse(stamp_at(time) + port, 300 * port + step % 2, 9), time))
    sends.append(m.Send(0, m.register_write(m.WINDOW_TIME, 64), START + 160 * 15))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(START + 9000)), START + 9000))
    result = run(sends, START + 12_000)
    assert result.status[m.ST_WINDOW] == 64
    assert {time for _, time in result.windows} == {48, 64}
    assert result.status[m.ST_SENT] == 120


@pytest.mark.parametrize("window,apart,vetoed", [(48, 12, True), (64, 16, True), (64, 17, False),
                                                  (48, 13, False)])
def test_pairs_a_quarter_window_apart(window, apart, vetoed):
    """At full rate a record W/4 slots behind an entry decides in its release cycle; later ones
    meet it only as a released entry, which cannot veto an older pulse."""
    config = [m.register_write(m.WINDOW_TIME, window),
              m.map_write(7, m.map_entry(0, 0, neighbor=900, neighbor_valid=True))]
    sends = opening(config)
    count = 40
    for step in range(count):
        time = 1000.0 + 160 * step
        for port in range(4):
            channel = 200 + 4 * port + 100 * (step % 3)
            height = 100
            if port == 1 and step == 20:
                channel, height = 7, 50
            sends.append(m.Send(port, m.pulse(stamp_at(1000) + step, channel, height), time))
    # the neighbor is exactly window/4 records after pixel 7 in merge order, 3 ticks later
    order = sorted((m.fields(s.word)["stamp"], s.port, i) for i, s in enumerate(sends) if s.kind == m.PULSE)
    target = [i for i, s in enumerate(sends) if s.kind == m.PULSE and m.fields(s.word)["channel"] == 7][0]
    position = [i for i, (_, _, index) in enumerate(order) if index == target][0]
    stamp, port, index = order[position + apart]
    sends[index].word = m.pulse(stamp, 900, 60)
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(1000 + 160 * count + 500)), 1000 + 160 * count + 500))
    result = run(sends, 1000 + 160 * count + 10_000)
    assert result.fates[target] == ("veto" if vetoed else "sent")
    assert result.status[m.ST_VETO] == int(vetoed)
    gathers = {event["send"]: event["cycle"] - window for event in result.events}
    assert gathers[index] - (result.events[0]["cycle"] - window) >= 0


# receive errors and accounting

@pytest.mark.usefixtures("grade")
def test_link_errors_are_counted():
    sends = opening()
    good = m.pulse(stamp_at(2000), 1, 1)
    sends.append(m.Send(1, good ^ 1 << 9, START))
    sends.append(m.Send(1, m.pack(stamp_at(2001), 1, 1, m.PULSE, reserved=2), START))
    sends.append(m.Send(2, m.register_write(m.CONTROL, 0xF), START))
    sends.append(m.Send(3, m.pulse(stamp_at(2002), 1, 1), START, nibbles=9))
    sends.append(m.Send(3, m.pulse(stamp_at(2003), 1, 1), START, frame_fall=5))
    sends.append(m.Send(3, m.pulse(stamp_at(2004), 2, 1), START))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(3000)), START + 2000))
    result = run(sends, START + 6000)
    assert result.status[m.port_word(1, m.ST_PARITY)] == 1
    assert result.status[m.port_word(1, m.ST_FORMAT)] == 1
    assert result.status[m.port_word(2, m.ST_FORMAT)] == 1
    assert result.status[m.port_word(3, m.ST_FRAME)] == 2
    assert result.status[m.ST_SENT] == 1
    assert result.flags == {"drop": False, "error": True}


@pytest.mark.usefixtures("grade")
def test_full_queue_drops_pulses():
    sends = [m.Send(port, m.marker(stamp_at(0)), 200.0) for port in range(3)]
    for step in range(530):
        sends.append(m.Send(1, m.pulse(stamp_at(1000 + 160 * step), 9, 1), 1000.0))
    sends.append(m.Send(1, m.marker(stamp_at(200_000)), 1000.0))
    sends.append(m.Send(3, m.marker(stamp_at(200_000)), 90_000.0))
    for port in (0, 2):
        sends.append(m.Send(port, m.marker(stamp_at(200_000)), 90_000.0))
    result = run(sends, 140_000)
    assert result.status[m.port_word(1, m.ST_FULL)] == 530 - m.QUEUE_RECORDS
    assert result.status[m.ST_SENT] == m.QUEUE_RECORDS
    found, counted = accounting(result, sends)
    assert found == counted


@pytest.mark.usefixtures("grade")
def test_port_reset_flushes_and_refuses():
    sends = opening()
    for step in range(60):
        time = START + 160 * step
        sends.append(m.Send(2, m.pulse(stamp_at(time), 300, 1), time))
    sends.append(m.Send(0, m.register_write(m.CONTROL, 0x40F), START + 3000))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(START + 20_000)), START + 20_000))
    result = run(sends, START + 25_000)
    flushed = result.status[m.port_word(2, m.ST_FLUSH)]
    assert flushed > 0
    assert flushed + result.status[m.ST_SENT] == 60
    assert result.status[m.port_word(2, m.ST_TAKEN)] == result.status[m.ST_SENT]


@pytest.mark.usefixtures("grade")
@pytest.mark.parametrize("seed", [4, 5])
def test_accounting_holds_under_errors(seed):
    rng = random.Random(seed)
    sends = random_traffic(seed, 40)
    for item in sends:
        if item.kind == m.PULSE and rng.random() < 0.1:
            item.word ^= 1 << rng.randrange(1, 64)
    result = run(sends, START + 80_000)
    found, counted = accounting(result, sends)
    assert found == counted


@pytest.mark.usefixtures("grade")
def test_ordered_traffic_does_not_depend_on_timing():
    sends = random_traffic(9, 30)
    outcomes = []
    for timing in m.timing_variants():
        result = run(sends, START + 80_000, timing)
        outcomes.append(([event["word"] for event in result.events], result.status[1:]))
    assert all(outcome == outcomes[0] for outcome in outcomes)


# link time-out flag (revision 1)

def idle_model(timeout):
    """A model after its first cycle, with empty queues and LINK_TIMEOUT set."""
    model = m.Evb()
    model.run([], BOARDS, 0.0)
    model.regs[m.LINK_TIMEOUT] = timeout
    return model


def run_cycles(model, cycles, writes=None):
    """Time-outs first in each cycle, then the register writes applied in it."""
    for cycle in range(1, cycles):
        model.raised = {"drop": False, "error": False}
        model.update_links(cycle)
        for word in (writes or {}).get(cycle, []):
            model.apply_config(word, cycle)


def test_design_revision_in_status_word_0():
    assert m.REVISION == 3
    assert idle_model(100).status_words()[m.ST_LINKS] >> 10 == 3


def test_timeout_sets_error_flag():
    model = idle_model(10)
    run_cycles(model, 9)
    assert model.pins() == 0x0F
    run_cycles(model, 11)
    assert model.pins() == 0x20


@pytest.mark.parametrize("control", [0x000, 0xF0F])
@pytest.mark.parametrize("cycle, flagged", [(8, False), (9, True)])
def test_timeout_against_disable_and_port_reset(control, cycle, flagged):
    # every port times out in cycle 9; the write leaves the merge in cycle 8 or 9
    model = idle_model(10)
    run_cycles(model, 12, {cycle: [m.register_write(m.CONTROL, control)]})
    assert model.flags["error"] == flagged
    assert model.pins() & 0x0F == 0


@pytest.mark.parametrize("cycle, flagged", [(8, True), (9, True), (10, False)])
def test_timeout_against_flag_clear(cycle, flagged):
    model = idle_model(10)
    run_cycles(model, 12, {cycle: [m.register_write(m.FLAG_CLEAR, 0)]})
    assert model.flags["error"] == flagged


def test_timeout_write_below_empty_count():
    model = idle_model(1000)
    run_cycles(model, 80, {79: [m.register_write(m.LINK_TIMEOUT, 64)]})
    assert model.pins() == 0x0F
    run_cycles(model, 81, {79: [m.register_write(m.LINK_TIMEOUT, 64)]})
    assert model.pins() == 0x20


def test_disabled_port_and_port_reset_set_no_flag():
    model = idle_model(10)
    run_cycles(model, 400, {2: [m.register_write(m.CONTROL, 0x303)], 200: [m.register_write(m.CONTROL, 0x00F)]})
    assert not model.ports[0].in_reset and all(state.timed_out for state in model.ports)
    assert model.pins() == 0x00
    assert not model.flags["error"]


@pytest.mark.usefixtures("grade")
def test_timeout_flag_stays_after_return():
    config = [m.register_write(m.LINK_TIMEOUT, 300)]
    sends = opening(config)
    for step in range(20):
        for port in range(3):
            sends.append(m.Send(port, m.marker(stamp_at(START + 400 * step)), START + 400 * step))
    sends.append(m.Send(3, m.marker(stamp_at(START + 8000)), START + 8000))
    result = run(sends, START + 9000)
    assert result.model.pins_at(START + 7000) == 0x27
    assert result.model.pins_at(START + 9000) == 0x2F


@pytest.mark.parametrize("clear_cycle", [7, 12])
def test_disable_keeps_a_set_flag_and_sets_nothing_after_a_clear(clear_cycle):
    # every port times out in cycle 9; a refused write sets the flag, the disable comes first
    refused = m.register_write(0x3FF, 0)
    writes = {2: [refused], 5: [m.register_write(m.CONTROL, 0x000)]}
    model = idle_model(10)
    run_cycles(model, clear_cycle, writes)
    assert model.pins() == 0x20
    writes[clear_cycle] = [m.register_write(m.FLAG_CLEAR, 0)]
    model = idle_model(10)
    run_cycles(model, 20, writes)
    assert all(state.timed_out for state in model.ports)
    assert model.pins() == 0x00


# stat_drop

RECEIVE_ERRORS = ("parity", "frame", "format")

# Losses whose count sets stat_drop: from revision 3 only a full queue and a late pulse
DROP_FLAG_LOSSES = ("full", "late")


def lone_loss(kind):
    """One loss of the given kind after a clean start, and the status word that counts it."""
    config = [m.map_write(5, m.map_entry(5, 0, enable=False)),
              m.map_write(100, m.map_entry(0, 10, neighbor=101, neighbor_valid=True))]
    if kind == "disabled":
        config.append(m.register_write(m.CONTROL, 0x00B))
    sends = opening(config)
    timing = m.NOMINAL
    good = m.pulse(stamp_at(2000), 9, 1)
    word = m.port_word(1, {"parity": m.ST_PARITY, "frame": m.ST_FRAME, "format": m.ST_FORMAT, "full": m.ST_FULL,
                           "late": m.ST_LATE, "flush": m.ST_FLUSH}.get(kind, m.ST_TAKEN))
    if kind == "parity":
        sends.append(m.Send(1, good ^ 1 << 9, START))
    elif kind == "frame":
        sends += [m.Send(1, good, START, nibbles=9), m.Send(1, m.marker(stamp_at(2001)), START)]
    elif kind == "format":
        sends.append(m.Send(1, m.pack(stamp_at(2000), 9, 1, m.PULSE, reserved=2), START))
    elif kind == "full":
        # port 3 has no floor and holds the merge
        sends = [item for item in sends if item.port != 3]
        timing = m.Timing(queue_records=4)
        sends += [m.Send(1, m.pulse(stamp_at(2000) + step, 9, 1), START) for step in range(5)]
    elif kind == "late":
        sends.append(m.Send(2, good, START))
        sends += [m.Send(port, m.marker(stamp_at(3000)), START + 500) for port in range(4)]
        sends.append(m.Send(1, m.pulse(stamp_at(1000), 9, 1), START + 1000))
    elif kind == "disabled":
        sends.append(m.Send(2, good, START))
        word = m.port_word(2, m.ST_DISABLED)
    elif kind == "pixel":
        sends.append(m.Send(1, m.pulse(stamp_at(2000), 5, 1), START))
        word = m.ST_PIXEL
    elif kind == "veto":
        sends.append(m.Send(1, m.pulse(stamp_at(2000), 100, 500), START))
        sends.append(m.Send(2, m.pulse(stamp_at(2003), 101, 200), START + 40))
        word = m.ST_VETO
    elif kind == "flush":
        # port 3's old floor holds port 1's pulse in the queue until the reset takes it
        sends.append(m.Send(1, m.pulse(stamp_at(2000), 9, 1), START))
        sends.append(m.Send(0, m.register_write(m.CONTROL, 0x20F), START + 1000))
    if kind not in ("full", "late", "flush"):
        sends += [m.Send(port, m.marker(stamp_at(3000)), START + 500) for port in range(4)]
    return m.simulate(sends, BOARDS, START + 4000, timing), word


@pytest.mark.parametrize("kind", ["parity", "frame", "format", "full", "late", "disabled", "pixel", "veto", "flush"])
def test_each_loss_is_counted_and_flagged_by_the_revision_rule(kind):
    result, word = lone_loss(kind)
    assert result.status[word] == 1
    assert result.flags == {"drop": kind in DROP_FLAG_LOSSES, "error": kind in RECEIVE_ERRORS}


def test_flag_clear_in_the_cycle_of_a_parity_error():
    # both flags set before; the error outlasts the clear in each flag that it sets
    model = idle_model(1000)
    model.flags = {"drop": True, "error": True}
    model.raised = {"drop": False, "error": False}
    model.accept(m.Arrival(0.0, 1, "parity", m.pulse(stamp_at(2000), 9, 1) ^ 1 << 9))
    model.apply_config(m.register_write(m.FLAG_CLEAR, 0), 1)
    assert model.flags == {"drop": "parity" in DROP_FLAG_LOSSES, "error": True}
    assert model.count[m.port_word(1, m.ST_PARITY)] == 1


def test_flag_clear_in_the_cycle_of_a_full_queue_drop():
    model = idle_model(1000)
    model.timing = m.Timing(queue_records=0)
    model.flags = {"drop": True, "error": True}
    model.raised = {"drop": False, "error": False}
    model.accept(m.Arrival(0.0, 2, "record", m.pulse(stamp_at(2000), 9, 1)))
    model.apply_config(m.register_write(m.FLAG_CLEAR, 0), 1)
    assert model.flags == {"drop": True, "error": False}


# host rules of the two grades

@pytest.mark.parametrize("period, floor, limit, timeout", [(10.0, 48, 56, 100_000), (9.0, 53, 47, 111_112)])
def test_host_rules_of_each_grade(period, floor, limit, timeout):
    assert m.window_floor(8, period) == floor
    assert m.crosstalk_limit(4 * m.WINDOW_DEPTH, period) == limit
    assert m.window_floor(limit, period) <= 4 * m.WINDOW_DEPTH < m.window_floor(limit + 1, period)
    assert m.link_timeout(period) == timeout
    assert m.link_timeout(period) * period > m.RECORD_GAP_NS

    # pulse time and two record times in board time, crossing jitter and one merge decision in core cycles
    reach = 8 * m.TICK_NS + 2 * m.RECORD_NS + 8 * period
    assert floor * period >= reach > (floor - 1) * period


def farthest_neighbor(window, offset_ns):
    """A and C readout neighbors 8 ticks apart on board 1, B between them, and C's record starting the pulse
    time plus two record times after A's. Board 0 sends a record with C's timestamp at the same time as C,
    which goes first, so C also waits one merge decision. The other floors lie past C."""
    start = START + offset_ns
    stamp = stamp_at(start) - 100
    config = [m.register_write(m.WINDOW_TIME, window),
              m.map_write(940, m.map_entry(12, 29, neighbor=944, neighbor_valid=True))]
    sends = opening(config)
    sends.append(m.Send(0, m.marker(stamp + 8), start - 300))
    for port in (2, 3):
        sends.append(m.Send(port, m.marker(stamp + 30), start - 300))
    sends.append(m.Send(1, m.pulse(stamp, 940, 20), start))
    sends.append(m.Send(1, m.pulse(stamp + 4, 300, 10), start + 240))
    sends.append(m.Send(1, m.pulse(stamp + 8, 944, 70), start + 400))
    sends.append(m.Send(0, m.pulse(stamp + 8, 600, 10), start + 400))
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp + 300), start + 1200))
    result = run(sends, start + 4000)
    first = len(config) + 7
    merged = {send: cycle for cycle, _, _, send in result.model.released}
    return result.fates[first], merged[first + 2] - merged[first]


@pytest.mark.usefixtures("grade")
def test_farthest_neighbor_is_vetoed_at_the_grades_floor():
    """The model has no crossing jitter, so the floor must leave its 4 cycles spare. The register's own
    floor of 48 leaves them at 10 ns but not at 9 ns."""
    floor = m.window_floor(8, core_period[0])
    trials = [farthest_neighbor(floor, offset) for offset in range(20)]
    assert all(fate == "veto" for fate, _ in trials)
    widest = max(apart for _, apart in trials)
    assert floor - widest >= 4
    assert (48 - widest >= 4) == (core_period[0] == 10.0)


# record gap

# No loss at or below the low edge, which is the boards' rule, and loss at or
# above the high edge. Between the two the outcome is free, as the crossings'
# timing decides it.
GAP_BAND_NS = (m.RECORD_GAP_NS, 82_000.0)


@pytest.mark.parametrize("period", PERIODS)
def test_record_gap_rule_of_each_grade(period):
    assert m.RECORD_GAP_NS <= m.record_gap_bound(period) < m.RECORD_GAP_NS + m.RECORD_NS
    assert m.backlog_drain_ns(period) < m.RECORD_GAP_NS


def quiet_board(gap_ns, gaps, kind):
    """Board 0 starts each record gap_ns after the timestamp of its last one. Boards 1 to 3 send at full
    rate, each pulse stamped with its own start, so their queues fill as fast as a board can fill them."""
    sends = opening()
    stop = START + gap_ns * gaps
    time = START
    while time <= stop:
        stamp = stamp_at(time)
        word = m.marker(stamp) if kind == m.MARKER else m.pulse(stamp, 900, 5)
        sends.append(m.Send(0, word, time))
        time = (stamp - BASE) * m.TICK_NS + gap_ns
    for port in (1, 2, 3):
        time = START - 1000
        while time < stop:
            sends.append(m.Send(port, m.pulse(stamp_at(time), 64 * port + 1, 5), time))
            time += m.RECORD_NS
    for port in range(4):
        sends.append(m.Send(port, m.marker(stamp_at(stop + 5000)), stop + 5000))
    return run(sends, stop + 80_000), sends


@pytest.mark.usefixtures("grade")
@pytest.mark.parametrize("kind", [m.MARKER, m.PULSE], ids=["markers", "pulses"])
@pytest.mark.parametrize("gap_ns, lost", [(GAP_BAND_NS[0], False), (GAP_BAND_NS[1], True)])
def test_record_gap_band(kind, gap_ns, lost):
    result, sends = quiet_board(gap_ns, 3, kind)
    full = [result.status[m.port_word(port, m.ST_FULL)] for port in (1, 2, 3)]
    assert any(full) == lost
    pulses = sum(1 for item in sends if item.kind == m.PULSE)
    assert result.status[m.ST_SENT] + sum(full) == pulses


@pytest.mark.usefixtures("grade")
def test_pulse_every_200_us_overflows_busy_ports():
    """Well inside the time-out, yet each busy port gets 1,250 records a gap for its 512 places."""
    result, _ = quiet_board(200_000.0, 2, m.PULSE)
    assert [result.status[m.port_word(port, m.ST_FULL)] for port in (1, 2, 3)] == [2 * 738] * 3


# the case set of each grade

@pytest.fixture
def case_period(grade):
    import evb_stimulus
    evb_stimulus.set_core_period(grade)
    yield grade
    evb_stimulus.set_core_period(10.0)


def test_workload_measures_the_chip_on_a_backlog(case_period):
    """Across the measured stretch the nominal model releases one record every 4 core cycles."""
    import evb_stimulus
    import make_cases
    case = make_cases.case_workload()
    result, _ = evb_stimulus.run_epoch(case, 0, case.sends, 0.0, case.end_ns, m.NOMINAL)
    cycles = [event["cycle"] for event in result.events]
    first, last = case.measure
    assert len(cycles) == 4800
    assert cycles[last] - cycles[first] == m.SLOT_CYCLES * (last - first)
    boards_ns = (last - first) * m.RECORD_NS / 4
    assert (case_period < 10.0) == ((cycles[last] - cycles[first]) * case_period < boards_ns)


def test_idle_workload_sends_markers_at_the_record_gap(case_period):
    """Every record is a marker, each starts within one board cycle below the gap after the last one's
    timestamp, and the run ends before any board's next marker would be due."""
    import make_cases
    case = make_cases.case_idle()
    assert case.sends and all(item.kind == m.MARKER for item in case.sends)
    for port in range(4):
        sends = [item for item in case.sends if item.port == port]
        stamps_ns = [((m.fields(item.word)["stamp"] - case.base) & m.MASK32) * m.TICK_NS for item in sends]
        assert all(stamp_ns <= item.begin_ns for stamp_ns, item in zip(stamps_ns, sends))
        gaps = [item.begin_ns - stamp_ns for stamp_ns, item in zip(stamps_ns, sends[1:])]
        assert len(gaps) == make_cases.IDLE_GAPS
        assert all(m.RECORD_GAP_NS - case.boards[port].period < gap <= m.RECORD_GAP_NS for gap in gaps)
        assert case.end_ns <= stamps_ns[-1] + m.RECORD_GAP_NS


def cases_check():
    sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
    import check_cases
    return check_cases


@pytest.mark.parametrize("fault", ["byte", "missing", "extra"])
@pytest.mark.parametrize("cases, test", [("grade", "window"), ("idle", "workload")])
def test_case_check_fails_on_a_changed_missing_or_extra_file(tmp_path, fault, cases, test):
    check = cases_check()
    committed = {"grade": check.GRADES, "idle": check.IDLE}[cases][9.0]
    built = tmp_path / "built"
    for name, path in check.case_files(committed).items():
        (built / name).parent.mkdir(parents=True, exist_ok=True)
        (built / name).write_bytes(path.read_bytes())
    assert check.compare(committed, built) == []
    target = built / test / "rx1.hex"
    if fault == "byte":
        data = bytearray(target.read_bytes())
        data[200] ^= 1
        target.write_bytes(bytes(data))
    elif fault == "missing":
        target.unlink()
    else:
        (built / test / "rx4.hex").write_text("0\n")
    problems = check.compare(committed, built)
    assert len(problems) == 1 and problems[0].startswith({"byte": "differs", "missing": "missing",
                                                          "extra": "extra"}[fault])


def test_case_sets_do_not_overlap():
    check = cases_check()
    folders = list(check.GRADES.values()) + list(check.IDLE.values())
    owned = [path for folder in folders for path in check.case_files(folder).values()]
    assert len(owned) == len(set(owned))
    assert all(check.case_files(folder) for folder in folders)
    generated = {path for path in check.CASES.rglob("*.hex")}
    assert generated == set(owned)
