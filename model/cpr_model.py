"""Bit-exact, cycle-accurate reference model of Archivolt-CPR at the ports of cpr_top."""

import sys
from collections import deque
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import constants

LATENCY = 20
NUM_LANES = 16
TABLE_WORDS = 256
METRIC_MAX = 1023
SYMBOL_MIN = -128
SYMBOL_MAX = 127

# opcodes
WRITE_REGISTER = 1
READ_REGISTER = 2
WRITE_FORMAT = 3
READ_FORMAT = 4
WRITE_PILOT = 5
READ_PILOT = 6

# register addresses
PATTERN_LEN = 0
PILOT_LEN = 1
CONTROL = 2
STATUS = 3
PHASE = 4
INFO = 5

STATUS_COLLISION = 1
STATUS_BAD_OPCODE = 2

POINTS = {
    0: [(i, q) for i in (-49, 49) for q in (-49, 49)],
    1: [(i, q) for i in (-32, 32) for q in (-32, 32)] + [(87, 0), (-87, 0), (0, 87), (0, -87)],
    2: [(i, q) for i in (-66, -22, 22, 66) for q in (-66, -22, 22, 66)],
}

MASK64 = (1 << 64) - 1
MASK256 = (1 << 256) - 1


@lru_cache(maxsize=None)
def _rotation(num_phases):
    return tuple(constants.rotation_constants(num_phases))


@lru_cache(maxsize=None)
def _derotation(num_phases):
    return tuple(constants.derotation_table(num_phases))


@lru_cache(maxsize=None)
def _axis_distance(code):
    # QPSK and 16QAM are square grids, so the nearest point is found per axis.
    # The list is indexed by x directly, with negative x wrapping to its second half.
    levels = sorted({2 * px for px, _ in POINTS[code]})
    return [min((x - level) ** 2 for level in levels) for x in range(512)] + \
        [min((x - level) ** 2 for level in levels) for x in range(-512, 0)]


def round_half_even_div(value, divisor):
    quotient, remainder = divmod(value, divisor)
    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low=SYMBOL_MIN, high=SYMBOL_MAX):
    return low if value < low else high if value > high else value


def rotate(i, q, b, num_phases):
    cos, sin = _rotation(num_phases)[b]
    return (i * cos - q * sin + 64) >> 7, (i * sin + q * cos + 64) >> 7


def metric(x, y, code):
    if code == 3:
        return 0
    d2 = min((x - 2 * px) ** 2 + (y - 2 * py) ** 2 for px, py in POINTS[code])
    return min(METRIC_MAX, d2 >> 2)


def quadrant(x, y):
    if y >= 0:
        return 0 if x >= 0 else 1
    return 2 if x < 0 else 3


def derotate(i, q, u, num_phases):
    cos, sin = _derotation(num_phases)[u % (4 * num_phases)]
    x = i * cos - q * sin
    y = i * sin + q * cos
    return saturate(round_half_even_div(x, 256)), saturate(round_half_even_div(y, 256))


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_symbols(symbols):
    """256-bit data word from 16 (I, Q) pairs, lane 0 first."""
    word = 0
    for lane, (i, q) in enumerate(symbols):
        word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * lane)
    return word


def unpack_symbols(word):
    """16 (I, Q) pairs from a 256-bit data word, lane 0 first."""
    return [(to_signed8(word >> (16 * lane)), to_signed8(word >> (16 * lane + 8)))
            for lane in range(NUM_LANES)]


def make_packet(opcode, address=0, data=0):
    return (opcode & 0xF) | (address & 0xFF) << 8 | (data & MASK64) << 64


def _zero_outputs():
    return {"dm_valid": 0, "dm_frame_start": 0, "dm_config": 0, "dm_data": 0, "dm_format": 0}


class _Slot:
    __slots__ = ("cycle", "kind", "valid", "frame_start", "sums", "has_metric", "lanes",
                 "formats", "pilot", "pilot_enable", "response")

    def __init__(self, cycle, kind):
        self.cycle = cycle
        self.kind = kind
        self.valid = kind == "block"
        self.frame_start = 0
        self.sums = None
        self.has_metric = False
        self.lanes = None
        self.formats = 0
        self.pilot = None
        self.pilot_enable = False
        self.response = None


