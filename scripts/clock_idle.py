#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from rst_table import table

KEPT_LIMIT = 0.80                 # ungated groups above this share are listed as gating candidates
# A gate's own clock pin and its enable cost about as much as the clock pins of a few flops, so narrower
# candidates are counted but not listed.
LISTED_WIDTH = 8
LARGEST = 40                      # rows of the table of single registers
DATA_TYPES = {"logic", "wire", "reg", "bit", "byte", "int", "integer", "shortint", "longint", "var", "tri"}
SKIPPED_ITEMS = {"localparam", "parameter", "genvar", "assign", "import", "defparam", "typedef"}
OTHER_PROCESSES = {"always_comb", "always_latch", "always", "initial", "final"}
GATE_MODULE = "fqv_clock_gate"
RESET_NAME = re.compile(r"^(\w+_)?(rst|prst|reset)$")


class IdleError(Exception):
    pass


# SOURCE TEXT
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<ident>\$?[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<op><<<=|>>>=|<<=|>>=|===|!==|<<<|>>>|\|->|\|=>|->|\+:|-:|::|\#\#|&&|\|\||==|!=|<=|>=|<<|>>
        |\+\+|--|\+=|-=|\*=|/=|&=|\|=|\^=|~&|~\||~\^|\^~|\*\*|'\{|[-+*/%&|^~!<>=?:;,.(){}\[\]\#@'])
""", re.X)


def strip_source(text, path):
    """Comments out, and the text that synthesis does not read (`ifndef SYNTHESIS) blanked, lines kept."""
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    lines = text.split("\n")
    skipping = False
    for number, line in enumerate(lines):
        directive = line.strip()
        if not directive.startswith("`"):
            if skipping:
                lines[number] = ""
            continue
        if re.match(r"`ifndef\s+SYNTHESIS\b", directive) and not skipping:
            skipping = True
        elif re.match(r"`endif\b", directive) and skipping:
            skipping = False
        elif not re.match(r"`(timescale|default_nettype)\b", directive):
            raise IdleError(f"{path}:{number + 1}: directive not read: {directive}")
        lines[number] = ""
    if skipping:
        raise IdleError(f"{path}: `ifndef SYNTHESIS without `endif")
    return "\n".join(lines)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise IdleError(f"{path}:{line}: cannot read the text at {text[position:position + 20]!r}")
        value = match.group(0)
        if match.lastgroup != "space":
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("<end>", line))
    return tokens


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = {}           # name: direction
        self.scopes = {(): ("module", None)}   # label path: (kind, genvar)
        self.declarations = defaultdict(dict)  # label path: name: has unpacked dimensions
        self.processes = []       # Process
        self.instances = []       # Instantiation


class Process:
    def __init__(self, clock, scope, tree, line):
        self.clock = clock        # tokens of the event expression after posedge
        self.scope = scope
        self.tree = tree
        self.line = line


class Instantiation:
    def __init__(self, kind, name, scope, connections, line):
        self.kind = kind
        self.name = name
        self.scope = scope
        self.connections = connections   # port: tokens
        self.line = line


