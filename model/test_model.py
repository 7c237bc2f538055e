#!/usr/bin/env python3
"""Self-test of the Archivolt-CPR reference model."""

import cmath
import math
import random
import sys
import time
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import constants
from cpr_model import (LATENCY, POINTS, CprModel, derotate, make_packet, metric, pack_symbols,
                       quadrant, rotate, round_half_even_div, unpack_symbols)

QUADRANT_POINTS = {0: (49, 49), 1: (-49, 49), 2: (-49, -49), 3: (49, -49)}


class Bench:
    """Drives a model one cycle at a time and keeps every output by cycle."""

    def __init__(self, num_phases=16):
        self.model = CprModel(num_phases)
        self.outputs = []
        self.sent = {}

    @property
    def cycle(self):
        return len(self.outputs)

    def slot(self, valid=0, frame_start=0, config=0, data=0, rst_n=1):
        self.outputs.append(self.model.step(rst_n, valid, frame_start, config, data))

    def block(self, symbols, frame_start=0, transmitted=None):
        self.sent[self.cycle] = transmitted if transmitted is not None else symbols
        self.slot(1, frame_start, 0, pack_symbols(symbols))

    def packet(self, opcode, address=0, data=0):
        self.slot(0, 0, 1, make_packet(opcode, address, data))

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.slot()

    def reset(self, cycles=1):
        for _ in range(cycles):
            self.slot(rst_n=0)

    def use_format(self, code):
        self.packet(1, 0, 0)
        self.packet(3, 0, code)

    def drain(self):
        self.idle(LATENCY + 1)

    def phase_of(self, cycle):
        for entry_cycle, _, phase in self.model.phase_trace:
            if entry_cycle == cycle:
                return phase
        raise KeyError(cycle)


def receive(points, angle, rng=None, noise=0.0):
    turn = cmath.exp(1j * angle)
    symbols = []
    for px, py in points:
        z = complex(px, py) * turn
        if rng is not None and noise:
            z += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        symbols.append((max(-128, min(127, round(z.real))), max(-128, min(127, round(z.imag)))))
    return symbols


def carrier_blocks(bench, rng, count, angle, code=0, noise=0.0, frame_start_first=True):
    for index in range(count):
        points = [rng.choice(POINTS[code]) for _ in range(16)]
        bench.block(receive(points, angle, rng, noise), frame_start_first and index == 0, points)


def worst_error(bench, cycles):
    worst = 0
    for cycle in cycles:
        out = bench.outputs[cycle + LATENCY]
        assert out["dm_valid"] == 1, f"block of cycle {cycle} did not leave"
        for (x, y), (px, py) in zip(unpack_symbols(out["dm_data"]), bench.sent[cycle]):
            worst = max(worst, abs(x - px), abs(y - py))
    return worst


def step_angle(num_phases):
    return math.pi / 2 / num_phases


# tests

def test_constants_and_rotation():
    assert CprModel().num_phases == constants.read_num_phases()
    assert constants.rotation_constants(16)[6] == (251, -50)
    for num_phases in range(12, 21):
        half = num_phases // 2
        assert rotate(100, 0, half, num_phases) == (200, 0)
        largest = max(abs(v) for b in range(num_phases) for i in (-128, 127) for q in (-128, 127)
                      for v in rotate(i, q, b, num_phases))
        assert largest < 366, (num_phases, largest)
    assert rotate(49, 49, 6, 16) == ((49 * 251 + 49 * 50 + 64) >> 7, (-49 * 50 + 49 * 251 + 64) >> 7)


