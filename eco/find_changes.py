#!/usr/bin/env python3
"""Functional ECO patch finder"""

import argparse
import gzip
import json
import hashlib
import random
import re
import subprocess
import sys

VECTOR_BITS = 4096


def fail(message):
    print(f"find_changes: {message}", file=sys.stderr)
    sys.exit(1)


# Return the body of the brace group that opens at text[start - 1]
def group_body(text, start, path, name):
    depth = 1
    position = start
    brace = re.compile(r"[{}]")
    while depth > 0:
        match = brace.search(text, position)
        if match is None:
            fail(f"{path}: group {name} is not closed")
        depth += 1 if match.group(0) == "{" else -1
        position = match.end()
    return text[start:position - 1]


# Remove the nested groups of a body, leaving its own attributes
def own_attributes(body):
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


# Read the output functions of every combinational cell
def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end(), path, name)
            if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", own_attributes(body) + " ".join(
                    re.findall(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))):
                sequential.add(name)
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                attributes = own_attributes(group_body(body, pin.end(), path, f"{name}/{pin.group(1)}"))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if direction and direction.group(1) == "output":
                    if function is None:
                        fail(f"{path}: output {name}/{pin.group(1)} has no function")
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


# Turn a Liberty function into a Python expression over the pin values
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ALL", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(expression.strip(), function, "eval")


