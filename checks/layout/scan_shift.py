#!/usr/bin/env python3
# Scan shift and scan port structure

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MAX_CHAIN = 6500
PARTITION = "huchen_channel"
PARTITIONS = [f"u_channel{channel}" for channel in range(8)]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")

# Chain index: clock root at the level's ports, and the partition instance it runs through
EXPECTED = {
    "huchen_channel": {0: ("clk_core", None), 1: ("clk_ch", None)},
    "huchen_ge": {0: ("clk_core", None), 1: ("clk_core", None), 2: ("clk_core", None), 3: ("clk_cfg", None)},
}
for channel in range(8):
    EXPECTED["huchen_ge"][4 + 2 * channel] = ("clk_core", f"u_channel{channel}")
    EXPECTED["huchen_ge"][5 + 2 * channel] = (f"clk_ch{channel}", f"u_channel{channel}")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Liberty

def liberty_files():
    files = []
    for vt in ("R", "L", "SL"):
        for name in (f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                     f"OA_{vt}VT_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                     f"SEQ_{vt}VT_SS_nldm_220123.lib"):
            files.append(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + name))
    return files


def group_body(text, start):
    """Return the end of the brace group that opens at or after start."""
    depth = 0
    position = text.index("{", start)
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise CheckError("unbalanced braces in Liberty")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
            if depth == 0:
                return position


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def read_liberty(paths, wanted):
    """Pins, directions, functions and state of the wanted cells."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_body(text, match.start())
            body = text[match.end():end]
            cell = {"pins": {}, "ff": None, "gate": attribute(body, "clock_gating_integrated_cell")}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                pin_end = group_body(body, pin.start())
                pin_body = body[pin.end():pin_end]
                # the pin's own attributes come before its first nested group
                own = pin_body.split("{", 1)[0]
                own = own.rsplit("\n", 1)[0] if "{" in pin_body else own
                cell["pins"][pin.group(1)] = {
                    "direction": attribute(own, "direction"),
                    "function": attribute(own, "function"),
                    "gate_role": next((role for role in ("clock", "enable", "test", "out")
                                       if attribute(own, f"clock_gate_{role}_pin") == "true"), None),
                }
            ff = re.search(r"^\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body, re.M)
            if ff:
                ff_body = body[ff.end():group_body(body, ff.start())]
                cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2)}
                for key in ("clocked_on", "next_state", "clear", "preset"):
                    cell["ff"][key] = attribute(ff_body, key)
            if re.search(r"^\s*(latch|statetable)\s*\(", body, re.M) and not cell["gate"]:
                cell["latch"] = True
            cells[name] = cell
    return cells


def verilog_expression(function, names):
    """Liberty Boolean function as a Verilog expression."""
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+^]+", function):
        raise CheckError(f"function '{function}' is not understood")
    if re.search(r"[\w)]\s+[\w(!]", function):
        raise CheckError(f"function '{function}' uses an implicit AND, which is not understood")
    for word in re.findall(r"[A-Za-z_]\w*", function):
        if word not in names:
            raise CheckError(f"function '{function}' names {word}, which is no pin")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    """A Verilator model of one standard cell."""
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate kind {cell['gate']} is not understood")
        roles = {data["gate_role"]: pin for pin, data in pins.items() if data["gate_role"]}
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise CheckError(f"{name}: clock gate pins {roles} are not understood")
        enables = f"{roles['enable']} | {roles['test']}"
        lines += ["  reg enabled;",
                  f"  always @* if (!{roles['clock']}) enabled = {enables};",
                  f"  assign {roles['out']} = {roles['clock']} & enabled;"]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        clock = ff["clocked_on"] or ""
        match = re.fullmatch(r"(!?)\s*(\w+)", clock)
        if not match or match.group(2) not in inputs:
            raise CheckError(f"{name}: clocked_on '{clock}' is not understood")
        events = [f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"]
        body = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if ff[key]:
                control = re.fullmatch(r"(!?)\s*(\w+)", ff[key])
                if not control or control.group(2) not in inputs:
                    raise CheckError(f"{name}: {key} '{ff[key]}' is not understood")
                events.append(f"{'negedge' if control.group(1) else 'posedge'} {control.group(2)}")
                body.append((f"{'!' if control.group(1) else ''}{control.group(2)}", value))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        statement = f"{state} <= {verilog_expression(ff['next_state'], inputs)};"
        for condition, value in reversed(body):
            statement = f"if ({condition}) {state} <= {value}; else {statement}"
        lines.append(f"  always @({' or '.join(events)}) {statement}")
        for pin in outputs:
            function = pins[pin]["function"]
            if function is None:
                raise CheckError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function, inputs + [state, inverse])};")
    elif cell.get("latch"):
        raise CheckError(f"{name}: latches are not modelled")
    else:
        for pin in outputs:
            function = pins[pin]["function"]
            if function is None:
                raise CheckError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function, inputs)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;.:=#]", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, modules):
    if not os.path.exists(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' near '{token}', token {position}")
        return token

    def expression(module):
        """Bits of a net expression, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{path}: '{token}' in a concatenation")
        if re.fullmatch(r"\d+'[bB][01]+", token):
            return [f"1'b{bit}" for bit in token.split("'")[1][1:]]
        if token.startswith("\\"):
            return [token]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            raise CheckError(f"{path}: net expression '{token}' is not understood")
        if tokens[position] == "[":
            take("[")
            index = int(take())
            if tokens[position] == ":":
                raise CheckError(f"{path}: part select of {token} is not understood")
            take("]")
            return [f"{token}[{index}]"]
        if token in module.vectors:
            msb, lsb = module.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]

    module = None
    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(take())
            while take() != ";":
                pass
        elif token == "endmodule":
            modules[module.name] = module
            module = None
        elif token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            names = [take()]
            while take() == ",":
                names.append(take())
            for name in names:
                if msb is not None:
                    module.vectors[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = token
        elif token == "assign":
            left = expression(module)
            take("=")
            right = expression(module)
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        elif module is not None and re.fullmatch(r"[A-Za-z_][\w$]*", token):
            cell = token
            name = take()
            if name.startswith("\\"):
                name = name[1:]
            connections = {}
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = expression(module) if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell, name, connections))
        else:
            raise CheckError(f"{path}: '{token}' is not understood, token {position}")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")


