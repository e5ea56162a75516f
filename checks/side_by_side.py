#!/usr/bin/env python3
"""Side-by-side simulation of two RTL versions of grundy_xpic"""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
import zlib

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "side_by_side_tb.sv")
TOP = "side_by_side_tb"
BLOCK = "grundy_xpic"
BLOCK_LANES = 4
FLOOR_ADDRESS = 0x0C
TERMINATOR = "8000000000000"


class Version:
    def __init__(self, spec, label, root, design="design.json", case_set=""):
        self.spec = spec
        self.label = label
        self.root = root
        path = os.path.join(root, design)
        if not os.path.isfile(path):
            raise RuntimeError(f"{label} has no {design}")
        with open(path) as handle:
            files = json.load(handle)["files"]
        # An ECO's patched design file names its files under the ECO's copy
        self.files = [re.sub(r"^build/eco\d+/src/", "", name) for name in files]
        self.cases = os.path.join(root, "tests", "cases", case_set)


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


# A release made as an ECO (release 1.2 at 641e272, release 2.1) keeps its
# function as patches in eco/ on the RTL of the release below it. Such a
# commit stands for its patched copy: the patches are applied in the ECO's own order, with no
# offset and no fuzz, as its make eco-sources did.
ECO_PATCH_ORDER = ["model", "cases", "rtl", "bench", "design"]
ECO_BASE = ["rtl", "tb", "tests/cases", "model", "design.json"]


def apply_eco_patches(commit, root):
    names = [f"eco/{name}.patch" for name in ECO_PATCH_ORDER]
    listed = set(git("ls-tree", "--name-only", commit, "eco/").split())
    present = [name for name in names if name in listed]
    if not present:
        return False
    for name in present:
        # Not through git(), whose strip drops a blank context line that ends
        # a patch
        text = subprocess.run(["git", "show", f"{commit}:{name}"], check=True, capture_output=True,
                              text=True).stdout
        result = subprocess.run(["patch", "-p1", "-d", root, "--no-backup-if-mismatch", "--fuzz=0"],
                                input=text, capture_output=True, text=True)
        if result.returncode != 0 or re.search(r"offset|fuzz", result.stdout):
            raise RuntimeError(f"{name} of {commit[:12]} does not apply cleanly: {result.stdout.strip()}")
    return True


def resolve(spec, args):
    if os.path.isdir(spec):
        return Version(spec, os.path.basename(os.path.normpath(spec)), spec, args.design, args.case_set)
    try:
        commit = git("rev-parse", "--verify", "--quiet", f"{spec}^{{commit}}")
    except subprocess.CalledProcessError:
        raise RuntimeError(f"{spec} is neither a folder nor a commit")
    root = os.path.join(os.path.dirname(args.work), "versions", commit[:12])
    done = os.path.join(root, "extracted")
    # A copy extracted for another design file is extracted again
    if not os.path.isfile(done) or not os.path.isfile(os.path.join(root, args.design)):
        if os.path.isdir(root):
            subprocess.run(["rm", "-rf", root], check=True)
        os.makedirs(root)
        present = [path for path in sorted(set(ECO_BASE + [args.design]))
                   if git("ls-tree", "--name-only", commit, path)]
        archive = subprocess.Popen(["git", "archive", commit, *present], stdout=subprocess.PIPE)
        subprocess.run(["tar", "-x", "-C", root], stdin=archive.stdout, check=True)
        if archive.wait() != 0:
            raise RuntimeError(f"git archive of {commit[:12]} failed")
        patched = apply_eco_patches(commit, root)
        with open(done, "w") as handle:
            handle.write("patched copy\n" if patched else "tree\n")
    with open(done) as handle:
        patched = handle.read().startswith("patched")
    label = spec if spec.startswith(commit[:7]) else f"{spec} ({commit[:7]})"
    if patched:
        label += ", its ECO patches applied"
    return Version(spec, label, root, args.design, args.case_set)


# Every module, package and interface that a version declares takes its own
# suffix, in declarations and in every use, so both versions elaborate in
# one simulation. Kit cells and SRAM models keep their names and are shared.
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:static\s+|automatic\s+)?([A-Za-z_]\w*)", re.M)


