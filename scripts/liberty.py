"""Cells, pins and functions of Liberty files, for the scan trace and the simulation cell models."""
import gzip
import re


class Expression:
    """A Liberty boolean function, parsed once, then evaluated or written as Verilog."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.text = text.strip()
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = self.TOKEN.match(self.text, position)
            if not match:
                raise ValueError(f"cannot read function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(self.text) and self.text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{self.text}'")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self):
        node = self._xor()
        while self._peek() in ("+", "|"):
            self.position += 1
            node = ("|", node, self._xor())
        return node

    def _xor(self):
        node = self._and()
        while self._peek() == "^":
            self.position += 1
            node = ("^", node, self._and())
        return node

    def _and(self):
        node = self._not()
        # Two operands side by side are an AND too
        while self._peek() not in (None, "+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self.position += 1
            node = ("&", node, self._not())
        return node

    def _not(self):
        if self._peek() == "!":
            self.position += 1
            return ("~", self._not())
        node = self._atom()
        while self._peek() == "'":
            self.position += 1
            node = ("~", node)
        return node

    def _atom(self):
        token = self._peek()
        self.position += 1
        if token == "(":
            node = self._or()
            self.position += 1
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("name", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "~":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[kind]

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "~":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {kind} {self.verilog(node[2])})"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Return {cell: {"inputs": [pins], "outputs": {pin: function}, "ff": {...} or None, "other": bool}}.

    "other" marks a cell with a latch or state table, which has no plain function.
    """
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    ff_pattern = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
    other_pattern = re.compile(r"^\s*(latch|statetable)\s*\(")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        cell = pin = None
        in_ff = False
        with open_text(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = {"inputs": [], "outputs": {}, "ff": None, "other": False}
                    cells[match.group(1)] = cell
                    pin = None
                    in_ff = False
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    in_ff = False
                    continue
                match = ff_pattern.match(line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    in_ff = True
                    pin = None
                    continue
                if other_pattern.match(line):
                    cell["other"] = True
                    pin = None
                    in_ff = False
                    continue
                match = attribute_pattern.match(line)
                if not match:
                    continue
                name, value = match.group(1), match.group(2).strip()
                if in_ff and name in ("clocked_on", "next_state", "clear", "preset",
                                      "clear_preset_var1", "clear_preset_var2"):
                    cell["ff"][name] = value
                elif pin is not None and name == "direction":
                    if value == "input":
                        cell["inputs"].append(pin)
                    elif value == "output":
                        cell["outputs"].setdefault(pin, None)
                elif pin is not None and name == "function":
                    cell["outputs"][pin] = value
    return cells
