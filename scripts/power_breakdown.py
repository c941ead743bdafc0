#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: power and cells by unit and kind, register load rates
# ==============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ("flops", "clock tree", "buffers", "logic", "macros", "fill")
TOP = "(top)"
TOLERANCE = 0.001


class CannotRun(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun("cannot read %s" % path)
    return path.open()


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return TOP
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + parts[1]
    return parts[0]


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.filler = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def single_stage(self):
        """'buffer' or 'inverter' for a one-input, one-output follower, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or self.macro or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], "(%s)" % inputs[0]):
            return "buffer"
        if function in ("!%s" % inputs[0], "%s'" % inputs[0], "!(%s)" % inputs[0]):
            return "inverter"
        return None

    def select_pins(self):
        """Inputs that appear both plain and inverted in the output function (mux selects)."""
        selects = set()
        for function in self.functions.values():
            for pin in self.inputs():
                plain = re.search(r"(?<![!\w])%s(?![\w'])" % re.escape(pin), function)
                inverted = re.search(r"!%s(?!\w)|(?<!\w)%s'" % (re.escape(pin), re.escape(pin)), function)
                if plain and inverted:
                    selects.add(pin)
        return selects


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*?)\"?\s*;")


def read_liberty(path, cells, macro):
    stack = []
    cell = None
    pin = None
    bus = None
    with open_text(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    for line in text.replace("\\\n", " ").splitlines():
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name, macro))
            elif kind == "bus" and cell:
                bus = name
                pin = name
            elif kind == "pin" and cell:
                pin = bus if bus else name
            elif kind in ("ff", "latch", "statetable") and cell:
                cell.sequential = True
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = LIBERTY_ATTRIBUTE.match(line)
        if attribute and cell:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "direction" and pin and stack[-1] in ("pin", "bus"):
                cell.directions[pin] = value
            elif key == "clock" and pin and value == "true":
                cell.clock_pins.add(pin)
            elif key == "function" and pin and stack[-1] == "pin":
                cell.functions[pin] = value
            elif key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value == "true":
                cell.filler = True
        for _ in range(line.count("}") - line.count("{")):
            if not stack:
                raise CannotRun("%s: unbalanced braces" % path)
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "bus":
                bus = None
                pin = None
            elif kind == "pin":
                pin = bus
    if stack:
        raise CannotRun("%s: unbalanced braces" % path)


def is_antenna(cell):
    return not cell.outputs() and len(cell.inputs()) == 1 and not cell.macro


# ------------------------------------------------------------------------------
# Structural netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET_TERM = re.compile(r"\s*(%s)\s*(\[\s*\d+\s*\])?\s*" % IDENTIFIER)
CONSTANT = re.compile(r"\s*\d*'[bBhHdD][0-9a-fA-FxXzZ_]+\s*")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), re.S)
CONNECTION = re.compile(r"\.(%s)\s*\(([^()]*)\)" % IDENTIFIER)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_nets(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        terms = expression[1:-1].split(",")
    else:
        terms = [expression]
    nets = []
    for term in terms:
        if CONSTANT.fullmatch(term):
            nets.append(None)
            continue
        match = NET_TERM.fullmatch(term)
        if not match:
            raise CannotRun("%s: cannot parse connection '%s'" % (where, term.strip()))
        name = plain(match.group(1))
        if match.group(2):
            name += match.group(2).replace(" ", "")
        nets.append(name)
    return nets


def read_netlist(path, cells):
    netlist = Netlist()
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    modules = 0
    for number, statement in enumerate(statements):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        where = "%s: statement %d" % (path, number + 1)
        if statement.startswith("module "):
            modules += 1
            if modules > 1:
                raise CannotRun("%s: more than one module; a flat netlist is needed" % path)
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if not re.fullmatch(IDENTIFIER, name):
                    raise CannotRun("%s: cannot parse declaration '%s'" % (where, statement[:80]))
                if direction != "wire":
                    name = plain(name)
                    if high is None:
                        netlist.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            netlist.ports["%s[%d]" % (name, bit)] = direction
            continue
        if statement.startswith("assign "):
            sides = statement[len("assign "):].split("=")
            if len(sides) != 2:
                raise CannotRun("%s: cannot parse '%s'" % (where, statement[:80]))
            left, right = split_nets(sides[0], where), split_nets(sides[1], where)
            if len(left) != 1 or len(right) != 1 or None in left + right:
                raise CannotRun("%s: only net-to-net assignments are read: '%s'" % (where, statement[:80]))
            netlist.aliases[left[0]] = right[0]
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CannotRun("%s: cannot parse '%s'" % (where, statement[:80]))
        cell_name, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        if cell_name not in cells:
            raise CannotRun("%s: cell %s of %s is in no Liberty file" % (where, cell_name, name))
        connections = {}
        for match in CONNECTION.finditer(body):
            connections[plain(match.group(1))] = split_nets(match.group(2), where)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise CannotRun("%s: cannot parse connections of %s" % (where, name))
        netlist.instances[name] = (cell_name, connections)
    if modules != 1:
        raise CannotRun("%s: no module" % path)

    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells[cell_name]
        for pin, nets in connections.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise CannotRun("%s: pin %s of %s (%s) is not in its Liberty cell" % (path, pin, name, cell_name))
            for net in nets:
                if net is None:
                    continue
                net = netlist.net(net)
                if direction == "output":
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


def follower_root(netlist, cells, net):
    """First net up a buffer and inverter chain, with the number of inversions."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        cell_name, connections = netlist.instances[driver[0]]
        stage = cells[cell_name].single_stage()
        if stage is None:
            break
        net = netlist.net(connections[cells[cell_name].inputs()[0]][0])
        inversions += stage == "inverter"
    return net, inversions % 2


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

class ClockNetwork:
    """Cells between the clock ports and the register clock pins."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.tree_cells = set()
        self.sinks = {}
        self.sink_units = {}
        self.roots = {}
        self.gates = {}
        memo = {}
        for port, direction in sorted(netlist.ports.items()):
            if direction != "input":
                continue
            units = self.walk(port, memo, set())
            if units:
                self.roots[port] = units
        for net, units in memo.items():
            driver = netlist.drivers.get(net)
            if units and driver and driver[0] in self.tree_cells:
                self.sink_units[driver[0]] = units

    def passes(self, instance, pin):
        """Output nets that a clock on this input pin reaches, if the cell passes it."""
        cell_name, connections = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        if cell.clock_gate:
            if pin not in cell.clock_pins:
                return []
        elif cell.sequential or cell.macro:
            return []
        elif cell.single_stage() is None:
            selects = cell.select_pins()
            if not selects or pin in selects:
                return []
        return [self.netlist.net(net) for output in cell.outputs() for net in connections.get(output, []) if net]

    def walk(self, net, memo, path):
        if net in memo:
            return memo[net]
        if net in path:
            return Counter()
        path.add(net)
        units = Counter()
        for instance, pin in self.netlist.loads.get(net, []):
            cell = self.cells[self.netlist.instances[instance][0]]
            if pin in cell.clock_pins and not cell.clock_gate:
                units[unit_of(instance)] += 1
                self.sinks[instance] = net
                continue
            below = Counter()
            for output in self.passes(instance, pin):
                below += self.walk(output, memo, path)
            if below:
                self.tree_cells.add(instance)
                if cell.clock_gate:
                    self.gates[instance] = sum(below.values())
                units += below
        path.discard(net)
        memo[net] = units
        return units

    def upstream_gate(self, instance):
        """First clock gate up the clock path of a register, or None."""
        cell_name, connections = self.netlist.instances[instance]
        pins = self.cells[cell_name].clock_pins
        net = self.netlist.net(connections[sorted(pins & set(connections))[0]][0])
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] not in self.tree_cells:
                return None
            cell_name, connections = self.netlist.instances[driver[0]]
            cell = self.cells[cell_name]
            if cell.clock_gate:
                return driver[0]
            inputs = [pin for pin in cell.inputs() if pin not in cell.select_pins()]
            candidates = [self.netlist.net(connections[pin][0]) for pin in inputs if connections.get(pin)]
            candidates = [candidate for candidate in candidates if candidate in self.netlist.drivers
                          and self.netlist.drivers[candidate][0] in self.tree_cells or candidate in self.roots]
            if not candidates:
                return None
            net = candidates[0]
        return None


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------

def read_power(path):
    rows = []
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CannotRun("%s: header is %s, not %s" % (path, header, expected))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CannotRun("%s:%d: %d fields, 6 expected" % (path, number, len(fields)))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise CannotRun("%s:%d: a power is not a number" % (path, number))
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise CannotRun("%s: no instances" % path)
    return rows


def kind_of(instance, cell, clock):
    if cell.filler or is_antenna(cell):
        return "fill"
    if cell.macro:
        return "macros"
    if instance in clock.tree_cells:
        return "clock tree"
    if cell.sequential and not cell.clock_gate:
        return "flops"
    if cell.single_stage():
        return "buffers"
    return "logic"


# ------------------------------------------------------------------------------
# Cell functions as truth tables
# ------------------------------------------------------------------------------

def compile_function(text):
    """Liberty function to a Python expression over integer truth tables."""
    spaced = re.sub(r"\s*([*&+|^)'])", r"\1", text.strip())
    spaced = re.sub(r"([*&+|^(!])\s*", r"\1", spaced)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", spaced)
    if "".join(tokens) != spaced:
        raise CannotRun("cannot read the function '%s'" % text)
    tokens = ["*" if token.isspace() else token for token in tokens]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def expression():
        left = xor_term()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, xor_term())
        return left

    def xor_term():
        left = and_term()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, and_term())
        return left

    def and_term():
        left = factor()
        while peek() in ("*", "&"):
            take()
            left = "(%s & %s)" % (left, factor())
        return left

    def factor():
        token = take()
        if token == "!":
            value = "(mask ^ %s)" % factor()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise CannotRun("unbalanced function '%s'" % text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            value = "pins[%r]" % token
        else:
            raise CannotRun("cannot read the function '%s'" % text)
        while peek() == "'":
            take()
            value = "(mask ^ %s)" % value
        return value

    source = expression()
    if peek() is not None:
        raise CannotRun("cannot read the function '%s'" % text)
    return eval("lambda pins, mask: " + source)


class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def output(self, cell_name):
        if cell_name not in self.compiled:
            cell = self.cells[cell_name]
            outputs = cell.outputs()
            if len(outputs) != 1 or outputs[0] not in cell.functions:
                self.compiled[cell_name] = None
            else:
                self.compiled[cell_name] = (outputs[0], compile_function(cell.functions[outputs[0]]))
        return self.compiled[cell_name]


# ------------------------------------------------------------------------------
# Register load conditions
# ------------------------------------------------------------------------------

MAX_LEAVES = 14
MAX_DEPTH = 4


def build_cone(netlist, cells, functions, net, own_output, depth, gates, leaves, seen):
    if net in seen:
        return
    seen.add(net)
    driver = netlist.drivers.get(net)
    if net == own_output or driver is None:
        leaves.append(net)
        return
    cell_name, connections = netlist.instances[driver[0]]
    cell = cells[cell_name]
    compiled = functions.output(cell_name) if not (cell.sequential or cell.macro) else None
    follower = cell.single_stage() is not None
    if compiled is None or (depth == 0 and not follower):
        leaves.append(net)
        return
    for pin in cell.inputs():
        build_cone(netlist, cells, functions, netlist.net(connections[pin][0]), own_output,
                   depth if follower else depth - 1, gates, leaves, seen)
    gates.append((net, compiled[1], {pin: netlist.net(connections[pin][0]) for pin in cell.inputs()}))


def evaluate(gates, leaves, own_output, hold_value):
    free = [leaf for leaf in leaves if leaf != own_output]
    size = 1 << len(free)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(free):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 2 << index
        for start in range(1 << index, size, period):
            pattern |= block << start
        values[leaf] = pattern
    values[own_output] = mask if hold_value else 0
    for net, function, pins in gates:
        values[net] = function({pin: values[source] for pin, source in pins.items()}, mask)
    return values, mask


def feeds_back(netlist, cells, data, own_output):
    """Whether the register's output reaches its input through logic alone."""
    frontier, seen = [data], {data}
    while frontier:
        net = frontier.pop()
        if net == own_output:
            return True
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        cell_name, connections = netlist.instances[driver[0]]
        cell = cells[cell_name]
        if cell.sequential or cell.macro:
            continue
        for pin in cell.inputs():
            source = netlist.net(connections[pin][0])
            if source not in seen:
                seen.add(source)
                frontier.append(source)
    return False


def load_condition(netlist, cells, functions, register):
    """(net, level) at which the register takes its D input, 'free', or None if not found."""
    cell_name, connections = netlist.instances[register]
    if "D" not in connections or "Q" not in connections:
        return None
    data = netlist.net(connections["D"][0])
    own_output = netlist.net(connections["Q"][0])
    if not feeds_back(netlist, cells, data, own_output):
        return "free"
    for depth in range(1, MAX_DEPTH + 1):
        gates, leaves = [], []
        build_cone(netlist, cells, functions, data, own_output, depth, gates, leaves, set())
        if len(leaves) > MAX_LEAVES + 1:
            return None
        if own_output not in leaves:
            continue
        low, mask = evaluate(gates, leaves, own_output, 0)
        high, _ = evaluate(gates, leaves, own_output, 1)
        hold = ~low[data] & high[data] & mask
        if hold == 0:
            return "free"
        load = mask ^ hold
        best = None
        for net in low:
            if net in (data, own_output) or low[net] != high[net]:
                continue
            if low[net] in (load, hold):
                root, inversions = follower_root(netlist, cells, net)
                level = (1 if low[net] == load else 0) ^ inversions
                fanout = len(netlist.loads.get(root, []))
                if best is None or fanout > best[2]:
                    best = (root, level, fanout)
        if best:
            return best[:2]
    return "free" if own_output not in leaves else None


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match and line.startswith("foreach "):
                applying = True
            if applying:
                if match:
                    raise CannotRun("%s:%d: activity after the code that applies it" % (path, number))
                continue
            if not match:
                raise CannotRun("%s:%d: cannot parse '%s'" % (path, number, line[:80]))
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CannotRun("%s:%d: activity is not a number" % (path, number))
    if not activity:
        raise CannotRun("%s: no activity" % path)
    return activity


def net_activity(netlist, activity, net):
    driver = netlist.drivers.get(net)
    key = net if driver is None else "%s.%s" % driver
    return activity.get(key)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def unit_order(units):
    return sorted(units, key=lambda unit: (unit != TOP, re.sub(r"\d+", lambda m: m.group().zfill(4), unit)))


def write_table(stream, title, introduction, header, rows, widths):
    print(title, file=stream)
    print("-" * len(title), file=stream)
    print(introduction, file=stream)
    print(file=stream)
    line = "  ".join(("%-*s" if index == 0 else "%*s") % (width, text) for index, (width, text) in enumerate(zip(widths, header)))
    print(line, file=stream)
    print("-" * len(line), file=stream)
    for row in rows:
        print("  ".join(("%-*s" if index == 0 else "%*s") % (width, text) for index, (width, text) in enumerate(zip(widths, row))), file=stream)
    print(file=stream)


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        print("\t".join(header), file=stream)
        for row in rows:
            print("\t".join(str(value) for value in row), file=stream)


def unit_kind_rows(table, units, scale, digits):
    rows = []
    totals = Counter()
    for unit in units:
        values = [table[unit][kind] for kind in KINDS]
        totals.update(dict(zip(KINDS, values)))
        rows.append([unit] + ["%.*f" % (digits, value * scale) for value in values] + ["%.*f" % (digits, sum(values) * scale)])
    rows.append(["total"] + ["%.*f" % (digits, totals[kind] * scale) for kind in KINDS]
                + ["%.*f" % (digits, sum(totals.values()) * scale)])
    return rows


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def breakdown(arguments, cells, report, out):
    netlist = read_netlist(arguments.netlist, cells)
    clock = ClockNetwork(netlist, cells)
    if not clock.roots:
        raise CannotRun("%s: no input port reaches a register clock pin" % arguments.netlist)
    rows = read_power(Path(arguments.signoff) / "power" / "instances.tsv")

    power = defaultdict(Counter)
    count = defaultdict(Counter)
    clock_by_sink = Counter()
    listed = set()
    total = 0.0
    for instance, cell_name, values in rows:
        cell = cells.get(cell_name)
        if cell is None:
            raise CannotRun("instances table: cell %s of %s is in no Liberty file" % (cell_name, instance))
        if instance not in netlist.instances:
            if not (cell.filler or is_antenna(cell)):
                raise CannotRun("instances table: %s (%s) is not in %s" % (instance, cell_name, arguments.netlist))
        elif netlist.instances[instance][0] != cell_name:
            raise CannotRun("instances table: %s is %s there and %s in the netlist"
                            % (instance, cell_name, netlist.instances[instance][0]))
        listed.add(instance)
        kind = kind_of(instance, cell, clock)
        unit = unit_of(instance)
        power[unit][kind] += values[3]
        count[unit][kind] += 1
        total += values[3]
        if kind == "clock tree":
            sinks = clock.sink_units[instance]
            for sink_unit, number in sinks.items():
                clock_by_sink[sink_unit] += values[3] * number / sum(sinks.values())
    missing = [name for name in netlist.instances if name not in listed]
    if missing:
        raise CannotRun("instances table: %d netlist instances have no row, such as %s" % (len(missing), missing[0]))

    units = unit_order(power)
    summed = sum(sum(kinds.values()) for kinds in power.values())
    print("power: %d instances, %.3f mW in the table, %.3f mW by unit and kind" % (len(rows), total * 1e3, summed * 1e3))
    if abs(summed - total) > TOLERANCE * abs(total):
        raise CannotRun("the breakdown sums to %.4f mW, the table to %.4f mW" % (summed * 1e3, total * 1e3))
    figures = Path(arguments.signoff) / "report.json"
    if figures.is_file():
        reported = json.loads(figures.read_text()).get("figures", {}).get("power_mw")
        if reported is not None:
            print("power: sign-off report gives %.3f mW" % reported)
            if abs(summed * 1e3 - reported) > TOLERANCE * reported:
                raise CannotRun("the breakdown sums to %.4f mW, the sign-off report to %.4f mW" % (summed * 1e3, reported))

    header = ["unit"] + list(KINDS) + ["total"]
    power_rows = unit_kind_rows(power, units, 1e3, 3)
    write_table(report, "1. Power by unit and kind (mW)",
                "Power of each instance at the workload, typical corner, summed by unit and kind.",
                header, power_rows, [24] + [10] * 7)
    write_tsv(out / "power_by_unit_kind.tsv", header, power_rows)
    cell_rows = unit_kind_rows(count, units, 1, 0)
    write_table(report, "2. Cells by unit and kind",
                "Leaf instances of the finished layout, fill included, by unit and kind.",
                header, cell_rows, [24] + [10] * 7)
    write_tsv(out / "cells_by_unit_kind.tsv", header, cell_rows)

    sink_rows = []
    sinks_total = Counter(unit_of(instance) for instance in clock.sinks)
    for unit in unit_order(set(clock_by_sink) | set(sinks_total)):
        sink_rows.append([unit, "%d" % sinks_total[unit], "%.3f" % (clock_by_sink[unit] * 1e3)])
    sink_rows.append(["total", "%d" % sum(sinks_total.values()), "%.3f" % (sum(clock_by_sink.values()) * 1e3)])
    write_table(report, "3. Clock tree power by sink unit (mW)",
                "Each clock tree cell's power is shared among the units of the register and macro clock pins "
                "below it, in proportion to their number.",
                ["unit", "clocked", "tree mW"], sink_rows, [24, 10, 10])
    root_rows = [[port, "%d" % sum(units_of_root.values())] for port, units_of_root in sorted(clock.roots.items())]
    root_rows += [["gate " + gate, "%d" % sinks] for gate, sinks in sorted(clock.gates.items())]
    write_table(report, "4. Clock roots and gates",
                "The clock tree was traced from these ports through buffers, inverters, multiplexer data inputs "
                "and clock gates to the clock pins counted here.",
                ["root", "clock pins"], root_rows, [48, 10])
    return netlist, clock


def buffered_nets(arguments, cells, report, out):
    netlist = read_netlist(arguments.synth_netlist, cells)
    groups = defaultdict(list)
    for name, (cell_name, connections) in netlist.instances.items():
        cell = cells[cell_name]
        if cell.single_stage() is None:
            continue
        source = netlist.net(connections[cell.inputs()[0]][0])
        root, _ = follower_root(netlist, cells, source)
        groups[root].append(name)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))[:arguments.top]
    rows = []
    for root, buffers in ranked:
        driver = netlist.drivers.get(root)
        if driver is None:
            unit, source = "(port)", "port"
        else:
            unit, source = unit_of(driver[0]), "%s (%s)" % (driver[0], netlist.instances[driver[0]][0])
        buffer_units = Counter(unit_of(name) for name in buffers)
        rows.append([root, "%d" % len(buffers), unit, buffer_units.most_common(1)[0][0], source])
    write_table(report, "5. Buffered nets of the synthesized netlist",
                "Buffers and inverters of the synthesized netlist, grouped by the net at the head of their "
                "chain (the first net not driven by a buffer or inverter). The unit is the driver's, and the "
                "buffers' unit is the one that holds most of them.",
                ["root net", "buffers", "unit", "buffers' unit", "driver"], rows, [40, 8, 24, 24, 0])
    write_tsv(out / "buffered_nets.tsv", ["root_net", "buffers", "unit", "buffer_unit", "driver"], rows)


