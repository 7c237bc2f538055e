"""Rotation and derotation constants of Archivolt-CPR."""

import math
import re
from pathlib import Path

CSD_MAX_DIGITS = 4
CONSTANT_SCALE = 256


def read_num_phases(package=Path(__file__).resolve().parent.parent / "rtl" / "cpr_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"NUM_PHASES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"NUM_PHASES not found in {package}")
    return int(match.group(1))


def csd_digits(value):
    """Canonical signed-digit form of an integer, as (sign, shift) pairs, lowest first."""
    digits = []
    shift = 0
    while value != 0:
        if value & 1:
            # the remainder modulo 4 picks +1 or -1 so that no two nonzero digits touch
            digit = 2 - (value & 3)
            digits.append((digit, shift))
            value -= digit
        value >>= 1
        shift += 1
    return digits


def csd_value(digits):
    return sum(sign << shift for sign, shift in digits)


def csd_round(exact):
    """Nearest integer to exact with at most CSD_MAX_DIGITS nonzero digits; ties to the smaller magnitude."""
    base = math.floor(exact)
    best = None
    for offset in range(0, 64):
        for candidate in sorted({base - offset, base + 1 + offset}, key=abs):
            if len(csd_digits(candidate)) <= CSD_MAX_DIGITS:
                error = abs(candidate - exact)
                key = (error, abs(candidate))
                if best is None or key < best[0]:
                    best = (key, candidate)
        if best is not None and best[0][0] <= offset:
            break
    return best[1]


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def step_angle(num_phases):
    return (math.pi / 2) / num_phases


def rotation_constants(num_phases):
    """(cos, sin) integer constants for each test phase b, rotating by b - floor(B/2) steps."""
    half = num_phases // 2
    table = []
    for phase in range(num_phases):
        angle = (phase - half) * step_angle(num_phases)
        table.append((csd_round(CONSTANT_SCALE * math.cos(angle)),
                      csd_round(CONSTANT_SCALE * math.sin(angle))))
    return table


def derotation_table(num_phases):
    """(cos, sin) signed 10-bit values for each decided phase U, 0 to 4B-1."""
    table = []
    for phase in range(4 * num_phases):
        angle = phase * step_angle(num_phases)
        table.append((round_half_away(CONSTANT_SCALE * math.cos(angle)),
                      round_half_away(CONSTANT_SCALE * math.sin(angle))))
    return table
