#!/usr/bin/env python3
"""Scan shift simulation through every chain of the partition or the chip."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
THREADS = 4

BAND_RESULTS = "build/ddm_band/results/ihp-sg13g2/ddm_band/base"
BAND_STITCH_LOG = "build/ddm_band/logs/ihp-sg13g2/ddm_band/base/3_2_scan.log"
CHIP_RESULTS = "build/phrae_ddm"

BAND_CHAINS = 2
CHIP_CHAINS = 10

# masters without function, left out of the netlists
DROPPED_MASTERS = r"fill|decap|Filler|Corner|bondpad"

# Liberty leaves out the integrated clock gates, so these models stand in.
# The latches' outputs change 10 ps late: a flop takes the old value of a
# latch that opens on its clock edge, where Verilator would pass the new one.
# The pad models declare each pad pin in its real direction, because
# Verilator rejects an inout pad on an output port.
OWN_MODELS = """\
module sg13g2_dlhq_1 (input D, input GATE, output Q);
  reg state;
  always @* if (GATE) state = D;
  assign #0.01 Q = state;
endmodule

module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output Q);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (GATE) state = D;
  assign #0.01 Q = state;
endmodule

module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output Q, output Q_N);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (GATE) state = D;
  assign #0.01 Q = state;
  assign #0.01 Q_N = ~state;
endmodule

module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (!GATE_N) state = D;
  assign #0.01 Q = state;
endmodule

module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output Q, output Q_N);
  reg state;
  always @* if (!RESET_B) state = 1'b0; else if (!GATE_N) state = D;
  assign #0.01 Q = state;
  assign #0.01 Q_N = ~state;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
