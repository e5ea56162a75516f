#!/usr/bin/env python3
"""Hold the cell-usage report to the routed netlist that the views carry."""

import argparse
import collections
import re
import sys

ROW = re.compile(r"^(\w[\w ]*?)\s{2,}(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)(\s+\S.*)?$")
REMOVED_ROW = re.compile(r"^(\S+)\s+(\d+)$")
# A cell instance of the flat netlist: master, name, open parenthesis
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_report(path):
    masters = {}
    removed = {}
    verdict = None
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("class ") and "master" in line:
                section = "cells"
            elif line == "Removed cells":
                section = "removed"
            elif not line.strip():
                section = None if section == "removed" else section
            elif section == "cells" and ROW.match(line):
                match = ROW.match(line)
                masters[match.group(2)] = int(match.group(3))
            elif section == "removed" and REMOVED_ROW.match(line):
                match = REMOVED_ROW.match(line)
                removed[match.group(1)] = int(match.group(2))
            if line.startswith("CELL USAGE "):
                verdict = line
    return masters, removed, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist view")
    parser.add_argument("--removed", required=True, help="list of removed cells")
    args = parser.parse_args()

    masters, removed, verdict = read_report(args.report)
    if not masters:
        print(f"FAIL usage: no cell rows in {args.report}")
        return 1
    with open(args.netlist) as handle:
        text = handle.read()
    netlist = collections.Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    with open(args.removed) as handle:
        listed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    failures = []
    if not verdict or not verdict.startswith("CELL USAGE PASS"):
        failures.append(f"verdict {verdict!r}")
    for master in sorted(set(masters) | set(netlist)):
        if masters.get(master, 0) != netlist.get(master, 0):
            failures.append(f"{master}: {masters.get(master, 0)} in the report, {netlist.get(master, 0)} in the netlist")
    if set(removed) != listed:
        failures.append(f"the report lists {len(removed)} removed cells, the list has {len(listed)}")
    for master, count in sorted(removed.items()):
        if count or netlist.get(master, 0):
            failures.append(f"removed cell {master}: {count} in the report, {netlist.get(master, 0)} in the netlist")

    for failure in failures:
        print(f"FAIL usage: {failure}")
    print(f"usage: {len(masters)} masters and {sum(masters.values())} instances in the report, "
          f"{sum(netlist.values())} in the netlist, {len(removed)} removed cells listed at zero")
    if failures:
        return 1
    print("usage: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
