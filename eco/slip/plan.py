#!/usr/bin/env python3
"""Maps the pilot-slip flag onto the routed top's spare cells and writes the connections that the ECO stage makes."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_query import Netlist, read_def_locations, read_liberty_cells, read_netlist, truth_vectors

NUM_PHASES = 20
PHASE_BITS = 7
INDEX_BITS = 5
HALF_PHASES = NUM_PHASES // 2
TURN = 4 * NUM_PHASES

# the two bits of U that tell a slip: t and t + 1, with t the trailing zero bits of B
SLIP_LOW_BIT = (NUM_PHASES & -NUM_PHASES).bit_length() - 1
SLIP_BITS = (SLIP_LOW_BIT, SLIP_LOW_BIT + 1)

OPCODE_WRITE_REGISTER = 1
OPCODE_READ_REGISTER = 2
ADDRESS_STATUS = 3
STATUS_SLIP_BIT = 2
WRITE_DATA_LSB = 64

NET_PREFIX = "eco_slip_"

# a tap on a loop net with less slack than this goes through a spare buffer
TAP_SLACK_PS = 150.0


def fail(message):
    raise SystemExit(f"plan: {message}")


class Design:
    """The routed top: netlist, places and the registers that the patch reads."""

    def __init__(self, netlist_path, def_path, liberty):
        self.cells = read_liberty_cells(liberty)
        self.instances = read_netlist(netlist_path, "cpr_top")
        self.netlist = Netlist(self.instances, self.cells)
        self.places = read_def_locations(def_path)
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if "QN" in pins and self.cells.get(cell, {}).get("sequential"):
                self.registers[name.split("$")[0]] = name
        self.support_cache = {}

    def register(self, name):
        if name not in self.registers:
            fail(f"no register {name} in the netlist")
        return self.registers[name]

    def output_of(self, name):
        """The QN net of a register, which carries its complement."""
        return self.instances[self.register(name)][1]["QN"]

    def pin_net(self, instance, pin):
        return self.instances[instance][1][pin]

    def place(self, instance):
        if instance not in self.places:
            fail(f"no place for {instance} in the DEF")
        return self.places[instance]

    def net_place(self, net):
        driver = self.netlist.driver.get(net)
        if driver is not None:
            return self.place(driver[0])
        loads = [self.place(name) for name, _ in self.netlist.loads.get(net, []) if name in self.places]
        if not loads:
            return None
        return (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))

    def find(self, variables, target_of, label):
        """Nets whose function of the variables (register outputs or ports) equals the target or its complement."""
        nets = [self.output_of(name) if name in self.registers else name for name in variables]
        vectors, mask, count = truth_vectors(nets)
        values = {}
        for name, net in zip(variables, nets):
            values[name] = (~vectors[net]) & mask if name in self.registers else vectors[net]
        target = 0
        for assignment in range(count):
            bits = {name: (values[name] >> assignment) & 1 for name in variables}
            if target_of(bits):
                target |= 1 << assignment
        allowed = set(nets)
        evaluated = {}
        found = {"+": [], "-": []}
        for net in self.netlist.driver:
            support = self.netlist.support(net, len(nets), self.support_cache.setdefault(len(nets), {}))
            if support is None or not support or not support <= allowed:
                continue
            value = self.netlist.evaluate(net, vectors, mask, evaluated)
            if value == target:
                found["+"].append(net)
            elif value == (~target) & mask:
                found["-"].append(net)
        for net in nets:
            if net in self.netlist.driver:
                continue
            value = vectors[net]
            if value == target:
                found["+"].append(net)
            elif value == (~target) & mask:
                found["-"].append(net)
        return found, (vectors, mask, count, target, evaluated)

    def cone(self, nets):
        """Every net in the combinational fan-in of the given nets."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or not self.netlist.is_combinational(driver[0]):
                continue
            cell, pins = self.instances[driver[0]]
            for pin, value in pins.items():
                if self.cells[cell]["pins"].get(pin, ("input",))[0] == "input":
                    stack.append(value)
        return seen


def field(value, bit):
    return (value >> bit) & 1


def number(bits, names):
    return sum(bits[name] << index for index, name in enumerate(names))


def stepped_phase(phase, index):
    residue = phase % NUM_PHASES
    difference = index - residue
    if difference < 0:
        difference += NUM_PHASES
    stepped = phase + difference - HALF_PHASES
    if stepped < 0:
        stepped += TURN
    if stepped >= TURN:
        stepped -= TURN
    return stepped & ((1 << PHASE_BITS) - 1)


