"""Record-level reference model of the EVB chip.

The model follows the interface contract: receive checks, the queues, the
merge rules, the window rules, configuration and the status words. Time is
kept in core cycles. The internal latencies that the contract leaves free are
set by a Timing object, so that a caller can run the same stimulus at several
timings and keep only the outcomes that do not depend on them.
"""

from dataclasses import dataclass, field
from collections import deque
import math

# sizes and encodings (window depth as set for the chip after its first synthesis)
WINDOW_DEPTH = 24
QUEUE_RECORDS = 512
MAP_WORDS = 1024
STATUS_WORDS = 40
SLOT_CYCLES = 4

# Revision 3, a metal revision of release 2.0, with revision 1's function but
# for the drop flag
REVISION = 3

PULSE = 0
MARKER = 1
REGISTER = 2
MAP_WRITE = 3

CONTROL = 0x000
WINDOW_TIME = 0x001
CROSSTALK_TIME = 0x002
COINCIDENCE_TIME = 0x003
LINK_TIMEOUT = 0x004
FLAG_CLEAR = 0x005

RESET_VALUES = {
    CONTROL: 0x00F,
    WINDOW_TIME: 64,
    CROSSTALK_TIME: 8,
    COINCIDENCE_TIME: 16,
    LINK_TIMEOUT: 100_000,
}

# status word indices
ST_LINKS = 0
ST_SENT = 1
ST_VETO = 2
ST_PIXEL = 3
ST_NUMBERS = 4
ST_WRITES = 5
ST_REFUSED = 6
ST_WINDOW = 7
ST_TAKEN = 8
ST_FULL = 9
ST_PARITY = 10
ST_FRAME = 11
ST_FORMAT = 12
ST_LATE = 13
ST_DISABLED = 14
ST_FLUSH = 15

# drop counters that make up the accounting equation, per port and chip-wide
PORT_DROPS = (ST_FULL, ST_PARITY, ST_FRAME, ST_FORMAT, ST_LATE, ST_DISABLED, ST_FLUSH)
CHIP_DROPS = (ST_VETO, ST_PIXEL)

# Drops whose count also sets stat_drop: from revision 3 only the records lost
# for lack of room or time
DROP_FLAG = (ST_FULL, ST_LATE)

MASK32 = 0xFFFF_FFFF
HALF = 1 << 31

# board time: timestamps count 10 ns ticks at every grade, and a record takes
# 8 cycles of the 20 ns board clock
TICK_NS = 10.0
RECORD_NS = 160.0

# Record gap: a board starts each record at most this long after the timestamp
# of its previous record, in board time. The host keeps the time-out at 1 ms
# whatever the core period, far above the gap.
RECORD_GAP_NS = 81_500.0
TIMEOUT_NS = 1_000_000.0
BOARD_CYCLE_NS = 20.0
BOARD_PPM = 100.0


# host rules for a core period

