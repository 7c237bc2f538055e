"""Gate netlist of the routed top, with cell functions from Liberty and search of nets by function."""

import gzip
import re
from collections import defaultdict

SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")


def read_liberty_cells(paths):
    """Pin directions and output functions of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth > 0:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def read_netlist(path, module):
    """Instances of one module: name -> (cell, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"netlist: module {module} not found in {path}")
    body = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for item in statement.finditer(body):
        cell, name, connections = item.groups()
        if cell in ("input", "output", "wire", "assign", "inout") or cell.startswith(SKIPPED_CELLS):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_def_locations(path):
    """Lower-left corner in DEF units of every placed component."""
    locations = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                fields = line.split()
                name = fields[1].replace("\\", "")
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif in_components and "(" in line and locations is not None:
                pass
    return locations


class Netlist:
    """Drivers, loads and functions of the nets of one module."""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                if not net or net.startswith("1'b"):
                    continue
                direction = library["pins"].get(pin, ("input", None))[0] if library else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_combinational(self, instance):
        cell = self.instances[instance][0]
        library = self.cells.get(cell)
        return library is not None and not library["sequential"]

    def support(self, net, limit, cache):
        """Nets at register outputs, macro outputs and ports that a net depends on, or None beyond limit."""
        if net in cache:
            return cache[net]
        cache[net] = None
        driver = self.driver.get(net)
        if driver is None or not self.is_combinational(driver[0]):
            result = frozenset([net])
        else:
            cell, pins = self.instances[driver[0]]
            inputs = [value for pin, value in pins.items()
                      if self.cells[cell]["pins"].get(pin, ("input",))[0] == "input"]
            result = frozenset()
            for value in inputs:
                part = self.support(value, limit, cache)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
        cache[net] = result
        return result

    def evaluate(self, net, values, mask, cache):
        """Value of a net as a bit vector, given the bit vectors of its support."""
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        instance, pin = self.driver[net]
        cell, pins = self.instances[instance]
        function = self.cells[cell]["pins"][pin][1]
        if function.strip() in ("0", "1"):
            cache[net] = mask if function.strip() == "1" else 0
            return cache[net]
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        names = {}
        for input_pin in re.findall(r"[A-Za-z_]\w*", function):
            names[input_pin] = self.evaluate(pins[input_pin], values, mask, cache)
        result = eval(expression, {"__builtins__": {}}, names) & mask
        cache[net] = result
        return result


def truth_vectors(variables):
    """Bit vectors that enumerate every assignment of the variables."""
    count = 1 << len(variables)
    mask = (1 << count) - 1
    vectors = {}
    for index, variable in enumerate(variables):
        pattern = 0
        for assignment in range(count):
            if (assignment >> index) & 1:
                pattern |= 1 << assignment
        vectors[variable] = pattern
    return vectors, mask, count
