#!/usr/bin/env python3
"""Writes the layout items that a release must keep (outline, pins, macros, spare cells, boundary buffers and upper
supply straps) as a text reference, and compares a routed DEF and its abstract with such a reference. Spare cells are
compared by cluster and region of the spare cell grid, because the flow places each cluster anew for every netlist."""

import argparse
import collections
import hashlib
import math
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

MACRO_MASTERS = ("fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x32")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(c(\d+)r(\d+))_(.+)$")
GRID_SETTINGS = ("SPARE_GRID", "CORE_MARGIN", "CORE_WIDTH", "CORE_HEIGHT")
BUFFER_PREFIX = "pin_buffer_"
STRAP_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M5", "M6", "M7")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# section, record name, field count (negative: at least that many, ending in a list of points)
SECTIONS = (("die", "die", -6), ("outline", "outline", 6), ("lef_pins", "lef_pin", 9), ("def_pins", "def_pin", 10),
            ("macros", "macro", 7), ("spares", "spare", 6), ("buffers", "buffer", 6), ("straps", "strap", -8))
NUMBER_FIELDS = {"die": range(2, 10 ** 6), "outline": range(2, 6), "lef_pin": range(5, 9), "def_pin": range(3, 9),
                 "macro": range(3, 5), "spare": range(3, 5), "buffer": range(3, 5), "strap": range(3, 10 ** 6)}


class LayoutError(Exception):
    pass


def repeated(names):
    counts = collections.Counter(names)
    return [name for name, count in counts.items() if count > 1]


def text(value):
    result = format(value.normalize(), "f")
    return "0" if result in ("-0", "0") else result


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise LayoutError(f"{where}: '{word}' is not a number") from None
    if not value.is_finite():
        raise LayoutError(f"{where}: '{word}' is not a number")
    return value


# DEF

class Lines:
    """Line iterator that keeps the number of the last line read."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        self.number += 1
        return line


def statements(source, section, count, path):
    """Yields (line, tokens) for each statement of a section up to its END line."""
    tokens = []
    first = None
    found = 0
    for line in source:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise LayoutError(f"{path}:{first}: {section} statement without its ';'")
            if found != count:
                raise LayoutError(f"{path}: {section} holds {found} statements where its header says {count}")
            return
        for word in words:
            if first is None:
                first = source.number
            if word.endswith(";") and word != ";":
                tokens.append(word[:-1])
                word = ";"
            if word == ";":
                if not tokens or tokens[0] != "-":
                    raise LayoutError(f"{path}:{first}: {section} line not read: {' '.join(tokens)[:80]}")
                found += 1
                yield first, tokens
                tokens = []
                first = None
            else:
                tokens.append(word)
    raise LayoutError(f"{path}: no END {section}")


def point(tokens, index, where, previous=None):
    """Reads '( x y )', where '*' repeats the previous point's coordinate, and returns the point and next index."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise LayoutError(f"{where}: point not read at '{' '.join(tokens[index:index + 5])}'")
    coordinates = []
    for axis, word in enumerate(tokens[index + 1:index + 3]):
        if word == "*":
            if previous is None:
                raise LayoutError(f"{where}: '*' in a first point")
            coordinates.append(previous[axis])
        else:
            try:
                coordinates.append(int(word))
            except ValueError:
                raise LayoutError(f"{where}: '{word}' is not a DEF coordinate") from None
    return tuple(coordinates), index + 4


def placement(tokens, index, where):
    """Reads 'STATUS ( x y ) ORIENT' and returns status, point, orientation and next index."""
    status = tokens[index]
    location, index = point(tokens, index + 1, where)
    if index >= len(tokens) or tokens[index] not in ORIENTS:
        raise LayoutError(f"{where}: no orientation after the {status} point")
    return status, location, tokens[index], index + 1


def read_component(tokens, where):
    if len(tokens) < 3:
        raise LayoutError(f"{where}: component line not read")
    name, master = tokens[1], tokens[2]
    status = location = orient = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise LayoutError(f"{where}: component {name}: '{tokens[index]}' not read")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            status, location, orient, index = placement(tokens, index + 1, where)
        elif keyword == "UNPLACED":
            status, index = keyword, index + 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif keyword == "HALO":
            index += 7 if tokens[index + 2:index + 3] == ["SOFT"] else 6
        else:
            raise LayoutError(f"{where}: component {name}: '+ {keyword}' not read")
    if index != len(tokens):
        raise LayoutError(f"{where}: component {name}: line ends early")
    return name, master, status, location, orient


