#!/usr/bin/env python3
"""Delay-line macro power of two releases from simulator activity and Liberty views."""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = "flow/sram_power.py"


# SAIF

def parse_saif(path):
    text = open(path).read()
    tokens = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    root = stack[0][0]

    duration = None
    timescale_ps = 1.0
    instances = {}

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def walk(group, path):
        for item in group:
            if not isinstance(item, list) or not item:
                continue
            key = item[0]
            if key == "INSTANCE":
                walk(item[2:], path + (unescape(item[1]),))
            elif key == "NET":
                nets = instances.setdefault(path, {})
                for net in item[1:]:
                    counts = {field[0]: int(field[1]) for field in net[1:]}
                    nets[unescape(net[0])] = counts

    for item in root[1:]:
        if isinstance(item, list) and item:
            if item[0] == "DURATION":
                duration = float(item[1])
            elif item[0] == "TIMESCALE":
                value = "".join(item[1:])
                number = float(re.match(r"[\d.]+", value).group())
                unit = value[len(re.match(r"[\d.]+", value).group()):]
                timescale_ps = number * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]
            elif item[0] == "INSTANCE":
                walk(item[2:], (unescape(item[1]),))
    return duration * timescale_ps, instances


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        name = token
        if tokens[i + 1] == ":":
            stack[-1].attrs[name] = tokens[i + 2].strip('"')
            i += 3
            continue
        if tokens[i + 1] == "(":
            j = i + 2
            args = []
            while tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(tokens[j].strip('"'))
                j += 1
            j += 1
            if j < len(tokens) and tokens[j] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                j += 1
            else:
                stack[-1].attrs[name] = args
            i = j
            continue
        i += 1
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text).strip()) if value]


