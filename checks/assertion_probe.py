#!/usr/bin/env python3
"""Assertion probe: a changed copy of the RTL must give exactly the expected bench outcome

The copy has either one exact line replaced (--file, --line, --replacement) or
a unified diff applied (--patch). The expected outcome is an assertion, a bench
mismatch against the model, or a pass. Anything else is a probe failure.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

EXPECT_LINE = re.compile(r"^expect\s+(assertion|mismatch|pass)\b\s*(.*)$")
ASSERTION_FIRED = re.compile(r"%Error: (?:\S*/)?([\w.]+):(\d+): Assertion failed")
STOP = re.compile(r"%Error: \S+:\d+: Verilog \$stop")
MISMATCH_FAIL = re.compile(r"^BENCH FAIL \S+: \d+ mismatches")


class ProbeError(Exception):
    pass


def patch_header(path):
    """Expectations and changed files of a patch"""
    expected = []
    targets = []
    in_header = True
    for number, line in enumerate(open(path).read().split("\n"), 1):
        if line.startswith("--- "):
            in_header = False
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if not name.startswith("b/"):
                raise ProbeError(f"{path}:{number}: the new file is not named b/PATH")
            targets.append(name[2:])
        if in_header:
            match = EXPECT_LINE.match(line)
            if match:
                expected.append((number, match.group(1), match.group(2).strip()))
    if not targets:
        raise ProbeError(f"{path} changes no file")
    return expected, targets


def parse_expected(entries):
    """(kind, [(file, text)]) from expect lines"""
    kinds = {kind for _, kind, _ in entries}
    if len(kinds) != 1:
        raise ProbeError(f"expected outcomes must be of one kind, got {sorted(kinds) or 'none'}")
    kind = kinds.pop()
    assertions = []
    for number, _, rest in entries:
        if kind == "assertion":
            if ": " not in rest:
                raise ProbeError(f"line {number}: 'expect assertion' needs FILE: TEXT")
            name, text = rest.split(": ", 1)
            assertions.append((name.strip(), text.strip()))
        elif rest:
            raise ProbeError(f"line {number}: 'expect {kind}' takes nothing after it")
    if kind != "assertion" and len(entries) != 1:
        raise ProbeError(f"'expect {kind}' is given {len(entries)} times")
    return kind, assertions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", help="unified diff, paths a/PATH and b/PATH as design.json names them, "
                                        "expected outcome in 'expect' lines ahead of the first file")
    parser.add_argument("--file", help="RTL file to change, as design.json names it")
    parser.add_argument("--line", help="the exact text of the line to replace, stripped")
    parser.add_argument("--replacement", help="the line's new text")
    parser.add_argument("--assertion", action="append", default=[],
                        help="text of an expected assertion's property line, to find it (one-line mode)")
    parser.add_argument("--assertion-file", action="append", default=[],
                        help="the file that holds that assertion, one per --assertion")
    parser.add_argument("--expect", choices=["assertion", "mismatch", "pass"],
                        help="expected outcome in the one-line mode, assertion by default")
    parser.add_argument("--verilator", required=True, help="the bench's build command, without sources")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--plusargs", required=True, help="the bench run's arguments")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    try:
        return probe(args)
    except ProbeError as error:
        print(f"PROBE ERROR: {error}")
        return 2


def probe(args):
    files = json.load(open(args.design))["files"]

    # Change and expected outcome
    one_line = [args.file, args.line, args.replacement]
    if args.patch:
        if any(value is not None for value in one_line) or args.assertion or args.assertion_file or args.expect:
            raise ProbeError("--patch takes its change and expected outcome from the patch alone")
        expected, targets = patch_header(args.patch)
        kind, assertions = parse_expected(expected)
        for name in targets:
            if name not in files:
                raise ProbeError(f"{args.patch} changes {name}, which is not a source of {args.design}")
    else:
        if any(value is None for value in one_line):
            raise ProbeError("give --patch, or all of --file, --line and --replacement")
        if args.file not in files:
            raise ProbeError(f"{args.file} is not a source of {args.design}")
        if len(args.assertion) != len(args.assertion_file):
            raise ProbeError("give one --assertion-file for each --assertion")
        kind = args.expect or "assertion"
        assertions = list(zip(args.assertion_file, args.assertion))
    if kind == "assertion" and not assertions:
        raise ProbeError("an assertion is expected but none is named")
    if kind != "assertion" and assertions:
        raise ProbeError(f"'{kind}' is expected, so no assertion may be named")
    for name, _ in assertions:
        if name not in files:
            raise ProbeError(f"{name} is not a source of {args.design}")

    # Copy and change
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    copy = os.path.join(args.work, "src")
    sources = []
    for name in files:
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)
        sources.append(target)

    if args.patch:
        result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-p1",
                                 "-d", copy, "-i", os.path.abspath(args.patch)], capture_output=True, text=True)
        for line in (result.stdout + result.stderr).strip().split("\n"):
            print("  " + line)
        if result.returncode != 0:
            raise ProbeError(f"{args.patch} does not apply (patch status {result.returncode})")
        print(f"applied {args.patch} to {', '.join(targets)}")
    else:
        target = os.path.join(copy, args.file)
        lines = open(target).read().split("\n")
        hits = [index for index, line in enumerate(lines) if line.strip() == args.line]
        if len(hits) != 1:
            raise ProbeError(f"the line is found {len(hits)} times in {args.file}, not once")
        indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
        lines[hits[0]] = indent + args.replacement
        open(target, "w").write("\n".join(lines))
        print(f"changed {args.file} line {hits[0] + 1}: {args.line!r} -> {args.replacement!r}")

    # Expected assertions, found in the changed copy. A simulator names an
    # assertion by the line of its keyword, which may stand one line above the
    # property's text.
    accepted = set()
    for name, text in assertions:
        lines = open(os.path.join(copy, name)).read().split("\n")
        at = [index + 1 for index, line in enumerate(lines) if text in line]
        if len(at) != 1:
            raise ProbeError(f"the assertion text is found {len(at)} times in the copy of {name}, not once: {text!r}")
        accepted |= {(os.path.basename(name), at[0]), (os.path.basename(name), at[0] - 1)}
        print(f"expected: the assertion at {os.path.basename(name)}:{at[0] - 1}-{at[0]} ({text})")
    if kind == "mismatch":
        print("expected: the bench fails on output beats that differ from the model, and no assertion fires")
    if kind == "pass":
        print("expected: the bench passes and no assertion fires")

    # Build and run
    build = os.path.join(args.work, "obj")
    command = shlex.split(args.verilator) + ["-Mdir", build] + args.models + sources + [args.testbench]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    build_seconds = time.monotonic() - start
    if result.returncode != 0:
        open(os.path.join(args.work, "build.log"), "w").write(result.stdout + result.stderr)
        raise ProbeError(f"the build failed (status {result.returncode}, {args.work}/build.log)")
    binaries = [name for name in os.listdir(build) if name.startswith("V") and "." not in name
                and os.path.isfile(os.path.join(build, name)) and os.access(os.path.join(build, name), os.X_OK)]
    if len(binaries) != 1:
        raise ProbeError(f"{len(binaries)} simulator binaries in {build}")
    log_path = os.path.join(args.work, "run.log")
    start = time.monotonic()
    try:
        run = subprocess.run([os.path.join(build, binaries[0])] + shlex.split(args.plusargs),
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ProbeError(f"the run passed its time limit of {args.timeout} s")
    run_seconds = time.monotonic() - start
    log = run.stdout + run.stderr
    open(log_path, "w").write(log)

    # Outcome
    lines = log.split("\n")
    fired = [line.strip() for line in lines if ASSERTION_FIRED.search(line)]
    unexpected = [line for line in fired
                  if (ASSERTION_FIRED.search(line).group(1), int(ASSERTION_FIRED.search(line).group(2))) not in accepted]
    # The simulator stops on the first failed assertion with a line of its own
    other_errors = [line.strip() for line in lines
                    if "%Error" in line and not ASSERTION_FIRED.search(line) and not (fired and STOP.search(line))]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = run.returncode == 0 and bool(closing) and closing[-1].strip() == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    mismatched = any(MISMATCH_FAIL.match(line) for line in verdicts)

    print(f"run: exit {run.returncode}, build {build_seconds:.1f} s, run {run_seconds:.1f} s, "
          f"{len(fired)} assertion lines, bench {verdicts[-1] if verdicts else 'gave no verdict'} ({log_path})")
    for line in (fired + other_errors)[:4]:
        print("  " + line)

    if kind == "assertion":
        outcome = run.returncode != 0 and fired and not unexpected and not other_errors
        wanted = ("fires the expected assertion", "fire the expected assertion")
    elif kind == "mismatch":
        outcome = mismatched and not fired and not other_errors and not passed
        wanted = ("fails the bench on a mismatch with the model", "fail the bench on a mismatch with the model")
    else:
        outcome = passed and not fired and not other_errors
        wanted = ("passes the bench", "pass the bench")
    if not outcome:
        print(f"PROBE FAIL: the changed copy does not {wanted[1]}")
        return 1
    print(f"PROBE PASS: the changed copy {wanted[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
