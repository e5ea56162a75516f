#!/usr/bin/env python3
"""Spare cells of a layout: where each one is placed, their area, the two reach rules and which are used"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_check import (CONFIG_AND2, CONFIG_REACH, ROW_REACH, SPARE_AND2, centre, config_registers,
                             describe_reach, driver_of, index_terms, microns_or_none, net_of, reach_passes, read_def,
                             read_lef, spare_cells, spare_inventory, spare_reach, spare_role)

# CORE cells that hold no logic, left out of the standard-cell area
LEFT_OUT = {"SPACER": "fill and decap", "ANTENNACELL": "antenna diodes", "WELLTAP": "tap cells"}


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def loads_of(design, masters, net, driver):
    """Input pins and output ports on a net, the driver left out."""
    loads = []
    for inst, pin in design["nets"].get(net, []):
        if (inst, pin) == driver:
            continue
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                loads.append((inst, pin))
            continue
        component = design["components"].get(inst)
        direction = masters[component["master"]]["pins"].get(pin, {}).get("direction") if component else None
        if direction in ("INPUT", "INOUT"):
            loads.append((inst, pin))
    return loads


def functional_loads(design, masters, net, driver, depth=20):
    """Loads of a spare flop's output past the buffers, the scan path left out."""
    found = []
    for inst, pin in loads_of(design, masters, net, driver):
        if inst == "PIN":
            if not pin.startswith("scan_"):
                found.append((inst, pin))
        elif re.match(r"sg13g2_buf_\d+$", design["components"][inst]["master"]) and depth > 0:
            after = net_of(design, inst, "X")
            if after:
                found.extend(functional_loads(design, masters, after, (inst, "X"), depth - 1))
        elif pin != "SCD":
            found.append((inst, pin))
    return found


def spare_use(design, masters, groups):
    """Every spare gate and flop, used or free, with the nets that touch it."""
    spares = []
    for number, names in sorted(groups.items(), key=lambda item: int(item[0])):
        ties = {}
        for name in names:
            role = spare_role(design["components"][name]["master"])
            if role in ("tie low", "tie high"):
                ties[name] = role
        for name in sorted(names):
            master = design["components"][name]["master"]
            role = spare_role(master)
            if role not in ("gate", "flop"):
                continue
            entry = {"name": name, "group": number, "master": master, "role": role, "outputs": [], "moved": []}
            for pin, data in sorted(masters[master]["pins"].items()):
                if data["use"] != "SIGNAL":
                    continue
                net = net_of(design, name, pin)
                if data["direction"] == "OUTPUT" and net is not None:
                    # Every spare flop stands in a scan chain from the start, so its
                    # chain's next scan input and scan_out port do not make it used
                    if role == "flop":
                        loads = functional_loads(design, masters, net, (name, pin))
                    else:
                        loads = loads_of(design, masters, net, (name, pin))
                    entry["outputs"].append((pin, net, loads))
                elif data["direction"] == "INPUT":
                    wanted = {"gate": "tie low", "flop": {"D": "tie low", "RESET_B": "tie high"}.get(pin)}[role]
                    if wanted is None:
                        continue
                    driver = driver_of(design, masters, net) if net else None
                    if driver is None or ties.get(driver[0]) != wanted:
                        entry["moved"].append((pin, net))
            entry["used"] = any(loads for _, _, loads in entry["outputs"])
            spares.append(entry)
    return spares


def free_groups(groups, used):
    return {number: [name for name in names if name not in used] for number, names in groups.items()}


