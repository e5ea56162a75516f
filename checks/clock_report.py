#!/usr/bin/env python3
"""Clock report per clock and corner: insertion delay, against a reference when given, skew, SRAM clock advance
and SRAM hold"""

import argparse
import os
import shlex
import subprocess
import sys

CORNER_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_corner.tcl")


def run_corner(args, corner, libraries, spef):
    environment = dict(os.environ)
    environment.update({
        "CHECK_DESIGN": args.design,
        "CHECK_LEF_FILES": " ".join(args.lef),
        "CLOCK_LIBERTY": " ".join(libraries),
        "CLOCK_SDC": args.sdc,
        "CLOCK_NAMES": " ".join(args.clocks),
        "CLOCK_RC_SCRIPT": args.rc_script,
        "CLOCK_SPEF": spef or "",
    })
    command = shlex.split(args.tool) + ["-no_init", "-threads", str(args.threads), "-exit", CORNER_SCRIPT]
    log_path = os.path.join(args.work, f"{corner}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                timeout=args.timeout).returncode
    with open(log_path) as log:
        results = [line.split()[1:] for line in log if line.startswith("RESULT ")]
    return status, results, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="OpenROAD-compatible command")
    parser.add_argument("--design", required=True, help="DEF or database after clock tree synthesis")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files, for a DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, the first being judged")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--rc-script", required=True, help="wire RC settings for corners without SPEF")
    parser.add_argument("--plan-advance", type=float, default=0.85, help="ns of SRAM clock advance planned")
    parser.add_argument("--insertion", action="append", default=[], metavar="CLOCK:CORNER=NS",
                        help="reference insertion delay: the mean late arrival at the flops' clock pins")
    parser.add_argument("--bound", action="append", default=[], metavar="CORNER=NS",
                        help="largest difference from the reference insertion delay at a corner")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    def by_corner(entries, option):
        table = {}
        for entry in entries:
            if "=" not in entry:
                raise SystemExit(f"clock report: --{option} {entry} is not CORNER=FILE")
            corner, path = entry.split("=", 1)
            table.setdefault(corner, []).append(path)
        return table

    def number(text, option, entry):
        try:
            return float(text)
        except ValueError:
            raise SystemExit(f"clock report: --{option} {entry} has no number")

    references = {}
    for entry in args.insertion:
        key, _, value = entry.partition("=")
        clock, _, corner = key.partition(":")
        if not (clock and corner and value):
            raise SystemExit(f"clock report: --insertion {entry} is not CLOCK:CORNER=NS")
        references[(corner, clock)] = number(value, "insertion", entry)
    bounds = {}
    for entry in args.bound:
        corner, _, value = entry.partition("=")
        if not (corner and value):
            raise SystemExit(f"clock report: --bound {entry} is not CORNER=NS")
        bounds[corner] = number(value, "bound", entry)

    libraries = by_corner(args.liberty, "liberty")
    parasitics = by_corner(args.spef, "spef")
    os.makedirs(args.work, exist_ok=True)

    failures = []
    clock_rows = []
    sram_rows = {}
    hold_rows = {}
    sources = {}
    for corner in args.corners:
        missing = [path for path in libraries.get(corner, []) if not os.path.isfile(path)]
        if not libraries.get(corner) or missing:
            failures.append(f"corner {corner} has no Liberty" + (f" ({missing[0]} missing)" if missing else ""))
            continue
        spef = parasitics.get(corner, [""])[0]
        if spef and not os.path.isfile(spef):
            failures.append(f"corner {corner}: {spef} missing")
            continue
        try:
            status, results, log_path = run_corner(args, corner, libraries[corner], spef)
        except subprocess.TimeoutExpired:
            failures.append(f"corner {corner} ran past {args.timeout} s")
            continue
        except OSError as error:
            failures.append(f"corner {corner}: the timer did not start ({error})")
            continue
        if status != 0 or ["done"] not in results:
            errors = [" ".join(result[1:]) for result in results if result[0] == "error"]
            failures.append(f"corner {corner} did not finish ({errors[0] if errors else log_path})")
            continue

        # Every section must be there, with or without a reference
        kinds = {result[0] for result in results}
        absent = [kind for kind in ("parasitics", "unclocked", "sram", "sram_hold") if kind not in kinds]
        reported = {result[1] for result in results if result[0] in ("clock", "missing_clock") and len(result) > 1}
        absent += [f"clock {name}" for name in args.clocks if name not in reported]
        if absent:
            failures.append(f"corner {corner}: no {', no '.join(absent)} in {log_path}")
        for result in results:
            kind = result[0]
            if kind == "parasitics":
                sources[corner] = " ".join(result[1:])
            elif kind == "missing_clock":
                failures.append(f"{corner}: clock {' '.join(result[1:])} is missing")
            elif kind == "clock":
                name, flops, low, average, high, early = result[1:]
                clock_rows.append((corner, name, int(flops), float(low), float(average), float(high)))
            elif kind == "sram":
                name, pin, arrival, advance = result[1:]
                sram_rows[(corner, pin.rsplit("/", 1)[0])] = (name, float(arrival), float(advance))
            elif kind == "sram_hold":
                hold_rows[(corner, result[1])] = result[2:]
            elif kind == "unclocked" and int(result[1]):
                failures.append(f"{corner}: {result[1]} registers have no clock, such as {result[2]}")

    # Tables
    print(f"{'corner':<8} {'clock':<9} {'flops':>6} {'min ns':>8} {'mean ns':>8} {'max ns':>8} {'skew ns':>8}  parasitics")
    for corner, name, flops, low, average, high in clock_rows:
        print(f"{corner:<8} {name:<9} {flops:>6} {low:>8.3f} {average:>8.3f} {high:>8.3f} {high - low:>8.3f}  "
              f"{sources.get(corner, '')}")
    print()
    print("SRAM clock pins: late arrival, and advance of the flops' mean early arrival over it")
    print(f"{'corner':<8} {'SRAM':<44} {'arrival':>8} {'advance':>8} {'hold slack':>11}  worst input")
    worst_advance = {}
    worst_hold = {}
    order = {corner: index for index, corner in enumerate(args.corners)}
    for (corner, instance), (name, arrival, advance) in sorted(sram_rows.items(),
                                                               key=lambda item: (order[item[0][0]], item[0][1])):
        hold = hold_rows.get((corner, instance), ["none"])
        slack_text = f"{float(hold[0]):>11.3f}" if hold[0] != "none" else f"{'none':>11}"
        pin = hold[1].rsplit("/", 1)[1] if len(hold) > 1 else ""
        print(f"{corner:<8} {instance:<44} {arrival:>8.3f} {advance:>8.3f} {slack_text}  {pin}")
        worst_advance[corner] = min(worst_advance.get(corner, advance), advance)
        if hold[0] != "none":
            worst_hold[corner] = min(worst_hold.get(corner, float(hold[0])), float(hold[0]))
    judged = args.corners[0]
    if judged in worst_advance:
        note = "meets" if worst_advance[judged] >= args.plan_advance else "is below"
        print(f"\nThe smallest SRAM clock advance at {judged} is {worst_advance[judged]:.3f} ns, "
              f"which {note} the planned {args.plan_advance:g} ns.")
    else:
        failures.append(f"no SRAM clock advance at {judged} to judge against the planned {args.plan_advance:g} ns")

    # Insertion delay against the reference
    insertion_notes = []
    if references:
        measured = {(corner, name): average for corner, name, _, _, average, _ in clock_rows}
        print()
        print("Insertion delay: mean late arrival at the flops' clock pins, against the reference")
        print(f"{'corner':<8} {'clock':<9} {'mean ns':>8} {'ref ns':>8} {'diff ps':>8} {'bound ps':>9}")
        for (corner, name), reference in sorted(references.items(), key=lambda item: (item[0][1], item[0][0])):
            if corner not in args.corners:
                failures.append(f"insertion reference for {name} at {corner}, a corner not reported")
                continue
            if corner not in bounds:
                failures.append(f"no --bound for corner {corner}")
                continue
            if (corner, name) not in measured:
                failures.append(f"no insertion delay of {name} measured at {corner}")
                continue
            difference = measured[(corner, name)] - reference
            print(f"{corner:<8} {name:<9} {measured[(corner, name)]:>8.3f} {reference:>8.3f} "
                  f"{difference * 1000:>+8.1f} {bounds[corner] * 1000:>9.1f}")
            if abs(difference) > bounds[corner] + 1e-9:
                failures.append(f"{name} insertion delay at {corner} is {measured[(corner, name)]:.4f} ns, "
                                f"{difference * 1000:+.1f} ps from {reference:.3f} ns, outside "
                                f"{bounds[corner] * 1000:.0f} ps")
            insertion_notes.append(f"{corner} {name} insertion {measured[(corner, name)]:.3f}")
    else:
        print("\nNo reference insertion delay was given, so the mean late arrivals above are reported and not bounded.")
        insertion_notes = [f"{corner} {name} insertion {average:.3f}" for corner, name, _, _, average, _ in clock_rows]

    print()
    for failure in failures:
        print("FAIL: " + failure)
    summary = "; ".join(
        f"{corner} skew " + ", ".join(f"{name} {high - low:.3f}" for c, name, _, low, _, high in clock_rows if c == corner)
        + (f", SRAM advance {worst_advance[corner]:.3f}" if corner in worst_advance else "")
        + (f", SRAM hold {worst_hold[corner]:.3f}" if corner in worst_hold else "")
        for corner in args.corners if any(row[0] == corner for row in clock_rows))
    if insertion_notes:
        summary += "; " + ", ".join(insertion_notes)
    if failures:
        print(f"CLOCK REPORT FAIL: {len(failures)} problem{'s' if len(failures) > 1 else ''}; {summary}")
        return 1
    print(f"CLOCK REPORT PASS: {summary} (ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
