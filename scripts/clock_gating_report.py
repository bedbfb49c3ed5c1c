#!/usr/bin/env python3
"""Clock gates of a flat gate-level netlist: what each gate clocks and where its scan enable comes from."""

import argparse
import collections
import re
import sys

TREE_CELLS = ("BUF", "INV", "HB", "CKINV")
INVERTERS = ("INV", "CKINV")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
GATE = "ICG"
MACRO_CLOCK_PINS = {"fakeram": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}

NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
ASSIGN = re.compile(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bB][01])\s*", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def macro_clock_pins(cell):
    for prefix, pins in MACRO_CLOCK_PINS.items():
        if cell.startswith(prefix):
            return pins
    return ()


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        line = 1
        module = None
        ended = False
        for chunk in text.split(";"):
            start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
            line += chunk.count("\n")
            statement = chunk.strip()
            if statement.startswith("endmodule"):
                ended = True
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if ended:
                raise NetlistError(f"line {start}: more than one module, where a flat netlist has one")
            words = statement.split()
            if words[0] == "module":
                module = words[1] if len(words) > 1 else "?"
                continue
            if module is None:
                raise NetlistError(f"line {start}: a statement before the module")
            self.read_statement(start, statement)
        if module is None or not ended:
            raise NetlistError("no complete module")
        self.module = module

    def read_statement(self, line, statement):
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "input":
                for name in names.split(","):
                    name = net_name(name.strip())
                    if high is None:
                        self.inputs.add(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.inputs.add(f"{name}[{bit}]")
            return
        assign = ASSIGN.fullmatch(statement)
        if assign:
            target, source = (net_name(name) for name in assign.groups())
            self.drivers[target] = ("assign", source)
            return
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise NetlistError(f"line {line}: cannot read a cell in '{' '.join(statement.split())[:100]}'")
        cell, name, body = instance.groups()
        name = net_name(name)
        pins = {}
        position = 0
        while position < len(body.rstrip()):
            connection = PIN.match(body, position)
            if not connection:
                raise NetlistError(f"line {line}: cannot read the pins of {name} near '{body[position:position + 60]}'")
            pin, value, _ = connection.groups()
            if value.startswith("{") and value.endswith("}"):
                nets = [net_name(net.strip()) for net in value[1:-1].split(",")]
            else:
                nets = [net_name(value)] if value else []
            pins[pin] = nets
            for net in nets:
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            position = connection.end()
        self.cells[name] = (cell, pins)

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        return nets[0] if nets else None

    def fanout(self, net):
        """Sinks behind a clock net, through the tree's buffers and inverters, stopping at the next gate."""
        sinks = {"registers": [], "macros": [], "gates": [], "buffers": [], "other": []}
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance][0]
                if cell.startswith(TREE_CELLS) and pin == "A":
                    sinks["buffers"].append(instance)
                    output = self.net(instance, "Y")
                    if output:
                        stack.append(output)
                elif cell.startswith(REGISTERS) and pin == "CLK":
                    sinks["registers"].append(instance)
                elif pin in macro_clock_pins(cell):
                    sinks["macros"].append(f"{instance}/{pin}")
                elif cell.startswith(GATE) and pin == "CLK":
                    sinks["gates"].append(instance)
                else:
                    sinks["other"].append(f"{instance}/{pin} ({cell})")
        return sinks

    def source(self, net):
        """Where a net comes from, back through buffers and inverters, and how many inverters lie on the way."""
        inverters, seen = 0, set()
        while net not in self.inputs:
            if net is None:
                return "unconnected", inverters
            if net in seen:
                return f"a loop at {net}", inverters
            seen.add(net)
            if re.fullmatch(r"\d+'[bB][01]", net):
                return f"constant {net}", inverters
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inverters
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            cell = self.cells[instance][0]
            if not (cell.startswith(TREE_CELLS) and pin == "Y"):
                return f"{instance}/{pin} ({cell})", inverters
            inverters += cell.startswith(INVERTERS)
            net = self.net(instance, "A")
        return net, inverters


