#!/usr/bin/env python3
# Scan chain tracer for the flat placed netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<index>\[\s*-?\d+\s*(?::\s*-?\d+\s*)?\])
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[(){},;.=\#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class TraceError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"netlist line {line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind not in ("space", "line_comment", "block_comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


# Keep the backslash of an escaped name, so that \a[0] never becomes bit 0 of bus a
def net_key(kind, text):
    if kind == "escaped":
        body = text[1:]
        return body if SIMPLE_NAME.match(body) else "\\" + body
    return text


def range_bits(index):
    parts = [int(part) for part in index.strip("[]").split(":")]
    if len(parts) == 1:
        return parts
    high, low = parts
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# Read the pin directions of the kit cells
def read_kit_cells(kit_dir):
    cells = {}
    sequential = set()
    header = re.compile(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
    for path in sorted(Path(kit_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in header.finditer(text):
            name, body = match.group(1), match.group(3)
            pins = {}
            for direction, names in declaration.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            cells[name] = pins
            if "_SEQ_" in path.name:
                sequential.add(name)
    if not cells:
        raise TraceError(f"no cell models found in {kit_dir}")
    return cells, sequential


# Read the pins and memory size of each macro model
def read_macro_models(paths):
    macros = {}
    port = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    memory = re.compile(r"logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*mem\s*\[\s*(\d+)\s*\]")
    for path in paths:
        text = Path(path).read_text()
        name_match = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
        memory_match = memory.search(text)
        if not name_match or not memory_match:
            raise TraceError(f"{path}: no module or no 'mem' array found")
        pins = {}
        for direction, _, high, low, pin in port.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            pins[pin] = (direction, width)
        macros[name_match.group(1)] = {
            "pins": pins,
            "width": int(memory_match.group(1)) + 1,
            "depth": int(memory_match.group(2)),
            "file": str(path),
        }
    return macros


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # port name -> (direction, [bit keys])
        self.port_of_net = {}    # net key -> (port name, direction)
        self.instances = {}      # instance name -> (cell, {pin: [net keys, msb first]})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.assigns = []        # (lhs key, rhs key)


# Read a flat netlist as written by OpenROAD
def parse_netlist(path):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    buses = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TraceError("netlist ends early")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise TraceError(f"netlist: expected '{expected}' but found '{token[1]}' (token {position})")
        position += 1
        return token

    def net_reference():
        kind, text = take()
        if kind not in ("name", "escaped"):
            raise TraceError(f"netlist: cannot follow the connection '{text}', only named nets are supported")
        key = net_key(kind, text)
        if peek()[0] == "index":
            if kind == "escaped":
                raise TraceError(f"netlist: bit select of the escaped name {text}")
            index = take()[1]
            bits = range_bits(index)
            return [f"{key}[{bit}]" for bit in bits]
        if key in buses:
            return [f"{key}[{bit}]" for bit in buses[key]]
        return [key]

    def expression():
        if peek()[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(net_reference())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if peek()[1] == ")":
            return []
        return net_reference()

    modules = 0
    while position < len(tokens):
        kind, text = take()
        if text != "module":
            raise TraceError(f"netlist: expected 'module', found '{text}'")
        modules += 1
        if modules > 1:
            raise TraceError("netlist holds more than one module, only a flat netlist can be traced")
        netlist.module = take()[1]
        take("(")
        while peek()[1] != ")":
            take()
        take(")")
        take(";")

        while True:
            kind, text = take()
            if text == "endmodule":
                break
            if text in ("input", "output", "inout", "wire"):
                bits = None
                if peek()[0] == "index":
                    bits = range_bits(take()[1])
                names = []
                while True:
                    name_kind, name_text = take()
                    names.append(net_key(name_kind, name_text))
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                for name in names:
                    keys = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if bits is not None:
                        buses[name] = bits
                    if text != "wire":
                        netlist.ports[name] = (text, keys)
                        for key in keys:
                            netlist.port_of_net[key] = (name, text)
                continue
            if text == "assign":
                lhs = net_reference()
                take("=")
                rhs = net_reference()
                take(";")
                if len(lhs) != len(rhs):
                    raise TraceError(f"netlist: assign of {len(rhs)} bits to {len(lhs)} bits")
                netlist.assigns.extend(zip(lhs, rhs))
                continue
            if kind not in ("name", "escaped"):
                raise TraceError(f"netlist: unexpected '{text}'")

            # Read one instance
            cell = text
            if peek()[1] == "#":
                raise TraceError(f"netlist: parameterized instance of {cell} is not supported")
            instance_kind, instance_text = take()
            instance = net_key(instance_kind, instance_text).lstrip("\\")
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.instances:
                raise TraceError(f"netlist: instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
    if netlist.module is None:
        raise TraceError("netlist holds no module")
    return netlist


# Record the drivers and loads of every net
def connect(netlist, cells, macros):
    problems = []
    for name, (direction, keys) in netlist.ports.items():
        for key in keys:
            if direction == "input":
                netlist.drivers[key].append(("port", name, key))
            elif direction == "output":
                netlist.loads[key].append(("port", name, key))
            else:
                problems.append(f"port {name} is an inout, which the trace cannot follow")
    for lhs, rhs in netlist.assigns:
        netlist.drivers[lhs].append(("assign", rhs, lhs))
        netlist.loads[rhs].append(("assign", lhs, rhs))
    for instance, (cell, pins) in netlist.instances.items():
        if cell in macros:
            for pin, bits in pins.items():
                if pin not in macros[cell]["pins"]:
                    raise TraceError(f"{instance}: {cell} has no pin {pin}")
                direction, width = macros[cell]["pins"][pin]
                if len(bits) != width:
                    raise TraceError(f"{instance}: pin {pin} has {len(bits)} bits, the model has {width}")
                for offset, key in enumerate(bits):
                    entry = ("pin", instance, f"{pin}[{width - 1 - offset}]")
                    (netlist.drivers if direction == "output" else netlist.loads)[key].append(entry)
            continue
        model = cells.get(kit_model_name(cell))
        if model is None:
            raise TraceError(f"{instance}: no model for cell {cell}")
        for pin, bits in pins.items():
            if pin not in model:
                raise TraceError(f"{instance}: {cell} has no pin {pin}")
            if not bits:
                continue
            if len(bits) != 1:
                raise TraceError(f"{instance}: pin {pin} of {cell} is connected to {len(bits)} bits")
            entry = ("pin", instance, pin)
            (netlist.drivers if model[pin] == "output" else netlist.loads)[bits[0]].append(entry)
    return problems


def kit_model_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def cell_role(cell):
    base = VT_SUFFIX.sub("", cell)
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


def describe(entry, netlist):
    kind, owner, pin = entry
    if kind == "pin":
        return f"{owner}/{pin} ({netlist.instances[owner][0]})"
    if kind == "port":
        return f"port {pin}"
    return f"assign to {owner}"


# Trace a net back to its port through buffers, inverters, assigns and clock gates
def trace_back(netlist, key, through_clock_gates, what):
    inversions = 0
    path = []
    seen = set()
    while True:
        if key in seen:
            raise TraceError(f"{what}: loop through {key}")
        seen.add(key)
        drivers = netlist.drivers.get(key, [])
        if len(drivers) != 1:
            raise TraceError(f"{what}: net {key} has {len(drivers)} drivers")
        kind, owner, pin = drivers[0]
        if kind == "port":
            return owner, inversions, path
        if kind == "assign":
            key = owner
            continue
        cell, pins = netlist.instances[owner]
        role = cell_role(cell)
        if role in ("buffer", "inverter") and pin == "Y":
            inversions += role == "inverter"
            path.append(owner)
            key = pins["A"][0]
        elif role == "clock_gate" and through_clock_gates and pin == "GCLK":
            path.append(owner)
            key = pins["CLK"][0]
        else:
            raise TraceError(f"{what}: net {key} is driven by {describe(drivers[0], netlist)}, "
                             "which the trace does not pass")


# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
def scan_successor(netlist, key):
    reached = []
    pending = [(key, 0, [])]
    seen = set()
    while pending:
        net, inversions, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for entry in netlist.loads.get(net, []):
            kind, owner, pin = entry
            if kind == "port":
                if owner == "scan_out":
                    reached.append(("port", owner, pin, inversions, path))
            elif kind == "assign":
                pending.append((owner, inversions, path))
            else:
                cell, pins = netlist.instances[owner]
                role = cell_role(cell)
                if role == "flop" and pin == "SI":
                    reached.append(("flop", owner, pin, inversions, path))
                elif role in ("buffer", "inverter") and pin == "A":
                    output = pins.get("Y")
                    if output:
                        pending.append((output[0], inversions + (role == "inverter"), path + [owner]))
    return reached


# Follow one chain from scan_in to scan_out
def trace_chain(netlist, index, scan_en_port):
    what = f"chain {index}"
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in netlist.port_of_net or end not in netlist.port_of_net:
        raise TraceError(f"{what}: port {start} or {end} is missing")
    flops = []
    inversions = 0
    cells_between = []
    key = start
    visited = set()
    while True:
        reached = scan_successor(netlist, key)
        after = f"after {flops[-1]['name']}" if flops else f"from {start}"
        if not reached:
            loads = ", ".join(describe(entry, netlist) for entry in netlist.loads.get(key, [])[:6]) or "nothing"
            raise TraceError(f"{what}: {after}, net {key} reaches no scan input and no scan_out "
                             f"through buffers and inverters (loads: {loads})")
        if len(reached) > 1:
            ends = ", ".join(f"{owner}/{pin}" if kind == "flop" else f"port {pin}"
                             for kind, owner, pin, _, _ in reached)
            raise TraceError(f"{what}: {after}, net {key} forks to {ends}")
        kind, owner, pin, path_inversions, path = reached[0]
        inversions += path_inversions
        cells_between.extend(path)
        if kind == "port":
            if pin != end:
                raise TraceError(f"{what}: {after}, the chain ends at {pin} instead of {end}")
            break
        if owner in visited:
            raise TraceError(f"{what}: {owner} is reached twice, the chain loops")
        visited.add(owner)
        cell, pins = netlist.instances[owner]
        for required in ("QN", "SE", "CLK", "SI"):
            if required not in pins:
                raise TraceError(f"{what}: {owner} has no connection on {required}")
        enable_port, enable_inversions, _ = trace_back(netlist, pins["SE"][0], False, f"{what}: {owner}/SE")
        if enable_port != scan_en_port or enable_inversions % 2:
            raise TraceError(f"{what}: {owner}/SE comes from "
                             f"{'inverted ' if enable_inversions % 2 else ''}{enable_port}, not {scan_en_port}")
        clock_port, clock_inversions, _ = trace_back(netlist, pins["CLK"][0], True, f"{what}: {owner}/CLK")
        if clock_inversions % 2:
            raise TraceError(f"{what}: {owner} is clocked by inverted {clock_port}")
        flops.append({"name": owner, "cell": cell, "si": pins["SI"][0], "clock": clock_port})
        inversions += 1
        key = pins["QN"][0]
    return {"index": index, "flops": flops, "inversions": inversions, "cells_between": cells_between}


# Check drivers, flop types and clock gates over the whole netlist
def netlist_problems(netlist, sequential, scan_en_port):
    problems = []
    for key, drivers in netlist.drivers.items():
        if len(drivers) > 1:
            names = ", ".join(describe(entry, netlist) for entry in drivers)
            problems.append(f"net {key} has {len(drivers)} drivers: {names}")
    for key, loads in netlist.loads.items():
        if loads and not netlist.drivers.get(key):
            problems.append(f"net {key} has {len(loads)} loads and no driver, "
                            f"first {describe(loads[0], netlist)}")
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        role = cell_role(cell)
        if kit_model_name(cell) in sequential and role not in ("flop", "clock_gate"):
            problems.append(f"{instance} is a {cell}, which is no scan flop")
        if role == "clock_gate":
            try:
                port, inversions, _ = trace_back(netlist, pins["SE"][0], False, f"{instance}/SE")
                if port != scan_en_port or inversions % 2:
                    problems.append(f"clock gate {instance}: SE comes from {port}, not {scan_en_port}")
            except (TraceError, KeyError) as error:
                problems.append(f"clock gate {instance}: SE cannot be traced: {error}")
    return problems


def escaped(instance):
    return instance if SIMPLE_NAME.match(instance) else f"\\{instance} "


# Write the chain table, design instance and macro tasks for the testbench
def write_includes(out_dir, netlist, chains, clock_ports, macro_instances, macros, enable_pins):
    out_dir = Path(out_dir)
    inputs = [(name, keys) for name, (direction, keys) in sorted(netlist.ports.items())
              if direction == "input" and name not in clock_ports and name not in ("scan_en", "scan_in")]
    functional_bits = sum(len(keys) for _, keys in inputs)
    chain_count = len(chains)

    lines = ["// Generated by scan_trace.py, do not edit", ""]
    lines.append(f"localparam CHAIN_COUNT = {chain_count};")
    lines.append(f"localparam CLOCK_COUNT = {len(clock_ports)};")
    lines.append(f"localparam LONGEST_CHAIN = {max(len(chain['flops']) for chain in chains)};")
    lines.append(f"localparam FUNCTIONAL_INPUT_BITS = {functional_bits};")
    lines.append(f"localparam MACRO_COUNT = {len(macro_instances)};")
    lines.append("")
    for name, table in (("chain_length", [len(chain["flops"]) for chain in chains]),
                        ("chain_invert", [chain["inversions"] % 2 for chain in chains]),
                        ("chain_clock", [clock_ports.index(chain["flops"][0]["clock"]) for chain in chains])):
        lines.append(f"function integer {name}(input integer chain);")
        lines.append("  case (chain)")
        for index, value in enumerate(table):
            lines.append(f"    {index}: {name} = {value};")
        lines.append(f"    default: {name} = -1;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    lines.append("function [8*16-1:0] clock_name(input integer clock);")
    lines.append("  case (clock)")
    for index, port in enumerate(clock_ports):
        lines.append(f'    {index}: clock_name = "{port}";')
    lines.append('    default: clock_name = "none";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # Instantiate the design
    lines.append("reg [CLOCK_COUNT-1:0] clocks = 0;")
    lines.append("reg scan_enable = 1'b1;")
    lines.append("reg [CHAIN_COUNT-1:0] scan_inputs;")
    lines.append("wire [CHAIN_COUNT-1:0] scan_outputs;")
    lines.append("reg [FUNCTIONAL_INPUT_BITS-1:0] functional_inputs;")
    lines.append("wire [CHAIN_COUNT-1:0] chain_clocks = {"
                 + ", ".join(f"clocks[{clock_ports.index(chains[index]['flops'][0]['clock'])}]"
                             for index in reversed(range(chain_count))) + "};")
    lines.append("")
    connections = [f"    .{port} (clocks[{index}])" for index, port in enumerate(clock_ports)]
    connections.append("    .scan_en (scan_enable)")
    connections.append("    .scan_in (scan_inputs)")
    connections.append("    .scan_out (scan_outputs)")
    offset = 0
    for name, keys in inputs:
        if len(keys) == 1 and keys[0] == name:
            connections.append(f"    .{name} (functional_inputs[{offset}])")
        else:
            connections.append(f"    .{name} (functional_inputs[{offset + len(keys) - 1}:{offset}])")
        offset += len(keys)
    lines.append(f"{netlist.module} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    # Preload and compare the macros
    lines.append("function [8*80-1:0] macro_name(input integer macro);")
    lines.append("  case (macro)")
    for number, (instance, cell) in enumerate(macro_instances):
        lines.append(f'    {number}: macro_name = "{instance}";')
    lines.append('    default: macro_name = "none";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("task preload_macros;")
    lines.append("  integer address;")
    lines.append("  begin")
    for number, (instance, cell) in enumerate(macro_instances):
        depth = macros[cell]["depth"]
        lines.append(f"    for (address = 0; address < {depth}; address = address + 1)")
        lines.append(f"      dut.{escaped(instance)}.mem[address] = macro_word({number}, address);")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")
    lines.append("task compare_macros;")
    lines.append("  integer address;")
    lines.append("  reg [63:0] word;")
    lines.append("  begin")
    for number, (instance, cell) in enumerate(macro_instances):
        depth = macros[cell]["depth"]
        width = macros[cell]["width"]
        lines.append(f"    for (address = 0; address < {depth}; address = address + 1) begin")
        lines.append(f"      word = macro_word({number}, address);")
        lines.append(f"      words_compared = words_compared + 1;")
        lines.append(f"      if (dut.{escaped(instance)}.mem[address] !== word[{width - 1}:0])")
        lines.append(f"        word_changed({number}, address, word[{width - 1}:0], "
                     f"dut.{escaped(instance)}.mem[address]);")
        lines.append("    end")
    lines.append("  end")
    lines.append("endtask")
    lines.append("")

    # Sample the macro enables on both edges of the macro clocks
    for number, (instance, cell) in enumerate(macro_instances):
        for clock_pin, enables in enable_pins[cell]:
            sensitivity = f"dut.{escaped(instance)}.{clock_pin}"
            lines.append(f"always @(posedge {sensitivity} or negedge {sensitivity})")
            lines.append("  if (scan_enable === 1'b1) begin")
            for enable in enables:
                lines.append(f"    enables_sampled = enables_sampled + 1;")
                lines.append(f"    if (dut.{escaped(instance)}.{enable} !== 1'b0)")
                lines.append(f'      enable_high({number}, "{enable}", dut.{escaped(instance)}.{enable});')
            lines.append("  end")
    lines.append("")
    (out_dir / "scan_shift_design.vh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--chain-clocks", required=True,
                        help="expected clock of every chain, for example core_clk:0-5,pass_clk:6")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    expected_clock = {}
    for group in args.chain_clocks.split(","):
        clock, numbers = group.split(":")
        first, _, last = numbers.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected_clock[index] = clock
    chain_count = len(expected_clock)
    if sorted(expected_clock) != list(range(chain_count)):
        raise SystemExit("scan_trace: --chain-clocks must name chains 0 to N-1")

    # Name the macro enables that the wrappers hold low in shift, by clock pin
    enable_pins = {
        "fakeram7": [("clk", ["ce_in", "we_in"])],
        "fakeregfile": [("wclk", ["wen_in"]), ("rclk", ["ren_in"])],
    }

    try:
        print(f"scan_trace: reading cell models from {args.kit_cells}", flush=True)
        cells, sequential = read_kit_cells(args.kit_cells)
        macros = read_macro_models(args.macro_models)
        macro_enables = {}
        for cell, model in macros.items():
            family = cell.split("_")[0]
            if family not in enable_pins:
                raise TraceError(f"macro {cell} has no known enable pins")
            for clock_pin, enables in enable_pins[family]:
                for pin in [clock_pin] + enables:
                    if pin not in model["pins"]:
                        raise TraceError(f"macro model {cell} has no pin {pin}")
            macro_enables[cell] = enable_pins[family]

        print(f"scan_trace: reading {args.netlist}", flush=True)
        netlist = parse_netlist(args.netlist)
        problems = connect(netlist, cells, macros)
        print(f"scan_trace: {len(netlist.instances)} instances, {len(netlist.drivers)} driven nets", flush=True)
        if "scan_en" not in netlist.ports:
            raise TraceError("port scan_en is missing")
        problems += netlist_problems(netlist, sequential, "scan_en")
    except TraceError as error:
        print(f"scan_trace: ERROR {error}", flush=True)
        return 2

    # Trace every chain, and go on past a broken one to report them all
    chains = []
    broken = 0
    for index in range(chain_count):
        try:
            chain = trace_chain(netlist, index, "scan_en")
            clocks = sorted({flop["clock"] for flop in chain["flops"]})
            if not chain["flops"]:
                raise TraceError(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
            if clocks != [expected_clock[index]]:
                raise TraceError(f"chain {index}: flops on {', '.join(clocks)}, expected {expected_clock[index]}")
            chains.append(chain)
            buffers = sum(cell_role(netlist.instances[name][0]) == "buffer" for name in chain["cells_between"])
            inverters = len(chain["cells_between"]) - buffers
            print(f"scan_trace: chain {index} on {clocks[0]}: {len(chain['flops'])} flops, "
                  f"{buffers} buffers, {inverters} inverters, "
                  f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'}", flush=True)
        except TraceError as error:
            print(f"scan_trace: ERROR {error}", flush=True)
            broken += 1

    # Check that every scan flop is on a chain
    on_chain = {flop["name"] for chain in chains for flop in chain["flops"]}
    all_flops = {name for name, (cell, _) in netlist.instances.items() if cell_role(cell) == "flop"}
    if not broken and on_chain != all_flops:
        missing = sorted(all_flops - on_chain)
        problems.append(f"{len(missing)} scan flops are on no chain, first {', '.join(missing[:5])}")
    print(f"scan_trace: {len(on_chain)} of {len(all_flops)} scan flops on traced chains", flush=True)

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "chains.txt", "w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['index']} length {len(chain['flops'])} "
                          f"inversions {chain['inversions']}\n")
            for position, flop in enumerate(chain["flops"], 1):
                listing.write(f"  {position} {flop['name']} {flop['cell']} SI {flop['si']}\n")

    for problem in problems:
        print(f"scan_trace: ERROR {problem}", flush=True)
    if broken:
        print(f"scan_trace: {broken} chains could not be traced", flush=True)
        return 2

    macro_instances = sorted((name, cell) for name, (cell, _) in netlist.instances.items() if cell in macros)
    if not macro_instances:
        print("scan_trace: ERROR no macro instance found", flush=True)
        return 2
    counts = defaultdict(int)
    for _, cell in macro_instances:
        counts[cell] += 1
    print("scan_trace: macros " + ", ".join(f"{count} x {cell}" for cell, count in sorted(counts.items())),
          flush=True)
    clock_ports = sorted({chain["flops"][0]["clock"] for chain in chains})
    write_includes(out_dir, netlist, chains, clock_ports, macro_instances, macros, macro_enables)
    print(f"scan_trace: wrote {out_dir / 'scan_shift_design.vh'} and {out_dir / 'chains.txt'}", flush=True)
    if problems:
        print(f"scan_trace: {len(problems)} netlist errors", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