def read_pin(tokens, where):
    """Returns the pin's name and its ports as lists of shapes with their placement."""
    if len(tokens) < 2:
        raise LayoutError(f"{where}: pin line not read")
    name = tokens[1]
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise LayoutError(f"{where}: pin {name}: '{tokens[index]}' not read")
        keyword = tokens[index + 1]
        if keyword == "PORT":
            ports.append({"shapes": [], "placement": None})
            index += 2
            continue
        if keyword in ("LAYER", "FIXED", "PLACED", "COVER") and not ports:
            ports.append({"shapes": [], "placement": None})
        if keyword == "LAYER":
            layer = tokens[index + 2]
            lower, index = point(tokens, index + 3, where)
            upper, index = point(tokens, index, where)
            ports[-1]["shapes"].append((layer, lower, upper))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if ports[-1]["placement"] is not None:
                raise LayoutError(f"{where}: pin {name}: two placements in one port")
            _, location, orient, index = placement(tokens, index + 1, where)
            ports[-1]["placement"] = (location, orient)
        elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        else:
            raise LayoutError(f"{where}: pin {name}: '+ {keyword}' not read")
    if not ports or not all(port["shapes"] for port in ports):
        raise LayoutError(f"{where}: pin {name} has a port without shapes")
    if not all(port["placement"] for port in ports):
        raise LayoutError(f"{where}: pin {name} is not placed")
    return name, ports


def read_special_net(tokens, where):
    """Returns the net's name and its routed items as (layer, width, points, vias)."""
    if len(tokens) < 2:
        raise LayoutError(f"{where}: special net line not read")
    name = tokens[1]
    items = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            index = tokens.index(")", index) + 1
        except ValueError:
            raise LayoutError(f"{where}: net {name}: connection without ')'") from None
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise LayoutError(f"{where}: net {name}: '{tokens[index]}' not read")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE", "ORIGINAL", "ESTCAP", "FIXEDBUMP"):
            index += 1
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER"):
            raise LayoutError(f"{where}: net {name}: '+ {keyword}' not read")
        while True:
            if index + 2 > len(tokens):
                raise LayoutError(f"{where}: net {name}: wiring ends early")
            layer = tokens[index]
            try:
                width = int(tokens[index + 1])
            except ValueError:
                raise LayoutError(f"{where}: net {name}: width '{tokens[index + 1]}' not read") from None
            index += 2
            while tokens[index:index + 1] == ["+"] and tokens[index + 1:index + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
                index += 3
            points = []
            vias = []
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    location, index = point(tokens, index, where, points[-1] if points else None)
                    points.append(location)
                elif tokens[index] in ("DO", "BY", "STEP") or tokens[index] in ORIENTS:
                    raise LayoutError(f"{where}: net {name}: via array or orientation '{tokens[index]}' not read")
                else:
                    vias.append(tokens[index])
                    index += 1
            if not points:
                raise LayoutError(f"{where}: net {name}: {layer} item without points")
            items.append((layer, width, points, vias))
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            break
    return name, items


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def read_def(path):
    design = units = die = None
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    with handle:
        source = Lines(handle)
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path}:{source.number}"
            if keyword == "DESIGN":
                if len(words) != 3 or words[2] != ";":
                    raise LayoutError(f"{where}: DESIGN line not read")
                design = words[1]
            elif keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                    raise LayoutError(f"{where}: UNITS line not read")
                units = int(words[3])
            elif keyword == "DIEAREA":
                if words[-1] != ";":
                    raise LayoutError(f"{where}: DIEAREA not on one line")
                die = []
                index = 1
                while index < len(words) - 1:
                    location, index = point(words, index, where)
                    die.append(location)
                if len(die) < 2:
                    raise LayoutError(f"{where}: DIEAREA has fewer than two points")
            elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS"):
                if keyword in found:
                    raise LayoutError(f"{where}: a second {keyword} section")
                if len(words) != 3 or words[2] != ";":
                    raise LayoutError(f"{where}: {keyword} header not read")
                reader = {"COMPONENTS": read_component, "PINS": read_pin, "SPECIALNETS": read_special_net}[keyword]
                found[keyword] = [reader(tokens, f"{path}:{first}")
                                  for first, tokens in statements(source, keyword, int(words[1]), path)]
    for keyword, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", die)):
        if value is None:
            raise LayoutError(f"{path}: no {keyword} line")
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if keyword not in found:
            raise LayoutError(f"{path}: no {keyword} section")
    if units <= 0:
        raise LayoutError(f"{path}: UNITS DISTANCE MICRONS {units}")
    return design, units, die, found