def test_round_half_even():
    cases = {128: 0, 384: 2, 640: 2, 896: 4, -128: 0, -384: -2, -640: -2, 129: 1, 127: 0, -129: -1, 0: 0}
    for value, expected in cases.items():
        assert round_half_even_div(value, 256) == expected, (value, round_half_even_div(value, 256))
    assert round_half_even_div(5, 2) == 2 and round_half_even_div(7, 2) == 4
    # the diagonal phase has exact ties for I - Q = 128
    assert derotate(64, -64, 8, 16) == (90, 0)
    assert derotate(-64, 64, 8, 16) == (-90, 0)
    assert derotate(127, 127, 0, 16) == (127, 127)
    assert derotate(-128, 127, 32, 16) == (127, -127)
    rng = random.Random(7)
    for _ in range(2000):
        num_phases = rng.randint(12, 20)
        i, q, u = rng.randint(-128, 127), rng.randint(-128, 127), rng.randrange(4 * num_phases)
        cos, sin = constants.derotation_table(num_phases)[u]
        for exact, got in zip((Fraction(i * cos - q * sin, 256), Fraction(i * sin + q * cos, 256)),
                              derotate(i, q, u, num_phases)):
            assert got == max(-128, min(127, round(exact))), (num_phases, i, q, u)


def test_metric():
    assert metric(98, 98, 0) == 0
    assert metric(99, 98, 0) == 0
    assert metric(100, 98, 0) == 1
    assert metric(101, 98, 0) == 2
    assert metric(174, 0, 1) == 0
    assert metric(-44, 132, 2) == 0
    assert metric(300, 300, 0) == 1023
    assert metric(0, 0, 1) == 1023
    assert metric(-366, -366, 2) == 1023
    assert metric(-366, 366, 3) == 0
    assert metric(88, 88, 0) == (10 * 10 * 2) // 4
    assert [quadrant(0, 0), quadrant(-1, 0), quadrant(-1, -1), quadrant(0, -1)] == [0, 1, 2, 3]


def test_worked_example():
    bench = Bench(16)
    rng = random.Random(1)
    carrier_blocks(bench, rng, 3, math.radians(11.25))
    sums = [sum(metric(*rotate(i, q, b, 16), 0) for cycle in range(3) for i, q in
                unpack_symbols(pack_symbols(receive(bench.sent[cycle], math.radians(11.25)))))
            for b in range(16)]
    assert sums.index(min(sums)) == 6, sums
    bench.drain()
    assert bench.phase_of(0) == 62 and bench.phase_of(1) == 62
    assert worst_error(bench, range(3)) <= 1


def test_carrier_steps():
    rng = random.Random(2)
    for num_phases in (16, 12, 20):
        half = num_phases // 2
        for steps in range(-half + 1, half + 1):
            bench = Bench(num_phases)
            bench.use_format(2)
            start = bench.cycle
            carrier_blocks(bench, rng, 6, steps * step_angle(num_phases), code=2)
            bench.drain()
            for cycle in range(start, start + 6):
                assert bench.phase_of(cycle) == (-steps) % (4 * num_phases), (num_phases, steps, cycle)
            assert worst_error(bench, range(start, start + 6)) <= 2, (num_phases, steps)


def test_odd_phases():
    rng = random.Random(3)
    for num_phases in (15, 13, 17, 19):
        half = num_phases // 2
        for steps in (-half, -3, 2, half):
            bench = Bench(num_phases)
            carrier_blocks(bench, rng, 5, steps * step_angle(num_phases), noise=2.0)
            bench.drain()
            assert bench.phase_of(2) == (-steps) % (4 * num_phases), (num_phases, steps)
            assert worst_error(bench, range(5)) <= 8

    # a carrier drifting over more than a quarter turn, B = 15
    bench = Bench(15)
    bench.use_format(2)
    plateaus = []
    for steps in range(0, 41):
        start = bench.cycle
        carrier_blocks(bench, rng, 4, steps * step_angle(15), code=2, frame_start_first=False)
        plateaus.append((steps, start))
    bench.drain()
    for steps, start in plateaus:
        for cycle in (start + 1, start + 2):
            assert bench.phase_of(cycle) == (-steps) % 60, (steps, bench.phase_of(cycle))
    assert worst_error(bench, [start + 1 for _, start in plateaus]) <= 2


