#!/usr/bin/env python3
"""Read the SPEF views back and hold their corners to each other."""

import argparse
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
# Capacitance may follow the scale within this share, resistance must match
SCALE_TOLERANCE = 0.001


def totals(path):
    """Design name, nets, total capacitance (pF) and resistance (ohm) of a SPEF"""
    design = None
    capacitance_unit = resistance_unit = None
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    in_resistances = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                capacitance += float(fields[2])
                in_resistances = False
            elif line.startswith("*RES"):
                in_resistances = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_resistances = False
            elif in_resistances and line.strip():
                resistance += float(line.split()[3])
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                capacitance_unit = float(value) * UNITS[unit.upper()] / 1e-12
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                resistance_unit = float(value) * UNITS[unit.upper()]
    if design is None or capacitance_unit is None or resistance_unit is None or nets == 0:
        raise ValueError(f"{path}: no design name, units or nets")
    return design, nets, capacitance * capacitance_unit, resistance * resistance_unit


def pairs(values, what):
    result = {}
    for value in values:
        corner, separator, rest = value.partition("=")
        if not separator:
            sys.exit(f"views spef: {what} '{value}' is not CORNER=VALUE")
        result[corner] = rest
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=PATH of each view")
    parser.add_argument("--scale", nargs="+", required=True, help="CORNER=FACTOR on capacitance")
    parser.add_argument("--design", required=True)
    parser.add_argument("--compare", nargs="*", default=[], help="CORNER=PATH of another extraction, reported only")
    args = parser.parse_args()

    spefs = pairs(args.spef, "SPEF")
    scales = {corner: float(value) for corner, value in pairs(args.scale, "scale").items()}
    if set(spefs) != set(scales):
        sys.exit("views spef: the corners of --spef and --scale differ")
    nominal = [corner for corner, scale in scales.items() if scale == 1.0]
    if len(nominal) != 1:
        sys.exit("views spef: exactly one corner must have the scale 1.0")
    nominal = nominal[0]

    try:
        read = {corner: totals(path) for corner, path in spefs.items()}
        compared = {corner: totals(path) for corner, path in pairs(args.compare, "comparison").items()}
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spef: {error}")
        return 1

    failures = []
    _, base_nets, base_capacitance, base_resistance = read[nominal]
    for corner, (design, nets, capacitance, resistance) in sorted(read.items()):
        if design != args.design:
            failures.append(f"{corner}: design {design}, not {args.design}")
        if nets != base_nets:
            failures.append(f"{corner}: {nets} nets, {base_nets} at {nominal}")
        ratio = capacitance / base_capacitance
        if abs(ratio - scales[corner]) > SCALE_TOLERANCE:
            failures.append(f"{corner}: capacitance {ratio:.4f} times {nominal}'s, not {scales[corner]}")
        if abs(resistance / base_resistance - 1.0) > SCALE_TOLERANCE:
            failures.append(f"{corner}: resistance {resistance / base_resistance:.4f} times {nominal}'s")
        print(f"spef {corner}: {nets} nets, {capacitance:.1f} pF, {resistance / 1e3:.1f} kohm, "
              f"capacitance {ratio:.4f} of {nominal}")
        if corner in compared:
            _, other_nets, other_capacitance, other_resistance = compared[corner]
            print(f"spef {corner} against the other extraction: {other_nets} nets, capacitance "
                  f"{100 * (capacitance / other_capacitance - 1):+.2f}%, resistance "
                  f"{100 * (resistance / other_resistance - 1):+.2f}%")

    for failure in failures:
        print(f"FAIL spef {failure}")
    if failures:
        return 1
    print("spef: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
