#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Scan chain lengths and inversion parities from netlists
# =============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def read_liberty(paths):
    """Pin directions, buffer or inverter kind, and flop flag of every cell"""
    statement = re.compile(r'^\s*(?:(cell|pin|pg_pin|bus|ff)\s*\(\s*"?([^")]*)|(direction|function)\s*:\s*"?([^";]*))', re.M)
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in statement.finditer(text):
            keyword = match.group(1) or match.group(3)
            value = (match.group(2) if match.group(1) else match.group(4)).strip()
            if keyword == "cell":
                cell = cells.setdefault(value, {"pins": {}, "functions": {}, "flop": False})
                pin = None
            elif cell is None:
                continue
            elif keyword in ("pin", "pg_pin", "bus"):
                pin = value if keyword == "pin" else None
            elif keyword == "ff":
                cell["flop"] = True
            elif pin is None:
                continue
            elif keyword == "direction":
                cell["pins"][pin] = value
            else:
                cell["functions"][pin] = value.replace(" ", "")
    for cell in cells.values():
        inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
        outputs = [name for name, direction in cell["pins"].items() if direction == "output"]
        cell["kind"] = None
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "")
            if function in (inputs[0], "(" + inputs[0] + ")"):
                cell["kind"] = ("buffer", inputs[0], outputs[0])
            elif function in ("!" + inputs[0], "(!" + inputs[0] + ")", inputs[0] + "'"):
                cell["kind"] = ("inverter", inputs[0], outputs[0])
    return cells


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unreadable netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first"""
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit if digit != "?" else "z"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return ["const:" + bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise SyntaxError("netlist ends early")
        if value is not None and text != value:
            raise SyntaxError(f"expected {value!r}, found {text!r}")
        self.position += 1
        return text

    def number(self):
        return int(self.take())

    def expression(self, module):
        """Bits of a connection expression, most significant first"""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits_of(name)
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                text = self.take()
                if text != ",":
                    module.ports.append(text)
            self.take(")")
        self.take(";")
        while True:
            text = self.take()
            if text == "endmodule":
                return module
            if text in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, text)
            elif text == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise SyntaxError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(left, right))
            else:
                self.instance(module, text)

    def declaration(self, module, keyword):
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == "=":
                raise SyntaxError(f"net declaration assignment on {name} in {module.name}")
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------


class Nets:
    """Bits joined by assign statements, each with its loads"""

    def __init__(self, module, cells, modules):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                direction, pin_bits = pin_directions(cell, pin, len(bits), cells, modules)
                for bit, pin_bit in zip(bits, pin_bits):
                    net = self.find(bit)
                    if direction == "input":
                        self.loads[net].append((cell, name, pin_bit))
        self.pins = {name: pins for cell, name, pins in module.instances}
        self.ports = defaultdict(list)
        for port in module.ports:
            for bit in module.bits_of(port):
                self.ports[self.find(bit)].append((module.directions.get(port), bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("const:"):
                left, right = right, left
            self.parent[left] = right

    def output_net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


def pin_directions(cell, pin, width, cells, modules):
    """Direction of a pin and the name of each of its bits, most significant first"""
    if cell in cells:
        return cells[cell]["pins"].get(pin), [pin] * width
    if cell in modules:
        module = modules[cell]
        base = pin.split("[")[0]
        if pin != base and base in module.directions:
            return module.directions[base], [pin] * width
        bits = module.bits_of(pin)
        if len(bits) != width:
            raise SyntaxError(f"{len(bits)}-bit pin {cell}.{pin} connected to {width} bits")
        return module.directions.get(pin), bits
    return None, [pin] * width


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------


def next_links(nets, start, cells, chain_port):
    """Chain elements reached from a net through buffers and inverters"""
    found = []
    seen = set()
    stack = [(start, 0, 0)]
    while stack:
        net, parity, depth = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for direction, bit in nets.ports.get(net, []):
            if direction == "output" and bit.startswith(chain_port + "["):
                found.append(("port", bit, None, parity, depth))
        for cell, instance, pin in nets.loads.get(net, []):
            info = cells.get(cell)
            if info is None:
                if pin.startswith("scan_in["):
                    found.append(("block", instance, (cell, pin), parity, depth))
                continue
            if pin == "SI" and info["flop"]:
                found.append(("flop", instance, cell, parity, depth))
            elif info["kind"] and pin == info["kind"][1]:
                output = nets.output_net(instance, info["kind"][2])
                if output is not None:
                    stack.append((output, parity ^ (info["kind"][0] == "inverter"), depth + 1))
    return found


def trace_module(module, cells, modules, chains, block_chains):
    """Length, parity and state of every chain of one module"""
    nets = Nets(module, cells, modules)
    results = []
    on_chain = set()
    for chain in range(chains):
        result = {"chain": chain, "length": 0, "parity": 0, "flops": 0, "cells": 0,
                  "blocks": [], "order": [], "state": "ok", "reason": ""}
        start = f"scan_in[{chain}]"
        if "scan_in" not in module.directions:
            result.update(state="broken", reason="no scan_in port")
            results.append(result)
            continue
        net = nets.find(start)
        visited = set()
        while True:
            links = next_links(nets, net, cells, "scan_out")
            if len(links) == 0:
                if result["length"] == 0 and not nets.loads.get(net):
                    result.update(state="unstitched", reason=f"{start} drives nothing")
                else:
                    result.update(state="broken", reason=f"net {net} reaches no scan input or scan_out")
                break
            if len(links) > 1:
                names = ", ".join(link[1] for link in links[:4])
                result.update(state="broken", reason=f"net {net} forks to {names}")
                break
            kind, name, detail, parity, depth = links[0]
            result["parity"] ^= parity
            result["cells"] += depth
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    result.update(state="broken", reason=f"ends at {name}")
                elif result["length"] == 0:
                    result.update(state="broken", reason="no flop between scan_in and scan_out")
                break
            if name in visited:
                result.update(state="broken", reason=f"loops at {name}")
                break
            visited.add(name)
            if kind == "flop":
                outputs = [pin for pin, direction in cells[detail]["pins"].items() if direction == "output"]
                if len(outputs) != 1:
                    result.update(state="broken", reason=f"{name} has outputs {outputs}")
                    break
                result["length"] += 1
                result["flops"] += 1
                result["order"].append(name)
                result["parity"] ^= outputs[0] == "QN"
                net = nets.output_net(name, outputs[0])
            else:
                block, pin = detail
                index = int(pin[len("scan_in["):-1])
                inner = block_chains.get(block, {}).get(index)
                if inner is None or inner["state"] != "ok":
                    why = "unknown" if inner is None else f"{inner['state']}, {inner['reason']}"
                    result.update(state="broken", reason=f"{name} chain {index} {why}")
                    break
                result["length"] += inner["length"]
                result["parity"] ^= inner["parity"]
                result["cells"] += inner["cells"]
                result["blocks"].append(f"{name}/{index}")
                result["order"].append(f"{name}/{index}")
                net = nets.output_net(name, f"scan_out[{index}]")
                if net is None:
                    net = next((nets.find(bit) for bit, pin_bit in
                                zip(nets.pins[name]["scan_out"], modules[block].bits_of("scan_out"))
                                if pin_bit == f"scan_out[{index}]"), None)
            if net is None:
                result.update(state="broken", reason=f"output of {name} is open")
                break
        on_chain |= visited
        results.append(result)

    flops = [(cell, name) for cell, name, pins in module.instances
             if cell in cells and cells[cell]["flop"]]
    scan_flops = [name for cell, name in flops if "SI" in cells[cell]["pins"]]
    plain_flops = [name for cell, name in flops if "SI" not in cells[cell]["pins"]]
    summary = {"scan_flops": len(scan_flops), "plain_flops": len(plain_flops),
               "off_chain": sorted(set(scan_flops) - on_chain)}
    return results, summary


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME:CHAINS for a hardened block inside the top")
    parser.add_argument("--allow-unstitched-top", action="store_true")
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", help="file for the flops of every chain in shift order")
    parser.add_argument("--stubs", help="file for empty models of unconnected physical cells")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())

    failed = 0
    block_chains = {}
    levels = [(name, int(count)) for name, count in (item.split(":") for item in arguments.block)]
    levels.append((arguments.top, arguments.chains))
    for name, count in levels:
        if name not in modules:
            print(f"FAIL module {name} is in no netlist")
            return 1
        results, summary = trace_module(modules[name], cells, modules, count, block_chains)
        block_chains[name] = {result["chain"]: result for result in results}
        own = name == arguments.top
        print(f"module {name}: {summary['scan_flops']} scan flops, {summary['plain_flops']} plain flops, "
              f"{len(summary['off_chain'])} scan flops off every chain")
        print(f"  {'chain':>5} {'length':>7} {'parity':>6} {'cells':>6}  state")
        for result in results:
            note = result["reason"]
            if result["blocks"]:
                note = "through " + " ".join(result["blocks"])
            print(f"  {result['chain']:>5} {result['length']:>7} {result['parity']:>6} {result['cells']:>6}  "
                  f"{result['state']} {note}".rstrip())

        # Every chain of a block must be whole, since the top runs through it
        pending = own and arguments.allow_unstitched_top
        for result in results:
            if result["state"] == "ok":
                continue
            if pending and result["state"] == "unstitched":
                print(f"  chain {result['chain']} not stitched, accepted by --allow-unstitched-top")
                continue
            print(f"FAIL {name} chain {result['chain']}: {result['state']}, {result['reason']}")
            failed += 1
        if summary["off_chain"]:
            print(f"FAIL {name}: scan flops on no chain, first {summary['off_chain'][:5]}")
            failed += 1
        if summary["plain_flops"] and pending:
            print(f"  {summary['plain_flops']} flops without scan, accepted by --allow-unstitched-top")
        elif summary["plain_flops"]:
            print(f"FAIL {name}: {summary['plain_flops']} flops without scan")
            failed += 1

    if arguments.order:
        with open(arguments.order, "w") as order:
            for name, chains in block_chains.items():
                for result in chains.values():
                    for position, element in enumerate(result["order"]):
                        order.write(f"{name} {result['chain']} {position} {element}\n")

    # Fill, tap and decap cells have no Liberty view and no pins
    if arguments.stubs:
        connected = set()
        used = set()
        for module in modules.values():
            for cell, name, pins in module.instances:
                used.add(cell)
                if any(pins.values()):
                    connected.add(cell)
        with open(arguments.stubs, "w") as stubs:
            for cell in sorted(used - connected - set(cells) - set(modules)):
                stubs.write(f"module {cell};\nendmodule\n")

    # Table for the testbench: chain, checked, length, parity
    with open(arguments.table, "w") as table:
        for result in block_chains[arguments.top].values():
            checked = int(result["state"] == "ok")
            table.write(f"{result['chain']} {checked} {result['length']} {result['parity']}\n")

    print("CHAIN TRACE " + ("FAILED" if failed else "PASSED"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