def test_against_plain_reference():
    rng = random.Random(13)
    for num_phases in (16, 15):
        half = num_phases // 2
        bench = Bench(num_phases)
        codes = [rng.randrange(4) for _ in range(16)]
        bench.packet(1, 0, 15)
        bench.packet(3, 0, sum(code << (4 * lane) for lane, code in enumerate(codes)))
        start = bench.cycle
        blocks = []
        for index in range(40):
            points = [rng.choice(POINTS[code if code != 3 else 2]) for code in codes]
            symbols = receive(points, 0.05 * index, rng, 4.0)
            blocks.append(symbols)
            bench.block(symbols, index == 0)
        bench.drain()

        sums = [[sum(metric(*rotate(i, q, b, num_phases), code) for (i, q), code in zip(symbols, codes))
                 for b in range(num_phases)] for symbols in blocks]
        phase = 0
        for index, symbols in enumerate(blocks):
            window = [sum(column) for column in zip(*sums[max(0, index - 1):index + 2])]
            step = window.index(min(window)) - half
            phase = (phase + ((step - phase + half) % num_phases) - half) % (4 * num_phases)
            assert bench.phase_of(start + index) == phase, (num_phases, index)
            out = bench.outputs[start + index + LATENCY]
            assert unpack_symbols(out["dm_data"]) == [derotate(i, q, phase, num_phases) for i, q in symbols]
            assert out["dm_format"] == sum(code << (2 * lane) for lane, code in enumerate(codes))
            assert out["dm_frame_start"] == (index == 0)


def test_half_turn_rule():
    model = CprModel(16)
    assert model.unwrap_step(-8, 0) == -8
    assert model.unwrap_step(0, 8) == -8
    assert model.unwrap_step(7, 0) == 7
    assert CprModel(12).unwrap_step(-6, 0) == -6
    odd = CprModel(15)
    assert odd.unwrap_step(-7, 0) == -7 and odd.unwrap_step(7, 0) == 7

    # +45 degrees puts the minimum at b = 0, and U takes -B/2 from 0
    bench = Bench(16)
    carrier_blocks(bench, random.Random(4), 3, math.radians(45.0))
    bench.drain()
    assert bench.phase_of(1) == 56, bench.phase_of(1)
    assert worst_error(bench, range(3)) <= 1


def test_excluded_and_empty_slots():
    bench = Bench(16)
    rng = random.Random(5)
    carrier_blocks(bench, rng, 3, math.radians(11.25))
    bench.idle()

    # all lanes excluded: a block with no metric among gaps never moves U
    bench.packet(3, 0, 0x3333333333333333)
    bench.idle()
    carrier_blocks(bench, rng, 1, math.radians(-30.0), frame_start_first=False)
    bench.idle()
    carrier_blocks(bench, rng, 3, math.radians(-30.0), frame_start_first=False)
    bench.drain()
    trace = bench.model.phase_trace
    assert all(phase == 62 for cycle, _, phase in trace if cycle >= 3), trace[:12]
    excluded = bench.outputs[6 + LATENCY]
    assert excluded["dm_valid"] == 1 and excluded["dm_format"] == (1 << 32) - 1

    # an empty slot holds U although its window reaches a block
    bench = Bench(16)
    carrier_blocks(bench, rng, 1, math.radians(11.25))
    bench.idle(2)
    bench.drain()
    assert [phase for _, _, phase in bench.model.phase_trace[:3]] == [62, 62, 62]
    assert [kind for _, kind, _ in bench.model.phase_trace[:3]] == ["block", "empty", "empty"]


def test_pilots():
    rng = random.Random(6)
    carrier = math.radians(101.25)
    sequence = [0, 1, 3]
    for pilot_enable, expected in ((1, 46), (0, 62)):
        bench = Bench(16)
        bench.packet(1, 0, 15)
        bench.packet(1, 1, len(sequence) - 1)
        bench.packet(1, 2, pilot_enable)
        bench.packet(3, 0, 0x0000_0000_0040_0004)
        bench.packet(5, 0, sum(entry << (2 * index) for index, entry in enumerate(sequence)))
        count = 0
        blocks = []
        for index in range(12):
            points = [rng.choice(POINTS[0]) for _ in range(16)]
            points[0] = QUADRANT_POINTS[sequence[count]]
            points[5] = QUADRANT_POINTS[sequence[(count + 1) % 3]]
            count = (count + 2) % 3
            blocks.append(bench.cycle)
            bench.block(receive(points, carrier), index == 0, points)
        bench.drain()
        for cycle in blocks:
            assert bench.phase_of(cycle) == expected, (pilot_enable, cycle, bench.phase_of(cycle))
        if pilot_enable:
            assert worst_error(bench, blocks) <= 1


