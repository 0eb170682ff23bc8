"""Flat gate-level netlist reader for the project's own test scripts."""

import re
import sys

# Net names keep their Verilog spelling: an escaped name keeps its backslash
# (without the closing space), a port bit stays a bit select such as scan_in[3]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.;:\[\]]")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets and len(nets) == 1 else None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            self._statement(statement.strip())
        if self.module is None:
            sys.exit(f"{path}: no module found")

    def _statement(self, statement):
        if not statement or statement == "endmodule":
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "endmodule":
            statement = words[1] if len(words) > 1 else ""
            if not statement:
                return
            words = statement.split(None, 1)
            keyword = words[0]
        if keyword == "module":
            self.module = TOKEN.findall(words[1])[0]
            return
        if keyword in ("input", "output"):
            match = re.match(r"(?:\[(\d+):(\d+)\])?\s*(\S+)", words[1])
            high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
            (self.inputs if keyword == "input" else self.outputs).extend(bits)
            return
        if keyword in ("wire", "assign", "supply0", "supply1"):
            if keyword == "assign":
                sys.exit(f"{self.path}: assign statements are not expected: {statement[:80]}")
            return
        tokens = TOKEN.findall(statement)
        instance = Instance(tokens[0], tokens[1])
        self.instances[instance.name] = instance
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            nets = []
            index += 2
            while index < len(tokens):
                token = tokens[index]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(re.sub(r"\s+", "", token) if not token.startswith("\\") else token)
            instance.pins[pin] = nets

    def connect(self, directions):
        """Index drivers and loads, given a function (cell, pin) -> 'input' or 'output'."""
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                direction = directions(instance.cell, pin)
                for bit, net in enumerate(reversed(nets)):
                    if "'" in net:
                        continue
                    entry = (instance, pin, bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)


def reference(net):
    """The net as a Verilog expression inside the netlist's module."""
    return net + " " if net.startswith("\\") else net


def plain(net):
    """The net's name without Verilog escaping."""
    return net[1:] if net.startswith("\\") else net


def cell_directions(model_files):
    """Pin directions of every module in the simulation models, as a lookup function."""
    table = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("primitive"):
                    module = None
                    continue
                match = re.match(r"module\s+(\S+?)\s*[(#;]", line + ";")
                if match:
                    module = match.group(1)
                    table.setdefault(module, {})
                    continue
                match = re.match(r"(input|output|inout)\b(.*)", line)
                if module and match:
                    rest = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", match.group(2))
                    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", rest.split("//")[0]):
                        table[module][name] = match.group(1)

    def direction(cell, pin):
        pins = table.get(cell)
        if pins is None or pin not in pins:
            sys.exit(f"no simulation model gives the direction of {cell}.{pin}")
        return pins[pin]

    return direction
