#!/usr/bin/env python3
"""Maps a functional patch onto the spare cells of a routed layout.

The patch file names the existing nets that the new logic reads, each with its function over registers and ports as
written from the RTL, and the gates to build from spares. Every named net is checked against its function by evaluating
its logic cone exhaustively in the netlist, so that a patch cannot be applied to a layout whose logic differs. The
output is the edit list of the layout stage and the mapping of gates to spares.
"""

import argparse
import glob
import math
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_logic import Cone, Library, Netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_(c\d+r\d+)_(.+?)(?:_(\d+))?$")
TIE_NET = "spare_{cluster}_low"


def components(def_path):
    """Each component's cell and location in microns, and the DEF's units."""
    placed = {}
    units = 1000
    with open(def_path) as text:
        section = False
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                found = COMPONENT.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    placed[name] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    return placed


def register_instance(netlist, name):
    """The instance of a register from its RTL name (synthesis appends the flop's type after a '$')."""
    candidates = [instance for instance in netlist.cells if instance == name or instance.startswith(name + "$")]
    if len(candidates) != 1:
        raise SystemExit(f"eco patch: register {name} matches {len(candidates)} instances")
    return candidates[0]


def register_value(netlist, library, instance):
    """The net and polarity that carry a register's state: Q as it is, QN inverted."""
    pins = netlist.pins[instance]
    if "Q" in pins:
        return pins["Q"], False
    if "QN" in pins:
        return pins["QN"], True
    raise SystemExit(f"eco patch: {instance} has no Q or QN")


def reference(netlist, text):
    """A net given as NET or as old:INSTANCE/PIN, the net on that pin in the base netlist."""
    if text.startswith("old:"):
        instance, pin = text[4:].rsplit("/", 1)
        instance = resolve_instance(netlist, instance)
        try:
            return netlist.pins[instance][pin]
        except KeyError:
            raise SystemExit(f"eco patch: {instance} has no pin {pin}")
    return text


def resolve_instance(netlist, name):
    if name in netlist.cells:
        return name
    return register_instance(netlist, name)