def cell_model(path):
    library = parse_liberty(path).children[0]
    bus_types = {}
    for group in library.children:
        if group.kind == "type":
            bus_types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
    cell = next(group for group in library.children if group.kind == "cell")

    leakage_unit = library.attrs.get("leakage_power_unit", "1uW")
    scale = {"1uW": 1e-3, "1nW": 1e-6, "1mW": 1.0, "1pW": 1e-9}[leakage_unit]
    model = {
        "name": cell.args[0],
        "leakage_mw": float(cell.attrs.get("cell_leakage_power", 0.0)) * scale,
        "pins": {},
    }

    for group in cell.children:
        if group.kind not in ("pin", "bus"):
            continue
        if group.kind == "bus":
            high, low = bus_types[group.attrs["bus_type"]]
            bits = [f"{group.args[0]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [group.args[0]]

        # tables are flat in slew, so the mean of each table is its value
        arcs = []
        for power in group.children:
            if power.kind != "internal_power":
                continue
            energy = {}
            for table in power.children:
                if table.kind in ("rise_power", "fall_power", "power"):
                    values = numbers(table.attrs["values"])
                    energy[table.kind] = sum(values) / len(values)
            rise = energy.get("rise_power", energy.get("power", 0.0))
            fall = energy.get("fall_power", energy.get("power", 0.0))
            arcs.append((power.attrs.get("when"), rise, fall))

        model["pins"][group.args[0]] = {
            "kind": group.kind,
            "bits": bits,
            "direction": group.attrs["direction"],
            "clock": group.attrs.get("clock") == "true",
            "arcs": arcs,
        }
    return model


# when conditions, with pins taken as independent

def condition_probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|*+()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            take()
            return value
        return duty[token]

    def both():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    return either()


# activity of one macro instance

def pin_activity(nets, model, cycles):
    activity = {}
    for pin in model["pins"].values():
        for bit in pin["bits"]:
            counts = nets.get(bit)
            if counts is None:
                raise SystemExit(f"{SCRIPT}: no activity for pin {bit}")
            known = counts.get("T0", 0) + counts.get("T1", 0)
            duty = counts.get("T1", 0) / known if known else 0.0
            activity[bit] = (counts.get("TC", 0) / cycles, duty)
    return activity


def find_macros(instances, scope, prefix, models):
    found = []
    for path, nets in sorted(instances.items()):
        if path[:len(scope)] != scope or len(path) <= len(scope):
            continue
        if not path[len(scope)].startswith(prefix):
            continue
        for model in models:
            if all(bit in nets for pin in model["pins"].values() for bit in pin["bits"]):
                found.append(("/".join(path[len(scope):]), model, nets))
                break
    return found


# hand calculation

PIN_GROUPS = ("clock", "enable", "address", "write data", "mask", "read data")


def pin_group(pin):
    if pin["clock"]:
        return "clock"
    if pin["direction"] == "output":
        return "read data"
    name = pin["bits"][0]
    if "mask" in name:
        return "mask"
    if "addr" in name:
        return "address"
    if pin["kind"] == "bus":
        return "write data"
    return "enable"


def hand_power(model, activity, frequency_ghz):
    duty = {}
    for pin in model["pins"].values():
        if pin["kind"] == "pin":
            duty[pin["bits"][0]] = activity[pin["bits"][0]][1]
    result = {"clock": 0.0, "scalar inputs": 0.0, "bus inputs": 0.0, "leakage": model["leakage_mw"]}
    for pin in model["pins"].values():
        if pin["direction"] != "input":
            continue
        energy = 0.0
        for when, rise, fall in pin["arcs"]:
            weight = condition_probability(when, duty) if when else 1.0
            energy += weight * (rise + fall) / 2.0
        # pJ a transition times transitions a ns gives mW
        power = sum(activity[bit][0] for bit in pin["bits"]) * frequency_ghz * energy
        if pin["clock"]:
            result["clock"] += power
        elif pin["kind"] == "bus":
            result["bus inputs"] += power
        else:
            result["scalar inputs"] += power
    return result


# timer run

def port_name(instance, bit):
    return re.sub(r"\W", "_", instance) + "__" + bit.split("[")[0]


def write_timer_files(folder, release, macros, period_ns, libraries):
    top = "delay_line_" + re.sub(r"\W", "_", release)
    ports = ["clk"]
    declarations = ["  input clk;"]
    cells = []
    activities = []
    names = {}
    for index, (instance, model, _nets, activity) in enumerate(macros):
        cell_name = f"macro_{index}"
        names[cell_name] = instance
        connections = []
        for pin_name, pin in model["pins"].items():
            if pin["clock"]:
                connections.append(f".{pin_name}(clk)")
                continue
            port = port_name(instance, pin["bits"][0])
            ports.append(port)
            width = len(pin["bits"])
            direction = "input" if pin["direction"] == "input" else "output"
            span = f" [{width - 1}:0]" if pin["kind"] == "bus" else ""
            declarations.append(f"  {direction}{span} {port};")
            connections.append(f".{pin_name}({port})")
            if pin["direction"] != "input":
                continue
            for bit in pin["bits"]:
                rate, duty = activity[bit]
                suffix = "[" + bit.split("[")[1] if "[" in bit else ""
                activities.append(f"set_power_activity -input_ports [get_ports {{{port}{suffix}}}] "
                                  f"-activity {rate:.6f} -duty {duty:.6f}")
        cells.append(f"  {model['name']} {cell_name} ({', '.join(connections)});")

    netlist = os.path.join(folder, f"{top}.v")
    with open(netlist, "w") as out:
        out.write(f"// Generated by {SCRIPT}\n")
        out.write(f"module {top} ({', '.join(ports)});\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write("\n".join(cells) + "\n")
        out.write("endmodule\n")

    script = os.path.join(folder, f"{top}.tcl")
    with open(script, "w") as out:
        out.write(f"# Generated by {SCRIPT}\n")
        for library in libraries:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {netlist}\nlink_design {top}\n")
        out.write(f"create_clock -name clk -period {period_ns} [get_ports clk]\n")
        out.write("\n".join(activities) + "\n")
        out.write("report_power -instances [get_cells *] -digits 6\n")
    return script, names


def run_timer(timer, script, names):
    result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{SCRIPT}: the timer failed on {script}\n{result.stderr}")
    power = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4] in names:
            internal, switching, leakage = (float(value) * 1e3 for value in fields[:3])
            power[names[fields[4]]] = {"internal": internal, "switching": switching, "leakage": leakage}
    if len(power) != len(names):
        raise SystemExit(f"{SCRIPT}: the timer's report lacks instances\n{result.stdout}")
    return power, result.stdout


# reports

def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    return "\n".join(lines)


def release_figures(label, saif, scope, prefix, models, args):
    duration_ps, instances = parse_saif(saif)
    cycles = duration_ps / (args.period_ns * 1e3)
    found = find_macros(instances, scope, prefix, models)
    if not found:
        raise SystemExit(f"{SCRIPT}: no delay-line macro under {'/'.join(scope)} in {saif}")
    macros = [(instance, model, nets, pin_activity(nets, model, cycles)) for instance, model, nets in found]
    frequency_ghz = 1.0 / args.period_ns

    libraries = sorted({args.liberty[model["name"]] for _i, model, _n, _a in macros})
    script, names = write_timer_files(args.work, label, macros, args.period_ns, libraries)
    timer, timer_log = run_timer(args.timer, script, names)
    report = os.path.join(args.work, "report_power_" + re.sub(r"\W", "_", label) + ".txt")
    with open(report, "w") as out:
        out.write(timer_log)

    rows = []
    for instance, model, nets, activity in macros:
        groups = {name: [] for name in PIN_GROUPS}
        for pin in model["pins"].values():
            groups[pin_group(pin)].extend(activity[bit][0] for bit in pin["bits"])
        rows.append({
            "instance": instance,
            "cell": model["name"],
            "rates": {name: (sum(values), len(values)) for name, values in groups.items() if values},
            "hand": hand_power(model, activity, frequency_ghz),
            "timer": timer[instance],
            "activity": activity,
        })
    return {"label": label, "cycles": cycles, "rows": rows, "instances": instances}


def totals(figures):
    hand = {key: sum(row["hand"][key] for row in figures["rows"]) for key in figures["rows"][0]["hand"]}
    timer = {key: sum(row["timer"][key] for row in figures["rows"]) for key in ("internal", "switching", "leakage")}
    return hand, timer


def compare_tables(before, after, scope, names):
    lines = []
    for name in names:
        paths = [path for path in before["instances"]
                 if path[:len(scope)] == scope and len(path) > len(scope) and path[len(scope)] == name]
        differing = 0
        compared = 0
        for path in paths:
            other = after["instances"].get(path)
            if other is None:
                differing += len(before["instances"][path])
                continue
            for net, counts in before["instances"][path].items():
                compared += 1
                if other.get(net) != counts:
                    differing += 1
        lines.append(f"{name}: {compared} nets compared, {differing} differ")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Delay-line macro power of two releases")
    parser.add_argument("--before", required=True, metavar="SAIF", help="activity of the earlier release")
    parser.add_argument("--after", required=True, metavar="SAIF", help="activity of the later release")
    parser.add_argument("--before-label", default="2.1")
    parser.add_argument("--after-label", default="4.0")
    parser.add_argument("--lib", action="append", required=True, help="Liberty view of a delay-line macro")
    parser.add_argument("--scope", default="cpr_tb/dut", help="the top's instance in the SAIF")
    parser.add_argument("--prefix", default="u_delay_ram_", help="delay-line instances under the scope")
    parser.add_argument("--tables", default="u_format_ram,u_pilot_ram", help="tables checked for equal activity")
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--reference-mw", type=float, default=217.84, help="sign-off power of the earlier release")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--work", default="build/sram_power", help="folder for the netlists and timer scripts")
    parser.add_argument("--pins", metavar="TSV", help="write every pin's rate and duty here")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    models = [cell_model(path) for path in args.lib]
    args.liberty = {model["name"]: os.path.abspath(path) for model, path in zip(models, args.lib)}
    scope = tuple(args.scope.split("/"))

    before = release_figures(args.before_label, args.before, scope, args.prefix, models, args)
    after = release_figures(args.after_label, args.after, scope, args.prefix, models, args)
    out = sys.stdout
    out.write(f"Generated by {SCRIPT} from {args.before}, {args.after} and {', '.join(args.lib)}\n\n")

    # activity
    for figures in (before, after):
        out.write(f"release {figures['label']}: {figures['cycles']:.0f} cycles of {args.period_ns} ns, "
                  "transitions a cycle summed over each group's pins (pins in brackets)\n")
        header = ["instance", "cell"] + list(PIN_GROUPS)
        rows = []
        for row in figures["rows"]:
            cells = []
            for name in PIN_GROUPS:
                total, count = row["rates"].get(name, (0.0, 0))
                cells.append(f"{total:.3f} ({count})" if count else "-")
            rows.append([row["instance"], row["cell"]] + cells)
        out.write(table(rows, header) + "\n\n")

    # power per instance
    for figures in (before, after):
        out.write(f"release {figures['label']}: power a macro in mW at {1.0 / args.period_ns:.4f} GHz\n")
        header = ["instance", "timer internal", "timer leakage", "timer total",
                  "hand clock", "hand scalar in", "hand bus in", "hand leakage", "hand total"]
        rows = []
        for row in figures["rows"]:
            timer = row["timer"]
            hand = row["hand"]
            rows.append([row["instance"], f"{timer['internal']:.4f}", f"{timer['leakage']:.4f}",
                         f"{sum(timer.values()):.4f}", f"{hand['clock']:.4f}", f"{hand['scalar inputs']:.4f}",
                         f"{hand['bus inputs']:.4f}", f"{hand['leakage']:.4f}", f"{sum(hand.values()):.4f}"])
        out.write(table(rows, header) + "\n\n")

    # difference
    hand_before, timer_before = totals(before)
    hand_after, timer_after = totals(after)
    rows = []
    for key in ("clock", "scalar inputs", "bus inputs", "leakage"):
        rows.append([f"hand, {key}", f"{hand_before[key]:.3f}", f"{hand_after[key]:.3f}",
                     f"{hand_after[key] - hand_before[key]:+.3f}"])
    rows.append(["hand, total", f"{sum(hand_before.values()):.3f}", f"{sum(hand_after.values()):.3f}",
                 f"{sum(hand_after.values()) - sum(hand_before.values()):+.3f}"])
    for key in ("internal", "switching", "leakage"):
        rows.append([f"timer, {key}", f"{timer_before[key]:.3f}", f"{timer_after[key]:.3f}",
                     f"{timer_after[key] - timer_before[key]:+.3f}"])
    timer_difference = sum(timer_after.values()) - sum(timer_before.values())
    hand_difference = sum(hand_after.values()) - sum(hand_before.values())
    rows.append(["timer, total", f"{sum(timer_before.values()):.3f}", f"{sum(timer_after.values()):.3f}",
                 f"{timer_difference:+.3f}"])
    out.write("delay line in mW\n")
    out.write(table(rows, ["figure", before["label"], after["label"], "difference"]) + "\n\n")
    out.write(f"bar with the timer's difference: {args.reference_mw:.2f} {timer_difference:+.3f} = "
              f"{args.reference_mw + timer_difference:.2f} mW\n")
    out.write(f"bar with every Liberty energy: {args.reference_mw:.2f} {hand_difference:+.3f} = "
              f"{args.reference_mw + hand_difference:.2f} mW\n\n")

    out.write("tables against the earlier release's activity\n")
    for line in compare_tables(before, after, scope, [name for name in args.tables.split(",") if name]):
        out.write(line + "\n")

    if args.pins:
        with open(args.pins, "w") as pins:
            pins.write(f"# Generated by {SCRIPT}\nrelease\tinstance\tpin\ttransitions_a_cycle\tduty\n")
            for figures in (before, after):
                for row in figures["rows"]:
                    for bit, (rate, duty) in row["activity"].items():
                        pins.write(f"{figures['label']}\t{row['instance']}\t{bit}\t{rate:.5f}\t{duty:.5f}\n")


if __name__ == "__main__":
    main()