def text_of(tokens):
    text = " ".join(value for value, _ in tokens)
    text = re.sub(r"\s*([\[\]().,:])\s*", r"\1", text)
    text = re.sub(r"([,:])", r"\1 ", text)
    text = re.sub(r"\s*(<=|==|!=|&&|\|\||[&|^?]|>=|<|>|\+|-)\s*", r" \1 ", text)
    text = re.sub(r"\s+", " ", text).strip()
    text = text.replace("( ", "(").replace(" )", ")")
    text = re.sub(r"(^|[\s(])([!~]) ", r"\1\2", text)
    text = re.sub(r"(\w) '\(", r"\1'(", text)
    return text


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0
        self.typedefs = set()

    def peek(self, offset=0):
        return self.tokens[min(self.position + offset, len(self.tokens) - 1)][0]

    def line(self):
        return self.tokens[self.position][1]

    def next(self):
        token = self.tokens[self.position]
        if token[0] == "<end>":
            raise IdleError(f"{self.path}: ends inside a construct")
        self.position += 1
        return token

    def fail(self, message):
        raise IdleError(f"{self.path}:{self.line()}: {message} at '{self.peek()}'")

    def expect(self, value):
        if self.peek() != value:
            self.fail(f"expected '{value}'")
        return self.next()

    def balanced(self):
        """Tokens of one bracketed group, the brackets left out."""
        opening = self.peek()
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        self.next()
        depth = 1
        group = []
        while True:
            token = self.next()
            if token[0] in "([{" or token[0] == "'{":
                depth += 1
            elif token[0] in ")]}":
                depth -= 1
                if depth == 0:
                    if token[0] != closing:
                        self.fail(f"'{opening}' closed by '{token[0]}'")
                    return group
            group.append(token)

    def until(self, stops):
        """Tokens up to the first of stops at bracket depth 0, which is left in place."""
        group = []
        depth = 0
        while True:
            value = self.peek()
            if depth == 0 and value in stops:
                return group
            if value in ("(", "[", "{", "'{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
                if depth < 0:
                    self.fail("unbalanced bracket")
            group.append(self.next())

    def label(self):
        if self.peek() == ":":
            self.next()
            return self.next()[0]
        return None

    # MODULES
    def modules(self):
        found = []
        while self.peek() != "<end>":
            if self.peek() != "module":
                self.fail("expected a module")
            found.append(self.module())
        return found

    def module(self):
        line = self.line()
        self.expect("module")
        module = Module(self.next()[0], self.path, line)
        if self.peek() == "#":
            self.next()
            self.balanced()
        self.ports(module)
        self.expect(";")
        self.items(module, (), ("endmodule",))
        self.expect("endmodule")
        return module

    def ports(self, module):
        group = self.balanced()
        direction = None
        segment = []
        for token in group + [(",", 0)]:
            if token[0] != ",":
                segment.append(token[0])
                continue
            if segment and segment[0] in ("input", "output", "inout"):
                direction = segment[0]
            names = [value for value in outside_brackets(segment) if re.match(r"[A-Za-z_]", value)]
            if not names or direction is None:
                raise IdleError(f"{self.path}: module {module.name}: cannot read the port {' '.join(segment)}")
            module.ports[names[-1]] = direction
            segment = []

    def items(self, module, scope, stops):
        while self.peek() not in stops:
            value = self.peek()
            line = self.line()
            if value in SKIPPED_ITEMS:
                if value == "typedef":
                    group = self.until((";",))
                    self.typedefs.add(group[-1][0])
                else:
                    self.until((";",))
                self.expect(";")
            elif value in DATA_TYPES or (value in self.typedefs and self.peek(1) != "("):
                self.declaration(module, scope)
            elif value == "always_ff":
                self.next()
                self.expect("@")
                event = self.balanced()
                if not event or event[0][0] != "posedge" or any(token[0] in (",", "or") for token in event):
                    raise IdleError(f"{self.path}:{line}: always_ff on '{text_of(event)}' is not read")
                module.processes.append(Process(event[1:], scope, self.statement(), line))
            elif value in OTHER_PROCESSES:
                self.next()
                if self.peek() == "@":
                    self.next()
                    if self.peek() == "(":
                        self.balanced()
                    else:
                        self.next()
                self.statement()
            elif value in ("function", "task"):
                closing = "end" + value
                while self.peek() != closing:
                    self.next()
                self.next()
            elif value == "for":
                self.next()
                header = self.balanced()
                names = [token[0] for token in header]
                if names[:1] != ["genvar"] or len(names) < 2:
                    raise IdleError(f"{self.path}:{line}: generate loop without its own genvar is not read")
                self.generate_block(module, scope, "for", names[1])
            elif value == "if":
                self.next()
                self.balanced()
                self.generate_block(module, scope, "if", None)
                while self.peek() == "else":
                    self.next()
                    if self.peek() == "if":
                        self.next()
                        self.balanced()
                    self.generate_block(module, scope, "if", None)
            elif value == "begin":
                self.generate_block(module, scope, "block", None)
            elif value in ("assert", "assume", "cover") or (self.peek(1) == ":" and self.peek(2) in ("assert", "assume", "cover")):
                self.until((";",))
                self.expect(";")
            elif value == ";":
                self.next()
            elif re.match(r"[A-Za-z_]", value) and (self.peek(1) == "#" or (re.match(r"[A-Za-z_]", self.peek(1)) and self.peek(2) == "(")):
                self.instantiation(module, scope)
            else:
                self.fail(f"module {module.name}: item not read")

    def generate_block(self, module, scope, kind, genvar):
        line = self.line()
        self.expect("begin")
        label = self.label()
        if label is None:
            raise IdleError(f"{self.path}:{line}: generate block without a label is not read")
        inner = scope + (label,)
        module.scopes[inner] = (kind, genvar)
        self.items(module, inner, ("end",))
        self.expect("end")
        self.label()

    def declaration(self, module, scope):
        group = self.until((";",))
        self.expect(";")
        segments = [[]]
        depth = 0
        for value, _ in group:
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1
            if value == "," and depth == 0:
                segments.append([])
            else:
                segments[-1].append(value)
        for segment in segments:
            if "=" in segment:
                segment = segment[:segment.index("=")]
            plain = outside_brackets(segment, keep_open=True)
            names = [index for index, value in enumerate(plain) if re.match(r"[A-Za-z_]", value)
                     and value not in DATA_TYPES and value not in self.typedefs and value not in ("signed", "unsigned")]
            if not names:
                raise IdleError(f"{self.path}: module {module.name}: cannot read the declaration {' '.join(segment)}")
            name = plain[names[-1]]
            module.declarations[scope][name] = "[" in plain[names[-1] + 1:]

    def instantiation(self, module, scope):
        line = self.line()
        kind = self.next()[0]
        if self.peek() == "#":
            self.next()
            self.balanced()
        name = self.next()[0]
        group = self.balanced()
        self.expect(";")
        connections = {}
        position = 0
        while position < len(group):
            if group[position][0] == ",":
                position += 1
                continue
            if group[position][0] != "." or position + 2 >= len(group) or group[position + 2][0] != "(":
                raise IdleError(f"{self.path}:{line}: instance {name}: only named connections are read")
            port = group[position + 1][0]
            depth = 0
            expression = []
            position += 2
            while True:
                value = group[position][0]
                if value in ("(", "[", "{", "'{"):
                    depth += 1
                elif value in (")", "]", "}"):
                    depth -= 1
                expression.append(group[position])
                position += 1
                if depth == 0:
                    break
            connections[port] = expression[1:-1]
        module.instances.append(Instantiation(kind, name, scope, connections, line))

    # STATEMENTS
    # A tree of ("block", [statements]), ("if", condition, then, else), ("case", expression, [(labels,
    # statement)], default), ("for", statement), ("nba", names, first index, text) and ("other",).
    def statement(self):
        value = self.peek()
        line = self.line()
        if value == "begin":
            self.next()
            self.label()
            body = []
            while self.peek() != "end":
                body.append(self.statement())
            self.next()
            self.label()
            return ("block", body)
        if value in ("unique", "unique0", "priority"):
            self.next()
            value = self.peek()
        if value == "if":
            self.next()
            condition = text_of(self.balanced())
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.next()
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if value in ("case", "casez", "casex"):
            self.next()
            expression = text_of(self.balanced())
            items = []
            default = None
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.next()
                    if self.peek() == ":":
                        self.next()
                    default = self.statement()
                else:
                    labels = text_of(self.until((":",)))
                    self.expect(":")
                    items.append((labels, self.statement()))
            self.next()
            return ("case", expression, items, default)
        if value in ("for", "foreach", "while", "repeat"):
            self.next()
            self.balanced()
            return ("for", self.statement())
        if value == "forever":
            self.next()
            return ("for", self.statement())
        if value in ("assert", "assume", "cover"):
            self.next()
            self.balanced()
            if self.peek() == "else":
                self.next()
                self.statement()
            elif self.peek() == ";":
                self.next()
            else:
                self.statement()
                if self.peek() == "else":
                    self.next()
                    self.statement()
            return ("other",)
        if value == ";":
            self.next()
            return ("other",)
        if value in DATA_TYPES or value in self.typedefs or value.startswith("$") or value == "automatic":
            self.until((";",))
            self.expect(";")
            return ("other",)
        if value in ("end", "endcase", "endmodule", "else", "<end>"):
            self.fail("statement expected")
        group = self.until((";",))
        self.expect(";")
        for index, token in enumerate(group):
            if token[0] in ("=", "<=", "+=", "-=", "|=", "&=", "^=", "++", "--"):
                break
        else:
            raise IdleError(f"{self.path}:{line}: statement not read: {text_of(group)}")
        if token[0] != "<=":
            return ("other",)
        target = group[:index]
        names = [value for value in outside_brackets([t[0] for t in target]) if re.match(r"[A-Za-z_]", value)]
        if not names:
            raise IdleError(f"{self.path}:{line}: cannot read the target of {text_of(group)}")
        first_index = None
        if len(target) > 1 and target[1][0] == "[":
            depth = 0
            first_index = []
            for value, _ in target[1:]:
                if value == "[":
                    depth += 1
                    if depth == 1:
                        continue
                elif value == "]":
                    depth -= 1
                    if depth == 0:
                        break
                first_index.append(value)
        return ("nba", names, first_index, text_of(group))


def outside_brackets(values, keep_open=False):
    """Values outside (), [] and {}; with keep_open an opening square bracket stays as a marker."""
    kept = []
    depth = 0
    for value in values:
        if value in ("(", "[", "{", "'{"):
            if depth == 0 and keep_open and value == "[":
                kept.append("[")
            depth += 1
        elif value in (")", "]", "}"):
            depth -= 1
        elif depth == 0:
            kept.append(value)
    return kept


def read_sources(files):
    modules = {}
    for path in files:
        with open(path) as handle:
            text = strip_source(handle.read(), path)
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise IdleError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def file_list(rtl_dir):
    listing = os.path.join(rtl_dir, "files.f")
    if not os.path.exists(listing):
        raise IdleError(f"cannot read {listing}")
    files = []
    with open(listing) as handle:
        for line in handle:
            line = line.strip()
            if line:
                files.append(os.path.join(rtl_dir, os.path.basename(line)))
    return files


# LOAD CONDITIONS
def load_paths(tree, name, conditions, paths):
    kind = tree[0]
    if kind == "block":
        for statement in tree[1]:
            load_paths(statement, name, conditions, paths)
    elif kind == "if":
        if RESET_NAME.match(tree[1]):
            load_paths(tree[2], name, conditions + [None], paths)
        else:
            load_paths(tree[2], name, conditions + [tree[1]], paths)
        if tree[3] is not None:
            load_paths(tree[3], name, conditions + ([] if RESET_NAME.match(tree[1]) else [f"!({tree[1]})"]), paths)
    elif kind == "case":
        for labels, statement in tree[2]:
            load_paths(statement, name, conditions + [("case", tree[1], labels)], paths)
        if tree[3] is not None:
            load_paths(tree[3], name, conditions + [("case", tree[1], None)], paths)
    elif kind == "for":
        load_paths(tree[1], name, conditions, paths)
    elif kind == "nba" and name in tree[1]:
        paths.append(tuple(conditions))


def merge_paths(paths):
    """The load condition as a short list of terms: complementary branches and full cases fold into their prefix."""
    paths = {path for path in paths if None not in path}
    changed = True
    while changed:
        changed = False
        for path in sorted(paths, key=len):
            if any(other != path and other[:len(path)] == path for other in paths):
                paths = {other for other in paths if other == path or other[:len(path)] != path}
                changed = True
                break
        for path in sorted(paths, key=len, reverse=True):
            if not path:
                continue
            prefix, last = path[:-1], path[-1]
            if isinstance(last, str):
                partner = last[2:-1] if last.startswith("!(") else f"!({last})"
                if prefix + (partner,) in paths:
                    paths -= {path, prefix + (partner,)}
                    paths.add(prefix)
                    changed = True
                    break
            negated = [position for position, part in enumerate(path) if isinstance(part, str)
                       and part.startswith("!(") and path[:position] + (part[2:-1],) in paths]
            if negated:
                paths.discard(path)
                paths.add(path[:negated[0]] + path[negated[0] + 1:])
                changed = True
                break
            if isinstance(last, tuple) and last[2] is None:
                case = {other for other in paths if len(other) == len(path) and other[:-1] == prefix
                        and isinstance(other[-1], tuple) and other[-1][1] == last[1]}
                paths -= case
                paths.add(prefix)
                changed = True
                break
    return paths


def condition_text(paths):
    if not paths:
        return "(reset only)"
    if () in paths:
        return "every edge"
    terms = []
    for path in sorted(paths, key=str):
        parts = [part if isinstance(part, str) else f"{part[1]} == {part[2]}" for part in path]
        terms.append(" & ".join(parts) if len(parts) == 1 else "(" + " & ".join(parts) + ")")
    return " | ".join(terms)


# ACTIVITY DUMP
class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.nets = {}
        self.children = {}

    def path(self):
        names = []
        scope = self
        while scope.parent is not None:
            names.append(scope.name)
            scope = scope.parent
        return "/".join(reversed(names))


NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")
HEADER_LINE = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\b[^()]*\)$')


