import math
import struct
import zlib
from collections import deque
from dataclasses import dataclass
from functools import lru_cache
from typing import NamedTuple

# sizes from taa_pkg
NUM_TILES = 4
NUM_READERS = 8
MACROS_PER_TILE = 8
WORD_W = 64
WINDOW_WORDS = 8192
INDEX_W = 11
COUNT_W = 32
WCOUNT_W = 31
WRITE_DEPTH = 4
CMD_DEPTH = 4
DESC_PARTS = 32
DESC_SLOTS = 4
STAMP_W = 12
WAIT_W = 12
OVERRUN_W = 16
DROP_W = 8
OVERRUN_MARGIN = 512
RELEASE_LEAD = 512
WINDOW_SAMPLES = 4096
WINDOW_BEATS = 2048

AGE_LIMIT = 12
MAX_DESCRIPTOR_PARTS = 8
PERFORMED_W = WCOUNT_W - 2
COUNT_MASK = (1 << COUNT_W) - 1
WCOUNT_MASK = (1 << WCOUNT_W) - 1
SAMPLE_STEP = 0x9E3779B1


def signed_difference(a, b, width):
    difference = (a - b) & ((1 << width) - 1)
    if difference >> (width - 1):
        return difference - (1 << width)
    return difference


def modular_min(values, width):
    values = list(values)
    if not values:
        raise ValueError("no values")
    earliest = values[0]
    for value in values[1:]:
        if signed_difference(value, earliest, width) < 0:
            earliest = value
    return earliest


# test samples

def sample(s):
    return ((s & COUNT_MASK) * SAMPLE_STEP) & COUNT_MASK


def sample_iq(s):
    value = sample(s)
    return value & 0xFFFF, value >> 16


def word(w):
    w &= WCOUNT_MASK
    return (sample(2 * w + 1) << 32) | sample(2 * w)


# addressing

class WordAddress(NamedTuple):
    tile: int
    index: int
    macro: int
    row: int


def word_count(s):
    return (s & COUNT_MASK) >> 1


def word_address(w):
    index = (w >> 2) & ((1 << INDEX_W) - 1)
    return WordAddress(w & 3, index, index >> 8, index & 0xFF)


# write pointer and fetch rules

def write_pointer(performed):
    if len(performed) != NUM_TILES:
        raise ValueError("need one performed count per tile")
    candidates = []
    for tile, count in enumerate(performed):
        count &= (1 << PERFORMED_W) - 1
        candidates.append((4 * count + tile) & WCOUNT_MASK)
    return modular_min(candidates, WCOUNT_W)


def word_written(wptr, w):
    return signed_difference(wptr, w, WCOUNT_W) >= 1


def overrun(wptr, next_word, pointer_far=True):
    distance = signed_difference(wptr, next_word, WCOUNT_W)
    if distance >= WINDOW_WORDS - OVERRUN_MARGIN:
        return True

    # until the pointer first reaches the limit after a core reset, a word
    # before count 0 has not been written since the reset
    return not pointer_far and distance >= 1 and next_word > wptr


# bank arbitration

WRITE = "write"


def stamp_age(now, stamp):
    return (now - stamp) & ((1 << STAMP_W) - 1)


class BankArbiter:
    # The RTL judges each head's age one cycle ahead and keeps the result in flops, so a
    # head that replaces a granted one counts as aged only from its second cycle.
    def __init__(self, aging=True):
        self.aging = aging
        self.reset()

    def reset(self):
        self.last_reader = NUM_READERS - 1
        self.write_first = True
        self.read_eligible = [True] * NUM_READERS

    def grant(self, now, write_stamp, read_stamps):
        candidates = [r for r in range(NUM_READERS) if read_stamps[r] is not None and self.read_eligible[r]]
        granted = None
        if write_stamp is not None and self.write_first:
            granted = WRITE
        elif candidates:
            order = [(self.last_reader + 1 + k) % NUM_READERS for k in range(NUM_READERS)]
            granted = next(r for r in order if r in candidates)
            self.last_reader = granted

        if self.aging:
            write_aged = (write_stamp is not None and granted != WRITE
                          and stamp_age(now + 1, write_stamp) >= AGE_LIMIT)
            read_aged = [read_stamps[r] is not None and granted != r and stamp_age(now + 1, read_stamps[r]) >= AGE_LIMIT
                         for r in range(NUM_READERS)]
            self.write_first = write_aged or not any(read_aged)
            self.read_eligible = read_aged if any(read_aged) else [True] * NUM_READERS
        return granted


def simulate_tile(arrivals, cycles, aging=True):
    """Arrivals map a cycle to the sources (WRITE or a reader) whose requests are visible from it."""
    arbiter = BankArbiter(aging)
    queues = {WRITE: deque()}
    queues.update({r: deque() for r in range(NUM_READERS)})
    waits = {source: [] for source in queues}
    grants = []
    for now in range(cycles):
        for source in arrivals.get(now, ()):
            queues[source].append(now)
        write_stamp = queues[WRITE][0] if queues[WRITE] else None
        read_stamps = [queues[r][0] if queues[r] else None for r in range(NUM_READERS)]
        granted = arbiter.grant(now, write_stamp & ((1 << STAMP_W) - 1) if write_stamp is not None else None,
                                [stamp & ((1 << STAMP_W) - 1) if stamp is not None else None for stamp in read_stamps])
        if granted is not None:
            waits[granted].append(now - queues[granted].popleft())
        grants.append(granted)
    return waits, grants


