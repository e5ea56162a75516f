#!/usr/bin/env python3
"""Scope of a netlist ECO, from sweeps over every compare point of two netlists"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable", "clock_gating_integrated_cell")
LANE = re.compile(r"^gen_lane\[(\d+)\]\.")
STATE_PREFIX = "scope_state_"
# Flip-flops of the kit that a reset clears. A register named with reset
# value 1 on one of these holds its complement.
CLEARED_CELLS = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
RESET_VALUE = re.compile(r"\$_[A-Z]+_[PN][PN]([01])[PN]?_$")


class ScopeError(Exception):
    pass


# Netlist copies with the start-up counter held to chosen states

def counter_registers(text, flag, count):
    """Instance, cell, Q net and complement of the flag and of each count bit, LSB first"""
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+\\(" + re.escape(flag) + r"|" + re.escape(count)
                         + r"\[(\d+)\])(\$\S*)\s+\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, base, bit, suffix, pins = match.groups()
        q = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
        reset = RESET_VALUE.search(suffix)
        if not q or not reset or not CLEARED_CELLS.match(cell):
            raise ScopeError(f"cannot read the counter register {base}{suffix} ({cell})")
        key = "flag" if bit is None else int(bit)
        if key in found:
            raise ScopeError(f"two registers named {base}")
        found[key] = {"instance": base + suffix, "cell": cell, "q": q.group(1).strip(),
                      "inverted": reset.group(1) == "1", "start": match.start(5), "end": match.end(5)}
    if "flag" not in found:
        raise ScopeError(f"no register {flag}")
    bits = sorted(key for key in found if key != "flag")
    if not bits or bits != list(range(len(bits))):
        raise ScopeError(f"the bits of {count} are not 0 to N: {bits}")
    return found["flag"], [found[bit] for bit in bits]


class Gates:
    """Cells of the kit written as Verilog, with constants folded"""

    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.wires = []

    def wire(self):
        name = f"{self.prefix}{len(self.wires)}"
        self.wires.append(name)
        return name

    def cell(self, kind, **pins):
        output = self.wire()
        pin = "Y" if kind.startswith("inv") else "X"
        connections = ", ".join(f".{name}({net})" for name, net in pins.items())
        self.lines.append(f" sg13g2_{kind} {output}_cell ({connections}, .{pin}({output}));")
        return output

    def inverse(self, net):
        if net in (0, 1):
            return 1 - net
        return self.cell("inv_2", A=net)

    def both(self, a, b):
        if 0 in (a, b):
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        return self.cell("and2_1", A=a, B=b)

    def either(self, a, b):
        if 1 in (a, b):
            return 1
        if a == 0:
            return b
        if b == 0:
            return a
        return self.cell("or2_1", A=a, B=b)

    def at_most(self, bits, limit):
        result = 1
        for index, bit in enumerate(bits):
            if limit >> index & 1:
                result = self.either(self.inverse(bit), result)
            else:
                result = self.both(self.inverse(bit), result)
        return result

    def at_least(self, bits, limit):
        result = 1
        for index, bit in enumerate(bits):
            if limit >> index & 1:
                result = self.both(bit, result)
            else:
                result = self.either(bit, result)
        return result


def held_copy(path, target, flag, count, last, excluded):
    """Copy of a netlist whose start-up counter takes the states from reset alone"""
    with open(path) as handle:
        text = handle.read()
    flag_register, bit_registers = counter_registers(text, flag, count)
    # The flag and count come from new inputs. With the flag low the count is
    # 0, and with it high the count is at most last and outside excluded.
    gates = Gates(STATE_PREFIX + "n")
    running = STATE_PREFIX + "flag"
    counts = [f"{STATE_PREFIX}count_{index}" for index in range(len(bit_registers))]
    allowed = gates.at_most(counts, last)
    for low, high in excluded:
        inside = gates.both(gates.at_least(counts, low), gates.at_most(counts, high))
        allowed = gates.both(allowed, gates.inverse(inside))
    if allowed == 0:
        raise ScopeError(f"no count of {count} is left to compare")
    enable = gates.both(running, allowed)
    values = {flag_register["instance"]: running}
    for register, bit in zip(bit_registers, counts):
        values[register["instance"]] = gates.both(enable, bit)

    # Each register's Q net is driven by the held value instead, in the
    # register's own polarity
    edits = []
    for register in [flag_register] + bit_registers:
        value = values[register["instance"]]
        if register["inverted"]:
            value = gates.inverse(value)
        loose = gates.wire()
        pins = text[register["start"]:register["end"]]
        pins = re.sub(r"(\.Q\()\s*(?:\\\S+\s|[^()\s]+)\s*\)", rf"\g<1>{loose})", pins, count=1)
        edits.append((register["start"], register["end"], pins))
        if value in (0, 1):
            gates.lines.append(f" assign {register['q']} = 1'b{value};")
        else:
            gates.lines.append(f" sg13g2_buf_2 {loose}_drive (.A({value}), .X({register['q']} ));")
    for start, end, pins in sorted(edits, reverse=True):
        text = text[:start] + pins + text[end:]

    module = re.search(r"^\s*module\s+\S+\s*\(", text, re.M)
    close = text.index(");", module.end()) + 2
    inputs = [running] + counts
    declarations = "".join(f" input {name};\n" for name in inputs) + "".join(f" wire {name};\n" for name in gates.wires)
    text = (text[:module.end()] + "".join(f"{name},\n    " for name in inputs) + text[module.end():close] + "\n"
            + declarations + text[close:])
    ending = text.rindex("endmodule")
    text = text[:ending] + "\n".join(gates.lines) + "\n" + text[ending:]
    with open(target, "w") as handle:
        handle.write(text)
    return flag_register, bit_registers


def hold(args):
    os.makedirs(args.output, exist_ok=True)
    excluded = [(args.steps[0], args.steps[1])]
    for name, ranges in (("reachable", []), ("outside", excluded)):
        for side, path in (("old", args.old), ("new", args.new)):
            flag_register, bits = held_copy(path, os.path.join(args.output, f"{name}_{side}.v"), args.flag,
                                            args.count, args.last, ranges)
    print(f"scope: {args.flag} ({'complement held' if flag_register['inverted'] else 'as held'}) and "
          f"{len(bits)} bits of {args.count} held to the states from reset, counts 0 to {args.last}, "
          f"and without counts {args.steps[0]} to {args.steps[1]}")
    return 0


# Classification

def read_sequential(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body.split(")", 1)[0].strip().strip('"')
            if any(re.search(rf"\b{group}\s*[(:]", body) for group in SEQUENTIAL_GROUPS):
                cells.add(name)
    if not cells:
        raise ScopeError(f"no sequential cell in {' '.join(paths)}")
    return cells


class Graph:
    """Loads of every net of a flat netlist, and the logic between them"""

    def __init__(self, path, top, directions, sequential):
        try:
            modules = netlist.read_verilog(path)
            module = netlist.top_module(modules, top)
        except netlist.CheckError as error:
            raise ScopeError(str(error))
        self.path = path
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.sequential = set()
        unknown = set()
        for name, master, pins in module.instances:
            if master not in directions:
                unknown.add(master)
                continue
            if master in sequential or all(direction != "OUTPUT" for direction in directions[master].values()):
                self.sequential.add(name)
            outputs = []
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    # Buses are named bit by bit in the macro LEF
                    bus = {value for key, value in directions[master].items() if key.startswith(pin + "[")}
                    direction = bus.pop() if len(bus) == 1 else None
                if direction is None:
                    raise ScopeError(f"{path}: {name} ({master}) has no pin {pin}")
                for bit in bits:
                    if direction == "OUTPUT":
                        outputs.append(bit)
                    else:
                        self.loads[bit].append((name, pin))
            self.outputs[name] = outputs
        if unknown:
            raise ScopeError(f"{path}: no LEF pins for {' '.join(sorted(unknown)[:5])}")
        for left, right in module.assigns:
            self.loads[right].append(("=", left))
        self.ports = {bit for direction, _, bits in module.ports if direction == "output" for bit in bits}

    def reach(self, net):
        """Registers, macros and top outputs that a net reaches through logic alone"""
        seen = {net}
        queue = [net]
        reached = set()
        while queue:
            current = queue.pop()
            if current in self.ports:
                reached.add(current)
            for name, pin in self.loads.get(current, ()):
                if name == "=":
                    following = [pin]
                elif name in self.sequential:
                    reached.add(name)
                    continue
                else:
                    following = self.outputs[name]
                for bit in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append(bit)
        return reached


def read_points(path):
    """Verdict, points that differ, points left open and problems, from a sweep's report"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ScopeError(f"cannot read {path}: {error}")
    verdict = report.get("verdict", "")
    problems = []
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken", "cell_mismatch"):
            if points.get(key):
                problems.append(f"{points[key]} points {key.replace('_', ' ')} in the {design.get('role')} ({path})")
        for key, count in points.get("skipped", {}).items():
            if count:
                problems.append(f"{count} points skipped ({key.replace('_', ' ')}) in the {design.get('role')} ({path})")

    differing, open_points = [], []
    if verdict == "EQUIVALENT":
        return verdict, differing, open_points, problems
    lists = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(lists) != 1:
        raise ScopeError(f"{path}: verdict {verdict or 'none'} with no list of the points left "
                         f"({report.get('why', '').strip() or 'no reason given'})")
    objects = lists[0].get("objects", [])
    if lists[0].get("objects_count") != len(objects):
        raise ScopeError(f"{path}: {lists[0].get('objects_count')} points left, {len(objects)} listed")
    for entry in objects:
        word, _, point = entry.partition(" ")
        if word == "differs":
            differing.append(point)
        elif word in ("open", "undecided"):
            open_points.append(point)
        else:
            raise ScopeError(f"{path}: cannot read the point '{entry}'")
    undecided = report.get("diagnosis", {}).get("undecided", 0)
    if undecided != len(open_points):
        problems.append(f"{path} counts {undecided} undecided points and lists {len(open_points)}")
    return verdict, differing, open_points, problems


