#!/usr/bin/env python3
"""Counts flops, inverters and inverters behind a flop's QN in gate netlists."""

import argparse
import re
import sys
from pathlib import Path

FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
INVERTER_PREFIXES = ("INVx", "INVxp")
INVERTED_SUFFIX = "$not"
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")

COMMENTS = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def statements(text, start, end):
    """Spans of the statements between start and end, cut at semicolons outside escaped names."""
    spans = []
    begin = start
    position = start
    while position < end:
        character = text[position]
        if character == "\\":
            while position < end and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            spans.append((begin, position))
            begin = position + 1
        position += 1
    return spans, begin


def read_netlist(path):
    """Modules of a structural netlist: cells with their pins, and assign aliases."""
    raw = path.read_text()
    text = COMMENTS.sub(lambda match: " " * len(match.group(0)), raw)
    modules = {}
    for header in re.finditer(r"(?m)^\s*module\s+(\S+?)\s*[(;]", text):
        stop = text.find("endmodule", header.end())
        if stop < 0:
            raise ValueError(f"{path}: module {header.group(1)} has no endmodule")
        module = {"cells": [], "aliases": {}, "text": raw, "end": stop}
        spans, _ = statements(text, header.start(), stop)
        for begin, finish in spans[1:]:
            statement = text[begin:finish].strip()
            if not statement or statement.split(None, 1)[0] in DECLARATIONS:
                continue
            match = ASSIGN.match(statement)
            if match:
                module["aliases"][plain(match.group(1))] = plain(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if match:
                connections = PIN.findall(match.group(3))
                module["cells"].append({"type": match.group(1), "name": plain(match.group(2)),
                                        "pins": {pin: plain(net) for pin, net in connections},
                                        "nets": {pin: net for pin, net in connections}, "span": (begin, finish)})
        modules[header.group(1)] = module
    return modules


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def is_flop(cell):
    return cell["type"].startswith(FLOP_PREFIXES)


def read_names(path):
    names = set()
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(plain(line.split()[0]))
    return names


def count(modules, phase_names):
    totals = {"cells": 0, "flops": 0, "inverters": 0, "inverters_on_qn": 0, "stored_inverted": 0}
    flop_names = set()
    for module in modules.values():
        aliases = module["aliases"]
        qn_nets = set()
        for cell in module["cells"]:
            totals["cells"] += 1
            if is_flop(cell):
                totals["flops"] += 1
                flop_names.add(cell["name"])
                if cell["pins"].get("QN"):
                    qn_nets.add(resolve(aliases, cell["pins"]["QN"]))
                if cell["name"].endswith(INVERTED_SUFFIX) or cell["name"] in phase_names:
                    totals["stored_inverted"] += 1
        for cell in module["cells"]:
            if cell["type"].startswith(INVERTER_PREFIXES):
                totals["inverters"] += 1
                if resolve(aliases, cell["pins"].get("A", "")) in qn_nets:
                    totals["inverters_on_qn"] += 1
    return totals, flop_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST",
                        help="a level's name and its gate netlist, such as cpr_tile=build/cpr_tile/synth.v")
    parser.add_argument("--phase-list", action="append", default=[], metavar="LEVEL=FILE",
                        help="flops that the level stores inverted, one instance name a line")
    args = parser.parse_args()

    phase_files = {}
    for item in args.phase_list:
        level, _, path = item.partition("=")
        phase_files[level] = Path(path)

    columns = ("cells", "flops", "inverters", "inverters_on_qn", "stored_inverted")
    print(f"{'level':<12}" + "".join(f"{column:>17}" for column in columns))
    failed = False
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path:
            level, path = Path(level).parent.name, level
        netlist = Path(path)
        if not netlist.is_file():
            print(f"{level}: no netlist at {netlist}", file=sys.stderr)
            failed = True
            continue
        phase_names = set()
        if level in phase_files:
            if not phase_files[level].is_file():
                print(f"{level}: no phase list at {phase_files[level]}", file=sys.stderr)
                failed = True
                continue
            phase_names = read_names(phase_files[level])
        totals, flop_names = count(read_netlist(netlist), phase_names)
        print(f"{level:<12}" + "".join(f"{totals[column]:>17,}" for column in columns))

        unknown = sorted(phase_names - flop_names)
        if unknown:
            print(f"{level}: {len(unknown)} phase list entries name no flop, such as {unknown[0]}", file=sys.stderr)
            failed = True
        if totals["flops"] == 0:
            print(f"{level}: no flop in {netlist}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
