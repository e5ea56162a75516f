#!/usr/bin/env python3
"""Assertion probe: a copy of the RTL with one line changed must fail a bench run

The probe copies the design's RTL into a work folder, replaces one exact line
of one file (it stops if that line is not there exactly once), builds the
testbench with the bench's own flags and runs one bench run. The probe passes
only if the run fails and the log names the expected assertion, by the file
and line at which it stands in the changed copy. A run that passes, fails in
any other way, or does not start is a probe failure.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file", required=True, help="RTL file to change, as design.json names it")
    parser.add_argument("--line", required=True, help="the exact text of the line to replace, stripped")
    parser.add_argument("--replacement", required=True, help="the line's new text")
    parser.add_argument("--assertion", required=True, help="text of the assertion's property line, to find it")
    parser.add_argument("--assertion-file", required=True, help="the file that holds the assertion")
    parser.add_argument("--verilator", required=True, help="the bench's build command, without sources")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--plusargs", required=True, help="the bench run's arguments")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def fail(message):
        print(f"PROBE ERROR: {message}")
        return 1

    files = json.load(open(args.design))["files"]
    if args.file not in files:
        return fail(f"{args.file} is not a source of {args.design}")
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    copy = os.path.join(args.work, "rtl")
    os.makedirs(copy)
    sources = []
    changed = None
    for name in files:
        target = os.path.join(copy, os.path.basename(name))
        text = open(name).read()
        if name == args.file:
            lines = text.split("\n")
            hits = [index for index, line in enumerate(lines) if line.strip() == args.line]
            if len(hits) != 1:
                return fail(f"the line is found {len(hits)} times in {name}, not once")
            indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
            lines[hits[0]] = indent + args.replacement
            text = "\n".join(lines)
            changed = (name, hits[0] + 1)
        open(target, "w").write(text)
        sources.append(target)
    if args.assertion_file not in files:
        return fail(f"{args.assertion_file} is not a source of {args.design}")
    original = open(args.assertion_file).read()
    at = [index + 1 for index, line in enumerate(original.split("\n")) if args.assertion in line]
    if len(at) != 1:
        return fail(f"the assertion text is found {len(at)} times in {args.assertion_file}, not once")
    assertion_line = at[0]
    print(f"changed {changed[0]} line {changed[1]}: {args.line!r} -> {args.replacement!r}")
    print(f"expected: the assertion at {os.path.basename(args.assertion_file)}:{assertion_line - 1}-{assertion_line}")

    build = os.path.join(args.work, "obj")
    command = shlex.split(args.verilator) + ["-Mdir", build] + args.models + sources + [args.testbench]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        open(os.path.join(args.work, "build.log"), "w").write(result.stdout + result.stderr)
        return fail(f"the build failed (status {result.returncode}, {args.work}/build.log)")
    binaries = [name for name in os.listdir(build) if name.startswith("V") and os.access(os.path.join(build, name), os.X_OK)
                and os.path.isfile(os.path.join(build, name)) and "." not in name]
    if len(binaries) != 1:
        return fail(f"{len(binaries)} simulator binaries in {build}")
    log_path = os.path.join(args.work, "run.log")
    try:
        run = subprocess.run([os.path.join(build, binaries[0])] + shlex.split(args.plusargs),
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the run passed its time limit of {args.timeout} s")
    log = run.stdout + run.stderr
    open(log_path, "w").write(log)
    # A simulator names an assertion by the line of its keyword, which may
    # stand one line above the property's text
    pattern = re.compile(r"%s:(%d|%d)\b" % (re.escape(os.path.basename(args.assertion_file)), assertion_line, assertion_line - 1))
    hits = [line for line in log.split("\n") if pattern.search(line) and re.search(r"[Aa]ssert", line)]
    passed_bench = any(line.strip() == "BENCH PASS" for line in log.split("\n"))
    print(f"run: exit {run.returncode}, {len(hits)} lines name the assertion, "
          f"bench {'passed' if passed_bench else 'did not pass'} ({log_path})")
    for line in hits[:3]:
        print("  " + line.strip())
    if run.returncode == 0 or not hits:
        print("PROBE FAIL: the changed copy did not fire the assertion")
        return 1
    print("PROBE PASS: the changed copy fires the assertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