def check_signal(netlist, library, signal):
    """Evaluates the cone behind a signal's net and compares it with the signal's function.

    A signal with no net takes the first net of its roots' cone, in the order of the logic, that carries the
    function, so that a patch can be written before the synthesis that names the nets.
    """
    variables = {}
    for key, register in signal.get("registers", {}).items():
        instance = register_instance(netlist, register)
        net, inverted = register_value(netlist, library, instance)
        variables[key] = (net, inverted)
    for key, port in signal.get("ports", {}).items():
        variables[key] = (port, False)
    roots = [netlist.pins[register_instance(netlist, root)]["D"] for root in signal["roots"]]
    cone = Cone(netlist, library, roots + ([signal["net"]] if "net" in signal else []))
    if "net" in signal and signal["net"] not in cone.tables:
        raise SystemExit(f"eco patch: net {signal['net']} of {signal['name']} is not in the cone of {signal['roots']}")
    missing = [key for key, (net, _) in variables.items() if net not in cone.tables]
    if missing:
        raise SystemExit(f"eco patch: {signal['name']}: {missing} are not inputs of the cone")
    values = {}
    for key, (net, inverted) in variables.items():
        values[key] = ~cone.tables[net] & cone.mask if inverted else cone.tables[net]
    free = set(cone.inputs) - {net for net, _ in variables.values()}
    expected = eval(signal["function"], {}, values) & cone.mask
    if "net" not in signal:
        carriers = [net for net, _, _, _ in cone.gates if cone.tables[net] == expected]
        if not carriers:
            raise SystemExit(f"eco patch: no net in the cone of {signal['roots']} carries {signal['name']} ="
                             f" {signal['function']} (cone inputs not named in the function: {sorted(free)})")
        signal["net"] = carriers[0]
    actual = cone.tables[signal["net"]]
    if actual != expected:
        raise SystemExit(f"eco patch: net {signal['net']} does not carry {signal['name']} = {signal['function']}"
                         f" (cone inputs not named in the function: {sorted(free)})")
    return len(cone.inputs), len(cone.gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's DEF")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--mapping", required=True, help="mapping of the patch's gates to spares")
    args = parser.parse_args()

    patch = tomllib.loads(Path(args.patch).read_text())
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    library_files = [path for vt in ("RVT", "LVT", "SLVT") for path in glob.glob(str(platform / f"*_{vt}_SS_nldm_*"))]
    if not library_files:
        raise SystemExit(f"eco patch: no Liberty files in {platform}")
    library = Library(library_files)
    netlist = Netlist(args.netlist)
    netlist.index(library)
    placed = components(args.def_path)

    # existing nets that the new logic reads
    nets = {}
    for signal in patch.get("signal", []):
        if "net" in signal:
            signal["net"] = reference(netlist, signal["net"])
            if signal["net"] not in netlist.driver:
                raise SystemExit(f"eco patch: net {signal['net']} of {signal['name']} has no driver in the netlist")
        inputs, gates = check_signal(netlist, library, signal)
        nets[signal["name"]] = signal["net"]
        print(f"eco patch: {signal['name']} is net {signal['net']}, checked over {inputs} inputs and {gates} gates")

    # spares by kind, nearest first
    spares = {}
    for name, (cell, x, y) in placed.items():
        found = SPARE.match(name)
        if found and found.group(2) != "tie":
            spares.setdefault(found.group(2), []).append((name, cell, found.group(1), x, y))

    used = set()
    edits = []
    rows = []
    for index, gate in enumerate(patch["gate"]):
        target_instance, target_pin = gate["output"].rsplit("/", 1)
        target_instance = resolve_instance(netlist, target_instance)
        if target_instance not in placed:
            raise SystemExit(f"eco patch: {target_instance} is not placed in the DEF")
        _, tx, ty = placed[target_instance]
        choices = [spare for spare in spares.get(gate["kind"], []) if spare[0] not in used]
        if not choices:
            raise SystemExit(f"eco patch: no free spare of kind {gate['kind']}")
        name, cell, cluster, x, y = min(choices, key=lambda spare: math.hypot(spare[3] - tx, spare[4] - ty))
        used.add(name)
        if netlist.cells.get(name) != cell:
            raise SystemExit(f"eco patch: spare {name} is {netlist.cells.get(name)} in the netlist, {cell} in the DEF")
        tie = TIE_NET.format(cluster=cluster)
        for pin, source in gate["pins"].items():
            if netlist.pins[name].get(pin) != tie:
                raise SystemExit(f"eco patch: {name}/{pin} is not on its tie net {tie}")
            net = nets.get(source) or reference(netlist, source)
            if net not in netlist.driver and net not in netlist.loads:
                raise SystemExit(f"eco patch: {source} names no net of the netlist")
            edits.append(f"cut {name} {pin}")
            edits.append(f"join {name} {pin} {net}")
        output_pin = [pin for pin, direction in netlist_directions(library, cell).items() if direction == "output"]
        new_net = f"eco_{gate['name']}"
        edits.append(f"join {name} {output_pin[0]} {new_net}")
        edits.append(f"cut {target_instance} {target_pin}")
        edits.append(f"join {target_instance} {target_pin} {new_net}")
        distance = math.hypot(x - tx, y - ty)
        rows.append((name, cell, cluster, x, y, distance, gate["function"]))

    Path(args.edits).write_text("# generated by scripts/eco_patch.py from " + args.patch + "\n" + "\n".join(edits) + "\n")
    with open(args.mapping, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.patch}\n")
        out.write("spare\tcell\tcluster\tx_um\ty_um\tdistance_um\tfunction\n")
        for name, cell, cluster, x, y, distance, function in rows:
            out.write(f"{name}\t{cell}\t{cluster}\t{x:.3f}\t{y:.3f}\t{distance:.1f}\t{function}\n")
    for row in rows:
        print("eco patch: {} ({}, cluster {}) at {:.3f} {:.3f}, {:.1f} um from its load: {}".format(*row))


def netlist_directions(library, cell):
    return library.directions.get(cell, {})


if __name__ == "__main__":
    main()
