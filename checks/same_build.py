#!/usr/bin/env python3
"""Files of a build against the sha256 sums of a reference build"""

import argparse
import hashlib
import os
import re
import sys

SUM_LINE = re.compile(r"^([0-9a-fA-F]{64}) [ *](.+)$")


def read_reference(path):
    sums = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = SUM_LINE.match(line)
            if match is None:
                raise ValueError(f"{path}:{number} is not a sha256sum line: {line[:60]}")
            if match.group(2) in sums:
                raise ValueError(f"{path}:{number} names {match.group(2)} a second time")
            sums[match.group(2)] = match.group(1).lower()
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sha256sum lines, paths from the project root")
    parser.add_argument("files", nargs="+", metavar="NAME[=PATH]",
                        help="a file by its name in the reference, read from PATH when given")
    args = parser.parse_args()

    try:
        reference = read_reference(args.reference)
    except (OSError, ValueError) as error:
        print(f"same build: {error}")
        print(f"SAME BUILD ERROR: no reference sums from {args.reference}")
        return 2

    # Every file given must be in the reference and every file of the
    # reference must be given, so that a shorter list never passes
    pairs = [entry.split("=", 1) if "=" in entry else [entry, entry] for entry in args.files]
    names = [name for name, _ in pairs]
    errors = [f"{name} is not in {args.reference}" for name in names if name not in reference]
    errors += [f"{name} of {args.reference} was not given" for name in reference if name not in names]

    changed = []
    for name, path in pairs:
        if name not in reference:
            continue
        try:
            found = file_sum(path)
        except OSError as error:
            print(f"missing  {name}  ({path}: {error.strerror})  reference {reference[name]}")
            errors.append(f"{path} cannot be read")
            continue
        verdict = "same" if found == reference[name] else "changed"
        if verdict == "changed":
            changed.append(name)
        print(f"{verdict:<8} {name}  {found}  reference {reference[name]}" + (f"  ({path})" if path != name else ""))

    for error in errors:
        print(f"same build: {error}")
    if errors:
        print(f"SAME BUILD ERROR: {len(errors)} file{'s' if len(errors) > 1 else ''} not compared"
              + (f", {len(changed)} changed" if changed else ""))
        return 2
    if changed:
        print(f"SAME BUILD FAIL: {len(changed)} of {len(pairs)} files changed: {' '.join(changed)}")
        return 1
    print(f"SAME BUILD PASS: {len(pairs)} files as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
