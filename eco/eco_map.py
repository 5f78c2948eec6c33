#!/usr/bin/env python3
"""Derive the metal-only patch of a functional ECO: spare cells, connections and nets."""

import argparse
import itertools
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

RANDOM_WIDTH = 2048
GUIDED_PER_NET = 48
TRUSTED = 16            # fewest ones and zeros for a signature to name a net
RARE = 256              # nets of the cones that take a value less often than this get guided columns
FLATTEN_INPUTS = 16
ALTERNATE_PENALTY = 4.0  # um of distance that a stand-in spare costs over its own type
INVERTER_COST = 10.0     # um of distance that an inverter on a cut net costs


# SOURCES AND SIGNATURES

class Patterns:
    """Random columns for every source, then guided columns that set rare nets."""

    def __init__(self, width):
        self.width = width
        self.guided = []          # one dict of source key to bit per guided column
        self.assigned = None

    def total(self):
        return self.width + len(self.guided)

    def bits(self, key):
        value = nl.pattern(key, self.width)
        if not self.guided:
            return value
        if self.assigned is None or self.assigned[0] != len(self.guided):
            table = {}
            for column, assignment in enumerate(self.guided):
                for name, bit in assignment.items():
                    mask, bits = table.get(name, (0, 0))
                    table[name] = (mask | 1 << column, bits | bit << column)
            self.assigned = (len(self.guided), table)
        mask, bits = self.assigned[1].get(key, (0, 0))
        fill = nl.pattern("guided " + key, len(self.guided))
        return value | ((fill & ~mask) | bits) << self.width


def source_keys(design, library, state_name):
    """Net to (source key, inverted) for every net that a register, macro, port or nothing drives."""
    keys = {}
    for port in design.inputs:
        keys[port] = ("port " + port, False)
    driven = set()
    for name, (master, pins) in design.cells.items():
        cell = library.get(master)
        if cell is None:
            for pin, net in pins.items():
                keys.setdefault(net, (f"macro {name} {pin}", False))
            continue
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output" and pin in pins]
        driven.update(pins[pin] for pin in outputs)
        if master.startswith("ICG"):
            for pin in outputs:
                keys[pins[pin]] = (f"clock {name} {pin}", False)
        elif cell["sequential"]:
            for pin in outputs:
                keys[pins[pin]] = ("register " + state_name(name), pin.endswith("N"))
    for name, (master, pins) in design.cells.items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "input" and net not in driven and net not in keys:
                keys[net] = ("undriven " + net, False)
    return keys


def simulate(design, library, patterns, state_name, constants):
    """Every net's value over all columns."""
    mask = (1 << patterns.total()) - 1
    keys = source_keys(design, library, state_name)
    value = {}
    for net, (key, inverted) in keys.items():
        port = key[5:] if key.startswith("port ") else None
        if port in constants:
            value[net] = mask if constants[port] else 0
        else:
            bits = patterns.bits(key)
            value[net] = (~bits & mask) if inverted else bits
    order = combinational_order(design, library, set(value))
    compiled = {}
    for name in order:
        master, pins = design.cells[name]
        cell = library[master]
        inputs = {pin: value.get(net, 0) for pin, net in pins.items() if cell["pins"].get(pin) == "input"}
        for pin, direction in cell["pins"].items():
            if direction != "output" or pin not in pins:
                continue
            function = compiled.get((master, pin))
            if function is None:
                function = compiled[(master, pin)] = nl.compile_function(cell["functions"][pin])
            value[pins[pin]] = function(inputs, mask)
    return value


