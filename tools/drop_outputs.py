#!/usr/bin/env python3
"""Copy of a gate netlist in which the named outputs of the top are plain wires"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST COPY TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_outputs.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_outputs.py: {top} has no port {', '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declarations stay as wires, so the cells that drive them are kept
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs.py: {count} output declarations of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
