#!/usr/bin/env python3
# Cell breakdown by unit

import argparse
import glob
import gzip
import os
import re
import shutil
import sys
import tempfile
import textwrap
from collections import defaultdict

# Data path stage of each unit's module, in data path order
STAGES = {
    "ge_ingress": "Ingress",
    "ge_addr_lane": "Address generation",
    "ge_channel_table": "Ingress, Abort",
    "ge_lane_queue": "Request crossbar",
    "ge_rr_arbiter": "Request crossbar",
    "ge_request_xbar": "Request crossbar",
    "ge_station": "Request crossbar, Return",
    "chan_request_queue": "Fill",
    "chan_fill": "Fill",
    "chan_staging": "Fill, Scatter",
    "chan_scatter": "Scatter",
    "chan_handoff": "Hand-off",
    "chan_bucket_store": "Hand-off, Drain",
    "chan_bucket_choice": "Drain",
    "chan_drain": "Drain",
    "chan_channel_ports": "Drain, Return",
    "chan_pending_fifo": "Drain, Return",
    "chan_return": "Return",
    "chan_element_buffer": "Return",
    "chan_element_fifo": "Return",
    "chan_element_output": "Return",
    "ge_return_queue": "Return crossbar",
    "ge_bank_arbiter": "Return crossbar",
    "ge_return_xbar": "Return crossbar",
    "ge_reorder": "Reorder",
    "chan_abort": "Abort",
    "ge_abort": "Abort",
    "chan_crossing_core": "Crossing resets",
    "chan_crossing_channel": "Crossing resets",
    "ge_cfg_regs": "Configuration",
    "ge_settings": "Configuration",
    "clock_mux": "Clock roots",
    "reset_sync": "Resets",
}

# Wrappers count with the unit that holds them
WRAPPERS = {"clock_gate", "sync_cell", "sram_64x64", "sram_128x64"}

COMBINATIONAL = ("logic", "buffer", "tie")

ID = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
RE_MODULE = re.compile(r"^module\s+(" + ID + r")\s*\((.*)$")
RE_DECL = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(-?\d+):(-?\d+)\]\s+)?(" + ID + r")\s*;$")
RE_INSTANCE = re.compile(r"^\s*(" + ID + r")\s+(" + ID + r")\s*\($")
RE_PIN = re.compile(r"^\s*\.(" + ID + r")\s*\((.*)\)\s*,?$")
RE_ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;$")
RE_SELECT = re.compile(r"^(" + ID + r")\s*(?:\[(\d+)(?::(\d+))?\])?$")
RE_CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