# Parse a Liberty function into an SMT-LIB term over the pin terms
def smt_function(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = sum_term()
            if take() != ")":
                fail(f"function {function}: missing parenthesis")
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        else:
            term = pins[token]
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def xor_term():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def sum_term():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = sum_term()
    if position != len(tokens):
        fail(f"function {function}: unparsed from token {position}")
    return term


# Hash each bit's cone by structure, with leaves by name
def structure_hashes(netlist):
    memo = {}

    def bit_hash(bit):
        if not isinstance(bit, int):
            return str(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                fail(f"bit {current} has no driver")
            if source[0] == "leaf":
                memo[current] = "leaf:" + source[1]
                stack.pop()
                continue
            cell = netlist.cells[source[1]]
            inputs = [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][pin] == "input"]
            pending = [b for _, b in inputs if isinstance(b, int) and b not in memo]
            if pending:
                stack.extend(pending)
                continue
            text = cell["type"] + "|" + source[2] + "|" + ",".join(
                pin + "=" + (memo[b] if isinstance(b, int) else str(b)) for pin, b in inputs)
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[bit]
    return bit_hash


# Write the cones of some points of a netlist as SMT-LIB definitions, and return each point's term
def smt_cones(netlist, prefix, bits, functions, lines, leaves):
    names = {}
    stack = [b for b in bits if isinstance(b, int)]
    order = []
    seen = set()
    while stack:
        bit = stack[-1]
        if bit in seen:
            stack.pop()
            continue
        source = netlist.driver[bit]
        if source[0] == "leaf":
            leaves.add(source[1])
            names[bit] = smt_leaf(source[1])
            seen.add(bit)
            stack.pop()
            continue
        cell = netlist.cells[source[1]]
        pending = [b for pin, pin_bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "input"
                   for b in pin_bits if isinstance(b, int) and b not in seen]
        if pending:
            stack.extend(pending)
            continue
        seen.add(bit)
        stack.pop()
        pins = {}
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                b = pin_bits[0]
                pins[pin] = names[b] if isinstance(b, int) else ("true" if b == "1" else "false")
        for pin, function in functions[cell["type"]].items():
            for b in cell["connections"][pin]:
                if isinstance(b, int):
                    names[b] = f"{prefix}{b}"
                    seen.add(b)
                    lines.append(f"(define-fun {prefix}{b} () Bool {smt_function(function, pins)})")
    return {b: names[b] if isinstance(b, int) else ("true" if b == "1" else "false") for b in bits}


def smt_leaf(name):
    return "|leaf " + name.replace("|", "_") + "|"


# Prove or refute, with z3, that each candidate point has the same function in both netlists
def prove(old, new, candidates, functions, work_file):
    lines = ["(set-option :produce-models false)"]
    leaves = set()
    body = []
    old_terms = smt_cones(old, "g", [old.points[name] for name in candidates], functions, body, leaves)
    new_terms = smt_cones(new, "p", [new.points[name] for name in candidates], functions, body, leaves)
    for leaf in sorted(leaves):
        lines.append(f"(declare-const {smt_leaf(leaf)} Bool)")
    lines.extend(body)
    for name in candidates:
        lines.append("(push)")
        lines.append(f"(assert (distinct {old_terms[old.points[name]]} {new_terms[new.points[name]]}))")
        lines.append("(check-sat)")
        lines.append("(pop)")
    with open(work_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", work_file], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(candidates) or any(a not in ("sat", "unsat") for a in answers):
        fail(f"z3 did not decide every point (exit {result.returncode}): {result.stdout[-300:]} {result.stderr[-300:]}")
    return {name for name, answer in zip(candidates, answers) if answer == "sat"}


class Netlist:
    def __init__(self, path, functions):
        with open(path) as stream:
            data = json.load(stream)
        modules = data["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            tops = [name for name, module in modules.items()
                    if not module.get("attributes", {}).get("blackbox") and module.get("cells")]
        if len(tops) != 1:
            fail(f"{path}: expected one top module, found {tops}")
        self.name = tops[0]
        module = modules[self.name]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.functions = functions
        self.driver = {}
        self.bit_name = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[0].startswith("_")):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.bit_name.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)

        # Name each unnamed register after its clock net, so that both netlists agree
        self.alias = {}
        self.cell_of_alias = {}
        for cell_name, cell in self.cells.items():
            alias = cell_name
            if cell["type"] not in functions and re.fullmatch(r"_\d+_", cell_name):
                clock = cell["connections"].get("CLK")
                if clock is None or not isinstance(clock[0], int):
                    fail(f"{path}: unnamed register {cell_name} has no clock net")
                alias = f"unnamed@{self.bit_name.get(clock[0], clock[0])}"
                if alias in self.cell_of_alias:
                    fail(f"{path}: unnamed registers {cell_name} and {self.cell_of_alias[alias]} share a clock net")
            self.alias[cell_name] = alias
            self.cell_of_alias[alias] = cell_name

        # Leaves: input ports and outputs of sequential cells and macros
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.driver[bit] = ("leaf", port_bit(port, index, len(info["bits"])))
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"{path}: cell {cell_name} of type {cell['type']} has no known pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if cell["type"] in functions:
                        self.driver[bit] = ("gate", cell_name, pin)
                    else:
                        self.driver[bit] = ("leaf", f"{self.alias[cell_name]}/{port_bit(pin, index, len(bits))}")

        # Points: input pins of sequential cells and macros, and output ports
        self.points = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.points[port_bit(port, index, len(info["bits"]))] = bit
        for cell_name, cell in self.cells.items():
            if cell["type"] in functions:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for index, bit in enumerate(bits):
                        self.points[f"{self.alias[cell_name]}/{port_bit(pin, index, len(bits))}"] = bit

    # Simulate a bit with the same random values at leaves of the same name
    def value(self, bit, cache, leaf_values, compiled):
        if bit == "0":
            return 0
        if bit == "1":
            return ALL
        if bit in ("x", "z"):
            return 0
        if bit in cache:
            return cache[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                fail(f"bit {current} ({self.bit_name.get(current, '?')}) has no driver")
            if source[0] == "leaf":
                cache[current] = leaf_values(source[1])
                stack.pop()
                continue
            _, cell_name, out_pin = source
            cell = self.cells[cell_name]
            pending = [b for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "input"
                       for b in bits if isinstance(b, int) and b not in cache]
            if pending:
                if len(stack) > 200000:
                    fail("combinational loop or cone too deep")
                stack.extend(pending)
                continue
            pins = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    b = bits[0]
                    pins[pin] = 0 if b == "0" else ALL if b == "1" else cache[b]
            for pin, function in self.functions[cell["type"]].items():
                result = eval(compiled(function), {"ALL": ALL}, {"pins": pins}) & ALL
                for b in cell["connections"][pin]:
                    if isinstance(b, int):
                        cache[b] = result
            stack.pop()
        return cache[bit]

    # Collect the combinational cells behind a set of bits
    def cone(self, bits):
        cells = {}
        stack = [b for b in bits if isinstance(b, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "leaf":
                continue
            cell_name = source[1]
            if cell_name in cells:
                continue
            cell = self.cells[cell_name]
            cells[cell_name] = cell
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(b for b in pin_bits if isinstance(b, int))
        return cells


ALL = (1 << VECTOR_BITS) - 1


def port_bit(port, index, width):
    return f"{port}[{index}]" if width > 1 else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="start netlist as Yosys JSON")
    parser.add_argument("--new", required=True, help="patched netlist as Yosys JSON")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--rounds", type=int, default=2, help="rounds of random vectors")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    print(f"find_changes: {len(functions)} combinational cells, {len(sequential)} sequential cells in Liberty")
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions)
    print(f"find_changes: start netlist {len(old.cells)} cells, {len(old.points)} points; "
          f"patched netlist {len(new.cells)} cells, {len(new.points)} points")

    # Points that only one netlist has
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    for name in only_old:
        print(f"find_changes: point only in the start netlist: {name}")
    for name in only_new:
        print(f"find_changes: point only in the patched netlist: {name}")
    if only_old or only_new:
        fail("the patch adds or removes registers, macros or ports, which this ECO does not handle")

    # Compare every point over rounds of random leaf values
    compiled_cache = {}

    def compiled(function):
        if function not in compiled_cache:
            compiled_cache[function] = compile_function(function)
        return compiled_cache[function]

    # Points whose cones match gate for gate are unchanged; the others go to the solver,
    # after random vectors have picked out the points that plainly differ
    old_hash = structure_hashes(old)
    new_hash = structure_hashes(new)
    candidates = [name for name in sorted(old.points)
                  if old_hash(old.points[name]) != new_hash(new.points[name])]
    print(f"find_changes: {len(old.points) - len(candidates)} points match by structure, "
          f"{len(candidates)} differ in structure")
    changed = set()
    for round_index in range(arguments.rounds):
        leaf_cache = {}

        def leaf_values(name):
            if name not in leaf_cache:
                leaf_cache[name] = random.Random(f"{round_index}:{name}").getrandbits(VECTOR_BITS)
            return leaf_cache[name]

        old_cache = {}
        new_cache = {}
        for name in candidates:
            if name in changed:
                continue
            if old.value(old.points[name], old_cache, leaf_values, compiled) != \
                    new.value(new.points[name], new_cache, leaf_values, compiled):
                changed.add(name)
        print(f"find_changes: random round {round_index + 1}: {len(changed)} points differ")
    undecided = [name for name in candidates if name not in changed]
    proved_different = prove(old, new, undecided, functions, arguments.out + ".smt2")
    print(f"find_changes: z3 on {len(undecided)} points: {len(proved_different)} differ, "
          f"{len(undecided) - len(proved_different)} proved equal")
    changed |= proved_different

    # Unconnected outputs and the clock or test pins of a changed cell are not supported
    changed = sorted(changed)
    for name in changed:
        print(f"find_changes: changed {name}")
        if "/" not in name:
            fail(f"output port {name} changed, which this ECO does not handle")
        pin = name.split("/")[-1]
        if pin not in ("D",):
            fail(f"{name} changed, and this ECO patches only flop D pins")

    # Copy the fan-in cones of the changed points from the patched netlist
    def start_name(name):
        if "/" not in name:
            return name
        alias, pin = name.rsplit("/", 1)
        return f"{old.cell_of_alias.get(alias, alias)}/{pin}"

    roots = {name: new.points[name] for name in changed}
    cone = new.cone(roots.values())
    net_names = {}

    def net_of(bit):
        if bit == "0" or bit == "1":
            return {"const": int(bit)}
        source = new.driver[bit]
        if source[0] == "leaf":
            return {"leaf": start_name(source[1])}
        if bit not in net_names:
            net_names[bit] = f"eco_net_{len(net_names)}"
        return {"net": net_names[bit]}

    cells = []
    for index, (cell_name, cell) in enumerate(sorted(cone.items())):
        connections = {}
        for pin, bits in cell["connections"].items():
            connections[pin] = net_of(bits[0])
        cells.append({"name": f"eco_cell_{index}", "synth_name": cell_name, "master": cell["type"],
                      "pins": connections})
    points = [{"point": start_name(name), "net": net_of(bit)} for name, bit in roots.items()]

    with open(arguments.out, "w") as stream:
        json.dump({"changed": points, "cells": cells,
                   "old_cells": len(old.cells), "new_cells": len(new.cells)}, stream, indent=1)
    print(f"find_changes: {len(changed)} changed points, {len(cells)} cells in their cones, "
          f"{len(net_names)} new nets; wrote {arguments.out}")


if __name__ == "__main__":
    main()
