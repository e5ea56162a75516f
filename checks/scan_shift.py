#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced and then shifted in simulation"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, read_lef_pins, read_verilog, top_module

CHAINS = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(8)] + [("scan_tx_in", "scan_tx_out")]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_buf_")
INVERTER = re.compile(r"^sg13g2_inv_")


class Aliases:
    """Nets joined by assign statements"""

    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root


def trace(module, pins):
    """Each chain's flops from its scan input to the scan output it reaches"""
    aliases = Aliases(module.assigns)
    loads = {}
    drivers = {}
    scan_flops = set()
    outputs = {}
    for name, master, connections in module.instances:
        if master not in pins:
            raise CheckError(f"no LEF pins for {master} ({name})")
        if SCAN_FLOP.match(master):
            scan_flops.add(name)
        for pin, bits in connections.items():
            if len(bits) != 1:
                continue
            net = aliases.find(bits[0])
            direction = pins[master].get(pin)
            if direction is None:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            if direction == "INPUT":
                loads.setdefault(net, []).append((name, master, pin))
            elif direction == "OUTPUT":
                outputs[(name, pin)] = net
                drivers.setdefault(net, []).append(name)
    scan_outputs = {scan_out for _, scan_out in CHAINS}
    port_of = {}
    for direction, name, bits in module.ports:
        for bit in bits:
            if bit in scan_outputs:
                port_of.setdefault(aliases.find(bit), []).append(bit)

    # Next scan target through buffers and inverters, with its inversion
    def next_targets(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                found.append(("port", port, inverted))
            for name, master, pin in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((outputs.get((name, "X")), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((outputs.get((name, "Y")), inverted ^ 1))
        return found

    results = []
    reached = set()
    chained = set()
    for scan_in, scan_out in CHAINS:
        flops = []
        inverted = 0
        problem = None
        net = aliases.find(scan_in)
        while True:
            targets = next_targets(net)
            if len(targets) != 1:
                where = flops[-1] if flops else scan_in
                if targets:
                    problem = f"branches after {where} to {', '.join(target[1] for target in targets[:4])}"
                else:
                    problem = f"broken after {where}: reaches no scan flop and no scan output"
                break
            kind, name, flip = targets[0]
            inverted ^= flip
            if kind == "port":
                if name == scan_out:
                    reached.add(scan_out)
                if name != scan_out:
                    problem = f"ends at {name}, not {scan_out}"
                elif len(drivers.get(aliases.find(scan_out), [])) > 1:
                    problem = f"{scan_out} is driven by {', '.join(drivers[aliases.find(scan_out)][:3])}"
                break
            if name in chained:
                problem = f"reaches {name} a second time"
                break
            flops.append(name)
            chained.add(name)
            net = outputs.get((name, "Q"))
            if net is None:
                net = outputs.get((name, "Q_N"))
                inverted ^= 1
            if net is None:
                problem = f"{name} drives nothing"
                break
        results.append((scan_in, scan_out, flops, inverted, problem))
    return results, scan_flops - chained, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="scan-stitched gate-level netlist")
    parser.add_argument("--top", default="grundy_xpic")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--simulator", default=os.environ.get("SIM_FOUR_STATE", ""),
                        help="four-state simulator command with {top} and {filelist}")
    parser.add_argument("--chains", help="chain list of the layout flow: scan input, scan output, length, flops")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        modules = read_verilog(args.netlist)
        module = top_module(modules, args.top)
        hierarchical = [name for name, master, _ in module.instances if master in modules]
        if hierarchical:
            raise CheckError(f"the netlist is not flat ({hierarchical[0]} and {len(hierarchical) - 1} more)")
        chains, unchained, reached = trace(module, read_lef_pins(args.lef))
    except (CheckError, OSError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT ERROR: the netlist could not be traced")
        return 2

    print(f"{'chain':<28} {'flops':>6} {'inverted':>8}  trace")
    for scan_in, scan_out, flops, inverted, problem in chains:
        print(f"{scan_in + ' -> ' + scan_out:<28} {len(flops):>6} {inverted:>8}  {problem or 'complete'}")
    print(f"scan flops on no chain: {len(unchained)}" + (f" (such as {sorted(unchained)[0]})" if unchained else ""))

    # Lengths that the layout flow stitched, where it lists them
    listed = {}
    if args.chains:
        try:
            with open(args.chains) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 3 and fields[2].isdigit():
                        listed[(fields[0], fields[1])] = int(fields[2])
        except OSError as error:
            print(f"SCAN SHIFT ERROR: {error}")
            return 2
        missing = [scan_in for scan_in, scan_out, _, _, _ in chains if (scan_in, scan_out) not in listed]
        if missing:
            print(f"SCAN SHIFT ERROR: {args.chains} does not list {', '.join(missing)}")
            return 2
        for index, (scan_in, scan_out, flops, inverted, problem) in enumerate(chains):
            if not problem and listed[(scan_in, scan_out)] != len(flops):
                chains[index] = (scan_in, scan_out, flops, inverted,
                                 f"traced {len(flops)} flops, the flow lists {listed[(scan_in, scan_out)]}")
                print(f"{scan_in}: {chains[index][4]}")

    if not args.simulator:
        print("SCAN SHIFT ERROR: no simulator command (SIM_FOUR_STATE)")
        return 2

    # Expected lengths for the testbench; a chain that misses its scan output gets -1
    os.makedirs(args.work, exist_ok=True)
    package = os.path.join(args.work, "scan_shift_chains.sv")
    lengths = [len(flops) if scan_out in reached else -1 for _, scan_out, flops, _, _ in chains]
    inversions = [inverted for _, _, _, inverted, _ in chains]
    with open(package, "w") as handle:
        handle.write("package scan_shift_chains;\n")
        handle.write(f"  localparam int LENGTH[{len(chains)}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"  localparam bit INVERT[{len(chains)}] = '{{{', '.join(map(str, inversions))}}};\n")
        handle.write("endpackage\n")
    filelist = os.path.join(args.work, "files.f")
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    with open(filelist, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in args.models + [os.path.abspath(args.netlist), package, testbench]:
            handle.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(top="scan_shift_tb", filelist=filelist)
    log_path = os.path.join(args.work, "simulation.log")
    print(f"simulating: {command}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"SCAN SHIFT ERROR: the simulation ran past {args.timeout} s ({log_path})")
        return 2
    except OSError as error:
        print(f"SCAN SHIFT ERROR: the simulator did not start: {error}")
        return 2
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("CHAIN "):
            print(line)
    verdicts = re.findall(r"^SHIFT (PASS|FAIL).*$", text, re.M)
    if status != 0 or len(verdicts) != 1:
        print(f"SCAN SHIFT ERROR: the simulation ended with status {status} and no single verdict ({log_path})")
        return 2

    broken = [scan_in for scan_in, _, _, _, problem in chains if problem]
    # A scan flop that no chain reaches cannot be loaded or read by the tester
    if verdicts[0] == "PASS" and not broken and not unchained:
        total = sum(lengths)
        print(f"SCAN SHIFT PASS: {len(chains)} chains, {total} flops, lengths {' '.join(map(str, lengths))}")
        return 0
    print(f"SCAN SHIFT FAIL: the trace fails on {len(broken)} of {len(chains)} chains, {len(unchained)} scan flops "
          f"are on no chain, the simulation says "
          f"{re.search(r'^SHIFT .*$', text, re.M).group()}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