def read_activity(path):
    root = Scope("", None)
    header = {}
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        raise IdleError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line == "(SAIFILE" and number == 1:
                stack.append(("file", root))
                continue
            if not stack:
                raise IdleError(f"{path}:{number}: text outside the file's block: {line}")
            match = NET_LINE.match(line)
            if match and stack[-1][0] == "net":
                name = match.group(1).replace("\\", "")
                low, high, unknown, toggles = (int(match.group(index)) for index in (2, 3, 4, 5))
                stack[-1][1].nets[name] = (unknown, toggles, high, low + high + unknown)
            elif line.startswith("(INSTANCE ") and stack[-1][0] in ("file", "instance") and len(line.split()) == 2:
                name = line.split()[1].replace("\\", "")
                parent = stack[-1][1]
                scope = parent.children.get(name) or Scope(name, parent)
                parent.children[name] = scope
                stack.append(("instance", scope))
            elif line == "(NET" and stack[-1][0] == "instance":
                stack.append(("net", stack[-1][1]))
            elif line == ")":
                stack.pop()
            elif HEADER_LINE.match(line) and stack[-1][0] == "file":
                key = line[1:].split()[0]
                header[key] = line[len(key) + 1:-1].strip()
            else:
                raise IdleError(f"{path}:{number}: cannot read: {line}")
    if stack:
        raise IdleError(f"{path} ends inside a block")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise IdleError(f"{path} has no {key}")
    return root, header


