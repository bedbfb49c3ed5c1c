#!/usr/bin/env python3
"""Writes a copy of a netlist with one AND gate made an OR, in the cone of a named register, for the equivalence
job to refuse."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_flush  # noqa: E402

OUTPUT_PINS = {"Y", "CON", "SN", "QN", "GCLK", "H", "L"}
AND_GATE = re.compile(r"AND2x2_ASAP7_75t_(R|L|SL)")


def find_register(instances, name):
    found = [instance for instance in instances if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"{name}: {len(found)} registers of that name, where one is needed")
    return found[0]


def nearest_and_gate(instances, register):
    """Walks back from the register's D pin through the logic to the first AND2 gate, stopping at registers."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name

    pending = deque((net, 1) for net in instances[register][1]["D"])
    seen = set()
    while pending:
        net, depth = pending.popleft()
        driver = drivers.get(net)
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        master, pins = instances[driver]
        if AND_GATE.fullmatch(master):
            return driver, depth
        if scan_flush.kind(master) in ("scan", "flop", "gate"):
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                pending.extend((each, depth + 1) for each in nets)
    raise SystemExit(f"{register}: no AND2 gate in the logic before its D pin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="the register's RTL name, such as u_gfp.state_q[0]")
    args = parser.parse_args()

    instances, _ = scan_flush.read_netlist(args.netlist)
    register = find_register(instances, args.register)
    gate, depth = nearest_and_gate(instances, register)
    master = instances[gate][0]
    replacement = master.replace("AND2", "OR2")

    written = gate if re.fullmatch(r"[A-Za-z_]\w*", gate) else "\\" + gate + " "
    text = Path(args.netlist).read_text()
    text, count = re.subn(r"(?m)^(\s*)" + re.escape(master) + r"(\s+" + re.escape(written) + r")(?=\s*\()",
                          lambda match: match.group(1) + replacement + match.group(2), text)
    if count != 1:
        raise SystemExit(f"{gate}: found {count} times in the netlist, where once is needed")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.register}: {gate} ({master}), {depth} cells before the D pin of {register}, made {replacement}")


if __name__ == "__main__":
    main()