class CprModel:
    """cpr_top at its ports, one clock per step().

    phase_trace holds (cycle, kind, U after the slot) for every accepted slot, with kind
    "block", "packet" or "empty". An entry appears once the following slot has arrived,
    and reset removes the entries of the slots that it discards.
    """

    def __init__(self, num_phases=None):
        if num_phases is None:
            num_phases = constants.read_num_phases()
        if not 12 <= num_phases <= 20:
            raise ValueError(f"NUM_PHASES {num_phases} outside 12 to 20")
        self.num_phases = num_phases
        self.half = num_phases // 2
        self.turn = 4 * num_phases
        self.rotation = _rotation(num_phases)
        self.derotation = _derotation(num_phases)

        # tables survive reset, so they are set up once
        self.format_table = [0] * TABLE_WORDS
        self.pilot_table = [0] * TABLE_WORDS

        self.phase_trace = []
        self.cycle = 0
        self._metric_cache = {}
        self._quadrant_cache = {}
        self._flush()

    # reset

    def _flush(self):
        self.pattern_len = 0
        self.pilot_len = 0
        self.control = 1
        self.status = 0
        self.phase = 0
        self.positions = None
        self.previous_word = 0
        self.pilot_count = 0
        self._previous = None
        self._pending = None
        self._pending_write = None
        self._outputs = deque()

    # clock

    def step(self, rst_n, eq_valid, eq_frame_start, eq_config, eq_data):
        """One clock cycle. Inputs are ints (eq_data a 256-bit int). Returns the outputs
        driven in this cycle as a dict with keys dm_valid, dm_frame_start, dm_config,
        dm_data (int), dm_format (int). Before any slot has reached the output, and while
        nothing valid leaves, outputs are 0 as the interface specification says."""
        cycle = self.cycle
        self.cycle += 1
        if self._outputs and self._outputs[0][0] == cycle:
            outputs = self._outputs.popleft()[1]
        else:
            outputs = _zero_outputs()

        # reset discards every slot that has not left yet
        if not rst_n:
            first_discarded = cycle - (LATENCY - 1)
            while self.phase_trace and self.phase_trace[-1][0] >= first_discarded:
                self.phase_trace.pop()
            self._flush()
            return outputs

        # a table write lands one cycle after its packet, unless reset is low then
        if self._pending_write is not None:
            table, address, data = self._pending_write
            table[address] = data
            self._pending_write = None

        slot = self._accept(cycle, eq_valid, eq_frame_start, eq_config, eq_data & MASK256)

        if self._pending is not None:
            self._decide(self._previous, self._pending, slot)
        self._previous = self._pending
        self._pending = slot

        # the packet runs after the previous slot's decision, so PHASE reads see it
        if slot.kind == "packet":
            self._execute(slot, eq_data)
        return outputs

    # input side

    def _accept(self, cycle, eq_valid, eq_frame_start, eq_config, eq_data):
        if eq_valid:
            slot = _Slot(cycle, "block")
            if eq_config:
                self.status |= STATUS_COLLISION
            self._load_block(slot, 1 if eq_frame_start else 0, eq_data)
        elif eq_config:
            slot = _Slot(cycle, "packet")
        else:
            slot = _Slot(cycle, "empty")
        return slot

    def _load_block(self, slot, frame_start, data):
        length = self.pattern_len + 1
        if frame_start or self.positions is None:
            positions = [lane % length for lane in range(NUM_LANES)]
        else:
            advance = 16 % length
            positions = []
            for position in self.positions:
                position += advance
                if position >= length:
                    position -= length
                positions.append(position)
        self.positions = positions

        # one table read per block, plus the previous block's word and word 0
        read_word = min(positions[0] + 15, length - 1) >> 4
        previous_word = self.previous_word
        self.previous_word = read_word

        # format codes and pilot flags
        table = self.format_table
        lanes = [(data >> (16 * lane)) & 0xFFFF for lane in range(NUM_LANES)]
        formats = 0
        columns = []
        pilot_lane = None
        pilot_flags = 0
        metric_cache = self._metric_cache
        for lane, position in enumerate(positions):
            word = position >> 4
            if word != read_word and word != previous_word:
                word = 0
            nibble = (table[word] >> (4 * (position & 15))) & 0xF
            code = nibble & 3
            formats |= code << (2 * lane)
            if nibble & 4:
                pilot_flags += 1
                if pilot_lane is None:
                    pilot_lane = lane
            if code != 3:
                key = lanes[lane] | code << 16
                column = metric_cache.get(key)
                if column is None:
                    column = self._metric_column(lanes[lane], code)
                    metric_cache[key] = column
                columns.append(column)

        # pilot entry and counter
        count = 0 if frame_start else self.pilot_count
        if pilot_lane is not None:
            entry = (self.pilot_table[count >> 4] >> (2 * (count & 15))) & 3
            slot.pilot = (self._pilot_quadrants(lanes[pilot_lane]), entry)
        length = self.pilot_len + 1
        count += pilot_flags % length
        if count >= length:
            count -= length
        self.pilot_count = count

        slot.frame_start = frame_start
        slot.lanes = lanes
        slot.formats = formats
        slot.has_metric = bool(columns)
        slot.sums = [sum(column) for column in zip(*columns)] if columns else [0] * self.num_phases
        slot.pilot_enable = bool(self.control & 1)

    def _metric_column(self, word, code):
        i = to_signed8(word)
        q = to_signed8(word >> 8)
        column = []
        if code == 1:
            points = [(2 * px, 2 * py) for px, py in POINTS[1]]
            for cos, sin in self.rotation:
                x = (i * cos - q * sin + 64) >> 7
                y = (i * sin + q * cos + 64) >> 7
                d2 = min((x - px) * (x - px) + (y - py) * (y - py) for px, py in points)
                column.append(min(METRIC_MAX, d2 >> 2))
        else:
            axis = _axis_distance(code)
            for cos, sin in self.rotation:
                d2 = axis[(i * cos - q * sin + 64) >> 7] + axis[(i * sin + q * cos + 64) >> 7]
                column.append(min(METRIC_MAX, d2 >> 2))
        return tuple(column)

    def _pilot_quadrants(self, word):
        quadrants = self._quadrant_cache.get(word)
        if quadrants is None:
            i = to_signed8(word)
            q = to_signed8(word >> 8)
            quadrants = tuple(quadrant((i * cos - q * sin + 64) >> 7, (i * sin + q * cos + 64) >> 7)
                              for cos, sin in self.rotation)
            self._quadrant_cache[word] = quadrants
        return quadrants

    # packets

    def _execute(self, slot, data):
        opcode = data & 0xF
        address = (data >> 8) & 0xFF
        value = (data >> 64) & MASK64
        if opcode == WRITE_REGISTER:
            self._write_register(address, value)
        elif opcode == READ_REGISTER:
            slot.response = self._read_register(address)
        elif opcode == WRITE_FORMAT:
            self._pending_write = (self.format_table, address, value)
        elif opcode == READ_FORMAT:
            slot.response = self.format_table[address]
        elif opcode == WRITE_PILOT:
            self._pending_write = (self.pilot_table, address, value & 0xFFFFFFFF)
        elif opcode == READ_PILOT:
            slot.response = self.pilot_table[address]
        else:
            self.status |= STATUS_BAD_OPCODE

    def _write_register(self, address, value):
        if address == PATTERN_LEN:
            self.pattern_len = value & 0xFFF
        elif address == PILOT_LEN:
            self.pilot_len = value & 0xFFF
        elif address == CONTROL:
            self.control = value & 1
        elif address == STATUS:
            self.status &= ~value & 3

    def _read_register(self, address):
        if address == PATTERN_LEN:
            return self.pattern_len
        if address == PILOT_LEN:
            return self.pilot_len
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status
        if address == PHASE:
            return self.phase
        if address == INFO:
            return self.num_phases | LATENCY << 8
        return 0

    # estimate, unwrap and output

    def _decide(self, previous, slot, following):
        if slot.valid:
            if slot.has_metric or following.has_metric or (previous is not None and previous.has_metric):
                self._unwrap(previous, slot, following)
            self._outputs.append((slot.cycle + LATENCY, self._derotate_block(slot)))
        elif slot.response is not None:
            outputs = _zero_outputs()
            outputs["dm_config"] = 1
            outputs["dm_data"] = slot.response
            self._outputs.append((slot.cycle + LATENCY, outputs))
        self.phase_trace.append((slot.cycle, slot.kind, self.phase))

    def _unwrap(self, previous, slot, following):
        parts = [slot.sums]
        if previous is not None and previous.valid:
            parts.append(previous.sums)
        if following.valid:
            parts.append(following.sums)
        window = [sum(column) for column in zip(*parts)]
        best = window.index(min(window))
        step = best - self.half
        if slot.pilot is not None and slot.pilot_enable:
            quadrants, entry = slot.pilot
            sector = (entry - quadrants[best]) & 3
            self.phase = (step + sector * self.num_phases) % self.turn
        else:
            delta = self.unwrap_step(step, self.phase)
            self.phase = (self.phase + delta) % self.turn

    def unwrap_step(self, step, phase):
        return ((step - phase + self.half) % self.num_phases) - self.half

    def _derotate_block(self, slot):
        cos, sin = self.derotation[self.phase]
        data = 0
        for lane, word in enumerate(slot.lanes):
            i = (word & 0xFF) - ((word & 0x80) << 1)
            q = ((word >> 8) & 0xFF) - ((word & 0x8000) >> 7)
            result = 0
            for shift, value in ((0, i * cos - q * sin), (8, i * sin + q * cos)):
                rounded = value >> 8
                remainder = value & 0xFF
                if remainder > 0x80 or (remainder == 0x80 and rounded & 1):
                    rounded += 1
                rounded = SYMBOL_MIN if rounded < SYMBOL_MIN else SYMBOL_MAX if rounded > SYMBOL_MAX else rounded
                result |= (rounded & 0xFF) << shift
            data |= result << (16 * lane)
        return {"dm_valid": 1, "dm_frame_start": slot.frame_start, "dm_config": 0,
                "dm_data": data, "dm_format": slot.formats}
