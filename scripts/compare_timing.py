#!/usr/bin/env python3
"""Compare two figure files of scripts/port_timing.tcl and fail where a slack differs by more than the tolerance."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: unreadable line: {line}")
            kind, check, name, value = fields
            figures[(kind, check, name)] = value
    if not figures:
        raise SystemExit(f"{path}: no figures")
    return figures


def beyond(delta, arguments, below=None):
    """True where the difference lies outside the band: below ps under the reference, or the tolerance either way."""
    if delta is None:
        return True
    if delta > (arguments.optimism_ps if arguments.optimism_ps is not None else arguments.tolerance_ps):
        return True
    return delta < -(below if below is not None else arguments.tolerance_ps)


def difference(reference, candidate):
    """The slack difference in ps, 0 where both are unconstrained, None where only one is."""
    if reference == "none" and candidate == "none":
        return 0.0
    if "none" in (reference, candidate):
        return None
    return float(candidate) - float(reference)


def periods(figures):
    return {name: float(value) for (kind, _, name), value in figures.items() if kind == "period"}


def port_band(key, reference, candidate, clock_periods, arguments):
    """The clocks of a port's worst path and the band below the reference that they allow, from the candidate's
    clock figures where it has them."""
    clocks = candidate.get(("clock",) + key[1:]) or reference.get(("clock",) + key[1:])
    if not clocks or clocks == "none":
        return None, None
    names = clocks.split(",")
    if any(name not in clock_periods for name in names):
        return clocks, None
    return clocks, arguments.pessimism_pct / 100 * min(clock_periods[name] for name in names)


def judge_ports(kind, keys, reference, candidate, arguments, label, unclocked, clock_periods):
    """Every port against the band of its own clock. Returns the ports outside it, as 'check name'."""
    refused = []

    def refuse(key, text):
        if len(refused) < 10:
            print(f"{label}{kind} {key[1]} {key[2]}: {text}")
        refused.append(f"{key[1]} {key[2]}")

    extremes = {}
    for key in keys:
        group = key[2].split(":")[0]
        if group in unclocked:
            # The candidate must leave the port untimed. The reference may keep a bound of its own, without a hold check.
            if candidate[key] != "none":
                refuse(key, f"{candidate[key]} in the {arguments.second}, where it must have no timing")
            elif key[1] == "hold" and reference[key] != "none":
                refuse(key, f"{reference[key]} in the {arguments.first}, where it must have no hold check")
            elif reference[key] != "none" and float(reference[key]) < 0:
                refuse(key, f"the {arguments.first}'s own bound misses by {reference[key]}")
            continue
        delta = difference(reference[key], candidate[key])
        if delta is None:
            refuse(key, f"{reference[key]} against {candidate[key]}")
            continue
        if reference[key] == "none":
            continue
        clocks, below = port_band(key, reference, candidate, clock_periods, arguments)
        if below is None:
            refuse(key, f"no period for the clocks {clocks}, so no band")
            continue
        if beyond(delta, arguments, below):
            refuse(key, f"{reference[key]} against {candidate[key]}, {delta:+.3f} ps, "
                        f"outside {-below:+.1f} to {arguments.optimism_ps:+g} ps ({clocks})")
        lowest, highest, count, _ = extremes.get((clocks, key[1]), ((0.0, None), (0.0, None), 0, below))
        if lowest[1] is None or delta < lowest[0]:
            lowest = (delta, key[2])
        if highest[1] is None or delta > highest[0]:
            highest = (delta, key[2])
        extremes[(clocks, key[1])] = (lowest, highest, count + 1, below)

    print(f"{label}{'clocks':17} {'check':6} {'ports':>5} {'band (ps)':>12}  {'lowest':35} highest")
    for (clocks, check), (lowest, highest, count, below) in sorted(extremes.items()):
        band = f"{-below:+.1f}/{arguments.optimism_ps:+g}"
        print(f"{label}{clocks:17} {check:6} {count:5} {band:>12}  {lowest[0]:+8.3f} {lowest[1]:26} "
              f"{highest[0]:+8.3f} {highest[1]}")
    for group in sorted(unclocked):
        ports = [key for key in keys if key[2].split(":")[0] == group]
        timed = sum(candidate[key] != "none" for key in ports)
        bounds = [float(reference[key]) for key in ports if reference[key] != "none"]
        text = f", the {arguments.first}'s own bound met by {min(bounds):.3f} ps at least" if bounds else ""
        print(f"{label}{group}: {len(ports)} slacks, {timed} timed in the {arguments.second}{text}")
    print(f"{label}{len(keys)} {kind} slacks, {len(refused)} outside their bands")
    return refused


def pending_ports(path, key):
    """The ports that the pending list's row of this key names, as 'CHECK PORT' pairs."""
    ports = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == key:
                ports |= {f"{check} {port}" for check, port in zip(words[1:], words[2:]) if check in ("setup", "hold")}
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    band = parser.add_mutually_exclusive_group(required=True)
    band.add_argument("--tolerance-ps", type=float, help="largest difference either way")
    band.add_argument("--pessimism-pct", type=float,
                      help="largest difference where the candidate's slack is lower, in percent of the period of each "
                           "port's clock; ports are then judged one by one")
    parser.add_argument("--optimism-ps", type=float, help="largest difference where the candidate's slack is higher")
    parser.add_argument("--periods", help="figures whose clock periods set the bands; default the reference's")
    parser.add_argument("--uncompared", default="", help="groups shown but not compared, comma separated")
    parser.add_argument("--unclocked", default="",
                        help="groups of ports that the candidate must leave untimed, comma separated")
    parser.add_argument("--refusals", help="file to list every port outside its band in, one a line")
    parser.add_argument("--pending", help="the pending list, whose row of --pending-key may name ports as 'CHECK PORT'")
    parser.add_argument("--pending-key", default="timing_model_ports", help="the key of that row")
    parser.add_argument("--shown", default="", help="kinds of figure summed up but not judged, comma separated")
    parser.add_argument("--kinds", default="worst,group,port,endpoint", help="kinds of figure compared")
    parser.add_argument("--label", default="")
    parser.add_argument("--names", default="reference,candidate", help="column names of the two files")
    arguments = parser.parse_args()

    reference = read_figures(arguments.reference)
    candidate = read_figures(arguments.candidate)
    kinds = arguments.kinds.split(",")
    first, second = arguments.names.split(",")
    arguments.first, arguments.second = first, second
    if arguments.pessimism_pct is not None and arguments.optimism_ps is None:
        parser.error("--pessimism-pct needs --optimism-ps")
    label = arguments.label + ": " if arguments.label else ""
    uncompared = set(filter(None, arguments.uncompared.split(",")))
    unclocked = set(filter(None, arguments.unclocked.split(",")))
    shown = set(filter(None, arguments.shown.split(",")))
    if arguments.pessimism_pct is not None and set(kinds) - shown - {"port"}:
        parser.error("with --pessimism-pct only ports are judged; give the other kinds with --shown")
    clock_periods = periods(read_figures(arguments.periods) if arguments.periods else reference)
    if arguments.pessimism_pct is not None:
        bound = f"{arguments.pessimism_pct:g}% of the period below and {arguments.optimism_ps:g} ps above"
    elif arguments.optimism_ps is not None:
        bound = f"{arguments.tolerance_ps:g} ps below and {arguments.optimism_ps:g} ps above"
    else:
        bound = f"{arguments.tolerance_ps:g} ps"
    failures = 0
    header = f"{label}{'check':6} {'group':10} {first:>12} {second:>12} {'difference':>11}"

    for kind in kinds:
        keys = sorted(key for key in reference if key[0] == kind)
        missing = sorted(key for key in candidate if key[0] == kind and key not in reference)
        missing += [key for key in keys if key not in candidate]
        if not keys:
            print(f"{label}no {kind} figures in {arguments.reference}")
            failures += 1
        for key in missing:
            print(f"{label}{kind} {key[1]} {key[2]} is in one file only")
            failures += 1
        keys = [key for key in keys if key in candidate]

        if kind == "port" and arguments.pessimism_pct is not None and kind not in shown:
            refused = judge_ports(kind, keys, reference, candidate, arguments, label, unclocked, clock_periods)
            if arguments.refusals:
                with open(arguments.refusals, "w") as handle:
                    handle.write("".join(line + "\n" for line in refused))
            listed = pending_ports(arguments.pending, arguments.pending_key) if arguments.pending else ()
            for port in refused:
                if port in listed:
                    print(f"{label}LISTED: {port} is outside its band, as {arguments.pending_key} states")
            failures += len([port for port in refused if port not in listed])
            continue

        if kind in ("port", "endpoint"):
            keys = [key for key in keys if key[2].split(":")[0] not in uncompared]
            lowest = (0.0, None)
            highest = (0.0, None)
            over = 0
            for key in keys:
                delta = difference(reference[key], candidate[key])
                if beyond(delta, arguments):
                    over += 1
                    if over <= 10 and kind not in shown:
                        print(f"{label}{kind} {key[1]} {key[2]}: {reference[key]} against {candidate[key]}")
                if delta is not None and delta < lowest[0]:
                    lowest = (delta, key)
                if delta is not None and delta > highest[0]:
                    highest = (delta, key)
            extremes = ", ".join(f"{word} {value:+.3f} ps at {where[1]} {where[2]}"
                                 for word, (value, where) in (("lowest", lowest), ("highest", highest)) if where)
            summary = f"{label}{len(keys)} {kind} slacks, {extremes or 'all equal'}, {over} beyond {bound}"
            if kind in shown:
                print(summary + " (shown, not judged)")
            else:
                print(summary)
                failures += over
            continue

        if header:
            print(header)
            header = None
        keys.sort(key=lambda key: (key[2], key[1] != "setup"))
        for key in keys:
            delta = difference(reference[key], candidate[key])
            status = ""
            if key[2] in uncompared:
                status = "  not compared"
            elif kind in shown:
                status = ""
            elif beyond(delta, arguments):
                status = "  FAIL"
                failures += 1
            text = "-" if delta is None else f"{delta:+.3f}"
            print(f"{label}{key[1]:6} {key[2]:10} {reference[key]:>12} {candidate[key]:>12} {text:>11}{status}")

    if failures:
        print(f"{label}{failures} figures differ by more than {bound}")
        return 1
    print(f"{label}every figure compared is within {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