def describe_free_reach(reach):
    """The group reach figures on free spares alone, worded as figures with no limit."""
    distance, register, group = reach["second"]
    row_distance, x, y, row_name, nearest = reach["row_worst"]
    return [f"free spares, figure: configuration register to the second-nearest group with a free gate, worst "
            f"{microns_or_none(distance)}" + (f" at {register}" if register else "") + (f" from g{group}" if group else ""),
            f"free spares, figure: row point to the nearest group with a free gate, worst {microns_or_none(row_distance)}"
            + (f" at ({x:.2f}, {y:.2f}) in {row_name}" if row_name else "") + (f" from g{nearest}" if nearest else "")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--output", help="write the report here too")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare report: {error}")
        print(f"SPARES ERROR: {args.def_file} could not be read")
        return 2
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"spare report: no LEF for {', '.join(unknown[:5])}")
        print("SPARES ERROR: cells without a LEF view")
        return 2
    index_terms(design)

    groups, stray = spare_cells(design)
    numbers = sorted(groups, key=int)
    lines = [f"Spare cells of {args.def_file}", "", "x and y give the lower-left corner of each cell as placed.", "",
             f"{'instance':<28} {'cell':<18} {'x um':>9} {'y um':>9}  {'orient':<6}  group"]
    for number in numbers:
        for name in sorted(groups[number]):
            component = design["components"][name]
            if component["place"] is None:
                lines.append(f"{name:<28} {component['master']:<18} {'unplaced':>9} {'':>9}  {'':<6}  {number}")
                continue
            _, x, y, orient = component["place"]
            lines.append(f"{name:<28} {component['master']:<18} {x:>9.3f} {y:>9.3f}  {orient:<6}  {number}")

    # Cells by type
    counts = {}
    for names in groups.values():
        for name in names:
            master = design["components"][name]["master"]
            counts[master] = counts.get(master, 0) + 1
    spare_count = sum(counts.values())
    spare_area = sum(count * cell_area(masters, master) for master, count in counts.items())
    lines += ["", f"{'cell':<18} {'count':>7} {'area um2':>10}"]
    for master in sorted(counts, key=lambda master: (-counts[master], master)):
        lines.append(f"{master:<18} {counts[master]:>7} {counts[master] * cell_area(masters, master):>10.1f}")
    lines.append(f"{'spare cells':<18} {spare_count:>7} {spare_area:>10.1f}")

    # Share of the standard-cell area
    core_area = 0.0
    core_count = 0
    left_out = {}
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] != "CORE":
            continue
        if master["subclass"] in LEFT_OUT:
            entry = left_out.setdefault((master["subclass"], component["master"]), [0, 0.0])
            entry[0] += 1
            entry[1] += cell_area(masters, component["master"])
            continue
        core_area += cell_area(masters, component["master"])
        core_count += 1
    share = 100.0 * spare_area / core_area if core_area else 0.0
    lines += ["", f"standard-cell area: {core_area:.1f} um2 in {core_count} CORE cells, spares included"]
    lines.append("left out of it:")
    for subclass, description in LEFT_OUT.items():
        found = sorted((master, entry) for (kind, master), entry in left_out.items() if kind == subclass)
        listed = ", ".join(f"{master} x{entry[0]}" for master, entry in found) or "none in the layout"
        lines.append(f"  {description} (CORE {subclass}): {listed}")
    lines.append(f"spare share: {share:.2f}% of the standard-cell area")

    # Reach
    reach = spare_reach(design, masters, groups)
    passes = reach_passes(reach)
    lines += ["", f"groups: {len(groups)}" + (f" (g{numbers[0]} to g{numbers[-1]})" if numbers else "")]
    lines.extend(describe_reach(reach))

    # Used and free
    spares = spare_use(design, masters, groups)
    used = {entry["name"] for entry in spares if entry["used"]}
    flops = sum(1 for entry in spares if entry["role"] == "flop")
    lines += ["", f"used spares: {len(used)} of {len(spares)} ({len(spares) - flops} gates, {flops} flops), "
              f"free spares: {len(spares) - len(used)}",
              "A spare is used when an output drives a load. A spare flop's scan path (through buffers to the next "
              "flop's SCD or a scan_ port) does not count."]
    if used:
        lines += ["", f"{'group':<6} {'instance':<22} {'cell':<16} {'output':<7} {'net':<28} loads"]
        for entry in spares:
            if not entry["used"]:
                continue
            for pin, net, loads in entry["outputs"]:
                if not loads:
                    continue
                listed = " ".join(f"{inst}/{other}" for inst, other in loads[:3]) + (" ..." if len(loads) > 3 else "")
                lines.append(f"g{entry['group']:<5} {entry['name']:<22} {entry['master']:<16} {pin:<7} {net:<28} "
                             f"{len(loads)}: {listed}")
    rewired = [entry for entry in spares if not entry["used"]
               and (entry["moved"] or (entry["role"] == "gate" and entry["outputs"]))]
    if rewired:
        lines += ["", "free spares with an input off its tie or an output on a net without a load:"]
        for entry in rewired:
            moved = ", ".join(f"{pin} on {net or 'no net'}" for pin, net in entry["moved"])
            outputs = ", ".join(f"{pin} on {net}" for pin, net, _ in entry["outputs"] if entry["role"] == "gate")
            lines.append(f"  {entry['name']} ({entry['master']}): " + "; ".join(part for part in (moved, outputs) if part))

    lines += ["", f"{'cell':<18} {'used':>5} {'free':>5}"]
    for master in sorted({entry["master"] for entry in spares}, key=lambda master: (-counts[master], master)):
        kind = [entry for entry in spares if entry["master"] == master]
        taken = sum(1 for entry in kind if entry["used"])
        lines.append(f"{master:<18} {taken:>5} {len(kind) - taken:>5}")
    lines.append(f"{'spares':<18} {len(used):>5} {len(spares) - len(used):>5}")

    lines += ["", f"{'group':<6} {'used':>5} {'free':>5}  used cells"]
    for number in numbers:
        members = [entry for entry in spares if entry["group"] == number]
        taken = [entry["name"].split("_", 2)[2] for entry in members if entry["used"]]
        lines.append(f"g{number:<5} {len(taken):>5} {len(members) - len(taken):>5}  {' '.join(taken) or '-'}")

    # Free AND2 by configuration register
    registers = config_registers(design, masters)
    and2 = [(name in used, centre(design["components"][name], masters)) for names in groups.values() for name in names
            if design["components"][name]["master"] == SPARE_AND2 and design["components"][name]["place"]]
    lines += ["", f"Spare AND2 within {CONFIG_REACH:g} um (x plus y, centre to centre) of each configuration register",
              "", f"{'register':<52} {'all':>4} {'free':>4}"]
    free_and2 = []
    for name, (x, y) in sorted(registers.items()):
        near = [taken for taken, (ax, ay) in and2 if abs(x - ax) + abs(y - ay) <= CONFIG_REACH]
        free_and2.append((sum(1 for taken in near if not taken), name))
        lines.append(f"{name:<52} {len(near):>4} {free_and2[-1][0]:>4}")
    fewest = min(free_and2) if free_and2 else (0, None)
    lines += ["", f"free spares, figure: fewest free spare AND2 within {CONFIG_REACH:g} um of a configuration register "
              f"{fewest[0]}" + (f" at {fewest[1]}" if fewest[1] else "") + f", over {len(registers)} registers"]

    # Reach of the free spares
    if used:
        lines.extend(describe_free_reach(spare_reach(design, masters, free_groups(groups, used))))
    else:
        lines.append("free spares, figure: every spare is free, so the reach figures above are those of the free spares")

    failures = []
    if not groups:
        failures.append("no spare cells")
    if stray:
        failures.append(f"{len(stray)} spare names without a group, such as {stray[0]}")
    for number, differences in sorted(spare_inventory(design, groups).items(), key=lambda item: int(item[0])):
        failures.append(f"group g{number} is incomplete: {', '.join(differences)}")
    if not passes["config"]:
        failures.append(f"configuration registers without two groups within {CONFIG_REACH:g} um")
    if not passes["and2"]:
        failures.append(f"configuration registers with fewer than {CONFIG_AND2} spare AND2 within {CONFIG_REACH:g} um")
    if not passes["rows"]:
        failures.append(f"row points farther than {ROW_REACH:g} um from every group")
    lines.append("")
    lines.extend("FAIL: " + failure for failure in failures)
    verdict = "SPARES FAIL" if failures else "SPARES PASS"
    lines.append(f"{verdict}: {len(groups)} groups, {spare_count} cells, {spare_area:.1f} um2, "
                 f"{share:.2f}% of the standard-cell area, {len(used)} used")

    report = "\n".join(lines) + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
