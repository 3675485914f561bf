"""Flat gate-level netlists of the top, as Yosys writes them."""
import gzip
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: 'INPUT' or 'OUTPUT'}}."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    """Instances with their pin connections, and each net's driver and loads."""

    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            name = clean(name)
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.assigns = {}
        for left, right in ASSIGN.findall(body):
            self.assigns[clean(left)] = clean(right)
        self.cells = {}
        self.pins = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            self.cells[name] = master
            self.pins[name] = {pin: clean(net) for pin, net in CONNECTION.findall(connections) if net}
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            master_pins = directions.get(self.cells[name], {})
            for pin, net in pins.items():
                if master_pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name]
        return "DFF" in master or master.startswith("SDF")

    def is_gate(self, name):
        """A combinational standard cell, which a cone passes through."""
        master = self.cells[name]
        return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) and not (
            self.is_register(name) or master.startswith(("ICG", "DLL", "DHL")))

    def registers(self):
        return sorted(name for name in self.cells if self.is_register(name))

    def source(self, net):
        """Follow assigns to the net that a cell or a port drives."""
        seen = set()
        while net in self.assigns and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net


def read_liberty_functions(paths):
    """Output functions of every cell in the Liberty files: {cell: {pin: expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def liberty_to_smt(expression, value):
    """SMT-LIB form of a Liberty function, with value(pin) naming each input."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|]|[01]", expression)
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
            result = or_level()
            take()
        elif token == "1":
            result = "true"
        elif token == "0":
            result = "false"
        else:
            result = value(token)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def and_level():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def xor_level():
        terms = [and_level()]
        while peek() == "^":
            take()
            terms.append(and_level())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def or_level():
        terms = [xor_level()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_level())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return or_level()