def test_pattern_sequencer():
    rng = random.Random(8)
    for length in (1, 5, 15, 16, 17, 40, 257):
        bench = Bench(16)
        table = [rng.getrandbits(64) & 0x3333333333333333 for _ in range(17)]
        for address, word in enumerate(table):
            bench.packet(3, address, word)
        bench.packet(1, 0, length - 1)
        cycles = []
        for index in range(40):
            cycles.append(bench.cycle)
            carrier_blocks(bench, rng, 1, 0.0, frame_start_first=index in (0, 23))
        bench.drain()
        for index, cycle in enumerate(cycles):
            block = index if index < 23 else index - 23
            got = bench.outputs[cycle + LATENCY]["dm_format"]
            for lane in range(16):
                position = (lane + 16 * block) % length
                code = (table[position >> 4] >> (4 * (position & 15))) & 3
                assert (got >> (2 * lane)) & 3 == code, (length, index, lane)

    # a length written mid-frame goes through the same recurrence, and lanes whose
    # word is not among the three held take their nibble from word 0
    bench = Bench(16)
    table = [rng.getrandbits(64) & 0x3333333333333333 for _ in range(8)]
    for address, word in enumerate(table):
        bench.packet(3, address, word)
    bench.packet(1, 0, 39)
    cycles = [bench.cycle]
    carrier_blocks(bench, rng, 3, 0.0)
    bench.packet(1, 0, 99)
    cycles.append(bench.cycle)
    carrier_blocks(bench, rng, 2, 0.0, frame_start_first=False)
    bench.drain()
    sources = [[(3, 48 + lane) for lane in range(8)] + [(0, lane) for lane in range(8)],
               [(4, 64 + lane) for lane in range(8)] + [(0, lane) for lane in range(8)]]
    for offset, lanes in enumerate(sources):
        got = bench.outputs[cycles[1] + offset + LATENCY]["dm_format"]
        for lane, (word, position) in enumerate(lanes):
            assert (got >> (2 * lane)) & 3 == (table[word] >> (4 * (position & 15))) & 3, (offset, lane)


def test_packets():
    bench = Bench(16)
    bench.packet(1, 0, 0xFFFF_1234)
    bench.packet(2, 0)
    bench.packet(3, 5, 0x0123_4567_89AB_CDEF)
    bench.packet(4, 5)
    bench.packet(5, 7, 0xFFFF_FFFF_8765_4321)
    bench.packet(6, 7)
    bench.packet(2, 5)
    bench.packet(2, 9)
    bench.packet(9, 0)
    bench.slot(1, 0, 1, make_packet(1, 2, 0))
    bench.packet(2, 3)
    bench.packet(1, 3, 1)
    bench.packet(2, 3)
    bench.packet(2, 2)
    bench.drain()
    responses = {cycle - LATENCY: out["dm_data"] for cycle, out in enumerate(bench.outputs) if out["dm_config"]}
    assert responses == {1: 0x234, 3: 0x0123_4567_89AB_CDEF, 5: 0x8765_4321, 6: 16 | 20 << 8, 7: 0,
                         10: 3, 12: 2, 13: 1}, responses
    for cycle, out in enumerate(bench.outputs):
        if not out["dm_valid"] and not out["dm_config"]:
            assert out == {"dm_valid": 0, "dm_frame_start": 0, "dm_config": 0, "dm_data": 0, "dm_format": 0}
    assert bench.outputs[9 + LATENCY]["dm_valid"] == 1

    # PHASE returns U of the block just before the request
    bench = Bench(16)
    carrier_blocks(bench, random.Random(9), 1, math.radians(11.25))
    bench.packet(2, 4)
    carrier_blocks(bench, random.Random(9), 1, math.radians(-22.5), frame_start_first=False)
    bench.idle()
    bench.packet(2, 4)
    bench.drain()
    assert bench.outputs[1 + LATENCY]["dm_config"] == 1
    assert bench.outputs[1 + LATENCY]["dm_data"] == 62
    assert bench.outputs[4 + LATENCY]["dm_data"] == 4

    # a table write reaches the very next block
    bench = Bench(16)
    carrier_blocks(bench, random.Random(10), 1, 0.0)
    bench.packet(3, 0, 0x1111_1111_1111_1111)
    carrier_blocks(bench, random.Random(10), 1, 0.0, frame_start_first=False)
    bench.drain()
    assert bench.outputs[LATENCY]["dm_format"] == 0
    assert bench.outputs[2 + LATENCY]["dm_format"] == 0x5555_5555