def fail(message):
    print("unit_breakdown: FAIL: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Return an identifier without its escape."""
    return name[1:] if name.startswith("\\") else name


def fold(name):
    """Return a name with its bit and generate indices folded."""
    return re.sub(r"\[\d+\]", "[]", name)


# Liberty

def read_liberty(path, role):
    """Return the cells of one Liberty file: area, kind and pin directions."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text))
    if not starts:
        raise NetlistError("no cell in Liberty file " + path)
    cells = {}
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if not area:
            raise NetlistError("cell %s in %s has no area" % (match.group(1), path))
        pins = {}
        functions = {}
        pin_matches = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body))
        for index, pin in enumerate(pin_matches):
            stop = pin_matches[index + 1].start() if index + 1 < len(pin_matches) else len(body)
            part = body[pin.end():stop]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
            if not direction:
                raise NetlistError("pin %s of %s in %s has no direction" % (pin.group(1), match.group(1), path))
            pins[pin.group(1)] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
        cells[match.group(1)] = {
            "area": float(area.group(1)),
            "kind": classify(role, body, pins, functions),
            "pins": pins,
        }
    return cells


def classify(role, body, pins, functions):
    """Return flop, latch, gate, buffer, tie, logic, memory or block."""
    if role in ("memory", "block"):
        return role
    if re.search(r"\bff\s*\(", body):
        return "flop"
    if re.search(r"\blatch\s*\(", body):
        return "latch"
    if "clock_gating_integrated_cell" in body:
        return "gate"
    inputs = [name for name, direction in pins.items() if direction == "input"]
    outputs = [name for name, direction in pins.items() if direction == "output"]
    if not inputs and outputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = functions.get(outputs[0], "").strip("()")
        if function in (inputs[0], "!" + inputs[0], "!(" + inputs[0] + ")"):
            return "buffer"
    return "logic"


def default_liberty(platform):
    """Return the slow-corner standard-cell and memory Liberty files that synthesis reads."""
    folder = os.path.join(platform, "lib", "NLDM")
    cells = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (family, threshold))))
            found = [path for path in found if "_250407" not in path]
            if len(found) != 1:
                raise NetlistError("expected one %s %s SS Liberty file in %s, found %d" % (family, threshold, folder, len(found)))
            cells.append(found[0])
    memories = [os.path.join(folder, name) for name in ("fakeregfile_128x64.lib", "fakeregfile_64x64.lib")]
    return cells, memories


def read_libraries(groups):
    """Read every Liberty file of each role into one table of cells."""
    library = {}
    for role, paths in groups:
        for path in paths:
            if not os.path.exists(path):
                raise NetlistError("missing Liberty file " + path)
            found = read_liberty(path, role)
            print("liberty %s: %d cells" % (os.path.basename(path), len(found)), flush=True)
            library.update(found)
    return library


# Netlist

def parse_expression(text):
    """Split a connection into its parts, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError("unbalanced concatenation: " + text)
        parts = []
        for item in re.split(r"\s*,\s*", text[1:-1].strip()):
            parts.extend(parse_expression(item))
        return parts
    if RE_CONSTANT.match(text):
        return [("const", text)]
    select = RE_SELECT.match(text)
    if not select:
        raise NetlistError("unparsed connection: " + text)
    name, high, low = select.group(1), select.group(2), select.group(3)
    if high is None:
        return [("net", name, None, None)]
    low = high if low is None else low
    return [("net", name, int(high), int(low))]


def start_module(header, where):
    match = RE_MODULE.match(header)
    if not match:
        raise NetlistError("unparsed module header at %s: %s" % (where, header[:120]))
    return {"name": plain(match.group(1)), "nets": {}, "directions": {}, "assigns": [], "instances": []}


def read_netlist(path):
    """Return the modules of a structural Verilog netlist as Yosys writes it."""
    modules = {}
    module = None
    instance = None
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            where = "%s:%d" % (path, number)

            # module header over several lines
            if header is not None:
                header += " " + stripped
                if stripped.endswith(");"):
                    module = start_module(header, where)
                    modules[module["name"]] = module
                    header = None
                continue

            # comments and attributes
            if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")):
                continue
            if stripped.startswith("(*") and stripped.endswith("*)"):
                continue

            # pins of an open instance
            if instance is not None:
                if stripped == ");":
                    module["instances"].append(instance)
                    instance = None
                    continue
                pin = RE_PIN.match(line)
                if not pin:
                    raise NetlistError("unparsed line in instance %s at %s: %s" % (instance["name"], where, stripped))
                instance["pins"].append((plain(pin.group(1)), pin.group(2)))
                continue

            if module is None:
                if stripped.startswith("module"):
                    if stripped.endswith(");"):
                        module = start_module(stripped, where)
                        modules[module["name"]] = module
                    else:
                        header = stripped
                    continue
                raise NetlistError("unparsed line outside a module at %s: %s" % (where, stripped))
            if stripped == "endmodule":
                module = None
                continue

            # declarations, assignments and instances
            declaration = RE_DECL.match(line)
            if declaration:
                kind, high, low, name = declaration.groups()
                module["nets"][plain(name)] = None if high is None else (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    module["directions"][plain(name)] = kind
                continue
            assign = RE_ASSIGN.match(line)
            if assign:
                module["assigns"].append((assign.group(1), assign.group(2), where))
                continue
            start = RE_INSTANCE.match(line)
            if start:
                instance = {"master": plain(start.group(1)), "name": plain(start.group(2)), "pins": [], "where": where}
                continue
            raise NetlistError("unparsed line at %s: %s" % (where, stripped))
    if module is not None or instance is not None or header is not None:
        raise NetlistError("netlist %s ends inside a module" % path)
    if not modules:
        raise NetlistError("no module in " + path)
    return modules


def find_top(modules):
    """Return the one module that no other module instantiates."""
    used = {instance["master"] for module in modules.values() for instance in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError("expected one top module, found %s" % (", ".join(sorted(tops)) or "none"))
    return tops[0]


# Elaboration

class Nets:
    """Union of net bits across the hierarchy; ids 0 and 1 are the constants."""

    def __init__(self):
        self.parent = [0, 1]

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def declare(module, nets):
    """Give every declared bit of a module instance a fresh id."""
    scope = {}
    for name, width in module["nets"].items():
        if width is None:
            scope[(name, None)] = nets.new()
        else:
            for index in bit_range(*width):
                scope[(name, index)] = nets.new()
    return scope


def net_bits(module, nets, scope, parts, where):
    """Return the net ids of a connection, most significant first."""
    bits = []
    for part in parts:
        if part[0] == "const":
            match = RE_CONSTANT.match(part[1])
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                bits.extend(nets.new() for _ in range(width))
                continue
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            bits.extend((value >> index) & 1 for index in reversed(range(width)))
            continue
        _, name, high, low = part
        name = plain(name)
        if name not in module["nets"]:
            raise NetlistError("undeclared net %s in %s at %s" % (name, module["name"], where))
        width = module["nets"][name]
        if high is None:
            if width is None:
                bits.append(scope[(name, None)])
                continue
            high, low = width
        for index in bit_range(high, low):
            if (name, index) not in scope:
                raise NetlistError("bit %s[%d] out of range in %s at %s" % (name, index, module["name"], where))
            bits.append(scope[(name, index)])
    return bits


def elaborate(modules, top, library):
    """Walk the hierarchy from the top and return its leaf cells with their connections."""
    nets = Nets()
    leaves = []
    count = [0]

    def walk(module, scope, path):
        for target, source, where in module["assigns"]:
            left = net_bits(module, nets, scope, parse_expression(target), where)
            right = net_bits(module, nets, scope, parse_expression(source), where)
            if len(left) != len(right):
                raise NetlistError("assignment of %d bits to %d at %s" % (len(right), len(left), where))
            for first, second in zip(left, right):
                nets.join(first, second)
        for instance in module["instances"]:
            master = instance["master"]
            where = instance["where"]
            if master in modules:
                child = modules[master]
                child_scope = declare(child, nets)
                for pin, text in instance["pins"]:
                    if pin not in child["directions"]:
                        raise NetlistError("module %s has no port %s at %s" % (master, pin, where))
                    outer = net_bits(module, nets, scope, parse_expression(text), where)
                    inner = net_bits(child, nets, child_scope, [("net", pin, None, None)], where)
                    if outer and len(outer) != len(inner):
                        raise NetlistError("port %s of %s takes %d bits, given %d at %s" % (pin, master, len(inner), len(outer), where))
                    for first, second in zip(outer, inner):
                        nets.join(first, second)
                count[0] += 1
                walk(child, child_scope, path + ((instance["name"], master),))
                continue
            if master not in library:
                raise NetlistError("unknown cell master %s (instance %s at %s)" % (master, instance["name"], where))
            cell = library[master]
            pins = []
            for pin, text in instance["pins"]:
                if pin not in cell["pins"]:
                    raise NetlistError("cell %s has no pin %s at %s" % (master, pin, where))
                pins.append((pin, cell["pins"][pin], net_bits(module, nets, scope, parse_expression(text), where)))
            leaves.append({"path": path, "name": instance["name"], "master": master, "pins": pins})

    top_module = modules[top]
    top_scope = declare(top_module, nets)
    walk(top_module, top_scope, ())
    ports = {}
    for name, direction in top_module["directions"].items():
        bits = net_bits(top_module, nets, top_scope, [("net", name, None, None)], "top ports")
        ports[name] = (direction, [nets.find(bit) for bit in bits])
    for leaf in leaves:
        leaf["pins"] = [(pin, direction, [nets.find(bit) for bit in bits]) for pin, direction, bits in leaf["pins"]]
    return leaves, ports, count[0]


def load(path, library):
    """Parse and elaborate one netlist."""
    if not os.path.exists(path):
        raise NetlistError("missing netlist " + path)
    print("reading %s" % path, flush=True)
    modules = read_netlist(path)
    top = find_top(modules)
    print("%d modules, top %s" % (len(modules), top), flush=True)
    leaves, ports, instances = elaborate(modules, top, library)
    print("%d leaf cells under %d module instances" % (len(leaves), instances), flush=True)
    return leaves, ports


# Grouping

def module_base(master):
    """Return a module name without Yosys's parameter decoration."""
    if master is None:
        return None
    match = re.search(r"\\([A-Za-z_][A-Za-z0-9_]*)(?:\\|$)", master)
    return match.group(1) if match else master


def unit_of(leaf, library, splits):
    """Return the unit key and module that a leaf cell counts with."""
    if library[leaf["master"]]["kind"] == "block":
        return ("block " + leaf["master"],), None
    levels = [(name, master) for name, master in leaf["path"] if master not in WRAPPERS]
    if not levels:
        return ("glue",), None
    name, master = levels[0]
    if name in splits:
        if len(levels) > 1:
            return (name, levels[1][0]), module_base(levels[1][1])
        return (name, "own"), module_base(master)
    return (name,), module_base(master)


def generic(key):
    """Return a unit key with generate indices folded, so that repeated units share one row."""
    return tuple(re.sub(r"\[\d+\]", "[*]", part) for part in key)


def label(key):
    return "/".join(key)


def register_name(name):
    """Return the register that a flop implements, with its bit indices folded."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed)"
    return fold(name)


def inner_path(leaf, key):
    """Return the instances between a unit and its leaf cell."""
    depth = 0 if key == ("glue",) else 1 if key[-1] == "own" else len(key)
    return "/".join(fold(name) for name, _ in leaf["path"][depth:])


def tally(leaves, library, splits):
    """Count cells, flops, clock gates, buffers, logic, area and macros of each unit."""
    units = {}
    for leaf in leaves:
        key, module = unit_of(leaf, library, splits)
        row = units.setdefault(generic(key), {
            "module": module, "copies": set(), "cells": 0, "area": 0.0,
            "flop": 0, "latch": 0, "gate": 0, "buffer": 0, "tie": 0, "logic": 0,
            "memory": 0, "memory_area": 0.0, "block": 0, "block_area": 0.0,
            "registers": defaultdict(int), "glue": defaultdict(int),
        })
        row["copies"].add(key)
        cell = library[leaf["master"]]
        kind = cell["kind"]
        if kind in ("memory", "block"):
            row[kind] += 1
            row[kind + "_area"] += cell["area"]
            continue
        row["cells"] += 1
        row["area"] += cell["area"]
        row[kind] += 1
        if key == ("glue",):
            row["glue"][re.sub(r"_ASAP7_75t_\w+$", "", leaf["master"])] += 1
        if kind in ("flop", "latch"):
            prefix = inner_path(leaf, key)
            row["registers"][(prefix + "/" if prefix else "") + register_name(leaf["name"])] += 1
    for key, row in units.items():
        if row["module"] is not None and row["module"] not in STAGES:
            raise NetlistError("unit %s (module %s) has no data path stage in STAGES" % (label(key), row["module"]))
        if row["latch"]:
            raise NetlistError("unit %s holds %d latches, which the table has no column for" % (label(key), row["latch"]))
    return units


def ordered(units):
    """Return the unit keys in data path order, clock roots, resets and glue last."""
    rank = {module: position for position, module in enumerate(STAGES)}

    def weight(key):
        module = units[key]["module"]
        return (rank.get(module, len(rank)), key[-1] != "own", key)
    return sorted((key for key in units if not units[key]["block"]), key=weight)


# Connectivity

def drivers_of(leaves):
    drivers = defaultdict(list)
    for index, leaf in enumerate(leaves):
        for pin, direction, bits in leaf["pins"]:
            if direction == "output":
                for bit in bits:
                    drivers[bit].append(index)
    return drivers


def loads_of(leaves):
    loads = defaultdict(list)
    for index, leaf in enumerate(leaves):
        for pin, direction, bits in leaf["pins"]:
            if direction == "input":
                for bit in bits:
                    loads[bit].append(index)
    return loads


def unread_cells(leaves, ports, library):
    """Return the leaf cells whose outputs reach no output port, memory or block input."""
    drivers = drivers_of(leaves)
    pending = [bit for direction, bits in ports.values() if direction in ("output", "inout") for bit in bits]
    for leaf in leaves:
        if library[leaf["master"]]["kind"] in ("memory", "block"):
            pending.extend(bit for pin, direction, bits in leaf["pins"] if direction == "input" for bit in bits)
    live = set()
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for index in drivers.get(bit, ()):
            if index not in live:
                live.add(index)
                pending.extend(bit for pin, direction, bits in leaves[index]["pins"] if direction == "input" for bit in bits)
    return [index for index in range(len(leaves)) if index not in live]


def unused_inputs(leaves, ports):
    """Return the input port bits of the top that no cell reads."""
    read = set(loads_of(leaves))
    missing = []
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input":
            for position, bit in enumerate(bits):
                if bit not in read:
                    missing.append(name if len(bits) == 1 else "%s[%d]" % (name, len(bits) - 1 - position))
    return missing


def duplicate_flops(leaves, library):
    """Return groups of flops of one type that share every input net."""
    groups = defaultdict(list)
    for index, leaf in enumerate(leaves):
        if library[leaf["master"]]["kind"] == "flop":
            inputs = tuple(sorted((pin, tuple(bits)) for pin, direction, bits in leaf["pins"] if direction == "input"))
            groups[(re.sub(r"_ASAP7_75t_\w+$", "", leaf["master"]),) + inputs].append(index)
    return [members for members in groups.values() if len(members) > 1]


def constant_flops(leaves, library):
    """Return flops whose data input is a tie cell or a constant."""
    tied = {0, 1}
    for leaf in leaves:
        if library[leaf["master"]]["kind"] == "tie":
            tied.update(bit for pin, direction, bits in leaf["pins"] if direction == "output" for bit in bits)

    # follow the buffers that carry a tie
    buffers = [leaf for leaf in leaves if library[leaf["master"]]["kind"] == "buffer" and leaf["master"].startswith("BUF")]
    grown = True
    while grown:
        grown = False
        for leaf in buffers:
            source = [bits[0] for pin, direction, bits in leaf["pins"] if direction == "input"][0]
            output = [bits[0] for pin, direction, bits in leaf["pins"] if direction == "output"][0]
            if source in tied and output not in tied:
                tied.add(output)
                grown = True
    return [index for index, leaf in enumerate(leaves) if library[leaf["master"]]["kind"] == "flop"
            and any(pin == "D" and bits[0] in tied for pin, direction, bits in leaf["pins"])]


def flop_inverters(leaves, ports, library):
    """Count inverters driven straight by a flop, and those whose value then leaves the flop's module."""
    drivers = drivers_of(leaves)
    loads = loads_of(leaves)
    port_bits = {bit for direction, bits in ports.values() for bit in bits}
    total = 0
    leaving = 0
    for leaf in leaves:
        if library[leaf["master"]]["kind"] != "buffer" or not leaf["master"].startswith("INV"):
            continue
        source = [bits[0] for pin, direction, bits in leaf["pins"] if direction == "input"][0]
        output = [bits[0] for pin, direction, bits in leaf["pins"] if direction == "output"][0]
        if not any(library[leaves[index]["master"]]["kind"] == "flop" for index in drivers.get(source, ())):
            continue
        total += 1
        if output in port_bits or any(leaves[index]["path"] != leaf["path"] for index in loads.get(output, ())):
            leaving += 1
    return total, leaving


def cone_owners(leaves, ports, library, splits):
    """Give each logic cell the registers, memory pins and ports that it feeds before a flop."""
    drivers = drivers_of(leaves)
    sinks = defaultdict(list)
    for name, (direction, bits) in ports.items():
        if direction in ("output", "inout"):
            sinks["port " + name].extend(bits)
    for leaf in leaves:
        kind = library[leaf["master"]]["kind"]
        if kind in COMBINATIONAL:
            continue
        unit = label(generic(unit_of(leaf, library, splits)[0]))
        if kind in ("flop", "latch"):
            target = register_name(leaf["name"])
        elif kind == "gate":
            target = "clock gate"
        else:
            target = leaf["master"]
        for pin, direction, bits in leaf["pins"]:
            if direction == "input":
                sinks["%s: %s" % (unit, target)].extend(bits)
    owners = defaultdict(set)
    for sink, bits in sinks.items():
        pending = list(bits)
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for index in drivers.get(bit, ()):
                if library[leaves[index]["master"]]["kind"] in COMBINATIONAL and sink not in owners[index]:
                    owners[index].add(sink)
                    pending.extend(bit for pin, direction, bits in leaves[index]["pins"] if direction == "input" for bit in bits)
    return owners


# Tables

def number(value):
    return "{:,.0f}".format(value)


def table_rows(units):
    rows = []
    total = defaultdict(float)
    for key in ordered(units):
        row = units[key]
        stage = STAGES[row["module"]] if row["module"] else "\\-"
        memories = "%d (%s um2)" % (row["memory"], number(row["memory_area"])) if row["memory"] else "\\-"
        rows.append(["glue" if key == ("glue",) else "``%s``" % label(key), str(len(row["copies"])), stage,
                     number(row["cells"]), number(row["flop"]), number(row["gate"]), number(row["buffer"]),
                     number(row["logic"] + row["tie"]), number(row["area"]), memories])
        for field in ("cells", "flop", "gate", "buffer", "logic", "tie", "area", "memory", "memory_area"):
            total[field] += row[field]
    memories = "%d (%s um2)" % (total["memory"], number(total["memory_area"])) if total["memory"] else "\\-"
    rows.append(["total", "", "", number(total["cells"]), number(total["flop"]), number(total["gate"]),
                 number(total["buffer"]), number(total["logic"] + total["tie"]), number(total["area"]), memories])
    return rows, total


def rst_table(rows):
    header = ["Unit", "Copies", "Stage", "Cells", "Flops", "Clock gates", "Buf, inv", "Logic", "Area (um2)", "Memories"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_section(path, name, lines):
    """Replace the generated table of one level between its markers."""
    begin = ".. begin generated table: %s" % name
    end = ".. end generated table: %s" % name
    with open(path) as handle:
        text = handle.read().split("\n")
    if text.count(begin) != 1 or text.count(end) != 1:
        raise NetlistError("%s needs exactly one '%s' line and one '%s' line" % (path, begin, end))
    first, last = text.index(begin), text.index(end)
    if last < first:
        raise NetlistError("%s has the end marker of %s before its begin marker" % (path, name))
    with open(path, "w") as handle:
        handle.write("\n".join(text[:first + 1] + [""] + lines + [""] + text[last:]))


# Reports

def report(leaves, ports, library, args):
    splits = set(args.split)
    for split in splits:
        if not any(leaf["path"] and leaf["path"][0][0] == split for leaf in leaves):
            raise NetlistError("no unit %s to split" % split)

    # count by unit
    units = tally(leaves, library, splits)
    rows, total = table_rows(units)
    lines = rst_table(rows)
    print("\n".join(lines))
    print("standard cells %d, area %.1f um2; memories %d, %.1f um2" % (total["cells"], total["area"], total["memory"], total["memory_area"]))
    for key, row in units.items():
        if row["block"]:
            print("left out: %d x %s, %.1f um2" % (row["block"], key[0].split()[1], row["block_area"]))
    if ("glue",) in units:
        print("glue: " + ", ".join("%d %s" % (count, master) for master, count in sorted(units[("glue",)]["glue"].items())))
    inverters, leaving = flop_inverters(leaves, ports, library)
    print("inverters on flop outputs: %d, of which %d take the value out of the flop's module" % (inverters, leaving))

    if args.registers:
        for key in ordered(units):
            row = units[key]
            if row["registers"]:
                print("registers of %s (%d copies):" % (label(key), len(row["copies"])))
                for register, count in sorted(row["registers"].items(), key=lambda item: (-item[1], item[0])):
                    print("  %6d  %s" % (count, register))

    if args.unread:
        unread = unread_cells(leaves, ports, library)
        print("cells that reach no output, memory or block input: %d" % len(unread))
        by_unit = defaultdict(lambda: defaultdict(int))
        for index in unread:
            leaf = leaves[index]
            key = unit_of(leaf, library, splits)[0]
            kind = library[leaf["master"]]["kind"]
            by_unit[label(generic(key))][inner_path(leaf, key) + ": " + (register_name(leaf["name"]) if kind == "flop" else kind)] += 1
        for unit in sorted(by_unit):
            for name, count in sorted(by_unit[unit].items(), key=lambda item: -item[1]):
                print("  %6d  %s %s" % (count, unit, name))
        missing = unused_inputs(leaves, ports)
        print("input port bits that no cell reads: %d%s" % (len(missing), (" (" + ", ".join(missing) + ")") if missing else ""))
        duplicates = duplicate_flops(leaves, library)
        print("groups of flops with the same inputs: %d, %d flops" % (len(duplicates), sum(len(group) for group in duplicates)))
        for group in duplicates:
            names = ["/".join(part for part, _ in leaves[index]["path"] + ((leaves[index]["name"], None),)) for index in group]
            print("    " + "  ".join(names[:4]) + ("  and %d more" % (len(names) - 4) if len(names) > 4 else ""))
        constants = constant_flops(leaves, library)
        print("flops with a constant data input: %d" % len(constants))
        for index in constants:
            print("    " + "/".join(part for part, _ in leaves[index]["path"] + ((leaves[index]["name"], None),)))

    if args.cones:
        owners = cone_owners(leaves, ports, library, splits)
        by_unit = defaultdict(lambda: defaultdict(int))
        for index, leaf in enumerate(leaves):
            if library[leaf["master"]]["kind"] not in COMBINATIONAL:
                continue
            sinks = owners.get(index, set())
            if len(sinks) == 1:
                name = "only " + next(iter(sinks))
            elif 1 < len(sinks) <= 3:
                name = "shared " + " + ".join(sorted(sinks))
            else:
                name = "shared by %d sinks" % len(sinks) if not sinks else "shared by 4 or more"
            by_unit[label(generic(unit_of(leaf, library, splits)[0]))][name] += 1
        print("logic cells by the registers, memory pins and ports that they feed:")
        for unit in sorted(by_unit):
            print("  %s: %d" % (unit, sum(by_unit[unit].values())))
            for name, count in sorted(by_unit[unit].items(), key=lambda item: -item[1])[:14]:
                print("    %6d  %s" % (count, name))

    if args.spec:
        if not args.name:
            raise NetlistError("--spec needs --name")
        source = " of %s" % args.source if args.source else ""
        caption = "Generated by ``flow/unit_breakdown.py`` (``make unit-breakdown``) from the synthesized netlist%s." % source
        write_section(args.spec, args.name, textwrap.wrap(caption, 105) + [""] + lines)
        print("wrote the %s table into %s" % (args.name, args.spec))


# Self-test

SELFTEST_LIBERTY = """library (selftest) {
  cell (INVx1_TEST) { area : 0.5; pin (Y) { direction : output; function : "!A"; } pin (A) { direction : input; } }
  cell (NAND2x1_TEST) { area : 1.0; pin (Y) { direction : output; function : "!(A*B)"; } pin (A) { direction : input; } pin (B) { direction : input; } }
  cell (DFFx1_TEST) { area : 2.0; pin (QN) { direction : output; function : "IQN"; } pin (CLK) { direction : input; } pin (D) { direction : input; } ff (IQ,IQN) { next_state : "D"; clocked_on : "CLK"; } }
}
"""

SELFTEST_NETLIST = """/* selftest */
module ge_ingress(clk, a, y);
  input clk;
  wire clk;
  input [1:0] a;
  wire [1:0] a;
  output y;
  wire y;
  wire n;
  wire q;
  NAND2x1_TEST _1_ (
    .A(a[0]),
    .B(a[1]),
    .Y(n)
  );
  DFFx1_TEST \\held$_DFF_P_  (
    .CLK(clk),
    .D(n),
    .QN(q)
  );
  INVx1_TEST _2_ (
    .A(q),
    .Y(y)
  );
endmodule

module top(clk, a, y);
  input clk;
  wire clk;
  input [1:0] a;
  wire [1:0] a;
  output y;
  wire y;
  wire spare;
  ge_ingress \\g_unit[0].u_unit  (
    .clk(clk),
    .a(a),
    .y(spare)
  );
  INVx1_TEST _3_ (
    .A(spare),
    .Y(y)
  );
endmodule
"""


def selftest():
    """Read a small netlist, then see each bad input fail."""
    folder = tempfile.mkdtemp(prefix="unit_breakdown_")
    liberty = os.path.join(folder, "cells.lib")
    with open(liberty, "w") as handle:
        handle.write(SELFTEST_LIBERTY)
    library = read_libraries([("cell", [liberty])])

    def write(name, text):
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    # read the good netlist
    leaves, ports = load(write("good.v", SELFTEST_NETLIST), library)
    units = tally(leaves, library, set())
    unit = units[("g_unit[*].u_unit",)]
    checks = [
        ("four cells", len(leaves) == 4),
        ("one flop in the unit", unit["flop"] == 1 and unit["cells"] == 3),
        ("one inverter in glue", units[("glue",)]["buffer"] == 1),
        ("every cell read", unread_cells(leaves, ports, library) == []),
        ("one inverter on a flop output, leaving its module", flop_inverters(leaves, ports, library) == (1, 1)),
    ]

    # cut the output so that the unit's cells reach nothing
    leaves, ports = load(write("unread.v", SELFTEST_NETLIST.replace(".A(spare)", ".A(clk)")), library)
    checks.append(("three cells unread after the cut", len(unread_cells(leaves, ports, library)) == 3))

    # see each bad input fail
    bad = {
        "an unparsed line": SELFTEST_NETLIST.replace("  wire n;\n", "  wire n;\n  this is not verilog;\n"),
        "an unknown cell master": SELFTEST_NETLIST.replace("NAND2x1_TEST", "NAND9x1_UNKNOWN"),
        "an unknown pin": SELFTEST_NETLIST.replace(".B(a[1])", ".C(a[1])"),
        "an undeclared net": SELFTEST_NETLIST.replace(".D(n)", ".D(missing)"),
        "a width mismatch": SELFTEST_NETLIST.replace(".a(a),", ".a(a[0]),"),
        "a truncated file": SELFTEST_NETLIST[:SELFTEST_NETLIST.rindex("endmodule")],
    }
    for name, text in bad.items():
        try:
            load(write("bad.v", text), library)
        except NetlistError as error:
            print("failed as it should on %s: %s" % (name, error))
            checks.append(("fails on " + name, True))
        else:
            checks.append(("fails on " + name, False))

    shutil.rmtree(folder)
    failed = [name for name, passed in checks if not passed]
    for name, passed in checks:
        print("%s: %s" % ("pass" if passed else "FAIL", name))
    if failed:
        fail("self-test: %d of %d checks failed" % (len(failed), len(checks)))
    print("self-test: %d checks pass" % len(checks))


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of each unit of a synthesized netlist")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--block", action="append", default=[], help="Liberty view of a hardened block")
    parser.add_argument("--split", action="append", default=[], help="unit whose child units get rows of their own")
    parser.add_argument("--spec", help="specification whose generated table to replace")
    parser.add_argument("--name", help="name of the table's markers in the specification")
    parser.add_argument("--source", default="", help="what the netlist was synthesized from, for the caption")
    parser.add_argument("--registers", action="store_true", help="list the flops of each unit by register")
    parser.add_argument("--unread", action="store_true", help="list cells that reach nothing, duplicate and constant flops")
    parser.add_argument("--cones", action="store_true", help="count each unit's logic by the registers that it feeds")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    try:
        if args.selftest:
            selftest()
            return
        if not args.netlist:
            raise NetlistError("no netlist given")
        cells, memories = default_liberty(args.platform)
        library = read_libraries([("cell", cells), ("memory", memories), ("block", args.block)])
        leaves, ports = load(args.netlist, library)
        report(leaves, ports, library, args)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