def load_rates(arguments, cells, netlist, clock, report, out):
    activity = read_activity(Path(arguments.signoff) / "activity" / "activity.tcl")
    functions = Functions(cells)
    test_clocks = set(arguments.test_clock)

    # One walk of each clock's network serves every register and gate.
    memos = {}
    for port in clock.roots:
        memos[port] = {}
        clock.walk(port, memos[port], set())

    domains = {}
    for port in clock.roots:
        if port in test_clocks:
            continue
        memo = memos[port]
        for net, units in memo.items():
            for instance, pin in netlist.loads.get(net, []):
                cell = cells[netlist.instances[instance][0]]
                if pin in cell.clock_pins and not cell.clock_gate:
                    domains.setdefault(instance, port)

    cycles = {}
    for port in set(domains.values()):
        port_rate = activity.get(port)
        if port_rate is None:
            raise CannotRun("activity: no entry for clock port %s" % port)
        gates = [gate for gate in clock.gates if port in gate_ports(clock, netlist, gate, memos)]
        reference = port
        rate = port_rate[0] / 2
        if gates:
            gate = max(gates, key=lambda name: clock.gates[name])
            gated = activity.get("%s.%s" % (gate, cells[netlist.instances[gate][0]].outputs()[0]))
            if gated is None:
                raise CannotRun("activity: no entry for the output of clock gate %s" % gate)
            reference, rate = "%s (%s)" % (port, gate), gated[0] / 2
        cycles[port] = (port_rate[0] / 2, rate, reference)

    largest_gate = max(clock.gates.values(), default=0)
    enables = {}
    registers = defaultdict(Counter)
    weighted = Counter()
    missing = []
    for instance, port in sorted(domains.items()):
        cell = cells[netlist.instances[instance][0]]
        if not cell.sequential or cell.macro:
            continue
        name = register_name(instance)
        condition = load_condition(netlist, cells, functions, instance)
        gate = clock.upstream_gate(instance)
        local_gate = gate is not None and clock.gates.get(gate, 0) < largest_gate
        if condition in ("free", None) and local_gate:
            connections = netlist.instances[gate][1]
            condition = (netlist.net(connections["GATE"][0]), 1)
        if condition == "free":
            registers[name]["free"] += 1
            continue
        if condition is None:
            registers[name]["feedback"] += 1
            continue
        net, level = condition
        entry = enables.setdefault((net, level), {"port": port, "registers": Counter()})
        entry["registers"][name] += 1
        registers[name]["held"] += 1

    enable_rows = []
    for (net, level), entry in enables.items():
        seen = net_activity(netlist, activity, net)
        if seen is None:
            missing.append(net)
            continue
        toggles, probability = seen
        port_rate, clocked, _ = cycles[entry["port"]]
        share = probability if level else 1 - probability
        load = min(1.0, share * port_rate / clocked)
        pulses = toggles / 2 / clocked
        entry["load"] = load
        for name, number in entry["registers"].items():
            weighted[name] += load * number
        enable_rows.append((sum(entry["registers"].values()), net, level, load, pulses, entry))
    if missing:
        raise CannotRun("activity: no entry for %d enable nets, such as %s" % (len(missing), missing[0]))

    rows = []
    for size, net, level, load, pulses, entry in sorted(enable_rows, key=lambda row: (-row[0], row[1]))[:arguments.top_enables]:
        held = ", ".join("%s %d" % (name, number) for name, number in entry["registers"].most_common(3))
        if len(entry["registers"]) > 3:
            held += ", +%d more" % (len(entry["registers"]) - 3)
        driver = netlist.drivers.get(net)
        rows.append([net + ("" if level else " (low)"), "%d" % size, "%.3g" % load, "%.3g" % pulses,
                     unit_of(driver[0]) if driver else "(port)", held])
    write_table(report, "6. Load enables",
                "Each net that selects the hold multiplexers of a set of registers, with the registers that it "
                "holds. A net marked low loads when it is 0. The load rate is the fraction of clocked cycles "
                "in which the net is at its load level, and the pulse rate is its toggles over two per clocked "
                "cycle, which equals the load rate for one-cycle pulses.",
                ["enable net", "flops", "load", "pulse", "unit", "registers held"], rows, [40, 6, 8, 8, 24, 0])
    write_tsv(out / "load_enables.tsv", ["enable_net", "flops", "load_rate", "pulse_rate", "unit", "registers"], rows)

    rows = []
    ranked = sorted(registers.items(), key=lambda item: (-item[1]["held"], item[0]))
    for name, counts in ranked:
        if not counts["held"]:
            continue
        distinct = sum(1 for entry in enables.values() if name in entry["registers"])
        rows.append([name, "%d" % sum(counts.values()), "%d" % counts["held"], "%d" % distinct,
                     "%.3g" % (weighted[name] / counts["held"])])
    rows = rows[:arguments.top_registers]
    write_table(report, "7. Held registers",
                "Registers with a hold multiplexer, by RTL name. The load rate is the mean over their held "
                "flops.",
                ["register", "flops", "held", "enables", "load"], rows, [48, 6, 6, 8, 8])
    write_tsv(out / "held_registers.tsv", ["register", "flops", "held", "enables", "load_rate"], rows)

    kinds = Counter()
    for counts in registers.values():
        kinds.update(counts)
    cycle_rows = [[port, reference, "%.4f" % (port_rate / 1e6), "%.4f" % (clocked / 1e6)]
                  for port, (port_rate, clocked, reference) in sorted(cycles.items())]
    write_table(report, "8. Clocked cycles",
                "Load rates are taken over these clocked cycles. Of the registers, %d hold on an enable net, "
                "%d load every cycle and %d feed back through other logic (counters and state)."
                % (kinds["held"], kinds["free"], kinds["feedback"]),
                ["clock", "reference", "port MHz", "clocked MHz"], cycle_rows, [10, 48, 10, 12])


