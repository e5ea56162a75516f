#!/usr/bin/env python3
"""Cuts the wiring that led to pins a net has lost, and keeps the rest of it

A net that loses a pin but keeps its Metal4 and Metal5 is not routed again.
From the pin's Via1 the cut removes each wire and via that only leads there,
up to the first junction or another pin, and refuses to remove anything above
Metal3.
"""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_BASE = {"Via1": "Metal1", "Via2": "Metal2", "Via3": "Metal3", "Via4": "Metal4", "TopVia1": "Metal5",
            "TopVia2": "TopMetal1"}
CUTTABLE = {"Metal1", "Metal2", "Metal3"}

STATEMENT = re.compile(r"^(?P<lead>\s*(?:\+ ROUTED|NEW) )(?P<layer>\w+)(?P<taper> TAPER)? \( (?P<x>-?\d+) (?P<y>-?\d+) \)"
                       r"(?: \( (?P<x2>-?\d+|\*) (?P<y2>-?\d+|\*) \)| (?P<via>\w+)| RECT \( (?P<rect>[-\d ]+) \))"
                       r"\s*(?P<end>;)?\s*$")


class CutError(Exception):
    pass


def parse_routing(lines):
    elements = []
    for line in lines:
        match = STATEMENT.match(line)
        if not match:
            raise CutError(f"cannot read the routing line '{line.strip()}'")
        layer = match.group("layer")
        x, y = int(match.group("x")), int(match.group("y"))
        if match.group("via"):
            name = match.group("via")
            base = next((VIA_BASE[prefix] for prefix in VIA_BASE if name.startswith(prefix + "_") or name == prefix), None)
            if base is None or base != layer:
                raise CutError(f"unknown via {name} on {layer}")
            upper = LAYERS[LAYERS.index(base) + 1]
            elements.append({"kind": "via", "nodes": [(layer, x, y), (upper, x, y)], "layers": {layer, upper},
                             "cut": name.split("_")[0], "line": line})
        elif match.group("rect") is not None:
            elements.append({"kind": "rect", "nodes": [(layer, x, y)], "layers": {layer}, "line": line})
        else:
            x2 = x if match.group("x2") == "*" else int(match.group("x2"))
            y2 = y if match.group("y2") == "*" else int(match.group("y2"))
            elements.append({"kind": "wire", "nodes": [(layer, x, y), (layer, x2, y2)], "layers": {layer},
                             "line": line})
    return elements


def on_segment(node, element):
    (layer, x0, y0), (_, x1, y1) = element["nodes"]
    name, x, y = node
    if name != layer or node in element["nodes"]:
        return False
    return (x0 == x1 == x and min(y0, y1) < y < max(y0, y1)) or (y0 == y1 == y and min(x0, x1) < x < max(x0, x1))


def cut(elements, pin_via, other_pins):
    """Indices of the elements that only lead to the pin's Via1 at pin_via (x, y)"""
    touching = {}
    for index, element in enumerate(elements):
        for node in element["nodes"]:
            touching.setdefault(node, set()).add(index)
    for index, element in enumerate(elements):
        if element["kind"] != "wire":
            continue
        for node in list(touching):
            if on_segment(node, element):
                touching[node].add(index)
                element.setdefault("inner", set()).add(node)

    start = ("Metal1", *pin_via)
    vias = [index for index in touching.get(start, ()) if elements[index]["kind"] == "via"]
    if len(vias) != 1:
        raise CutError(f"{len(vias)} Via1 at ({pin_via[0]}, {pin_via[1]}), one expected")
    removed = set()
    node = start
    current = vias[0]
    while True:
        element = elements[current]
        if not element["layers"] <= CUTTABLE | {"Metal1"} or element.get("cut") not in (None, "Via1", "Via2"):
            raise CutError(f"the cut would reach {sorted(element['layers'])} at {element['line'].strip()}")
        if element.get("inner"):
            break
        removed.add(current)
        for rect_index in touching.get(node, ()):
            if elements[rect_index]["kind"] == "rect":
                removed.add(rect_index)
        following = [other for other in element["nodes"] if other != node]
        if not following:
            break
        node = following[0]
        if (node[1], node[2]) in other_pins and node[0] in ("Metal1", "Metal2"):
            break
        onward = [index for index in touching.get(node, ()) if index not in removed and elements[index]["kind"] != "rect"]
        if len(onward) != 1:
            for rect_index in touching.get(node, ()):
                if elements[rect_index]["kind"] == "rect" and not onward:
                    removed.add(rect_index)
            break
        current = onward[0]
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the edits")
    parser.add_argument("--cuts", required=True, help="file of 'NET X Y' lines, the Via1 of each lost pin in DEF units")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.cuts) as handle:
        cuts = [line.split() for line in handle if line.strip()]
    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = re.split(r"\n(?=    - )", text[start:end])
    by_name = {block.split()[1].replace("\\", ""): position for position, block in enumerate(blocks) if position > 0}

    total = 0
    for net in sorted({name for name, _, _ in cuts}):
        if net not in by_name:
            print(f"CUT ERROR: no net {net}")
            return 1
        block = blocks[by_name[net]]
        lines = block.split("\n")
        first = next((number for number, line in enumerate(lines) if "+ ROUTED" in line), None)
        if first is None:
            print(f"CUT ERROR: {net} has no wiring")
            return 1
        header, routing = lines[:first], lines[first:]
        tail = [line for line in routing[1:] if not re.match(r"^\s*NEW ", line)]
        routing = [line for line in routing if line not in tail]
        try:
            elements = parse_routing(routing)
            pins = [(int(x), int(y)) for name, x, y in cuts if name == net]
            vias = {(element["nodes"][0][1], element["nodes"][0][2]) for element in elements
                    if element.get("cut") == "Via1"}
            removed = set()
            for pin in pins:
                removed |= cut(elements, pin, vias - {pin})
        except CutError as error:
            print(f"CUT ERROR: {net}: {error}")
            return 1
        kept = [element["line"].rstrip().rstrip(";").rstrip() for index, element in enumerate(elements)
                if index not in removed]
        if not kept:
            print(f"CUT ERROR: {net} would keep no wiring")
            return 1
        kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
        kept = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line) if number else line for number, line in enumerate(kept)]
        if not kept[0].lstrip().startswith("+ ROUTED"):
            kept[0] = "      + ROUTED " + kept[0].lstrip()
        body = "\n".join(header + kept + [line for line in tail if line.strip()])
        if not body.rstrip().endswith(";"):
            body = body.rstrip() + " ;"
        blocks[by_name[net]] = body
        layers = sorted({layer for index in removed for layer in elements[index]["layers"]})
        print(f"cut: {net}, {len(removed)} of {len(elements)} shapes to {len(pins)} lost pins, on {', '.join(layers)}")
        total += len(removed)

    with open(args.output, "w") as handle:
        handle.write(text[:start] + "\n".join(blocks) + text[end:])
    print(f"cut: {total} shapes removed from {len({name for name, _, _ in cuts})} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