def rename(version, suffix, folder):
    texts = {}
    for path in version.files:
        with open(os.path.join(version.root, path)) as handle:
            texts[path] = handle.read()
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    if BLOCK not in names:
        raise RuntimeError(f"{version.label} declares no module {BLOCK}")
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    os.makedirs(folder, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: f"{match.group(1)}_{suffix}", text))
        written.append(target)
    return written, names


# Beats as in the case files: {2'b00, tuser, tdata} in 13 hex digits
def beat(kind, data):
    return f"{(kind << 48) | (data & ((1 << 48) - 1)):013X}"


def data_beat(rng):
    return beat(0, rng.getrandbits(48))


def read_beat(rng, address):
    return beat(2, (address << 40) | rng.getrandbits(40))


def write_beat(rng, address, value=None):
    if value is None:
        value = rng.getrandbits(32)
    return beat(1, (address << 40) | (rng.getrandbits(8) << 32) | value)


def random_stream(seed, symbols, register_beats, floor=None):
    """Full-range data beats with a read and a write of every address at
    random places, and random bits where the block ignores them. The floor's
    address is written only when a floor is given, and is then not read, so
    that a difference has to come through the penalties."""
    rng = random.Random(seed)
    register = [read_beat(rng, address) for address in range(256) if floor is None or address != FLOOR_ADDRESS]
    register += [write_beat(rng, address) for address in range(256) if address != FLOOR_ADDRESS]
    for _ in range(max(0, register_beats - len(register))):
        address = rng.choice([*range(0x01, 0x0B), *range(0x40, 0xCA)])
        register.append(read_beat(rng, address) if rng.random() < 0.5 else write_beat(rng, address))
    beats = [data_beat(rng) for _ in range(2 * symbols)]
    for item in register:
        beats.insert(rng.randrange(len(beats) + 1), item)
    if floor is not None:
        beats.insert(0, write_beat(rng, FLOOR_ADDRESS, floor))
    return beats


STREAMS = [
    ("random-data", 6000, 600),
    ("random-registers", 2000, 2500),
    ("random-long", 12000, 1200),
]


def write_beats(path, beats):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(beats + [TERMINATOR]) + "\n")


def case_lanes(folder):
    with open(os.path.join(folder, "info.txt")) as handle:
        for line in handle:
            if line.startswith("lanes: "):
                return int(line.split()[1])
    raise RuntimeError(f"{folder}/info.txt gives no lane count")


def plan_runs(args, newer, older):
    runs = []

    def add(name, lanes, path, gaps, ready, core_resets=0, tx_resets=0):
        seed = zlib.crc32(name.encode()) % 1000000 + 1
        runs.append({"name": name, "lanes": lanes, "beats": path, "seed": seed, "gaps": gaps, "ready": ready,
                     "core_resets": core_resets, "tx_resets": tx_resets})

    def add_set(name, lanes, path):
        add(f"{name}/full-rate", lanes, path, "none", "always")
        for index in range(1, args.seeds + 1):
            add(f"{name}/random-{index}", lanes, path, "random", "random")
        for index in range(1, args.reset_runs + 1):
            add(f"{name}/resets-{index}", lanes, path, "random", "random", core_resets=2, tx_resets=3)

    # The cases come from the newer version unless the older one's are asked
    # for, as when the newer one rewrote a case for its new function
    source, other = (older, newer) if args.cases_from == "old" else (newer, older)
    if not os.path.isdir(source.cases):
        raise RuntimeError(f"{source.label} has no case folder {source.cases}")
    # Only cases that both versions have: a case written for a new function,
    # such as the penalty floor, is not one the older version can match
    for case in sorted(os.listdir(source.cases)):
        folder = os.path.join(source.cases, case)
        if not os.path.isdir(os.path.join(other.cases, case)):
            print(f"{case}: left out, since {other.label} has no such case")
            continue
        if os.path.isfile(os.path.join(folder, "input.hex")):
            add_set(case, case_lanes(folder), os.path.abspath(os.path.join(folder, "input.hex")))

    for index, (name, symbols, register_beats) in enumerate(STREAMS):
        path = os.path.join(args.work, "streams", f"{name}.hex")
        write_beats(path, random_stream(1000 + index, symbols, register_beats))
        add_set(name, BLOCK_LANES, os.path.abspath(path))

    if args.floor is not None:
        path = os.path.join(args.work, "streams", "floor-written.hex")
        write_beats(path, random_stream(2000, 3000, 600, floor=args.floor))
        add(f"floor-written/0x{args.floor:04X}", BLOCK_LANES, os.path.abspath(path), "random", "random")

    if args.runs:
        runs = [run for run in runs if any(fnmatch.fnmatch(run["name"], pattern) for pattern in args.runs)]
    return runs


