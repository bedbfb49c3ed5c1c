#!/usr/bin/env python3
"""Counts and locates the spare cells of a routed netlist and its DEF against the flow's spare cell settings."""

import argparse
import collections
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CHAIN_COUNT, Netlist, NetlistError, kind, read_netlist  # noqa: E402

NAME = re.compile(r"^spare_(c(\d\d)r(\d))_(\w+)$")
SETTINGS = ["SPARE_GRID", "SPARE_MIN_ROW_SHARE", "SPARE_CLUSTER_ROWS", "SPARE_GATES", "SPARE_FLOP", "SPARE_TIE",
            "SPARE_DOMAIN_FLOPS", "CORE_MARGIN", "CORE_WIDTH", "CORE_HEIGHT", "MACRO_PLACE_HALO", "ADDITIONAL_MACROS"]
UNCOUNTED = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+([A-Z_0-9]+)\s+(?:\{([^{}]*)\}|(\S+))\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split() if match.group(2) is not None else match.group(3)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return settings


def read_lef_pins(folder, masters):
    """Signal pin directions of the named cells, from the platform's LEFs."""
    pins = {}
    for path in sorted(Path(folder).glob("*.lef")):
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if match.group(1) not in masters:
                continue
            found = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", match.group(2), re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                found[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[match.group(1)] = found
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise CheckError(f"no LEF in {folder} for {', '.join(missing)}")
    return pins


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    if not rows:
        raise CheckError(f"{path}: no rows")
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                blockages.append(tuple(int(value) for value in match.groups()))
            elif not re.match(r"\s*- LAYER", entry):
                raise CheckError(f"{path}: unparsed blockage '{entry.strip()}'")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = (master, (int(place.group(2)), int(place.group(3))) if place else None)
    return units, rows, blockages, components


def lef_sizes(folder, masters):
    sizes = {}
    for path in sorted(Path(folder).glob("*.lef")):
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            if match.group(1) in masters:
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# region geometry, as the flow computes it