"""

NETLIST_TCL = """\
read_db $::env(SCAN_ODB)
set dropped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {%s} [$master getName]]} { lappend dropped [$master getName] }
  }
}
write_verilog -remove_cells $dropped $::env(SCAN_NETLIST)
""" % DROPPED_MASTERS

SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class CheckError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-25:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{command[0]} failed, see {log}")


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name: direction
        self.port_order = []
        self.ranges = {}         # vector name: (msb, lsb)
        self.instances = []      # (cell, name, {pin bit: net})
        self.assigns = []        # (lhs bit, rhs bit)
        self.nets = set()


def strip(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    with open(path) as text:
        source = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text.read()), flags=re.S)
    tokens = TOKEN.findall(source)
    modules = {}
    position = 0

    def expression(module):
        # one connection: a net, a bit or part select, a constant or a concatenation
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            return [f"const:{value}"] * width if len(value) == 1 else [f"const:{token}"] * width
        name = strip(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return bits_of(name, module.ranges)

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(strip(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            vector = None
            if tokens[position] == "[":
                vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = strip(tokens[position])
                    module.nets.add(name)
                    if vector:
                        module.ranges[name] = vector
                    if token != "wire":
                        for bit in bits_of(name, module.ranges):
                            module.ports[bit] = token
                            module.port_order.append(bit)
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression(module)
            position += 1
            right = expression(module)
            position += 1
            module.assigns += list(zip(left, right))
        else:
            cell = strip(token)
            name = strip(tokens[position + 1])
            position += 3
            pins = []
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = strip(tokens[position + 1])
                    position += 3
                    bits = [] if tokens[position] == ")" else expression(module)
                    position += 1
                    pins.append((pin, bits))
                else:
                    position += 1
            position += 2
            module.instances.append((cell, name, pins))
    return modules


def parse_directions(paths):
    """Pin directions of every cell model, from its port declarations."""
    directions = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*", "", text.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", source, re.S):
            pins = {}
            direction = None
            for item in match.group(2).split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction and words:
                    pins[words[-1]] = direction
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for name in names.split(","):
                    if name.strip():
                        pins[name.strip()] = declaration.group(1)
            directions.setdefault(match.group(1), pins)
    return directions


# chain tracing

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
LATCH = re.compile(r"sg13g2_dl[lh]\w*_\d")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+|IOPadIn|IOPadOut\w+)(_\d+)?")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d")
MUX = re.compile(r"sg13g2_mux2_\d")


class Design:
    """Flat view of a hierarchy of parsed netlist modules."""

    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.top = top
        self.views = {}
        for name, module in modules.items():
            self.views[name] = self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, "input")
        base = pin.split("[")[0]
        if cell not in self.directions:
            raise CheckError(f"no model for cell {cell}")
        return self.directions[cell].get(base, "input")

    def index(self, module):
        loads = defaultdict(list)
        driver = {}
        pins_of = []
        for number, (cell, name, pins) in enumerate(module.instances):
            bits = {}
            for pin, nets in pins:
                if len(nets) == 1:
                    names = [pin]
                elif cell in self.modules and f"{pin}[0]" in self.modules[cell].ports:
                    names = [b for b in self.modules[cell].port_order if b.split("[")[0] == pin]
                else:
                    names = [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(names, nets):
                    bits[pin_bit] = net
                    direction = self.pin_direction(cell, pin_bit)
                    if direction == "output":
                        driver[net] = (number, pin_bit)
                    else:
                        loads[net].append((number, pin_bit))
            pins_of.append(bits)
        for left, right in module.assigns:
            loads[right].append(("assign", left))
            driver[left] = ("assign", right)
        for bit, direction in module.ports.items():
            if direction == "output":
                loads[bit].append(("port", bit))
            else:
                driver[bit] = ("port", bit)
        return {"loads": loads, "driver": driver, "pins": pins_of}

    def cell(self, module, number):
        return self.modules[module].instances[number][0]

    def output_of(self, module, number, pin_names):
        pins = self.views[module]["pins"][number]
        for pin in pin_names:
            if pin in pins:
                return pins[pin]
        return None

    # forward: next scan input reached through buffers, inverters and pads
    def scan_successors(self, module, net):
        view = self.views[module]
        found = []
        queue = deque([(net, 0, 0)])
        seen = {net}
        while queue:
            current, inverted, depth = queue.popleft()
            for number, pin in view["loads"].get(current, []):
                if number == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inverted))
                    continue
                if number == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        queue.append((pin, inverted, depth))
                    continue
                cell = self.cell(module, number)
                if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", number, inverted))
                elif LATCH.fullmatch(cell) and pin == "D":
                    found.append(("latch", number, inverted))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (number, pin), inverted))
                elif depth < 64 and (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)):
                    output = self.output_of(module, number, ["X", "Y", "p2c", "pad"])
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ bool(INVERTER.fullmatch(cell)), depth + 1))
        return found

    # forward: a scan output port within a few gates of the chain's last element,
    # through any number of buffers
    def reaches_scan_out(self, module, net, limit=3):
        view = self.views[module]
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, gates = queue.popleft()
            for number, pin in view["loads"].get(current, []):
                if number == "port":
                    if pin.startswith("scan_out"):
                        return pin
                    continue
                if number == "assign":
                    following, cost = pin, 0
                else:
                    cell = self.cell(module, number)
                    if cell in self.modules or SCAN_FLOP.fullmatch(cell) or PLAIN_FLOP.fullmatch(cell) \
                            or LATCH.fullmatch(cell):
                        continue
                    cost = 0 if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell) else 1
                    following = self.output_of(module, number, ["X", "Y", "p2c", "pad", "Z", "GCLK"])
                if following and following not in seen and gates + cost <= limit:
                    seen.add(following)
                    queue.append((following, gates + cost))
        return None

    # backward: the port that drives a net in test mode, and its polarity
    def source(self, path, net, memo):
        key = (tuple(p[0] for p in path), net)
        if key in memo:
            return memo[key]
        module = path[-1][1]
        view = self.views[module]
        inverted = 0
        current = net
        result = None
        for _ in range(200):
            source = view["driver"].get(current)
            if source is None:
                result = (f"undriven net {current}", inverted)
                break
            number, pin = source
            if number == "assign":
                current = pin
                continue
            if number == "port":
                if len(path) == 1:
                    result = (pin, inverted)
                else:
                    parent_path = path[:-1]
                    instance = path[-1][2]
                    parent = parent_path[-1][1]
                    outer = self.views[parent]["pins"][instance].get(pin)
                    if outer is None:
                        result = (f"unconnected port {pin}", inverted)
                    else:
                        root, parity = self.source(parent_path, outer, memo)
                        result = (root, parity ^ inverted)
                break
            cell = self.cell(module, number)
            pins = view["pins"][number]
            if BUFFER.fullmatch(cell):
                current = pins.get("A", pins.get("pad", pins.get("c2p")))
            elif INVERTER.fullmatch(cell):
                inverted ^= 1
                current = pins.get("A")
            elif CLOCK_GATE.fullmatch(cell):
                current = pins.get("CLK")
            elif MUX.fullmatch(cell) and pins.get("S"):
                select, level = self.source(path, pins["S"], memo)
                if select.startswith("test_mode"):
                    current = pins.get("A0" if level else "A1")
                else:
                    result = (f"mux {self.modules[module].instances[number][1]} selected by {select}", inverted)
                    break
            else:
                result = (f"{cell} {self.modules[module].instances[number][1]}", inverted)
                break
            if current is None:
                result = (f"unconnected input of {cell}", inverted)
                break
        memo[key] = result
        return result

    def trace(self, path, start, prefix, memo):
        """Elements from a scan input net to a scan output port, within one module."""
        module = path[-1][1]
        elements = []
        net = start
        while True:
            successors = self.scan_successors(module, net)
            links = [s for s in successors if s[0] != "port"]
            if len(links) > 1:
                names = ", ".join(self.describe(module, s) for s in links[:4])
                raise CheckError(f"{prefix}{net} feeds {len(links)} scan inputs ({names})")
            if not links:
                ports = [s for s in successors if s[0] == "port"]
                port = ports[0][1] if ports else self.reaches_scan_out(module, net)
                if port is None:
                    last = elements[-1]["name"] if elements else start
                    raise CheckError(f"the chain from {prefix}{start} stops at {last}, short of a scan output")
                return elements, port
            kind, what, inverted = links[0]
            if inverted:
                raise CheckError(f"{prefix}{net} reaches the next scan input inverted")
            if kind == "block":
                number, pin = what
                cell, name, _ = self.modules[module].instances[number]
                inner = self.views[cell]
                inner_path = path + [(name, cell, number)]
                inner_elements, exit_port = self.trace(inner_path, pin, f"{prefix}{name}/", memo)
                elements += inner_elements
                elements.append({"kind": "boundary", "name": f"{prefix}{name}", "enter": pin, "exit": exit_port})
                net = self.views[module]["pins"][number].get(exit_port)
                if net is None:
                    raise CheckError(f"{prefix}{name}: {exit_port} is unconnected")
                continue
            cell, name, _ = self.modules[module].instances[what]
            pins = self.views[module]["pins"][what]
            clock_pin = "CLK" if kind == "flop" else ("GATE_N" if "GATE_N" in pins else "GATE")
            root, parity = self.source(path, pins.get(clock_pin), memo)
            # a latch counts as falling when it is open while the clock is high
            if clock_pin == "GATE":
                parity ^= 1
            enable = None
            if kind == "flop":
                enable = self.source(path, pins["SCE"], memo) if pins.get("SCE") else ("nothing", 0)
            elements.append({"kind": kind, "name": prefix + name, "cell": cell, "root": root,
                             "falling": bool(parity), "enable": enable})
            net = pins.get("Q")
            if net is None:
                raise CheckError(f"{prefix}{name} has no Q connection")

    def describe(self, module, successor):
        kind, what, _ = successor
        if kind == "block":
            return f"{self.modules[module].instances[what[0]][1]}/{what[1]}"
        return self.modules[module].instances[what][1]

    def count_flops(self, module, prefix=""):
        scan, plain = [], 0
        for cell, name, _ in self.modules[module].instances:
            if cell in self.modules:
                inner_scan, inner_plain = self.count_flops(cell, f"{prefix}{name}/")
                scan += inner_scan
                plain += inner_plain
            elif SCAN_FLOP.fullmatch(cell):
                scan.append(prefix + name)
            elif PLAIN_FLOP.fullmatch(cell):
                plain += 1
        return scan, plain


def simulation_netlist(netlist, modules, out):
    """Copy of a netlist whose instances share no name with a net, as Verilator requires."""
    clashes = set()
    for module in modules.values():
        clashes |= {name for _, name, _ in module.instances if name in module.nets}
    declaration = re.compile(r"^(\s*\S+\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
    with open(netlist) as source, open(out, "w") as copy:
        for line in source:
            match = declaration.match(line)
            if match and strip(match.group(2).strip()) in clashes:
                name = match.group(2)
                renamed = f"{name.rstrip()}_cell " if name.startswith("\\") else f"{name}_cell"
                line = match.group(1) + renamed + line[match.end(2):]
            copy.write(line)


def stitch_report(path):
    """Chain lines of a stitching log: count, first and last flop."""
    chains = {}
    if not os.path.exists(path):
        return None
    with open(path) as log:
        for line in log:
            match = re.match(r"chain (\d+): (\d+) flops\b(.*)$", line.strip())
            if match:
                ends = re.search(r", (\S+) to (\S+)$", match.group(3))
                first, last = (name.replace("\\", "") for name in ends.groups()) if ends else (None, None)
                chains[int(match.group(1))] = (int(match.group(2)), first, last)
    return chains


def chain_list(path):
    """Elements of each chain in the stitching stage's list: chain, position, instance and more."""
    if not os.path.exists(path):
        return None
    chains = defaultdict(list)
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit():
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
            chains[int(fields[0])].append(fields[2].replace("\\", ""))
    return chains


