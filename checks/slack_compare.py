#!/usr/bin/env python3
"""Setup slack of the worst endpoints by two extractions of one layout.

Each table is flow/endpoint_slacks.tcl's (endpoint, setup_ns). The first is
the reference (sign-off's parasitics); the others are compared with it over
its worst endpoints, each by its own slack at the same endpoint.
"""

import argparse
import csv
import sys


def read(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["endpoint", "setup_ns"]:
                sys.exit(f"slack compare: {path} is not a table of endpoint and setup_ns")
            return {row["endpoint"]: float(row["setup_ns"]) for row in reader}
    except (OSError, ValueError, TypeError) as error:
        sys.exit(f"slack compare: {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="label=table of sign-off's parasitics")
    parser.add_argument("others", nargs="+", help="label=table")
    parser.add_argument("--worst", type=int, default=20, help="endpoints shown")
    parser.add_argument("--bound", type=float, help="largest allowed difference at the worst endpoints, in ns")
    args = parser.parse_args()

    label, path = args.reference.split("=", 1)
    reference = read(path)
    others = [(name, read(table)) for name, table in (item.split("=", 1) for item in args.others)]
    worst = sorted(reference, key=reference.get)[:args.worst]
    if len(worst) < args.worst:
        sys.exit(f"slack compare: {path} has only {len(worst)} endpoints")
    for name, table in others:
        missing = [endpoint for endpoint in worst if endpoint not in table]
        if missing:
            sys.exit(f"slack compare: {name} lacks the endpoint {missing[0]}")
    width = max(len(endpoint) for endpoint in worst)
    print(f"{'endpoint':{width}s} {label:>10s} " + " ".join(f"{name:>10s}" for name, _ in others))
    for endpoint in worst:
        print(f"{endpoint:{width}s} {reference[endpoint]:10.3f} "
              + " ".join(f"{table[endpoint] - reference[endpoint]:+10.3f}" for _, table in others))
    failed = False
    for name, table in others:
        differences = [table[endpoint] - reference[endpoint] for endpoint in worst]
        overall = min(table.values()) - min(reference.values())
        print(f"{name}: worst slack {min(table.values()):.3f} ns against {min(reference.values()):.3f} ns "
              f"({overall:+.3f}); at the {len(worst)} worst endpoints {min(differences):+.3f} to {max(differences):+.3f} ns")
        if args.bound is not None and max(abs(d) for d in differences + [overall]) > args.bound:
            print(f"{name}: differs from {label} by more than {args.bound} ns")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
