"""Flat gate-level netlists, cell functions from Liberty, and random patterns."""

import gzip
import hashlib
import re

# LIBERTY

def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cell name to {pins: {name: direction}, functions: {output: text}, sequential: bool}."""
    cells = {}
    for path in paths:
        with _open_text(path) as channel:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in channel:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
                if match and cell is None:
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", text):
                        cell["sequential"] = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match and depth == pin_depth + 1:
                            cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """A Liberty function as a Python function of (values, mask), values by pin name."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values, mask) & mask
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


# VERILOG

_NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    """One spelling for a name: no escape, no trailing blank."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.cells = {}          # instance: (master, {pin: net})
        with open(path) as channel:
            text = channel.read()
        match = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\(", text)
        if not match:
            raise ValueError(f"no module {top} in {path}")
        start = text.index(";", match.end()) + 1
        body = text[start:text.index("endmodule", start)]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                kind = head.group(1)
                if kind == "wire":
                    continue
                names = [clean(name) for name in re.split(r",(?![^\[]*\])", head.group(5)) if name.strip()]
                bits = []
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        step = -1 if high >= low else 1
                        bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits.append(name)
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            cell = re.match(r"(" + _NAME + r")\s*(" + _NAME + r")\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                if statement.startswith("assign") or "(" not in statement:
                    raise ValueError(f"unread statement in {path}: {statement[:80]}")
                continue
            master = clean(cell.group(1))
            name = clean(cell.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\s])*?)\s*\)", cell.group(3)):
                net = net.strip()
                if net:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)

    def drivers(self, library):
        """Net to (instance, pin) of its driver; ports drive as ('', port)."""
        driven = {port: ("", port) for port in self.inputs}
        for name, (master, pins) in self.cells.items():
            directions = library[master]["pins"] if master in library else {}
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    driven[net] = (name, pin)
        return driven

    def loads(self, library):
        """Net to [(instance, pin)] of its loads."""
        read = {}
        for name, (master, pins) in self.cells.items():
            directions = library[master]["pins"] if master in library else {}
            for pin, net in pins.items():
                if directions.get(pin, "input") == "input":
                    read.setdefault(net, []).append((name, pin))
        return read


# PATTERNS

def register_key(name):
    """A register's name without the suffix that synthesis appends."""
    return name.split("$", 1)[0]


def pattern(seed, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f"{seed}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)