def def_records(path):
    design, units, die, found = read_def(path)
    scale = Decimal(units)

    def um(value):
        return text(Decimal(value) / scale)

    records = {"die": [("die", design) + tuple(um(value) for location in die for value in location)]}

    twice = repeated(name for name, _ in found["PINS"])
    if twice:
        raise LayoutError(f"{path}: pin {twice[0]} appears twice")
    pins = []
    for name, ports in found["PINS"]:
        for port in ports:
            (x, y), orient = port["placement"]
            for layer, lower, upper in port["shapes"]:
                pins.append(("def_pin", name, layer, um(lower[0]), um(lower[1]), um(upper[0]), um(upper[1]),
                             um(x), um(y), orient))
    records["def_pins"] = pins

    cells = {"macros": [], "spares": [], "buffers": []}
    for name, master, status, location, orient in found["COMPONENTS"]:
        if master in MACRO_MASTERS:
            group = "macros"
        elif name.startswith(SPARE_PREFIX):
            group = "spares"
        elif name.startswith(BUFFER_PREFIX):
            group = "buffers"
        else:
            continue
        if location is None:
            raise LayoutError(f"{path}: component {name} is not placed")
        record = (group[:-1], name, master, um(location[0]), um(location[1]), orient)
        cells[group].append(record + (status,) if group == "macros" else record)
    twice = repeated(record[1] for group in cells.values() for record in group)
    if twice:
        raise LayoutError(f"{path}: component {twice[0]} appears twice")
    records.update(cells)

    straps = []
    for name, items in found["SPECIALNETS"]:
        if name not in STRAP_NETS:
            continue
        for layer, width, points, vias in items:
            if layer not in STRAP_LAYERS or (width == 0 and len(points) == 1):
                continue
            if len(points) < 2 or vias:
                raise LayoutError(f"{path}: net {name}: {layer} wire with a via or a single point")
            straps.append(("strap", name, layer, um(width)) + tuple(um(value) for location in points
                                                                      for value in location))
    records["straps"] = straps
    records["units"] = units
    return records


# LEF

def lef_words(line):
    return line[:line.index("#")].split() if "#" in line else line.split()


def lef_statement(words, count, where):
    if len(words) != count or words[-1] != ";":
        raise LayoutError(f"{where}: '{' '.join(words)}' not read")
    return words


def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    macros = []
    index = 0
    while index < len(lines):
        words = lef_words(lines[index])
        if words[:1] != ["MACRO"]:
            index += 1
            continue
        if len(words) != 2:
            raise LayoutError(f"{path}:{index + 1}: MACRO line not read")
        macro = {"name": words[1], "size": None, "origin": ("0", "0"), "pins": []}
        macros.append(macro)
        index += 1
        while True:
            if index >= len(lines):
                raise LayoutError(f"{path}: no END {macro['name']}")
            words = lef_words(lines[index])
            where = f"{path}:{index + 1}"
            index += 1
            if not words:
                continue
            keyword = words[0]
            if words == ["END", macro["name"]]:
                break
            if keyword == "SIZE":
                lef_statement(words, 5, where)
                if words[2] != "BY":
                    raise LayoutError(f"{where}: SIZE line not read")
                macro["size"] = (text(number(words[1], where)), text(number(words[3], where)))
            elif keyword == "ORIGIN":
                lef_statement(words, 4, where)
                macro["origin"] = (text(number(words[1], where)), text(number(words[2], where)))
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "DENSITY"):
                if words[-1] != ";":
                    raise LayoutError(f"{where}: {keyword} not on one line")
            elif keyword == "OBS":
                while index < len(lines) and lef_words(lines[index]) != ["END"]:
                    index += 1
                index += 1
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "-", "shapes": []}
                macro["pins"].append(pin)
                index = read_lef_pin(path, lines, index, pin)
            else:
                raise LayoutError(f"{where}: '{' '.join(words)}' not read")
    if len(macros) != 1:
        raise LayoutError(f"{path}: {len(macros)} MACROs where one was expected")
    macro = macros[0]
    if macro["size"] is None:
        raise LayoutError(f"{path}: no SIZE")
    if not macro["pins"]:
        raise LayoutError(f"{path}: no PIN")
    twice = repeated(pin["name"] for pin in macro["pins"])
    if twice:
        raise LayoutError(f"{path}: pin {twice[0]} appears twice")
    return macro