def rising_edges(toggles):
    # The clocks start low, so every second change is a rising edge. Edges while the net is unknown are not counted.
    return (toggles + 1) // 2


# ELABORATION
class Instance:
    def __init__(self, module, scope, parent, statement, where):
        self.module = module
        self.scope = scope           # dump scope of the instance
        self.parent = parent
        self.statement = statement   # Instantiation in the parent
        self.where = where           # the parent's generate key of that statement
        self.blocks = {(): scope}    # generate key: dump scope; a key is ((label, index), ...)

    def path(self):
        return self.scope.path()


def scope_labels(key):
    return tuple(label for label, _ in key)


def bindings_of(instance, key):
    values = {}
    for depth in range(1, len(key) + 1):
        kind, genvar = instance.module.scopes[scope_labels(key[:depth])]
        if kind == "for":
            values[genvar] = key[depth - 1][1]
    return values


def elaborate(modules, top, root, top_path):
    scope = root
    for name in top_path.split("/"):
        if name not in scope.children:
            raise IdleError(f"the dump has no scope {top_path} (stops at '{name}')")
        scope = scope.children[name]
    instances = []

    def visit(instance, key, scope):
        module = instance.module
        labels = scope_labels(key)
        local = {item.name: item for item in module.instances if item.scope == labels}
        for name, child in sorted(scope.children.items()):
            match = re.match(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?$", name)
            if not match:
                raise IdleError(f"dump scope {child.path()} is not read")
            label, index = match.group(1), match.group(2)
            if labels + (label,) in module.scopes:
                kind = module.scopes[labels + (label,)][0]
                if (kind == "for") != (index is not None):
                    raise IdleError(f"dump scope {child.path()} does not match the {kind} block {label} of {module.name}")
                inner = key + ((label, int(index) if index is not None else None),)
                instance.blocks[inner] = child
                visit(instance, inner, child)
            elif index is None and label in local:
                statement = local[label]
                if statement.kind in modules:
                    below = Instance(modules[statement.kind], child, instance, statement, key)
                    instances.append(below)
                    visit(below, (), child)
            else:
                raise IdleError(f"dump scope {child.path()} matches no instance or generate block of {module.name}")
        for name, statement in local.items():
            if statement.kind in modules and name not in scope.children:
                raise IdleError(f"instance {scope.path()}/{name} of {statement.kind} is missing from the dump")

    if top not in modules:
        raise IdleError(f"module {top} is not in the sources")
    first = Instance(modules[top], scope, None, None, ())
    instances.append(first)
    visit(first, (), scope)
    return instances


def evaluate(tokens, bindings, where):
    values = [token[0] for token in tokens]
    if len(values) == 1 and re.match(r"[A-Za-z_]", values[0]):
        return values[0], None
    if len(values) == 4 and values[1] == "[" and values[3] == "]":
        index = values[2]
        if index in bindings:
            return values[0], bindings[index]
        if re.fullmatch(r"\d+", index):
            return values[0], int(index)
    raise IdleError(f"{where}: clock '{' '.join(values)}' is not a net or a net bit")


def declaring_key(instance, key, name):
    for depth in range(len(key), -1, -1):
        if name in instance.module.declarations.get(scope_labels(key[:depth]), {}) or (depth == 0 and name in instance.module.ports):
            return key[:depth]
    raise IdleError(f"{instance.module.path}: {name} is not declared in {instance.module.name}")


def net_name(name, index):
    return name if index is None else f"{name}[{index}]"


def clock_source(instance, key, tokens, where):
    """Where the clock of a register comes from: ('port', name) at the top, or ('gate', gate instance)."""
    name, index = evaluate(tokens, bindings_of(instance, key), where)
    module = instance.module
    for gate in module.instances:
        if gate.kind != GATE_MODULE or "gated_clk" not in gate.connections:
            continue
        for gate_key in instance.blocks:
            if scope_labels(gate_key) != gate.scope:
                continue
            try:
                output = evaluate(gate.connections["gated_clk"], bindings_of(instance, gate_key), where)
            except IdleError:
                continue
            if output == (name, index):
                scope = instance.blocks[gate_key].children.get(gate.name)
                if scope is None:
                    raise IdleError(f"{where}: gate {gate.name} is missing from the dump")
                enable = text_of(gate.connections.get("enable", []))
                return ("gate", scope, enable, instance, gate_key)
    if name in module.ports and module.ports[name] == "input" and index is None:
        if instance.parent is None:
            return ("port", name)
        connection = instance.statement.connections.get(name)
        if not connection:
            raise IdleError(f"{where}: port {name} of {instance.path()} is not connected")
        return clock_source(instance.parent, instance.where, connection, where)
    raise IdleError(f"{where}: clock {net_name(name, index)} of {instance.path()} is neither a clock port nor a clock gate output")


class Group:
    def __init__(self, instance, name, declared, line):
        self.instance = instance
        self.name = name
        self.declared = declared     # dump scope that holds the nets
        self.line = line
        self.bits = {}               # net: (clock key, toggles, unknown time)
        self.paths = set()


def register_groups(instances):
    groups = {}
    clocks = {}
    for instance in instances:
        module = instance.module
        for process in module.processes:
            where = f"{module.path}:{process.line}"
            names = []
            collect_targets(process.tree, names)
            if not names:
                continue
            keys = [key for key in instance.blocks if scope_labels(key) == process.scope]
            for key in keys:
                bindings = bindings_of(instance, key)
                clock_name, clock_index = evaluate(process.clock, bindings, where)
                clock_key_scope = instance.blocks[declaring_key(instance, key, clock_name)]
                clock_net = net_name(clock_name, clock_index)
                if clock_net not in clock_key_scope.nets:
                    raise IdleError(f"{where}: the dump has no net {clock_key_scope.path()}/{clock_net}, "
                                    f"the clock of {', '.join(sorted(set(names)))}")
                source = clock_source(instance, key, process.clock, where)
                clock_id = f"{clock_key_scope.path()}/{clock_net}"
                clocks[clock_id] = (source, clock_key_scope.nets[clock_net][1])
                for name in sorted(set(names)):
                    declared_key = declaring_key(instance, key, name)
                    declared = instance.blocks[declared_key]
                    group_id = (declared.path(), name)
                    if group_id not in groups:
                        groups[group_id] = Group(instance, name, declared, process.line)
                    group = groups[group_id]
                    paths = []
                    load_paths(process.tree, name, [], paths)
                    group.paths |= set(paths)
                    bits = sorted((net for net in declared.nets if net == name or net.startswith(name + "[")),
                                  key=natural_key)
                    if not bits:
                        raise IdleError(f"{where}: the dump has no net of the register {declared.path()}/{name}")
                    if len(declared_key) < len(key) and clock_index is not None:
                        bits = split_bits(instance, declared_key, key, name, bits, process, where)
                    for net in bits:
                        unknown, toggles = declared.nets[net][:2]
                        previous = group.bits.get(net)
                        if previous is not None and previous[0] != clock_id:
                            raise IdleError(f"{where}: {declared.path()}/{net} is written on two clocks")
                        group.bits[net] = (clock_id, toggles, unknown)
    return groups, clocks


def collect_targets(tree, names):
    if tree[0] == "block":
        for statement in tree[1]:
            collect_targets(statement, names)
    elif tree[0] == "if":
        collect_targets(tree[2], names)
        if tree[3] is not None:
            collect_targets(tree[3], names)
    elif tree[0] == "case":
        for _, statement in tree[2]:
            collect_targets(statement, names)
        if tree[3] is not None:
            collect_targets(tree[3], names)
    elif tree[0] == "for":
        collect_targets(tree[1], names)
    elif tree[0] == "nba":
        names.extend(tree[1])


def split_bits(instance, declared_key, key, name, bits, process, where):
    """Bits of an array declared outside a generate loop whose iterations clock its first index apart."""
    kind, genvar = instance.module.scopes[scope_labels(key)]
    indices = set()
    gather_indices(process.tree, name, indices)
    if kind != "for" or indices != {genvar}:
        raise IdleError(f"{where}: {name} is clocked per iteration of {key[-1][0]} but not indexed by {genvar}")
    iteration = key[-1][1]
    count = len([other for other in instance.blocks if other and other[:-1] == key[:-1] and other[-1][0] == key[-1][0]])
    unpacked = instance.module.declarations[scope_labels(declared_key)].get(name, False)
    if unpacked:
        return [net for net in bits if first_index(net) == iteration]
    if len(bits) % count:
        raise IdleError(f"{where}: {len(bits)} bits of {name} do not split into {count} iterations")
    share = len(bits) // count
    return [net for net in bits if first_index(net) // share == iteration]


def gather_indices(tree, name, indices):
    if tree[0] == "block":
        for statement in tree[1]:
            gather_indices(statement, name, indices)
    elif tree[0] == "if":
        gather_indices(tree[2], name, indices)
        if tree[3] is not None:
            gather_indices(tree[3], name, indices)
    elif tree[0] == "case":
        for _, statement in tree[2]:
            gather_indices(statement, name, indices)
        if tree[3] is not None:
            gather_indices(tree[3], name, indices)
    elif tree[0] == "for":
        gather_indices(tree[1], name, indices)
    elif tree[0] == "nba" and name in tree[1]:
        indices.add(" ".join(tree[2]) if tree[2] else None)


def first_index(net):
    match = re.search(r"\[(\d+)\]", net)
    return int(match.group(1)) if match else 0


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# BENCHES AND NETLIST
def bench_modules(bench_dirs, modules):
    found = defaultdict(set)
    pattern = re.compile(r"\b(fqv_\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?([A-Za-z_]\w*)\s*\(", re.S)
    for directory in bench_dirs:
        if not os.path.isdir(directory):
            raise IdleError(f"cannot read the bench folder {directory}")
        for name in sorted(os.listdir(directory)):
            if not name.endswith(".sv"):
                continue
            with open(os.path.join(directory, name)) as handle:
                text = re.sub(r"//[^\n]*", "", handle.read())
            for match in pattern.finditer(text):
                if match.group(1) in modules:
                    found[match.group(1)].add(name[:-3])
    return found


def netlist_flops(path):
    counts = defaultdict(int)
    try:
        handle = open(path)
    except OSError as error:
        raise IdleError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = re.match(r"^\s*((?:S?DFF|SDF|ASYNC_DFF)\w*)\s+(\\\S+|\S+)\s*\(", line)
            if match:
                name = match.group(2).lstrip("\\")
                parts = name.split(".")
                counts[parts[0] if len(parts) > 1 else ""] += 1
    if not counts:
        raise IdleError(f"{path} holds no flop")
    return counts


def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise IdleError(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"BENCH FAIL", text):
        raise IdleError(f"{path}: the bench run did not pass")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    summary = re.search(r"^summary: (\d+) clk cycles", text, re.M)
    if not summary:
        raise IdleError(f"{path} has no summary line")
    return figures, int(summary.group(1))


# REPORT
def load_duty(group, load):
    """Share of the run in which a load condition that is one net is high, which for a net that changes only
    after clock edges is the share of edges at which it is high."""
    if load == "every edge":
        return 1.0
    if not re.fullmatch(r"[A-Za-z_]\w*", load):
        return None
    net = group.instance.scope.nets.get(load)
    if net is None or not net[3]:
        return None
    return net[2] / net[3]


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def clock_label(source, top_path):
    if source[0] == "port":
        return source[1]
    return source[1].path()[len(top_path) + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="source folder with files.f")
    parser.add_argument("--top", default="fqv_slice")
    parser.add_argument("--activity", required=True, help="toggle counts of the run")
    parser.add_argument("--scope", default="fqv_slice_tb/dut", help="the top's scope in the dump")
    parser.add_argument("--log", required=True, help="the run's log, which must pass")
    parser.add_argument("--benches", action="append", default=[], help="bench folder (repeatable)")
    parser.add_argument("--netlist", help="synthesized netlist, for its flop count per unit")
    parser.add_argument("--tsv", help="one row per register group")
    parser.add_argument("--record", help="the run's own record, copied into the report")
    args = parser.parse_args()

    modules = read_sources(file_list(args.rtl))
    root, header = read_activity(args.activity)
    instances = elaborate(modules, args.top, root, args.scope)
    groups, clocks = register_groups(instances)
    figures, cycles = read_log(args.log)
    benches = bench_modules(args.benches, modules)
    flops = netlist_flops(args.netlist) if args.netlist else None

    # edges at each register's clock, held against its source
    edges = {}
    sources = {}
    for clock_id, (source, toggles) in clocks.items():
        edges[clock_id] = rising_edges(toggles)
        sources[clock_id] = source
        if source[0] == "gate":
            gated = source[1].nets.get("gated_clk")
            if gated is None:
                raise IdleError(f"the dump has no net {source[1].path()}/gated_clk")
            if rising_edges(gated[1]) != edges[clock_id]:
                raise IdleError(f"{clock_id} has {edges[clock_id]} edges against {rising_edges(gated[1])} at its gate")
    top_scope = instances[0].scope
    port_edges = {}
    for port in ("clk", "pclk"):
        if port not in top_scope.nets:
            raise IdleError(f"the dump has no net {top_scope.path()}/{port}")
        port_edges[port] = rising_edges(top_scope.nets[port][1])
    if abs(port_edges["clk"] - cycles) > 1:
        raise IdleError(f"the dump has {port_edges['clk']} clk edges against the log's {cycles} cycles")

    rows = []
    for (scope_path, name), group in groups.items():
        by_clock = defaultdict(list)
        for net, (clock_id, toggles, unknown) in group.bits.items():
            if toggles > edges[clock_id]:
                raise IdleError(f"{scope_path}/{net} changes {toggles} times on {edges[clock_id]} edges")
            by_clock[clock_id].append((net, toggles, unknown))
        for clock_id, bits in by_clock.items():
            relative = scope_path[len(args.scope) + 1:] if scope_path != args.scope else ""
            parts = relative.split("/") if relative else []
            unit = parts[0] if parts else args.top
            inside = "/".join(parts[1:])
            source = sources[clock_id]
            rows.append({
                "unit": unit,
                "below": inside,
                "path": relative,
                "module": group.instance.module.name,
                "name": name,
                "line": group.line,
                "bits": len(bits),
                "clock": clock_label(source, args.scope),
                "gated": source[0] == "gate",
                "enable": source[2] if source[0] == "gate" else "",
                "gate_module": source[3].module.name if source[0] == "gate" else "",
                "edges": edges[clock_id],
                "changes": sum(toggles for _, toggles, _ in bits),
                "kept": sum(edges[clock_id] - toggles for _, toggles, _ in bits),
                "unknown": sum(unknown for _, _, unknown in bits),
                "load": condition_text(merge_paths(group.paths)),
                "duty": load_duty(group, condition_text(merge_paths(group.paths))),
            })

    total_bits = sum(row["bits"] for row in rows)
    total_slots = sum(row["bits"] * row["edges"] for row in rows)
    total_kept = sum(row["kept"] for row in rows)
    duration = int(header["DURATION"])
    print("Clock edges that keep a register's value")
    print("========================================")
    print()
    print("Written by scripts/clock_idle.py.")
    if args.record:
        try:
            with open(args.record) as handle:
                record = [line.rstrip() for line in handle if line.strip()]
        except OSError as error:
            raise IdleError(f"cannot read {args.record}: {error.strerror}")
        print()
        for line in record:
            print(f"- {line}")
    print()
    print(f"Activity: {args.activity} ({header['TIMESCALE']} units, duration {duration}), scope {args.scope}.")
    print(f"Sources: {args.rtl}, {len(modules)} modules, {len(instances)} instances.")
    shown = ", ".join(f"{key} {value}" for key, value in sorted(figures.items()))
    print(f"Run: {args.log}, bench passed, {cycles} clk cycles, {shown}.")
    print("Clock edges at the ports: " + ", ".join(f"{port} {count}" for port, count in sorted(port_edges.items())) + ".")
    print(f"Register bits: {total_bits} in {len(groups)} registers of the RTL; "
          f"{total_kept} of {total_slots} register edges keep the value ({percent(total_kept, total_slots)}%).")
    print("A bit's kept edges are its clock's rising edges less its changes. A change from an unknown value is not")
    print("counted, and the edges of a clock while it is unknown are not counted either.")
    print()

    def summary(key_of, title, heading, grouped=True):
        totals = defaultdict(lambda: [0, 0, 0, set()])
        order = []
        for row in rows:
            key = key_of(row)
            if key is None:
                continue
            if key not in totals:
                order.append(key)
            entry = totals[key]
            entry[0] += row["bits"]
            entry[1] += row["bits"] * row["edges"]
            entry[2] += row["kept"]
            entry[3].add(row["edges"])
        print(title)
        print("-" * len(title))
        print()
        lines = []
        first = defaultdict(int)
        for key in order:
            first[key[0]] += totals[key][2]
        rank = (lambda key: (-first[key[0]], key[0], -totals[key][2])) if grouped else (lambda key: -totals[key][2])
        for key in sorted(order, key=rank):
            bits, slots, kept, seen = totals[key]
            shown_edges = str(min(seen)) if len(seen) == 1 else f"{min(seen)} to {max(seen)}"
            lines.append(list(key) + [bits, shown_edges, percent(kept, slots), kept])
        bits = sum(entry[0] for entry in totals.values())
        slots = sum(entry[1] for entry in totals.values())
        kept = sum(entry[2] for entry in totals.values())
        lines.append(["all"] + [""] * (len(heading) - 1) + [bits, "", percent(kept, slots), kept])
        print(table(heading + ["bits", "edges seen", "kept %", "kept edges"], lines))
        print()

    clock_kind = lambda row: row["clock"] if not row["gated"] else "gated"
    summary(lambda row: (row["unit"], clock_kind(row)), "By unit and clock", ["unit", "clock"])
    summary(lambda row: (row["unit"], row["below"].split("/")[0] if row["below"] else "(own)", row["clock"])
            if row["unit"] in set(r["unit"] for r in rows if r["below"]) else None,
            "One level down", ["unit", "below", "clock"])
    summary(lambda row: (row["clock"], row["enable"], percent(row["edges"], port_edges.get("clk", 0)))
            if row["gated"] else None, "By clock gate", ["gate", "enable", "open %"], grouped=False)
    summary(lambda row: (row["clock"] if not row["gated"] else "gated",), "By clock", ["clock"], grouped=False)

    # candidates, one row per RTL register over its instances
    merged = {}
    for row in rows:
        key = (row["module"], row["name"], row["clock"] if not row["gated"] else row["gate_module"] + " gate")
        entry = merged.setdefault(key, {"instances": 0, "bits": 0, "slots": 0, "kept": 0, "idle": 0, "row": row})
        entry["instances"] += 1
        entry["bits"] += row["bits"]
        entry["slots"] += row["bits"] * row["edges"]
        entry["kept"] += row["kept"]
        if row["duty"] is None or entry["idle"] is None:
            entry["idle"] = None
        else:
            entry["idle"] += round(row["bits"] * row["edges"] * (1.0 - row["duty"]))
    candidates = [(key, entry) for key, entry in merged.items()
                  if not entry["row"]["gated"] and entry["slots"] and entry["kept"] / entry["slots"] > KEPT_LIMIT]
    candidates.sort(key=lambda item: -item[1]["kept"])
    title = f"Ungated registers that keep their value at more than {100 * KEPT_LIMIT:.0f}% of their edges"
    print(title)
    print("-" * len(title))
    print()
    lines = []
    narrow = [entry for _, entry in candidates if entry["bits"] < LISTED_WIDTH * entry["instances"]]
    for (module_name, name, clock), entry in candidates:
        if entry["bits"] < LISTED_WIDTH * entry["instances"]:
            continue
        module = modules[module_name]
        lines.append([f"{module_name}.{name}", entry["instances"], entry["bits"], clock,
                      percent(entry["kept"], entry["slots"]), entry["kept"],
                      "-" if entry["idle"] is None else percent(entry["slots"] - entry["idle"], entry["slots"]),
                      "-" if entry["idle"] is None else entry["idle"],
                      "yes" if "scan_en" in module.ports else "no",
                      " ".join(sorted(benches.get(module_name, []))) or "-",
                      entry["row"]["load"]])
    print(table(["register", "instances", "bits", "clock", "kept %", "kept edges", "load %", "edges without load",
                 "scan_en", "bench DUT of", "load condition in the RTL"], lines))
    print()
    print("Load % is the share of edges at which the load condition is true, where it is one net of the dump (every")
    print("edge counts as 100%). A gate on that condition would take the edges without load away.")
    candidate_bits = sum(entry["bits"] for _, entry in candidates)
    candidate_kept = sum(entry["kept"] for _, entry in candidates)
    print()
    print(f"{len(candidates)} registers, {candidate_bits} bits, {candidate_kept} kept edges "
          f"({percent(candidate_kept, total_kept)}% of all kept edges). {len(narrow)} of them are narrower than "
          f"{LISTED_WIDTH} bits an instance and not listed: {sum(entry['bits'] for entry in narrow)} bits, "
          f"{sum(entry['kept'] for entry in narrow)} kept edges.")
    print()

    title = "Registers of one instance by kept edges"
    print(title)
    print("-" * len(title))
    print()
    lines = []
    for row in sorted(rows, key=lambda row: -row["kept"])[:LARGEST]:
        lines.append([f"{row['path'] or args.top}/{row['name']}" if row["path"] else row["name"], row["bits"],
                      row["clock"] if not row["gated"] else "gated", row["edges"],
                      percent(row["kept"], row["bits"] * row["edges"]), row["kept"]])
    print(table(["register", "bits", "clock", "edges seen", "kept %", "kept edges"], lines))
    print()

    print("Benches that instantiate a module of the RTL")
    print("--------------------------------------------")
    print()
    print(table(["module", "benches"], [[name, " ".join(sorted(found))] for name, found in sorted(benches.items())]))
    print()

    if flops is not None:
        print("Register bits against the synthesized netlist's flops")
        print("-----------------------------------------------------")
        print()
        unit_bits = defaultdict(int)
        for row in rows:
            unit_bits[row["unit"] if row["unit"] != args.top else ""] += row["bits"]
        lines = [[unit or args.top, unit_bits.get(unit, 0), flops.get(unit, 0)]
                 for unit in sorted(set(unit_bits) | set(flops))]
        lines.append(["all", sum(unit_bits.values()), sum(flops.values())])
        print(table(["unit", "RTL bits", "netlist flops"], lines))
        print()
        print(f"Netlist: {args.netlist}.")
        print()

    if args.tsv:
        with open(args.tsv, "w") as handle:
            columns = ["unit", "path", "module", "name", "line", "bits", "clock", "enable", "edges", "changes",
                       "kept", "unknown", "load"]
            handle.write(f"# written by scripts/clock_idle.py from {args.activity}\n")
            handle.write("\t".join(columns) + "\n")
            for row in sorted(rows, key=lambda row: -row["kept"]):
                handle.write("\t".join(str(row[column]) for column in columns) + "\n")
    print(f"clock-idle: {total_bits} register bits, {percent(total_kept, total_slots)}% of register edges keep the value")


if __name__ == "__main__":
    try:
        main()
    except IdleError as error:
        print(f"clock idle FAIL: {error}", file=sys.stderr)
        sys.exit(1)
