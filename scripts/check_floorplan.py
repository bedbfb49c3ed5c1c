#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of kemenche_gdm."""

import argparse
import glob
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CHAIN_COUNT = 20
UTILIZATION_TOLERANCE = 1.0
OWN_KEYS = ("floorplan_utilization",)
ASPECT_TOLERANCE = 0.05


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+([A-Z_0-9]+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(folder):
    """Size and pin directions of every cell and macro in the platform's LEFs."""
    masters = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        text = open(path).read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            masters["site " + match.group(1)] = (float(size.group(1)), float(size.group(2)), {})
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        elif entry.strip():
            raise ValueError(f"component {name} is not placed")

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        if not (layer and place):
            raise ValueError(f"pin {name} has no placed shape")
        pins[name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))
        nets[name] = (connections, layers)
    return die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self, listed=()):
        self.failures = []
        self.listed = set(listed)
        self.misses = []

    def expect(self, condition, message, key=None):
        """A failed expectation whose key stands on the pending list is a listed miss; a listed one that holds fails."""
        if key in self.listed:
            self.listed.discard(key)
            if condition:
                self.failures.append(f"{key} is on the pending list but holds, so its row must go")
            else:
                self.misses.append(f"{key}: {message}")
            return condition
        if not condition:
            self.failures.append(message)
        return condition