def nearest(candidates, point, design):
    placed = [(design.net_place(net), net) for net in candidates]
    placed = [(where, net) for where, net in placed if where is not None]
    if not placed:
        fail(f"no placed net among {candidates[:5]}")
    return min(placed, key=lambda item: abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]))[1]


class Patch:
    """New cells, each a spare to be chosen, with their pins on existing or new nets."""

    def __init__(self):
        self.cells = []
        self.new_nets = []

    def net(self, name):
        full = NET_PREFIX + name
        self.new_nets.append(full)
        return full

    def cell(self, role, kind, pins, group, cluster_of=None):
        self.cells.append({"role": role, "kind": kind, "pins": pins, "group": group, "spare": None,
                           "cluster_of": cluster_of})


def read_spares(path):
    spares = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            values = line.rstrip("\n").split("\t")
            row = dict(zip(header[:6], values[:6]))
            row["ungated_leaf"] = values[7] if len(values) > 7 else ""
            match = re.match(r"spare_(\d+)_(\d+)$", row["name"])
            if not match:
                fail(f"unexpected spare name {row['name']}")
            row["cluster"] = int(match.group(1))
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
            row["kind"] = re.sub(r"x\d+(p\d+)?_ASAP7.*$", "", row["cell"])
            spares.append(row)
    return spares


def read_slack(path):
    slack = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            net, value = line.split()
            slack[net] = min(float(value), slack.get(net, math.inf))
    return slack


