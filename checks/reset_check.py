#!/usr/bin/env python3
"""Four-state reset check of the RTL and of a netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_tb.sv")


def simulate(args, name, sources):
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for define in args.define:
            handle.write(f"+define+{define}\n")
        for directory in args.include:
            handle.write(f"+incdir+{os.path.abspath(directory)}\n")
        for path in args.models + sources + [TESTBENCH]:
            handle.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(top="reset_tb", filelist=filelist)
    log_path = os.path.join(work, "simulation.log")
    print(f"{name}: {command}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return "ERROR", f"ran past {args.timeout} s ({log_path})"
    except OSError as error:
        return "ERROR", f"the simulator did not start: {error}"
    with open(log_path) as log:
        text = log.read()
    for line in re.findall(r"^UNKNOWN .*$", text, re.M):
        print(f"{name}: {line}")
    verdicts = re.findall(r"^RESET CHECK (PASS|FAIL): (.*)$", text, re.M)
    if len(verdicts) != 1:
        return "ERROR", f"status {status} and no single verdict ({log_path})"
    errors = re.findall(r"^ERROR: .*$", text, re.M)
    for line in errors[:3]:
        print(f"{name}: {line}")
    if status != 0:
        return "FAIL", f"the simulator ended with status {status} after {len(errors)} errors, " \
                       f"testbench: {verdicts[0][0]} {verdicts[0][1]}"
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources of the design")
    parser.add_argument("--include", nargs="*", default=[], help="include folders of the RTL")
    parser.add_argument("--define", action="append", default=[], metavar="NAME[=VALUE]",
                        help="a macro of the RTL, such as GRUNDY_XPIC_LANES=5")
    parser.add_argument("--netlist", nargs="*", default=[], help="gate-level netlists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--simulator", default=os.environ.get("SIM_FOUR_STATE", ""),
                        help="four-state simulator command with {top} and {filelist}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not args.simulator:
        print("RESET CHECK ERROR: no simulator command (SIM_FOUR_STATE)")
        return 2
    malformed = [define for define in args.define if not re.fullmatch(r"[A-Za-z_]\w*(=\S*)?", define)]
    if malformed:
        print(f"RESET CHECK ERROR: --define {malformed[0]} is not NAME or NAME=VALUE")
        return 2
    runs = []
    if args.rtl:
        runs.append(("rtl", args.rtl))
    for path in args.netlist:
        runs.append((os.path.splitext(os.path.basename(path))[0], [path]))
    if not runs:
        print("RESET CHECK ERROR: neither RTL nor a netlist to simulate")
        return 2
    missing = [path for _, sources in runs for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"RESET CHECK ERROR: {missing[0]} is missing")
        return 2

    results = []
    for name, sources in runs:
        verdict, detail = simulate(args, name, sources)
        print(f"{name}: {verdict} {detail}")
        results.append((name, verdict))
    summary = ", ".join(f"{name} {verdict.lower()}" for name, verdict in results)
    if any(verdict == "ERROR" for _, verdict in results):
        print(f"RESET CHECK ERROR: {summary}")
        return 2
    if any(verdict == "FAIL" for _, verdict in results):
        print(f"RESET CHECK FAIL: {summary}")
        return 1
    print(f"RESET CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
