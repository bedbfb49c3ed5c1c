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


def beyond(delta, arguments):
    if delta is None or abs(delta) > arguments.tolerance_ps:
        return True
    return arguments.optimism_ps is not None and delta > arguments.optimism_ps


def difference(reference, candidate):
    """The slack difference in ps, 0 where both are unconstrained, None where only one is."""
    if reference == "none" and candidate == "none":
        return 0.0
    if "none" in (reference, candidate):
        return None
    return float(candidate) - float(reference)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance-ps", type=float, required=True, help="largest difference either way")
    parser.add_argument("--optimism-ps", type=float, help="largest difference where the candidate's slack is higher")
    parser.add_argument("--uncompared", default="", help="groups shown but not compared, comma separated")
    parser.add_argument("--shown", default="", help="kinds of figure summed up but not judged, comma separated")
    parser.add_argument("--kinds", default="worst,group,port,endpoint", help="kinds of figure compared")
    parser.add_argument("--label", default="")
    parser.add_argument("--names", default="reference,candidate", help="column names of the two files")
    arguments = parser.parse_args()

    reference = read_figures(arguments.reference)
    candidate = read_figures(arguments.candidate)
    kinds = arguments.kinds.split(",")
    first, second = arguments.names.split(",")
    label = arguments.label + ": " if arguments.label else ""
    uncompared = set(filter(None, arguments.uncompared.split(",")))
    shown = set(filter(None, arguments.shown.split(",")))
    bound = f"{arguments.tolerance_ps:g} ps"
    if arguments.optimism_ps is not None:
        bound = f"{arguments.tolerance_ps:g} ps below and {arguments.optimism_ps:g} ps above"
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