def read_lef_pin(path, lines, index, pin):
    layer = None
    in_port = False
    while True:
        if index >= len(lines):
            raise LayoutError(f"{path}: no END {pin['name']}")
        words = lef_words(lines[index])
        where = f"{path}:{index + 1}"
        index += 1
        if not words:
            continue
        keyword = words[0]
        if in_port:
            if words == ["END"]:
                in_port = False
            elif keyword == "LAYER":
                layer = lef_statement(words, 3, where)[1]
            elif keyword == "RECT":
                lef_statement(words, 6, where)
                if layer is None:
                    raise LayoutError(f"{where}: RECT before any LAYER")
                values = [number(word, where) for word in words[1:5]]
                pin["shapes"].append((layer, text(min(values[0], values[2])), text(min(values[1], values[3])),
                                      text(max(values[0], values[2])), text(max(values[1], values[3]))))
            elif keyword == "CLASS":
                lef_statement(words, 3, where)
            else:
                raise LayoutError(f"{where}: '{' '.join(words)}' not read in a port")
        elif words == ["END", pin["name"]]:
            if not pin["shapes"]:
                raise LayoutError(f"{where}: pin {pin['name']} has no shapes")
            return index
        elif keyword == "PORT" and len(words) == 1:
            in_port = True
            layer = None
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = lef_statement(words, 3, where)[1]
        elif keyword in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                or keyword.startswith("ANTENNA"):
            if words[-1] != ";":
                raise LayoutError(f"{where}: {keyword} not on one line")
        else:
            raise LayoutError(f"{where}: '{' '.join(words)}' not read in pin {pin['name']}")


def lef_records(path):
    macro = read_lef(path)
    records = {"outline": [("outline", macro["name"]) + macro["size"] + macro["origin"]]}
    records["lef_pins"] = [("lef_pin", pin["name"], pin["direction"], pin["use"]) + shape
                           for pin in macro["pins"] for shape in pin["shapes"]]
    return records


def layout_records(def_path, lef_path):
    records = def_records(def_path)
    records.update(lef_records(lef_path))
    layout = {section: sorted(records[section], key=sort_key) for section, _, _ in SECTIONS}
    layout["units"] = records["units"]
    return layout


def sort_key(record):
    fields = NUMBER_FIELDS[record[0]]
    key = tuple(Decimal(value) if position in fields else value for position, value in enumerate(record))
    return key[2:3] + key[1:2] + key[3:] if record[0] == "strap" else key


# reference file

def write_reference(records, path, header, def_path, lef_path):
    lines = [f"# {line}" for block in header for line in block.splitlines()]
    for role, source in (("def", def_path), ("lef", lef_path)):
        digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()
        lines.append(f"# {role} {source} sha256 {digest}")
    lines.append("# coordinates and widths in microns")
    for section, _, _ in SECTIONS:
        if not records[section]:
            raise LayoutError(f"nothing found for section {section}, so no reference is written")
        lines.append(f"section {section} {len(records[section])}")
        lines.extend(" ".join(record) for record in records[section])
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines)