def point_kind(point):
    name = point.rpartition(":")[0] or point
    lane = LANE.match(name)
    base = re.sub(r"\$.*$", "", name)
    if lane:
        base = base.split(".u_mac_lane.", 1)[-1]
    return name, (int(lane.group(1)) if lane else None), re.sub(r"\[\d+\]$", "", base)


def parse_nets(words):
    nets = []
    for word in words:
        lane, _, net = word.partition("=")
        if not net or not lane.isdigit():
            raise ScopeError(f"a request net is given as LANE=NET, not '{word}'")
        nets.append((int(lane), net))
    return nets


def lane_name(lane):
    return "-" if lane is None else str(lane)


def report(args):
    directions = netlist.read_lef_pins(args.lef)
    sequential = read_sequential(args.liberty)
    sweeps = {name: read_points(path) for name, path in
              (("all", args.points), ("reachable", args.reachable), ("outside", args.outside))}
    graphs = [Graph(path, args.top, directions, sequential) for path in (args.old, args.new)]

    # What the redecoded nets reach, in either netlist, since the ECO may
    # leave one of them without a load
    reached = collections.defaultdict(set)
    starts = [("request", lane, net) for lane, net in parse_nets(args.request_nets)]
    starts += [("mask", None, net) for net in args.mask_nets]
    for start in starts:
        names = set().union(*(graph.reach(start[2]) for graph in graphs))
        if not names:
            raise ScopeError(f"net {start[2]} reaches nothing in either netlist")
        for name in names:
            reached[name].add(start)

    _, differing, _, _ = sweeps["all"]
    in_reach = set(sweeps["reachable"][1])
    points = []
    for point in differing:
        name, lane, kind = point_kind(point)
        sources = reached.get(name, set())
        by = ""
        if any(source == "request" and lane == source_lane for source, source_lane, _ in sources):
            by = "request"
        elif kind == "bank_mask" and any(source == "mask" for source, _, _ in sources):
            by = "mask"
        points.append({"point": point, "lane": lane, "kind": kind, "by": by, "reachable": point in in_reach,
                       "nets": sorted({net for _, _, net in sources})})
    unexpected = [entry for entry in points if not entry["by"]]
    outside = sweeps["outside"][1]
    stray = sorted((in_reach | set(outside)) - set(differing))

    lines = [f"ECO scope: {args.old} (release) against {args.new} (ECO)",
             "Each sweep pairs the registers by name and lists every compare point that differs.",
             f"Request nets: {' '.join(args.request_nets)}",
             f"Mask nets: {' '.join(args.mask_nets)}",
             f"Registers, macros and outputs that these nets reach in either netlist: {len(reached)}",
             f"Start-up counter: {args.flag} and {args.count}, counts 0 to {args.last} while it runs and 0 after",
             ""]
    lines.append(f"{'sweep':<44} {'verdict':<16} {'differ':>6} {'undecided':>9}")
    titles = {"all": "every state",
              "reachable": "counter in the states from reset",
              "outside": f"the same without steps {args.steps[0]} to {args.steps[1]}"}
    for name, (verdict, found, undecided, _) in sweeps.items():
        lines.append(f"{titles[name]:<44} {verdict:<16} {len(found):>6} {len(undecided):>9}")
    lines.append("")

    counts = collections.Counter((entry["lane"], entry["kind"], entry["by"] or "unexpected") for entry in points)
    reachable = collections.Counter((entry["lane"], entry["kind"], entry["by"] or "unexpected")
                                    for entry in points if entry["reachable"])
    lines.append(f"{'lane':<6} {'register':<28} {'differ':>6} {'from reset':>10}  reached from")
    for key, count in sorted(counts.items(), key=lambda item: (item[0][0] is None, item[0])):
        lane, kind, by = key
        lines.append(f"{lane_name(lane):<6} {kind:<28} {count:>6} {reachable[key]:>10}  {by}")
    by_lane = collections.Counter(entry["lane"] for entry in points)
    lines.append("By lane: " + (", ".join(f"{'outside the lanes' if lane is None else f'lane {lane}'} {count}"
                                          for lane, count in sorted(by_lane.items(),
                                                                    key=lambda item: (item[0] is None, item[0])))
                                or "none"))
    lines.append("")

    failures = [problem for sweep in sweeps.values() for problem in sweep[3]]
    for name, (_, _, undecided, _) in sweeps.items():
        if undecided:
            failures.append(f"{len(undecided)} points not decided with the {titles[name]}")
            lines += [f"UNDECIDED ({name}) {point}" for point in undecided]
    if not points:
        failures.append("no point differs, so the ECO's netlist does not carry the change")
    elif not in_reach:
        failures.append("no point differs in a state from reset, so the ECO changes nothing that a run sees")
    if stray:
        failures.append(f"{len(stray)} points differ with the counter held and not in every state: {' '.join(stray[:3])}")
    for entry in unexpected:
        status = "DEFECT" if entry["reachable"] else "unreachable"
        lines.append(f"{status} {entry['point']}" + (f" (reached from {', '.join(entry['nets'])})" if entry["nets"] else ""))
    defects = [entry for entry in unexpected if entry["reachable"]]
    if defects:
        failures.append(f"{len(defects)} unexpected points differ in states that the start-up counter reaches")
    if unexpected and not defects:
        lines.append(f"{len(unexpected)} unexpected points differ only in states that the start-up counter never reaches")
    for point in outside:
        lines.append(f"OUTSIDE STEPS {point}")
    if outside:
        failures.append(f"{len(outside)} points differ outside start-up steps {args.steps[0]} to {args.steps[1]}")
    if unexpected or outside:
        lines.append("")

    summary = (f"{len(points)} points differ, {len(points) - len(unexpected)} expected "
               f"({sum(1 for entry in points if entry['by'] == 'request')} from the request nets, "
               f"{sum(1 for entry in points if entry['by'] == 'mask')} from the mask nets), "
               f"{len(unexpected)} unexpected, {len(defects)} of them in reached states; "
               f"{len(outside)} differ outside steps {args.steps[0]} to {args.steps[1]}")
    lines.extend("FAIL: " + failure for failure in failures)
    lines.append(("SCOPE FAIL: " if failures else "SCOPE PASS: ") + summary)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("hold", "report"):
        command = commands.add_parser(name)
        command.add_argument("--old", required=True, help="netlist before the ECO")
        command.add_argument("--new", required=True, help="netlist after the ECO")
        command.add_argument("--flag", required=True, help="register that is high while the start-up counter runs")
        command.add_argument("--count", required=True, help="the start-up counter's register")
        command.add_argument("--last", type=int, required=True, help="its last count while it runs")
        command.add_argument("--steps", type=int, nargs=2, required=True, metavar=("FIRST", "LAST"),
                             help="start-up steps in which the ECO may change a point")
        command.add_argument("--output", required=True)
    report_command = commands.choices["report"]
    report_command.add_argument("--points", required=True, help="report of the sweep over every state")
    report_command.add_argument("--reachable", required=True, help="report of the sweep with the counter held")
    report_command.add_argument("--outside", required=True, help="the same without the ECO's steps")
    report_command.add_argument("--top", default="grundy_xpic")
    report_command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    report_command.add_argument("--liberty", nargs="+", required=True, help="libraries, for the sequential cells")
    report_command.add_argument("--request-nets", nargs="+", required=True, metavar="LANE=NET")
    report_command.add_argument("--mask-nets", nargs="+", required=True, metavar="NET")
    args = parser.parse_args()
    try:
        return hold(args) if args.command == "hold" else report(args)
    except (ScopeError, netlist.CheckError, OSError) as error:
        print(f"scope: {error}")
        print("SCOPE ERROR: no result")
        return 2


if __name__ == "__main__":
    sys.exit(main())
