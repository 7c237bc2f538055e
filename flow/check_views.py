#!/usr/bin/env python3
"""Compare the top's Liberty views at its stream ports with the top's own timing at each corner."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

FIGURES = {
    "setup": ("eq_", "setup_rising", False, "max"),
    "hold": ("eq_", "hold_rising", False, "max"),
    "late": ("dm_", "rising_edge", False, "max"),
    "early": ("dm_", "rising_edge", True, "min"),
}
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}
TOKENS = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.complex, self.groups = {}, {}, []


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = TOKENS.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: can't parse near: {text[position:position + 60]!r}")
            break
        position = match.end()
        name, arguments, opener, attribute, value, closer = match.groups()
        if closer:
            stack.pop()
        elif attribute:
            stack[-1].attributes[attribute] = value.strip('"')
        elif opener == "{":
            group = Group(name, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex[name] = arguments
    if len(stack) != 1 or not root.groups:
        raise ValueError(f"{path}: unbalanced groups or no library")
    return root.groups[0]


def numbers(argument):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', argument)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def evaluate(table, templates, conditions):
    values = numbers(table.complex["values"])
    if table.name == "scalar":
        return values[0][0]
    template = templates[table.name]
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    axes = [numbers(table.complex.get(f"index_{index}", template.complex.get(f"index_{index}", '""')))
            for index in (1, 2)]
    first = conditions[variables[0]]
    if variables[1] is None:
        return interpolate(axes[0][0], values[0], first)
    second = conditions[variables[1]]
    rows = [interpolate(axes[1][0], row, second) for row in values]
    return interpolate(axes[0][0], rows, first)


def liberty_figures(path, loads):
    library = read_liberty(path)
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next(group for group in library.groups if group.kind == "cell")
    pins = [group for group in cell.groups if group.kind == "pin"]
    for bus in (group for group in cell.groups if group.kind == "bus"):
        pins += [group for group in bus.groups if group.kind == "pin"]
    found = {}
    for pin in pins:
        for figure, (prefix, kind, early, _) in FIGURES.items():
            if not pin.name.startswith(prefix):
                continue
            # A timer loads an output with the SDC's load plus the pin's own capacitance, which is the port's wire
            # inside the block, so the table is read at their sum.
            own = float(pin.attributes.get("capacitance", 0.0))
            conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0, "total_output_net_capacitance": loads.get(pin.name, 0.0) + own}
            for timing in (group for group in pin.groups if group.kind == "timing"):
                if timing.attributes.get("timing_type") != kind or timing.attributes.get("related_pin") != "clk":
                    continue
                if ("sdf_cond" in timing.attributes) != early:
                    continue
                for edge in ("rise", "fall"):
                    table = next((group for group in timing.groups if group.kind == TABLES[(figure, edge)]), None)
                    if table is not None:
                        found[(pin.name, figure, edge)] = evaluate(table, templates, conditions)
    return found


def sdc_loads(path, ports):
    loads = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_load\s+(?:-pin_load\s+)?(\S+)\s+\[(get_ports|all_outputs)\s*\{?([^}\]]*)\}?\]", line)
        if not match:
            continue
        value, query, pattern = match.groups()
        for port in ports:
            if query == "all_outputs" or any(fnmatch.fnmatchcase(port, item) for item in pattern.split()):
                loads[port] = float(value)
    return loads


def sdc_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+(\S+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path}: no global early and late derates")
    return derates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER:LIBERTY:TIMING_TSV")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC whose loads the timing used")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="largest difference of a setup or hold")
    parser.add_argument("--tolerance-pct", type=float, required=True, help="largest difference of a clock-to-output")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["Liberty views against the top's own timing at its stream ports",
             f"tolerance: {arguments.tolerance_ps:g} ps on setup and hold, {arguments.tolerance_pct:g}% on clock-to-output",
             "corner  figure  ports  liberty_worst_ps  timing_worst_ps  largest_difference_ps  at  result"]
    failed = 0
    for entry in arguments.corners:
        corner, liberty, timing = entry.split(":")
        try:
            with open(timing) as file:
                rows = list(csv.DictReader(file, delimiter="\t"))
            if not rows:
                raise ValueError(f"{timing} holds no ports")
            loads = sdc_loads(arguments.sdc, {row["port"] for row in rows})
            derates = sdc_derates(arguments.sdc)
            views = liberty_figures(liberty, loads)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            lines.append(f"{corner}  could not run: {error}  FAIL")
            failed += 1
            continue
        for figure, (_, _, _, worst) in FIGURES.items():
            chosen = [row for row in rows if row["figure"] == figure]
            if not chosen:
                lines.append(f"{corner}  {figure}  no ports in {timing}  FAIL")
                failed += 1
                continue
            missing = [row["port"] for row in chosen if (row["port"], figure, row["edge"]) not in views]
            if missing:
                lines.append(f"{corner}  {figure}  {len(missing)} ports without a view table, first {missing[0]}  FAIL")
                failed += 1
                continue
            pick = max if worst == "max" else min
            measured = [float(row["ps"]) for row in chosen]
            # The view's clock-to-output arcs carry no derate, so they get the SDC's, as on the instance in a chip's
            # timing; its setup and hold tables already hold the derated paths.
            scale = derates[figure] if figure in derates else 1.0
            modelled = [scale * views[(row["port"], figure, row["edge"])] for row in chosen]
            differences = [abs(a - b) for a, b in zip(measured, modelled)]
            if figure in derates:
                allowed = [arguments.tolerance_pct / 100 * abs(value) for value in measured]
            else:
                allowed = [arguments.tolerance_ps] * len(measured)
            largest = max(range(len(chosen)), key=lambda index: differences[index] / allowed[index])
            ok = differences[largest] <= allowed[largest]
            failed += not ok
            ports = len({row["port"] for row in chosen})
            lines.append(f"{corner}  {figure}  {ports}  {pick(modelled):.1f}  {pick(measured):.1f}  "
                         f"{differences[largest]:.1f}  {chosen[largest]['port']} {chosen[largest]['edge']}  "
                         f"{'pass' if ok else 'FAIL'}")
    lines.append(f"result: {'FAIL' if failed else 'pass'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