def combinational_order(design, library, known):
    waiting = {}
    readers = {}
    gates = []
    for name, (master, pins) in design.cells.items():
        cell = library.get(master)
        if cell is None or cell["sequential"] or master.startswith("ICG"):
            continue
        if not any(cell["pins"].get(pin) == "output" for pin in pins):
            continue
        gates.append(name)
        missing = {net for pin, net in pins.items() if cell["pins"].get(pin) == "input" and net not in known}
        waiting[name] = len(missing)
        for net in missing:
            readers.setdefault(net, []).append(name)
    ready = [name for name in gates if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = design.cells[name]
        for pin, net in pins.items():
            if library[master]["pins"].get(pin) == "output":
                for reader in readers.pop(net, []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    if len(order) != len(gates):
        stuck = [name for name in gates if waiting[name] > 0][:5]
        raise RuntimeError(f"{len(gates) - len(order)} gates never settle (a loop), such as {stuck}")
    return order


def ones(value):
    return bin(value).count("1")


# NETLIST HELPERS

class View:
    """A netlist with its drivers, loads and gate functions."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.drivers = design.drivers(library)
        self.loads = design.loads(library)

    def gate(self, net):
        """The combinational cell that drives net, or None."""
        driver = self.drivers.get(net)
        if not driver or not driver[0]:
            return None
        master = self.design.cells[driver[0]][0]
        cell = self.library.get(master)
        if cell is None or cell["sequential"] or master.startswith("ICG") or master.startswith("TIE"):
            return None
        return driver[0]

    def inputs(self, name):
        master, pins = self.design.cells[name]
        directions = self.library[master]["pins"]
        return {pin: net for pin, net in pins.items() if directions.get(pin) == "input"}

    def output(self, name):
        master, pins = self.design.cells[name]
        directions = self.library[master]["pins"]
        return next(net for pin, net in pins.items() if directions.get(pin) == "output")

    def function(self, name):
        master, pins = self.design.cells[name]
        cell = self.library[master]
        pin = next(pin for pin in pins if cell["pins"].get(pin) == "output")
        return cell["functions"][pin]


# GUIDED PATTERNS
# A net that is 1 (or 0) in only a few random columns, such as an address decode, cannot be named
# by its signature. Justifying it from the sources gives columns in which it takes its rare value.

def truth_rows(function_text, pin_names):
    count = len(pin_names)
    width = 1 << count
    values = {}
    for index, pin in enumerate(pin_names):
        column = 0
        for row in range(width):
            if (row >> index) & 1:
                column |= 1 << row
        values[pin] = column
    table = nl.compile_function(function_text)(values, (1 << width) - 1)
    return [[row for row in range(width) if ((table >> row) & 1) == want] for want in (0, 1)]


def justify(view, keys, constants, net, want, rng, budget=3000):
    cache = {}
    state = {}

    def visit(net, want, nets, sources):
        state["steps"] += 1
        if state["steps"] > budget:
            return False
        if net in nets:
            return nets[net] == want
        nets[net] = want
        if net in keys:
            key, inverted = keys[net]
            port = key[5:] if key.startswith("port ") else None
            if port in constants:
                return constants[port] == want
            bit = want ^ inverted
            if sources.get(key, bit) != bit:
                return False
            sources[key] = bit
            return True
        name = view.gate(net)
        if name is None:
            master = view.design.cells[view.drivers[net][0]][0] if view.drivers.get(net) else ""
            return master.startswith("TIELO") and want == 0 or master.startswith("TIEHI") and want == 1
        inputs = view.inputs(name)
        pins = sorted(inputs)
        key = (view.design.cells[name][0], tuple(pins))
        if key not in cache:
            cache[key] = truth_rows(view.function(name), pins)
        rows = list(cache[key][want])
        rng.shuffle(rows)
        for row in rows[:4]:
            trial_nets = dict(nets)
            trial_sources = dict(sources)
            if all(visit(inputs[pin], (row >> index) & 1, trial_nets, trial_sources)
                   for index, pin in enumerate(pins)):
                nets.clear()
                nets.update(trial_nets)
                sources.clear()
                sources.update(trial_sources)
                return True
        return False

    for _ in range(8):
        sources = {}
        state["steps"] = 0
        if visit(net, want, {}, sources):
            return sources
    return None


# CONES

class Mapper:
    def __init__(self, library, new, base, placement, spares, frozen):
        self.frozen = frozen
        self.library = library
        self.new = View(new, library)
        self.base = View(base, library)
        self.placement = placement
        self.spares = spares
        self.new_registers = {}    # register key in the new netlist: spare instance
        self.edits = []
        self.created = 0
        self.used = set()
        self.report = []
        self.inverters = {}
        self.built = {}
        self.flat = {}
        new_keys = {nl.register_key(name) for name, (master, pins) in new.cells.items()
                    if library.get(master, {}).get("sequential")}

        def base_state(name):
            key = nl.register_key(name)
            if key not in new_keys and key + "[0]" in new_keys:
                return key + "[0]"
            return key

        self.base_state = base_state
        self.new_keys = source_keys(new, library, nl.register_key)

    # Signatures and the nets they name
    def sign(self, patterns):
        constants = {"scan_en": 0}
        self.patterns = patterns
        self.mask = (1 << patterns.total()) - 1
        self.new_value = simulate(self.new.design, self.library, patterns, nl.register_key, constants)
        self.base_value = simulate(self.base.design, self.library, patterns, self.base_state, constants)
        self.by_value = {}
        for net, value in self.base_value.items():
            if net.startswith("clknet") or net.startswith("spare_") and net.endswith("_low"):
                continue
            self.by_value.setdefault(value, []).append(net)

    def trusted(self, value):
        count = ones(value)
        return count >= TRUSTED and self.patterns.total() - count >= TRUSTED

    def base_nets(self, value):
        """Base nets with this value, trusted only."""
        if not self.trusted(value):
            return []
        return self.by_value.get(value, [])

    def usable(self, value):
        """Whether a base net below M5 carries this value or its inverse."""
        return any(net not in self.frozen for net in self.base_nets(value) + self.base_nets(~value & self.mask))

    def register_net(self, net):
        """The new register whose output this net is, with its polarity, or None."""
        entry = self.new_keys.get(net)
        if entry and entry[0].startswith("register "):
            key = entry[0][len("register "):]
            if key in self.new_registers:
                return key, entry[1]
        return None

    def cone(self, net):
        """Gates of the new netlist above net up to nets that the base holds; and the cut nets."""
        gates = []
        cuts = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net:
                if self.register_net(current) or self.usable(self.new_value[current]):
                    cuts.append(current)
                    continue
            name = self.new.gate(current)
            if name is None:
                cuts.append(current)
                continue
            gates.append(name)
            stack.extend(self.new.inputs(name).values())
        return gates, cuts

    def rare_nets(self, roots):
        rare = []
        for root in roots:
            seen = set()
            stack = [root]
            while stack and len(seen) < 400:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                value = self.new_value[current]
                count = ones(value)
                if min(count, self.patterns.total() - count) < RARE:
                    rare.append((current, 1 if count < RARE else 0))
                name = self.new.gate(current)
                if name is not None:
                    stack.extend(self.new.inputs(name).values())
        return rare

    # Locations
    def place_of(self, instance):
        if instance in self.placement:
            return self.placement[instance]
        return None

    def net_place(self, net):
        """Where a base net's driver stands."""
        driver = self.base.drivers.get(net)
        if driver and driver[0]:
            return self.place_of(driver[0])
        if driver:
            return self.placement.get("PIN " + driver[1])
        return None

    # Base nets for the new netlist's nets
    def polar(self, net, positive, near):
        """A base net that carries the new netlist's net, or its inverse when positive is false.
        Nets with wire on M5 and above are taken last, and an inverter costs a little distance."""
        register = self.register_net(net)
        if register:
            key, inverted = register
            chain = self.base.design.cells[self.new_registers[key]][1]["QN"]
            # The spare's QN carries the inverse of the state, as the new netlist's QN does.
            return chain if inverted == positive else self.inverter(chain, near)
        value = self.new_value[net] if positive else ~self.new_value[net] & self.mask
        choices = [(self.net_cost(candidate, near), candidate, False) for candidate in self.base_nets(value)]
        choices += [(self.net_cost(candidate, near) + INVERTER_COST, candidate, True)
                    for candidate in self.base_nets(~value & self.mask)]
        if not choices:
            raise RuntimeError(f"cut net {net} has no counterpart in the base")
        _, candidate, invert = min(choices)
        return self.inverter(candidate, near) if invert else candidate

    def net_cost(self, net, near):
        place = self.net_place(net)
        cost = manhattan(place, near) if place and near else 1e4
        if net.startswith("scan_") or net.startswith("spare_"):
            cost += 1e6
        if net in self.frozen:
            cost += 1e5
        return cost

    def nearest_net(self, nets, near, prefer=None):
        if prefer in nets and prefer not in self.frozen:
            return prefer
        return min(sorted(nets), key=lambda net: self.net_cost(net, near))

    # Functions of a cone over its cut nets
    def flatten(self, root, gates, cuts):
        count = len(cuts)
        width = 1 << count
        table_mask = (1 << width) - 1
        values = {}
        for index, net in enumerate(cuts):
            column = 0
            for row in range(width):
                if (row >> index) & 1:
                    column |= 1 << row
            values[net] = column
        pending = list(gates)
        while pending:
            progress = False
            for name in list(pending):
                inputs = self.new.inputs(name)
                if all(net in values for net in inputs.values()):
                    function = nl.compile_function(self.new.function(name))
                    values[self.new.output(name)] = function({pin: values[net] for pin, net in inputs.items()},
                                                             table_mask)
                    pending.remove(name)
                    progress = True
            if not progress:
                raise RuntimeError(f"cone of {root} does not settle")
        return values[root], count

    def terms_value(self, terms, cuts):
        total = 0
        for term in terms:
            value = self.mask
            for index, positive in term:
                net_value = self.new_value[cuts[index]]
                value &= net_value if positive else ~net_value & self.mask
            total |= value
        return total

    def absorb(self, terms, cuts, near, prefer):
        """Replace the largest group of terms, or of one term's literals, that a base net already carries."""
        best = None
        whole = self.terms_value(terms, cuts)
        if prefer in self.base_value and prefer not in self.frozen and len(terms) <= 10:
            # The net that the rewired pin reads now, gated by literals that every term holds
            held = self.base_value[prefer]
            if whole & ~held & self.mask == 0 and self.trusted(held) and len(terms) > 0:
                common = sorted(set.intersection(*[set(term) for term in terms]))
                for size in range(1, len(common) + 1):
                    for group in itertools.combinations(common, size):
                        if held & self.terms_value([list(group)], cuts) == whole:
                            return [[("net", prefer)] + [("cut", literal) for literal in group]], prefer
            # or with the terms that it lacks ORed in
            if held & ~whole & self.mask == 0 and self.trusted(held):
                for size in range(1, len(terms)):
                    fits = [group for group in itertools.combinations(range(len(terms)), size)
                            if held | self.terms_value([terms[index] for index in group], cuts) == whole]
                    if fits:
                        group = min(fits, key=lambda group: sum(len(terms[index]) for index in group))
                        rest = [[("cut", literal) for literal in terms[index]] for index in group]
                        return [[("net", prefer)]] + rest, prefer
        if len(terms) > 1 and len(terms) <= 10:
            for size in range(len(terms), 0, -1):
                for group in itertools.combinations(range(len(terms)), size):
                    chosen = [terms[index] for index in group]
                    nets = [net for net in self.base_nets(self.terms_value(chosen, cuts)) if net not in self.frozen]
                    if nets:
                        weight = sum(len(term) for term in chosen)
                        if best is None or weight > best[0]:
                            best = (weight, group, nets)
                if best:
                    break
        if best:
            _, group, nets = best
            rest = [term for index, term in enumerate(terms) if index not in group]
            net = self.nearest_net(nets, near, prefer)
            return [[("net", net)]] + [[("cut", literal) for literal in term] for term in rest], net
        if len(terms) == 1 and len(terms[0]) >= 3:
            term = terms[0]
            for size in range(len(term) - 1, 1, -1):
                for group in itertools.combinations(range(len(term)), size):
                    nets = [net for net in self.base_nets(self.terms_value([[term[index] for index in group]], cuts))
                            if net not in self.frozen]
                    if nets:
                        net = self.nearest_net(nets, near, prefer)
                        rest = [("cut", term[index]) for index in range(len(term)) if index not in group]
                        return [[("net", net)] + rest], net
        return [[("cut", literal) for literal in term] for term in terms], None

    def factor(self, term, cuts, near):
        """Literals of a term whose product a base net already carries, largest group first."""
        literals = [item for kind, item in term if kind == "cut"]
        kept = [(kind, item) for kind, item in term if kind != "cut"]
        for size in range(len(literals), 1, -1):
            if size == len(literals) and not kept:
                continue
            for group in itertools.combinations(literals, size):
                nets = [net for net in self.base_nets(self.terms_value([list(group)], cuts)) if net not in self.frozen]
                if nets:
                    rest = [item for item in literals if item not in group]
                    return kept + [("net", self.nearest_net(nets, near))] + [("cut", item) for item in rest]
        return term

    def build(self, root, near, prefer=None):
        """A base-side net that carries the new netlist's net root."""
        if root in self.built:
            return self.built[root]
        if self.register_net(root) or self.usable(self.new_value[root]):
            net = self.polar(root, True, near)
            self.built[root] = net
            return net
        gates, cuts = self.cone(root)
        if not gates:
            net = self.polar(root, True, near)
            self.built[root] = net
            return net
        cuts = sorted(set(cuts))
        if len(cuts) <= FLATTEN_INPUTS:
            if root not in self.flat:
                table, count = self.flatten(root, gates, cuts)
                self.flat[root] = isop(table, count)
            terms = self.flat[root]
            raw = [[(index, positive) for index, positive in term] for term in terms]
            mapped, absorbed = self.absorb(raw, cuts, near, prefer)
            mapped = [self.factor(term, cuts, near) for term in mapped]
            resolved = []
            for term in mapped:
                signals = []
                for kind, item in term:
                    if kind == "net":
                        signals.append(item)
                    else:
                        index, positive = item
                        signals.append(self.polar(cuts[index], positive, near))
                resolved.append(sorted(set(signals)))
            self.note(f"{root}: {len(gates)} gates over {len(cuts)} cut nets, "
                      f"{len(terms)} terms" + (f", {absorbed} reused" if absorbed else ""))
            self.note("    " + " | ".join(" & ".join(term) for term in resolved))
            net = self.cover(resolved, near)
        else:
            name = self.new.gate(root)
            inputs = self.new.inputs(name)
            pins = sorted(inputs)
            table = truth_rows(self.new.function(name), pins)[1]
            table_value = sum(1 << row for row in table)
            terms = isop(table_value, len(pins))
            resolved = []
            for term in terms:
                signals = []
                for index, positive in term:
                    net = self.build(inputs[pins[index]], near)
                    signals.append(net if positive else self.inverter(net, near))
                resolved.append(sorted(set(signals)))
            net = self.cover(resolved, near)
        self.built[root] = net
        return net

    def inverter(self, net, near):
        if net not in self.inverters:
            self.inverters[net] = self.gate("INV", [net], near)
        return self.inverters[net]

    # Covers onto spare functions
    def cover(self, terms, near):
        terms = sorted(terms, key=len, reverse=True)
        common = sorted(set.intersection(*[set(term) for term in terms])) if len(terms) > 1 else []
        if common and all(len(term) > len(common) for term in terms):
            rest = self.cover([[net for net in term if net not in common] for term in terms], near)
            return self.conjunction(common + [rest], near)
        if len(terms) == 1:
            return self.conjunction(terms[0], near)
        if len(terms) == 2:
            first, second = terms
            if any(is_write_data(net) for net in second) and len(first) <= 3 and len(second) <= 3:
                first, second = second, first
            first = self.shorten(first, 3, near)
            second = self.shorten(second, 2, near)
            if len(first) == 1 and len(second) == 1:
                return self.gate("OR2", first + second, near)
            if len(first) == 2 and len(second) == 1 and not any(is_write_data(net) for net in first):
                return self.gate("AO21", first + second, near)
            return self.gate("AO32", pad(first, 3) + pad(second, 2), near)
        head = terms[0]
        rest = self.cover(terms[1:], near)
        if len(head) == 1:
            return self.gate("OR2", head + [rest], near)
        if len(head) == 2:
            return self.gate("AO21", head + [rest], near)
        return self.gate("AO32", self.shorten(head, 3, near) + [rest, rest], near)

    def shorten(self, signals, size, near):
        """At most size signals, the surplus folded into one AND gate."""
        if len(signals) <= size:
            return list(signals)
        keep = size - 1
        return list(signals[:keep]) + [self.conjunction(signals[keep:], near)]

    def conjunction(self, signals, near):
        if len(signals) == 1:
            return signals[0]
        if len(signals) == 2:
            return self.gate("AND2", signals, near)
        if len(signals) == 3:
            return self.gate("AND3", signals, near)
        rest = self.conjunction(signals[2:], near)
        return self.gate("AND3", signals[:2] + [rest], near)

    # SPARE GATES
    def gate(self, function, signals, near):
        best = None
        for rank, (cell, pins) in enumerate(STAND_INS[function]):
            for spare in self.spares.candidates(cell, signals):
                if spare in self.used:
                    continue
                place = self.spares.place[spare]
                cost = manhattan(place, near) + rank * ALTERNATE_PENALTY
                if best is None or cost < best[0]:
                    best = (cost, spare, cell, pins)
        if best is None:
            raise RuntimeError(f"no free spare for {function}")
        _, spare, cell, pins = best
        self.used.add(spare)
        if cell == "AO32pw" and function == "AO32":
            pins = write_data_pins(signals)
        for pin, index in pins.items():
            self.connect(spare, pin, signals[index])
        self.created += 1
        output = f"eco_net_{self.created}"
        self.connect(spare, self.spares.output[spare], output)
        self.spares.function[spare] = function
        return output

    def connect(self, instance, pin, net):
        # A pin that leaves a net with wire on M5 and above would take that wire's stub with it,
        # and the net would have to be routed again through the frozen layers.
        if instance in self.base.design.cells:
            previous = self.base.design.cells[instance][1].get(pin)
            if previous == net:
                return
            if previous in self.frozen:
                raise RuntimeError(f"{instance}/{pin} would leave {previous}, which holds wire on M5 and above")
        if net in self.frozen:
            raise RuntimeError(f"{instance}/{pin} would join {net}, which holds wire on M5 and above")
        self.edits.append(("connect", instance, pin, net))

    def note(self, text):
        self.report.append(text)

    # Trials
    def snapshot(self):
        return (len(self.edits), set(self.used), self.created, dict(self.built), dict(self.inverters),
                dict(self.spares.function), len(self.report))

    def restore(self, state):
        edits, used, created, built, inverters, functions, report = state
        del self.edits[edits:]
        self.used = used
        self.created = created
        self.built = built
        self.inverters = inverters
        self.spares.function = functions
        del self.report[report:]

    def cost(self, action):
        """Spares and connections that an action takes; the action is taken back."""
        state = self.snapshot()
        spares = len(self.used)
        edits = len(self.edits)
        try:
            action()
            result = (len(self.used) - spares, len(self.edits) - edits)
        except RuntimeError:
            result = (math.inf, math.inf)
        self.restore(state)
        return result

    # Registers
    def reuse(self, new_net, base_net, consumer, near):
        """Follow gates that the base and the new netlist share from the register down, and rewire
        only the pins whose nets differ, where that takes fewer spares than a new cone."""
        def rebuild():
            net = self.build(new_net, near, prefer=base_net)
            self.connect(consumer[0], consumer[1], net)
            self.note(f"{consumer[0]}/{consumer[1]}: rewired from {base_net} to {net}")

        new_gate = self.new.gate(new_net)
        base_gate = self.base.gate(base_net)
        same = (new_gate is not None and base_gate is not None
                and self.new.function(new_gate) == self.base.function(base_gate)
                and set(self.new.inputs(new_gate)) == set(self.base.inputs(base_gate))
                and len(self.base.loads.get(base_net, [])) == 1)
        if not same:
            rebuild()
            return
        new_inputs = self.new.inputs(new_gate)
        base_inputs = self.base.inputs(base_gate)
        best = None
        for order in pin_orders(self.new.function(new_gate), sorted(new_inputs)):
            differ = [pin for pin in sorted(base_inputs)
                      if self.new_value[new_inputs[order[pin]]] != self.base_value[base_inputs[pin]]
                      or self.register_net(new_inputs[order[pin]])]
            if best is None or len(differ) < len(best[1]):
                best = (order, differ)
        order, differ = best

        def follow():
            for pin in differ:
                self.reuse(new_inputs[order[pin]], base_inputs[pin], (base_gate, pin), near)

        if self.cost(follow) <= self.cost(rebuild):
            follow()
        else:
            rebuild()

def pin_orders(function, pins):
    """Ways to read a gate's pins that keep its function: within each group of pins that share a
    letter (A1, A2, A3), and among single-letter pins."""
    groups = {}
    for pin in pins:
        match = re.fullmatch(r"([A-Z]+)(\d+)", pin)
        groups.setdefault(match.group(1) if match else "", []).append(pin)
    reference = truth_rows(function, pins)[1]
    orders = []
    for choice in itertools.product(*[itertools.permutations(group) for group in groups.values()]):
        order = {}
        for group, permuted in zip(groups.values(), choice):
            order.update(zip(group, permuted))
        renamed = function
        # Read the function with every pin replaced by the one it is swapped with.
        tokens = re.split(r"([A-Za-z_][A-Za-z0-9_]*)", function)
        renamed = "".join(order.get(token, token) for token in tokens)
        if truth_rows(renamed, pins)[1] == reference:
            orders.append(order)
        if len(orders) >= 200:
            break
    return orders


WRITE_DATA = set()    # nets that reach the first input of a write-data spare gate


def is_write_data(net):
    return net in WRITE_DATA


def write_data_pins(signals):
    """AO32 pins with the write-data bit on A1, where the base wires it."""
    first = signals[:3]
    data = next(net for net in first if is_write_data(net))
    others = [net for net in first if net != data] or [data]
    order = [data] + pad(others, 2)
    return {"A1": 0, "A2": signals.index(order[1]), "A3": signals.index(order[2]), "B1": 3, "B2": 4}


def pad(signals, size):
    signals = list(signals)
    while len(signals) < size:
        signals.append(signals[-1])
    return signals


# Spare cells that stand in for a function, in order of preference, with the signal on each pin.
# Inputs left out stay on the cluster's tie-low net, which the function relies on.
STAND_INS = {
    "INV": [("INVx1", {"A": 0}), ("NAND2x1", {"A": 0, "B": 0}), ("NOR2x1", {"A": 0, "B": 0})],
    "BUF": [("BUFx2", {"A": 0}), ("BUFx4", {"A": 0})],
    "AND2": [("AND2x2", {"A": 0, "B": 1}), ("AND3x1", {"A": 0, "B": 1, "C": 1}), ("AO21x1", {"A1": 0, "A2": 1}),
             ("AO32pw", {"B1": 0, "B2": 1}), ("AO32x1", {"B1": 0, "B2": 1})],
    "AND3": [("AND3x1", {"A": 0, "B": 1, "C": 2}), ("AO32x1", {"A1": 0, "A2": 1, "A3": 2})],
    "OR2": [("OR2x2", {"A": 0, "B": 1}), ("AO21x1", {"A1": 0, "A2": 0, "B": 1})],
    "AO21": [("AO21x1", {"A1": 0, "A2": 1, "B": 2}), ("AO32x1", {"A1": 0, "A2": 1, "A3": 1, "B1": 2, "B2": 2})],
    "AO32": [("AO32pw", {}), ("AO32x1", {"A1": 0, "A2": 1, "A3": 2, "B1": 3, "B2": 4})],
}


class Spares:
    def __init__(self, path, base):
        self.place = {}
        self.cell = {}
        self.cluster = {}
        self.clock = {}
        self.output = {}
        self.function = {}
        self.write_data = {}
        with open(path) as channel:
            header = channel.readline().rstrip("\n").split("\t")
            for line in channel:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                name = row["instance"]
                master = row["master"]
                self.place[name] = (float(row["x_um"]), float(row["y_um"]))
                self.cluster[name] = row["cluster"]
                self.clock[name] = row["clock"]
                short = master.split("_ASAP7")[0]
                if name not in base.cells:
                    raise RuntimeError(f"spare {name} is not in the base netlist")
                pins = base.cells[name][1]
                # A write-data gate has its first input on a write-data bit, not on the tie net.
                if short == "AO32x1" and not pins.get("A1", "").endswith("_low"):
                    short = "AO32pw"
                    self.write_data[name] = pins["A1"]
                    WRITE_DATA.add(pins["A1"])
                self.cell[name] = short
                self.output[name] = {"SDFHx1": "QN", "TIELOx1": "L"}.get(short, "Y")

    def candidates(self, cell, signals):
        if cell == "AO32pw":
            data = [net for net in signals[:3] if is_write_data(net)]
            for name, short in self.cell.items():
                if short != "AO32pw":
                    continue
                if data and self.write_data[name] == data[0]:
                    yield name
                elif not data and len(signals) == 2:
                    yield name
            return
        for name, short in self.cell.items():
            if short == cell:
                yield name


def manhattan(first, second):
    if first is None or second is None:
        return 1e9
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# IRREDUNDANT SUM OF PRODUCTS (Minato-Morreale) on truth tables held as integers

def isop(table, count):
    width = 1 << count
    full = (1 << width) - 1
    masks = []
    for variable in range(count):
        mask = 0
        for row in range(width):
            if (row >> variable) & 1:
                mask |= 1 << row
        masks.append(mask)

    def cofactors(function, variable):
        shift = 1 << variable
        high = function & masks[variable]
        low = function & ~masks[variable] & full
        return low | (low << shift), high | (high >> shift)

    def solve(lower, upper, variable):
        if lower == 0:
            return [], 0
        if upper == full:
            return [[]], full
        while variable >= 0:
            low_l, high_l = cofactors(lower, variable)
            low_u, high_u = cofactors(upper, variable)
            if low_l != high_l or low_u != high_u:
                break
            variable -= 1
        if variable < 0:
            return [[]], full
        cover0, result0 = solve(low_l & ~high_u & full, low_u, variable - 1)
        cover1, result1 = solve(high_l & ~low_u & full, high_u, variable - 1)
        rest = (low_l & ~result0 & full) | (high_l & ~result1 & full)
        cover2, result2 = solve(rest, low_u & high_u, variable - 1)
        cover = [term + [(variable, False)] for term in cover0] + \
                [term + [(variable, True)] for term in cover1] + cover2
        result = (result0 & ~masks[variable] & full) | (result1 & masks[variable]) | result2
        return cover, result

    cover, result = solve(table, table, count - 1)
    if result != table:
        raise RuntimeError("sum of products does not cover its function")
    return [sorted(term) for term in cover]


# PLACEMENT

def read_placement(def_path):
    """Places of cells and pins, and the nets that hold wire or vias on M5 and above."""
    places = {}
    frozen = set()
    section = None
    upper = re.compile(r"\b(M5|M6|M7|VIA45|VIA56|VIA67)\b")
    net = None
    pin = None
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("END "):
                section = None
                continue
            head = line.split(" ", 1)[0].strip()
            if head in ("COMPONENTS", "PINS", "NETS") and not line.startswith(" "):
                section = head
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    places["PIN " + pin] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
            elif section == "NETS":
                match = re.match(r"    - (\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net and upper.search(line):
                    frozen.add(net)
    return places, frozen


# CHECK
# The edits are applied to the base netlist, which is then simulated on every column again. Each
# register's next state and each output must equal the new netlist's.

def apply_edits(design, edits, renames):
    cells = {name: (master, dict(pins)) for name, (master, pins) in design.cells.items()}
    for old, new in renames.items():
        cells[new] = cells.pop(old)
    for _, instance, pin, net in edits:
        instance = renames.get(instance, instance)
        cells[instance][1][pin] = net
    patched = nl.Netlist.__new__(nl.Netlist)
    patched.inputs = design.inputs
    patched.outputs = design.outputs
    patched.cells = cells
    return patched


def check(mapper, patched):
    cells = patched.cells
    value = simulate(patched, mapper.library, mapper.patterns, mapper.base_state, {"scan_en": 0})
    new = mapper.new.design
    base_next = {}
    for name, (master, pins) in cells.items():
        if mapper.library.get(master, {}).get("sequential") and "D" in pins:
            base_next[mapper.base_state(name)] = value[pins["D"]]
    differ = []
    compared = 0
    for name, (master, pins) in new.cells.items():
        if mapper.library.get(master, {}).get("sequential") and "D" in pins:
            key = nl.register_key(name)
            compared += 1
            if key not in base_next:
                differ.append(f"register {key} is missing")
            elif base_next[key] != mapper.new_value[pins["D"]]:
                differ.append(f"register {key}")
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        compared += 1
        if value.get(port) != mapper.new_value.get(port):
            differ.append(f"output {port}")
    return compared, differ


# MAIN

def patch(mapper, rows, new, base, new_registers, base_registers, spares, placement):
    for row in rows:
        key = row["register"]
        d_net = new.cells[new_registers[key]][1]["D"]
        if row["kind"] == "new":
            spare = mapper.new_registers[key]
            near = spares.place[spare]
            net = mapper.build(d_net, near)
            mapper.connect(spare, "D", net)
            mapper.note(f"{key}: {spare} ({spares.cluster[spare]}), D from {net}")
        else:
            instance = base_registers[key]
            near = placement[instance]
            mapper.reuse(d_net, base.cells[instance][1]["D"], (instance, "D"), near)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--base", required=True, help="netlist of the frozen layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the frozen layout")
    parser.add_argument("--spares", required=True, help="spare list of the frozen layout")
    parser.add_argument("--registers", required=True, help="table of new and changed registers")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="fqv_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify", help="a netlist of the finished layout, simulated against the new netlist")
    parser.add_argument("--avoid", nargs="*", default=[], help="spare cells not to use, such as ones whose pins the router could not reach")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = nl.read_liberty(args.lib)
    new = nl.Netlist(args.new, args.top)
    base = nl.Netlist(args.base, args.top)
    unknown = sorted({master for master, _ in list(new.cells.values()) + list(base.cells.values())
                      if master not in library and not master.startswith("fakeram")})
    if unknown:
        raise SystemExit(f"eco_map: no Liberty for {unknown[:5]}")
    placement, frozen = read_placement(args.def_file)
    spares = Spares(args.spares, base)
    mapper = Mapper(library, new, base, placement, spares, frozen)
    unknown = [name for name in args.avoid if name not in spares.cell]
    if unknown:
        raise SystemExit(f"eco_map: {unknown} are not spare cells")
    mapper.used.update(args.avoid)

    # Registers
    rows = []
    with open(args.registers) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        for line in channel:
            if line.strip() and not line.startswith("#"):
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    new_registers = {nl.register_key(name): name for name, (master, _) in new.cells.items()
                     if library.get(master, {}).get("sequential")}
    base_registers = {nl.register_key(name): name for name, (master, _) in base.cells.items()
                      if library.get(master, {}).get("sequential")}
    renames = {}
    for row in rows:
        key = row["register"]
        if key not in new_registers:
            raise SystemExit(f"eco_map: {key} is not a register of {args.new}")
        if row["kind"] == "new":
            beside = base_registers.get(row["beside"], row["beside"])
            near = placement.get(beside)
            if near is None:
                raise SystemExit(f"eco_map: no placed cell {row['beside']} to stand beside")
            free = [name for name in spares.cell if spares.cell[name] == "SDFHx1"
                    and spares.clock[name] == row["clock"] and name not in mapper.used]
            if not free:
                raise SystemExit(f"eco_map: no free spare register on {row['clock']}")

            # A spare whose chain net runs on M5 and above could not take new loads below it.
            def register_cost(name):
                chain = base.cells[name][1].get("QN")
                return manhattan(spares.place[name], near) + (1e5 if chain in frozen else 0)

            spare = min(free, key=register_cost)
            mapper.used.add(spare)
            spares.function[spare] = "register " + key
            mapper.new_registers[key] = spare
            renames[spare] = new_registers[key]
        elif key not in base_registers:
            raise SystemExit(f"eco_map: changed register {key} is not in the base")

    # A base register that became bit 0 of a vector takes the new name, so that the equivalence
    # check pairs it with the RTL's.
    for name in base_registers.values():
        key = nl.register_key(name)
        if mapper.base_state(name) != key:
            renames[name] = new_registers[mapper.base_state(name)]

    # Signatures, then guided columns for the rare nets of the cones
    patterns = Patterns(RANDOM_WIDTH)
    mapper.sign(patterns)
    roots = [new.cells[new_registers[row["register"]]][1]["D"] for row in rows]
    rng = random.Random(args.seed)
    keys = source_keys(new, library, nl.register_key)
    rare = mapper.rare_nets(roots)
    justified = 0
    for net, want in rare:
        found = 0
        for _ in range(2 * GUIDED_PER_NET):
            sources = justify(mapper.new, keys, {"scan_en": 0}, net, want, rng)
            if sources is not None:
                patterns.guided.append(sources)
                justified += 1
                found += 1
                if found == GUIDED_PER_NET:
                    break
    mapper.sign(patterns)
    still_rare = [net for net, _ in rare if not mapper.trusted(mapper.new_value[net])]
    mapper.note(f"signatures: {RANDOM_WIDTH} random and {justified} guided columns, "
                f"{len(rare)} rare nets, {len(still_rare)} still rare" + (f": {still_rare}" if still_rare else ""))

    # A finished layout's netlist is compared as the patched base is.
    if args.verify:
        compared, differ = check(mapper, nl.Netlist(args.verify, args.top))
        print("\n".join(mapper.report))
        print(f"eco_map: {args.verify}: {compared} register inputs and outputs compared over "
              f"{patterns.total()} columns, {len(differ)} differ" + (f": {differ[:8]}" if differ else ""))
        return 1 if differ or not compared else 0

    # Patch
    try:
        patch(mapper, rows, new, base, new_registers, base_registers, spares, placement)
    except RuntimeError as error:
        print("\n".join(mapper.report))
        print(f"eco_map FAIL: {error}")
        return 1
    compared, differ = check(mapper, apply_edits(base, mapper.edits, renames))
    mapper.note(f"check: {compared} register inputs and outputs compared over {patterns.total()} columns, "
                f"{len(differ)} differ" + (f": {differ[:8]}" if differ else ""))

    # Outputs
    with open(out / "edits.tsv", "w") as channel:
        channel.write("action\tinstance\tpin\tnet\n")
        for old, new_name in renames.items():
            channel.write(f"rename\t{old}\t-\t{new_name}\n")
        for action, instance, pin, net in mapper.edits:
            channel.write(f"{action}\t{instance}\t{pin}\t{net}\n")
    with open(out / "spares_used.tsv", "w") as channel:
        channel.write("cluster\tinstance\tcell\tfunction\tx_um\ty_um\n")
        for spare in sorted(mapper.used - set(args.avoid), key=lambda name: (spares.cluster[name], name)):
            x, y = spares.place[spare]
            channel.write(f"{spares.cluster[spare]}\t{spare}\t{spares.cell[spare]}\t{spares.function[spare]}"
                          f"\t{x:.3f}\t{y:.3f}\n")
    with open(out / "map.log", "w") as channel:
        channel.write("\n".join(mapper.report) + "\n")
    print("\n".join(mapper.report))
    print(f"eco_map: {len(mapper.used - set(args.avoid))} spares, {len(mapper.edits)} connections, "
          f"{len(renames)} renamed registers" + (f", {len(args.avoid)} spares avoided" if args.avoid else ""))
    if differ:
        print("eco_map FAIL: the patched base differs from the new netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
