#!/usr/bin/env python3
"""Put a written Liberty view's port tables on a new index, from the session's own timing at each point."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)

INPUT_COLUMNS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")
OUTPUT_COLUMNS = ("late_rise", "late_fall", "early_rise", "early_fall",
                  "late_slew_rise", "late_slew_fall", "early_slew_rise", "early_slew_fall")

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
               "rise_transition": "rise", "fall_transition": "fall"}
CLOCK_AXES = ("related_pin_transition", "input_net_transition")
DATA_AXIS = "constrained_pin_transition"
LOAD_AXIS = "total_output_net_capacitance"


class Group:
    def __init__(self, kind, name, start, parent):
        self.kind, self.name, self.start, self.end, self.parent = kind, name, start, None, parent
        self.attributes, self.complex, self.groups = {}, {}, []


def parse(text, path):
    root = Group("root", "", 0, None)
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"{path}: can't parse near: {text[position:position + 60]!r}")
            break
        position = match.end()
        _, kind, arguments, opener, attribute, value, closer = match.groups()
        if closer:
            stack.pop().end = match.end()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif attribute:
            stack[-1].attributes[attribute] = value.strip('"')
        elif opener == "{":
            group = Group(kind, arguments.strip().strip('"'), match.start(2), stack[-1])
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind:
            stack[-1].complex[kind] = arguments
    if len(stack) != 1 or not root.groups:
        raise ValueError(f"{path}: unbalanced groups or no library")
    return root.groups[0]


def numbers(argument):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', argument)]


def point(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def entry(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def port_pins(cell):
    pins = [group for group in cell.groups if group.kind == "pin"]
    for bus in (group for group in cell.groups if group.kind == "bus"):
        pins += [group for group in bus.groups if group.kind == "pin"]
    return pins


def figure_of(timing, table):
    """The measured quantity behind one table, or None for a table that stays as written."""
    edge = TABLE_EDGES.get(table.kind)
    kind = timing.attributes.get("timing_type")
    if edge is None:
        return None
    if kind in CHECKS and table.kind.endswith("_constraint"):
        return f"{CHECKS[kind]}_{edge}"
    if kind == "rising_edge" and not table.kind.endswith("_constraint"):
        side = "early" if "sdf_cond" in timing.attributes else "late"
        return f"{side}_slew_{edge}" if table.kind.endswith("_transition") else f"{side}_{edge}"
    return None


class View:
    """A written view: its text, cell, templates and the tables to replace."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.library = parse(self.text, path)
        self.templates = {group.name: group for group in self.library.groups if group.kind == "lu_table_template"}
        cells = [group for group in self.library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, the view has one")
        self.cell = cells[0]
        self.tables = []
        for pin in port_pins(self.cell):
            for timing in (group for group in pin.groups if group.kind == "timing"):
                for table in timing.groups:
                    figure = figure_of(timing, table)
                    if figure is not None:
                        self.tables.append((pin, timing, table, figure))
        if not self.tables:
            raise ValueError(f"{path}: no port tables")

    def axes(self, table):
        """Variables and index points of a table as written, with its template's indices unless it has its own."""
        template = self.templates[table.name]
        variables = [template.attributes[f"variable_{index}"] for index in (1, 2)
                     if f"variable_{index}" in template.attributes]
        indices = []
        for index in range(1, len(variables) + 1):
            key = f"index_{index}"
            indices.append(numbers(table.complex.get(key, template.complex.get(key, '""')))[0])
        return variables, indices


def axis_role(variable, path):
    if variable in CLOCK_AXES:
        return "clock"
    if variable in (DATA_AXIS, LOAD_AXIS):
        return "own"
    raise ValueError(f"{path}: no way to time a table indexed by {variable}")


def own_points(view):
    """The written index points: the clock's, and each port's own axis, with the clock pin's name."""
    clock, ports, clocks = set(), {}, set()
    for pin, timing, table, figure in view.tables:
        clocks.add(timing.attributes.get("related_pin"))
        variables, indices = view.axes(table)
        for variable, values in zip(variables, indices):
            if axis_role(variable, view.path) == "clock":
                clock.update(values)
            else:
                ports.setdefault(pin.name, set()).update(values)
    if len(clocks) != 1 or None in clocks:
        raise ValueError(f"{view.path}: port tables relate to {sorted(map(str, clocks))}, the flow times one clock")
    return clocks.pop(), clock, ports


def plan(arguments):
    view = View(arguments.liberty)
    clock_name, clock_points, port_points = own_points(view)
    slews = sorted(set(arguments.slews))
    loads = sorted(set(arguments.loads))
    directions = {pin.name: pin.attributes.get("direction") for pin in port_pins(view.cell)}
    capacitances = {pin.name: float(pin.attributes.get("capacitance", 0)) for pin in port_pins(view.cell)}

    # the clock's own limit stays the last point, and every written point is timed too for the comparison
    top = max(clock_points)
    clock_index = [value for value in slews if value < top] + [top]
    lines = [["clock", clock_name, ",".join(map(point, clock_index)),
              ",".join(map(point, sorted(set(clock_index) | clock_points)))]]
    for name in sorted(port_points):
        written = port_points[name]
        top = max(written)
        if directions[name] == "input":
            index = [value for value in slews if value < top] + [top]
            lines.append(["input", name, ",".join(map(point, index)), ",".join(map(point, sorted(set(index) | written)))])
        else:
            # A total load below the port's own wire can't occur: that wire is the pin's capacitance.
            own = capacitances[name]
            index = [own] + [value for value in loads if own + arguments.load_gap < value < top] + [top]
            lines.append(["output", name, ",".join(map(point, index)), ",".join(map(point, sorted(set(index) | written))),
                          point(own)])
    Path(arguments.out).write_text("".join("\t".join(line) + "\n" for line in lines))
    inputs = sum(line[0] == "input" for line in lines)
    print(f"liberty_tables: {len(view.tables)} tables, clock {clock_name} at {len(clock_index)} slews, "
          f"{inputs} inputs, {len(lines) - 1 - inputs} outputs, plan in {arguments.out}")
    return 0


def read_plan(path):
    clock, index = None, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        values = [float(value) for value in fields[2].split(",")]
        if fields[0] == "clock":
            clock = values
        else:
            index[fields[1]] = values
    if clock is None:
        raise ValueError(f"{path}: no clock line")
    return clock, index


def read_timing(path):
    measured = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        columns = {"input": INPUT_COLUMNS, "output": OUTPUT_COLUMNS}.get(fields[0])
        if columns is None or len(fields) != 4 + len(columns):
            raise ValueError(f"{path}:{number}: not a timing line")
        clock_slew, own = float(fields[2]), float(fields[3])
        for column, value in zip(columns, fields[4:]):
            if value != "-":
                measured.setdefault((fields[1], column), {})[(clock_slew, own)] = float(value)
    return measured


def lookup(measured, pin, figure, clock_slew, own):
    try:
        return measured[(pin, figure)][(clock_slew, own)]
    except KeyError:
        raise ValueError(f"no timing for {pin} {figure} at clock slew {point(clock_slew)}, "
                         f"{point(own)} on its own axis") from None


def grid(roles, indices, clock_default):
    """The (clock slew, own axis) pairs of a table, row by row."""
    if len(roles) == 1:
        single = [(value, 0.0) if roles[0] == "clock" else (clock_default, value) for value in indices[0]]
        return [single]
    if roles == ["clock", "own"]:
        return [[(first, second) for second in indices[1]] for first in indices[0]]
    if roles == ["own", "clock"]:
        return [[(second, first) for second in indices[1]] for first in indices[0]]
    raise ValueError(f"no way to time a table with axes {roles}")


def compare(view, measured, clock_default):
    """Largest difference between the written tables and the session's timing at the written points."""
    worst = {}
    for pin, timing, table, figure in view.tables:
        variables, indices = view.axes(table)
        roles = [axis_role(variable, view.path) for variable in variables]
        written = numbers(table.complex["values"])
        for row, points in zip(written, grid(roles, indices, clock_default)):
            for value, (clock_slew, own) in zip(row, points):
                difference = abs(lookup(measured, pin.name, figure, clock_slew, own) - value)
                kind = figure.rsplit("_", 1)[0]
                if difference >= worst.get(kind, (-1,))[0]:
                    worst[kind] = (difference, f"{pin.name} {figure} at {point(clock_slew)} ps, {point(own)}")
    return worst


def table_text(table, values, template, text):
    indent = text[text.rfind("\n", 0, table.start) + 1:table.start]
    rows = ",\\\n ".join('"' + ",".join(map(entry, row)) + '"' for row in values)
    return f"{table.kind}({template}) {{\n values({rows});\n{indent}}}"


def template_text(name, variables, indices):
    lines = [f"  lu_table_template({name}) {{"]
    lines += [f"    variable_{number} : {variable};" for number, variable in enumerate(variables, 1)]
    lines += [f'    index_{number}("{",".join(map(point, values))}");' for number, values in enumerate(indices, 1)]
    return "\n".join(lines + ["  }"])


def rewrite(arguments):
    view = View(arguments.liberty)
    clock_index, port_index = read_plan(arguments.plan)
    measured = read_timing(arguments.timing)
    clock_default = min(clock_index)

    worst = compare(view, measured, clock_default)
    lines = [f"{view.cell.name} at {view.library.name}: the session's timing against the written tables at their points",
             "figure  largest_difference_ps  at"]
    lines += [f"{kind}  {difference:.2f}  {where}" for kind, (difference, where) in sorted(worst.items())]
    largest = max(difference for difference, _ in worst.values())
    failed = arguments.limit_ps is not None and largest > arguments.limit_ps
    if failed:
        lines.append(f"result: FAIL, {largest:.2f} ps is over the limit of {arguments.limit_ps:g} ps")

    # every table gets a template by its axes, in order of first use; the port tables get the new index
    replacements, keys = [], {}
    for pin, timing, table, figure in view.tables:
        variables, _ = view.axes(table)
        roles = [axis_role(variable, view.path) for variable in variables]
        indices = [clock_index if role == "clock" else port_index[pin.name] for role in roles]
        values = [[lookup(measured, pin.name, figure, clock_slew, own) for clock_slew, own in row]
                  for row in grid(roles, indices, clock_default)]
        key = (tuple(variables), tuple(tuple(map(point, values_)) for values_ in indices))
        replacements.append((table, variables, indices, values, key))
    replaced = {id(table) for table, *_ in replacements}

    def walk(group):
        for child in group.groups:
            yield child
            yield from walk(child)

    kept = []
    for group in walk(view.cell):
        if group.parent.kind == "timing" and group.name in view.templates and id(group) not in replaced:
            variables, indices = view.axes(group)
            kept.append((group, (tuple(variables), tuple(tuple(map(point, values)) for values in indices))))
    order = sorted([(table.start, key) for table, *_, key in replacements] + [(group.start, key) for group, key in kept])
    for _, key in order:
        keys.setdefault(key, f"template_{len(keys) + 1}")

    edits = []
    for table, variables, indices, values, key in replacements:
        edits.append((table.start, table.end, table_text(table, values, keys[key], view.text)))
    for group, key in kept:
        header = re.match(r"\w+\s*\(\s*\w+\s*\)", view.text[group.start:group.end])
        edits.append((group.start, group.start + header.end(), f"{group.kind}({keys[key]})"))
    templates = [group for group in view.library.groups if group.kind == "lu_table_template"]
    first = view.text.rfind("\n", 0, templates[0].start) + 1
    block = "\n".join(template_text(name, key[0], [[float(value) for value in values] for values in key[1]])
                      for key, name in keys.items())
    for number, group in enumerate(templates):
        start = view.text.rfind("\n", 0, group.start) + 1
        end = group.end + 1 if view.text[group.end:group.end + 1] == "\n" else group.end
        edits.append((start, end, block + "\n" if number == 0 else ""))

    text = view.text
    for start, end, new in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + new + text[end:]
    parse(text, arguments.out)

    lines.append(f"{len(replacements)} tables on the new index, {len(kept)} as written, {len(keys)} templates")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        return 1
    Path(arguments.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="the points at which the session times each port")
    planning.add_argument("--liberty", required=True)
    planning.add_argument("--slews", type=float, nargs="+", required=True, help="clock and input slews, ps")
    planning.add_argument("--loads", type=float, nargs="+", required=True, help="total output loads, fF")
    planning.add_argument("--load-gap", type=float, default=0.25,
                          help="smallest step above a port's own capacitance, fF")
    planning.add_argument("--out", required=True)
    rewriting = commands.add_parser("rewrite", help="compare at the written points, then write the new tables")
    rewriting.add_argument("--liberty", required=True)
    rewriting.add_argument("--plan", required=True)
    rewriting.add_argument("--timing", required=True)
    rewriting.add_argument("--limit-ps", type=float, help="largest difference allowed at the written points")
    rewriting.add_argument("--report", required=True)
    rewriting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return plan(arguments) if arguments.command == "plan" else rewrite(arguments)
    except (OSError, ValueError) as error:
        print(f"liberty_tables: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
