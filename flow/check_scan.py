#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate netlist in simulation and judges what comes out."""

import argparse
import random
import re
import sys
from pathlib import Path

CHECK_BITS = 256


def read_chains(path):
    """Chains of a scan_chains.txt: index, length, tile entry (instance, port) or None, flop count."""
    chains = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) (\S+) (\d+) (\S+)(?: -> (\S+))?$", line)
        if match:
            index, _, length, end, out = match.groups()
            tile = None
            if out is not None:
                tile_match = re.match(r"^(\w+)/scan_in\[(\d+)\]$", end)
                if not tile_match:
                    raise ValueError(f"{path}: unread chain end {end}")
                tile = (tile_match.group(1), int(tile_match.group(2)))
            chains.append({"index": int(index), "length": int(length), "tile": tile, "flops": 0, "names": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"] += 1
            chains[-1]["names"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise ValueError(f"{path}: unread line {line!r}")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {chain['flops']} flops for {chain['length']}")
    return chains


def read_ports(netlist, module):
    """Ports of a module in a gate netlist, as (direction, name, width)."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    return ports


def read_cells(netlist, module):
    """Cells of a module in a gate netlist: name to (master, {pin: net}), nets as bit names without escapes."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            if net.startswith("{"):
                bits = [bit.strip().replace("\\", "") for bit in net[1:-1].split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = bit
            else:
                pins[pin] = net.replace("\\", "").strip()
        cells[name.replace("\\", "")] = (master, pins)
    return cells


def path_inverters(cells, drivers, net):
    """Inverters between a net and the flop or port behind it, through single-input buffers and inverters."""
    count = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = cells[drivers[net]]
        if not re.match(r"^(INV|BUF|HB)", master) or "A" not in pins:
            break
        count += master.startswith("INV")
        net = pins["A"]
    return count


def chain_inverters(arguments, chains):
    """Inverters that each chain passes through in the level's own netlist, between its port, flops and tile."""
    cells = read_cells(arguments.netlist, arguments.top)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    for chain in chains:
        ends = []
        for flop in chain["names"]:
            if flop not in cells or "SI" not in cells[flop][1]:
                raise ValueError(f"chain {chain['index']}: no scan flop {flop} in {arguments.netlist}")
            ends.append(cells[flop][1]["SI"])
        if chain["tile"]:
            instance, port = chain["tile"]
            ends.append(cells[instance][1][f"scan_in[{port}]"])
        chain["inverters"] = sum(path_inverters(cells, drivers, net) for net in ends)
    return chains


def expected_chains(arguments):
    chains = read_chains(arguments.chains)
    if arguments.tile_chains:
        tile_lengths = {chain["index"]: chain["length"] for chain in read_chains(arguments.tile_chains)}
        for chain in chains:
            if chain["tile"] is None:
                raise ValueError(f"chain {chain['index']} names no tile")
            chain["segment"] = chain["length"]
            chain["length"] += tile_lengths[chain["tile"][1]]
    return sorted(chains, key=lambda chain: chain["index"])


def bench(arguments):
    chains = expected_chains(arguments)
    count = len(chains)
    if [chain["index"] for chain in chains] != list(range(count)):
        raise ValueError("chain indices are not 0 to N-1")
    cycles = max(chain["length"] for chain in chains) + CHECK_BITS
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # one random bit a chain a cycle, the chain's bit in scan_in[index]
    generator = random.Random(arguments.seed)
    rows = ["".join(str(generator.getrandbits(1)) for _ in range(count)) for _ in range(cycles)]
    (out / "pattern.mem").write_text("".join(row + "\n" for row in rows))

    connections = []
    declarations = []
    for direction, name, width in read_ports(arguments.netlist, arguments.top):
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            declarations.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
    text = f"""// Generated by flow/check_scan.py from {arguments.netlist} and {arguments.chains}
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
{chr(10).join(declarations)}

  {arguments.top} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // shift at 100 MHz, scan_in[i] from bit i of the pattern's row
  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    clk = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle][CHAINS-1:0];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $display("OUT %0d %b", cycle, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(text)
    print(f"{out / 'scan_shift_tb.sv'}: {count} chains, {cycles} cycles")


def measure(sent, received):
    """Delay and inversion at which the received stream follows the sent one over all its known bits."""
    cycles = len(sent)
    inverted = "".join("1" if bit == "0" else "0" for bit in sent)
    for delay in range(1, cycles - CHECK_BITS + 2):
        tail = received[delay - 1:]
        if "x" in tail or "z" in tail:
            continue
        for polarity, source in ((0, sent), (1, inverted)):
            if tail == source[:len(tail)]:
                return delay, polarity
    return None


def judge(arguments):
    lines = [f"Generated by flow/check_scan.py from {arguments.log}"]
    failures = 0
    try:
        chains = chain_inverters(arguments, expected_chains(arguments))
        rows = [line.strip() for line in Path(arguments.out, "pattern.mem").read_text().splitlines()]
        outputs = {}
        done = False
        for line in Path(arguments.log).read_text(errors="replace").splitlines():
            match = re.match(r"^OUT (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                outputs[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SCAN DONE":
                done = True
        if not done or len(outputs) != len(rows):
            raise ValueError(f"the simulation ended early ({len(outputs)} of {len(rows)} cycles)")
    except (OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL  could not run: {error}")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    count = len(chains)
    lines.append(f"Scan shift of {arguments.top} ({arguments.netlist}), scan_en = 1, "
                 f"{len(rows)} cycles, {CHECK_BITS} or more bits checked a chain")
    lines.append("Each SDFH inverts, and so does each inverter that repair put between two links of a chain, so a chain "
                 "of N flops and K such inverters returns the pattern inverted N + K times.")
    lines.append("")
    lines.append(f"{'chain':>5}  {'flops':<24} {'inverters':>9} {'expected':>16}  {'measured':>16}  result")
    for chain in chains:
        bit = count - 1 - chain["index"]
        sent = "".join(row[bit] for row in rows)
        received = "".join(outputs[cycle][bit] for cycle in range(len(rows)))
        length = chain["length"]
        want = (length, (length + chain["inverters"]) % 2)
        got = measure(sent, received)
        through = (f"{chain['segment']} + {chain['tile'][0]} chain {chain['tile'][1]}" if chain["tile"]
                   else "the tile alone")
        expected_text = f"{length} {'inverted' if want[1] else 'true'}"
        measured_text = f"{got[0]} {'inverted' if got[1] else 'true'}" if got else "no match"
        passed = got == want
        failures += not passed
        lines.append(f"{chain['index']:>5}  {through:<24} {chain['inverters']:>9} {expected_text:>16}  {measured_text:>16}  "
                     f"{'pass' if passed else 'FAIL'}")
    lines.append("")
    lines.append(f"{arguments.top}: {'pass' if failures == 0 else 'FAIL'} ({failures} of {count} chains failed)")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("bench", "judge"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        command.add_argument("--tile-chains")
        command.add_argument("--out", required=True)
        command.add_argument("--seed", type=int, default=1)
        if name == "judge":
            command.add_argument("--log", required=True)
            command.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        bench(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
