"""Gate-level netlist reading and exhaustive evaluation of small logic cones."""

import gzip
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_GROUP = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """A flat netlist: instances with their cell and pin nets, and each net's driver and loads."""

    def __init__(self, path):
        source = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(source):
            cell, name, body = match.groups()
            if cell in {"module", "input", "output", "wire", "assign"}:
                continue
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {pin: net_name(net) for pin, net in PIN.findall(body) if net}

    def index(self, library):
        """Record drivers and loads, with each pin's direction from the library."""
        for name, pins in self.pins.items():
            directions = library.directions.get(self.cells[name], {})
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


class Library:
    """Output functions and pin directions of the kit's cells, read from their Liberty files."""

    def __init__(self, paths):
        self.functions = {}
        self.directions = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as text:
                cell = pin = None
                for line in text:
                    found = CELL.match(line)
                    if found:
                        cell = found.group(1)
                        self.functions.setdefault(cell, {})
                        self.directions.setdefault(cell, {})
                        continue
                    found = PIN_GROUP.match(line)
                    if found and cell:
                        pin = found.group(1)
                        continue
                    found = DIRECTION.match(line)
                    if found and cell and pin:
                        self.directions[cell][pin] = found.group(1)
                        continue
                    found = FUNCTION.match(line)
                    if found and cell and pin:
                        self.functions[cell][pin] = found.group(1)


def python_expression(function):
    """A Liberty function as a Python expression over pin names, for integers used as bit vectors."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


class Cone:
    """The combinational logic behind a set of nets, back to register outputs, ports and constants.

    Every net gets a truth table over the cone's inputs, as an integer of 2**inputs bits, so that a net can be matched
    against a function written from the RTL.
    """

    def __init__(self, netlist, library, roots, stop=lambda instance: False, limit=22):
        self.netlist = netlist
        self.library = library
        self.gates = []
        self.inputs = []
        seen = set()
        order = []

        def visit(net):
            if net in seen:
                return
            seen.add(net)
            source = netlist.driver.get(net)
            if source is None:
                self.inputs.append(net)
                return
            instance, pin = source
            function = library.functions.get(netlist.cells[instance], {}).get(pin)
            sequential = not function or any(p in netlist.pins[instance] for p in ("CLK", "CLKN"))
            if sequential or stop(instance):
                self.inputs.append(net)
                return
            for other_pin, other_net in netlist.pins[instance].items():
                if other_pin != pin and other_pin in function:
                    visit(other_net)
            order.append((net, instance, pin, function))

        for root in roots:
            visit(root)
        if len(self.inputs) > limit:
            raise ValueError(f"cone has {len(self.inputs)} inputs, more than {limit}")
        self.gates = order
        self.size = 1 << len(self.inputs)
        self.mask = (1 << self.size) - 1
        self.tables = {}
        for position, net in enumerate(self.inputs):
            self.tables[net] = self.variable(position)
        for net, instance, pin, function in self.gates:
            values = {p: self.tables[n] for p, n in netlist.pins[instance].items() if n in self.tables}
            self.tables[net] = eval(python_expression(function), {}, {"v": values}) & self.mask

    def variable(self, position):
        table = 0
        for row in range(self.size):
            if row >> position & 1:
                table |= 1 << row
        return table

    def table(self, expression, names):
        """The truth table of a Python expression whose names map to cone input nets (or constants 0 and 1)."""
        values = {}
        for name, net in names.items():
            if net in (0, 1):
                values[name] = self.mask if net else 0
            else:
                values[name] = self.tables[net]
        return eval(expression, {}, values) & self.mask

    def matches(self, table):
        """Nets of the cone equal to a truth table, and those equal to its complement."""
        equal = [net for net, value in self.tables.items() if value == table]
        inverse = [net for net, value in self.tables.items() if value == (~table & self.mask)]
        return equal, inverse