def test_reset():
    rng = random.Random(11)
    bench = Bench(16)
    bench.reset(2)
    carrier_blocks(bench, rng, 30, math.radians(11.25))
    bench.reset(1)
    carrier_blocks(bench, rng, 3, 0.0, frame_start_first=False)
    bench.drain()
    valid = [cycle for cycle, out in enumerate(bench.outputs) if out["dm_valid"]]
    first = 2 + LATENCY
    assert valid == list(range(first, 32 + 1)) + [33 + LATENCY, 34 + LATENCY, 35 + LATENCY], valid
    assert bench.phase_of(33) == 0 and bench.phase_of(12) == 62
    assert all(cycle < 13 or cycle >= 33 for cycle, _, _ in bench.model.phase_trace)

    # a table write is dropped by reset in the next cycle and kept by a later one
    bench = Bench(16)
    bench.packet(3, 1, 0xAAAA)
    bench.reset(1)
    bench.packet(3, 2, 0xBBBB)
    bench.idle()
    bench.reset(3)
    bench.packet(4, 1)
    bench.packet(4, 2)
    bench.drain()
    bench.packet(1, 2, 0)
    bench.reset(1)
    bench.packet(2, 2)
    bench.drain()
    responses = {cycle - LATENCY: out["dm_data"] for cycle, out in enumerate(bench.outputs) if out["dm_config"]}
    assert responses == {7: 0, 8: 0xBBBB, 32: 1}, responses

    # a response in flight is discarded, and the slot right after reset is taken
    bench = Bench(16)
    bench.packet(2, 5)
    bench.idle(18)
    bench.reset(1)
    carrier_blocks(bench, rng, 1, 0.0)
    bench.drain()
    assert not any(out["dm_config"] for out in bench.outputs)
    assert bench.outputs[20 + LATENCY]["dm_valid"] == 1


def test_speed():
    rng = random.Random(12)
    model = CprModel(16)
    setup = [make_packet(1, 0, 63), make_packet(3, 0, 0x2222_2222_2222_2226)]
    setup += [make_packet(3, address, 0x2222_2222_2222_2222) for address in range(1, 4)]
    for packet in setup:
        model.step(1, 0, 0, 1, packet)
    stimulus = []
    angle = 0.3
    for index in range(20000):
        angle += 0.002
        points = [rng.choice(POINTS[2]) for _ in range(16)]
        stimulus.append((index % 400 == 0, pack_symbols(receive(points, angle, rng, 3.0))))
    start = time.perf_counter()
    for frame_start, data in stimulus:
        model.step(1, 1, frame_start, 0, data)
    elapsed = time.perf_counter() - start
    assert elapsed < 30, elapsed
    return f"{elapsed:.1f} s for 20,000 cycles"


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            note = test()
            print(f"pass  {test.__name__}" + (f"  ({note})" if note else ""))
        except Exception:
            failures += 1
            print(f"FAIL  {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
