#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF or a gate-level netlist, against the specification's limit."""

import argparse
import re
import sys

LIMIT_PCT = 32.0

# physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = []
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            raise ValueError(f"unreadable component: {entry.strip()[:80]}")
        masters.append(match.group(2))
    return masters


def masters_from_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, where a flat netlist has one")
    masters = []
    for statement in modules[0].split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF (.def) or flat netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
        masters = masters_from_def(text) if args.layout.endswith(".def") else masters_from_netlist(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: {args.layout}: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        vt = VT_SUFFIX.search(master)
        if vt:
            counts[vt.group(1)] += 1
        elif master.startswith("fake"):
            macros += 1
        else:
            print(f"slvt_share: {master} is neither an ASAP7 cell nor a macro")
            return 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.layout} holds no standard cells")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"{'vt':<6} {'cells':>8} {'share':>7}")
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:<6} {counts[vt]:>8} {100.0 * counts[vt] / total:>6.1f}%")
    print(f"{'total':<6} {total:>8}   ({macros} macros left out)")
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.limit:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}%, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