def tcl_round(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def regions(settings, units):
    columns, rows = (int(value) for value in settings["SPARE_GRID"])
    margin = tcl_round(float(settings["CORE_MARGIN"]) * units)
    width = tcl_round(float(settings["CORE_WIDTH"]) * units)
    height = tcl_round(float(settings["CORE_HEIGHT"]) * units)
    boxes = {}
    for column in range(columns):
        for row in range(rows):
            boxes[f"c{column:02d}r{row}"] = (
                margin + tcl_round(column * width / columns), margin + tcl_round(row * height / rows),
                margin + tcl_round((column + 1) * width / columns), margin + tcl_round((row + 1) * height / rows))
    return boxes


def free_share(box, rows, blockages, row_height):
    x0, y0, x1, y1 = box
    free = 0.0
    for row_x0, row_y, row_x1 in rows:
        overlap = min(row_y + row_height, y1) - max(row_y, y0)
        if overlap <= 0 or min(row_x1, x1) <= max(row_x0, x0):
            continue
        spans = [(max(row_x0, x0), min(row_x1, x1))]
        for bx0, by0, bx1, by1 in blockages:
            if by0 >= row_y + row_height or by1 <= row_y:
                continue
            cut = []
            for a, b in spans:
                if bx1 <= a or bx0 >= b:
                    cut.append((a, b))
                    continue
                if bx0 > a:
                    cut.append((a, bx0))
                if bx1 < b:
                    cut.append((bx1, b))
            spans = cut
        free += sum(max(0, b - a) for a, b in spans) * overlap
    return free / ((x1 - x0) * (y1 - y0))


def region_of(point, boxes):
    for label, (x0, y0, x1, y1) in boxes.items():
        if x0 <= point[0] < x1 and y0 <= point[1] < y1:
            return label
    return None


def check(args):
    problems = []
    settings = read_settings(args.settings)
    gate_mix = dict(zip(settings["SPARE_GATES"][0::2], (int(count) for count in settings["SPARE_GATES"][1::2])))
    flop_master = settings["SPARE_FLOP"]
    tie_master = settings["SPARE_TIE"]
    domain_flops = int(settings["SPARE_DOMAIN_FLOPS"])
    macros = set(settings["ADDITIONAL_MACROS"])
    spare_masters = set(gate_mix) | {flop_master, tie_master}
    pins = read_lef_pins(args.lef_dir, spare_masters)
    sizes = lef_sizes(args.lef_dir, spare_masters | macros)

    # netlist
    instances, ports = read_netlist(args.netlist)
    netlist = Netlist(instances, ports)
    connections = collections.defaultdict(list)
    for name, (master, cell_pins) in instances.items():
        for pin, nets in cell_pins.items():
            for net in nets:
                connections[net].append((name, pin))
    spares = {name: value for name, value in instances.items() if name.startswith("spare_")}
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            if line.startswith("#") or line.startswith("spare\t") or not line.strip():
                continue
            used.add(line.split("\t")[0])
        unknown = sorted(used - set(spares))
        if unknown:
            problems.append(f"spares {', '.join(unknown)} of the patch are not in the netlist")
    if not spares:
        raise CheckError(f"{args.netlist}: no spare cells")

    # expected cells by cluster
    units, rows, blockages, components = read_def(args.def_file)
    row_height = tcl_round(sizes[tie_master][1] * units)
    boxes = regions(settings, units)
    shares = {label: free_share(box, rows, blockages, row_height) for label, box in boxes.items()}
    clustered = sorted(label for label, share in shares.items() if share >= float(settings["SPARE_MIN_ROW_SHARE"]))

    # domains of the design's registers, where they stand
    register_counts = collections.Counter()
    register_places = collections.defaultdict(list)
    domain_totals = collections.Counter()
    for name, (master, _) in instances.items():
        if name.startswith("spare_") or kind(master) not in ("scan", "flop"):
            continue
        clock = netlist.clock_of(name)
        domain_totals[clock] += 1
        place = components.get(name, (None, None))[1]
        if place is None:
            raise CheckError(f"register {name} is not placed in {args.def_file}")
        register_counts[(clock, region_of(place, boxes))] += 1
        register_places[clock].append(place)
    main_domain = domain_totals.most_common(1)[0][0]

    expected = set()
    for label in clustered:
        for master, count in gate_mix.items():
            expected |= {f"spare_{label}_{master.split('_')[0].lower()}_{index}" for index in range(count)}
        expected.add(f"spare_{label}_tie")
        expected.add(f"spare_{label}_flop_{main_domain}")
    for name in sorted(expected - set(spares)):
        problems.append(f"{name} is missing from the netlist")
    for name in sorted(set(name for name in components if name.startswith("spare_")) - set(spares)):
        problems.append(f"{name} is in the DEF but not in the netlist")
    clusters = collections.defaultdict(list)
    for name in sorted(spares):
        match = NAME.match(name)
        if not match:
            problems.append(f"{name}: not a spare cell name")
            continue
        if match.group(1) not in clustered:
            problems.append(f"{name}: region {match.group(1)} has no cluster")
        clusters[match.group(1)].append(name)

    # kinds, ties and outputs
    flops_by_domain = collections.defaultdict(list)
    for label, names in sorted(clusters.items()):
        ties = [name for name in names if spares[name][0] == tie_master]
        if ties != [f"spare_{label}_tie"]:
            problems.append(f"cluster {label}: ties {ties or 'none'}")
            continue
        tie_net = spares[ties[0]][1].get([pin for pin, way in pins[tie_master].items() if way == "OUTPUT"][0], [None])[0]
        if tie_net is None:
            problems.append(f"{ties[0]}: output unconnected")
            continue
        tie_loads = set()
        for name in names:
            master, cell_pins = spares[name]
            role = NAME.match(name).group(4)
            if name in ties:
                continue
            if name in used:
                output = [pin for pin, way in pins[master].items() if way == "OUTPUT"]
                loads = [entry for pin in output for net in cell_pins.get(pin, []) for entry in connections[net]
                         if entry[0] != name]
                if not loads:
                    problems.append(f"{name}: listed as used by the patch, but its output drives nothing")
                continue
            if role.startswith("flop_"):
                if master != flop_master:
                    problems.append(f"{name}: {master}, where the mix states {flop_master}")
                    continue
                domain = role[len("flop_"):]
                flops_by_domain[domain].append(name)
            elif master not in gate_mix or not role.startswith(master.split("_")[0].lower() + "_"):
                problems.append(f"{name}: {master} is not the stated kind")
                continue
            for pin, direction in pins[master].items():
                nets = cell_pins.get(pin, [])
                if direction == "OUTPUT":
                    others = [entry for net in nets for entry in connections[net] if entry[0] != name]
                    if others or any(net in ports for net in nets):
                        problems.append(f"{name}/{pin} drives {others[0] if others else nets[0]}")
                elif pin == "CLK" and role.startswith("flop_"):
                    if not nets:
                        problems.append(f"{name}/CLK unconnected")
                        continue
                    clock = netlist.clock_of(name)
                    if clock != domain:
                        problems.append(f"{name}: clocked by {clock}, not {domain}")
                elif nets != [tie_net]:
                    problems.append(f"{name}/{pin} on {nets or 'nothing'}, not on the tie net {tie_net}")
                else:
                    tie_loads.add((name, pin))
        strangers = [entry for entry in connections[tie_net] if entry[0] not in names]
        if strangers:
            problems.append(f"tie net {tie_net} also reaches {strangers[0][0]}/{strangers[0][1]}")
        if tie_net in ports:
            problems.append(f"tie net {tie_net} is a port")

    # counts
    for label in clustered:
        found = collections.Counter(spares[name][0] for name in clusters.get(label, []))
        for master, count in gate_mix.items():
            if found[master] != count:
                problems.append(f"cluster {label}: {found[master]} {master}, where the mix states {count}")
    for domain, total in sorted(domain_totals.items()):
        flops = flops_by_domain.get(domain, [])
        wanted = len(clustered) if domain == main_domain else domain_flops
        if len(flops) != wanted:
            problems.append(f"{domain}: {len(flops)} spare flops, where the mix states {wanted}")
        # A spare flop serves the registers of its domain around it, which may stand across its region's edge.
        reach = min(box[2] - box[0] for box in boxes.values())
        reach = min(reach, min(box[3] - box[1] for box in boxes.values()))
        for name in flops:
            place = components.get(name, (None, None))[1]
            if place is None:
                problems.append(f"{name} is not placed")
                continue
            nearest = min((math.hypot(place[0] - x, place[1] - y) for x, y in register_places[domain]), default=None)
            if nearest is None or nearest > reach:
                problems.append(f"{name}: no register of {domain} within {reach / units:.2f} um")
    for domain in sorted(set(flops_by_domain) - set(domain_totals)):
        problems.append(f"spare flops of {domain}, which clocks no register")

    # scan chains
    on_chains = {}
    for chain in range(CHAIN_COUNT):
        members, _ = netlist.trace(chain)
        for member in members:
            on_chains[member] = chain
    listed = set()
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{args.chains}: unparsed line '{line}'")
        listed |= {fields[3].replace("\\", ""), fields[4].replace("\\", "")}
    for name in sorted(spares):
        if name in on_chains:
            problems.append(f"{name} is on scan chain {on_chains[name]}")
        if name in listed:
            problems.append(f"{name} is named in {args.chains}")

    # placement
    macro_boxes = []
    for name, (master, place) in components.items():
        if master in macros and place:
            width, height = (tcl_round(value * units) for value in sizes[master])
            macro_boxes.append((name, place[0], place[1], place[0] + width, place[1] + height))
    halo = float(settings["MACRO_PLACE_HALO"]) * units
    located = {}
    for label, names in sorted(clusters.items()):
        points = []
        for name in names:
            master, place = components.get(name, (None, None))
            if place is None:
                problems.append(f"{name} is not placed in {args.def_file}")
                continue
            width = tcl_round(sizes[spares[name][0]][0] * units)
            x0, y0, x1, y1 = place[0], place[1], place[0] + width, place[1] + row_height
            rx0, ry0, rx1, ry1 = boxes[label]
            if x0 < rx0 or y0 < ry0 or x1 > rx1 or y1 > ry1:
                problems.append(f"{name} at ({x0 / units:.3f}, {y0 / units:.3f}) lies outside region {label}")
            for macro, mx0, my0, mx1, my1 in macro_boxes:
                gap = max(mx0 - x1, x0 - mx1, my0 - y1, y0 - my1)
                if gap < halo:
                    problems.append(f"{name} stands {gap / units:.3f} um from {macro}, inside its halo")
            points.append((x0, y0, x1, y1))
        if points:
            located[label] = (min(p[0] for p in points), min(p[1] for p in points),
                              max(p[2] for p in points), max(p[3] for p in points))
    for label in clustered:
        if label not in clusters:
            problems.append(f"region {label} ({shares[label]:.0%} free rows) has no cluster")

    # report
    print(f"{'cluster':<8} {'x um':>8} {'y um':>8} {'w um':>5} {'h um':>5} {'rows':>5}  cells  flops")
    for label in clustered:
        names = clusters.get(label, [])
        box = located.get(label)
        if box is None:
            print(f"{label:<8} {'-':>8} {'-':>8} {'-':>5} {'-':>5} {shares[label]:>5.0%}  {len(names):>5}")
            continue
        clocks = ",".join(NAME.match(name).group(4)[len("flop_"):] for name in names if "_flop_" in name)
        print(f"{label:<8} {(box[0] + box[2]) / 2 / units:>8.2f} {(box[1] + box[3]) / 2 / units:>8.2f} "
              f"{(box[2] - box[0]) / units:>5.2f} {(box[3] - box[1]) / units:>5.2f} {shares[label]:>5.0%}  "
              f"{len(names):>5}  {clocks}")
    gates = sum(1 for master, _ in spares.values() if master in gate_mix)
    flops = sum(len(names) for names in flops_by_domain.values())
    ties = sum(1 for master, _ in spares.values() if master == tie_master)
    cells = sum(1 for master, _ in instances.values() if not master.startswith(UNCOUNTED))
    print(f"{len(clusters)} clusters in {len(clustered)} regions with rows of {len(boxes)}, "
          f"{gates} spare gates, {flops} spare flops, {ties} ties")
    print("spare flops by clock: " + ", ".join(f"{domain} {len(names)}" for domain, names in
                                                sorted(flops_by_domain.items())))
    print(f"{gates + flops} spare cells of {cells} cells without taps and fill, "
          f"{100.0 * (gates + flops) / cells:.2f}%")
    if used:
        print(f"{len(used)} spare cells used by the patch: {', '.join(sorted(used))}")
    for problem in problems:
        print(f"check spares: {problem}")
    print("SPARES FAIL" if problems else "SPARES PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--chains", required=True, help="the stitcher's chain list")
    parser.add_argument("--used", help="the patch's mapping of gates to spares, whose spares are off their ties")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, NetlistError, OSError, KeyError, IndexError, ValueError, AttributeError) as error:
        print(f"check spares: {error}")
        print("SPARES FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