# descriptors

class DescriptorPart(NamedTuple):
    group: int
    start: int


def pack_part(group, start):
    if not 0 <= group < NUM_READERS:
        raise ValueError(f"group {group} out of range")
    if not 0 <= start <= COUNT_MASK:
        raise ValueError(f"start {start} out of range")
    return (group << 32) | start


def unpack_part(beat):
    return DescriptorPart((beat >> 32) & 7, beat & COUNT_MASK)


def start_distance(start, wptr):
    return signed_difference(start, 2 * wptr, COUNT_W)


def earliest_start(starts, wptr=0):
    starts = list(starts)
    if not starts:
        raise ValueError("no starts")
    earliest = starts[0]
    for start in starts[1:]:
        if start_distance(start, wptr) < start_distance(earliest, wptr):
            earliest = start
    return earliest


def descriptor_released(wptr, earliest):
    return start_distance(earliest, wptr) <= RELEASE_LEAD


def start_far_behind(start, wptr):
    return start_distance(start, wptr) < -(1 << 30)


def far_start(start, wptr):
    return ((2 * wptr - 7 * (1 << 28)) & COUNT_MASK & ~7) | (start & 7)


class DescriptorQueue:
    """Starts are judged when taken and again at each call with a new pointer,
    so that a start stays due or far behind however long it waits."""

    def __init__(self):
        self.parts = deque()
        self.descriptors = deque()
        self.open_parts = 0
        self.open_due = False

    def ready(self):
        return len(self.parts) < DESC_PARTS and len(self.descriptors) < DESC_SLOTS

    def observe(self, wptr):
        for descriptor in self.descriptors:
            if descriptor_released(wptr, descriptor[0]):
                descriptor[2] = True
        for part in self.parts:
            if start_far_behind(part[0].start, wptr):
                part[1] = True

    def push(self, beat, last, wptr=0):
        if not self.ready():
            return False
        if self.open_parts == MAX_DESCRIPTOR_PARTS:
            raise ValueError("descriptor longer than eight parts")
        self.observe(wptr)
        part = unpack_part(beat)
        self.parts.append([part, start_far_behind(part.start, wptr)])
        self.open_parts += 1
        self.open_due = self.open_due or descriptor_released(wptr, part.start)
        if last:
            packet = [entry[0] for entry in list(self.parts)[-self.open_parts:]]
            earliest = earliest_start((part.start for part in packet), wptr)
            self.descriptors.append([earliest, self.open_parts, self.open_due])
            self.open_parts = 0
            self.open_due = False
        return True

    def release(self, wptr):
        self.observe(wptr)
        if not self.descriptors:
            return []
        earliest, count, due = self.descriptors[0]
        if not (due or descriptor_released(wptr, earliest)):
            return []
        self.descriptors.popleft()
        released = []
        for _ in range(count):
            part, far = self.parts.popleft()
            released.append(DescriptorPart(part.group, far_start(part.start, wptr)) if far else part)
        return released


# windows

def window_words(start):
    first = word_count(start)
    count = WINDOW_BEATS + (start & 1)
    return [(first + k) & WCOUNT_MASK for k in range(count)]


def window_beats(start, data_beats=WINDOW_BEATS):
    beats = []
    for j in range(WINDOW_BEATS):
        if j < data_beats:
            beats.append((sample(start + 2 * j + 1) << 32) | sample(start + 2 * j))
        else:
            beats.append(0)
    return beats


def zero_window():
    return [0] * WINDOW_BEATS


def beats_crc(beats):
    return zlib.crc32(struct.pack(f"<{len(beats)}Q", *beats))


@lru_cache(maxsize=4096)
def window_crc(start):
    return beats_crc(window_beats(start & COUNT_MASK))


ZERO_WINDOW_CRC = beats_crc(zero_window())


# reader commands

@dataclass(frozen=True)
class Window:
    kind: str
    start: int

    def beats(self):
        if self.kind == "zero":
            return zero_window()
        return window_beats(self.start)

    def crc(self):
        if self.kind == "zero":
            return ZERO_WINDOW_CRC
        return window_crc(self.start)


