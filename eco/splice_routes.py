#!/usr/bin/env python3
"""Splices the scratch session's routes of the changed nets into the patched DEF"""

import argparse
import re
import sys


def net_entries(path):
    """Entries of the NETS section by name, escapes removed, as (connections, routing) text"""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    section = text[start:end]
    entries = {}
    for block in re.split(r"\n(?=    - )", section)[1:]:
        name = block.split()[1].replace("\\", "")
        body = block.rstrip()
        if not body.endswith(";"):
            raise ValueError(f"{path}: net {name} does not end with ';'")
        body = body[:-1].rstrip()
        split = re.search(r"\n\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
        if split:
            entries[name] = (body[:split.start()], body[split.start():])
        else:
            entries[name] = (body, "")
    return text, start, end, entries


def connections(header):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the edits and the changed nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="file of the routed net names, one a line")
    parser.add_argument("--branches", required=True, help="file of branch and decode net names, a pair a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text, start, end, patched = net_entries(args.patched)
    _, _, _, scratch = net_entries(args.scratch)
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.branches) as handle:
        pairs = dict(line.split() for line in handle if line.strip())
    for branch in pairs:
        if branch not in names:
            print(f"SPLICE ERROR: {branch} is not among the routed nets")
            return 1

    spliced = dict(patched)
    for name in names:
        if name not in scratch or not scratch[name][1]:
            print(f"SPLICE ERROR: {name} has no routing in {args.scratch}")
            return 1
        if name in pairs:
            continue
        if name not in patched:
            print(f"SPLICE ERROR: {name} is not in {args.patched}")
            return 1
        if connections(patched[name][0]) != connections(scratch[name][0]):
            print(f"SPLICE ERROR: {name} connects other pins in the two DEF files")
            return 1
        if patched[name][1]:
            print(f"SPLICE ERROR: {name} is still routed in {args.patched}")
            return 1
        spliced[name] = (patched[name][0], scratch[name][1])

    # Each branch's wires join its decode net's own, which stay as they are
    for branch, trunk in pairs.items():
        if trunk not in spliced or not spliced[trunk][1]:
            print(f"SPLICE ERROR: {trunk} has no routing in {args.patched}")
            return 1
        header, routing = spliced[trunk]
        branch_routing = re.sub(r"^(\s+)\+ (ROUTED|FIXED) ", r"\1NEW ", scratch[branch][1])
        spliced[trunk] = (header, routing + branch_routing)

    body = "".join(f"\n{header}{routing} ;" for header, routing in spliced.values())
    count = text[start:end].split("\n")[1]
    with open(args.output, "w") as handle:
        handle.write(text[:start] + "\n" + count + body + text[end:])
    print(f"splice: {len(names) - len(pairs)} nets routed anew and branches of {', '.join(sorted(pairs.values()))}"
          f" into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