def read_pending(path, keys):
    """Rows of the pending list whose key is one of this check's own."""
    listed = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#") and words[0] in keys:
            listed.append(words[0])
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True, help="the floorplan stage's outline.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--no-chains", action="store_true", help="the DEF is from before the scan stitch")
    parser.add_argument("--pending", help="the pending list, whose rows may name this check's own items")
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef_dir)
    die, rows, components, pins, nets = read_def(args.def_file)
    outline = dict(line.split() for line in open(args.outline) if line.strip())
    check = Check(read_pending(args.pending, OWN_KEYS) if args.pending else ())

    # outline
    if not rows:
        raise ValueError("no ROW statements")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[2] + masters["site " + row[0]][1] for row in rows))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    macros = {name: value for name, value in components.items() if value[0].startswith("fake")}
    macro_area = sum(masters[value[0]][0] * masters[value[0]][1] for value in macros.values())
    utilization = 100.0 * (float(outline["cell_area_um2"]) + macro_area) / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} point of {target}%",
                 "floorplan_utilization")
    aspect = core_height / core_width
    check.expect(abs(aspect - float(settings["CORE_ASPECT_RATIO"])) <= ASPECT_TOLERANCE and core_width > core_height,
                 f"core {core_width:.2f} x {core_height:.2f} um is not 3:2 with the long side east-west")

    # macros
    halo = float(settings["MACRO_PLACE_HALO"])
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height, _ = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        check.expect(core[0] <= x and core[1] <= y and x + width <= core[2] + 1e-6 and y + height <= core[3] + 1e-6,
                     f"{name} lies outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]),
                         f"{first} overlaps {second}")
    for name, (master, x, y, _) in components.items():
        if master.startswith("fake") or master not in masters:
            continue
        width, height, _ = masters[master]
        for macro, box in boxes.items():
            if x < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < x + width and \
                    y < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < y + height:
                check.expect(False, f"{unescape(name)} lies within the {halo} um halo of {unescape(macro)}")

    def by_master(master):
        return sorted((name for name in macros if macros[name][0] == master),
                      key=lambda name: [int(part) if part.isdigit() else part
                                        for part in re.split(r"(\d+)", unescape(name))])

    fifos = by_master("fakeregfile_64x64")
    banks = by_master("fakeram_256x128")
    lists = by_master("fakeram7_256x32")
    check.expect((len(fifos), len(banks), len(lists)) == (4, 8, 2),
                 f"macro counts {len(fifos)}, {len(banks)}, {len(lists)} are not 4, 8 and 2")
    for lane, name in enumerate(fifos):
        check.expect(ORIENTATIONS[macros[name][3]] == "MY", f"lane FIFO {unescape(name)} is not mirrored to face east")
        check.expect(boxes[name][0] - core[0] <= halo, f"lane FIFO {unescape(name)} is not in the west column")
        if lane:
            check.expect(boxes[name][1] < boxes[fifos[lane - 1]][1], f"lane FIFO {unescape(name)} is not south of lane {lane - 1}")
    row_llx = min(boxes[name][0] for name in banks) if banks else core[2]
    column_width = row_llx - core[0]
    for index, name in enumerate(sorted(banks, key=lambda name: boxes[name][0])):
        wanted = "R180" if index % 2 == 0 else "MX"
        check.expect(ORIENTATIONS[macros[name][3]] == wanted, f"bank {unescape(name)} is {ORIENTATIONS[macros[name][3]]}, not {wanted}")
        check.expect(core[3] - boxes[name][3] <= float(settings["NORTH_CORRIDOR"]) + 1e-6,
                     f"bank {unescape(name)} is not in the north row")
    east_pair_llx = sorted(boxes[name][0] for name in banks)[-2] if len(banks) >= 2 else core[2]
    bank_lly = min(boxes[name][1] for name in banks) if banks else core[3]
    for name in lists:
        check.expect(ORIENTATIONS[macros[name][3]] == "R0", f"{unescape(name)} does not face west")
        check.expect(boxes[name][1] - core[1] <= halo and boxes[name][0] >= east_pair_llx - halo,
                     f"{unescape(name)} is not at the east end of the south band")
        check.expect(boxes[name][3] <= bank_lly - halo, f"{unescape(name)} reaches into the bank row")

    # pins
    def side(name):
        layer, x, y = pins[name]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else -1

    groups = {
        "west": r"^(rx_data\d|rx_clk\d|rx_rst_n\d)(\[|$)|^scan_(in|out)\[[0-3]\]$",
        "north": r"^pt_in_",
        "south": r"^(pt_out_|ring_|core_clk$|core_rst_n$|test_mode$|scan_en$)|^scan_(in|out)\[([4-9]|1\d)\]$",
        "east": r"^pkt_",
    }
    for name in pins:
        wanted = [edge for edge, pattern in groups.items() if re.search(pattern, name)]
        if check.expect(len(wanted) == 1, f"port {name} belongs to no pin group"):
            check.expect(side(name) == wanted[0], f"port {name} is on the {side(name)} edge, not the {wanted[0]}")
    for name in pins:
        if name.startswith("pt_in_"):
            twin = name.replace("pt_in_", "pt_out_")
            check.expect(twin in pins and abs(pins[twin][1] - pins[name][1]) < 1e-6, f"{twin} is not under {name}")
    for lane in range(4):
        band = [pins[name][2] for name in pins if re.match(rf"^rx_data{lane}\[", name)]
        top = core[3] - lane * (core[3] - core[1]) / 4
        if check.expect(band, f"lane {lane} has no rx_data{lane} pins"):
            check.expect(min(band) >= top - (core[3] - core[1]) / 4 - 1e-6 and max(band) <= top + 1e-6,
                         f"lane {lane} pins leave their quarter of the west edge")
    places = {}
    for name, (layer, x, y) in pins.items():
        places.setdefault((layer, round(x, 3), round(y, 3)), []).append(name)
    for (layer, x, y), names in sorted(places.items()):
        check.expect(len(names) == 1, f"{len(names)} pins share {layer} at ({x}, {y}): {', '.join(sorted(names)[:4])}")
    centre = (die[0] + die[2]) / 2
    check.expect("core_clk" in pins and abs(pins["core_clk"][1] - centre) <= 0.1 * (die[2] - die[0]),
                 "core_clk is not at the south centre")

    # routing layers
    check.expect((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ("M2", "M7"),
                 "the settings do not route signals on M2 to M7")
    allowed = {f"M{level}" for level in range(2, 8)}
    for name, (layer, _, _) in pins.items():
        check.expect(layer in allowed, f"port {name} is on {layer}")
    for name, (_, layers) in nets.items():
        check.expect(layers <= allowed, f"net {unescape(name)} is routed on {sorted(layers - allowed)}")

    # scan chains
    if not args.no_chains:
        pin_net = {}
        for net, (connections, _) in nets.items():
            for component, pin in connections:
                pin_net[(component, pin)] = net

        def clock_of(component):
            net = pin_net.get((component, "CLK"))
            for _ in range(64):
                if net is None:
                    return None
                connections = nets[net][0]
                ports = [pin for component_name, pin in connections if component_name == "PIN"]
                if ports:
                    return ports[0]
                drivers = [(name, pin) for name, pin in connections if name != "PIN" and
                           masters[components[name][0]][2].get(pin) == "OUTPUT"]
                if len(drivers) != 1:
                    return None
                driver = drivers[0][0]
                net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
            return None

        chain_clocks = {chain: f"rx_clk{chain}" for chain in range(4)}
        chain_clocks[4] = "ring_clk"
        chain_clocks.update({chain: "core_clk" for chain in range(5, CHAIN_COUNT)})
        max_length = int(settings["SCAN_MAX_CHAIN_LENGTH"])
        def loads(net):
            """Pins that a net reaches directly or through buffers and inverters, which repair may put in."""
            found, queue, seen = [], [net], set()
            while queue:
                current = queue.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for name, pin in nets[current][0]:
                    if name != "PIN" and components[name][0].startswith(("BUF", "HB", "INV")) and pin == "A":
                        queue.append(pin_net.get((name, "Y")))
                    else:
                        found.append((name, pin))
            return found

        for chain in range(CHAIN_COUNT):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            members = []
            while net is not None and len(members) <= max_length + 1:
                following = [name for name, pin in loads(net) if pin == "SI"]
                if len(following) != 1:
                    break
                members.append(following[0])
                net = pin_net.get((following[0], "QN"))
            if not check.expect(members, f"chain {chain} is not stitched"):
                continue
            clocks = {clock_of(member) for member in members}
            check.expect(clocks == {chain_clocks[chain]},
                         f"chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}, not {chain_clocks[chain]}")
            check.expect(len(members) <= max_length, f"chain {chain} holds {len(members)} flops, over {max_length}")
            check.expect("stage1_q" not in members[-1], f"chain {chain} ends on a synchronizer's first stage")
            check.expect(("PIN", f"scan_out[{chain}]") in loads(net), f"chain {chain} does not reach scan_out[{chain}]")
            print(f"chain {chain:2d} {chain_clocks[chain]:9s} {len(members):5d} flops")

    print(f"core {core_width:.2f} x {core_height:.2f} um, height to width {aspect:.3f}, starting utilization {utilization:.2f}%, "
          f"west column {column_width:.1f} um, {len(macros)} macros, {len(pins)} ports")
    for miss in check.misses:
        print(f"LISTED: {miss}")
    for failure in check.failures:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"floorplan check: cannot run: {error!r}")
        sys.exit(2)