def slack_text(slack, net):
    return f"{slack[net]:.1f} ps of slack" if net in slack else "not on the loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--chains", required=True, help="the routed top's chain list")
    parser.add_argument("--chains-out", required=True, help="the chain list with the spare flops threaded in")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_file, arguments.liberty)
    spares = read_spares(arguments.spares)
    report = []

    def note(text):
        report.append(text)
        print(text)

    phase = [f"u_unwrap.phase[{bit}]" for bit in range(PHASE_BITS)]
    index = [f"u_min_search.phase_index[{bit}]" for bit in range(INDEX_BITS)]
    unwrap_anchor = design.place(design.register(phase[SLIP_BITS[0]]))
    config_anchor = design.place(design.register("u_config.status[0]"))
    phase_d_nets = [design.pin_net(design.register(name), "D") for name in phase]
    loop_cone = design.cone(phase_d_nets)
    patch = Patch()

    # stage 15: the stepped U's two slip bits, taken where the loop has most slack
    # A tap on a net with little slack goes through the cluster's buffer, so that the loop sees one short branch.
    slack = read_slack(arguments.slack)
    stepped_nets = {}
    for bit in SLIP_BITS:
        found, (vectors, mask, count, target, evaluated) = design.find(
            phase + index, lambda bits, bit=bit: field(stepped_phase(number(bits, phase), number(bits, index)), bit),
            f"stepped[{bit}]")
        if found["+"]:
            net = max(found["+"], key=lambda item: slack.get(item, math.inf))
            note(f"stepped U bit {bit}: net {net} ({slack_text(slack, net)})")
            if slack.get(net, math.inf) < TAP_SLACK_PS:
                stepped_nets[bit] = patch.net(f"stepped_tap_{bit}")
                patch.cell(f"stepped_tap_{bit}", "BUF", {"A": net, "Y": stepped_nets[bit]}, "unwrap")
            else:
                stepped_nets[bit] = net
            continue
        candidates = list(evaluated)
        pairs = []
        for first_index, first in enumerate(candidates):
            for second in candidates[first_index + 1:]:
                difference = evaluated[first] ^ evaluated[second]
                if difference in (target, (~target) & mask):
                    pairs.append(((min(slack.get(first, math.inf), slack.get(second, math.inf)),
                                   max(slack.get(first, math.inf), slack.get(second, math.inf))), first, second,
                                  difference == target))
        if not pairs:
            fail(f"stepped U bit {bit}: no net and no pair of nets")
        # equal slack: a pair without an adder's weak sum output
        def weak(net):
            return design.instances[design.netlist.driver[net][0]][0].startswith(("FA", "HA"))
        _, first, second, exclusive = max(pairs, key=lambda item: (item[0], -weak(item[1]) - weak(item[2])))
        note(f"stepped U bit {bit}: {'XOR' if exclusive else 'XNOR'} of nets {first} ({slack_text(slack, first)}) "
             f"and {second} ({slack_text(slack, second)})")
        group = f"stepped_{bit}"
        inputs = []
        for position, net in enumerate(sorted((first, second), key=lambda item: slack.get(item, math.inf))):
            if position == 0 and slack.get(net, math.inf) < TAP_SLACK_PS:
                tap = patch.net(f"stepped_tap_{bit}")
                patch.cell(f"stepped_tap_{bit}", "BUF", {"A": net, "Y": tap}, "unwrap", cluster_of=group)
                inputs.append(tap)
            else:
                inputs.append(net)
        # XNOR is OAI22(a, b, m, m) with m = NAND2(a, b), XOR is AOI22(a, b, n, n) with n = NOR2(a, b)
        partial = patch.net(f"stepped_partial_{bit}")
        stepped_nets[bit] = patch.net(f"stepped_{bit}")
        patch.cell(group, "AOI22" if exclusive else "OAI22", {"A1": inputs[0], "A2": inputs[1], "B1": partial,
                                                             "B2": partial, "Y": stepped_nets[bit]}, "unwrap")
        patch.cell(f"stepped_partial_{bit}", "NOR2" if exclusive else "NAND2",
                   {"A": inputs[0], "B": inputs[1], "Y": partial}, "unwrap", cluster_of=group)

    # slip check: update with its pilot, out of reset
    update = "u_min_search.update"
    use_pilot = "u_min_search.use_pilot"
    reset = "u_reset.core_reset_n"
    found, _ = design.find([use_pilot, reset], lambda bits: bits[use_pilot] & bits[reset], "use_pilot & reset_n")
    if not found["+"]:
        fail("no net for use_pilot & reset_n")
    use_and_reset = nearest(found["+"], unwrap_anchor, design)
    note(f"use_pilot & reset_n: net {use_and_reset}")
    update_complement = design.output_of(update)
    use_and_reset_complement = patch.net("use_pilot_reset_n")
    check_next = patch.net("check_next")
    patch.cell("use_pilot_reset_n", "INV", {"A": use_and_reset, "Y": use_and_reset_complement}, "unwrap")
    patch.cell("check_next", "NOR2", {"A": update_complement, "B": use_and_reset_complement, "Y": check_next},
               "unwrap")

    # stage 16 registers
    check_q_n = patch.net("check_q_n")
    patch.cell("slip_check", "SDFH", {"D": check_next, "QN": check_q_n}, "unwrap")
    stepped_q_n = {}
    for bit in SLIP_BITS:
        stepped_q_n[bit] = patch.net(f"stepped_q_n_{bit}")
        patch.cell(f"slip_stepped_{bit}", "SDFH", {"D": stepped_nets[bit], "QN": stepped_q_n[bit]}, "unwrap")

    # compare with U, from copies of U off the loop, at the same polarity as the stored bit
    equal_nets = {}
    for bit in SLIP_BITS:
        found, _ = design.find([phase[bit]], lambda bits, bit=bit: bits[phase[bit]], f"phase[{bit}]")
        off_loop = {polarity: [net for net in found[polarity] if net not in loop_cone] for polarity in "+-"}
        group = f"equal_{bit}"
        if off_loop["-"]:
            current = nearest(off_loop["-"], unwrap_anchor, design)
            stored = stepped_q_n[bit]
            note(f"U bit {bit} (complement, off the loop): net {current}")
        elif off_loop["+"]:
            current = nearest(off_loop["+"], unwrap_anchor, design)
            stored = patch.net(f"stepped_q_{bit}")
            patch.cell(f"stepped_q_{bit}", "INV", {"A": stepped_q_n[bit], "Y": stored}, "unwrap", cluster_of=group)
            note(f"U bit {bit} (true, off the loop): net {current}")
        else:
            fail(f"no copy of U bit {bit} off the loop")
        partial = patch.net(f"equal_partial_{bit}")
        equal_nets[bit] = patch.net(f"equal_{bit}")
        patch.cell(group, "OAI22", {"A1": current, "A2": stored, "B1": partial, "B2": partial,
                                    "Y": equal_nets[bit]}, "unwrap")
        patch.cell(f"equal_partial_{bit}", "NAND2", {"A": current, "B": stored, "Y": partial}, "unwrap",
                   cluster_of=group)

    # no slip: not checked, or both bits equal; one wire, repeated half-way, takes it to the flag
    no_slip = patch.net("no_slip")
    patch.cell("no_slip", "AO22", {"A1": check_q_n, "A2": check_q_n, "B1": equal_nets[SLIP_BITS[0]],
                                   "B2": equal_nets[SLIP_BITS[1]], "Y": no_slip}, "unwrap")
    no_slip_far = patch.net("no_slip_far")
    patch.cell("no_slip_far", "BUF", {"A": no_slip, "Y": no_slip_far}, "middle")

    # the sticky flag beside the status register
    packet = "u_input_stage.packet"
    data = [f"u_input_stage.data[{bit}]" for bit in range(16)]
    opcode = data[0:4]
    address = data[8:16]

    def decode(bits, code, with_opcode=True):
        value = bits[packet] if with_opcode else 1
        if with_opcode:
            value &= int(number(bits, opcode) == code)
        return value & int(number(bits, address) == ADDRESS_STATUS)

    found, _ = design.find([packet] + opcode + address, lambda bits: decode(bits, OPCODE_WRITE_REGISTER),
                           "status write")
    if found["-"]:
        write_status_n = nearest(found["-"], config_anchor, design)
        write_status_inverted = False
    elif found["+"]:
        write_status_n = nearest(found["+"], config_anchor, design)
        write_status_inverted = True
    else:
        fail("no net for a write to STATUS")
    note(f"write to STATUS ({'true' if write_status_inverted else 'complement'}): net {write_status_n}")
    write_bit_complement = design.output_of(f"u_input_stage.data[{WRITE_DATA_LSB + STATUS_SLIP_BIT}]")
    note(f"write data bit {STATUS_SLIP_BIT} (complement): net {write_bit_complement}")
    # next state: reset_n & (slip | flag & ~(clear)), as AO22(r, q, r, q) with q = NAND2(~slip, ~hold)
    found, _ = design.find([reset], lambda bits: bits[reset], "reset_n")
    if not found["+"]:
        fail("no net for reset_n")
    reset_true = nearest(found["+"], config_anchor, design)
    note(f"reset_n: net {reset_true}")
    flag_q_n = patch.net("flag_q_n")
    flag_q = patch.net("flag_q")
    flag_next = patch.net("flag_next")
    hold_n = patch.net("hold_n")
    set_or_hold = patch.net("set_or_hold")
    patch.cell("pilot_slip", "SDFH", {"D": flag_next, "QN": flag_q_n}, "config")
    patch.cell("flag_q", "INV", {"A": flag_q_n, "Y": flag_q}, "config")
    if write_status_inverted:
        write_status_complement = patch.net("write_status_n")
        patch.cell("write_status_n", "INV", {"A": write_status_n, "Y": write_status_complement}, "config")
        write_status_n = write_status_complement
    patch.cell("hold_n", "AOI22", {"A1": flag_q, "A2": write_status_n, "B1": flag_q, "B2": write_bit_complement,
                                   "Y": hold_n}, "config")
    patch.cell("set_or_hold", "NAND2", {"A": no_slip_far, "B": hold_n, "Y": set_or_hold}, "config")
    patch.cell("flag_next", "AO22", {"A1": reset_true, "A2": set_or_hold, "B1": reset_true, "B2": set_or_hold,
                                     "Y": flag_next}, "config")

    # STATUS read: bit 2 of the feed's register value
    found, _ = design.find(address, lambda bits: int(number(bits, address) == ADDRESS_STATUS), "address 3")
    if not found["+"]:
        fail("no net for address == STATUS")
    address_status = nearest(found["+"], config_anchor, design)
    found, _ = design.find([packet] + opcode, lambda bits: bits[packet] & int(number(bits, opcode) ==
                                                                              OPCODE_READ_REGISTER), "read")
    if not found["-"]:
        fail("no net for the complement of a register read")
    read_complement = nearest(found["-"], config_anchor, design)
    note(f"address == STATUS: net {address_status}; register read (complement): net {read_complement}")
    read_register = design.register(f"u_feed.read_lower[{STATUS_SLIP_BIT}]")
    read_old = design.pin_net(read_register, "D")
    note(f"{read_register}/D was on net {read_old}")
    read_select_n = patch.net("read_select_n")
    read_select = patch.net("read_select")
    read_next = patch.net("read_next")
    patch.cell("read_select_n", "NAND2", {"A": address_status, "B": flag_q, "Y": read_select_n}, "config")
    patch.cell("read_select", "NOR2", {"A": read_complement, "B": read_select_n, "Y": read_select}, "config")
    patch.cell("read_next", "AO22", {"A1": read_old, "A2": read_old, "B1": read_select, "B2": read_select,
                                     "Y": read_next}, "config")
    rewired = [(read_register, "D", read_next)]

    # spare choice: flops at their anchors, then each gate nearest its placed neighbours
    free = {spare["name"]: spare for spare in spares}
    anchors = {"unwrap": unwrap_anchor, "config": config_anchor}

    def take(kind, point, cluster=None, with_kinds=()):
        def has_room(candidate):
            left = [spare["kind"] for spare in free.values() if spare["cluster"] == candidate["cluster"] and
                    spare is not candidate]
            return all(left.count(other) >= list(with_kinds).count(other) for other in set(with_kinds))
        options = [spare for spare in free.values() if spare["kind"] == kind and
                   (cluster is None or spare["cluster"] == cluster) and has_room(spare)]
        if not options:
            fail(f"no free spare {kind}" + (f" in cluster {cluster}" if cluster is not None else ""))
        best = min(options, key=lambda spare: abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]))
        del free[best["name"]]
        return best

    def known_points(cell):
        points = []
        for pin, net in cell["pins"].items():
            if net.startswith(NET_PREFIX):
                for other in patch.cells:
                    if other is not cell and other["spare"] and net in other["pins"].values():
                        points.append((other["spare"]["x"], other["spare"]["y"]))
            else:
                location = design.net_place(net)
                if location:
                    points.append(location)
        return points

    for cell in patch.cells:
        if cell["kind"] == "SDFH":
            points = known_points(cell) or [anchors[cell["group"]]]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            cell["spare"] = take("SDFH", centre)
    roles = {cell["role"]: cell for cell in patch.cells}
    followers = {}
    for cell in patch.cells:
        if cell["cluster_of"]:
            followers.setdefault(cell["cluster_of"], []).append(cell["kind"])
    leaders = [cell for cell in patch.cells if cell["role"] in followers]
    for cell in leaders + [cell for cell in patch.cells if cell["role"] not in followers]:
        if cell["kind"] in ("SDFH", "TIEHI") or cell["cluster_of"] or cell["spare"]:
            continue
        if cell["group"] == "config":
            centre = anchors["config"]
        elif cell["group"] == "middle":
            driver = [other["spare"] for other in patch.cells if other["spare"] and
                      other["pins"].get("Y") == cell["pins"]["A"]][0]
            centre = ((driver["x"] + anchors["config"][0]) / 2, (driver["y"] + anchors["config"][1]) / 2)
        else:
            points = known_points(cell) or [anchors[cell["group"]]]
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        cell["spare"] = take(cell["kind"], centre, with_kinds=followers.get(cell["role"], ()))
        for follower in patch.cells:
            if follower["cluster_of"] == cell["role"]:
                follower["spare"] = take(follower["kind"], centre, cell["spare"]["cluster"])
    for cell in patch.cells:
        if cell["spare"]:
            continue
        if cell["cluster_of"]:
            leader = roles[cell["cluster_of"]]["spare"]
        else:
            net = cell["pins"]["H"]
            leader = [other for other in patch.cells if other is not cell and net in other["pins"].values()][0]["spare"]
        cell["spare"] = take(cell["kind"], (leader["x"], leader["y"]), leader["cluster"])

    # clocks: each flop on the nearest leaf with no clock gate above it
    scan_found, _ = design.find(["scan_en"], lambda bits: bits["scan_en"], "scan_en")
    connections = []
    for cell in patch.cells:
        for pin, net in cell["pins"].items():
            connections.append((cell["spare"]["name"], pin, net))
        if cell["kind"] == "SDFH":
            leaf = cell["spare"]["ungated_leaf"]
            if not leaf:
                fail(f"{cell['spare']['name']} has no ungated clock leaf in the spare list")
            connections.append((cell["spare"]["name"], "CLK", leaf))
            point = (cell["spare"]["x"], cell["spare"]["y"])
            connections.append((cell["spare"]["name"], "SE", nearest(scan_found["+"], point, design)))

    # scan: each flop into the nearest link of a shortest chain
    chains = trace_chains(design)
    for cell in patch.cells:
        if cell["kind"] != "SDFH":
            continue
        shortest = min(len(chain) for chain in chains.values())
        point = (cell["spare"]["x"], cell["spare"]["y"])
        best = None
        for port, chain in chains.items():
            if len(chain) != shortest:
                continue
            for position, (instance, si_net) in enumerate(chain):
                spot = design.place(instance)
                distance = abs(spot[0] - point[0]) + abs(spot[1] - point[1])
                if best is None or distance < best[0]:
                    best = (distance, port, position)
        _, port, position = best
        instance, si_net = chains[port][position]
        name = cell["spare"]["name"]
        connections.append((name, "SI", si_net))
        connections.append((instance, "SI", cell["pins"]["QN"]))
        chains[port].insert(position, (name, si_net))
        chains[port][position + 1] = (instance, cell["pins"]["QN"])
        cell["chain"] = (port, position, instance)
    for instance, pin, net in rewired:
        connections.append((instance, pin, net))

    write_chains(arguments.chains, arguments.chains_out,
                 [(cell["spare"]["name"], cell["chain"][0], cell["chain"][2]) for cell in patch.cells if "chain" in cell])

    with open(arguments.plan, "w") as handle:
        handle.write("# generated by eco/slip/plan.py from the routed top's netlist and spare list\n")
        for net in patch.new_nets:
            handle.write(f"net\t{net}\n")
        for instance, pin, net in connections:
            handle.write(f"connect\t{instance}\t{pin}\t{net}\n")

    note("")
    note("role\tspare\tcell\tx_um\ty_um")
    for cell in patch.cells:
        spare = cell["spare"]
        note(f"{cell['role']}\t{spare['name']}\t{spare['cell']}\t{spare['x']:.3f}\t{spare['y']:.3f}")
    note("")
    for cell in patch.cells:
        if "chain" in cell:
            port, position, instance = cell["chain"]
            note(f"{cell['spare']['name']} ({cell['role']}) enters the chain from {port} at flop {position + 1} of "
                 f"its top segment, ahead of {instance}")
    lengths = sorted((len(chain), port) for port, chain in chains.items())
    note("top segments after the patch: " + ", ".join(f"{port} {length}" for length, port in lengths))
    clusters = sorted({cell["spare"]["cluster"] for cell in patch.cells})
    note(f"cells used: {len(patch.cells)} in clusters {', '.join(str(cluster) for cluster in clusters)}")
    with open(arguments.report, "w") as handle:
        handle.write("# generated by eco/slip/plan.py\n")
        handle.write("\n".join(report) + "\n")