def trace_chains(design, chains):
    """Elements of each chain, or the reason that its trace stopped."""
    memo = {}
    result = []
    for chain in range(chains):
        try:
            elements, port = design.trace([("", design.top, None)], f"scan_in[{chain}]", "", memo)
            if port != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} leaves at {port}, not scan_out[{chain}]")
            result.append(elements)
        except CheckError as error:
            result.append(str(error))
    return result


def summarize(chain, elements):
    flops = [e for e in elements if e["kind"] == "flop"]
    latches = [e for e in elements if e["kind"] == "latch"]
    roots = sorted({e["root"] for e in flops + latches})
    enables = sorted({("" if e["enable"][1] == 0 else "inverted ") + e["enable"][0] for e in flops})
    # A falling-edge flop loses its bit behind a rising-edge flop, or behind a
    # latch that is open while the clock is high. A latch open while it is low
    # holds the bit for it.
    turns = 0
    previous = None
    for element in elements:
        if element["kind"] == "boundary":
            continue
        if element["kind"] == "flop" and element["falling"] and previous is not None:
            if previous["falling"] == (previous["kind"] == "latch"):
                turns += 1
        previous = element
    return {"chain": chain, "flops": len(flops), "latches": len(latches), "roots": roots, "turns": turns,
            "enables": enables,
            "falling": sum(e["falling"] for e in flops),
            "first": flops[0]["name"] if flops else None, "last": flops[-1]["name"] if flops else None,
            "blocks": [e["name"] for e in elements if e["kind"] == "boundary"]}


