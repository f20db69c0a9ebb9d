"""Gate netlist reader"""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:=#]|\S")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokens(path):
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def net_name(words):
    """One net from a pin's expression, or None for constants, buses and concatenations"""
    if len(words) == 1 and not words[0][0].isdigit():
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
        return "%s[%s]" % (words[0], words[2])
    return None


class Netlist:
    """Flat netlist of one module: instances, pins and net aliases"""

    def __init__(self, path):
        self.module = None
        self.instances = {}
        self.ports = {}
        self.alias = {}
        for statement in statements(path):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in ("input", "output", "inout"):
                self.read_ports(head, statement[1:])
            elif head in ("wire", "reg", "supply0", "supply1", "tri", "timescale"):
                continue
            elif head == "assign":
                self.read_assign(statement[1:])
            elif len(statement) > 3 and statement[2] == "(":
                self.read_instance(statement)
            elif len(statement) > 3 and statement[1] == "#":
                raise ValueError("parameterised instance of %s is not read" % head)

    def read_ports(self, direction, words):
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            if width is None:
                self.ports[word] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports["%s[%d]" % (word, bit)] = direction

    def read_assign(self, words):
        split = words.index("=")
        left = net_name(words[:split])
        right = net_name(words[split + 1:])
        if left and right:
            self.alias.setdefault(left, set()).add(right)
            self.alias.setdefault(right, set()).add(left)

    def read_instance(self, words):
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                net = net_name(words[start:end])
                if net is not None:
                    pins[pin] = net
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def connected(self, net):
        """Nets joined to a net by assign statements"""
        seen = {net}
        todo = [net]
        while todo:
            for other in self.alias.get(todo.pop(), ()):
                if other not in seen:
                    seen.add(other)
                    todo.append(other)
        return seen


class CellModels:
    """Pin directions and kind of each cell, from Verilog models of the cells"""

    def __init__(self, paths):
        self.pins = {}
        self.sequential = set()
        self.buffers = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open_text(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                                               body):
                for pin in names.replace(",", " ").split():
                    pins[pin] = direction
            self.pins[name] = pins
            if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body) or "always_ff" in body:
                self.sequential.add(name)
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
                self.buffers[name] = (inputs[0], outputs[0], body.count("~") % 2 == 1)
