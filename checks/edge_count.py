#!/usr/bin/env python3
"""Clock edges against value-changing loads of every RTL register group, by kind of frame."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_BUILD = Path("/var/cache/grundy_xpic_edge")
DEFAULT_RUNS = ["workload", "restore", "config", "core-reset", "decorrelation"]
MAX_THREADS = 4
SLOT_CYCLES = 12

# Frame kinds in the order of the monitor's index
KINDS = ["reset", "startup", "slot", "snapshot", "drain", "idle", "config", "restore", "restart"]

KIND_RULES = [
    ("reset", "synchronized core reset (rst_n) low before or after the edge"),
    ("startup", "slot_control.startup high (zero-fill of the banks after reset)"),
    ("restore", "frame with a RESTORE command (restore_req or restore_step nonzero)"),
    ("restart", "frame with a RESTART command (restart_req)"),
    ("config", "frame with a configuration beat carried out (cfg_go or cfg_active)"),
    ("snapshot", "symbol frame that captures or writes a snapshot word "
                 "(snapshot_capture or snapshot_write)"),
    ("slot", "frame that starts with slot_start"),
    ("drain", "frame without slot_start while earlier symbols are still in the loop "
              "(slot_control.in_flight nonzero)"),
    ("idle", "frame without slot_start and with an empty loop (input gap or output stall)"),
]

MODEL_PREFIXES = ("sg13g2_", "RM_IHPSG13_")
ROOT_CLOCKS = ("core_clk", "tx_clk")


def fail(message):
    print(f"edge_count: {message}", file=sys.stderr)
    sys.exit(1)


# Bench settings, read from the bench's own make file
def bench_variable(name):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tb/bench.mk",
         "--eval", "print-%: ; @echo $($*)", f"print-{name}"],
        cwd=ROOT, capture_output=True, text=True)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        fail(f"tb/bench.mk gives no value for {name}: {result.stderr.strip()}")
    return value


def design_files(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl_root / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            fail(f"missing RTL file {path}")
    return design["top"], files


def rtl_module_files(files):
    modules = {}
    for path in files:
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            modules[name] = path
    return modules


# Elaborated tree
def elaborate(top, files, models, defines, folder):
    folder.mkdir(parents=True, exist_ok=True)
    tree_file = folder / f"V{top}.tree.json"
    if tree_file.exists():
        tree_file.unlink()
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--timescale", "1ns/1ps", *defines, "--top-module", top,
               "--Mdir", str(folder), *models, *[str(path) for path in files]]
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "elaborate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not tree_file.exists():
        fail(f"elaboration failed, see {folder / 'elaborate.log'}")
    return json.loads(tree_file.read_text())


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def descendants(node):
    for child in children(node):
        yield child
        yield from descendants(child)


def constant(node):
    if node.get("type") != "CONST":
        return None
    match = re.fullmatch(r"(?:\d+)?'s?([hdbo])([0-9a-fA-F_]+)", node["name"])
    if not match:
        return None
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(1)]
    return int(match.group(2).replace("_", ""), base)


class Design:
    def __init__(self, tree, rtl_modules, top):
        self.nodes = {}
        for node in descendants(tree):
            if "addr" in node:
                self.nodes[node["addr"]] = node
        self.rtl_modules = rtl_modules
        self.file_codes = {}
        self.var_scope = {}
        self.units = []
        self.srams = []
        self.models = set()
        modules = [node for node in tree["modulesp"] if node["type"] == "MODULE"]
        for module in modules:
            if module["origName"] in rtl_modules:
                code = module["loc"].split(",")[0]
                self.file_codes[code] = rtl_modules[module["origName"]].name
        tops = [node for node in modules if node["name"] == top]
        if len(tops) != 1:
            fail(f"top module {top} not found in the elaborated tree")
        self.instance(tops[0], "", None, None)

    def where(self, node):
        code, _, place = node.get("loc", "?,?").partition(",")
        return f"{self.file_codes.get(code, code)}:{place.split(':')[0]}"

    # Instances, generate blocks, gates and always_ff blocks
    def instance(self, module, path, parent, cell):
        context = {"module": module, "path": path, "parent": parent, "cell": cell,
                   "gates": [], "blocks": []}
        self.items(module.get("stmtsp", []), context, "")
        for block, scope in context["blocks"]:
            self.unit(block, scope, context)
        if module["origName"].startswith("sram_"):
            self.srams.append({"path": path, "module": module["origName"]})

    def items(self, items, context, scope):
        for item in items:
            kind = item["type"]
            if kind == "VAR":
                self.var_scope[item["addr"]] = scope
            elif kind == "GENBLOCK":
                inner = f"{scope}{item['name']}." if item["name"] else scope
                for key in ("itemsp", "stmtsp"):
                    self.items(item.get(key, []), context, inner)
            elif kind == "CELL":
                self.cell(item, context, scope)
            elif kind == "ALWAYS":
                self.always(item, context, scope)
            else:
                for inner in descendants(item):
                    if inner["type"] in ("CELL", "GENBLOCK") or (
                            inner["type"] == "ALWAYS" and inner.get("keyword") == "always_ff"):
                        fail(f"{inner['type']} inside {kind} at {self.where(inner)} is not handled")

    def cell(self, item, context, scope):
        module = self.nodes.get(item["modp"])
        if module is None:
            fail(f"cell {item['name']} at {self.where(item)} has no module")
        name = module["origName"]
        path = f"{context['path']}{scope}{item['name']}"
        if name == "clock_gate":
            pins = {pin["name"]: pin["exprp"][0] for pin in item.get("pinsp", [])}
            if "gated_clk" not in pins or "clk" not in pins:
                fail(f"clock gate {path} has no clk or gated_clk connection")
            context["gates"].append({"path": path, "scope": scope,
                                     "output": self.signal(pins["gated_clk"]),
                                     "clock": self.signal(pins["clk"])})
        elif name in self.rtl_modules:
            self.instance(module, f"{path}.", context, item)
        elif name.startswith(MODEL_PREFIXES) or module["type"] == "NOTFOUNDMODULE":
            self.models.add(name)
        else:
            fail(f"cell {path} of module {name} is neither RTL nor a PDK model")

    def always(self, item, context, scope):
        keyword = item.get("keyword")
        if keyword == "always_ff":
            context["blocks"].append((item, scope))
            return
        if keyword in ("always_comb", "cont_assign"):
            return
        # Assertions with $past keep their history in simulator variables
        for inner in descendants(item):
            if inner["type"] == "VARREF" and inner.get("access") == "WR" \
                    and not inner["name"].startswith(("_V", "__V")):
                fail(f"register {inner['name']} is assigned in an '{keyword}' block at {self.where(inner)}")

    # Signals as (variable address, constant index)
    def signal(self, node):
        if node["type"] == "VARREF":
            return (node["varp"], None)
        if node["type"] in ("SEL", "ARRAYSEL"):
            source = node["fromp"][0]
            index_node = (node.get("lsbp") or node.get("bitp") or [None])[0]
            index = constant(index_node) if index_node else None
            if source["type"] == "VARREF" and index is not None:
                return (source["varp"], index)
        fail(f"clock expression at {self.where(node)} is not a signal or a constant bit of one")

    def var(self, address):
        node = self.nodes.get(address)
        if node is None or node["type"] != "VAR":
            fail(f"reference {address} does not lead to a variable")
        return node

    # Clock of a block: a root clock, possibly through one clock gate
    def clock(self, signal, context, where):
        variable = self.var(signal[0])
        if variable.get("direction") == "INPUT":
            if context["parent"] is None:
                if variable["name"] not in ROOT_CLOCKS:
                    fail(f"top-level clock {variable['name']} is not one of {ROOT_CLOCKS}")
                return variable["name"], None
            pins = {pin["name"]: pin["exprp"][0] for pin in context["cell"].get("pinsp", [])
                    if pin.get("exprp")}
            if variable["name"] not in pins:
                fail(f"clock port {variable['name']} of {context['path']} is not connected")
            return self.clock(self.signal(pins[variable["name"]]), context["parent"], where)
        for gate in context["gates"]:
            if gate["output"] == signal:
                root, upstream = self.clock(gate["clock"], context, where)
                if upstream is not None:
                    fail(f"clock gate {gate['path']} is fed by another gate")
                return root, gate["path"]
        fail(f"register block at {where}: clock {variable['name']} in {context['path'].rstrip('.') or 'top'} "
             f"is neither a clock port nor a clock gate output")

    # Width and unpacked elements of a variable
    def shape(self, address, where):
        node = self.nodes.get(address)
        if node is None:
            fail(f"type {address} of a register at {where} not found")
        kind = node["type"]
        if kind == "BASICDTYPE":
            if "range" in node:
                high, low = (int(value) for value in node["range"].split(":"))
                return abs(high - low) + 1, []
            widths = {"logic": 1, "bit": 1, "reg": 1, "int": 32, "integer": 32, "byte": 8,
                      "shortint": 16, "longint": 64}
            if node.get("keyword") not in widths:
                fail(f"type {node.get('keyword')} of a register at {where} has no width")
            return widths[node["keyword"]], []
        if kind in ("PACKARRAYDTYPE", "UNPACKARRAYDTYPE"):
            first, last = (int(value) for value in node["declRange"].strip("[]").split(":"))
            width, dimensions = self.shape(node.get("refDTypep") or node["subDTypep"], where)
            count = abs(first - last) + 1
            if kind == "PACKARRAYDTYPE":
                if dimensions:
                    fail(f"packed array of unpacked elements at {where}")
                return width * count, []
            step = 1 if last >= first else -1
            return width, [list(range(first, last + step, step))] + dimensions
        if kind in ("REFDTYPE", "TYPEDEF"):
            return self.shape(node.get("refDTypep") or node.get("subDTypep") or node["dtypep"], where)
        fail(f"register type {kind} at {where} is not handled")

    def unit(self, block, scope, context):
        where = self.where(block)
        senses = [item for tree in block.get("sentreep", []) for item in tree.get("sensesp", [])]
        rising = [item for item in senses if item.get("edgeType") == "POS"]
        others = [item for item in senses if item.get("edgeType") != "POS"]
        if len(rising) != 1 or any(item.get("edgeType") != "NEG" for item in others):
            fail(f"always_ff at {where} in {context['path'] or 'top'} has no single rising clock")
        domain, gate = self.clock(self.signal(rising[0]["sensp"][0]), context, where)

        targets = []
        for node in descendants(block):
            if node["type"] != "ASSIGNDLY":
                continue
            for reference in descendants({"lhsp": node["lhsp"]}):
                if reference["type"] == "VARREF" and reference.get("access") == "WR":
                    if reference["varp"] not in targets:
                        targets.append(reference["varp"])
        if not targets:
            fail(f"always_ff at {where} in {context['path'] or 'top'} assigns no register")

        names = []
        elements = []
        bits = 0
        for address in targets:
            variable = self.var(address)
            if address not in self.var_scope:
                fail(f"register {variable['name']} at {where} is declared outside its instance")
            width, dimensions = self.shape(variable["dtypep"], where)
            base = f"{context['path']}{self.var_scope[address]}{variable['name']}"
            indices = [""]
            for dimension in dimensions:
                indices = [f"{prefix}[{index}]" for prefix in indices for index in dimension]
            elements += [base + suffix for suffix in indices]
            bits += width * len(indices)
            names.append(variable["name"])

        scope_path = f"{context['path']}{scope}"
        self.units.append({
            "index": len(self.units),
            "scope": scope_path,
            "module": context["module"]["origName"],
            "registers": names,
            "elements": elements,
            "bits": bits,
            "domain": domain,
            "gate": gate,
            "group": group_name(scope_path, names),
            "gate_group": wildcard(gate) if gate else "",
            "source": where,
        })


def wildcard(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def group_name(scope, names):
    label = names[0] if len(names) == 1 else f"{names[0]}+{len(names) - 1}"
    return f"{wildcard(scope)}{label}"


# Monitor bound into the top level
def monitor_source(units, srams, top):
    core = [unit for unit in units if unit["domain"] == "core_clk"]
    transmit = [unit for unit in units if unit["domain"] == "tx_clk"]
    ordered = core + transmit
    for position, unit in enumerate(ordered):
        unit["slot"] = position
    core_count = len(core)
    total = len(ordered)
    sram_count = len(srams)
    unit_of_sram = {}
    for index, sram in enumerate(srams):
        matches = [unit["slot"] for unit in core
                   if unit["scope"] == sram["path"] and unit["registers"] == ["read_data"]]
        if len(matches) != 1:
            fail(f"SRAM wrapper {sram['path']} has no single read_data register")
        unit_of_sram[index] = matches[0]

    lines = []
    add = lines.append
    add("// Generated by checks/edge_count.py, do not edit")
    add("module edge_monitor (")
    add("  input logic core_clk,")
    add("  input logic tx_clk,")
    add("  input logic rst_n")
    add(");")
    add("")
    add(f"  localparam int UNITS = {total};")
    add(f"  localparam int CORE_UNITS = {core_count};")
    add(f"  localparam int SRAMS = {max(sram_count, 1)};")
    add(f"  localparam int KINDS = {len(KINDS)};")
    for index, kind in enumerate(KINDS):
        add(f"  localparam int KIND_{kind.upper()} = {index};")
    add("")
    add("  string counts_file;")
    add("  longint edges [KINDS][UNITS];")
    add("  longint loads [KINDS][UNITS];")
    add("  longint unclocked [KINDS][UNITS];")
    add("  longint cycles [KINDS];")
    add("  longint frames [KINDS];")
    add("  longint partial_frames [KINDS];")
    add("  longint frame_edges [UNITS];")
    add("  longint frame_loads [UNITS];")
    add("  longint frame_unclocked [UNITS];")
    add("  longint pending_edges [UNITS];")
    add("  longint pending_loads [UNITS];")
    add("  longint gated_edges [UNITS];")
    add("  longint reads [KINDS][SRAMS];")
    add("  longint loads_after_read [KINDS][SRAMS];")
    add("  longint loads_without_read [KINDS][SRAMS];")
    add("  longint frame_reads [SRAMS];")
    add("  longint frame_after_read [SRAMS];")
    add("  longint frame_without_read [SRAMS];")
    add("  bit reached [UNITS];")
    add("  bit changed [UNITS];")
    add("  bit read_now [SRAMS];")
    add("  bit read_before [SRAMS];")
    add("  bit reset_before = 1'b1;")
    add("  bit startup_before = 1'b1;")
    add("  logic [3:0] phase_before = '0;")
    add("  logic [5:0] flags_before = '0;")
    add("  logic [5:0] frame_flags = '0;")
    add("  int frame_cycles = 0;")
    add("  bit reset_cycle;")
    add("")
    for unit in ordered:
        add(f"  logic [{unit['bits'] - 1}:0] held_{unit['slot']};")
    add("")
    add("  initial begin")
    add("    if (!$value$plusargs(\"edge_counts=%s\", counts_file))")
    add("      $fatal(1, \"edge monitor: no +edge_counts=FILE given\");")
    for unit in ordered:
        if not unit["gate"]:
            add(f"    reached[{unit['slot']}] = 1'b1;")
    add("  end")
    add("")
    add("  // Frame kind, highest first")
    add("  function automatic int frame_kind(input logic [5:0] flags);")
    add("    if (flags[4]) return KIND_RESTORE;")
    add("    if (flags[5]) return KIND_RESTART;")
    add("    if (flags[3]) return KIND_CONFIG;")
    add("    if (flags[2]) return KIND_SNAPSHOT;")
    add("    if (flags[0]) return KIND_SLOT;")
    add("    if (flags[1]) return KIND_DRAIN;")
    add("    return KIND_IDLE;")
    add("  endfunction")
    add("")
    add("  task automatic close_frame();")
    add("    int kind;")
    add("    kind = frame_kind(frame_flags);")
    add("    for (int unit = 0; unit < UNITS; unit++) begin")
    add("      edges[kind][unit] += frame_edges[unit];")
    add("      loads[kind][unit] += frame_loads[unit];")
    add("      unclocked[kind][unit] += frame_unclocked[unit];")
    add("      frame_edges[unit] = 0;")
    add("      frame_loads[unit] = 0;")
    add("      frame_unclocked[unit] = 0;")
    add("    end")
    add("    for (int sram = 0; sram < SRAMS; sram++) begin")
    add("      reads[kind][sram] += frame_reads[sram];")
    add("      loads_after_read[kind][sram] += frame_after_read[sram];")
    add("      loads_without_read[kind][sram] += frame_without_read[sram];")
    add("      frame_reads[sram] = 0;")
    add("      frame_after_read[sram] = 0;")
    add("      frame_without_read[sram] = 0;")
    add("    end")
    add("    cycles[kind] += frame_cycles;")
    add("    frames[kind]++;")
    add(f"    if (frame_cycles != {SLOT_CYCLES}) partial_frames[kind]++;")
    add("    frame_cycles = 0;")
    add("    frame_flags = '0;")
    add("  endtask")
    add("")
    add("  // Values are taken at the falling edge, half a cycle clear of every")
    add("  // rising edge, so the change seen belongs to the rising edge just past")
    add("  // and the enables sampled belong to the next one.")
    add("  always @(negedge core_clk) begin")
    for unit in core:
        value = "{" + ", ".join(unit["elements"]) + "}"
        add(f"    changed[{unit['slot']}] = {value} != held_{unit['slot']};")
        add(f"    held_{unit['slot']} = {value};")
    add("")
    add("    // Cycle of the edge just past")
    add("    reset_cycle = reset_before || !rst_n;")
    add("    if ((reset_cycle || startup_before) && frame_cycles != 0) close_frame();")
    add("    for (int unit = 0; unit < UNITS; unit++) begin")
    add("      if (unit < CORE_UNITS) begin")
    add("        frame_edges[unit] += longint'(reached[unit]);")
    add("        frame_loads[unit] += longint'(changed[unit] && reached[unit]);")
    add("        frame_unclocked[unit] += longint'(changed[unit] && !reached[unit]);")
    add("      end else begin")
    add("        frame_edges[unit] += pending_edges[unit];")
    add("        frame_loads[unit] += pending_loads[unit];")
    add("        pending_edges[unit] = 0;")
    add("        pending_loads[unit] = 0;")
    add("      end")
    add("    end")
    for index, sram in enumerate(srams):
        slot = unit_of_sram[index]
        add(f"    if (changed[{slot}]) begin")
        add(f"      if (read_before[{index}]) frame_after_read[{index}]++;")
        add(f"      else frame_without_read[{index}]++;")
        add("    end")
        add(f"    frame_reads[{index}] += longint'(read_now[{index}]);")
        add(f"    read_before[{index}] = read_now[{index}];")
    add("")
    add("    if (reset_cycle || startup_before) begin")
    add("      frame_cycles = 1;")
    add("      close_frame_as(reset_cycle ? KIND_RESET : KIND_STARTUP);")
    add("    end else begin")
    add("      frame_flags |= flags_before;")
    add("      frame_cycles++;")
    add(f"      if (phase_before == 4'd{SLOT_CYCLES - 1}) close_frame();")
    add("    end")
    add("")
    add("    // State before the next edge")
    add("    reset_before = !rst_n;")
    add("    startup_before = u_slot_control.startup;")
    add("    phase_before = u_slot_control.frame_phase;")
    add("    flags_before = {u_config_regs.restart_req,")
    add("                    u_tap_update.restore_req || u_tap_update.restore_step != 4'd0,")
    add("                    u_slot_control.cfg_go || u_slot_control.cfg_active,")
    add("                    u_tap_update.snapshot_capture || u_tap_update.snapshot_write,")
    add("                    u_slot_control.in_flight != 2'd0,")
    add("                    u_slot_control.slot_start};")
    for unit in core:
        add(f"    reached[{unit['slot']}] = {enable_expression(unit)};")
    for index, sram in enumerate(srams):
        add(f"    read_now[{index}] = {sram['path']}enable && !{sram['path']}write;")
    add("  end")
    add("")
    add("  task automatic close_frame_as(input int kind);")
    add("    for (int unit = 0; unit < UNITS; unit++) begin")
    add("      edges[kind][unit] += frame_edges[unit];")
    add("      loads[kind][unit] += frame_loads[unit];")
    add("      unclocked[kind][unit] += frame_unclocked[unit];")
    add("      frame_edges[unit] = 0;")
    add("      frame_loads[unit] = 0;")
    add("      frame_unclocked[unit] = 0;")
    add("    end")
    add("    for (int sram = 0; sram < SRAMS; sram++) begin")
    add("      reads[kind][sram] += frame_reads[sram];")
    add("      loads_after_read[kind][sram] += frame_after_read[sram];")
    add("      loads_without_read[kind][sram] += frame_without_read[sram];")
    add("      frame_reads[sram] = 0;")
    add("      frame_after_read[sram] = 0;")
    add("      frame_without_read[sram] = 0;")
    add("    end")
    add("    cycles[kind] += frame_cycles;")
    add("    frame_cycles = 0;")
    add("  endtask")
    add("")
    if transmit:
        add("  // Transmit clock, handed to the core cycle that follows")
        add("  always @(negedge tx_clk) begin")
        for unit in transmit:
            value = "{" + ", ".join(unit["elements"]) + "}"
            slot = unit["slot"]
            add(f"    pending_edges[{slot}] += longint'(reached[{slot}]);")
            add(f"    pending_loads[{slot}] += longint'(reached[{slot}] && {value} != held_{slot});")
            add(f"    held_{slot} = {value};")
            add(f"    reached[{slot}] = {enable_expression(unit)};")
        add("  end")
        add("")
    add("  // Gated clocks as the gate cells give them")
    for unit in ordered:
        if unit["gate"]:
            add(f"  always @(posedge {unit['gate']}.gated_clk) gated_edges[{unit['slot']}]++;")
    add("")
    add("  final begin")
    add("    int file;")
    add("    if (frame_cycles != 0) close_frame();")
    add("    file = $fopen(counts_file, \"w\");")
    add("    if (file == 0) $fatal(1, \"edge monitor: cannot write %s\", counts_file);")
    add("    $fwrite(file, \"edge-counts 1\\n\");")
    add("    for (int kind = 0; kind < KINDS; kind++)")
    add("      $fwrite(file, \"cycles %0d %0d %0d %0d\\n\", kind, cycles[kind], frames[kind], partial_frames[kind]);")
    for unit in ordered:
        value = "{" + ", ".join(unit["elements"]) + "}"
        add(f"    $fwrite(file, \"bits %0d %0d\\n\", {unit['slot']}, $bits({value}));")
    add("    for (int unit = 0; unit < UNITS; unit++) begin")
    add("      $fwrite(file, \"gated %0d %0d\\n\", unit, gated_edges[unit]);")
    add("      for (int kind = 0; kind < KINDS; kind++)")
    add("        $fwrite(file, \"count %0d %0d %0d %0d %0d\\n\", unit, kind, edges[kind][unit], loads[kind][unit], unclocked[kind][unit]);")
    add("    end")
    add(f"    for (int sram = 0; sram < {sram_count}; sram++)")
    add("      for (int kind = 0; kind < KINDS; kind++)")
    add("        $fwrite(file, \"read %0d %0d %0d %0d %0d\\n\", sram, kind, reads[kind][sram], loads_after_read[kind][sram], loads_without_read[kind][sram]);")
    add("    $fwrite(file, \"end\\n\");")
    add("    $fclose(file);")
    add("  end")
    add("")
    add("endmodule")
    add("")
    add(f"bind {top} edge_monitor u_edge_monitor (.core_clk(core_clk), .tx_clk(tx_clk), .rst_n(rst_n));")
    return "\n".join(lines) + "\n"


def enable_expression(unit):
    if not unit["gate"]:
        return "1'b1"
    return f"{unit['gate']}.enable | {unit['gate']}.scan_en"


# Build and runs
def build(folder, sources, flags):
    binary = folder / "obj" / "Vgrundy_xpic_tb"
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = folder / "obj" / "inputs.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        print(f"edge_count: build is up to date ({binary})")
        return binary, 0.0
    command = ["verilator", *flags, "-Mdir", str(folder / "obj"), *[str(path) for path in sources]]
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    if result.returncode != 0 or not binary.exists():
        fail(f"verilator build failed, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"edge_count: built {binary} in {elapsed:.0f} s")
    return binary, elapsed


def split_flags(text):
    flags = text.split()
    for position, flag in enumerate(flags[:-1]):
        if flag == "-j":
            flags[position + 1] = str(MAX_THREADS)
    return flags


def run_bench(binary, name, plusargs, folder, period, extra):
    log_file = folder / "runs" / f"{name}.log"
    counts_file = folder / "runs" / f"{name}.counts"
    for path in (log_file, counts_file):
        if path.exists():
            path.unlink()
    command = [str(binary), *plusargs.split(), f"+period_ns={period}", *extra, f"+edge_counts={counts_file}"]
    start = time.monotonic()
    with open(log_file, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return name, result.returncode, time.monotonic() - start


def check_log(name, folder, status=0):
    log_file = folder / "runs" / f"{name}.log"
    if not log_file.exists():
        fail(f"run {name}: missing log {log_file}")
    lines = log_file.read_text(errors="replace").splitlines()
    body = [line for line in lines if not line.startswith("- ")]
    if status != 0 or not body or body[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"run {name} did not end with BENCH PASS (exit {status}), see {log_file}")
    cycle = None
    for line in lines:
        match = re.search(r"passed at cycle (\d+)", line)
        if match:
            cycle = int(match.group(1))
    return cycle


def read_counts(name, folder, units, srams):
    path = folder / "runs" / f"{name}.counts"
    if not path.exists():
        fail(f"run {name}: missing counts file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "edge-counts 1" or lines[-1] != "end":
        fail(f"run {name}: {path} is incomplete")
    counts = {
        "cycles": {}, "frames": {}, "partial": {}, "bits": {}, "gated": {},
        "edges": {}, "loads": {}, "unclocked": {}, "reads": {},
    }
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split()
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            fail(f"run {name}: {path} line {number} is not understood: {line}")
        tag = fields[0]
        if tag == "cycles" and len(values) == 4:
            kind = KINDS[values[0]]
            counts["cycles"][kind], counts["frames"][kind], counts["partial"][kind] = values[1:]
        elif tag == "bits" and len(values) == 2:
            counts["bits"][values[0]] = values[1]
        elif tag == "gated" and len(values) == 2:
            counts["gated"][values[0]] = values[1]
        elif tag == "count" and len(values) == 5:
            key = (values[0], KINDS[values[1]])
            counts["edges"][key], counts["loads"][key], counts["unclocked"][key] = values[2:]
        elif tag == "read" and len(values) == 5:
            counts["reads"][(values[0], KINDS[values[1]])] = tuple(values[2:])
        else:
            fail(f"run {name}: {path} line {number} is not understood: {line}")

    for unit in units:
        slot = unit["slot"]
        if counts["bits"].get(slot) != unit["bits"]:
            fail(f"run {name}: {unit['scope']}{'/'.join(unit['registers'])} has "
                 f"{counts['bits'].get(slot)} bits in simulation, {unit['bits']} elaborated")
        for kind in KINDS:
            if (slot, kind) not in counts["edges"]:
                fail(f"run {name}: no count of unit {slot} in kind {kind}")
            if kind != "reset" and counts["unclocked"][(slot, kind)]:
                fail(f"run {name}: {unit['scope']}{unit['registers'][0]} changed "
                     f"{counts['unclocked'][(slot, kind)]} times without a clock edge in {kind} cycles")
            if counts["loads"][(slot, kind)] > counts["edges"][(slot, kind)]:
                fail(f"run {name}: {unit['scope']}{unit['registers'][0]} loads more often than "
                     f"it is clocked in {kind} cycles")
        # The first rising edge comes before the first sample of the enables
        if unit["gate"] and unit["domain"] == "core_clk":
            sampled = sum(counts["edges"][(slot, kind)] for kind in KINDS)
            if abs(sampled - counts["gated"][slot]) > 1:
                fail(f"run {name}: gate {unit['gate']} passed {counts['gated'][slot]} edges, "
                     f"its sampled enable {sampled}")
    for index in range(len(srams)):
        for kind in KINDS:
            if (index, kind) not in counts["reads"]:
                fail(f"run {name}: no read count of {srams[index]['path']} in kind {kind}")
    return counts


# Tables
def group_table(units, counts_by_run):
    groups = {}
    for unit in units:
        group = groups.setdefault(unit["group"], {
            "name": unit["group"], "units": 0, "bits": 0, "gate": unit["gate_group"],
            "domain": unit["domain"], "registers": unit["registers"], "members": [],
        })
        group["units"] += 1
        group["bits"] += unit["bits"]
        group["members"].append(unit)
    for group in groups.values():
        group["runs"] = {}
        for run, counts in counts_by_run.items():
            figures = {}
            for kind in KINDS:
                keys = [(unit["slot"], kind) for unit in group["members"]]
                edges = sum(counts["edges"][key] for key in keys)
                loads = sum(counts["loads"][key] for key in keys)
                unclocked = sum(counts["unclocked"][key] for key in keys)
                idle_bits = sum(unit["bits"] * (counts["edges"][key] - counts["loads"][key])
                                for unit, key in zip(group["members"], keys))
                figures[kind] = {"edges": edges, "loads": loads, "idle": edges - loads,
                                 "idle_bits": idle_bits, "unclocked": unclocked}
            total = {name: sum(figures[kind][name] for kind in KINDS)
                     for name in ("edges", "loads", "idle", "idle_bits", "unclocked")}
            group["runs"][run] = {"kinds": figures, "total": total}
    return list(groups.values())


def per_slot(value, cycles):
    return SLOT_CYCLES * value / cycles if cycles else 0.0


def gate_label(group):
    return group["gate"] or "none"


def write_run_tables(run, groups, counts, srams, folder):
    cycles = counts["cycles"]
    run_cycles = sum(cycles.values())
    ranked = sorted(groups, key=lambda group: (-group["runs"][run]["total"]["idle_bits"], group["name"]))

    with open(folder / f"{run}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        header = ["group", "registers", "units", "bits", "gate", "clock"]
        for kind in KINDS:
            header += [f"{kind}_edges", f"{kind}_loads", f"{kind}_idle_edges", f"{kind}_idle_flop_edges"]
        header += ["reset_changes_without_edge", "edges_per_slot", "loads_per_slot",
                   "idle_edges_per_slot", "idle_flop_edges_per_slot"]
        writer.writerow(header)
        row = ["cycles of the kind", "", "", "", "", ""]
        for kind in KINDS:
            row += [cycles[kind], "", "", ""]
        writer.writerow(row + ["", run_cycles, "", "", ""])
        row = ["frames of the kind", "", "", "", "", ""]
        for kind in KINDS:
            row += [counts["frames"][kind], "", "", ""]
        writer.writerow(row + ["", f"{run_cycles / SLOT_CYCLES:.1f}", "", "", ""])
        for group in ranked:
            figures = group["runs"][run]
            row = [group["name"], " ".join(group["registers"]), group["units"], group["bits"],
                   gate_label(group), group["domain"]]
            for kind in KINDS:
                figure = figures["kinds"][kind]
                row += [figure["edges"], figure["loads"], figure["idle"], figure["idle_bits"]]
            total = figures["total"]
            row += [total["unclocked"]] + [f"{per_slot(total[name], run_cycles):.3f}"
                                            for name in ("edges", "loads", "idle", "idle_bits")]
            writer.writerow(row)

    lines = [f"Run {run}: {run_cycles} core cycles, {run_cycles / SLOT_CYCLES:.1f} slots of {SLOT_CYCLES} clocks", ""]
    lines.append(f"{'kind':10} {'cycles':>9} {'frames':>8} {'partial':>8}")
    for kind in KINDS:
        lines.append(f"{kind:10} {cycles[kind]:9d} {counts['frames'][kind]:8d} {counts['partial'][kind]:8d}")
    lines.append("")
    lines.append("Edges reaching / changing loads per frame of each kind (per 12 cycles for reset and "
                 "start-up), then per slot over the whole run")
    header = f"{'group':54} {'bits':>5} {'gate':18}"
    for kind in KINDS:
        header += f" {kind:>13}"
    header += f" {'edges/slot':>10} {'loads/slot':>10} {'idle/slot':>10} {'idle f-e/slot':>13}"
    lines.append(header)
    for group in ranked:
        figures = group["runs"][run]
        text = f"{group['name']:54} {group['bits']:5d} {gate_label(group).rsplit('.', 1)[-1]:18}"
        for kind in KINDS:
            figure = figures["kinds"][kind]
            if cycles[kind]:
                text += (f" {per_slot(figure['edges'], cycles[kind]):6.2f}"
                         f"/{per_slot(figure['loads'], cycles[kind]):6.2f}")
            else:
                text += f" {'-':>13}"
        total = figures["total"]
        text += "".join(f" {per_slot(total[name], run_cycles):10.2f}" for name in ("edges", "loads", "idle"))
        text += f" {per_slot(total['idle_bits'], run_cycles):13.1f}"
        lines.append(text)
    overall = sum(group["runs"][run]["total"]["idle_bits"] for group in groups)
    lines.append(f"{'total':54} {sum(group['bits'] for group in groups):5d}"
                 f" {'':18}{' ' * 14 * len(KINDS)}{' ' * 33} {per_slot(overall, run_cycles):13.1f}")
    lines.append("")
    lines.append("SRAM wrappers: reads (enable and not write) and changing loads of read_data")
    lines.append(f"{'wrapper':48} {'reads':>9} {'loads':>9} {'after read':>10} {'no read':>8}")
    for index, sram in enumerate(srams):
        reads, after, without = (sum(counts["reads"][(index, kind)][field] for kind in KINDS) for field in range(3))
        lines.append(f"{sram['path'] + 'read_data':48} {reads:9d} {after + without:9d} {after:10d} {without:8d}")
    (folder / f"{run}.txt").write_text("\n".join(lines) + "\n")


def rst_table(headers, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=100) + [""]


def write_rst(path, command, groups, counts_by_run, srams, runs, ranking_run, run_times, period):
    cycles = {kind: sum(counts["cycles"][kind] for counts in counts_by_run.values()) for kind in KINDS}
    frames = {kind: sum(counts["frames"][kind] for counts in counts_by_run.values()) for kind in KINDS}
    ranking_cycles = sum(counts_by_run[ranking_run]["cycles"].values())
    kinds = [kind for kind, _ in KIND_RULES if cycles[kind]]
    ranked = sorted(groups, key=lambda group: (-group["runs"][ranking_run]["total"]["idle_bits"], group["name"]))

    out = [f".. Generated by: {command}", ""]
    out += ["Clock edges against value-changing loads", "-" * 40, ""]
    out += paragraph(
        "Every register of the RTL, taken as one always_ff block in one instance, was watched in "
        f"simulation of the locked testbench at a core_clk period of {period} ns, in the runs "
        + ", ".join(f"``{run}``" for run in runs) + ". An edge reaches an ungated register on every "
        "cycle of its clock, and a gated register on every cycle in which its gate's enable is high. "
        "A changing load is an edge after which any bit of the group differs. Idle edges are the "
        "rest, and idle flop-edges weigh them by the bits of the group. Changes made by the "
        "asynchronous reset without an edge are not loads.")
    out += paragraph(
        "Start-up and reset are classified cycle by cycle. After start-up every 12-clock frame "
        "(frame_phase 0 to 11) takes the first kind below whose signal is seen in any of its cycles. "
        "The transmit-clock registers are counted with the core cycle in which their edge falls.")
    out += rst_table(["kind", "recognised by", "cycles", "frames"],
                     [[kind, rule, cycles[kind], "-" if kind in ("reset", "startup") else frames[kind]]
                      for kind, rule in KIND_RULES], ["l", "l", "r", "r"])
    out.append("")
    out += paragraph(
        f"The groups are ranked by idle flop-edges per slot in the ``{ranking_run}`` run, where a "
        f"slot is 12 clocks averaged over all {ranking_cycles} cycles of that run. The kind columns "
        f"give idle flop-edges per frame of that kind from the counts of all {len(runs)} runs summed "
        "(per 12 cycles for reset and start-up). A name with ``[*]`` sums its generate copies, each "
        "behind its own gate where it has one. Its bits, edges and loads are totals over the copies, "
        "and its idle flop-edges weigh each copy by its own bits. ``+N`` stands for N more "
        "registers of the same block, listed after the table.")
    headers = ["rank", "group", "bits", "gate", "edges /slot", "loads /slot", "idle f-e /slot"] + kinds
    rows = []
    kind_totals = {kind: 0 for kind in kinds}
    for rank, group in enumerate(ranked, start=1):
        total = group["runs"][ranking_run]["total"]
        row = [rank, f"``{group['name']}``", group["bits"], gate_label(group).rsplit(".", 1)[-1],
               f"{per_slot(total['edges'], ranking_cycles):.2f}", f"{per_slot(total['loads'], ranking_cycles):.2f}",
               f"{per_slot(total['idle_bits'], ranking_cycles):.1f}"]
        for kind in kinds:
            idle_bits = sum(group["runs"][run]["kinds"][kind]["idle_bits"] for run in runs)
            kind_totals[kind] += idle_bits
            row.append(f"{per_slot(idle_bits, cycles[kind]):.0f}")
        rows.append(row)
    overall = sum(group["runs"][ranking_run]["total"]["idle_bits"] for group in groups)
    rows.append(["total", "all groups", sum(group["bits"] for group in groups), "", "", "",
                 f"{per_slot(overall, ranking_cycles):.0f}"]
                + [f"{per_slot(kind_totals[kind], cycles[kind]):.0f}" for kind in kinds])
    out += rst_table(headers, rows, ["l", "l", "r", "l", "r", "r", "r"] + ["r"] * len(kinds))
    out.append("")
    out.append("Registers of the blocks named with ``+N``:")
    out.append("")
    for group in sorted(groups, key=lambda group: group["name"]):
        if len(group["registers"]) > 1:
            out.append(f"- ``{group['name']}``: " + ", ".join(group["registers"]))
    out.append("")
    out += paragraph(
        "The SRAM wrappers register the macro output on every cycle. A read is a cycle with enable "
        "high and write low, and every changing load of ``read_data`` should come in the cycle "
        f"after one. Counts of the {len(runs)} runs summed:")
    sram_rows = []
    for index, sram in enumerate(srams):
        reads, after, without = (sum(counts["reads"][(index, kind)][field]
                                     for counts in counts_by_run.values() for kind in KINDS)
                                 for field in range(3))
        sram_rows.append([f"``{sram['path']}read_data``", reads, after, without])
    out += rst_table(["wrapper", "reads", "loads after a read", "other loads"], sram_rows, ["l", "r", "r", "r"])
    out.append("")
    out += paragraph("Runs, each on one simulator thread with the monitor bound in:")
    out += rst_table(["run", "cycles", "seconds"],
                     [[run, sum(counts_by_run[run]["cycles"].values()),
                       f"{run_times[run]:.1f}" if run in run_times else "-"] for run in runs],
                     ["l", "r", "r"])
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path(os.environ.get("EDGE_DIR", DEFAULT_BUILD)))
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS)
    parser.add_argument("--rank-run", default="workload")
    parser.add_argument("--period-ns", default="6.25")
    parser.add_argument("--jobs", type=int, default=MAX_THREADS)
    parser.add_argument("--plusargs", nargs="*", default=[], help="added to every run")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="folder that holds the design's RTL paths")
    parser.add_argument("--no-run", action="store_true", help="tabulate the counts of earlier runs")
    parser.add_argument("--rst", type=Path, default=ROOT / "runs" / "power-edges.rst.inc")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_THREADS:
        fail(f"--jobs must be 1 to {MAX_THREADS}")
    if args.rank_run not in args.runs:
        fail(f"ranking run {args.rank_run} is not among the runs")
    folder = args.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "runs").mkdir(exist_ok=True)
    (folder / "tables").mkdir(exist_ok=True)

    # Registers of the elaborated design
    top, files = design_files(args.rtl_root.resolve())
    models = bench_variable("BENCH_MODELS").split()
    for model in models:
        if not Path(model).is_file():
            fail(f"missing simulation model {model}")
    flags = split_flags(bench_variable("BENCH_VERILATOR_FLAGS"))
    defines = [flag for flag in flags if flag.startswith("-D")]
    tree = elaborate(top, files, models, defines, folder / "tree")
    design = Design(tree, rtl_module_files(files), top)
    units = design.units
    srams = design.srams
    monitor = monitor_source(units, srams, top)
    (folder / "edge_monitor.sv").write_text(monitor)
    (folder / "units.json").write_text(json.dumps(units, indent=1) + "\n")
    print(f"edge_count: {len(units)} register blocks, {sum(unit['bits'] for unit in units)} flops, "
          f"{len(srams)} SRAM wrappers, models not counted: {', '.join(sorted(design.models))}")

    # Build and run
    bench_tb = ROOT / "tb" / "grundy_xpic_tb.sv"
    sources = models + [str(path) for path in files] + [str(bench_tb), str(folder / "edge_monitor.sv")]
    run_times = {}
    build_time = 0.0
    plusargs = {run: bench_variable(f"bench_args_{run}") for run in args.runs}
    if not args.no_run:
        binary, build_time = build(folder, sources, flags)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_bench, binary, run, plusargs[run], folder, args.period_ns, args.plusargs)
                    for run in args.runs]
            for job in concurrent.futures.as_completed(jobs):
                name, status, elapsed = job.result()
                run_times[name] = elapsed
                print(f"edge_count: run {name} exit {status} in {elapsed:.1f} s")
                check_log(name, folder, status)
        (folder / "runs" / "times.json").write_text(json.dumps(run_times) + "\n")
    else:
        times_file = folder / "runs" / "times.json"
        if times_file.exists():
            run_times = json.loads(times_file.read_text())

    counts_by_run = {}
    for run in args.runs:
        check_log(run, folder)
        counts_by_run[run] = read_counts(run, folder, units, srams)

    groups = group_table(units, counts_by_run)
    for run in args.runs:
        write_run_tables(run, groups, counts_by_run[run], srams, folder / "tables")
    command = "python3 checks/edge_count.py" + ("" if folder == DEFAULT_BUILD else f" --build {folder}")
    if args.rtl_root.resolve() != ROOT.resolve():
        command += f" --rtl-root {args.rtl_root}"
    if args.rst.resolve() != (ROOT / "runs" / "power-edges.rst.inc").resolve():
        command += f" --rst {os.path.relpath(args.rst, ROOT)}"
    write_rst(args.rst, command, groups, counts_by_run, srams, args.runs, args.rank_run, run_times,
              args.period_ns)
    print(f"edge_count: tables in {folder / 'tables'}, summary in {args.rst}"
          + (f", build {build_time:.0f} s" if build_time else ""))


if __name__ == "__main__":
    main()
