#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan, scan and spare-cell targets."""

import argparse
import math
import os
import re
import sys
import tempfile
import tomllib

CORE_CHAINS = 8
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
SITE_WIDTH = 0.48
# Sign-off goal that bounds the outline
DIE_AREA_FIGURE = "die_area_um2"
PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGION_LIMIT = 0.62
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TAP_BANK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
HISTORY_BANK = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# The bank view has its pins on its south edge, so R90 turns them east and R270 west
BANK_PIN_SIDES = {"R90": "east", "R270": "west"}
# Core Metal5 straps may move this many rows off their nominal line
STRAP_SHIFT_ROWS = 3
# Row pieces shorter than this, between banks and beside them, make the self test's bad grid
SLIVER_LENGTH = 100.0

# Spare groups
SPARE_GATES = {"sg13g2_and2_1": 8, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_or2_1": 1,
               "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
               "sg13g2_inv_2": 2, "sg13g2_buf_2": 1}
SPARE_AND2 = "sg13g2_and2_1"
SPARE_FLOP = "sg13g2_sdfrbp_1"
SPARE_TIE_LOW = "sg13g2_tielo"
SPARE_TIE_HIGH = "sg13g2_tiehi"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_")
TIE_FANOUT = 8
CONFIG_UNIT = "u_config_regs."
CONFIG_REACH = 100.0
CONFIG_GROUPS = 2
# A 16-bit register clear takes one AND2 a bit
CONFIG_AND2 = 16
ROW_REACH = 200.0
ROW_STEP = 10.0


# Views

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "class": "", "subclass": ""}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = " ".join(words[1:]).rstrip(";").split()
                    macro["class"] = kind[0]
                    macro["subclass"] = kind[1] if len(kind) > 1 else ""
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append((layer, *map(float, words[1:5])))
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "row_names": [], "regions": {}, "groups": {},
              "special_layers": set(), "units": 1000.0}
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW (\S+) \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
        design["row_names"].append(row.group(1))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        place = None
        if status:
            place = (status.group(1), int(status.group(2)) / scale, int(status.group(3)) / scale, status.group(4))
        design["components"][unescape(words[1])] = {"master": words[2], "place": place}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pin = {"net": None, "layer": None, "location": None, "special": "+ SPECIAL" in statement,
               "direction": direction.group(1) if direction else "",
               "layers": re.findall(r"\+ LAYER (\S+)", statement)}
        net = re.search(r"\+ NET (\S+)", statement)
        if net:
            pin["net"] = unescape(net.group(1))
        if pin["layers"]:
            pin["layer"] = pin["layers"][0]
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if placed:
            pin["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in terms]

    design["via_layers"] = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        design["via_metal"] = {}
        for via in re.finditer(r"- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)(.*?);", section.group(1)):
            design["via_layers"][via.group(1)] = (via.group(2), via.group(3))
            array = re.search(r"CUTSIZE (\d+) (\d+) .*?CUTSPACING (\d+) (\d+) .*?ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*?ROWCOL (\d+) (\d+)",
                              via.group(0))
            if array:
                cut_x, cut_y, space_x, space_y, bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in array.groups()[:8])
                rows, columns = (int(value) for value in array.groups()[8:])
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                design["via_metal"][via.group(1)] = {via.group(2): (half_x + bottom_x, half_y + bottom_y),
                                                     via.group(3): (half_x + top_x, half_y + top_y)}

    design["wires"] = []
    design["vias"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", section.group(1)))
        for statement in section.group(1).split(";"):
            name = re.match(r"\s*- (\S+)", statement)
            if not name:
                continue
            for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                shape = re.match(r"\s*(\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)\s*(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\w+))", piece)
                if shape is None:
                    continue
                layer, width, kind, x0, y0, x1, y1, via = shape.groups()
                x0, y0 = int(x0) / scale, int(y0) / scale
                if via:
                    design["vias"].append((name.group(1), via, x0, y0))
                    continue
                x1 = x0 if x1 == "*" else int(x1) / scale
                y1 = y0 if y1 == "*" else int(y1) / scale
                design["wires"].append({"net": name.group(1), "layer": layer, "width": int(width) / scale,
                                        "kind": kind, "from": (x0, y0), "to": (x1, y1)})

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for region in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1)):
            design["regions"][region.group(1)] = tuple(int(value) / scale for value in region.groups()[1:])
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                members = [unescape(word) for word in statement.split("+")[0].split()[2:]]
                region = re.search(r"\+ REGION (\S+)", statement)
                design["groups"][words[1]] = {"members": members,
                                              "region": region.group(1) if region else words[1]}
    return design


def unescape(name):
    return name.replace("\\", "")


# Geometry