def write_chains(source, target, insertions):
    """The chain list with each spare flop ahead of the flop that it now feeds, and the new lengths."""
    lines = open(source).read().splitlines()
    for spare, port, ahead in insertions:
        header = None
        for number, line in enumerate(lines):
            if line.startswith("chain ") and line.split()[2] == port:
                header = number
            elif header is not None and line.startswith("  ") and line.strip().replace("\\", "") == ahead:
                lines.insert(number, "  " + spare)
                fields = lines[header].split()
                fields[3] = str(int(fields[3]) + 1)
                lines[header] = " ".join(fields)
                break
            elif header is not None and line.startswith("chain "):
                header = None
        else:
            fail(f"{ahead} not found in chain {port} of {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def trace_chains(design):
    """The top segment of every scan chain: its flops in order, each with the net on its scan input."""
    netlist = design.netlist

    def single_input(instance):
        cell, pins = design.instances[instance]
        library = design.cells.get(cell)
        if library is None or library["sequential"]:
            return None
        inputs = [pin for pin in pins if library["pins"].get(pin, ("input",))[0] == "input"]
        outputs = [pins[pin] for pin in pins if library["pins"].get(pin, ("input",))[0] == "output"]
        return outputs[0] if len(inputs) == 1 and outputs else None

    def next_flop(net, depth):
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SI" and design.instances[instance][0].startswith("SDFH"):
                return instance, net
        if depth == 0:
            return None
        for instance, pin in netlist.loads.get(net, []):
            output = single_input(instance)
            if output:
                found = next_flop(output, depth - 1)
                if found:
                    return found
        return None

    chains = {}
    for port in sorted(net for net in netlist.loads if re.match(r"scan_in\[\d+\]$", net)):
        chain = []
        net = port
        while True:
            found = next_flop(net, 12)
            if found is None:
                break
            chain.append((found[0], found[1]))
            net = design.instances[found[0]][1]["QN"]
        chains[port] = chain
    if len(chains) != 16 or min(len(chain) for chain in chains.values()) < 100:
        fail(f"scan chains not traced: {[(port, len(chain)) for port, chain in chains.items()]}")
    return chains


if __name__ == "__main__":
    main()
