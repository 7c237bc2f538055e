#!/usr/bin/env python3
"""Bit-slice placement of the tile's metric and derotation registers, and its retention check."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

BUFFER_PREFIXES = ("BUF", "INV", "HB")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def def_statements(text, section):
    start = text.find(f"\n{section} ")
    if start < 0:
        return []
    end = text.find(f"\nEND {section}", start)
    body = text[text.find(";", start) + 1:end]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
    design["rows"] = sorted(rows, key=lambda row: (row["y"], row["x"]))
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = words[index + 5]
        components[words[1]] = component
    design["components"] = components
    pins = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": None, "x": None, "y": None, "layer": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["x"] = int(words[index + 2])
                pin["y"] = int(words[index + 3])
        pins[words[1]] = pin
    design["pins"] = pins
    nets = {}
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = members
    design["nets"] = nets
    return design


def unescape(name):
    return name.replace("\\", "")


def trace_to_port(design, register):
    """The output port that a register drives, through buffers and inverters."""
    drives = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            drives.setdefault(instance, []).append((pin, net))
    frontier = [register]
    seen = set()
    for _ in range(4):
        following = []
        for instance in frontier:
            for pin, net in drives.get(instance, []):
                if pin not in ("QN", "Q", "Y"):
                    continue
                for member, member_pin in design["nets"][net]:
                    if member == "PIN":
                        return member_pin
                    master = design["components"].get(member, {}).get("master", "")
                    if master.startswith(BUFFER_PREFIXES) and member not in seen:
                        seen.add(member)
                        following.append(member)
        frontier = following
    return None


def place(arguments):
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    units = design["units"]
    patterns = [re.compile(rf"^{re.escape(prefix)}(\[|_|$)") for prefix in arguments.registers]
    registers = [name for name in design["components"]
                 if any(pattern.match(unescape(name)) for pattern in patterns)]
    if not registers:
        sys.exit("slice_place: no register matches " + " ".join(arguments.registers))

    # each register beside the pin that it drives, in the pins' order along the inner edge
    targets = []
    for register in registers:
        port = trace_to_port(design, register)
        if port is None or design["pins"][port]["y"] is None:
            sys.exit(f"slice_place: {unescape(register)} drives no placed port")
        targets.append((design["pins"][port]["y"], register, port))
    targets.sort()

    edge = max(pin["x"] for pin in design["pins"].values() if pin["x"] is not None)
    rows = [row for row in design["rows"] if row["x"] + row["count"] * row["step"] <= edge]
    levels = sorted(set(row["y"] for row in rows))
    height = levels[1] - levels[0]
    fixed = {}
    for name, component in design["components"].items():
        if component["status"] in ("FIXED", "FIRM") and name not in registers:
            width = round(sizes[component["master"]][0] * units)
            fixed.setdefault(component["y"], []).append((component["x"], component["x"] + width))

    # columns per row from the densest stretch of the edge
    low = min(target[0] for target in targets)
    high = max(target[0] for target in targets)
    span_rows = max(1, round((high - low) / height) + 1)
    columns = math.ceil(len(targets) / span_rows) + 1
    occupancy = [0] * len(rows)
    assignment = []
    current = 0
    for pin_y, register, port in targets:
        nearest = min(range(len(rows)), key=lambda index: abs(rows[index]["y"] + height / 2 - pin_y))
        index = max(nearest, current)
        while index < len(rows) and occupancy[index] >= columns:
            index += 1
        if index >= len(rows):
            index = next(candidate for candidate in reversed(range(len(rows))) if occupancy[candidate] < columns)
        occupancy[index] += 1
        current = index
        assignment.append((index, register, port))

    # sites from the edge inward, row by row, clear of taps and end caps
    gap = round(arguments.edge_gap * units)
    cursors = {}
    placed = []
    for index, register, port in assignment:
        row = rows[index]
        right = cursors.get(index, row["x"] + row["count"] * row["step"] - gap)
        width = round(sizes[design["components"][register]["master"]][0] * units)
        x = row["x"] + ((right - width - row["x"]) // row["step"]) * row["step"]
        for left, end in sorted(fixed.get(row["y"], []), reverse=True):
            if x < end and x + width > left:
                x = row["x"] + ((left - width - row["x"]) // row["step"]) * row["step"]
        cursors[index] = x
        placed.append((register, port, x, row["y"], row["orient"]))

    orients = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Generated by flow/slice_place.py from {arguments.def_file}\n")
        tcl.write("set block [ord::get_db_block]\n")
        for register, port, x, y, orient in placed:
            tcl.write(f"set inst [$block findInst {{{register}}}]\n")
            tcl.write(f"$inst setOrient {orients[orient]}\n")
            tcl.write(f"$inst setLocation {x} {y}\n")
            tcl.write("$inst setPlacementStatus FIRM\n")
    with open(arguments.sites, "w", newline="") as sites:
        writer = csv.writer(sites)
        writer.writerow(["register", "port", "x_um", "y_um"])
        for register, port, x, y, orient in placed:
            writer.writerow([register, port, f"{x / units:.3f}", f"{y / units:.3f}"])
    print(f"slice_place: {len(placed)} registers in {columns} columns along {len(set(a[0] for a in assignment))} rows")


def measure(arguments):
    if not Path(arguments.def_file).is_file() or not Path(arguments.sites).is_file():
        sys.exit("slice_place: missing placed DEF or site list")
    design = read_def(arguments.def_file)
    units = design["units"]
    with open(arguments.sites, newline="") as sites:
        rows = list(csv.DictReader(sites))
    if not rows:
        sys.exit("slice_place: empty site list")
    groups = {}
    for row in rows:
        component = design["components"].get(row["register"])
        group = re.match(r"[A-Za-z_]+", unescape(row["register"])).group(0).rstrip("_")
        kept = False
        if component and component["x"] is not None:
            distance = math.hypot(component["x"] / units - float(row["x_um"]), component["y"] / units - float(row["y_um"]))
            kept = distance <= arguments.radius
        total, within = groups.get(group, (0, 0))
        groups[group] = (total + 1, within + kept)
    total = sum(count for count, _ in groups.values())
    within = sum(kept for _, kept in groups.values())
    share = within / total
    tiles = ["cpr_tile"]
    if arguments.top_def and Path(arguments.top_def).is_file():
        top = read_def(arguments.top_def)
        tiles = sorted(name for name, component in top["components"].items() if component["master"] == "cpr_tile")
    verdict = "pass" if share >= arguments.target else "FAIL"
    lines = [f"# Generated by flow/slice_place.py measure from {arguments.def_file} and {arguments.sites}",
             f"Slice registers within {arguments.radius} um of their scripted sites after repair (target {arguments.target:.0%})",
             ""]
    for group, (count, kept) in sorted(groups.items()):
        lines.append(f"{group:16s} {kept:5d} of {count:5d}  {kept / count:7.2%}")
    lines.append(f"{'all':16s} {within:5d} of {total:5d}  {share:7.2%}")
    lines.append("")
    for tile in tiles:
        lines.append(f"{tile:16s} {share:7.2%}  {verdict}")
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
    print(report, end="")
    sys.exit(0 if share >= arguments.target else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    placing = commands.add_parser("place", help="compute the sites and write the Tcl that places the registers")
    placing.add_argument("--def", dest="def_file", required=True)
    placing.add_argument("--lef", nargs="+", required=True)
    placing.add_argument("--registers", nargs="+", required=True)
    placing.add_argument("--tcl", required=True)
    placing.add_argument("--sites", required=True)
    placing.add_argument("--edge-gap", type=float, default=0.648)
    measuring = commands.add_parser("measure", help="share of the registers still within the radius of their sites")
    measuring.add_argument("--def", dest="def_file", required=True)
    measuring.add_argument("--sites", required=True)
    measuring.add_argument("--radius", type=float, default=2.0)
    measuring.add_argument("--target", type=float, default=0.95)
    measuring.add_argument("--top-def")
    measuring.add_argument("--report")
    arguments = parser.parse_args()
    if arguments.command == "place":
        place(arguments)
    else:
        measure(arguments)


if __name__ == "__main__":
    main()