def read_reference(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    records = {}
    expected = list(SECTIONS)
    current = None
    left = 0
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if line.startswith("#"):
            continue
        words = line.split()
        if words[:1] == ["section"]:
            if left:
                raise LayoutError(f"{where}: section {current[0]} ends {left} records short")
            if len(words) != 3 or not words[2].isdigit():
                raise LayoutError(f"{where}: section line not read")
            if not expected:
                raise LayoutError(f"{where}: section {words[1]} after the last section")
            if words[1] != expected[0][0]:
                raise LayoutError(f"{where}: no section {expected[0][0]} before section {words[1]}")
            current = expected.pop(0)
            left = int(words[2])
            records[current[0]] = []
            continue
        if current is None or not left:
            raise LayoutError(f"{where}: line outside a section or past its count: '{line[:60]}'")
        section, kind, fields = current
        if not words or words[0] != kind:
            raise LayoutError(f"{where}: '{line[:60]}' is not a {kind} record")
        if fields < 0 and (len(words) < -fields or len(words) % 2):
            raise LayoutError(f"{where}: {kind} record with a wrong number of coordinates")
        if fields > 0 and len(words) != fields:
            raise LayoutError(f"{where}: {kind} record with {len(words)} fields where {fields} are expected")
        for position in NUMBER_FIELDS[kind]:
            if position >= len(words):
                break
            if text(number(words[position], where)) != words[position]:
                raise LayoutError(f"{where}: '{words[position]}' is not written as extract writes numbers")
        if kind in ("def_pin", "macro", "spare", "buffer"):
            orient = words[9] if kind == "def_pin" else words[5]
            if orient not in ORIENTS:
                raise LayoutError(f"{where}: orientation '{orient}' not read")
        records[section].append(tuple(words))
        left -= 1
    if left:
        raise LayoutError(f"{path}: section {current[0]} ends {left} records short")
    if expected:
        raise LayoutError(f"{path}: no section {expected[0][0]}")
    for section in ("macros", "spares", "buffers"):
        twice = repeated(record[1] for record in records[section])
        if twice:
            raise LayoutError(f"{path}: {section} {twice[0]} appears twice")
    return records


# spare cell grid

def read_settings(path):
    settings = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    for line in lines:
        match = re.match(r"\s*set\s+([A-Z_0-9]+)\s+(?:\{([^{}]*)\}|(\S+))\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split() if match.group(2) is not None else match.group(3)
    missing = [name for name in GRID_SETTINGS if name not in settings]
    if missing:
        raise LayoutError(f"{path}: no {', '.join(missing)}")
    if len(settings["SPARE_GRID"]) != 2 or not all(word.isdigit() and int(word) > 0 for word in settings["SPARE_GRID"]):
        raise LayoutError(f"{path}: SPARE_GRID {settings['SPARE_GRID']} is not two counts")
    for name in GRID_SETTINGS[1:]:
        number(settings[name], f"{path}: {name}")
    return settings


def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def spare_regions(settings, die, units):
    """Regions of the spare cell grid in DEF units, by cluster label, with the edges that the flow computes."""
    xs = [Decimal(value) for value in die[2::2]]
    ys = [Decimal(value) for value in die[3::2]]
    margin = Decimal(settings["CORE_MARGIN"])
    width = max(xs) - min(xs) - 2 * margin
    height = max(ys) - min(ys) - 2 * margin

    # The flow takes the core that the floorplan sets, the die less the core margin, so the die must give that size.
    if (width, height) != (Decimal(settings["CORE_WIDTH"]), Decimal(settings["CORE_HEIGHT"])):
        raise LayoutError(f"the die less the core margin {text(margin)} um is {text(width)} x {text(height)} um, where "
                          f"the settings give a core of {settings['CORE_WIDTH']} x {settings['CORE_HEIGHT']} um")
    x_min = int((min(xs) + margin) * units)
    y_min = int((min(ys) + margin) * units)
    columns, rows = (int(word) for word in settings["SPARE_GRID"])
    region_width = float(int(width * units)) / columns
    region_height = float(int(height * units)) / rows
    regions = {}
    for column in range(columns):
        for row in range(rows):
            regions[f"c{column:02d}r{row}"] = (
                x_min + tcl_round(column * region_width), y_min + tcl_round(row * region_height),
                x_min + tcl_round((column + 1) * region_width), y_min + tcl_round((row + 1) * region_height))
    return regions


# comparison

def points_text(values):
    return " ".join(f"({values[index]} {values[index + 1]})" for index in range(0, len(values), 2))


def move_text(old, new):
    dx = Decimal(new[0]) - Decimal(old[0])
    dy = Decimal(new[1]) - Decimal(old[1])
    return f"moved by ({text(dx)}, {text(dy)}) um to ({new[0]} {new[1]})"


def rectangle(values):
    x0, y0, x1, y1 = (Decimal(value) for value in values)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({text(x0)} {text(y0)}) ({text(x1)} {text(y1)})"


def shape_change(old, new):
    parts = []
    if old[0] != new[0]:
        parts.append(f"layer {new[0]} where the reference has {old[0]}")
    centre_old = ((old[1] + old[3]) / 2, (old[2] + old[4]) / 2)
    centre_new = ((new[1] + new[3]) / 2, (new[2] + new[4]) / 2)
    if centre_old != centre_new:
        parts.append(f"moved by ({text(centre_new[0] - centre_old[0])}, {text(centre_new[1] - centre_old[1])}) um "
                     f"to {shape_text(new)}")
    size_old = (old[3] - old[1], old[4] - old[2])
    size_new = (new[3] - new[1], new[4] - new[2])
    if size_old != size_new:
        parts.append(f"size {text(size_new[0])} x {text(size_new[1])} um where the reference has "
                     f"{text(size_old[0])} x {text(size_old[1])}")
    return parts


def shape_sets(old, new):
    missing = sorted(old - new)
    extra = sorted(new - old)
    if len(missing) == 1 and len(extra) == 1:
        return shape_change(missing[0], extra[0])
    parts = []
    for label, shapes in (("missing", missing), ("extra", extra)):
        if shapes:
            listed = ", ".join(shape_text(shape) for shape in shapes[:3])
            more = f" and {len(shapes) - 3} more" if len(shapes) > 3 else ""
            parts.append(f"{len(shapes)} shapes {label}: {listed}{more}")
    return parts


def lef_pins(records):
    pins = {}
    for _, name, direction, use, layer, *values in records:
        pin = pins.setdefault(name, {"kind": set(), "shapes": set()})
        pin["kind"].add((direction, use))
        pin["shapes"].add((layer,) + rectangle(values))
    return pins


def def_pins(records):
    pins = {}
    for _, name, layer, x0, y0, x1, y1, x, y, orient in records:
        pin = pins.setdefault(name, {"placement": set(), "shapes": set()})
        pin["placement"].add((x, y, orient))
        origin = (Decimal(x), Decimal(y))
        corners = [transform(Decimal(a), Decimal(b), orient) for a, b in ((x0, y0), (x1, y1))]
        pin["shapes"].add((layer,) + rectangle([origin[0] + corners[0][0], origin[1] + corners[0][1],
                                                 origin[0] + corners[1][0], origin[1] + corners[1][1]]))
    return pins


def placement_text(placements):
    return ", ".join(f"({x} {y}) {orient}" for x, y, orient in sorted(placements))


def compare_pins(reference, layout, label):
    lines = []
    for name in sorted(set(reference) | set(layout)):
        if name not in layout:
            lines.append(f"pin {name} ({label}): missing")
            continue
        if name not in reference:
            lines.append(f"pin {name} ({label}): not in the reference")
            continue
        old, new = reference[name], layout[name]
        parts = []
        if "kind" in old and old["kind"] != new["kind"]:
            parts.append(f"direction and use {' '.join(sorted(new['kind'])[0])} where the reference has "
                         f"{' '.join(sorted(old['kind'])[0])}")
        if old["shapes"] != new["shapes"]:
            parts.extend(shape_sets(old["shapes"], new["shapes"]))
        elif "placement" in old and old["placement"] != new["placement"]:
            parts.append(f"placed at {placement_text(new['placement'])} where the reference has "
                         f"{placement_text(old['placement'])}, with the same shapes")
        if parts:
            lines.append(f"pin {name} ({label}): " + ", ".join(parts))
    return lines


def compare_cells(reference, layout, label):
    old_cells = {record[1]: record for record in reference}
    new_cells = {record[1]: record for record in layout}
    lines = []
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in new_cells:
            lines.append(f"{label} {name}: missing")
            continue
        if name not in old_cells:
            lines.append(f"{label} {name}: not in the reference")
            continue
        old, new = old_cells[name], new_cells[name]
        parts = []
        if old[2] != new[2]:
            parts.append(f"master {new[2]} where the reference has {old[2]}")
        if old[3:5] != new[3:5]:
            parts.append(move_text(old[3:5], new[3:5]))
        if old[5] != new[5]:
            parts.append(f"orientation {new[5]} where the reference has {old[5]}")
        if old[6:] != new[6:]:
            parts.append(f"status {new[6]} where the reference has {old[6]}")
        if parts:
            lines.append(f"{label} {name}: " + ", ".join(parts))
    return lines


def spare_clusters(records, where):
    """Sorts spare cells by cluster into gates and ties by name, and flops by clock. Returns lines for cells whose
    names give no cluster."""
    clusters = collections.defaultdict(lambda: {"cells": {}, "flops": {}})
    lines = []
    for record in records:
        match = SPARE_NAME.match(record[1])
        if not match:
            lines.append(f"spare cell {record[1]}{where}: the name gives no cluster")
            continue
        cluster = clusters[match.group(1)]
        if match.group(4).startswith("flop_"):
            cluster["flops"][match.group(4)[len("flop_"):]] = record
        else:
            cluster["cells"][record[1]] = record
    return clusters, lines


def spot(records):
    return tuple(text((sum(Decimal(record[axis]) for record in records) / len(records)).quantize(Decimal("0.001")))
                 for axis in (3, 4))


def compare_spares(reference, layout, regions, units):
    """Returns the differences and the information lines of the spare cells, compared by cluster."""
    old, lines = spare_clusters(reference, " (reference)")
    new, unnamed = spare_clusters(layout, "")
    lines += unnamed
    notes = []

    # clusters
    for label in sorted(set(old) - set(new)):
        lines.append(f"spare cluster {label}: missing")
    for label in sorted(set(new) - set(old)):
        lines.append(f"spare cluster {label}: not in the reference")

    # gates and ties
    for label in sorted(set(old) & set(new)):
        old_cells, new_cells = old[label]["cells"], new[label]["cells"]
        for name in sorted(set(old_cells) | set(new_cells)):
            if name not in new_cells:
                lines.append(f"spare cell {name}: missing")
            elif name not in old_cells:
                lines.append(f"spare cell {name}: not in the reference")
            elif old_cells[name][2] != new_cells[name][2]:
                lines.append(f"spare cell {name}: master {new_cells[name][2]} where the reference has "
                             f"{old_cells[name][2]}")

        # The spot of a cluster is the mean of the gates and tie that it keeps. The flops are left out, because a
        # domain flop may join or leave a cluster with the placement.
        common = sorted(set(old_cells) & set(new_cells))
        if common:
            before = spot([old_cells[name] for name in common])
            after = spot([new_cells[name] for name in common])
            if before != after:
                notes.append(f"info: spare cluster {label} {move_text(before, after)}")

    # flops by clock
    def flops(clusters):
        found = collections.defaultdict(list)
        for label, cluster in clusters.items():
            for clock, record in cluster["flops"].items():
                found[(clock, record[2])].append(label)
        return found

    old_flops, new_flops = flops(old), flops(new)
    for clock, master in sorted(set(old_flops) | set(new_flops)):
        before = sorted(old_flops.get((clock, master), []))
        after = sorted(new_flops.get((clock, master), []))
        if len(before) != len(after):
            lines.append(f"spare flops of {clock}: {len(after)} {master} where the reference has {len(before)}")
        gone = [label for label in before if label not in after]
        came = [label for label in after if label not in before]
        for source, target in zip(gone, came):
            notes.append(f"info: spare flop of {clock} moved from cluster {source} to {target} "
                         f"(spare_{target}_flop_{clock})")

    # regions
    for label in sorted(new):
        if label not in regions:
            lines.append(f"spare cluster {label}: no such region in the spare cell grid")
            continue
        x0, y0, x1, y1 = regions[label]
        records = list(new[label]["cells"].values()) + list(new[label]["flops"].values())
        for record in sorted(records, key=lambda record: record[1]):
            x, y = (int(Decimal(value) * units) for value in record[3:5])
            if not (x0 <= x < x1 and y0 <= y < y1):
                lines.append(f"spare cell {record[1]}: at ({record[3]} {record[4]}), outside region {label} "
                             f"({points_text([text(Decimal(value) / units) for value in regions[label]])})")
    return lines, notes


def compare_straps(reference, layout):
    old = collections.Counter(reference)
    new = collections.Counter(layout)
    found = [(record, "missing") for record in (old - new).elements()]
    found += [(record, "extra") for record in (new - old).elements()]
    found.sort(key=lambda entry: sort_key(entry[0]))
    return [f"strap {record[2]} {record[1]}: {state} wire {record[3]} um wide at {points_text(record[4:])}"
            for record, state in found]


def compare(reference, layout, regions):
    lines = []
    if reference["die"] != layout["die"]:
        lines.append(f"die area: {layout['die'][0][1]} {points_text(layout['die'][0][2:])} where the reference has "
                     f"{reference['die'][0][1]} {points_text(reference['die'][0][2:])}")
    if reference["outline"] != layout["outline"]:
        old, new = reference["outline"][0], layout["outline"][0]
        lines.append(f"abstract outline: {new[1]} {new[2]} x {new[3]} um at origin ({new[4]} {new[5]}) where the "
                     f"reference has {old[1]} {old[2]} x {old[3]} um at origin ({old[4]} {old[5]})")
    lines += compare_pins(lef_pins(reference["lef_pins"]), lef_pins(layout["lef_pins"]), "abstract")
    lines += compare_pins(def_pins(reference["def_pins"]), def_pins(layout["def_pins"]), "DEF")
    lines += compare_cells(reference["macros"], layout["macros"], "macro")
    spares, notes = compare_spares(reference["spares"], layout["spares"], regions, layout["units"])
    lines += spares
    lines += compare_cells(reference["buffers"], layout["buffers"], "boundary buffer")
    lines += compare_straps(reference["straps"], layout["straps"])
    return lines, notes


def spare_labels(records):
    return {match.group(1) for match in (SPARE_NAME.match(record[1]) for record in records) if match}


def summary(records):
    pins = len({record[1] for record in records["lef_pins"]})
    def_pin_count = len({record[1] for record in records["def_pins"]})
    return (f"{pins} abstract pins, {def_pin_count} DEF pins, {len(records['macros'])} macros, "
            f"{len(records['spares'])} spare cells in {len(spare_labels(records['spares']))} clusters, "
            f"{len(records['buffers'])} boundary buffers, "
            f"{len(records['straps'])} supply straps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    extract = commands.add_parser("extract")
    extract.add_argument("--def", dest="def_path", required=True)
    extract.add_argument("--lef", required=True)
    extract.add_argument("-o", "--output", required=True)
    extract.add_argument("--header", action="append", required=True)
    check = commands.add_parser("compare")
    check.add_argument("reference")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--settings", required=True, help="the flow's settings, for the spare cell grid")
    args = parser.parse_args()

    try:
        if args.command == "extract":
            records = layout_records(args.def_path, args.lef)
            count = write_reference(records, args.output, args.header, args.def_path, args.lef)
            print(f"release layout: {args.output} written, {count} lines: {summary(records)}")
            return 0
        settings = read_settings(args.settings)
        reference = read_reference(args.reference)
        layout = layout_records(args.def_path, args.lef)
        regions = spare_regions(settings, layout["die"][0], layout["units"])
    except LayoutError as error:
        print(f"release layout: cannot {args.command}: {error}")
        return 2
    except Exception as error:
        # a crash on an unexpected input exits 2 as well, where the default exit 1 would read as differences
        print(f"release layout: cannot {args.command}: {type(error).__name__}: {error}")
        return 2

    print(f"reference: {summary(reference)}")
    print(f"layout:    {summary(layout)}")
    differences, notes = compare(reference, layout, regions)
    for line in notes + differences:
        print(line)
    if differences:
        print(f"release layout: {len(differences)} differences")
        return 1
    print(f"release layout: equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