def transform(rect, orient, width, height):
    """A rectangle of a master in the placed orientation, relative to the placed origin."""
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    mapped = []
    for x, y in points:
        if orient == "N":
            mapped.append((x, y))
        elif orient == "S":
            mapped.append((width - x, height - y))
        elif orient == "W":
            mapped.append((height - y, x))
        elif orient == "E":
            mapped.append((y, width - x))
        elif orient == "FN":
            mapped.append((width - x, y))
        elif orient == "FS":
            mapped.append((x, height - y))
        elif orient == "FW":
            mapped.append((y, x))
        elif orient == "FE":
            mapped.append((height - y, width - x))
    xs = [point[0] for point in mapped]
    ys = [point[1] for point in mapped]
    return min(xs), min(ys), max(xs), max(ys)


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    _, x, y, orient = component["place"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_edge(component, masters):
    """Which edge of a placed macro holds its signal pins."""
    master = masters[component["master"]]
    width, height = master["size"]
    _, x, y, orient = component["place"]
    box = outline(component, masters)
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, *rect in pin["rects"]:
            x0, y0, x1, y1 = transform(rect, orient, width, height)
            x0, y0, x1, y1 = x0 + x, y0 + y, x1 + x, y1 + y
            distances = {"west": x0 - box[0], "east": box[2] - x1, "south": y0 - box[1], "north": box[3] - y1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


# Checks

class Checks:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, name, detail):
        if condition:
            self.passes += 1
            print(f"pass  {name}: {detail}")
        else:
            self.failures.append(name)
            print(f"FAIL  {name}: {detail}")


class SettingsError(Exception):
    pass


def read_settings(path, known=None):
    """Plain settings of a flow script, and lists built with [list ...] with their variables filled in."""
    settings = dict(known or {})
    with open(path) as source:
        for line in source:
            match = re.match(r"set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            listed = re.match(r"set (\w+) \[list ([^\]]*)\]\s*$", line)
            if listed:
                words = []
                for word in listed.group(2).split():
                    if word.startswith("$"):
                        if word[1:] not in settings:
                            raise SettingsError(f"{path}: {listed.group(1)} uses {word}, which is not set before it")
                        word = settings[word[1:]]
                    words.append(word)
                settings[listed.group(1)] = words
    return settings


def read_layout(path, settings):
    """Outline, pin source, bank arrangement and planned spares of one layout, on top of the shared settings."""
    layout = read_settings(path, settings)
    for name in ("outline", "pin_source", "bank_arrangement", "spare_groups_planned", "bank_channel"):
        if name not in layout:
            raise SettingsError(f"{path}: {name} is not set")
    if layout["outline"] not in ("fixed", "derived"):
        raise SettingsError(f"{path}: outline is fixed or derived, not {layout['outline']}")
    if layout["pin_source"] not in ("drop_in", "edge_rules"):
        raise SettingsError(f"{path}: pin_source is drop_in or edge_rules, not {layout['pin_source']}")
    words = layout["bank_arrangement"]
    if not isinstance(words, list) or not words or len(words) % 3:
        raise SettingsError(f"{path}: bank_arrangement is not a list of lane, orientation and gap")
    try:
        entries = [(int(lane), orient, float(gap)) for lane, orient, gap in zip(words[0::3], words[1::3], words[2::3])]
        channel = float(layout["bank_channel"])
        planned = int(layout["spare_groups_planned"])
    except ValueError as error:
        raise SettingsError(f"{path}: {error}")
    unknown = [orient for _, orient, _ in entries if orient not in BANK_PIN_SIDES]
    if unknown:
        raise SettingsError(f"{path}: bank orientation {unknown[0]} is neither R90 nor R270")

    # Entries run west from the east strip. Two neighbours share a channel when
    # the channel separates them and the western one's pins face east.
    channels = []
    for (east, east_orient, gap), (west, west_orient, _) in zip(entries, entries[1:]):
        facing = BANK_PIN_SIDES[west_orient] == "east" and BANK_PIN_SIDES[east_orient] == "west"
        if facing and abs(gap - channel) < 1e-6:
            channels.append((west, east))
    counts_spares = layout.get("outline_counts_spares", "0")
    if counts_spares not in ("0", "1"):
        raise SettingsError(f"{path}: outline_counts_spares is 0 or 1, not {counts_spares}")
    return {"outline": layout["outline"], "pin_source": layout["pin_source"],
            "counts_spares": layout["outline"] == "derived" or counts_spares == "1",
            "lanes": sorted(lane for lane, _, _ in entries),
            "pins_east": {lane for lane, orient, _ in entries if BANK_PIN_SIDES[orient] == "east"},
            "channels": sorted(channels), "channel": channel, "spare_groups": planned}


def die_area_bound(path):
    """The die area goal's max from a sign-off configuration and the files it includes, with the file that
    holds it, or None and the reason."""
    goals = []
    pending = [path]
    seen = set()
    while pending:
        current = pending.pop(0)
        if os.path.realpath(current) in seen:
            continue
        seen.add(os.path.realpath(current))
        try:
            with open(current, "rb") as source:
                configuration = tomllib.load(source)
        except OSError as error:
            return None, f"cannot read {current} ({error.strerror})"
        except tomllib.TOMLDecodeError as error:
            return None, f"{current} does not parse ({error})"
        includes = configuration.get("include", [])
        if not isinstance(includes, list):
            return None, f"{current}: include is not a list"
        pending.extend(os.path.join(PROJECT_ROOT, name) for name in includes)
        goals.extend((current, goal) for goal in configuration.get("goal", [])
                     if isinstance(goal, dict) and goal.get("figure") == DIE_AREA_FIGURE)
    if len(goals) != 1:
        return None, f"{len(goals)} {DIE_AREA_FIGURE} goals in {path} and its includes, one wanted"
    source, goal = goals[0]
    bound = goal.get("max")
    if isinstance(bound, bool) or not isinstance(bound, (int, float)):
        return None, f"the {DIE_AREA_FIGURE} goal in {source} has no number for max"
    return float(bound), os.path.relpath(os.path.realpath(source), PROJECT_ROOT)


def planned_spare_area(masters, groups):
    """Area of the planned spare groups as the floorplan sizes it: gates, flop, enough tie-lows for every
    low input at the fanout limit and the tie-high of the flop's reset."""
    def area(name):
        width, height = masters[name]["size"]
        return width * height

    group = area(SPARE_FLOP) + area(SPARE_TIE_HIGH)
    low_inputs = 1
    for master, count in SPARE_GATES.items():
        group += count * area(master)
        low_inputs += count * sum(1 for pin in masters[master]["pins"].values()
                                  if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT")
    group += math.ceil(low_inputs / TIE_FANOUT) * area(SPARE_TIE_LOW)
    return groups * group


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        component = design["components"].get(inst)
        if component and masters[component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def net_of(design, inst, pin):
    for net, terms in design["nets_by_term"].get(inst, {}).items():
        if pin in terms:
            return net
    return None


def index_terms(design):
    by_term = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            by_term.setdefault(inst, {}).setdefault(net, set()).add(pin)
    design["nets_by_term"] = by_term


def trace_back(design, masters, net, through=("A", "CLK"), depth=20):
    """The port at the root of a net, through buffers, inverters and clock gates."""
    for _ in range(depth):
        driver = driver_of(design, masters, net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = masters[design["components"][inst]["master"]]
        inputs = [name for name in through if name in master["pins"]]
        if not inputs:
            return None
        net = net_of(design, inst, inputs[0])
        if net is None:
            return None
    return None


def check_floorplan(checks, floorplan, masters, bound, layout):
    die = floorplan["die"]
    core = core_box(floorplan)
    core_height = core[3] - core[1] + masters_row_height(floorplan)
    core = (core[0], core[1], core[2], core[1] + core_height)
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    checks.expect(abs(die_aspect / ASPECT - 1) < ASPECT_TOLERANCE, "die_aspect", f"{die_aspect:.4f}")
    checks.expect(abs(core_aspect / ASPECT - 1) < ASPECT_TOLERANCE, "core_aspect", f"{core_aspect:.4f}")
    margins = (core[0] - die[0], core[1] - die[1])
    # The west and east margins are whole sites, so they can miss the ratio by half a site
    checks.expect(abs(margins[0] - ASPECT * margins[1]) <= SITE_WIDTH / 2 + 1e-6, "margins",
                  f"{margins[0]:.2f} um west and east, {margins[1]:.2f} um south and north")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    limit, source = bound
    if limit is None:
        checks.expect(False, "die_area", f"{die_area:,.0f} um2, no bound: {source}")
    else:
        checks.expect(die_area <= limit, "die_area", f"{die_area:,.0f} um2 against {limit:,.0f} ({source})")

    # A fixed outline was sized from an older netlist and is held as before,
    # with the planned spares where that netlist's outline counted them (the
    # five-lane drop-in of release 4.0). A derived one must start at the
    # target with the planned spares.
    area = 0.0
    for component in floorplan["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    if layout["counts_spares"]:
        spares = planned_spare_area(masters, layout["spare_groups"])
        utilization = (area + spares) / ((core[2] - core[0]) * (core[3] - core[1]))
        checks.expect(abs(utilization - TARGET_UTILIZATION) < UTILIZATION_TOLERANCE, "utilization",
                      f"{100 * utilization:.1f}% of the core at the floorplan, cells and macros with "
                      f"{layout['spare_groups']} planned spare groups ({spares:,.0f} um2)")
    else:
        utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
        checks.expect(abs(utilization - TARGET_UTILIZATION) < UTILIZATION_TOLERANCE, "utilization",
                      f"{100 * utilization:.1f}% of the core at the floorplan, cells and macros")
    return core


def masters_row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(heights, heights[1:]))


def check_macros(checks, placed, masters, core, halo, layout):
    third = (core[2] - core[0]) / 3.0
    middle = (core[0] + third, core[0] + 2 * third)
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    lanes = sum(1 for name, component in macros.items() if component["master"] == TAP_BANK and "gen_lane" in name)
    checks.expect(len(macros) == lanes + 3, "macro_count", f"{len(macros)} macros, {lanes} of them tap banks")

    boxes = {}
    for name, component in sorted(macros.items()):
        status, x, y, orient = component["place"]
        box = outline(component, masters)
        boxes[name] = box
        on_grid = abs(x * 1000 / 5 - round(x * 1000 / 5)) < 1e-6 and abs(y * 1000 / 5 - round(y * 1000 / 5)) < 1e-6
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        clear = box[2] <= middle[0] or box[0] >= middle[1]
        checks.expect(status in ("FIXED", "FIRM") and on_grid and inside, f"macro_legal {name}",
                      f"{status} at {x:.3f} {y:.3f} {orient}")
        checks.expect(clear, f"macro_outside_middle {name}", f"x {box[0]:.2f} to {box[2]:.2f}, middle third {middle[0]:.2f} to {middle[1]:.2f}")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            if overlap:
                checks.expect(False, "macro_overlap", f"{first} and {second}")

    crowding = 0
    for name, component in placed["components"].items():
        if name in macros or component["place"] is None:
            continue
        cell = outline(component, masters)
        for box in boxes.values():
            if cell[0] < box[2] + halo - 1e-6 and box[0] - halo < cell[2] - 1e-6 and \
                    cell[1] < box[3] + halo - 1e-6 and box[1] - halo < cell[3] - 1e-6:
                crowding += 1
                break
    checks.expect(crowding == 0, "macro_keepout", f"{crowding} cells within {halo} um of a macro")

    # Tap banks upright in the east third, each pair facing across its channel
    banks = {}
    for name, component in macros.items():
        lane = re.search(r"gen_lane\[(\d+)\]", name)
        if component["master"] == TAP_BANK and lane:
            banks[int(lane.group(1))] = (name, component)
    arranged = sorted(banks) == layout["lanes"] == list(range(len(banks)))
    checks.expect(arranged, "tap_banks", f"lanes {sorted(banks)}"
                  + ("" if arranged else f", the layout's arrangement places {layout['lanes']}"))
    if not arranged:
        return
    for lane, (name, component) in sorted(banks.items()):
        box = boxes[name]
        edge = pin_edge(component, masters)
        wanted = "east" if lane in layout["pins_east"] else "west"
        upright = box[3] - box[1] > box[2] - box[0]
        checks.expect(upright and box[0] >= middle[1] and edge == wanted, f"tap_bank {lane}",
                      f"{'upright' if upright else 'lying'}, pins {edge}, x {box[0]:.2f}")
    for west, east in layout["channels"]:
        channel = boxes[banks[east][0]][0] - boxes[banks[west][0]][2]
        checks.expect(abs(channel - layout["channel"]) < 0.5, f"bank_channel {west}-{east}", f"{channel:.2f} um")
    east = max(boxes[name][2] for name, _ in banks.values())
    checks.expect(core[2] - east < 0.1 * (core[2] - core[0]), "banks_pushed_east",
                  f"{core[2] - east:.2f} um from the east edge of the core")

    for name, component in macros.items():
        box = boxes[name]
        edge = pin_edge(component, masters)
        if "correlation_bank" in name:
            upright = box[3] - box[1] > box[2] - box[0]
            checks.expect(upright and box[2] <= middle[0] and edge == "west", "correlation_bank",
                          f"{'upright' if upright else 'lying'}, pins {edge}, east edge {box[2]:.2f}")
        elif "history1" in name:
            checks.expect(box[2] <= middle[0] and abs(box[3] - core[3]) < 5.0 and edge == "south", "history1",
                          f"north edge {box[3]:.2f}, pins {edge}")
        elif "history2" in name:
            checks.expect(box[2] <= middle[0] and abs(box[1] - core[1]) < 5.0 and edge == "north", "history2",
                          f"south edge {box[1]:.2f}, pins {edge}")


def check_regions(checks, placed, masters, core):
    """Cells by third over the rows of that third, which the keep-outs have already cut."""
    third = (core[2] - core[0]) / 3.0
    row_height = masters_row_height(placed)
    for index, name in enumerate(("west", "middle", "east")):
        x0 = core[0] + index * third
        x1 = x0 + third
        rows = sum(max(0.0, min(x1, row[2]) - max(x0, row[0])) * row_height for row in placed["rows"])
        cells = 0.0
        for component in placed["components"].values():
            master = masters[component["master"]]
            if component["place"] is None or master["class"] != "CORE":
                continue
            box = outline(component, masters)
            if x0 <= (box[0] + box[2]) / 2.0 < x1:
                cells += (box[2] - box[0]) * (box[3] - box[1])
        use = cells / rows if rows else 1.0
        checks.expect(use <= REGION_LIMIT, f"region_use {name}",
                      f"{cells:.0f} um2 of cells on {rows:.0f} um2 of rows, {100 * use:.1f}%")


def pin_side(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(checks, placed, core):
    die = placed["die"]
    third = (core[2] - core[0]) / 3.0
    middle = (core[0] + third, core[0] + 2 * third)
    sides = {"west": [r"s_axis_.*", "core_clk", "core_rst_n", "scan_en", "test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
             "east": [r"m_axis_.*"],
             "north": ["tx_clk", "tx_rst_n", r"tx_bus_in\[\d+\]", "scan_tx_in"],
             "south": [r"tx_bus_out\[\d+\]", "scan_tx_out"]}
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        wanted = [side for side, patterns in sides.items() if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if len(wanted) != 1 or pin["location"] is None or pin_side(pin, die) != wanted[0]:
            misplaced.append(name)
    checks.expect(not misplaced, "pin_sides", f"{len(misplaced)} misplaced {misplaced[:6]}")

    layers = {pin["layer"] for pin in placed["pins"].values() if not pin["special"]}
    checks.expect(layers <= set(SIGNAL_LAYERS), "pin_layers", f"{sorted(layers)}")

    for bus in ("tx_bus_in", "tx_bus_out"):
        xs = [placed["pins"][f"{bus}[{bit}]"]["location"][0] for bit in range(128) if f"{bus}[{bit}]" in placed["pins"]]
        ordered = len(xs) == 128 and all(a < b for a, b in zip(xs, xs[1:]))
        within = bool(xs) and min(xs) >= middle[0] and max(xs) <= middle[1]
        checks.expect(ordered and within, f"{bus}_order",
                      f"{len(xs)} bits, x {min(xs, default=0):.2f} to {max(xs, default=0):.2f}, bit 0 west")
        scan = "scan_tx_in" if bus == "tx_bus_in" else "scan_tx_out"
        if scan in placed["pins"] and xs:
            x = placed["pins"][scan]["location"][0]
            beside = min(abs(x - xs[0]), abs(x - xs[-1])) < 20.0
            checks.expect(beside, f"{scan}_beside_bus", f"x {x:.2f}")


def check_edge_pins(checks, placed, core):
    """Pins placed by the floorplan's edge rules, each group of ports on its own edge."""
    die = placed["die"]
    third = (core[2] - core[0]) / 3.0
    middle = (core[0] + third, core[0] + 2 * third)
    pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}

    def off_edge(names, edge):
        return [name for name in names if name not in pins or pins[name]["location"] is None
                or pin_side(pins[name], die) != edge]

    # The bus in bit order across the middle third, the neighbours' order
    for bus, edge, rule in (("tx_bus_in", "north", "bus_in_pins"), ("tx_bus_out", "south", "bus_out_pins")):
        names = [f"{bus}[{bit}]" for bit in range(128)]
        away = off_edge(names, edge)
        xs = [pins[name]["location"][0] for name in names if name in pins and pins[name]["location"]]
        back = [bit + 1 for bit, (a, b) in enumerate(zip(xs, xs[1:])) if b <= a]
        within = len(xs) == 128 and min(xs) >= middle[0] and max(xs) <= middle[1]
        checks.expect(not away and not back and within, rule,
                      f"{128 - len(away)} of 128 bits on the {edge} edge, x {min(xs, default=0):.2f} to "
                      f"{max(xs, default=0):.2f} in a middle third of {middle[0]:.2f} to {middle[1]:.2f}, "
                      f"{len(back)} out of bit order" + (f" from bit {back[0]}" if back else "")
                      + (f", off the edge {away[:3]}" if away else ""))

    # Streams, clocks, resets and scan ports
    receive = sorted(name for name in pins if name.startswith("s_axis_"))
    output = sorted(name for name in pins if name.startswith("m_axis_"))
    core_ports = ["core_clk", "core_rst_n", "scan_en", "test_mode"] + \
        [f"scan_{side}[{index}]" for index in range(CORE_CHAINS) for side in ("in", "out")]
    groups = (("receive_stream_pins", receive, "west"), ("output_stream_pins", output, "east"),
              ("core_control_pins", core_ports, "west"),
              ("tx_control_pins", ["tx_clk", "tx_rst_n", "scan_tx_in"], "north"),
              ("tx_scan_out_pin", ["scan_tx_out"], "south"))
    for rule, names, edge in groups:
        away = off_edge(names, edge)
        checks.expect(bool(names) and not away, rule,
                      f"{len(names) - len(away)} of {len(names)} on the {edge} edge" + (f", not there {away[:4]}" if away else ""))

    ruled = {name for bus in ("tx_bus_in", "tx_bus_out") for name in (f"{bus}[{bit}]" for bit in range(128))}
    ruled |= {name for _, names, _ in groups for name in names}
    stray = sorted(set(pins) - ruled)
    checks.expect(not stray, "pins_by_rule", f"{len(pins) - len(stray)} of {len(pins)} signal pins under a rule {stray[:4]}")

    layers = {pin["layer"] for pin in pins.values()}
    checks.expect(layers <= set(SIGNAL_LAYERS), "pin_layers", f"{sorted(layers)}")


def check_layers(checks, placed, settings):
    low, high = settings.get("signal_layers", "-").split("-")
    checks.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "signal_layers", f"{low} to {high}")
    checks.expect("TopMetal2" not in placed["special_layers"], "no_topmetal2",
                  f"supply layers {sorted(placed['special_layers'])}")


def row_totals(design):
    return len(design["rows"]), sum(row[2] - row[0] for row in design["rows"])


def check_rows(checks, floorplan, later):
    """Every row of the floorplan must still be there after the grid and after placement."""
    count, length = row_totals(floorplan)
    for stage, design in later:
        after_count, after_length = row_totals(design)
        checks.expect(after_count == count and abs(after_length - length) < 1e-3, f"rows_kept {stage}",
                      f"{count} rows of {length:.2f} um at the floorplan, {after_count} of {after_length:.2f} um {stage}")


def metal5_pad(design, vias):
    """The Metal5 extent of a stack of vias at one point, as half sizes."""
    sizes = [design["via_metal"].get(via[1], {}).get("Metal5", (0.0, 0.0)) for via in vias]
    return max(size[0] for size in sizes), max(size[1] for size in sizes)


def wire_box(wire):
    half = wire["width"] / 2.0
    (x0, y0), (x1, y1) = wire["from"], wire["to"]
    if y0 == y1:
        return min(x0, x1), y0 - half, max(x0, x1), y0 + half
    return x0 - half, min(y0, y1), x0 + half, max(y0, y1)


def check_grid(checks, design, core, settings):
    """Metal5 straps across the core, joined to every TopMetal1 strap they cross, and a via on every rail."""
    row_height = masters_row_height(design)
    unknown = sorted({via for _, via, _, _ in design["vias"] if via not in design["via_layers"]})
    checks.expect(not unknown, "grid_vias_known", f"{len(unknown)} vias without a definition {unknown[:3]}")
    width = core[2] - core[0]
    straps = sorted((wire for wire in design["wires"] if wire["layer"] == "Metal5" and wire["kind"] == "STRIPE"
                     and wire["from"][1] == wire["to"][1] and abs(wire["to"][0] - wire["from"][0]) >= width - 1e-3),
                    key=lambda wire: wire["from"][1])
    ys = [core[1]] + [wire["from"][1] for wire in straps] + [core[3]]
    gaps = [b - a for a, b in zip(ys, ys[1:])]
    limit = (int(settings["metal5_strap_rows"]) + 2 * STRAP_SHIFT_ROWS) * row_height
    nets = {wire["net"] for wire in straps}
    checks.expect(len(straps) > 1 and max(gaps) <= limit and nets == {"VDD", "VSS"}, "metal5_straps",
                  f"{len(straps)} straps across the core, {sorted(nets)}, mean pitch "
                  f"{(ys[-2] - ys[1]) / max(1, len(straps) - 1):.2f} um, widest gap {max(gaps):.2f} um against {limit:.2f}")

    # A crossing is joined by a Metal5 to TopMetal1 via whose Metal5 pad, with
    # that of any via stacked under it, overlaps the crossing
    stacks = {}
    for via in design["vias"]:
        stacks.setdefault((via[0], via[2], via[3]), []).append(via)
    joins = []
    for (net, x, y), vias in stacks.items():
        if any(set(design["via_layers"].get(via[1], ())) == {"Metal5", "TopMetal1"} for via in vias):
            joins.append((net, x, y) + metal5_pad(design, vias))
    topmetal1 = [wire for wire in design["wires"] if wire["layer"] == "TopMetal1" and wire["kind"] == "STRIPE"
                 and wire["from"][0] == wire["to"][0]]
    crossings = 0
    missing = []
    for strap in straps:
        strap_box = wire_box(strap)
        for top in topmetal1:
            if top["net"] != strap["net"]:
                continue
            top_box = wire_box(top)
            box = (max(strap_box[0], top_box[0]), max(strap_box[1], top_box[1]),
                   min(strap_box[2], top_box[2]), min(strap_box[3], top_box[3]))
            if box[0] >= box[2] or box[1] >= box[3]:
                continue
            crossings += 1
            if not any(net == strap["net"] and x - half_x < box[2] and box[0] < x + half_x
                       and y - half_y < box[3] and box[1] < y + half_y for net, x, y, half_x, half_y in joins):
                missing.append(f"{strap['net']} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})")
    checks.expect(crossings > 0 and not missing, "metal5_joins",
                  f"{crossings - len(missing)} of {crossings} crossings with TopMetal1 straps have a via {missing[:5]}")

    rail_vias = {}
    for via in design["vias"]:
        if design["via_layers"].get(via[1], ("",))[0] == "Metal1":
            rail_vias.setdefault((via[0], round(via[3], 3)), []).append(via[2])
    rails = [wire for wire in design["wires"] if wire["layer"] == "Metal1" and wire["kind"] == "FOLLOWPIN"]
    bare = []
    for rail in rails:
        x0, x1 = sorted((rail["from"][0], rail["to"][0]))
        xs = rail_vias.get((rail["net"], round(rail["from"][1], 3)), [])
        if not any(x0 - 1e-6 <= x <= x1 + 1e-6 for x in xs):
            bare.append(f"{rail['net']} {x0:.2f}-{x1:.2f} at y {rail['from'][1]:.2f}")
    checks.expect(rails and not bare, "rails_with_vias", f"{len(rails) - len(bare)} of {len(rails)} rail pieces have a via {bare[:3]}")


def check_bands(checks, placed, masters, core, band_rows):
    row_height = masters_row_height(placed)
    for group, port, edge in (("bus_stage1", "tx_bus_in", "north"), ("bus_stage2", "tx_bus_out", "south")):
        region = placed["regions"].get(group)
        members = placed["groups"].get(group, {}).get("members", [])
        if region is None:
            checks.expect(False, f"{group}_band", "no region")
            continue
        rows = round((region[3] - region[1]) / row_height)
        at_edge = abs(region[3] - core[3]) < 1e-3 if edge == "north" else abs(region[1] - core[1]) < 1e-3
        outside = 0
        for name in members:
            component = placed["components"].get(name)
            if component is None or component["place"] is None:
                outside += 1
                continue
            box = outline(component, masters)
            if box[0] < region[0] - 1e-6 or box[2] > region[2] + 1e-6 or box[1] < region[1] - 1e-6 or box[3] > region[3] + 1e-6:
                outside += 1
        checks.expect(rows == band_rows and at_edge and outside == 0, f"{group}_band",
                      f"{rows} rows at the {edge} edge, {len(members)} members, {outside} outside")

        # Bit order of the stage: x of each bit's flop against its bit index
        xs = []
        for bit in range(128):
            flop = bus_flop(placed, masters, f"{port}[{bit}]", edge == "north")
            if flop:
                xs.append(outline(placed["components"][flop], masters)[0])
        inversions = sum(1 for a, b in zip(xs, xs[1:]) if b < a - 20.0)
        checks.expect(len(xs) == 128 and inversions <= 4, f"{group}_bit_order",
                      f"{len(xs)} flops found, {inversions} steps back by over 20 um")


def bus_flop(placed, masters, port, input_side):
    net = placed["pins"].get(port, {}).get("net")
    for _ in range(4):
        if net is None:
            return None
        terms = placed["nets"].get(net, [])
        if input_side:
            loads = [(inst, pin) for inst, pin in terms if inst != "PIN"]
            flops = [inst for inst, pin in loads if pin == "D"]
            if flops:
                return flops[0]
            buffers = [inst for inst, pin in loads if pin == "A"]
            if not buffers:
                return None
            net = net_of(placed, buffers[0], "X")
        else:
            driver = driver_of(placed, masters, net)
            if driver is None or driver[0] == "PIN":
                return None
            if "SCD" in masters[placed["components"][driver[0]]["master"]]["pins"]:
                return driver[0]
            net = net_of(placed, driver[0], "A")
    return None


def scan_loads(placed, net, pin_name="SCD", depth=12):
    """Scan inputs (or ports) that a net reaches, through the buffers and inverter pairs that repair put in."""
    found = []
    for inst, pin in placed["nets"].get(net, []):
        if pin_name == "PIN" and inst == "PIN":
            found.append(pin)
        elif pin_name != "PIN" and pin == pin_name:
            found.append(inst)
        elif pin == "A" and depth > 0 and inst != "PIN":
            master = placed["components"][inst]["master"]
            output = "X" if "_buf_" in master else "Y" if "_inv_" in master else None
            if output:
                found.extend(scan_loads(placed, net_of(placed, inst, output), pin_name, depth - 1))
    return found


def check_chains(checks, placed, masters):
    flops = {name for name, component in placed["components"].items()
             if "SCD" in masters[component["master"]]["pins"] and "GCLK" not in masters[component["master"]]["pins"]}
    plain = [name for name, component in placed["components"].items()
             if masters[component["master"]]["class"] == "CORE" and "CLK" in masters[component["master"]]["pins"]
             and "SCD" not in masters[component["master"]]["pins"] and "GCLK" not in masters[component["master"]]["pins"]]
    checks.expect(not plain, "all_scan", f"{len(plain)} flops without scan {plain[:3]}")

    resets = {pin for pin in placed["pins"] if re.fullmatch(r"\w*rst_n", pin)}
    first_stages = set()
    for name in flops:
        net = net_of(placed, name, "D")
        if net and trace_back(placed, masters, net, through=("A",)) in resets:
            first_stages.add(name)

    chains = {}
    seen = set()
    for index in range(CORE_CHAINS):
        chains[f"scan_in[{index}]"] = f"scan_out[{index}]"
    chains["scan_tx_in"] = "scan_tx_out"
    lengths = {}
    members = {}
    for scan_in, scan_out in chains.items():
        net = placed["pins"].get(scan_in, {}).get("net")
        order = []
        members[scan_in] = order
        while net is not None:
            loads = scan_loads(placed, net)
            if len(loads) != 1 or loads[0] in seen:
                break
            order.append(loads[0])
            seen.add(loads[0])
            net = net_of(placed, loads[0], "Q")
        ends_at_port = net is not None and scan_out in scan_loads(placed, net, "PIN")
        roots = {trace_back(placed, masters, net_of(placed, flop, "CLK")) for flop in order}
        last_stage = bool(order) and order[-1] in first_stages
        lengths[scan_in] = len(order)
        checks.expect(ends_at_port and len(roots) == 1 and not last_stage, f"chain {scan_in}",
                      f"{len(order)} flops to {scan_out if ends_at_port else 'nowhere'}, clocks {sorted(r or '?' for r in roots)}"
                      + (", ends on a synchronizer's first stage" if last_stage else ""))
    checks.expect(seen == flops, "chains_cover", f"{len(seen)} of {len(flops)} scan flops in a chain")
    core = [lengths[f"scan_in[{index}]"] for index in range(CORE_CHAINS)]
    checks.expect(max(core) - min(core) <= 2, "chains_balanced", f"core chains of {min(core)} to {max(core)} flops")
    return members


# Spares

def spare_cells(design):
    """Spare instances by group number, and the spare names that give no group."""
    groups = {}
    stray = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
        else:
            stray.append(name)
    return groups, sorted(stray)


def spare_role(master):
    if master in SPARE_GATES:
        return "gate"
    return {SPARE_FLOP: "flop", SPARE_TIE_LOW: "tie low", SPARE_TIE_HIGH: "tie high"}.get(master, "other")


def centre(component, masters):
    box = outline(component, masters)
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def spare_inventory(design, groups):
    """What differs from the group's cell list, by group."""
    wanted = dict(SPARE_GATES, **{SPARE_FLOP: 1, SPARE_TIE_HIGH: 1})
    problems = {}
    for number, names in groups.items():
        counts = {}
        unplaced = 0
        for name in names:
            component = design["components"][name]
            counts[component["master"]] = counts.get(component["master"], 0) + 1
            if component["place"] is None:
                unplaced += 1
        differences = [f"{counts.get(master, 0)} {master}" for master in sorted(set(wanted) | set(counts))
                       if master != SPARE_TIE_LOW and counts.get(master, 0) != wanted.get(master, 0)]
        if SPARE_TIE_LOW not in counts:
            differences.append(f"no {SPARE_TIE_LOW}")
        if unplaced:
            differences.append(f"{unplaced} unplaced")
        if differences:
            problems[number] = differences
    return problems


def buffered_root(design, masters, net, depth=40):
    """The input port behind a net through buffers and inverters alone, else where the trace stopped."""
    for _ in range(depth):
        driver = driver_of(design, masters, net)
        if driver is None:
            return None, f"undriven net {net}"
        inst, _ = driver
        if inst == "PIN":
            return driver[1], None
        master = design["components"][inst]["master"]
        if not re.match(r"sg13g2_(buf|inv)_\d+$", master):
            return None, f"{inst} ({master})"
        net = net_of(design, inst, "A")
        if net is None:
            return None, f"{inst} with its input open"
    return None, f"over {depth} buffers"


def spare_connections(design, masters, groups):
    """Connection faults of the spare cells by rule, and the most inputs on one tie."""
    faults = {rule: [] for rule in ("gate_inputs", "gate_outputs", "ties", "flop_ties", "flop_clock", "flop_scan_enable")}
    fanout = 0
    for _, names in sorted(groups.items()):
        roles = {name: spare_role(design["components"][name]["master"]) for name in names}

        def own_tie(net, role):
            driver = driver_of(design, masters, net) if net else None
            return driver is not None and roles.get(driver[0]) == role

        for name in names:
            master = masters[design["components"][name]["master"]]
            signals = {pin: data["direction"] for pin, data in master["pins"].items() if data["use"] == "SIGNAL"}
            if roles[name] == "gate":
                for pin, direction in signals.items():
                    net = net_of(design, name, pin)
                    if direction == "INPUT" and not own_tie(net, "tie low"):
                        faults["gate_inputs"].append(f"{name}/{pin} on {net or 'no net'}")
                    elif direction == "OUTPUT" and net is not None:
                        others = [f"{inst}/{other}" for inst, other in design["nets"][net] if (inst, other) != (name, pin)]
                        if others:
                            faults["gate_outputs"].append(f"{name}/{pin} shares {net} with {', '.join(others[:2])}")
            elif roles[name] in ("tie low", "tie high"):
                allowed = "D" if roles[name] == "tie low" else "RESET_B"
                for pin, direction in signals.items():
                    net = net_of(design, name, pin)
                    if direction != "OUTPUT" or net is None:
                        continue
                    loads = [(inst, other) for inst, other in design["nets"][net] if (inst, other) != (name, pin)]
                    fanout = max(fanout, len(loads))
                    if len(loads) > TIE_FANOUT:
                        faults["ties"].append(f"{name} drives {len(loads)} inputs")
                    for inst, other in loads:
                        role = roles.get(inst)
                        if not ((role == "flop" and other == allowed) or (role == "gate" and roles[name] == "tie low")):
                            faults["ties"].append(f"{name} drives {inst}/{other}")
            elif roles[name] == "flop":
                if not own_tie(net_of(design, name, "D"), "tie low"):
                    faults["flop_ties"].append(f"{name}/D on {net_of(design, name, 'D') or 'no net'}")
                if not own_tie(net_of(design, name, "RESET_B"), "tie high"):
                    faults["flop_ties"].append(f"{name}/RESET_B on {net_of(design, name, 'RESET_B') or 'no net'}")
                for pin, port, rule in (("CLK", "core_clk", "flop_clock"), ("SCE", "scan_en", "flop_scan_enable")):
                    net = net_of(design, name, pin)
                    root, stop = buffered_root(design, masters, net) if net else (None, "no net")
                    if root != port:
                        faults[rule].append(f"{name}/{pin} from {root or stop}")
    return faults, fanout


def spare_position(design, masters, names):
    """Centre of the bounding box of a group's placed gates."""
    boxes = [outline(design["components"][name], masters) for name in names
             if design["components"][name]["place"] and spare_role(design["components"][name]["master"]) == "gate"]
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)


def config_registers(design, masters):
    registers = {}
    for name, component in design["components"].items():
        pins = masters[component["master"]]["pins"]
        if name.startswith(CONFIG_UNIT) and "CLK" in pins and "GCLK" not in pins and component["place"]:
            registers[name] = centre(component, masters)
    return registers


def spare_reach(design, masters, groups):
    """The figures of both reach rules, distances taken as |dx| + |dy| between centres."""
    positions = {}
    for number, names in groups.items():
        position = spare_position(design, masters, names)
        if position:
            positions[number] = position
    and2 = [centre(design["components"][name], masters) for names in groups.values() for name in names
            if design["components"][name]["master"] == SPARE_AND2 and design["components"][name]["place"]]
    reach = {"registers": 0, "second": (math.inf, None, None), "and2": (0, None),
             "points": 0, "rows": len(design["rows"]), "row_worst": (math.inf, None, None, None, None)}

    # Configuration registers
    registers = config_registers(design, masters)
    reach["registers"] = len(registers)
    second = []
    and2_counts = []
    for name, (x, y) in sorted(registers.items()):
        distances = sorted((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in positions.items())
        nearest = distances[CONFIG_GROUPS - 1] if len(distances) >= CONFIG_GROUPS else (math.inf, None)
        second.append((nearest[0], name, nearest[1]))
        and2_counts.append((sum(1 for ax, ay in and2 if abs(x - ax) + abs(y - ay) <= CONFIG_REACH), name))
    if registers:
        reach["second"] = max(second)
        reach["and2"] = min(and2_counts)

    # Row points, each row sampled end to end on its centre line
    height = masters_row_height(design) if len(design["rows"]) > 1 else 0.0
    worst = (-1.0, None, None, None, None)
    places = sorted(positions.items())
    for (x0, y0, x1, _), row_name in zip(design["rows"], design["row_names"]):
        y = y0 + height / 2.0
        steps = max(1, math.ceil((x1 - x0) / ROW_STEP - 1e-9))
        for index in range(steps + 1):
            x = x0 + (x1 - x0) * index / steps
            distance, number = min(((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in places),
                                   default=(math.inf, None))
            reach["points"] += 1
            if distance > worst[0]:
                worst = (distance, x, y, row_name, number)
    if reach["points"]:
        reach["row_worst"] = worst
    return reach


def microns_or_none(distance):
    return "no group" if math.isinf(distance) else f"{distance:.1f} um"


def describe_reach(reach):
    """Lines for the three reach figures, as the check and the spare report print them."""
    distance, register, group = reach["second"]
    count, fewest = reach["and2"]
    row_distance, x, y, row_name, nearest = reach["row_worst"]
    config = (f"{reach['registers']} configuration registers, worst distance to the second-nearest group "
              f"{microns_or_none(distance)} (limit {CONFIG_REACH:g})" + (f" at {register}" if register else "")
              + (f" from g{group}" if group else ""))
    and2 = (f"fewest spare AND2 within {CONFIG_REACH:g} um of a configuration register {count} "
            f"(at least {CONFIG_AND2})" + (f" at {fewest}" if fewest else ""))
    rows = (f"{reach['points']} points on {reach['rows']} rows at most {ROW_STEP:g} um apart, worst distance to the "
            f"nearest group {microns_or_none(row_distance)} (limit {ROW_REACH:g})"
            + (f" at ({x:.2f}, {y:.2f}) in {row_name}" if row_name else "") + (f" from g{nearest}" if nearest else ""))
    return config, and2, rows


def reach_passes(reach):
    return {"config": reach["registers"] > 0 and reach["second"][0] <= CONFIG_REACH,
            "and2": reach["registers"] > 0 and reach["and2"][0] >= CONFIG_AND2,
            "rows": reach["points"] > 0 and reach["row_worst"][0] <= ROW_REACH}


def check_spares(checks, placed, masters, chains):
    groups, stray = spare_cells(placed)
    cells = sum(len(names) for names in groups.values())
    numbers = sorted(groups, key=int)
    checks.expect(bool(groups) and not stray, "spare_groups",
                  f"{len(groups)} groups" + (f" (g{numbers[0]} to g{numbers[-1]})" if numbers else "")
                  + f", {cells} cells, {len(stray)} spare names without a group {stray[:3]}")

    incomplete = spare_inventory(placed, groups)
    listed = [f"g{number}: {', '.join(incomplete[number])}" for number in sorted(incomplete, key=int)[:3]]
    checks.expect(bool(groups) and not incomplete, "spare_inventory",
                  f"{len(groups) - len(incomplete)} of {len(groups)} groups hold exactly their cell list {listed}")

    faults, fanout = spare_connections(placed, masters, groups)
    gates = sum(1 for names in groups.values() for name in names
                if spare_role(placed["components"][name]["master"]) == "gate")
    flops = [name for names in groups.values() for name in names
             if spare_role(placed["components"][name]["master"]) == "flop"]
    checks.expect(bool(groups) and not faults["ties"], "spare_ties",
                  f"at most {fanout} inputs on a tie (limit {TIE_FANOUT}), each tie on its own group's spares "
                  f"{faults['ties'][:3]}")
    checks.expect(gates > 0 and not faults["gate_inputs"], "spare_gate_inputs",
                  f"{gates} gates with every input on a tie-low net of their group {faults['gate_inputs'][:3]}")
    checks.expect(gates > 0 and not faults["gate_outputs"], "spare_gate_outputs",
                  f"{gates} gates with every output unloaded {faults['gate_outputs'][:3]}")
    checks.expect(bool(flops) and not faults["flop_ties"], "spare_flop_ties",
                  f"{len(flops)} flops with D on their group's tie-low and RESET_B on its tie-high {faults['flop_ties'][:3]}")
    checks.expect(bool(flops) and not faults["flop_clock"], "spare_flop_clock",
                  f"{len(flops)} flops clocked from core_clk through buffers and inverters {faults['flop_clock'][:3]}")
    checks.expect(bool(flops) and not faults["flop_scan_enable"], "spare_flop_scan_enable",
                  f"{len(flops)} flops with SCE from scan_en {faults['flop_scan_enable'][:3]}")
    core_chained = {flop for index in range(CORE_CHAINS) for flop in chains.get(f"scan_in[{index}]", [])}
    outside = sorted(set(flops) - core_chained)
    checks.expect(bool(flops) and not outside, "spare_flop_chains",
                  f"{len(flops) - len(outside)} of {len(flops)} flops in a core chain {outside[:3]}")

    reach = spare_reach(placed, masters, groups)
    passes = reach_passes(reach)
    config, and2, rows = describe_reach(reach)
    checks.expect(passes["config"], "spare_reach_config", config)
    checks.expect(passes["and2"], "spare_and2_config", and2)
    checks.expect(passes["rows"], "spare_reach_rows", rows)


def run(arguments):
    masters = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    index_terms(placed)
    settings = read_settings(arguments.settings)
    layout = read_layout(arguments.layout, settings)
    checks = Checks()
    core = check_floorplan(checks, floorplan, masters, die_area_bound(arguments.config), layout)
    check_macros(checks, placed, masters, core, float(settings["macro_halo"]), layout)
    check_regions(checks, placed, masters, core)
    if layout["pin_source"] == "edge_rules":
        check_edge_pins(checks, placed, core)
    else:
        check_pins(checks, placed, core)
    check_layers(checks, placed, settings)
    grid = read_def(arguments.grid)
    check_rows(checks, floorplan, [("after the grid", grid), ("after placement", placed)])
    check_grid(checks, grid, core, settings)
    check_bands(checks, placed, masters, core, int(settings["bus_band_rows"]))
    chains = check_chains(checks, placed, masters)
    check_spares(checks, placed, masters, chains)
    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    return checks.failures


def without_spares(text):
    """A DEF with its spare components gone, nets of spares alone gone and spare pins off the other nets."""
    removed = {"components": 0, "nets": 0}

    def spare(name):
        return unescape(name).startswith("spare_")

    def components(match):
        statements = match.group(2).split(";")
        kept = []
        for statement in statements[:-1]:
            words = statement.split()
            if len(words) > 1 and words[0] == "-" and spare(words[1]):
                removed["components"] += 1
            else:
                kept.append(statement + ";")
        return f"COMPONENTS {len(kept)} ;" + "".join(kept) + statements[-1] + "END COMPONENTS"

    def nets(match):
        statements = match.group(2).split(";")
        kept = []
        for statement in statements[:-1]:
            head, plus, rest = statement.partition("+")
            terms = re.findall(r"\( (\S+) (\S+) \)", head)
            if terms and all(spare(inst) for inst, _ in terms):
                removed["nets"] += 1
                continue
            if any(spare(inst) for inst, _ in terms):
                head = re.sub(r" \( spare_\S+ \S+ \)", "", head)
            kept.append(head + plus + rest + ";")
        return f"NETS {len(kept)} ;" + "".join(kept) + statements[-1] + "END NETS"

    def groups(match):
        statements = match.group(2).split(";")
        kept = []
        for statement in statements[:-1]:
            head, plus, rest = statement.partition("+")
            name = re.match(r"(\s*- \S+)(.*)", head, re.S)
            if name:
                head = name.group(1) + re.sub(r"\s+spare_\S+", "", name.group(2))
            kept.append(head + plus + rest + ";")
        return match.group(1) + "".join(kept) + statements[-1] + "END GROUPS"

    text = re.sub(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", components, text, flags=re.M | re.S)
    text = re.sub(r"^NETS (\d+) ;(.*?)^END NETS", nets, text, flags=re.M | re.S)
    text = re.sub(r"^(GROUPS \d+ ;)(.*?)^END GROUPS", groups, text, flags=re.M | re.S)
    return text, removed


PIN_PLACEMENT = r"(    - {name} [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)"
DIE_AREA = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


def pin_point(text, name):
    statement = re.search(PIN_PLACEMENT.format(name=re.escape(name)), text)
    return (int(statement.group(2)), int(statement.group(3))) if statement else None


def moved_pin(text, name, x, y, orient=None):
    """The DEF text with one pin placed at x, y in database units, or None."""
    statement = re.search(PIN_PLACEMENT.format(name=re.escape(name)), text)
    if statement is None:
        return None
    return (text[:statement.start(2)] + f"{x} {y}" + statement.group(4) + (orient or statement.group(5))
            + text[statement.end(5):])


def bad_run(arguments, folder, label, subject, stage, text, rules):
    """Runs the check with one stage's DEF replaced by text and tells whether every rule failed."""
    if text is None:
        print(f"self test: {label}: the case could not be made")
        return False
    path = os.path.join(folder, f"{stage}.def")
    with open(path, "w") as target:
        target.write(text)
    bad = argparse.Namespace(**vars(arguments))
    setattr(bad, stage, path)
    print(f"self test: {label}")
    missed = set(rules) - set(run(bad))
    print(f"self test: {subject} {'NOT ' if missed else ''}caught" + (f", {sorted(missed)} passed" if missed else ""))
    return not missed


def self_test(arguments):
    """The check must fail on a placed layout with one bus pin moved to the wrong edge, on a grid
    that has dropped the short row pieces between the banks, as the pnr-04 grid did, on the
    placed layout with its spare groups taken out and on a die over the configuration's bound.
    Pins placed by the edge rules must also fail with one bus pin out of bit order and with one
    receive stream pin on the east edge."""
    layout = read_layout(arguments.layout, read_settings(arguments.settings))
    edge_rules = layout["pin_source"] == "edge_rules"
    with open(arguments.placed) as source:
        placed = source.read()
    die = [int(value) for value in re.search(DIE_AREA, placed).groups()]
    results = []
    with tempfile.TemporaryDirectory() as folder:
        text = moved_pin(placed, "tx_bus_in[5]", die[2], die[3] // 2, "W")
        results.append(bad_run(arguments, folder, "tx_bus_in[5] moved to the east edge", "the moved pin was", "placed", text,
                               ["bus_in_pins" if edge_rules else "pin_sides"]))

        with open(arguments.grid) as source:
            text = source.read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        slivers = [row for row in re.finditer(r"^ROW \S+ \S+ \d+ \d+ \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;\n", text, re.M)
                   if int(row.group(1)) * int(row.group(2)) / scale < SLIVER_LENGTH]
        for row in reversed(slivers):
            text = text[:row.start()] + text[row.end():]
        results.append(bool(slivers) and bad_run(
            arguments, folder, f"{len(slivers)} row pieces under {SLIVER_LENGTH:g} um taken out of the grid stage's layout",
            "the removed rows were", "grid", text, ["rows_kept after the grid"]))

        text, removed = without_spares(placed)
        rules = ["spare_groups", "spare_inventory", "spare_reach_config", "spare_and2_config", "spare_reach_rows"]
        results.append(removed["components"] > 0 and bad_run(
            arguments, folder, f"{removed['components']} spare components and {removed['nets']} nets of spares alone "
            "taken out of the placed layout, spare pins taken off the other nets", "the placement without spares was",
            "placed", text, rules))

        # The die is grown about its origin to 2% over the bound, keeping its ratio
        bound, _ = die_area_bound(arguments.config)
        with open(arguments.floorplan) as source:
            text = source.read()
        box = re.search(DIE_AREA, text)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if bound is None:
            text = None
        else:
            x0, y0, x1, y1 = (int(value) for value in box.groups())
            grow = math.sqrt(1.02 * bound * units * units / ((x1 - x0) * (y1 - y0)))
            x1, y1 = x0 + round((x1 - x0) * grow), y0 + round((y1 - y0) * grow)
            text = text[:box.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} )" + text[box.end():]
        results.append(bad_run(arguments, folder, f"floorplan die grown to 2% over the bound of "
                               f"{bound or 0:,.0f} um2", "the die over the bound was", "floorplan", text, ["die_area"]))

        if edge_rules:
            neighbours = [pin_point(placed, f"tx_bus_out[{bit}]") for bit in (41, 42)]
            point = pin_point(placed, "tx_bus_out[40]")
            text = None
            if None not in neighbours and point:
                text = moved_pin(placed, "tx_bus_out[40]", (neighbours[0][0] + neighbours[1][0]) // 2, point[1])
            results.append(bad_run(arguments, folder, "tx_bus_out[40] moved between bits 41 and 42",
                                   "the bus pin out of order was", "placed", text, ["bus_out_pins"]))

            point = pin_point(placed, "s_axis_tvalid")
            text = moved_pin(placed, "s_axis_tvalid", die[2], point[1], "W") if point else None
            results.append(bad_run(arguments, folder, "s_axis_tvalid moved to the east edge",
                                   "the receive stream pin on the east edge was", "placed", text,
                                   ["receive_stream_pins"]))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--grid", required=True, help="DEF of the power grid stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--settings", required=True, help="the flow's settings script")
    parser.add_argument("--layout", required=True, help="the layout's settings script, such as flow/layout_four_lane.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration whose goal bounds the die area")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--self-test", action="store_true",
                        help="also show that moved pins, removed rows, removed spares and a die over the bound fail")
    arguments = parser.parse_args()
    try:
        passed = not run(arguments)
        if arguments.self_test:
            passed = self_test(arguments) and passed
    except (SettingsError, OSError) as error:
        print(f"FAIL  settings: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
