#!/usr/bin/env python3
"""Power of a routed block by group and by unit.

Reads sign-off's instance power table (power/instances.tsv of a sign-off
power run) and the flow's table of the same layout (flow/power_report.tcl),
which gives each instance's class and the internal power that a register or
clock gate draws with its data pins held still. The two timers weigh a
register's clock-pin energy differently, so the clock-pin share is scaled by
the ratio of the two readings over the registers whose data never switch.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

CLASSES = {"register", "clock_gate", "clock_tree", "logic", "macro"}
GROUPS = [
    ("clock_cells", "clock tree cells (internal)"),
    ("clock_wires", "clock nets: wires and sink pins"),
    ("clock_pins", "register and gate clock pins"),
    ("register_data", "register internal power beyond the clock pin"),
    ("register_outputs", "register output nets"),
    ("logic", "combinational logic"),
    ("macro", "SRAM macros (the kit's typical Liberty)"),
    ("leakage", "leakage"),
]


def fail(message):
    print(f"power groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [c for c in columns if c not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} lacks the columns {', '.join(missing)}")
            rows = {}
            for row in reader:
                try:
                    for column in columns[1:]:
                        if column.endswith("_w"):
                            row[column] = float(row[column])
                except (TypeError, ValueError):
                    fail(f"{path}: cannot read the line of {row.get('instance')}")
                rows[row["instance"]] = row
            return rows
    except OSError as error:
        fail(str(error))


def unit_of(name):
    match = re.match(r"(gen_lane\[\d+\]\.[^.]+|u_[^.]+)\.", name)
    if match:
        return re.sub(r"gen_lane\[\d+\]", "gen_lane[*]", match.group(1))
    return "top level (tree, repair and port cells)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--flow", required=True, help="the table of flow/power_report.tcl")
    parser.add_argument("--total", type=float, help="sign-off's power_mw, to reconcile with")
    parser.add_argument("--report", help="sign-off's report.json, whose power_mw to reconcile with")
    parser.add_argument("--csv", help="write the groups and units here")
    args = parser.parse_args()

    if args.report:
        try:
            with open(args.report) as handle:
                args.total = float(json.load(handle)["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read power_mw from {args.report}: {error}")
    signoff = read_table(args.signoff, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    flow = read_table(args.flow, ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w",
                                  "clock_internal_w"])
    powered = {name for name, row in signoff.items() if row["total_w"] > 0.0}
    if not powered:
        fail("sign-off's table has no instance with power")
    absent = sorted(powered - flow.keys())
    if absent:
        fail(f"{len(absent)} instances of sign-off's table are not in the flow's, such as {absent[0]}")
    for name in flow:
        if flow[name]["class"] not in CLASSES:
            fail(f"{name} has the unknown class {flow[name]['class']}")
        if flow[name]["cell"] != signoff.get(name, {}).get("cell", flow[name]["cell"]):
            fail(f"{name} is {flow[name]['cell']} in the flow and {signoff[name]['cell']} at sign-off")

    # Clock-pin scale: registers whose data never switch draw clock-pin power only
    idle_signoff = idle_flow = 0.0
    idle_count = 0
    for name, row in flow.items():
        if row["class"] == "register" and row["internal_w"] > 0 and \
                abs(row["internal_w"] - row["clock_internal_w"]) <= 1e-3 * row["internal_w"]:
            idle_signoff += signoff[name]["internal_w"]
            idle_flow += row["internal_w"]
            idle_count += 1
    if idle_count < 10:
        fail(f"only {idle_count} registers with still data, too few to scale the clock pins by")
    scale = idle_signoff / idle_flow

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    flow_total = 0.0
    for name, row in signoff.items():
        if name not in flow:
            continue
        kind = flow[name]["class"]
        internal, switching, leakage = row["internal_w"], row["switching_w"], row["leakage_w"]
        flow_total += flow[name]["internal_w"] + flow[name]["switching_w"] + flow[name]["leakage_w"]
        parts = defaultdict(float)
        parts["leakage"] = leakage
        if kind == "clock_tree":
            parts["clock_cells"] = internal
            parts["clock_wires"] = switching
        elif kind == "clock_gate":
            pin = min(internal, flow[name]["clock_internal_w"] * scale)
            parts["clock_pins"] = pin
            parts["clock_cells"] = internal - pin
            parts["clock_wires"] = switching
        elif kind == "register":
            pin = min(internal, flow[name]["clock_internal_w"] * scale)
            parts["clock_pins"] = pin
            parts["register_data"] = internal - pin
            parts["register_outputs"] = switching
        elif kind == "macro":
            parts["macro"] = internal + switching
        else:
            parts["logic"] = internal + switching
        unit = unit_of(name)
        for key, value in parts.items():
            groups[key] += value
            units[unit][key] += value

    total = sum(groups.values())
    print(f"sign-off's instance table: {total * 1e3:.3f} mW; the flow's own report: {flow_total * 1e3:.3f} mW")
    if args.total is not None:
        print(f"sign-off's power_mw: {args.total:.3f} mW; difference {total * 1e3 - args.total:+.3f} mW")
        if abs(total * 1e3 - args.total) > 0.01 * args.total:
            fail("the instance table does not add up to sign-off's figure within 1%")
    print(f"clock-pin scale, sign-off over the flow, on {idle_count} registers with still data: {scale:.3f}")
    print()
    print(f"{'group':48s} {'mW':>8s} {'share':>6s}")
    for key, label in GROUPS:
        print(f"{label:48s} {groups[key] * 1e3:8.3f} {groups[key] / total * 100:5.1f}%")
    print()
    print(f"{'unit':42s} {'mW':>8s} {'clock':>8s} {'regs':>8s} {'logic':>8s} {'macro':>8s}")
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        parts = units[unit]
        clock = parts["clock_cells"] + parts["clock_wires"] + parts["clock_pins"]
        regs = parts["register_data"] + parts["register_outputs"]
        print(f"{unit:42s} {sum(parts.values()) * 1e3:8.3f} {clock * 1e3:8.3f} {regs * 1e3:8.3f} "
              f"{parts['logic'] * 1e3:8.3f} {parts['macro'] * 1e3:8.3f}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "name", "group", "mw"])
            for key, _ in GROUPS:
                writer.writerow(["group", "all", key, f"{groups[key] * 1e3:.4f}"])
            for unit, parts in sorted(units.items()):
                for key, _ in GROUPS:
                    writer.writerow(["unit", unit, key, f"{parts[key] * 1e3:.4f}"])


if __name__ == "__main__":
    main()