def port_bits(module, port):
    if port in module.vectors:
        msb, lsb = module.vectors[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


class Design:
    """Connectivity of a level and its partition module."""

    def __init__(self, modules, top, library):
        self.modules = modules
        self.top = top
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.clock_cache = {}
        self.problems = []
        self.unknown = {}
        for name, module in modules.items():
            drivers = {}
            loads = {}
            unknown = {}
            for port, direction in module.ports.items():
                for bit in port_bits(module, port):
                    if direction == "input":
                        drivers.setdefault(bit, []).append(("port", bit))
                    else:
                        loads.setdefault(bit, []).append(("port", bit))
            for index, (cell, instance, connections) in enumerate(module.instances):
                for pin, bits in connections.items():
                    for offset, bit in enumerate(bits):
                        direction = self.pin_direction(cell, pin)
                        pin_bit = pin if len(bits) == 1 and not self.is_bus(cell, pin) else \
                            f"{pin}[{len(bits) - 1 - offset}]"
                        if direction == "output":
                            drivers.setdefault(bit, []).append(("cell", index, pin_bit))
                        elif direction == "input":
                            loads.setdefault(bit, []).append(("cell", index, pin_bit))
                        else:
                            unknown.setdefault(bit, []).append(("cell", index, pin_bit))
            for left, right in module.assigns:
                drivers.setdefault(left, []).append(("assign", right))
                loads.setdefault(right, []).append(("assign", left))
            self.drivers[name] = drivers
            self.loads[name] = loads
            self.unknown[name] = unknown

    def is_bus(self, cell, pin):
        return cell in self.modules and pin in self.modules[cell].vectors

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        if cell in self.library:
            data = self.library[cell]["pins"].get(pin)
            return data["direction"] if data else None
        return None

    def kind(self, cell):
        """scan, flop, buffer, inverter, clock_gate, logic or other."""
        data = self.library.get(cell)
        if data is None:
            return "other"
        if data["gate"]:
            return "clock_gate"
        if data["ff"]:
            return "scan" if "SI" in data["pins"] else "flop"
        inputs = [pin for pin, pin_data in data["pins"].items() if pin_data["direction"] == "input"]
        outputs = [pin for pin, pin_data in data["pins"].items() if pin_data["direction"] == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = (data["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
                return "inverter"
        return "logic"

    def single_pins(self, cell):
        data = self.library[cell]["pins"]
        source = next(pin for pin, pin_data in data.items() if pin_data["direction"] == "input")
        sink = next(pin for pin, pin_data in data.items() if pin_data["direction"] == "output")
        return source, sink

    # chain tracing, forward from a net through buffers and inverters

    def scan_successors(self, module_name, net, parity, depth=0):
        if depth > 64:
            raise CheckError(f"scan net {net} in {module_name} passes more than 64 buffers")
        module = self.modules[module_name]
        found = []
        for load in self.loads[module_name].get(net, []):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    found.append(("out", load[1], parity))
            elif load[0] == "assign":
                found += self.scan_successors(module_name, load[1], parity, depth + 1)
            else:
                _, index, pin = load
                cell, instance, connections = module.instances[index]
                kind = self.kind(cell)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", index, parity))
                elif kind in ("buffer", "inverter"):
                    _, sink = self.single_pins(cell)
                    for bit in connections.get(sink, []):
                        found += self.scan_successors(module_name, bit, parity ^ (kind == "inverter"), depth + 1)
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", index, pin, parity))
        return found

    def trace_chain(self, index):
        """Flops of one chain as (partition path, instance, clock root), and whether the chain inverts."""
        stack = [(self.top, "", None)]
        net = f"scan_in[{index}]"
        parity = 0
        flops = []
        seen = set()
        while True:
            module_name, path, parent = stack[-1]
            successors = self.scan_successors(module_name, net, 0)
            if len(successors) != 1:
                where = f"{path}/" if path else ""
                described = ", ".join(self.describe(module_name, successor) for successor in successors) or "nothing"
                raise CheckError(f"chain {index} breaks after {len(flops)} flops: net {where}{net} leads to {described}")
            successor = successors[0]
            parity ^= successor[-1]
            if successor[0] == "flop":
                cell, instance, connections = self.modules[module_name].instances[successor[1]]
                full = f"{path}/{instance}" if path else instance
                if full in seen:
                    raise CheckError(f"chain {index} loops at {full}")
                seen.add(full)
                flops.append((path, full, self.clock_root(module_name, path, connections["CLK"][0])))
                output = [pin for pin, data in self.library[cell]["pins"].items() if data["direction"] == "output"]
                net = connections[output[0]][0]
                parity ^= 1 if output[0] == "QN" else 0
            elif successor[0] == "partition":
                cell, instance, connections = self.modules[module_name].instances[successor[1]]
                stack.append((cell, f"{path}/{instance}" if path else instance, (module_name, path, instance, connections)))
                net = successor[2]
            else:
                if parent is None:
                    if successor[1] != f"scan_out[{index}]":
                        raise CheckError(f"chain {index} ends at {successor[1]}")
                    self.check_single_driver(module_name, successor[1])
                    return flops, parity
                parent_module, parent_path, instance, connections = parent
                stack.pop()
                self.check_single_driver(module_name, successor[1])
                pin, bit = successor[1].split("[")
                bits = connections.get(pin, [])
                net = bits[len(bits) - 1 - int(bit.rstrip("]"))]

    def check_single_driver(self, module_name, net):
        drivers = self.drivers[module_name].get(net, [])
        if len(drivers) != 1:
            described = ", ".join(self.describe_driver(module_name, driver) for driver in drivers) or "nothing"
            self.problems.append(f"{module_name} port {net} has {len(drivers)} drivers: {described}")

    def describe(self, module_name, successor):
        if successor[0] == "out":
            return f"port {successor[1]}"
        cell, instance, _ = self.modules[module_name].instances[successor[1]]
        return f"{instance} ({cell})"

    def describe_driver(self, module_name, driver):
        if driver[0] == "port":
            return f"input {driver[1]}"
        if driver[0] == "assign":
            return f"assign from {driver[1]}"
        cell, instance, _ = self.modules[module_name].instances[driver[1]]
        return f"{instance} ({cell}) pin {driver[2]}"

    # fanout through buffers, inverters and assigns

    def fanout(self, module_name, net):
        """Endpoints reached from a net with their inversion, the buffers and inverters passed, and nets
        that are not driven once."""
        module = self.modules[module_name]
        endpoints = []
        stages = {"buffer": 0, "inverter": 0}
        problems = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, parity, depth = stack.pop()
            if net in seen:
                problems.append(f"net {net} is reached twice")
                continue
            seen.add(net)
            if depth > 64:
                raise CheckError(f"net {net} in {module_name} is more than 64 buffers from its port")
            drivers = self.drivers[module_name].get(net, [])
            if len(drivers) != 1:
                described = ", ".join(self.describe_driver(module_name, driver) for driver in drivers)
                problems.append(f"net {net} has {len(drivers)} drivers: {described}")
            for load in self.loads[module_name].get(net, []):
                if load[0] == "port":
                    endpoints.append(("port", load[1], parity))
                elif load[0] == "assign":
                    stack.append((load[1], parity, depth + 1))
                else:
                    _, index, pin = load
                    cell, _, connections = module.instances[index]
                    kind = self.kind(cell)
                    if kind in ("buffer", "inverter"):
                        stages[kind] += 1
                        _, sink = self.single_pins(cell)
                        for bit in connections.get(sink, []):
                            stack.append((bit, parity ^ (kind == "inverter"), depth + 1))
                    else:
                        endpoints.append(("pin", index, pin, parity))
            for _, index, pin in self.unknown[module_name].get(net, []):
                endpoints.append(("unknown", index, pin, parity))
        return endpoints, stages, problems

    def describe_endpoint(self, module_name, endpoint):
        if endpoint[0] == "port":
            return f"output {endpoint[1]}"
        cell, instance, _ = self.modules[module_name].instances[endpoint[1]]
        suffix = " (direction unknown)" if endpoint[0] == "unknown" else ""
        return f"{instance} ({cell}) pin {endpoint[2]}{suffix}"

    def describe_net(self, module_name, net):
        """What drives a net, for a pin that the port does not reach."""
        if net.startswith("1'b"):
            return f"tied to {net}"
        drivers = self.drivers[module_name].get(net, [])
        if not drivers:
            return f"net {net} has no driver"
        return f"net {net} from " + ", ".join(self.describe_driver(module_name, driver) for driver in drivers)

    # clock tracing, backward from a clock pin to a port of the level

    def clock_root(self, module_name, path, net, depth=0):
        cache = self.clock_cache
        key = (path, net)
        if key in cache:
            return cache[key]
        if depth > 200:
            raise CheckError(f"clock net {net} in {path or self.top} is deeper than 200 stages")
        drivers = self.drivers[module_name].get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"clock net {path + '/' if path else ''}{net} has {len(drivers)} drivers")
        driver = drivers[0]
        module = self.modules[module_name]
        if driver[0] == "port":
            if not path:
                root = net
            else:
                parent_path = path.rsplit("/", 1)[0] if "/" in path else ""
                parent_name = self.top if not parent_path else None
                instance_name = path.rsplit("/", 1)[-1]
                parent = self.modules[parent_name]
                connections = next(connections for cell, instance, connections in parent.instances
                                   if instance == instance_name)
                pin, _, bit = net.partition("[")
                bits = connections.get(pin, [])
                outer = bits[0] if not bit else bits[len(bits) - 1 - int(bit.rstrip("]"))]
                root = self.clock_root(parent_name, parent_path, outer, depth + 1)
        elif driver[0] == "assign":
            root = self.clock_root(module_name, path, driver[1], depth + 1)
        else:
            cell, instance, connections = module.instances[driver[1]]
            kind = self.kind(cell)
            if kind in ("buffer", "inverter"):
                source, _ = self.single_pins(cell)
                upstream = connections[source][0]
            elif kind == "clock_gate":
                clock_pin = next(pin for pin, data in self.library[cell]["pins"].items() if data["gate_role"] == "clock")
                upstream = connections[clock_pin][0]
            elif re.search(r"(^|/)u_mux$", instance) and "A1" in connections:
                # the clock_mux wrapper's functional input is A1
                upstream = connections["A1"][0]
            else:
                raise CheckError(f"clock of a scan flop passes {path + '/' if path else ''}{instance} ({cell}), "
                                 "which is no buffer, inverter, clock gate or clock mux")
            root = self.clock_root(module_name, path, upstream, depth + 1)
        cache[key] = root
        return root

    def scan_flops(self):
        count = sum(1 for cell, _, _ in self.modules[self.top].instances if self.kind(cell) == "scan")
        for cell, _, _ in self.modules[self.top].instances:
            if cell in self.modules:
                count += sum(1 for inner, _, _ in self.modules[cell].instances if self.kind(inner) == "scan")
        return count


# Simulation

def write_testbench(path, design, chains, cycles, seed):
    module = design.modules[design.top]
    connections = []
    for port, direction in sorted(module.ports.items()):
        if port in ("test_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_clk":
            connections.append(f"    .{port}(scan_clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input" and re.fullmatch(r"rst\w*_n", port):
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    count = len(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inversions = ", ".join(str(chains[index]["inverted"]) for index in range(count))
    rng = random.Random(seed)
    seeds = ", ".join(f"32'h{rng.getrandbits(32) | 1:08x}" for _ in range(count))
    text = f"""// Scan shift testbench
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  localparam bit [31:0] SEEDS [CHAINS] = '{{{seeds}}};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];

  {design.top} dut (
{",{}".format(chr(10)).join(connections)}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEEDS[chain];
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // drive the next pseudo-random bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // compare with the bit that entered LENGTH edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      if ((cycle + 1) % 1000 == 0) $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d checked %0d mismatches %0d first %0d", chain, checked[chain], mismatches[chain], first_bad[chain]);
    $display("DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def simulate(design, chains, netlists, work, seed):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    cells = set()
    for module in design.modules.values():
        cells.update(cell for cell, _, _ in module.instances)
    cells -= set(design.modules) | set(MACROS)
    models = []
    for cell in sorted(cells):
        if PHYSICAL.fullmatch(cell):
            models.append(f"module {cell};\nendmodule")
        else:
            models.append(cell_model(cell, design.library[cell]))
    models_path = os.path.join(work, "cells.v")
    with open(models_path, "w") as handle:
        handle.write("// Cell models from Liberty\n" + "\n\n".join(models) + "\n")
    say(f"Wrote {len(models)} cell models to {models_path}")

    macro_models = []
    for macro in MACROS:
        path = os.path.join(REPOSITORY, "rtl", "macros", f"{macro}.v")
        if not os.path.exists(path):
            raise CheckError(f"macro model {path} is missing")
        macro_models.append(path)

    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + 256
    bench = os.path.join(work, "scan_tb.sv")
    write_testbench(bench, design, chains, cycles, seed)

    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
               "-Wno-LATCH", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING",
               "--x-assign", "0", "--x-initial", "0", "-O1", "--Mdir", objects,
               models_path] + macro_models + netlists + [bench]
    say(f"Compiling with Verilator ({len(netlists)} netlists, {cycles} shift cycles)")
    started = time.time()
    with open(os.path.join(work, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"Verilator failed, see {os.path.join(work, 'verilator.log')}")
    say(f"Compiled in {time.time() - started:.0f} s")

    started = time.time()
    run = subprocess.Popen([os.path.join(objects, "Vscan_tb")], stdout=subprocess.PIPE, text=True)
    results = {}
    done = False
    for line in run.stdout:
        line = line.rstrip()
        match = re.fullmatch(r"CHAIN (\d+) checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line == "DONE":
            done = True
        elif line.startswith("shifted"):
            say("  " + line)
        elif line.strip() and not line.startswith("- "):
            say("  simulator: " + line)
    if run.wait() != 0 or not done:
        raise CheckError("the simulation did not finish")
    say(f"Simulated in {time.time() - started:.0f} s")
    return results


# Checks

def analyse(design, level):
    expected = EXPECTED[level]
    chains = {}
    failures = []
    for index in sorted(expected):
        clock, partition = expected[index]
        try:
            flops, parity = design.trace_chain(index)
        except CheckError as error:
            failures.append(str(error))
            continue
        roots = sorted({root for _, _, root in flops})
        paths = sorted({path for path, _, _ in flops})
        chains[index] = {"length": len(flops), "roots": roots, "inverted": parity, "paths": paths}
        say(f"chain {index}: {len(flops)} flops, clock {', '.join(roots) or 'none'}, "
            f"{'inverting' if parity else 'non-inverting'}{', in ' + ', '.join(p or design.top for p in paths) if paths else ''}")
        if not flops:
            failures.append(f"chain {index} holds no flop")
        if len(flops) > MAX_CHAIN:
            failures.append(f"chain {index} holds {len(flops)} flops, more than {MAX_CHAIN}")
        if len(roots) > 1:
            failures.append(f"chain {index} mixes clock trees {', '.join(roots)}")
        elif roots and roots[0] != clock:
            failures.append(f"chain {index} shifts {roots[0]} flops, not {clock}")
        if paths and paths != [partition or ""]:
            failures.append(f"chain {index} runs through {', '.join(p or 'the top' for p in paths)}, "
                            f"not {partition or 'the top'}")
    failures += sorted(set(design.problems))
    ports = design.modules[design.top].vectors.get("scan_in")
    if ports is None or abs(ports[0] - ports[1]) + 1 != len(expected):
        failures.append(f"{level} has scan_in{list(ports) if ports else ''}, not {len(expected)} chains")
    total = design.scan_flops()
    chained = sum(chain["length"] for chain in chains.values())
    say(f"scan flops {total}, on chains {chained}")
    if chained != total and len(chains) == len(expected):
        failures.append(f"{total - chained} scan flops are on no chain")
    return chains, failures


# Scan enable and scan input structure

SHOWN = 5


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def structure_modules(design):
    """The level, and at the top the partition module, which all eight instances share."""
    return [design.top] + ([PARTITION] if design.top != PARTITION and PARTITION in design.modules else [])


def check_scan_enable(design, module_name, flagged):
    """scan_en reaches every scan flop's SE pin uninverted, and at the top every partition's scan_en
    pin, through buffers and inverters, and reaches nothing else."""
    module = design.modules[module_name]
    if module.ports.get("scan_en") != "input":
        return [f"{module_name} has no scan_en input"]
    endpoints, stages, problems = design.fanout(module_name, "scan_en")
    failures = [f"scan_en of {module_name}: {problem}" for problem in problems]
    flops = {index for index, (cell, _, _) in enumerate(module.instances) if design.kind(cell) == "scan"}
    partitions = {index for index, (cell, _, _) in enumerate(module.instances) if cell == PARTITION}
    reached = set()
    reached_partitions = set()
    inverted = []
    other = []
    for endpoint in endpoints:
        if endpoint[0] == "pin" and ((endpoint[1] in flops and endpoint[2] == "SE") or
                                     (endpoint[1] in partitions and endpoint[2] == "scan_en")):
            instance = module.instances[endpoint[1]][1]
            if endpoint[3]:
                inverted.append(endpoint[1])
                flagged.setdefault("enable inverted", set()).add((module_name, instance))
            elif endpoint[1] in flops:
                reached.add(endpoint[1])
            else:
                reached_partitions.add(endpoint[1])
        else:
            other.append(design.describe_endpoint(module_name, endpoint))
            if endpoint[0] != "port":
                flagged.setdefault("enable other", set()).add((module_name, module.instances[endpoint[1]][1]))
    missing = sorted(flops - reached - set(inverted))
    unreached_partitions = sorted(partitions - reached_partitions - set(inverted))
    for index in missing + unreached_partitions:
        flagged.setdefault("enable missing", set()).add((module_name, module.instances[index][1]))

    partition_text = f", {len(reached_partitions)} of {len(partitions)} partition scan_en pins" if partitions else ""
    say(f"scan enable {module_name}: {len(reached)} of {len(flops)} scan flop SE pins{partition_text}, "
        f"through {stages['buffer']} buffers and {stages['inverter']} inverters; {len(inverted)} inverted, "
        f"{len(missing) + len(unreached_partitions)} not reached, {len(other)} other loads")
    if inverted:
        names = [f"{module.instances[index][1]} ({module.instances[index][0]})" for index in inverted]
        failures.append(f"scan_en of {module_name} reaches {counted(len(inverted), 'pin')} through an odd "
                        f"number of inverters: {listed(names)}")
    if missing or unreached_partitions:
        names = []
        for index in missing + unreached_partitions:
            cell, instance, connections = module.instances[index]
            pin = "SE" if index in flops else "scan_en"
            bits = connections.get(pin, [])
            names.append(f"{instance} ({cell}) pin {pin}, " +
                         (design.describe_net(module_name, bits[0]) if bits else "unconnected"))
        failures.append(f"{counted(len(names), 'scan enable pin')} of {module_name} not driven from scan_en: "
                        f"{listed(names)}")
    if other:
        failures.append(f"scan_en of {module_name} reaches {counted(len(other), 'other pin')} (no scan flop SE"
                        f"{' or partition scan_en' if partitions else ''}): {listed(other)}")
    return failures


def check_scan_inputs(design, module_name, flagged):
    """Each scan_in port reaches one scan flop's SI pin, or at the top one partition's scan_in pin,
    through buffers and inverters, and nothing else."""
    module = design.modules[module_name]
    if module.ports.get("scan_in") != "input":
        return [f"{module_name} has no scan_in input"]
    failures = []
    counts = {"flops": 0, "partitions": 0, "buffer": 0, "inverter": 0, "other": 0}
    ports = port_bits(module, "scan_in")
    for port in ports:
        endpoints, stages, problems = design.fanout(module_name, port)
        failures += [f"{port} of {module_name}: {problem}" for problem in problems]
        counts["buffer"] += stages["buffer"]
        counts["inverter"] += stages["inverter"]
        scan = 0
        other = []
        for endpoint in endpoints:
            if endpoint[0] == "pin":
                cell = module.instances[endpoint[1]][0]
                if design.kind(cell) == "scan" and endpoint[2] == "SI":
                    counts["flops"] += 1
                    scan += 1
                    continue
                if cell == PARTITION and endpoint[2].startswith("scan_in["):
                    counts["partitions"] += 1
                    scan += 1
                    continue
            other.append(design.describe_endpoint(module_name, endpoint))
            if endpoint[0] != "port":
                flagged.setdefault("input other", set()).add((module_name, module.instances[endpoint[1]][1]))
        counts["other"] += len(other)
        if scan != 1:
            failures.append(f"{port} of {module_name} reaches {counted(scan, 'scan input')}, not one")
        if other:
            failures.append(f"{port} of {module_name} reaches {counted(len(other), 'other pin')} (no scan input): "
                            f"{listed(other)}")
    partition_text = f" and {counts['partitions']} partition scan_in pins" if module_name != PARTITION else ""
    say(f"scan inputs {module_name}: {len(ports)} ports reach {counts['flops']} scan flop SI pins{partition_text}, "
        f"through {counts['buffer']} buffers and {counts['inverter']} inverters; {counts['other']} other loads")
    return failures


def structure(design, flagged):
    failures = []
    for module_name in structure_modules(design):
        failures += check_scan_enable(design, module_name, flagged)
        failures += check_scan_inputs(design, module_name, flagged)
    return failures


def load(level, netlist, partition_netlist):
    modules = {}
    netlists = [netlist]
    say(f"Reading {netlist}")
    read_netlist(netlist, modules)
    if level == "huchen_ge":
        if not partition_netlist:
            raise CheckError("the top needs the partition netlist (--partition-netlist)")
        say(f"Reading {partition_netlist}")
        read_netlist(partition_netlist, modules)
        netlists.insert(0, partition_netlist)
        if PARTITION not in modules:
            raise CheckError(f"{partition_netlist} defines no {PARTITION}")
        instances = {name for cell, name, _ in modules[level].instances if cell == PARTITION}
        if instances != set(PARTITIONS):
            raise CheckError(f"the top holds {sorted(instances)}, not {', '.join(PARTITIONS)}")
    if level not in modules:
        raise CheckError(f"{netlist} defines no module {level}")
    cells = set()
    for module in modules.values():
        cells.update(cell for cell, _, _ in module.instances)
    library = read_liberty(liberty_files(), cells - set(modules))
    unknown = sorted(cell for cell in cells - set(modules) - set(library) - set(MACROS) if not PHYSICAL.fullmatch(cell))
    if unknown:
        raise CheckError(f"cells without Liberty: {', '.join(unknown[:5])}")
    return Design(modules, level, library), netlists


def run(level, netlist, partition_netlist, work, seed, flagged=None):
    """Return the list of failures."""
    os.makedirs(work, exist_ok=True)
    flagged = {} if flagged is None else flagged
    try:
        design, netlists = load(level, netlist, partition_netlist)
        chains, failures = analyse(design, level)
        failures += structure(design, flagged)
        if len(chains) != len(EXPECTED[level]):
            failures.append("the simulation needs every chain traced")
            return failures
        results = simulate(design, chains, netlists, work, seed)
    except CheckError as error:
        return [str(error)]
    for index, chain in sorted(chains.items()):
        if index not in results:
            failures.append(f"chain {index} has no simulation result")
            continue
        checked, mismatches, first = results[index]
        say(f"chain {index}: {checked} bits checked at scan_out, {mismatches} mismatches")
        if checked < 256:
            failures.append(f"chain {index}: only {checked} bits checked")
        if mismatches:
            failures.append(f"chain {index}: {mismatches} of {checked} bits differ, first after shift cycle {first}")
    return failures


# Self-test: one scan flop loses its scan enable, so it loads functional data in mid-chain

def break_chain(level, netlist, partition_netlist, work):
    source = partition_netlist if level == "huchen_ge" else netlist
    with open(source) as handle:
        text = handle.read()
    flops = list(re.finditer(r"^ (SDFH\w+) (\\?\S+)\s+\([^;]*?(\.SE\([^)]*\))", text, re.M | re.S))
    if not flops:
        raise CheckError(f"no scan flop with a scan enable in {source}")
    victim = flops[len(flops) // 2]
    broken = text[:victim.start(3)] + ".SE(1'b0)" + text[victim.end(3):]
    target = os.path.join(work, os.path.basename(os.path.dirname(source)) + "_broken.v")
    with open(target, "w") as handle:
        handle.write(broken)
    say(f"Self-test: {victim.group(2)} in a copy of {source} has SE tied low")
    name = victim.group(2).lstrip("\\")
    if level == "huchen_ge":
        return netlist, target, name
    return target, partition_netlist, name


# Self-test: faults in the scan enable and scan input trees of the level's own netlist

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)


def connect(text, match, pin, net):
    """The netlist with one pin of a matched instance moved to another net."""
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(3))
    if count != 1:
        raise CheckError(f"{match.group(2)} has no single pin {pin}")
    return text[:match.start(3)] + body + text[match.end(3):]


def pin_net(match, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", match.group(3))
    if not found:
        raise CheckError(f"{match.group(2)} has no pin {pin}")
    return found.group(1).strip() + (" " if found.group(1).startswith("\\") else "")


def instance_name(match):
    return match.group(2).lstrip("\\")


def break_structure(netlist, work):
    with open(netlist) as handle:
        text = handle.read()
    instances = list(INSTANCE.finditer(text))
    flops = [match for match in instances if match.group(1).startswith("SDFH")]
    gates = [match for match in instances if re.match(r"(NAND2|NOR2)x", match.group(1))]
    clock_gates = [match for match in instances if match.group(1).startswith("ICG")]
    if len(flops) < 6 or len(gates) < 2 or not clock_gates:
        raise CheckError(f"{netlist} has too few scan flops, gates or clock gates for the self-test")
    ports = sorted(set(re.findall(r"\(scan_in\[(\d+)\]\)", text)), key=int)
    if not ports:
        raise CheckError(f"no scan_in port is connected in {netlist}")
    port = f"scan_in[{ports[-1]}]"

    # Pick the victims
    driven = flops[len(flops) // 3]
    paired = flops[len(flops) // 4]
    inverted = flops[2 * len(flops) // 3]
    source = gates[len(gates) // 3]
    fed = gates[len(gates) // 2]
    gate = clock_gates[len(clock_gates) // 2]
    expected = {"enable missing": instance_name(driven), "input other": instance_name(fed),
                "enable inverted": instance_name(inverted), "enable other": instance_name(gate)}

    # Apply the edits from the end of the file, so that earlier matches keep their offsets
    enable = pin_net(inverted, "SE")
    pair = pin_net(paired, "SE")
    edits = [(driven, "SE", pin_net(source, "Y")), (fed, "A", port), (inverted, "SE", "selftest_enable_n"),
             (paired, "SE", "selftest_pair_second"), (gate, "SE", "scan_en")]
    for match, pin, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = connect(text, match, pin, net)
    added = (" wire selftest_enable_n;\n wire selftest_pair_first;\n wire selftest_pair_second;\n"
             f" INVx1_ASAP7_75t_R selftest_inverter (.A({enable}), .Y(selftest_enable_n));\n"
             f" INVx1_ASAP7_75t_R selftest_pair_inverter1 (.A({pair}), .Y(selftest_pair_first));\n"
             " INVx1_ASAP7_75t_R selftest_pair_inverter2 (.A(selftest_pair_first), .Y(selftest_pair_second));\n")
    end = text.rindex("endmodule")
    text = text[:end] + added + text[end:]
    target = os.path.join(work, os.path.basename(os.path.dirname(netlist)) + "_structure.v")
    with open(target, "w") as handle:
        handle.write(text)
    say(f"Self-test: a copy of {netlist} in {target} with")
    say(f"  {instance_name(driven)} SE driven by {instance_name(source)} ({source.group(1)})")
    say(f"  {instance_name(fed)} ({fed.group(1)}) pin A on {port}")
    say(f"  {instance_name(inverted)} SE through one inverter from scan_en")
    say(f"  {instance_name(gate)} ({gate.group(1)}) SE on scan_en in place of test_mode")
    say(f"  {instance_name(paired)} SE through two inverters from scan_en, which passes")
    return target, expected, instance_name(paired)


# Self-test: a partition netlist whose clk_core chain is one flop over the limit

def long_chain(work):
    flops = MAX_CHAIN + 1
    lines = ["module huchen_channel (clk_core, clk_ch, scan_en, scan_in, scan_out);",
             " input clk_core;", " input clk_ch;", " input scan_en;",
             " input [1:0] scan_in;", " output [1:0] scan_out;"]
    for chain, (clock, length) in enumerate((("clk_core", flops), ("clk_ch", 2))):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            net = f"chain{chain}_q{index}"
            lines.append(f" wire {net};")
            lines.append(f" SDFHx1_ASAP7_75t_R chain{chain}_flop{index} (.CLK({clock}), .D(1'b0), "
                         f".SE(scan_en), .SI({previous}), .QN({net}));")
            previous = net
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    path = os.path.join(work, "long_chain.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"Self-test: {path} has a clk_core chain of {flops} flops")
    design, _ = load(PARTITION, path, None)
    return [failure for failure in analyse(design, PARTITION)[1] if "more than" in failure]


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift through every chain of a level's netlist, and the scan_en and scan_in trees")
    parser.add_argument("--level", required=True, choices=sorted(EXPECTED))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    started = time.time()

    if args.selftest:
        work = os.path.join(args.work, "selftest")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            netlist, partition, victim = break_chain(args.level, args.netlist, args.partition_netlist, work)
        except (CheckError, OSError) as error:
            say(f"FAIL scan shift self-test: {error}")
            sys.exit(1)
        flagged = {}
        failures = run(args.level, netlist, partition, work, args.seed, flagged)
        shifted = [failure for failure in failures if "bits differ" in failure]
        for failure in shifted + [failure for failure in failures if "not driven from scan_en" in failure]:
            say(f"  expected failure: {failure}")
        if not shifted:
            say("FAIL scan shift self-test: a chain with a flop out of scan mode passed")
            sys.exit(1)
        if (PARTITION, victim) not in flagged.get("enable missing", set()):
            say(f"FAIL scan shift self-test: the scan enable check passed {victim} with SE tied low")
            sys.exit(1)

        try:
            netlist, expected, paired = break_structure(args.netlist, work)
            partition = args.partition_netlist if args.level == "huchen_ge" else None
            design, _ = load(args.level, netlist, partition)
            flagged = {}
            failures = structure(design, flagged)
        except (CheckError, OSError) as error:
            say(f"FAIL scan shift self-test: {error}")
            sys.exit(1)
        for failure in failures:
            say(f"  expected failure: {failure}")
        missed = [f"{kind} {instance}" for kind, instance in expected.items()
                  if (args.level, instance) not in flagged.get(kind, set())]
        if missed:
            say(f"FAIL scan shift self-test: the structure checks passed {', '.join(missed)}")
            sys.exit(1)
        if any((args.level, paired) in instances for instances in flagged.values()):
            say(f"FAIL scan shift self-test: {paired}, with SE through two inverters, failed")
            sys.exit(1)

        try:
            failures = long_chain(work)
        except CheckError as error:
            say(f"FAIL scan shift self-test: {error}")
            sys.exit(1)
        for failure in failures:
            say(f"  expected failure: {failure}")
        if not failures:
            say(f"FAIL scan shift self-test: a chain over {MAX_CHAIN} flops passed")
            sys.exit(1)
        say(f"PASS scan shift self-test ({time.time() - started:.0f} s)")
        return

    failures = run(args.level, args.netlist, args.partition_netlist, args.work, args.seed)
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL scan shift {args.level}: {len(failures)} problems ({time.time() - started:.0f} s)")
        sys.exit(1)
    say(f"PASS scan shift {args.level} ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