def gate_ports(clock, netlist, gate, memos):
    net = netlist.net(netlist.instances[gate][1]["CLK"][0])
    return {port for port, memo in memos.items() if memo.get(net)}


# ------------------------------------------------------------------------------
# Energy per range cell and the power bound
# ------------------------------------------------------------------------------

def energy(arguments, report):
    figures = Path(arguments.signoff) / "report.json"
    if not figures.is_file():
        raise CannotRun("cannot read %s" % figures)
    values = json.loads(figures.read_text()).get("figures", {})
    power = values.get("power_mw")
    rate = values.get("bench_range_cells_per_s")
    if power is None or not rate:
        raise CannotRun("%s gives no power_mw or bench_range_cells_per_s" % figures)
    line = "workload power %.2f mW at %.0f range cells/s: %.1f nJ per range cell" % (power, rate, power * 1e6 / rate)
    over = arguments.limit_mw is not None and power > arguments.limit_mw
    if arguments.limit_mw is not None:
        line += ", bound %.1f mW: %s" % (arguments.limit_mw, "MISS" if over else "ok")
    print("power: " + line)
    report.write("\n" + line + "\n")
    return over


def main():
    parser = argparse.ArgumentParser(description="Power and cells of a sign-off run by unit and kind")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--test-clock", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--top-enables", type=int, default=40)
    parser.add_argument("--top-registers", type=int, default=40)
    parser.add_argument("--limit-mw", type=float,
                        help="fail if the sign-off run's workload power is above this")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells, False)
        for path in arguments.macro_liberty:
            read_liberty(path, cells, True)
        with open(out / "power_breakdown.txt", "w") as report:
            netlist, clock = breakdown(arguments, cells, report, out)
            buffered_nets(arguments, cells, report, out)
            load_rates(arguments, cells, netlist, clock, report, out)
            over = energy(arguments, report)
    except CannotRun as error:
        (out / "power_breakdown.txt").unlink(missing_ok=True)
        print("power-breakdown: FAIL, %s" % error)
        return 1
    print("power-breakdown: written to %s" % (out / "power_breakdown.txt"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
