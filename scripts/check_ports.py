#!/usr/bin/env python3
"""Hold every port net of a routed DEF to the boundary buffer rules of the floorplan."""

import argparse
import os
import re
import sys

from check_floorplan import read_lefs, read_settings

ORIENTED_SWAP = ("W", "E", "FW", "FE")


def read_routed_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise ValueError("no ROW statements")

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)) / units,
                                int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, "UNPLACED", None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S | re.M):
        name, net, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", rest)
        if not direction or not place:
            raise ValueError(f"pin {name} has no direction or place")
        pins[name] = (net, direction.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, body = match.groups()
        head = re.split(r"\+ ", body, maxsplit=1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = (connections, wire_length(body, units))
    return rows, components, pins, nets


def wire_length(body, units):
    """Length of a net's routed wires: the sum of its segments, vias and patches taken as points."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", body, re.S)
    if not routing:
        return None
    total = 0.0
    for path in re.split(r"\bNEW\b", routing.group(1)):
        points = []
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if x == "*" and previous is None or y == "*" and previous is None:
                raise ValueError("a routed path starts with '*'")
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            points.append(point)
            previous = point
        for first, second in zip(points, points[1:]):
            total += abs(first[0] - second[0]) + abs(first[1] - second[1])
    return total / units


def read_spef_loads(path):
    """Total capacitance of each net in fF."""
    names = {}
    loads = {}
    scale = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                in_map = False
                _, net, total = line.split()[:3]
                loads[names.get(net, net)] = float(total)
    if scale is None:
        raise ValueError("no *C_UNIT in the SPEF")
    return {name.replace("\\", ""): value * scale for name, value in loads.items()}


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    distance_limit = float(settings["BOUNDARY_BUFFER_DISTANCE"])
    length_limit = float(settings["PORT_NET_LENGTH"])
    load_limit = float(settings["PORT_NET_LOAD_FF"])
    clock_ports = set(re.search(r"set CLOCK_PORTS \{([^}]*)\}", open(args.settings).read()).group(1).split())
    masters = read_lefs(args.lef_dir)
    rows, components, pins, nets = read_routed_def(args.def_file)
    loads = read_spef_loads(args.spef)

    core_llx = min(row[0] for row in rows)
    core_lly = min(row[1] for row in rows)
    core_urx = max(row[2] for row in rows)
    core_ury = max(row[1] for row in rows) + masters["site asap7sc7p5t"][1]

    failures = []
    figures = []
    for port, (net, direction, pin_x, pin_y) in sorted(pins.items()):
        if port in clock_ports:
            continue
        if net not in nets:
            failures.append(f"{port}: net {net} is not in the NETS section")
            continue
        connections, length = nets[net]
        cells = [(name, pin) for name, pin in connections if name != "PIN"]
        if len(cells) != 1:
            failures.append(f"{port}: its net reaches {len(cells)} cell pins, not one buffer")
            continue
        name, pin = cells[0]
        master, status, x, y, orient = components.get(name, (None, None, None, None, None))
        wanted_pin = "A" if direction == "INPUT" else "Y"
        if master is None or not unescape(name).startswith("pin_buffer_") or not master.startswith("BUF"):
            failures.append(f"{port}: its net reaches {unescape(name)} ({master}), not a boundary buffer")
            continue
        if pin != wanted_pin:
            failures.append(f"{port}: reaches pin {pin} of {unescape(name)}, not {wanted_pin}")
        if status != "FIXED":
            failures.append(f"{port}: boundary buffer {unescape(name)} is {status}, not FIXED")
        width, height, _ = masters[master]
        if orient in ORIENTED_SWAP:
            width, height = height, width
        target_x = min(max(pin_x, core_llx), core_urx)
        target_y = min(max(pin_y, core_lly), core_ury)
        distance = abs(x + width / 2 - target_x) + abs(y + height / 2 - target_y)
        if distance > distance_limit + 1e-6:
            failures.append(f"{port}: boundary buffer {unescape(name)} stands {distance:.2f} um from its pin, "
                            f"over {distance_limit} um")
        if length is None:
            failures.append(f"{port}: its net is not routed")
            length = float("nan")
        elif length > length_limit + 1e-6:
            failures.append(f"{port}: its net is {length:.2f} um long, over {length_limit} um")
        load = loads.get(unescape(net))
        if load is None:
            failures.append(f"{port}: its net has no parasitics in the SPEF")
            load = float("nan")
        elif load > load_limit + 1e-9:
            failures.append(f"{port}: its net loads {load:.3f} fF, over {load_limit} fF")
        figures.append((port, distance, length, load))

    if not figures:
        failures.append("no port net was checked")
    for index, label, unit in ((1, "distance to the pin", "um"), (2, "wire length", "um"), (3, "load", "fF")):
        values = [figure[index] for figure in figures if figure[index] == figure[index]]
        if values:
            worst = max(figures, key=lambda figure: figure[index] if figure[index] == figure[index] else -1)
            print(f"port nets: {label} {min(values):.3f} to {max(values):.3f} {unit}, "
                  f"mean {sum(values) / len(values):.3f}, largest at {worst[0]}")
    print(f"port nets: {len(figures)} checked, {len(clock_ports)} clock ports left as tree roots")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"port check: {len(failures)} failures")
        return 1
    print("port check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"port check: cannot run: {error!r}")
        sys.exit(2)
