#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan chain broken, for the scan flush check to refuse."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import scan_flush  # noqa: E402


def instance_span(text, name):
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape("\\" + name) + r"\s*\(.*?\);", text, re.S)
    if match is None:
        raise SystemExit(f"instance {name} not found")
    return match.span()


def verilog_name(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|\d+'b[01]", net):
        return net
    return "\\" + net + " "


def replace_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({verilog_name(net)})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name}: pin {pin} not found once")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=["enable", "swap"], required=True,
                        help="enable: one flop's scan enable tied low; swap: two flops exchange their scan inputs")
    args = parser.parse_args()

    netlist = scan_flush.Netlist(*scan_flush.read_netlist(args.netlist))
    members, _ = netlist.trace(args.chain)
    text = Path(args.netlist).read_text()
    middle = len(members) // 2

    if args.fault == "enable":
        victim = members[middle]
        text = replace_pin(text, victim, "SE", "1'b0")
        print(f"chain {args.chain}: scan enable of {victim} (flop {middle + 1} of {len(members)}) tied low")
    else:
        first, second = members[middle], members[middle + 10]
        first_net = netlist.instances[first][1]["SI"][0]
        second_net = netlist.instances[second][1]["SI"][0]
        text = replace_pin(text, first, "SI", second_net)
        text = replace_pin(text, second, "SI", first_net)
        print(f"chain {args.chain}: scan inputs of {first} and {second} exchanged")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
