#!/usr/bin/env python3
"""Netlist change of a functional ECO, from two synthesized netlists.

Registers, macro pins and ports are matched by name. Every endpoint (a
register or macro input pin, or an output port) is evaluated in both
netlists over random values of the matched sources, and an endpoint whose
value differs in any round, or that only the new netlist has, is changed.
The fan-in cones of the changed endpoints in the new netlist, down to
registers, macros, ports and constants, are the cells to copy.
"""

import argparse
import json
import random
import re
import subprocess
import sys
from pathlib import Path

MASK = (1 << 64) - 1


# Liberty: pin directions and the functions of combinational outputs

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
            pins = {}
            # a bus gives its direction to bits that state none
            bus_directions = []
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', top_level(block_at(body, bus.end() - 1)))
                bus_directions.append((bus.group(1), direction.group(1) if direction else "internal"))
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]$:]+)"?\s*\)\s*\{', body):
                nested = top_level(block_at(body, pin.end() - 1))
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', nested)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', nested)
                pin_name = pin.group(1)
                pin_direction = direction.group(1) if direction else None
                if pin_direction is None:
                    base = pin_name.split("[")[0]
                    pin_direction = dict(bus_directions).get(base, "internal")
                # a group may stand for a range of bits, A_ADDR[7:0]
                span = re.match(r"(\w+)\[(\d+):(\d+)\]$", pin_name)
                if span:
                    high, low = sorted((int(span.group(2)), int(span.group(3))), reverse=True)
                    for bit in range(low, high + 1):
                        pins.setdefault(f"{span.group(1)}[{bit}]", (pin_direction, None))
                    continue
                pins.setdefault(pin_name, (pin_direction, function.group(1) if function else None))
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def top_level(body):
    """A group's body without its nested groups."""
    previous = None
    while previous != body:
        previous = body
        body = re.sub(r'\{[^{}]*\}', '', body)
    return body


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces in Liberty")