def digest(paths, extra):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as data:
            sha.update(data.read())
    return sha.hexdigest()


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def newest_band_odb():
    for name in ("6_final.odb", "3_place.odb"):
        path = os.path.join(ROOT, BAND_RESULTS, name)
        if os.path.exists(path):
            return path
    raise CheckError(f"no stitched partition: neither 6_final.odb nor 3_place.odb in {BAND_RESULTS}")


def newest_chip_odb():
    stitched = os.path.join(ROOT, CHIP_RESULTS, "3_2_scan.odb")
    if not os.path.exists(stitched):
        raise CheckError(f"the chip's chains are not stitched: {CHIP_RESULTS}/3_2_scan.odb is missing")
    final = os.path.join(ROOT, CHIP_RESULTS, "6_final.odb")
    if os.path.exists(final) and os.path.getmtime(final) >= os.path.getmtime(stitched):
        return final
    return stitched


def write_netlist(odb, netlist, log):
    tcl = os.path.join(os.path.dirname(netlist), "netlist.tcl")
    with open(tcl, "w") as script:
        script.write(NETLIST_TCL)
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), tcl], log, env)


def cell_models(build):
    models = os.path.join(build, "cells")
    os.makedirs(models, exist_ok=True)
    liberty = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    stdcell = os.path.join(models, "sg13g2_stdcell.v")
    own_names = re.findall(r"^module (\w+)", OWN_MODELS, re.M)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(own_names)}; "
         f"write_verilog -noattr {stdcell}"], os.path.join(models, "yosys.log"))
    own = os.path.join(models, "own_cells.v")
    with open(own, "w") as out:
        out.write(OWN_MODELS)
    srams = [os.path.join(KIT, path) for path in SRAM_MODELS]
    for path in srams:
        if not os.path.exists(path):
            raise CheckError(f"missing SRAM model {path}")
    return [stdcell, own] + srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["band", "chip"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "sims"))
    parser.add_argument("--band-odb", help="partition database (default: the newest stitched one)")
    parser.add_argument("--chip-odb", help="chip database (default: the newest stitched one)")
    parser.add_argument("--band-netlist", help="partition netlist in place of one written from a database")
    parser.add_argument("--chip-netlist", help="chip netlist in place of one written from a database")
    parser.add_argument("--trace-only", action="store_true", help="stop after the chain trace")
    args = parser.parse_args()

    start = time.time()
    build = os.path.join(os.path.abspath(args.build), args.level)
    os.makedirs(build, exist_ok=True)
    print(f"scan shift, {args.level}: build in {build}")

    # netlists
    netlists = []
    if args.band_netlist:
        netlists.append(os.path.abspath(args.band_netlist))
    else:
        odb = os.path.abspath(args.band_odb) if args.band_odb else newest_band_odb()
        netlist = os.path.join(build, "ddm_band.v")
        write_netlist(odb, netlist, os.path.join(build, "netlist_band.log"))
        netlists.append(netlist)
        print(f"partition netlist from {shown(odb)}")
    chip_folder = os.path.join(ROOT, CHIP_RESULTS)
    if args.level == "chip":
        if args.chip_netlist:
            netlists.append(os.path.abspath(args.chip_netlist))
        else:
            odb = os.path.abspath(args.chip_odb) if args.chip_odb else newest_chip_odb()
            chip_folder = os.path.dirname(odb)
            netlist = os.path.join(build, "phrae_ddm.v")
            write_netlist(odb, netlist, os.path.join(build, "netlist_chip.log"))
            netlists.append(netlist)
            print(f"chip netlist from {shown(odb)}")
    models = cell_models(build)

    # chain trace
    modules = {}
    for netlist in netlists:
        modules.update(parse_netlist(netlist))
    top = "phrae_ddm" if args.level == "chip" else "ddm_band"
    if top not in modules or "ddm_band" not in modules:
        raise CheckError(f"the netlists define no {top} or no ddm_band")
    design = Design(modules, parse_directions(models), top)
    chains = CHIP_CHAINS if args.level == "chip" else BAND_CHAINS
    errors = []
    band_report = stitch_report(os.path.join(ROOT, BAND_STITCH_LOG))
    if band_report is None or sorted(band_report) != list(range(BAND_CHAINS)):
        errors.append(f"no chain lines for both partition chains in {BAND_STITCH_LOG}")
        band_report = {}
    # the chip's stitching log and chain list lie beside its database
    chip_report, chip_list = {}, None
    if args.level == "chip":
        chip_report = stitch_report(os.path.join(chip_folder, "logs", "3_2_scan.log"))
        chip_list = chain_list(os.path.join(chip_folder, "3_2_scan.chains"))
        print(f"chip stitch report {'found' if chip_report else 'missing'}, "
              f"chain list {'found' if chip_list else 'missing'} in {shown(chip_folder)}")

    # Each chain's length comes from its stitching report where there is one,
    # so that a flop left out of a chain changes the length that the
    # simulation finds; the trace must agree with it.
    lengths = {}
    chained = 0
    for chain, elements in enumerate(trace_chains(design, chains)):
        if args.level == "band":
            report, source = band_report.get(chain), "partition stitch"
        elif chain < 2 * len([i for i in modules[top].instances if i[0] == "ddm_band"]):
            report, source = band_report.get(chain % BAND_CHAINS), "partition stitch"
        else:
            report, source = (chip_report or {}).get(chain), "chip stitch"
        if isinstance(elements, str):
            print(f"chain {chain}: {elements}")
            errors.append(elements)
            if report is not None:
                lengths[chain] = report[0]
            continue

        summary = summarize(chain, elements)
        chained += summary["flops"]
        line = (f"chain {chain}: {summary['flops']} flops ({summary['falling']} on the falling edge), "
                f"{summary['latches']} latches, {summary['first']} to {summary['last']}")
        if summary["blocks"]:
            line += f", through {', '.join(summary['blocks'])}"
        print(line)
        if summary["roots"] and summary["roots"] != ["core_clk"]:
            print(f"  clock roots in test mode: {', '.join(summary['roots'])}")
            errors.append(f"chain {chain} has elements not clocked from core_clk in test mode")
        if summary["enables"] and summary["enables"] != ["scan_en"]:
            print(f"  scan enables: {', '.join(summary['enables'][:6])}")
            errors.append(f"chain {chain} has flops whose scan enable is not scan_en")
        if summary["flops"] == 0:
            errors.append(f"chain {chain} holds no flop")
        if summary["turns"]:
            errors.append(f"chain {chain}: {summary['turns']} falling-edge flops behind a rising-edge flop "
                          "or a latch open while the clock is high")
        lengths[chain] = summary["flops"]
        if chip_list and not summary["blocks"]:
            traced = [e["name"] for e in elements if e["kind"] in ("flop", "latch")]
            listed = chip_list.get(chain, [])
            if traced != listed:
                position = next((i for i, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                                min(len(traced), len(listed)))
                errors.append(f"chain {chain} departs from the chain list at element {position} "
                              f"({len(traced)} traced, {len(listed)} listed)")
        if report is None:
            print(f"  no {source} report line, so the length comes from the trace alone")
            continue
        count, first, last = report
        lengths[chain] = count
        if summary["flops"] != count:
            errors.append(f"chain {chain}: {summary['flops']} flops traced, {count} in the {source} report")
        if args.level == "band" and first and (summary["first"], summary["last"]) != (first, last):
            errors.append(f"chain {chain}: ends {summary['first']}, {summary['last']} traced, "
                          f"{first}, {last} in the report")

    scan_flops, plain_flops = design.count_flops(top)
    print(f"{len(scan_flops)} scan flops, {chained} on traced chains, {plain_flops} flops without scan")
    if chained != len(scan_flops):
        errors.append(f"{len(scan_flops) - chained} scan flops are on no traced chain")
    if len(lengths) < chains:
        raise CheckError("; ".join(errors + ["no length to simulate for every chain"]))
    if args.trace_only:
        if errors:
            raise CheckError("; ".join(errors))
        return 0

    # simulation
    simulated = []
    for netlist in netlists:
        copy = os.path.join(build, "sim_" + os.path.basename(netlist))
        simulation_netlist(netlist, modules, copy)
        simulated.append(copy)
    sources = models + simulated + [os.path.join(ROOT, "tb", "scan_shift_tb.sv")]
    defines = ["-DFUNCTIONAL"] + (["-DCHIP"] if args.level == "chip" else [])
    flags = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "-j", str(THREADS),
             "--top-module", "scan_shift_tb"] + defines
    objects = os.path.join(build, "obj")
    binary = os.path.join(objects, "sim")
    stamp = os.path.join(build, "sim.digest")
    key = digest(sources, " ".join(flags))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        print("simulator unchanged")
    else:
        begin = time.time()
        run(["verilator"] + flags + ["--Mdir", objects, "-o", "sim"] + sources, os.path.join(build, "build.log"))
        with open(stamp, "w") as out:
            out.write(key)
        print(f"simulator built in {time.time() - begin:.0f} s")

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    # Verilator has two states, so an unknown level shows as a start-dependent
    # value: every run must pass from all zeros, all ones and a random start.
    starts = {
        "zeros": ["+verilator+rand+reset+0"],
        "ones": ["+verilator+rand+reset+1"],
        "random": ["+verilator+rand+reset+2", "+verilator+seed+20261220"],
    }
    for name, start_args in starts.items():
        begin = time.time()
        log = os.path.join(build, f"run_{name}.log")
        with open(log, "w") as out:
            subprocess.run([binary] + plusargs + start_args, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
        with open(log) as text:
            lines = [line for line in text.read().splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith("chain ") or line.startswith("scan:"):
                print(f"  {name}: {line}")
        if not lines or lines[-1].strip() != "SCAN PASS" or any("SCAN FAIL" in line for line in lines):
            errors.append(f"shift from the {name} start failed, see {log}")
            break
        print(f"  {name} start passed in {time.time() - begin:.0f} s")

    if errors:
        raise CheckError("; ".join(errors))
    print(f"scan shift, {args.level}: every chain returns its pattern ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan shift FAIL: {error}")
        sys.exit(1)