class ReaderCommands:
    def __init__(self, group_enable=0xFF):
        self.group_enable = group_enable
        self.reset()

    def reset(self):
        self.expected = [[] for _ in range(NUM_READERS)]
        self.accepted = [0] * NUM_READERS
        self.started = [0] * NUM_READERS
        self.pending = [[] for _ in range(NUM_READERS)]
        self.overrun_count = [0] * NUM_READERS

    def pending_drops(self, group):
        return len(self.pending[group])

    def fifo_full(self, group):
        return self.accepted[group] - self.started[group] >= CMD_DEPTH

    def offer(self, group, start, full=None):
        if not (self.group_enable >> group) & 1:
            return "discarded"
        if full is None:
            full = self.fifo_full(group)
        if full:
            self.count_overrun(group)
            # the stored count saturates, so drops past 255 get no zero window
            if len(self.pending[group]) < (1 << DROP_W) - 1:
                self.pending[group].append(start)
            return "dropped"
        for dropped in self.pending[group]:
            self.expected[group].append(Window("zero", dropped))
        self.pending[group] = []
        self.expected[group].append(Window("data", start))
        self.accepted[group] += 1
        return "accepted"

    def start_window(self, group):
        if self.started[group] == self.accepted[group]:
            raise ValueError(f"group {group} has no command to start")
        self.started[group] += 1

    def count_overrun(self, group):
        self.overrun_count[group] = min(self.overrun_count[group] + 1, (1 << OVERRUN_W) - 1)

    def windows(self, group):
        return list(self.expected[group])


# registers

OKAY = 0
SLVERR = 2


@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    access: str
    reset: int
    mask: int


REGISTERS = (
    [
        Register("ID", 0x000, "RO", 0x7AA00100, 0xFFFFFFFF),
        Register("GROUP_ENABLE", 0x004, "RW", 0x000000FF, 0x000000FF),
        Register("WAIT_CLEAR", 0x008, "WO", 0, 0x0000000F),
        Register("SAMPLE_COUNT", 0x00C, "RO", 0, 0xFFFFFFFF),
        Register("WRITE_POINTER", 0x010, "RO", 0, 0xFFFFFFFF),
    ]
    + [Register(f"BANK_WAIT_MAX{k}", 0x020 + 4 * k, "RO", 0, (1 << WAIT_W) - 1) for k in range(NUM_TILES)]
    + [Register(f"OVERRUN_COUNT{g}", 0x040 + 4 * g, "RO", 0, (1 << OVERRUN_W) - 1) for g in range(NUM_READERS)]
)

REGISTER_AT = {register.offset: register for register in REGISTERS}


def strobe_mask(wstrb):
    mask = 0
    for lane in range(4):
        if (wstrb >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


class RegisterBlock:
    def __init__(self):
        self.core_in_reset = False
        self.wait_clears = []
        self.reg_reset()
        self.core_reset()

    def reg_reset(self):
        self.group_enable = REGISTER_AT[0x004].reset

    def core_reset(self):
        self.sample_count = 0
        self.wptr = 0
        self.bank_wait_max = [0] * NUM_TILES
        self.overrun_count = [0] * NUM_READERS

    @staticmethod
    def decode(address):
        # byte lanes are selected by wstrb, so address bits 1:0 take no part in the decode
        return REGISTER_AT.get(address & 0xFFC)

    def core_value(self, register):
        if self.core_in_reset:
            return 0
        if register.name == "SAMPLE_COUNT":
            return self.sample_count & COUNT_MASK
        if register.name == "WRITE_POINTER":
            return (2 * self.wptr) & COUNT_MASK
        if register.name.startswith("BANK_WAIT_MAX"):
            return self.bank_wait_max[(register.offset - 0x020) >> 2]
        return self.overrun_count[(register.offset - 0x040) >> 2]

    def read(self, address):
        register = self.decode(address)
        if register is None:
            return 0, SLVERR
        if register.name == "ID":
            return register.reset, OKAY
        if register.name == "GROUP_ENABLE":
            return self.group_enable, OKAY
        if register.name == "WAIT_CLEAR":
            return 0, OKAY
        return self.core_value(register) & register.mask, OKAY

    def write(self, address, data, wstrb=0xF):
        register = self.decode(address)
        if register is None:
            return SLVERR
        lanes = strobe_mask(wstrb)
        if register.name == "GROUP_ENABLE":
            merged = (self.group_enable & ~lanes) | (data & lanes)
            self.group_enable = merged & register.mask
        elif register.name == "WAIT_CLEAR":
            cleared = data & lanes & register.mask
            if cleared:
                self.wait_clears.append(cleared)
            for tile in range(NUM_TILES):
                if (cleared >> tile) & 1:
                    self.bank_wait_max[tile] = 0
        return OKAY

    def read_and_write(self, read_address, write_address, data, wstrb=0xF):
        rdata, rresp = self.read(read_address)
        bresp = self.write(write_address, data, wstrb)
        return rdata, rresp, bresp


# figures

def offered_load(groups=8, window_samples=WINDOW_SAMPLES, symbol_samples=4384, cycles_per_word=4.3):
    words_per_symbol = symbol_samples / 2
    return groups * window_samples / (words_per_symbol * cycles_per_word)


def live_cycles_per_word(sample_rate_msps=491.52, clock_period_ps=943):
    return 2 / (sample_rate_msps * 1e6 * clock_period_ps * 1e-12)


def spread_samples(microseconds=15.0, sample_rate_msps=491.52):
    return math.ceil(microseconds * sample_rate_msps)