def window_floor(crosstalk, period_ns):
    """Smallest WINDOW_TIME that holds a readout neighbor crosstalk ticks late, with one record of
    the same board between them: the pulse time and two record times are board time, the crossing
    jitter and one merge decision are 8 core cycles."""
    period_ps = round(period_ns * 1000)
    board_ps = round(TICK_NS * 1000) * crosstalk + 2 * round(RECORD_NS * 1000)
    return max(-(-board_ps // period_ps) + 8, crosstalk + 40)


def crosstalk_limit(window, period_ns):
    """Largest CROSSTALK_TIME that window still covers at this core period."""
    period_ps = round(period_ns * 1000)
    spare_ps = period_ps * (window - 8) - 2 * round(RECORD_NS * 1000)
    return min(spare_ps // round(TICK_NS * 1000), window - 40)


def record_gap_bound(period_ns):
    """Longest record gap of a quiet board that loses nothing on three busy ones: a queue's 512 record
    times, less the quiet record's crossing to its head (7 core cycles), three merge decisions (11), the
    pop pointer's return to the receive side (5 board cycles) and both boards' oscillator tolerance."""
    fill_ns = QUEUE_RECORDS * RECORD_NS
    tolerance_ns = 2 * BOARD_PPM * 1e-6 * fill_ns
    return fill_ns - 18 * period_ns - 5 * BOARD_CYCLE_NS - tolerance_ns


def backlog_drain_ns(period_ns):
    """Time to release three full queues, one record a slot."""
    return 3 * QUEUE_RECORDS * SLOT_CYCLES * period_ns


def link_timeout(period_ns):
    """LINK_TIMEOUT that keeps the time-out at 1 ms, above the boards' marker interval."""
    period_ps = round(period_ns * 1000)
    return -(-round(TIMEOUT_NS * 1000) // period_ps)


def port_word(port, offset):
    return 8 + 8 * port + (offset - 8)


# record coding

def parity_bit(word):
    return bin(word >> 1).count("1") & 1


def with_parity(word):
    word &= ~1
    return word | parity_bit(word)


def parity_ok(word):
    return bin(word).count("1") % 2 == 0


def pack(stamp, channel, height, kind, reserved=0):
    word = (stamp & MASK32) << 32
    word |= (channel & 0x3FF) << 22
    word |= (height & 0xFFFF) << 6
    word |= (kind & 3) << 4
    word |= (reserved & 7) << 1
    return with_parity(word)


def pulse(stamp, channel, height):
    return pack(stamp, channel, height, PULSE)


def marker(stamp):
    return pack(stamp, 0, 0, MARKER)


def register_write(address, data):
    return pack(data, address, 0, REGISTER)


def map_write(pixel, data):
    return pack(data, pixel, 0, MAP_WRITE)


def fields(word):
    return {
        "stamp": (word >> 32) & MASK32,
        "channel": (word >> 22) & 0x3FF,
        "height": (word >> 6) & 0xFFFF,
        "kind": (word >> 4) & 3,
        "reserved": (word >> 1) & 7,
    }


def event_record(stamp, channel, height, number):
    word = (stamp & MASK32) << 32 | (channel & 0x3FF) << 22 | (height & 0xFFFF) << 6
    word |= (number & 0xF) << 2
    return with_parity(word)


def status_record(stamp, index, value, timeless):
    word = (stamp & MASK32) << 32 | (index & 0x3FF) << 22 | (value & 0xFFFF) << 6
    word |= (1 if timeless else 0) << 2 | 1 << 1
    return with_parity(word)


def map_entry(x, y, neighbor=0, neighbor_valid=False, enable=True):
    return (x & 31) | (y & 31) << 5 | (neighbor & 0x3FF) << 10 | int(neighbor_valid) << 20 | int(enable) << 21


def map_default(pixel):
    return map_entry(pixel & 31, (pixel >> 5) & 31)


# serial-number time order

def before(a, b):
    return 1 <= ((b - a) & MASK32) <= HALF - 1


def not_after(a, b):
    return a == b or before(a, b)


def distance(a, b):
    diff = (a - b) & MASK32
    return min(diff, (1 << 32) - diff)


# stimulus

@dataclass
class Board:
    """One board's forwarded clock: 20 ns nominal, its own offset and phase."""
    ppm: float = 0.0
    phase_ns: float = 0.0
    period_ns: float = 20.0

    @property
    def period(self):
        return self.period_ns * (1 + self.ppm * 1e-6)

    def quarter(self, index):
        return self.phase_ns + index * self.period / 4

    def first_cycle_at(self, time_ns):
        """First cycle whose rising-edge nibble is driven at or after time_ns."""
        cycle = max(0, math.ceil((time_ns - self.phase_ns) / self.period) - 1)
        while self.quarter(4 * cycle) < time_ns - 1e-6:
            cycle += 1
        return cycle


@dataclass
class Send:
    """One record sent by a board, or a cut or faulty one."""
    port: int
    word: int
    start_ns: float = 0.0
    nibbles: int = 16
    frame_fall: int = -1
    stop_cycles: int = 0
    label: str = ""

    @property
    def kind(self):
        return (self.word >> 4) & 3


@dataclass
class Timing:
    """Internal latencies that the contract leaves free."""
    rx_ns: tuple = (120.0, 120.0, 120.0, 120.0)
    decide_cycles: int = 3
    gather_cycles: int = 3
    config_cycles: int = 0
    reset_refuse_ns: float = 40.0
    reset_cycles: int = 300
    marker_each_cycle: bool = True
    stale_compare: bool = True
    store_vetoed: bool = True
    queue_records: int = QUEUE_RECORDS


NOMINAL = Timing()


def timing_variants():
    """Nominal timing and the corners that the checks must not depend on."""
    fast = 40.0
    slow = 200.0
    return [
        Timing(),
        Timing(rx_ns=(fast,) * 4, decide_cycles=2, gather_cycles=3, config_cycles=0,
               reset_refuse_ns=0.0, reset_cycles=10),
        Timing(rx_ns=(slow,) * 4, decide_cycles=5, gather_cycles=4, config_cycles=3,
               reset_refuse_ns=160.0, reset_cycles=576),
        Timing(rx_ns=(fast, slow, fast, slow), decide_cycles=3, config_cycles=1, reset_cycles=450,
               store_vetoed=False),
        Timing(rx_ns=(slow, fast, slow, fast), decide_cycles=4, config_cycles=2, reset_cycles=200),
    ]


# receive side

@dataclass
class Arrival:
    time_ns: float
    port: int
    what: str
    word: int = 0
    send: int = -1


def receive(sends, boards):
    """Decode each board's stream into queue writes and link error counts."""
    arrivals = []
    free_cycle = [0] * 4
    cut_pending = [False] * 4
    for index, item in enumerate(sends):
        port = item.port
        board = boards[port]
        cycle = max(free_cycle[port], board.first_cycle_at(item.start_ns))
        first_edge = board.quarter(4 * cycle + 1)
        if cut_pending[port]:
            arrivals.append(Arrival(first_edge, port, "frame", send=index))
            cut_pending[port] = False
        nibble_cycles = (item.nibbles + 1) // 2
        free_cycle[port] = cycle + nibble_cycles + item.stop_cycles
        if 0 < item.frame_fall < item.nibbles:
            edge = board.quarter(4 * (cycle + item.frame_fall // 2) + 3)
            arrivals.append(Arrival(edge, port, "frame", send=index))
            continue
        if item.nibbles < 16:
            cut_pending[port] = True
            continue
        last_edge = board.quarter(4 * (cycle + 7) + 3)
        word = item.word
        kind = (word >> 4) & 3
        if not parity_ok(word):
            arrivals.append(Arrival(last_edge, port, "parity", word, index))
        elif (word >> 1) & 7:
            arrivals.append(Arrival(last_edge, port, "format", word, index))
        elif kind in (REGISTER, MAP_WRITE) and port != 0:
            arrivals.append(Arrival(last_edge, port, "format", word, index))
        else:
            arrivals.append(Arrival(last_edge, port, "record", word, index))
    arrivals.sort(key=lambda arrival: arrival.time_ns)
    return arrivals


# core side

@dataclass
class Entry:
    word: int
    port: int
    send: int
    stamp: int
    channel: int
    height: int
    pixel_word: int
    gather: int
    release: int
    slot: int
    vetoed: bool = False
    number: int = 0

    @property
    def x(self):
        return self.pixel_word & 31

    @property
    def y(self):
        return (self.pixel_word >> 5) & 31

    @property
    def neighbor(self):
        return (self.pixel_word >> 10) & 0x3FF

    @property
    def neighbor_valid(self):
        return bool((self.pixel_word >> 20) & 1)


@dataclass
class PortState:
    queue: deque = field(default_factory=deque)
    floor: int = None
    timed_out: bool = False
    behind: bool = False
    empty_cycles: int = 0
    in_reset: bool = False
    reset_end: int = 0
    refuse_from_ns: float = 0.0


@dataclass
class Result:
    events: list
    fates: dict
    status: list
    flags: dict
    windows: list
    cycles: int
    notes: list
    configs: list
    model: object = None


class Evb:
    def __init__(self, timing=NOMINAL, depth=WINDOW_DEPTH, core_period_ns=10.0, core_phase_ns=0.0):
        self.timing = timing
        self.depth = depth
        self.period = core_period_ns
        self.phase = core_phase_ns

    def cycle_of(self, time_ns):
        return math.ceil((time_ns - self.phase) / self.period - 1e-9)

    def time_of(self, cycle):
        return self.phase + cycle * self.period

    # configuration

    def register_allowed(self, address, data):
        if address == CONTROL:
            return True
        if address == WINDOW_TIME:
            return self.regs[CROSSTALK_TIME] + 40 <= data <= 4 * self.depth
        if address == CROSSTALK_TIME:
            return 0 <= data <= self.regs[WINDOW_TIME] - 40
        if address == COINCIDENCE_TIME:
            return 0 <= data <= 255
        if address == LINK_TIMEOUT:
            return 64 <= data <= (1 << 24) - 1
        return address == FLAG_CLEAR

    def apply_config(self, word, cycle):
        info = fields(word)
        data = info["stamp"]
        address = info["channel"]
        if info["kind"] == MAP_WRITE:
            self.map[address] = data
            self.count[ST_WRITES] += 1
            return
        if not self.register_allowed(address, data):
            self.count[ST_REFUSED] += 1
            self.raise_flag("error")
            return
        self.count[ST_WRITES] += 1
        if address == FLAG_CLEAR:
            self.flags = dict(self.raised)
            return
        if address == CONTROL:
            self.regs[CONTROL] = data & 0x00F
            for port in range(4):
                if (data >> (8 + port)) & 1:
                    self.start_port_reset(port, cycle)
            return
        self.regs[address] = data
        if address == WINDOW_TIME:
            self.window_pending = data

    def raise_flag(self, name):
        """A flag raised in a cycle outlasts a FLAG_CLEAR of the same cycle."""
        self.flags[name] = True
        self.raised[name] = True

    def count_drop(self, offset, port=None):
        self.count[offset if port is None else port_word(port, offset)] += 1
        if offset in DROP_FLAG:
            self.raise_flag("drop")

    def start_port_reset(self, port, cycle):
        state = self.ports[port]
        if state.in_reset:
            return
        state.in_reset = True
        state.reset_end = cycle + self.timing.reset_cycles
        state.refuse_from_ns = self.time_of(cycle) + self.timing.reset_refuse_ns

    def flush_record(self, port, record):
        _, word, send = record
        kind = (word >> 4) & 3
        if kind != MARKER:
            self.count_drop(ST_FLUSH, port)
            self.fates[send] = "flush"
        else:
            self.fates[send] = "marker"

    # receive into the queues

    def accept(self, arrival):
        port = arrival.port
        state = self.ports[port]
        if arrival.what != "record":
            offset = {"parity": ST_PARITY, "frame": ST_FRAME, "format": ST_FORMAT}[arrival.what]
            self.count_drop(offset, port)
            self.raise_flag("error")
            if arrival.send >= 0:
                self.fates[arrival.send] = arrival.what
            return
        kind = (arrival.word >> 4) & 3
        if state.in_reset and arrival.time_ns >= state.refuse_from_ns:
            self.flush_record(port, (0, arrival.word, arrival.send))
            return
        if len(state.queue) >= self.timing.queue_records:
            if kind != MARKER:
                self.count_drop(ST_FULL, port)
                self.fates[arrival.send] = "full"
            else:
                self.fates[arrival.send] = "marker"
            return
        visible = self.cycle_of(arrival.time_ns + self.timing.rx_ns[port]) + self.timing.decide_cycles
        state.queue.append((visible, arrival.word, arrival.send))

    # merge

    def head(self, port, cycle):
        queue = self.ports[port].queue
        if queue and queue[0][0] <= cycle:
            return queue[0]
        return None

    def enabled(self, port):
        return bool((self.regs[CONTROL] >> port) & 1)

    def in_merge(self, port, cycle):
        state = self.ports[port]
        if not self.enabled(port) or state.in_reset or state.timed_out:
            return False
        if state.behind and self.head(port, cycle) is None:
            return False
        return True

    def take(self, port):
        state = self.ports[port]
        record = state.queue.popleft()
        state.floor = (record[1] >> 32) & MASK32
        return record

    def pop_markers(self, cycle):
        for port in range(4):
            state = self.ports[port]
            while True:
                record = self.head(port, cycle)
                if record is None:
                    break
                kind = (record[1] >> 4) & 3
                if kind == MARKER:
                    self.take(port)
                    self.fates[record[2]] = "marker"
                    stamp = state.floor
                    if state.behind and (not self.reference_valid or not_after(self.reference, stamp)):
                        state.behind = False
                elif kind == PULSE and not self.enabled(port) and not state.in_reset:
                    self.take(port)
                    self.count[port_word(port, ST_TAKEN)] += 1
                    self.count_drop(ST_DISABLED, port)
                    self.fates[record[2]] = "disabled"
                else:
                    break
                if not self.timing.marker_each_cycle:
                    break

    def update_links(self, cycle):
        for port in range(4):
            state = self.ports[port]
            if state.in_reset:
                for record in state.queue:
                    self.flush_record(port, record)
                state.queue.clear()
                if cycle >= state.reset_end:
                    state.in_reset = False
                    state.timed_out = True
                    state.empty_cycles = 0
            if state.queue and state.queue[0][0] <= cycle:
                state.empty_cycles = 0
                state.timed_out = False
            else:
                state.empty_cycles += 1
                if state.empty_cycles >= self.regs[LINK_TIMEOUT] and not state.timed_out:
                    # From revision 1 a port that leaves the merge by a time-out sets
                    # stat_error. Configuration applied in the cycle before has already
                    # taken effect here, so a disable or port reset of that cycle wins.
                    if REVISION >= 1 and self.enabled(port) and not state.in_reset:
                        self.raise_flag("error")
                    state.timed_out = True

    def merge_bound(self, port, cycle):
        """What port's record or floor allows: (stamp, is_head), or None to hold."""
        record = self.head(port, cycle)
        if record is not None and (record[1] >> 4) & 3 == PULSE:
            return (record[1] >> 32) & MASK32, True
        floor = self.ports[port].floor
        if floor is None:
            return None
        return floor, False

    def choose(self, cycle):
        best = None
        for port in range(4):
            if not self.in_merge(port, cycle):
                continue
            record = self.head(port, cycle)
            if record is None or (record[1] >> 4) & 3 != PULSE:
                continue
            stamp = (record[1] >> 32) & MASK32
            if best is None or before(stamp, best[1]):
                best = (port, stamp)
        if best is None:
            return None
        port, stamp = best
        for other in range(4):
            if other == port or not self.in_merge(other, cycle):
                continue
            bound = self.merge_bound(other, cycle)
            if bound is None:
                return None
            other_stamp, is_head = bound
            if is_head:
                if before(other_stamp, stamp) or (other_stamp == stamp and other < port):
                    return None
            elif not not_after(stamp, other_stamp):
                return None
        return port

    def advance_reference(self, cycle):
        if not self.reference_valid:
            return
        lowest = None
        for port in range(4):
            if not self.in_merge(port, cycle):
                continue
            bound = self.merge_bound(port, cycle)
            if bound is None:
                return
            if lowest is None or before(bound[0], lowest):
                lowest = bound[0]
        if lowest is not None and before(self.reference, lowest):
            self.reference = lowest

    def window_busy(self):
        return bool(self.pipeline) or bool(self.window)

    def merge(self, cycle):
        released = False
        if self.window_pending is not None:
            if not self.window_busy():
                self.window_time = self.window_pending
                self.window_pending = None
        holding = self.window_pending is not None
        if cycle >= self.next_slot and not holding and cycle >= self.sweep_end:
            port = self.choose(cycle)
            if port is not None:
                state = self.ports[port]
                visible, word, send = self.take(port)
                stamp = (word >> 32) & MASK32
                self.count[port_word(port, ST_TAKEN)] += 1
                self.next_slot = cycle + SLOT_CYCLES
                released = True
                if self.reference_valid and before(stamp, self.reference):
                    self.count_drop(ST_LATE, port)
                    self.fates[send] = "late"
                    state.behind = True
                else:
                    state.behind = False
                    self.reference = stamp if not self.reference_valid or before(self.reference, stamp) else self.reference
                    self.reference_valid = True
                    self.released.append((cycle, port, word, send))
                    pixel = (word >> 22) & 0x3FF
                    self.pipeline.append((cycle + self.timing.gather_cycles, port, word, send, self.map[pixel]))
        if not released and cycle >= self.sweep_end:
            record = self.head(0, cycle)
            if record is not None and (record[1] >> 4) & 3 in (REGISTER, MAP_WRITE) and not self.ports[0].in_reset:
                if self.config_wait is None:
                    self.config_wait = cycle + self.timing.config_cycles
                if cycle >= self.config_wait:
                    self.config_wait = None
                    visible, word, send = self.ports[0].queue.popleft()
                    self.fates[send] = "config"
                    self.configs.append((cycle, send))
                    self.apply_config(word, cycle)
        self.advance_reference(cycle)

    # window

    def gather(self, cycle, port, word, send, pixel_word):
        info = fields(word)
        if not (pixel_word >> 21) & 1:
            self.count_drop(ST_PIXEL)
            self.fates[send] = "pixel"
            return
        entry = Entry(word, port, send, info["stamp"], info["channel"], info["height"], pixel_word,
                      cycle, cycle + self.window_time, self.next_storage)
        self.windows.append((send, self.window_time))
        self.next_storage = (self.next_storage + 1) % self.depth
        live = [other for other in self.window if other.release >= cycle]
        stale = []
        if self.timing.stale_compare:
            stale = [other for other in self.storage
                     if other is not None and other.release < cycle and other.slot != entry.slot]

        # crosstalk veto
        crosstalk = self.regs[CROSSTALK_TIME]
        pairs = [other for other in live + stale if self.readout_neighbors(entry, other)
                 and distance(entry.stamp, other.stamp) <= crosstalk]
        if len(pairs) > 1:
            self.notes.append((send, f"{len(pairs)} crosstalk partners"))
        for other in pairs:
            if other.vetoed:
                self.notes.append((send, "crosstalk partner already vetoed"))
            if other in live and other.height < entry.height:
                if not other.vetoed:
                    other.vetoed = True
                    self.count_drop(ST_VETO)
                    self.fates[other.send] = "veto"
            elif other.height >= entry.height and not entry.vetoed:
                entry.vetoed = True
                self.count_drop(ST_VETO)
                self.fates[entry.send] = "veto"

        # coincidence numbering
        if not entry.vetoed:
            window = self.regs[COINCIDENCE_TIME]
            matches = [other for other in live if not other.vetoed and self.physical_neighbors(entry, other)
                       and distance(entry.stamp, other.stamp) <= window]
            numbered = [other for other in matches if other.number]
            if len({other.number for other in numbered}) > 1:
                self.notes.append((send, "matches carry different numbers"))
            if numbered:
                entry.number = numbered[0].number
            elif matches:
                self.last_number = self.last_number % 15 + 1
                self.count[ST_NUMBERS] += 1
                entry.number = self.last_number
                for other in matches:
                    other.number = self.last_number

        # storage of the new entry replaces any released one in its slot
        if entry.vetoed and not self.timing.store_vetoed:
            self.next_storage = entry.slot
            return
        self.storage[entry.slot] = entry
        self.window.append(entry)

    @staticmethod
    def readout_neighbors(one, two):
        if one.neighbor_valid and one.neighbor == two.channel:
            return True
        return two.neighbor_valid and two.neighbor == one.channel

    @staticmethod
    def physical_neighbors(one, two):
        if one.channel == two.channel:
            return False
        return abs(one.x - two.x) <= 1 and abs(one.y - two.y) <= 1

    def release(self, cycle):
        while self.window and self.window[0].release <= cycle:
            entry = self.window.pop(0)
            if entry.vetoed:
                continue
            self.count[ST_SENT] += 1
            self.fates[entry.send] = "sent"
            self.events.append({
                "word": event_record(entry.stamp, entry.channel, entry.height, entry.number),
                "port": entry.port, "send": entry.send, "cycle": cycle, "number": entry.number,
                "stamp": entry.stamp,
            })

    # status

    def pins(self):
        """stat_error, stat_drop and stat_link as one value."""
        links = 0
        for port in range(4):
            state = self.ports[port]
            if self.enabled(port) and not state.in_reset and not state.timed_out:
                links |= 1 << port
        return links | int(self.flags["drop"]) << 4 | int(self.flags["error"]) << 5

    def pins_at(self, time_ns):
        cycle = self.cycle_of(time_ns)
        value = 0
        for changed, pins in self.pin_history:
            if changed > cycle:
                break
            value = pins
        return value

    def status_words(self):
        words = [value & 0xFFFF for value in self.count]
        links = 0
        for port in range(4):
            state = self.ports[port]
            if self.enabled(port) and not state.in_reset and not state.timed_out:
                links |= 1 << port
        words[ST_LINKS] = links | (self.regs[CONTROL] & 0xF) << 4 | int(self.reference_valid) << 8 | 1 << 9
        words[ST_LINKS] |= REVISION << 10
        words[ST_WINDOW] = self.window_time
        return words

    # run

    def run(self, sends, boards, end_ns, sweep_cycles=MAP_WORDS + 4):
        self.regs = dict(RESET_VALUES)
        self.map = [map_default(pixel) for pixel in range(MAP_WORDS)]
        self.ports = [PortState() for _ in range(4)]
        self.count = [0] * STATUS_WORDS
        self.flags = {"drop": False, "error": False}
        self.raised = dict(self.flags)
        self.fates = {}
        self.events = []
        self.released = []
        self.configs = []
        self.windows = []
        self.pipeline = deque()
        self.window = []
        self.storage = [None] * self.depth
        self.notes = []
        self.pin_history = []
        self.next_storage = 0
        self.window_time = RESET_VALUES[WINDOW_TIME]
        self.window_pending = None
        self.reference = 0
        self.reference_valid = False
        self.next_slot = 0
        self.last_number = 0
        self.config_wait = None
        self.sweep_end = sweep_cycles

        arrivals = deque(receive(sends, boards))
        last = self.cycle_of(end_ns)
        for cycle in range(last + 1):
            now = self.time_of(cycle)
            self.raised = {"drop": False, "error": False}
            while arrivals and arrivals[0].time_ns <= now:
                self.accept(arrivals.popleft())
            self.update_links(cycle)
            while self.pipeline and self.pipeline[0][0] <= cycle:
                _, port, word, send, pixel_word = self.pipeline.popleft()
                self.gather(cycle, port, word, send, pixel_word)
            self.release(cycle)
            self.pop_markers(cycle)
            self.merge(cycle)
            pins = self.pins()
            if not self.pin_history or self.pin_history[-1][1] != pins:
                self.pin_history.append((cycle, pins))

        for index, item in enumerate(sends):
            if index not in self.fates:
                self.fates[index] = "pending" if item.kind != MARKER or item.nibbles < 16 else "marker"
        return Result(self.events, self.fates, self.status_words(), dict(self.flags),
                      self.windows, last, self.notes, self.configs, self)


def simulate(sends, boards, end_ns, timing=NOMINAL, core_period_ns=10.0):
    return Evb(timing, core_period_ns=core_period_ns).run(sends, boards, end_ns)
