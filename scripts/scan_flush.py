#!/usr/bin/env python3
"""Traces each scan chain of a stitched netlist and shifts a pattern through it in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 20
SPARE_PREFIX = "spare_"
CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"] + ["core_clk"] * 15
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_flush_tb.sv"
MACRO_MODELS = [ROOT / "tb" / "macros" / f"{name}.v" for name in ("fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x32")]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class NetlistError(Exception):
    pass


# netlist reading

def read_netlist(path):
    """Instances of the top module as {name: (master, {pin: [net, ...]})}, and the top's port names."""
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("/*", "//"))]
    instances = {}
    ports = set()
    position = 0

    def expression(end):
        nonlocal position
        nets = []
        while tokens[position] not in end:
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            name = token[1:] if token.startswith("\\") else token
            if position < len(tokens) and tokens[position] == "[":
                name += "[" + tokens[position + 1] + "]"
                if tokens[position + 2] != "]":
                    raise NetlistError(f"part select at {name} is not read")
                position += 3
            nets.append(name)
        return nets

    try:
        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "wire", "assign"):
                if token == "assign":
                    raise NetlistError("assign statements are not read; the netlist must connect through cells")
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout"):
                position += 1
                if tokens[position] == "[":
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        ports.add(tokens[position])
                    position += 1
                position += 1
            elif token == "endmodule":
                break
            else:
                master = token
                name = tokens[position + 1]
                name = name[1:] if name.startswith("\\") else name
                if tokens[position + 2] != "(":
                    raise NetlistError(f"unparsed statement at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise NetlistError(f"{name}: connection by order is not read")
                    pin = tokens[position + 1]
                    position += 3
                    pins[pin] = expression(")")
                    position += 1
                position += 1
                if tokens[position] != ";":
                    raise NetlistError(f"{name}: missing semicolon")
                position += 1
                instances[name] = (master, pins)
    except IndexError:
        raise NetlistError(f"{path}: ends inside a statement") from None
    if not instances:
        raise NetlistError(f"{path}: no instances found")
    return instances, ports


def kind(master):
    for prefix, label in (("SDF", "scan"), ("DFF", "flop"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                          ("ICG", "gate")):
        if master.startswith(prefix):
            return label
    return "other"


# chain tracing

class Netlist:
    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = ports
        self.loads = {}
        self.drivers = {}
        outputs = {"buffer": "Y", "inverter": "Y", "gate": "GCLK", "scan": "QN"}
        for name, (master, pins) in instances.items():
            output = outputs.get(kind(master))
            for pin, nets in pins.items():
                for net in nets:
                    if pin == output:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def next_element(self, net):
        """Follows a net through buffers and inverters to the one scan input or scan output that it reaches."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                label = kind(master)
                if label == "scan" and pin == "SI":
                    found.append(("flop", name, inversions))
                elif label in ("buffer", "inverter") and pin == "A":
                    pending.append((pins["Y"][0], inversions + (label == "inverter")))
        return found

    def clock_of(self, name):
        net = self.instances[name][1]["CLK"][0]
        for _ in range(100):
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{name}: clock net {net} has no driver that passes a clock")
            master, pins = self.instances[driver[0]]
            net = pins["CLK" if kind(master) == "gate" else "A"][0]
        raise NetlistError(f"{name}: clock path too deep")

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.loads:
            raise NetlistError(f"chain {chain}: {start} reaches nothing")
        net = start
        members = []
        inversions = 0
        visited = set()
        while True:
            found = self.next_element(net)
            if len(found) != 1:
                what = ", ".join(f"{kind_} {name}" for kind_, name, _ in found) or "nothing"
                where = members[-1] if members else start
                raise NetlistError(f"chain {chain}: after {where} the chain reaches {what}")
            element, name, path_inversions = found[0]
            inversions += path_inversions
            if element == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends at {name}")
                return members, inversions
            if name in visited:
                raise NetlistError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            members.append(name)
            inversions += 1
            net = self.instances[name][1]["QN"][0]


def read_flow_report(path):
    """The stitcher's own list: chain -> (clock, length, first, last)."""
    report = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise NetlistError(f"{path}: unparsed line '{line}'")
        chain, clock, length, first, last = fields
        report[int(chain)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return report


# cell models

def write_cell_models(netlist, folder):
    """The kit's RVT models, with copies renamed for the LVT and SLVT cells that the netlist uses.

    The kit has behavioural models of its RVT cells only, and the other thresholds share their function.
    """
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if not all(source.is_file() for source in sources) or len(sources) < 2:
        raise NetlistError(f"no cell models in {stdcell}")
    modules = {}
    for source in sources:
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source.read_text(), re.S | re.M):
            modules[match.group(1)] = match.group(0)
    needed = {}
    for master, _ in netlist.instances.values():
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match:
            needed.setdefault(match.group(2), set()).add(match.group(1))
    missing = sorted(cell for cells in needed.values() for cell in cells if cell not in modules)
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    models = folder / "cells_renamed.v"
    with open(models, "w") as out:
        for suffix, cells in sorted(needed.items()):
            if suffix == "R":
                continue
            for cell in sorted(cells):
                text = modules[cell]
                out.write(text.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{suffix}", 1) + "\n\n")
    return [str(source) for source in sources] + [str(models)]


# simulation

def run_simulation(command, files, plusargs, log, timeout):
    words = shlex.split(command) + ["-f", str(files)] + plusargs
    with open(log, "w") as out:
        try:
            result = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            out.write(f"cannot start the simulator: {error}\n")
            return -1
    return result.returncode


def judge(log, expected):
    """Reads one result line a chain and the bench's verdict; anything missing fails."""
    line_format = re.compile(r"^chain (\d+) length (\d+) invert (\d) measured (-?\d+) errors (\d+) (PASS|FAIL)$")
    results = {}
    resets = []
    verdict = None
    for line in Path(log).read_text().splitlines():
        match = line_format.match(line.strip())
        if match:
            chain, length, _, measured, errors, outcome = match.groups()
            results[int(chain)] = (int(length), int(measured), int(errors), outcome)
        elif line.startswith("reset asserted during shift"):
            resets.append(line.strip())
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    problems = []
    for chain in range(CHAIN_COUNT):
        if chain not in results:
            problems.append(f"chain {chain}: no result in the log")
            continue
        length, measured, errors, outcome = results[chain]
        if length != expected[chain] or measured != length or errors or outcome != "PASS":
            problems.append(f"chain {chain}: length {length}, measured {measured}, {errors} errors")
    problems += resets
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict: {verdict or 'none'}")
    return results, problems


def check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    # trace
    netlist = Netlist(*read_netlist(args.netlist))
    chains = {chain: netlist.trace(chain) for chain in range(CHAIN_COUNT)}
    flow_report = read_flow_report(args.flow_report) if args.flow_report else None
    cell_files = write_cell_models(netlist, work)

    # Spare flops are left off the chains, so that a metal-only change can take one without touching a chain, and are
    # known here by their names only. The spare cell check holds them off the chains.
    on_chains = {name for members, _ in chains.values() for name in members}
    spares = {name for name, (master, _) in netlist.instances.items()
              if kind(master) == "scan" and name.startswith(SPARE_PREFIX) and name not in on_chains}
    off_chains = sorted(name for name, (master, _) in netlist.instances.items()
                        if kind(master) == "scan" and name not in on_chains and name not in spares)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    plain = sum(1 for master, _ in netlist.instances.values() if kind(master) == "flop")
    print(f"{len(on_chains)} scan flops on chains, {len(spares)} spare scan flops off them, {plain} flops without scan")

    # domains and lengths
    clocks = {}
    for chain, (members, _) in chains.items():
        seen = sorted({netlist.clock_of(name) for name in members})
        clocks[chain] = ",".join(seen)
        if seen != [CHAIN_CLOCKS[chain]]:
            problems.append(f"chain {chain}: clocked by {clocks[chain]}, not {CHAIN_CLOCKS[chain]}")
        if len(members) > args.max_length:
            problems.append(f"chain {chain}: {len(members)} flops, over {args.max_length}")
        if members and re.search(r"stage1_q", members[-1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
        if flow_report is not None:
            listed = flow_report.get(chain)
            traced = (CHAIN_CLOCKS[chain], len(members), members[0] if members else "", members[-1] if members else "")
            if listed != traced:
                problems.append(f"chain {chain}: traced {traced[1]} flops {traced[2]} .. {traced[3]}, "
                                f"the stitcher listed {listed}")

    # simulation
    files = work / "files.f"
    sources = cell_files + [str(model) for model in MACRO_MODELS] + [
        str(Path(args.netlist).resolve()), str(BENCH)]
    files.write_text("\n".join(sources) + "\n")
    plusargs = []
    for chain, (members, inversions) in chains.items():
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={inversions % 2}"]
    plusargs += args.plusarg
    log = work / "simulation.log"
    status = run_simulation(args.simulator, files, plusargs, log, args.timeout)
    if status is None:
        problems.append(f"simulation timed out after {args.timeout} s")
        results = {}
    else:
        results, judged = judge(log, {chain: len(members) for chain, (members, _) in chains.items()})
        problems += judged
        if status != 0:
            problems.append(f"simulator exit {status} (log {log})")

    # report
    print(f"{'chain':>5}  {'clock':<9}  {'length':>6}  {'invert':>6}  {'measured':>8}  {'errors':>6}  result")
    for chain, (members, inversions) in chains.items():
        length, measured, errors, outcome = results.get(chain, (len(members), -1, -1, "none"))
        print(f"{chain:>5}  {clocks[chain]:<9}  {len(members):>6}  {inversions % 2:>6}  {measured:>8}  {errors:>6}  "
              f"{outcome}")
    for problem in problems:
        print(f"scan flush: {problem}")
    print("SCAN FLUSH FAIL" if problems else "SCAN FLUSH PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", required=True, help="simulator command; -f FILES and plusargs are added")
    parser.add_argument("--flow-report", help="the stitcher's chain list, compared with the trace")
    parser.add_argument("--max-length", type=int, default=1200, help="the specification's longest chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--plusarg", action="append", default=[], help="extra bench plusarg, for the check's own test")
    args = parser.parse_args()
    try:
        return check(args)
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"scan flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
