#!/usr/bin/env python3
"""Bit-parallel random simulation of a flat gate-level netlist.

Reads a structural Verilog netlist and the Liberty views of its cells, gives
every register output, latch output, macro output and input port a random
word, and evaluates every combinational net from the cells' Liberty
functions. The ECO uses it to find, by function, the existing nets that the
change taps: a net is a match when its word equals the word of the wanted
function of register values over every random pattern.
"""
import gzip
import random
import re
import sys

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*|\S)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Returns {cell: {"out": {pin: function}, "in": [pins], "seq": bool}}."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            entry = {"out": {}, "in": [], "seq": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                if direction and direction.group(1) == "output":
                    if function and not entry["seq"]:
                        entry["out"][pin_name] = function.group(1)
                    else:
                        entry["out"][pin_name] = None
                elif direction and direction.group(1) == "input":
                    entry["in"].append(pin_name)
            cells.setdefault(name, entry)
    return cells


def compile_function(function):
    """Liberty boolean function to a Python expression over pins and M."""
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]", function.replace(" ", " ")):
        if token == "!":
            out.append("M^")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            out.append("p[%r]" % token)
    # '!' binds tighter than '&' in Liberty; wrap each negated operand
    expr = " ".join(out)
    expr = re.sub(r"M\^ (p\[[^\]]+\]|M|0)", r"(M^\1)", expr)
    while "M^ (" in expr:
        index = expr.index("M^ (")
        depth, end = 0, index + 3
        for end in range(index + 3, len(expr)):
            depth += expr[end] == "("
            depth -= expr[end] == ")"
            if depth == 0:
                break
        expr = expr[:index] + "(M^" + expr[index + 3:end + 1] + ")" + expr[end + 1:]
    return compile(expr, function, "eval")


def read_verilog(path):
    """Returns (ports {name: dir}, instances [(cell, name, {pin: net})], assigns [(lhs, rhs)])."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports, instances, assigns = {}, [], []
    for statement in text.split(";"):
        words = statement.strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            body = words[len(head):].strip()
            body = re.sub(r"^\[[^\]]+\]", "", body).strip()
            for name in body.split(","):
                ports[name.strip()] = head
            continue
        if head in ("wire", "module", "endmodule", "reg") or head.startswith("endmodule"):
            continue
        if head == "assign":
            lhs, rhs = words[len("assign"):].split("=", 1)
            assigns.append((lhs.strip(), rhs.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.strip(), pins))
    return ports, instances, assigns


def bus_bits(ports_text, path):
    """Expands port buses from the module header declarations."""
    text = open(path).read()
    bits = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    bits["%s[%d]" % (name, bit)] = match.group(1)
            else:
                bits[name] = match.group(1)
    return bits


class Netlist:
    def __init__(self, verilog, liberty_paths, width=4096, seed=1):
        self.cells = read_liberty(liberty_paths)
        self.path = verilog
        _, self.instances, self.assigns = read_verilog(verilog)
        self.ports = bus_bits(None, verilog)
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for cell, name, pins in self.instances:
            self.by_name[name] = (cell, pins)
            info = self.cells.get(cell)
            for pin, net in pins.items():
                if info and pin in info["out"]:
                    self.driver[net] = (cell, name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {}
        for lhs, rhs in self.assigns:
            self.alias[lhs] = rhs

    def free_nets(self):
        """Nets that the simulation gives a random word: inputs, register, latch and macro outputs, undriven nets."""
        free = set()
        for net, (cell, name, pin) in self.driver.items():
            info = self.cells[cell]
            if info["out"].get(pin) is None:
                free.add(net)
        for port, direction in self.ports.items():
            if direction == "input":
                free.add(port)
        for cell, name, pins in self.instances:
            if cell not in self.cells:
                for pin, net in pins.items():
                    free.add(net)
        return free

    def simulate(self, fixed=None):
        fixed = fixed or {}
        value = {}
        for net in self.free_nets():
            value[net] = fixed[net] if net in fixed else self.random.getrandbits(self.width)
        value["1'b0"] = 0
        value["1'b1"] = self.mask
        compiled = {}
        mask = self.mask
        sys.setrecursionlimit(100000)

        def evaluate(net, stack=0):
            if net in value:
                return value[net]
            if net in self.alias:
                value[net] = evaluate(self.alias[net])
                return value[net]
            if net not in self.driver:
                value[net] = self.random.getrandbits(self.width)
                return value[net]
            cell, name, pin = self.driver[net]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile_function(self.cells[cell]["out"][pin])
            pins = self.by_name[name][1]
            inputs = {p: evaluate(pins[p]) for p in self.cells[cell]["in"] if p in pins}
            value[net] = eval(compiled[key], {"p": inputs, "M": mask}) & mask
            return value[net]

        order = list(self.driver) + list(self.alias)
        # iterative deepening keeps Python's stack small on long chains
        for net in order:
            try:
                evaluate(net)
            except RecursionError:
                pass
        for net in order:
            evaluate(net)
        self.value = value
        return value

    def register_value(self, instance, pin="QN"):
        return self.value[self.by_name[instance][1][pin]]

    def matches(self, word, exclude=()):
        """Nets whose word equals word (true) or its complement (inverted)."""
        found = []
        for net, bits in self.value.items():
            if net in exclude:
                continue
            if bits == word:
                found.append((net, "true"))
            elif bits == word ^ self.mask:
                found.append((net, "inverted"))
        return found