def compile_function(expression):
    """A Liberty function as a Python expression over 64-bit words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(~{parse_unary()} & MASK)"
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"function not read to its end: {expression}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


# Netlist: ports, instances and their connections

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def expand_bits(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
    if not match:
        return [clean(name) for name in declaration.split(",") if name.strip()]
    high, low = int(match.group(1)), int(match.group(2))
    names = [clean(name) for name in match.group(3).split(",") if name.strip()]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.assigns = {}
        statements = [s.strip() for s in re.split(r";", text)]
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("module", "endmodule", "wire") or keyword.startswith("endmodule"):
                continue
            if keyword == "input":
                self.inputs += expand_bits(words[1])
            elif keyword == "output":
                self.outputs += expand_bits(words[1])
            elif keyword == "inout":
                raise ValueError("inout ports are not handled")
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[clean(left)] = clean(right)
            else:
                match = re.match(r"([\w$]+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: statement not read: {statement[:120]}")
                master, name, body = match.group(1), clean(match.group(2)), match.group(3)
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                    connection = pin.group(2)
                    if connection.startswith("{"):
                        bits = [clean(b) for b in connection.strip("{} ").split(",")]
                        for index, bit in enumerate(bits):
                            pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                    elif connection:
                        pins[pin.group(1)] = clean(connection)
                self.instances[name] = (master, pins)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        if master not in self.cells:
            raise ValueError(f"no Liberty for {master}")
        if pin not in self.cells[master]["pins"]:
            raise ValueError(f"{master} has no pin {pin} in Liberty")
        return self.cells[master]["pins"][pin][0]

    def combinational(self, master):
        cell = self.cells[master]
        if cell["sequential"]:
            return False
        outputs = [f for d, f in cell["pins"].values() if d == "output"]
        return bool(outputs) and all(f is not None for f in outputs)

    # A source is where evaluation stops: a register or macro output, an
    # input port, a constant, or a net that nothing drives.
    def source_key(self, net):
        if net in ("1'b0", "1'h0"):
            return ("constant", "0")
        if net in ("1'b1", "1'h1"):
            return ("constant", "1")
        if net in self.driver:
            name, pin = self.driver[net]
            if not self.combinational(self.instances[name][0]):
                return ("pin", f"{name}/{pin}")
            return None
        if net in self.assigns:
            return None
        if net in self.inputs:
            return ("port", net)
        return ("undriven", net)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "input":
                    points[("pin", f"{name}/{pin}")] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


class Evaluator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def run(self, values):
        netlist = self.netlist
        cache = {}

        def value(net):
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                key = netlist.source_key(current)
                if key is not None:
                    if key[0] == "constant":
                        cache[current] = MASK if key[1] == "1" else 0
                    elif key[0] == "undriven":
                        cache[current] = 0
                    else:
                        cache[current] = values(key)
                    stack.pop()
                    continue
                if current in netlist.assigns:
                    source = netlist.assigns[current]
                    if source in cache:
                        cache[current] = cache[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                cell = netlist.cells[master]
                missing = [pins[p] for p, (d, _) in cell["pins"].items()
                           if d == "input" and p in pins and pins[p] not in cache]
                if missing:
                    if len(stack) > 1_000_000:
                        raise ValueError("combinational loop")
                    stack.extend(missing)
                    continue
                inputs = {p: cache[pins[p]] for p, (d, _) in cell["pins"].items()
                          if d == "input" and p in pins}
                cache[current] = self.functions[(master, pin)](inputs)
                stack.pop()
            return cache[net]

        return value


def functions_of(cells):
    table = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function is not None and not cell["sequential"]:
                table[(master, pin)] = compile_function(function)
    return table


def truth_rows(cells, master, pin):
    """Input pins and the on-set rows of one output, for a BLIF table."""
    function = cells[master]["pins"][pin][1]
    inputs = sorted(p for p, (d, _) in cells[master]["pins"].items()
                    if d == "input" and re.search(r"\b" + re.escape(p) + r"\b", function))
    compiled = compile_function(function)
    rows = []
    for index in range(1 << len(inputs)):
        values = {p: MASK if index >> k & 1 else 0 for k, p in enumerate(inputs)}
        if compiled(values) & 1:
            rows.append("".join("1" if index >> k & 1 else "0" for k in range(len(inputs))))
    return inputs, rows


def write_blif(netlist, path, points, inputs):
    """The netlist cut at its sources, with one output for each endpoint."""
    cells = netlist.cells
    tables = {}
    with open(path, "w") as out:
        out.write(".model cut\n")
        out.write(".inputs " + " ".join(f"s:{name}" for name in inputs) + "\n")
        out.write(".outputs " + " ".join(f"e:{name}" for name in sorted(points)) + "\n")
        nets = set()
        for name, net in sorted(points.items()):
            out.write(f".names n:{net} e:{name}\n1 1\n")
            nets.add(net)
        done = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            key = netlist.source_key(net)
            if key is not None:
                if key[0] == "constant":
                    out.write(f".names n:{net}\n" + ("1\n" if key[1] == "1" else ""))
                elif key[0] == "undriven":
                    out.write(f".names n:{net}\n")
                else:
                    out.write(f".names s:{key[1]} n:{net}\n1 1\n")
                continue
            if net in netlist.assigns:
                out.write(f".names n:{netlist.assigns[net]} n:{net}\n1 1\n")
                stack.append(netlist.assigns[net])
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            if (master, pin) not in tables:
                tables[(master, pin)] = truth_rows(cells, master, pin)
            table_inputs, rows = tables[(master, pin)]
            missing = [p for p in table_inputs if p not in pins]
            if missing:
                raise ValueError(f"{name}: pins {missing} unconnected")
            out.write(".names " + " ".join(f"n:{pins[p]}" for p in table_inputs) + f" n:{net}\n")
            for row in rows:
                out.write((f"{row} 1" if row else "1") + "\n")
            stack.extend(pins[p] for p in table_inputs)
        out.write(".end\n")


def source_names(netlist):
    names = set()
    for net in list(netlist.driver) + netlist.inputs:
        key = netlist.source_key(net)
        if key is not None and key[0] in ("pin", "port"):
            names.add(key[1])
    return names


def prove_equal(old, new, old_points, new_points, keys, work, abc):
    """Endpoints of keys that the proof finds different; fails if undecided."""
    inputs = sorted(source_names(old) | source_names(new))
    differ = set()
    remaining = sorted(keys)
    for attempt in range(200):
        names = {k[0] + ":" + k[1]: k for k in remaining}
        write_blif(old, work / "old.blif", {n: old_points[k] for n, k in names.items()}, inputs)
        write_blif(new, work / "new.blif", {n: new_points[k] for n, k in names.items()}, inputs)
        result = subprocess.run([abc, "-c", f"cec {work}/old.blif {work}/new.blif"],
                                capture_output=True, text=True, timeout=1800)
        text = result.stdout + result.stderr
        (work / f"cec_{attempt}.log").write_text(text)
        if "Networks are equivalent" in text:
            return differ
        failed = re.findall(r"Verification failed for at least \d+ outputs?:\s+e:(\S+)", text)
        failed = [n for n in failed if n in names]
        if "NOT EQUIVALENT" not in text or not failed:
            raise RuntimeError(f"the proof neither passed nor named an output, see {work}/cec_{attempt}.log")
        for name in failed:
            differ.add(names[name])
        remaining = [k for k in remaining if k not in differ]
    raise RuntimeError("the proof did not settle within 200 rounds")


def cone(netlist, net, cells, sources, seen_nets):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        key = netlist.source_key(current)
        if key is not None:
            sources.add(current)
            continue
        if current in netlist.assigns:
            stack.append(netlist.assigns[current])
            continue
        name, _ = netlist.driver[current]
        if name in cells:
            continue
        cells.add(name)
        master, pins = netlist.instances[name]
        for pin, pin_net in pins.items():
            if netlist.direction(master, pin) == "input":
                stack.append(pin_net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--rounds", type=int, default=400, help="rounds of 64 random words")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON of the change")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists for the layout")
    parser.add_argument("--work", required=True, help="folder of the proof's files")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, whose cec proves the endpoints equal")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    functions = functions_of(cells)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    old_points = old.endpoints()
    new_points = new.endpoints()

    removed = sorted(k[1] for k in old_points if k not in new_points)
    if removed:
        print(f"eco_cones: endpoints of the release that the new netlist lacks: {removed[:10]}", file=sys.stderr)
        return 1

    # Random rounds over the sources that either netlist reads
    rng = random.Random(args.seed)
    old_eval = Evaluator(old, functions)
    new_eval = Evaluator(new, functions)
    changed = {key for key in new_points if key not in old_points}
    compared = [key for key in new_points if key in old_points]
    for _ in range(args.rounds):
        words = {}

        def values(key):
            if key not in words:
                words[key] = rng.getrandbits(64)
            return words[key]

        old_value = old_eval.run(values)
        new_value = new_eval.run(values)
        for key in compared:
            if key in changed:
                continue
            if old_value(old_points[key]) != new_value(new_points[key]):
                changed.add(key)

    # The endpoints that the rounds found equal, proved so
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    proved_different = prove_equal(old, new, old_points, new_points,
                                   [k for k in compared if k not in changed], work, args.abc)
    changed |= proved_different

    # A new register's clock and reset join the trees of the layout. Each
    # such pin goes with the registers of both netlists whose same pin
    # carries the same net of the new one, traced back through buffers, and
    # the layout picks one of their tree nets.
    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if name not in old.instances and not new.combinational(master))

    def tree_root(net):
        while new.source_key(net) is None and net in new.driver:
            driver, driver_pin = new.driver[net]
            driver_master, driver_pins = new.instances[driver]
            if new.cells[driver_master]["pins"][driver_pin][1] != "A" or "A" not in driver_pins:
                break
            net = driver_pins["A"]
        return net

    roots = {}
    for name, (master, pins) in new.instances.items():
        if name in old.instances and not new.combinational(master):
            for pin, net in pins.items():
                if pin != "D" and new.direction(master, pin) == "input":
                    roots.setdefault((pin, tree_root(net)), []).append(name)
    joins, trees = [], {}
    for name in new_registers:
        master, pins = new.instances[name]
        for pin in sorted(pins):
            if pin == "D" or new.direction(master, pin) != "input":
                continue
            root = tree_root(pins[pin])
            siblings = sorted(roots.get((pin, root), []))
            if not siblings:
                continue
            trees[root] = siblings
            joins.append({"register": name, "pin": pin, "tree": root})
            changed.discard(("pin", f"{name}/{pin}"))

    # Cones of the changed endpoints in the new netlist
    cone_cells, sources, seen = set(), set(), set()
    for key in sorted(changed):
        cone(new, new_points[key], cone_cells, sources, seen)

    # Sources by name, so that the layout finds them in the routed database
    source_table = {}
    for net in sorted(sources):
        kind, name = new.source_key(net)
        source_table[net] = {"kind": kind, "name": name}
    unknown = [s for s in source_table.values()
               if s["kind"] == "pin" and s["name"].split("/")[0] not in old.instances
               and s["name"].split("/")[0] not in new_registers]
    undriven = [net for net, s in source_table.items() if s["kind"] == "undriven"]
    if unknown or undriven:
        print(f"eco_cones: sources not in either netlist: {unknown[:5]} {undriven[:5]}", file=sys.stderr)
        return 1

    change = {
        "rounds": args.rounds,
        "endpoints_compared": len(compared),
        "proved_different": len(proved_different),
        "changed": [{"kind": k, "name": n, "net": new_points[(k, n)]} for k, n in sorted(changed)],
        "joins": joins,
        "trees": trees,
        "new_registers": [{"name": name, "master": new.instances[name][0], "pins": new.instances[name][1]}
                          for name in new_registers],
        "cells": [{"name": name, "master": new.instances[name][0], "pins": new.instances[name][1]}
                  for name in sorted(cone_cells)],
        "sources": source_table,
    }
    Path(args.out).write_text(json.dumps(change, indent=1) + "\n")

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_cones.py\n")
        out.write("set eco_changed {\n")
        for item in change["changed"]:
            out.write(f"  {{{item['kind']} {tcl_word(item['name'])} {tcl_word(item['net'])}}}\n")
        out.write("}\nset eco_joins {\n")
        for item in change["joins"]:
            out.write(f"  {{{tcl_word(item['register'])} {item['pin']} {tcl_word(item['tree'])}}}\n")
        out.write("}\nset eco_trees {\n")
        for root, siblings in sorted(trees.items()):
            out.write(f"  {tcl_word(root)} {{" + " ".join(tcl_word(n) for n in siblings) + "}\n")
        out.write("}\nset eco_registers {\n")
        for item in change["new_registers"]:
            pins = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(item["pins"].items()))
            out.write(f"  {{{tcl_word(item['name'])} {item['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for item in change["cells"]:
            pins = " ".join(f"{p} {tcl_word(n)}" for p, n in sorted(item["pins"].items()))
            out.write(f"  {{{tcl_word(item['name'])} {item['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_sources {\n")
        for net, item in sorted(source_table.items()):
            out.write(f"  {{{tcl_word(net)} {item['kind']} {tcl_word(item['name'])}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(compared)} endpoints compared over {args.rounds} rounds of 64, "
          f"{len(changed)} changed ({len(proved_different)} of them found by the proof), "
          f"{len(new_registers)} new registers with {len(joins)} tree pins, "
          f"{len(cone_cells)} cells in their cones, {len(sources)} sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