def read_text(path):
    with open(path) as handle:
        return handle.read()


def file_digest(paths, words):
    digest = hashlib.sha256()
    for word in words:
        digest.update(word.encode() + b"\0")
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build_two_state(args, lanes, sources):
    folder = os.path.join(args.work, f"build_lanes{lanes}")
    binary = os.path.join(folder, f"V{TOP}")
    command = shlex.split(args.verilator) + [f"-DCOMPARE_LANES={lanes}", "--top-module", TOP, "-Mdir", folder] \
        + args.models + sources + [args.testbench]
    stamp = os.path.join(folder, "inputs.sha256")
    digest = file_digest(args.models + sources + [args.testbench], command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and read_text(stamp) == digest:
        print(f"build lanes {lanes}: up to date")
        return [binary]
    os.makedirs(folder, exist_ok=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    start = time.time()
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        raise RuntimeError(f"the build at {lanes} lanes failed with status {status} ({log_path})")
    with open(stamp, "w") as handle:
        handle.write(digest)
    print(f"build lanes {lanes}: {time.time() - start:.0f} s")
    return [binary]


def build_four_state(args, lanes, sources):
    folder = os.path.join(args.work, f"four_state_lanes{lanes}")
    os.makedirs(folder, exist_ok=True)
    filelist = os.path.join(folder, "files.f")
    with open(filelist, "w") as handle:
        handle.write(f"+define+FUNCTIONAL\n+define+COMPARE_LANES={lanes}\n")
        for path in args.models + sources + [args.testbench]:
            handle.write(os.path.abspath(path) + "\n")
    return shlex.split(args.four_state.format(top=TOP, filelist=filelist))


VERDICT = re.compile(r"^COMPARE (PASS|FAIL|ERROR)(?: (.*))?$", re.M)


def simulate(args, command, run):
    log_path = os.path.join(args.work, "logs", run["name"].replace("/", "_") + ".log")
    words = [f"+name={run['name']}", f"+beats={run['beats']}", f"+seed={run['seed']}", f"+gaps={run['gaps']}",
             f"+ready={run['ready']}", f"+core_resets={run['core_resets']}", f"+tx_resets={run['tx_resets']}"] \
        + args.plusargs
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command + words, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return dict(run, verdict="ERROR", detail=f"ran past {args.timeout} s ({log_path})", seconds=args.timeout)
    except OSError as error:
        return dict(run, verdict="ERROR", detail=f"the simulator did not start: {error}", seconds=0)
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    result = dict(run, seconds=seconds, log=log_path, core=0, tx=0, beats="")
    cycles = re.search(r"^COMPARE CYCLES core (\d+) tx (\d+)$", text, re.M)
    if cycles:
        result.update(core=int(cycles.group(1)), tx=int(cycles.group(2)))
    beats = re.search(r"^COMPARE BEATS (.*)$", text, re.M)
    if beats:
        result["beats"] = beats.group(1)
    mismatch = re.search(r"^COMPARE MISMATCH (.*)$", text, re.M)
    verdicts = VERDICT.findall(text)
    if len(verdicts) != 1:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        return dict(result, verdict="ERROR", detail=f"status {status} and no single verdict: {' | '.join(tail)}")
    verdict, detail = verdicts[0]
    if verdict == "FAIL" and mismatch:
        detail = mismatch.group(1)
    if verdict == "PASS" and status != 0:
        return dict(result, verdict="ERROR", detail=f"the simulator ended with status {status} ({log_path})")
    return dict(result, verdict=verdict, detail=detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="a commit, or a folder with design.json and rtl/")
    parser.add_argument("--new", required=True, help="the same for the newer version")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell and SRAM simulation models")
    parser.add_argument("--verilator", default="", help="two-state build command, without sources")
    parser.add_argument("--four-state", default="", help="four-state simulator command with {top} and {filelist}")
    parser.add_argument("--simulator", choices=["two-state", "four-state"], default="two-state")
    parser.add_argument("--seeds", type=int, default=3, help="runs with random gaps and ready per stimulus")
    parser.add_argument("--reset-runs", type=int, default=2, help="runs with resets in traffic per stimulus")
    parser.add_argument("--floor", type=lambda text: int(text, 0), help="add a run that writes this penalty floor")
    parser.add_argument("--design", default="design.json", help="design file of both versions, such as design_5lane.json")
    parser.add_argument("--case-set", default="", help="folder under tests/cases, such as five_lane")
    parser.add_argument("--cases-from", choices=["new", "old"], default="new", help="version whose cases are run")
    parser.add_argument("--runs", nargs="*", default=[], help="only the runs whose names match these patterns")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--testbench", default=TESTBENCH, help="side-by-side testbench")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every run")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    try:
        if args.simulator == "two-state" and not args.verilator:
            raise RuntimeError("no two-state build command")
        if args.simulator == "four-state" and not args.four_state:
            raise RuntimeError("no four-state simulator command (SIM_FOUR_STATE)")
        missing = [path for path in args.models if not os.path.isfile(path)]
        if missing:
            raise RuntimeError(f"{missing[0]} is missing")
        os.makedirs(os.path.join(args.work, "logs"), exist_ok=True)
        versions = {"old": resolve(args.old, args), "new": resolve(args.new, args)}
        sources = []
        for side, version in versions.items():
            written, names = rename(version, side, os.path.join(args.work, "rtl_" + side))
            sources += written
            print(f"{side}: {version.label}, {len(written)} files, {len(names)} modules and packages "
                  f"renamed with _{side}")
        runs = plan_runs(args, versions["new"], versions["old"])
        if not runs:
            raise RuntimeError("no run to make")
        commands = {}
        for lanes in sorted({run["lanes"] for run in runs}):
            build = build_two_state if args.simulator == "two-state" else build_four_state
            commands[lanes] = build(args, lanes, sources)
    except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
        print(f"COMPARE ERROR: {error}")
        return 2

    print(f"{len(runs)} runs, {args.jobs} at a time; cases from {versions[args.cases_from].cases}")
    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, args, commands[run["lanes"]], run) for run in runs]
        for future in futures:
            result = future.result()
            results.append(result)
            line = f"{result['name']:<34} {result['verdict']:<5} core {result.get('core', 0):>9,} " \
                   f"tx {result.get('tx', 0):>9,}  {result.get('seconds', 0):6.1f} s  {result.get('beats', '')}"
            print(line.rstrip())
            if result["verdict"] != "PASS":
                print(f"{'':<34} {result['detail']}")
    elapsed = time.time() - start

    core = sum(result.get("core", 0) for result in results)
    tx = sum(result.get("tx", 0) for result in results)
    failed = [result for result in results if result["verdict"] != "PASS"]
    summary = f"{versions['old'].label} against {versions['new'].label}, {len(results)} runs, " \
              f"{core:,} core_clk and {tx:,} tx_clk cycles compared, {elapsed:.0f} s"
    if failed:
        first = failed[0]
        verdict = "ERROR" if all(result["verdict"] == "ERROR" for result in failed) else "FAIL"
        print(f"COMPARE {verdict}: {summary}; {len(failed)} of {len(results)} runs failed, first {first['name']}: {first['detail']}")
        return 2 if verdict == "ERROR" else 1
    print(f"COMPARE PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