def histogram_bin(count):
    """Every count up to 16 on its own row, and powers of two above."""
    if count <= 16:
        return count, f"{count}"
    low = 17
    while count > low * 2 - 2:
        low = low * 2 - 1
    return low, f"{low} to {low * 2 - 2}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist of the block")
    parser.add_argument("--min-bits", type=int, default=8, help="fewest register clock pins behind a register gate")
    parser.add_argument("--test-enable", default="scan_en", help="port that every gate's SE must come from")
    parser.add_argument("--expect-gates", type=int, help="number of gates the netlist must hold")
    parser.add_argument("-o", "--output", help="also write the report to this file")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"clock_gating_report: {args.netlist}: {error}")
        return 1

    gates = sorted(name for name, (cell, _) in netlist.cells.items() if cell.startswith(GATE))
    faults = []
    if not gates:
        faults.append("no clock gate in the netlist")
    if args.expect_gates is not None and len(gates) != args.expect_gates:
        faults.append(f"{len(gates)} gates where {args.expect_gates} are expected")

    # every gate's sinks and scan enable
    rows, gated_registers, gated_macros, macro_gates = [], set(), set(), []
    for gate in gates:
        sinks = netlist.fanout(netlist.net(gate, "GCLK"))
        source, inverters = netlist.source(netlist.net(gate, "SE"))
        registers = len(sinks["registers"])
        gated_registers.update(sinks["registers"])
        gated_macros.update(sinks["macros"])
        rows.append((gate, registers, sinks, source, inverters))

        if not (sinks["registers"] or sinks["macros"] or sinks["gates"] or sinks["other"]):
            faults.append(f"{gate} drives nothing")
        if sinks["macros"]:
            macro_gates.append((gate, sinks["macros"]))
            if len(sinks["macros"]) != 1 or registers or sinks["gates"] or sinks["other"]:
                faults.append(f"{gate} clocks {', '.join(sinks['macros'])} and {registers} registers, "
                              f"{len(sinks['gates'])} gates and {len(sinks['other'])} other pins beside it")
        elif registers and registers < args.min_bits:
            faults.append(f"{gate} clocks {registers} registers, fewer than {args.min_bits}")
        if sinks["other"]:
            faults.append(f"{gate} clocks a pin that is no clock pin: {sinks['other'][0]}")
        if source != args.test_enable:
            faults.append(f"{gate} takes SE from {source}, not from port {args.test_enable}")
        elif inverters % 2:
            faults.append(f"{gate} takes SE from {source} inverted ({inverters} inverting stages)")

    # clock pins behind a gate and not
    all_registers = [name for name, (cell, pins) in netlist.cells.items()
                     if cell.startswith(REGISTERS) and "CLK" in pins]
    all_macros = [f"{name}/{pin}" for name, (cell, pins) in netlist.cells.items()
                  for pin in macro_clock_pins(cell) if pin in pins]

    lines = [f"{args.netlist}: module {netlist.module}, {len(netlist.cells):,} cells, {len(gates)} clock gates", ""]
    lines.append(f"{'clock pins':<18}{'behind a gate':>14}{'not':>8}")
    lines.append(f"{'registers':<18}{len(gated_registers):>14,}{len(all_registers) - len(gated_registers):>8,}")
    lines.append(f"{'macros':<18}{len(gated_macros):>14,}{len(all_macros) - len(gated_macros):>8,}")

    lines += ["", "register clock pins behind a gate", f"  {'pins':<14}{'gates':>6}"]
    bins = collections.Counter(histogram_bin(registers) for _, registers, _, _, _ in rows)
    lines += [f"  {label:<14}{count:>6}" for (_, label), count in sorted(bins.items())]

    if macro_gates:
        lines += ["", "gates in front of macros"]
        lines += [f"  {gate:<40}{', '.join(pins)}" for gate, pins in macro_gates]

    table = [f"  {'gate':<40}{'registers':>10}{'macros':>7}{'gates':>6}{'buffers':>8}  {'units':<20}SE from"]
    for gate, registers, sinks, source, inverters in rows:
        parity = f" ({inverters} inverters)" if inverters else ""
        units = sorted({name.split(".")[0] if name.startswith("u_") else "top"
                        for name in sinks["registers"] + sinks["macros"]})
        table.append(f"  {gate:<40}{registers:>10}{len(sinks['macros']):>7}{len(sinks['gates']):>6}"
                     f"{len(sinks['buffers']):>8}  {' '.join(units):<20}{source}{parity}")

    verdict = [f"FAIL {fault}" for fault in faults]
    verdict.append(f"clock_gating_report: {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults
                   else "clock_gating_report: pass")

    # the table of every gate goes to the file when there is one
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines + [""] + table + [""] + verdict) + "\n")
        print("\n".join(lines + ["", f"every gate: {args.output}", ""] + verdict))
    else:
        print("\n".join(lines + [""] + table + [""] + verdict))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
