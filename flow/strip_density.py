#!/usr/bin/env python3
"""Cell counts, area and utilization of a placed DEF in strips of the core from west to east."""

import argparse
import os
import re
import sys
from pathlib import Path

# LEF classes of cells that carry no logic: taps and end caps, fill and decap
PHYSICAL_CLASSES = {"WELLTAP": "taps", "ENDCAP": "taps", "SPACER": "fill"}

# instance names the flow gives the buffers it adds
NAME_GROUPS = [
    ("clock", re.compile(r"^(clkbuf|clkload)")),
    ("hold", re.compile(r"^hold")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)")),
    ("port", re.compile(r"^(input|output)\d+$")),
]

SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL")

COLUMNS = ["logic", "area", "util", "fill", "decap", "taps", "flops", "clock", "hold", "repair", "port", "buf"]


def default_lefs():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [f"{home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "CORE", "size": (0.0, 0.0)}
            elif macro and words[0] == "CLASS":
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, sites, step = (int(value) for value in match.groups())
        rows.append((x, y, x + sites * step))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    body = text[text.find(";", start) + 1:end]
    components = []
    unplaced = 0
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            unplaced += 1
            continue
        components.append((words[1].replace("\\", ""), words[2], *place))
    return units, rows, components, unplaced


def kind(name, master, masters):
    cell_class = masters[master]["class"].split()
    physical = PHYSICAL_CLASSES.get(cell_class[-1]) if len(cell_class) > 1 else None
    if physical == "fill" and master.startswith("DECAP"):
        return "decap"
    if physical:
        return physical
    if master.startswith(SEQUENTIAL_PREFIXES):
        return "flops"
    for group, pattern in NAME_GROUPS:
        if pattern.match(name):
            return group
    if master.startswith("BUF"):
        return "buf"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", default=default_lefs(), help="cell LEFs, the ASAP7 libraries by default")
    parser.add_argument("--strip", type=float, default=8.0, help="strip width in um")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    units, rows, components, unplaced = read_def(arguments.def_path)
    if not rows:
        sys.exit(f"strip_density: no rows in {arguments.def_path}")
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        sys.exit(f"strip_density: no LEF for {', '.join(missing[:5])}")
    levels = sorted({row[1] for row in rows})
    height = min(b - a for a, b in zip(levels, levels[1:]))
    west = min(row[0] for row in rows)
    east = max(row[2] for row in rows)
    width = round(arguments.strip * units)
    edges = list(range(west, east, width)) + [east]
    strips = [{column: 0 for column in COLUMNS} for _ in edges[:-1]]

    # row area in each strip
    for index, (left, right) in enumerate(zip(edges, edges[1:])):
        strips[index]["rows"] = sum(max(0, min(right, row[2]) - max(left, row[0])) * height for row in rows)
        strips[index]["tap_area"] = 0

    # counts by cell centre, area by overlap, so that a cell across an edge is shared by both strips
    for name, master, x, y, orient in components:
        size_x, size_y = masters[master]["size"]
        cell_width = round((size_y if orient in ("E", "W", "FE", "FW") else size_x) * units)
        group = kind(name, master, masters)
        physical = group in ("fill", "decap", "taps")
        centre = x + cell_width / 2
        home = min(len(strips) - 1, max(0, int((centre - west) // width)))
        if group != "other":
            strips[home][group] += 1
        if not physical:
            strips[home]["logic"] += 1
        first = min(len(strips) - 1, max(0, (x - west) // width))
        last = min(len(strips) - 1, max(0, (x + cell_width - 1 - west) // width))
        for index in range(first, last + 1):
            left = edges[index] if index > 0 else x
            right = edges[index + 1] if index < len(strips) - 1 else x + cell_width
            overlap = max(0, min(right, x + cell_width) - max(left, x))
            area = overlap * size_y * units
            if group == "taps":
                strips[index]["tap_area"] += area
            elif not physical:
                strips[index]["area"] += area
    for strip in strips:
        strip["util"] = 100.0 * (strip["area"] + strip["tap_area"]) / strip["rows"] if strip["rows"] else 0.0

    # report
    square = units * units
    lines = [
        f"# Generated by flow/strip_density.py from {arguments.def_path}",
        f"core x {west / units:.3f} to {east / units:.3f} um ({(east - west) / units:.3f} um), "
        f"{len(levels)} rows, strips of {arguments.strip:g} um from the west edge",
        "",
        "logic counts every cell but fill, decap and taps, at its centre. Its area (um2) is shared by overlap.",
        "util is logic and tap area over the strip's row area, as the detailed placer reports it.",
        "Physical cells are LEF class CORE SPACER (FILLER*, FILLERxp5*, DECAP*) and CORE WELLTAP (TAPCELL*, end caps too).",
        "flops are DFF*, SDF*, DHL* and DLL* masters, clock is clkbuf* and clkload*, hold is hold*.",
        "repair is rebuffer*, load_slew*, max_length*, split* and wire*, port is input* and output*.",
        "buf is any other BUF* master.",
        "",
        f"{'strip':>5} {'x um':>15} " + " ".join(f"{column:>8}" for column in COLUMNS),
    ]
    for index, strip in enumerate(strips):
        span = f"{edges[index] / units:.2f}-{edges[index + 1] / units:.2f}"
        values = []
        for column in COLUMNS:
            if column == "area":
                values.append(f"{strip['area'] / square:8.1f}")
            elif column == "util":
                values.append(f"{strip['util']:7.1f}%")
            else:
                values.append(f"{strip[column]:8d}")
        lines.append(f"{index:5d} {span:>15} " + " ".join(values))
    totals = {column: sum(strip[column] for strip in strips) for column in COLUMNS if column != "util"}
    row_area = sum(strip["rows"] for strip in strips)
    tap_area = sum(strip["tap_area"] for strip in strips)
    util = 100.0 * (totals["area"] + tap_area) / row_area
    values = [f"{totals['area'] / square:8.1f}" if column == "area" else f"{util:7.1f}%" if column == "util"
              else f"{totals[column]:8d}" for column in COLUMNS]
    lines.append(f"{'all':>5} {'':>15} " + " ".join(values))
    lines.append("")
    lines.append(f"row area {row_area / square:.1f} um2, tap area {tap_area / square:.1f} um2, "
                 f"logic area {totals['area'] / square:.1f} um2, unplaced components {unplaced}")
    report = "\n".join(lines) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
