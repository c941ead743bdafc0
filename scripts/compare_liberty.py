#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py: timing model arcs against a reference release
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from release_differences import ListError, entry_text, match, read_expected


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<space>[ \t\r\f\n]+|\\\r?\n)
    | (?P<comment>/\*.*?\*/)
    | (?P<string>"(?:[^"\\\n]|\\.)*")
    | (?P<punctuation>[(){}:;,])
    | (?P<word>[^\s(){}:;,"\\/]+(?:/(?!\*)[^\s(){}:;,"\\/]*)*)
    """, re.X | re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.end_line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def value(self, name, default=None):
        found = [(value, line) for key, value, line in self.simple if key == name]
        if len(found) > 1:
            raise CannotRun("line %d: %s given %d times in %s(%s)" % (
                found[1][1], name, len(found), self.kind, ", ".join(self.names)))
        return found[0][0] if found else default

    def value_line(self, name):
        return next((line for key, value, line in self.simple if key == name), None)

    def complex_values(self, name):
        return [values for key, values, line in self.complex if key == name]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokenize(path, text):
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise CannotRun("%s line %d: cannot read %r" % (path, line, text[at:at + 20]))
        kind = match.lastgroup
        if kind in ("word", "string", "punctuation"):
            tokens.append((kind, match.group(kind), line))
        line += match.group(0).count("\n")
        at = match.end()
    return tokens


class Reader:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CannotRun("cannot read %s" % path)
        try:
            text = self.path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise CannotRun("cannot read %s: %s" % (path, error))
        self.tokens = tokenize(path, text)
        self.at = 0
        self.root = Group("file", [], 1)
        while self.at < len(self.tokens):
            self.statement(self.root)

    def fail(self, text):
        where = "line %d" % self.tokens[self.at][2] if self.at < len(self.tokens) else "at its end"
        raise CannotRun("%s %s: %s" % (self.path, where, text))

    def take(self, kinds=("word", "string"), text=None):
        if self.at >= len(self.tokens):
            self.fail("file ends inside a statement")
        kind, value, line = self.tokens[self.at]
        if kind not in kinds or (text is not None and value != text):
            self.fail("expected %s, found %r" % (text or " or ".join(kinds), value))
        self.at += 1
        return value, line

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def statement(self, parent):
        name, line = self.take(("word",))
        mark = self.peek()
        if mark == ":":
            self.at += 1
            value, _ = self.take()
            self.take(("punctuation",), ";")
            parent.simple.append((name, unquote(value), line))
            return
        if mark != "(":
            self.fail("expected ':' or '(' after %s" % name)
        self.at += 1
        values = []
        while self.peek() != ")":
            if values:
                self.take(("punctuation",), ",")
            values.append(unquote(self.take()[0]))
        self.at += 1
        if self.peek() == ";":
            self.at += 1
            parent.complex.append((name, values, line))
            return
        if self.peek() != "{":
            self.fail("expected ';' or '{' after %s(...)" % name)
        self.at += 1
        group = Group(name, values, line)
        while self.peek() != "}":
            if self.peek() is None:
                self.fail("group %s opened on line %d is not closed" % (name, line))
            self.statement(group)
        group.end_line = self.take(("punctuation",), "}")[1]
        parent.groups.append(group)


def read_liberty(path):
    return Reader(path).root


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

CONDITION_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage")
UNIT_ATTRIBUTES = ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit", "leakage_power_unit")
CAPACITANCE_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
CELL_GROUPS = ("pin", "bus", "pg_pin", "leakage_power")


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun("%s: %r is not a number" % (where, text))


class Pin:
    def __init__(self, kind, direction, clock, width, capacitance, arcs, others, group):
        self.kind = kind
        self.direction = direction
        self.clock = clock
        self.width = width
        self.capacitance = capacitance
        self.arcs = arcs
        self.others = others
        self.group = group


# An arc is keyed by what a timer matches it on. The early and late groups of
# one arc differ only in their sdf_cond, so that is kept in the key as well,
# and arcs are counted, not merely listed.
def arc_key(group):
    related = " ".join(group.value("related_pin", "-").split())
    return (related, group.value("timing_type", "combinational"), group.value("timing_sense", "-"),
            group.value("when", "-"), group.value("sdf_cond", "-"))


def arc_text(key):
    related, timing_type, sense, when, sdf_cond = key
    text = "%s %s" % (related, timing_type)
    if sense != "-":
        text += " %s" % sense
    if when != "-":
        text += ' when "%s"' % when
    if sdf_cond != "-":
        text += ' sdf_cond "%s"' % sdf_cond
    return text


class Model:
    def __init__(self, path):
        self.path = path
        try:
            self.read(path)
        except CannotRun as error:
            if str(path) in str(error):
                raise
            raise CannotRun("%s %s" % (path, error))

    def read(self, path):
        root = read_liberty(path)
        if root.simple or root.complex or [group.kind for group in root.groups] != ["library"]:
            raise CannotRun("%s: not exactly one library group" % path)
        library = root.groups[0]
        if len(library.names) != 1:
            raise CannotRun("%s: library group without a single name" % path)
        self.library = library.names[0]

        # Conditions and units
        self.conditions = {}
        for name in CONDITION_ATTRIBUTES:
            value = library.value(name)
            self.conditions[name] = None if value is None else number(value, "%s %s" % (path, name))
        for name in UNIT_ATTRIBUTES:
            self.conditions[name] = library.value(name)
        self.conditions["capacitive_load_unit"] = ",".join(
            ",".join(values) for values in library.complex_values("capacitive_load_unit")) or None
        self.conditions["default_operating_conditions"] = library.value("default_operating_conditions")
        for values in library.complex_values("voltage_map"):
            if len(values) != 2:
                raise CannotRun("%s: voltage_map(%s) is not a name and a voltage" % (path, ", ".join(values)))
            self.conditions["voltage_map %s" % values[0]] = number(values[1], "%s voltage_map" % path)
        for group in library.children("operating_conditions"):
            for name, value, _ in group.simple:
                self.conditions["operating_conditions %s %s" % (" ".join(group.names), name)] = value
        unit = library.complex_values("capacitive_load_unit")
        self.capacitance_unit = "?" if len(unit) != 1 or len(unit[0]) != 2 else \
            unit[0][1] if unit[0][0] in ("1", "1.0") else "x %s %s" % tuple(unit[0])

        # Attributes that the library defines for its pins are listed, not held
        self.defined = {values[0] for values in library.complex_values("define")
                        if len(values) == 3 and values[1] == "pin"}

        self.templates = {" ".join(group.names): group for group in library.children("lu_table_template")}

        types = {}
        for group in library.children("type"):
            types[" ".join(group.names)] = (group.value("bit_from"), group.value("bit_to"))

        cells = library.children("cell")
        if len(cells) != 1 or len(cells[0].names) != 1:
            raise CannotRun("%s: not exactly one cell" % path)
        cell = cells[0]
        self.cell = cell.names[0]
        for group in cell.groups:
            if group.kind not in CELL_GROUPS:
                raise CannotRun("%s line %d: %s group in the cell is not read" % (path, group.line, group.kind))

        # Pins, buses and supplies
        self.supplies = {}
        for group in cell.children("pg_pin"):
            for name in group.names:
                self.supplies[name] = group.value("pg_type", "-")
        self.pins = {}
        for group in cell.children("pin"):
            self.add_pin(group, "pin", None, None)
        for bus in cell.children("bus"):
            bus_type = bus.value("bus_type")
            if bus_type not in types:
                raise CannotRun("%s line %d: bus type %s is not defined" % (path, bus.line, bus_type))
            self.add_pin(bus, "bus", None, "%s:%s" % types[bus_type])
            for group in bus.children("pin"):
                self.add_pin(group, "pin", bus.value("direction"), None)
        if not self.pins:
            raise CannotRun("%s: cell %s has no pins" % (path, self.cell))

    def add_pin(self, group, kind, inherited, width):
        direction = group.value("direction", inherited)
        if direction is None:
            raise CannotRun("%s line %d: %s without a direction" % (self.path, group.line, " ".join(group.names)))
        clock = group.value("clock", "false")
        if clock not in ("true", "false"):
            raise CannotRun("%s line %d: clock : %s" % (self.path, group.value_line("clock"), clock))
        capacitance = {}
        for name in CAPACITANCE_ATTRIBUTES:
            value = group.value(name)
            if value is not None:
                capacitance[name] = number(value, "%s line %d" % (self.path, group.value_line(name)))
        arcs = Counter(arc_key(timing) for timing in group.children("timing"))
        others = {name: value for name, value, _ in group.simple if name in self.defined}
        for name in group.names:
            if name in self.pins:
                raise CannotRun("%s line %d: pin %s given twice" % (self.path, group.line, name))
            self.pins[name] = Pin(kind, direction, clock == "true", width, capacitance, arcs, others, group)

    def arc_count(self):
        return sum(sum(pin.arcs.values()) for pin in self.pins.values())


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def largest_change(reference, new):
    best = None
    for name in CAPACITANCE_ATTRIBUTES:
        if name in reference.capacitance and name in new.capacitance:
            change = new.capacitance[name] - reference.capacitance[name]
            if best is None or abs(change) > abs(best[3]):
                best = (name, reference.capacitance[name], new.capacitance[name], change)
    return best


def compare(label, reference, new):
    failures = []
    notes = []
    details = []

    def fail(text):
        failures.append("FAIL %s: %s" % (label, text))

    if new.library != reference.library:
        fail("library %s, reference %s" % (new.library, reference.library))
    if new.cell != reference.cell:
        fail("cell %s, reference %s" % (new.cell, reference.cell))
    for name in sorted(set(reference.conditions) | set(new.conditions)):
        if reference.conditions.get(name) != new.conditions.get(name):
            fail("%s %s, reference %s" % (name, new.conditions.get(name), reference.conditions.get(name)))
    for name in sorted(set(reference.supplies) | set(new.supplies)):
        if reference.supplies.get(name) != new.supplies.get(name):
            fail("supply pin %s %s, reference %s" % (name, new.supplies.get(name, "missing"),
                                                    reference.supplies.get(name, "missing")))

    for name in sorted(set(reference.pins) - set(new.pins)):
        fail("pin %s missing" % name)
    for name in sorted(set(new.pins) - set(reference.pins)):
        fail("pin %s not in the reference" % name)

    largest = None
    for name in sorted(set(reference.pins) & set(new.pins)):
        old, pin = reference.pins[name], new.pins[name]
        if (pin.kind, pin.width) != (old.kind, old.width):
            fail("pin %s %s %s, reference %s %s" % (name, pin.kind, pin.width or "", old.kind, old.width or ""))
        if pin.direction != old.direction:
            fail("pin %s direction %s, reference %s" % (name, pin.direction, old.direction))
        elif pin.direction in ("input", "inout") and pin.clock != old.clock:
            fail("pin %s clock %s, reference %s" % (name, str(pin.clock).lower(), str(old.clock).lower()))
        for key in sorted(set(old.arcs) | set(pin.arcs)):
            if old.arcs[key] != pin.arcs[key]:
                fail("pin %s arc %s: %d here, %d in the reference" % (
                    name, arc_text(key), pin.arcs[key], old.arcs[key]))
        for attribute in sorted(set(old.others) | set(pin.others)):
            if old.others.get(attribute) != pin.others.get(attribute):
                notes.append("info %s: pin %s %s %s, reference %s" % (
                    label, name, attribute, pin.others.get(attribute, "absent"), old.others.get(attribute, "absent")))
        change = largest_change(old, pin)
        details.append((name, pin.direction, sum(old.arcs.values()), sum(pin.arcs.values()), change))
        if change and (largest is None or abs(change[3]) > abs(largest[1][3])):
            largest = (name, change)
    return failures, notes, details, largest


def summary_line(label, reference, new, failures, largest):
    if largest:
        name, (attribute, old, value, change) = largest
        capacitance = "largest capacitance change %s %s %+.6g %s (%.6g to %.6g)" % (
            name, attribute, change, new.capacitance_unit, old, value)
    else:
        capacitance = "no capacitance to compare"
    return "%-14s %-5s pins %d, arcs %d (reference %d), %s" % (
        label, "FAIL" if failures else "PASS", len(new.pins), new.arc_count(), reference.arc_count(), capacitance)


# ------------------------------------------------------------------------------
# Capacitance against a list of expected differences
# ------------------------------------------------------------------------------

# A pin's capacitance differs when one of its capacitance attributes is
# present on one side only, or moves by more than the tolerance. Smaller
# moves are listed as notes.
def capacitance_differences(reference, new, tolerance):
    found = {}
    small = []
    for name in sorted(set(reference.pins) & set(new.pins)):
        old, pin = reference.pins[name].capacitance, new.pins[name].capacitance
        if set(old) != set(pin):
            change = "added" if set(pin) > set(old) else "removed" if set(old) > set(pin) else "changed"
            found[("liberty", name, "capacitance", "-", change)] = "attributes %s -> %s" % (
                " ".join(sorted(old)) or "none", " ".join(sorted(pin)) or "none")
            continue
        change = largest_change(reference.pins[name], new.pins[name])
        if change is None or change[3] == 0:
            continue
        text = "%s %.6g -> %.6g %s" % (change[0], change[1], change[2], new.capacitance_unit)
        if abs(change[3]) > tolerance:
            found[("liberty", name, "capacitance", "-", "changed")] = text
        else:
            small.append((name, text))
    return found, small


def compare_expected(label, reference, new, listed, tolerance):
    found, small = capacitance_differences(reference, new, tolerance)
    expected, unexpected, missing = match(listed, "liberty", found)
    failures = ["FAIL %s: pin %s capacitance %s, %s, not listed" % (label, key[1], key[4], found[key])
                for key in unexpected]
    failures += ["FAIL %s: expected difference missing: %s" % (label, entry_text(key)) for key in missing]
    notes = ["info %s: expected %s: %s" % (label, entry_text(key), found[key]) for key in expected]
    notes += ["info %s: pin %s %s, within %g %s" % (label, name, text, tolerance, new.capacitance_unit)
              for name, text in small]
    return failures, notes


# ------------------------------------------------------------------------------
# Delay of one output pin's arcs
# ------------------------------------------------------------------------------

def table_values(group, template, path):
    rows = group.complex_values("values")
    if len(rows) != 1:
        raise CannotRun("%s line %d: %s without one values attribute" % (path, group.line, group.kind))
    table = [[number(value, "%s line %d" % (path, group.line)) for value in row.split(",")] for row in rows[0]]
    axes = []
    for index in ("index_1", "index_2"):
        given = group.complex_values(index) or (template.complex_values(index) if template else [])
        if given:
            axes.append([number(value, "%s line %d" % (path, group.line)) for value in given[0][0].split(",")])
    variables = [template.value(name) for name in ("variable_1", "variable_2")] if template else []
    variables = [variable for variable in variables if variable]
    if len(axes) != len(variables) or not axes:
        raise CannotRun("%s line %d: %s table without its axes" % (path, group.line, group.kind))
    return variables, axes, table


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and at > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# Delay at the smallest clock transition of the table. The load axis counts
# the pin's own capacitance, so an external load is read at the pin's
# capacitance plus that load.
def arc_delay(model, pin, group, table_name, load):
    tables = group.children(table_name)
    if len(tables) != 1:
        return None
    table = tables[0]
    template = model.templates.get(" ".join(table.names))
    variables, axes, values = table_values(table, template, model.path)
    if variables in (["total_output_net_capacitance"], ["input_net_transition", "total_output_net_capacitance"]):
        capacitance, row = axes[-1], values[0]
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        capacitance, row = axes[0], [line[0] for line in values]
    else:
        raise CannotRun("%s line %d: %s over %s is not read" % (model.path, table.line, table_name,
                                                                 " and ".join(variables)))
    if len(row) != len(capacitance):
        raise CannotRun("%s line %d: %s table does not fit its axes" % (model.path, table.line, table_name))
    return interpolate(capacitance, row, pin.capacitance.get("capacitance", 0.0) + load)


# ------------------------------------------------------------------------------
# Moves of the arcs
# ------------------------------------------------------------------------------

ARC_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")


# A table's value at zero transition on every transition axis and with no
# external load. The load axis counts the pin's own capacitance, so it is
# read there, and tables whose axes start at another pin capacitance still
# compare.
def table_point(model, pin, table):
    if " ".join(table.names) == "scalar":
        rows = table.complex_values("values")
        if len(rows) != 1 or len(rows[0]) != 1:
            raise CannotRun("%s line %d: scalar %s without one value" % (model.path, table.line, table.kind))
        return number(rows[0][0], "%s line %d" % (model.path, table.line))
    template = model.templates.get(" ".join(table.names))
    if template is None:
        raise CannotRun("%s line %d: template %s is not defined" % (model.path, table.line, " ".join(table.names)))
    variables, axes, values = table_values(table, template, model.path)
    points = []
    for variable in variables:
        if variable in TRANSITIONS:
            points.append(0.0)
        elif variable == "total_output_net_capacitance":
            points.append(pin.capacitance.get("capacitance", 0.0))
        else:
            raise CannotRun("%s line %d: %s over %s is not read" % (model.path, table.line, table.kind, variable))
    if len(axes) == 1:
        if len(values) != 1 or len(values[0]) != len(axes[0]):
            raise CannotRun("%s line %d: %s table does not fit its axes" % (model.path, table.line, table.kind))
        return interpolate(axes[0], values[0], points[0])
    if len(values) != len(axes[0]) or any(len(row) != len(axes[1]) for row in values):
        raise CannotRun("%s line %d: %s table does not fit its axes" % (model.path, table.line, table.kind))
    column = [interpolate(axes[1], row, points[1]) for row in values]
    return interpolate(axes[0], column, points[0])


# Each arc that both models hold, its tables read at one point, and the move
# of the table that moved most: (pin, arc, table, reference, new, move).
def arc_moves(reference, new):
    moves = []
    for name in sorted(set(reference.pins) & set(new.pins)):
        old, pin = reference.pins[name], new.pins[name]
        old_groups = {}
        for group in old.group.children("timing"):
            old_groups.setdefault(arc_key(group), []).append(group)
        seen = {}
        for group in pin.group.children("timing"):
            key = arc_key(group)
            at = seen[key] = seen.get(key, -1) + 1
            if at >= len(old_groups.get(key, [])):
                continue
            base = old_groups[key][at]
            largest = None
            for table_name in ARC_TABLES:
                tables, base_tables = group.children(table_name), base.children(table_name)
                if len(tables) != len(base_tables):
                    raise CannotRun("%s line %d: pin %s arc %s has %d %s tables, the reference %d" % (
                        new.path, group.line, name, arc_text(key), len(tables), table_name, len(base_tables)))
                if len(tables) != 1:
                    continue
                before = table_point(reference, old, base_tables[0])
                after = table_point(new, pin, tables[0])
                if largest is None or abs(after - before) > abs(largest[5]):
                    largest = (name, key, table_name, before, after, after - before)
            if largest is None:
                raise CannotRun("%s line %d: pin %s arc %s has no delay or constraint table" % (
                    new.path, group.line, name, arc_text(key)))
            moves.append(largest)
    return sorted(moves, key=lambda move: (-abs(move[5]), move[0], move[1]))


def move_line(label, move, unit):
    name, key, table_name, before, after, change = move
    return "%-14s %+9.3f %s  %-16s %-48s %-15s %.3f -> %.3f" % (
        label, change, unit, name, arc_text(key), table_name, before, after)


def pin_report(label, reference, new, name, loads):
    lines = []
    old, pin = reference.pins.get(name), new.pins.get(name)
    if old is None or pin is None:
        return ["%-14s %-50s missing in the %s" % (label, name, "reference" if old is None else "new model")]
    before, after = old.capacitance.get("capacitance"), pin.capacitance.get("capacitance")
    lines.append("%-14s %-50s %s -> %s %s" % (label, "capacitance", before, after, new.capacitance_unit))
    old_arcs = {}
    for group in old.group.children("timing"):
        old_arcs.setdefault(arc_key(group), []).append(group)
    seen = {}
    for group in pin.group.children("timing"):
        key = arc_key(group)
        at = seen[key] = seen.get(key, -1) + 1
        reference_group = old_arcs.get(key, [])[at] if at < len(old_arcs.get(key, [])) else None
        for table_name in ("cell_rise", "cell_fall"):
            figures = []
            for load in loads:
                value = arc_delay(new, pin, group, table_name, load)
                base = arc_delay(reference, old, reference_group, table_name, load) if reference_group else None
                figures.append("%g %s: %s -> %s" % (load, new.capacitance_unit,
                                                    "-" if base is None else "%.3f" % base,
                                                    "-" if value is None else "%.3f" % value))
            lines.append("%-14s %-50s %s" % (label, "%s %s" % (arc_text(key), table_name), ", ".join(figures)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of timing models with a reference release's.")
    parser.add_argument("--reference-dir", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell", default="bayard_bf")
    parser.add_argument("--report")
    parser.add_argument("--expected", metavar="FILE",
                        help="list of the pins whose capacitance differs; any other pin's capacitance moved by "
                             "more than the tolerance, and any listed one not found in every model, fail")
    parser.add_argument("--tolerance", type=float, default=0.0, metavar="PF",
                        help="capacitance move of a pin that is not counted as a difference")
    parser.add_argument("--pin", action="append", default=[], metavar="NAME",
                        help="list this output pin's capacitance and delays, reference against new")
    parser.add_argument("--loads", nargs="+", type=float, default=[0.0, 0.1], metavar="PF",
                        help="external loads at which the pin's delays are listed")
    parser.add_argument("--arc-changes", action="store_true",
                        help="list each arc's move, read at zero transition and no external load")
    parser.add_argument("--shown", type=int, default=5, metavar="COUNT",
                        help="largest arc moves of each model listed on the terminal, all of them in the report")
    parser.add_argument("--resolution", type=float, default=0.001, metavar="TIME",
                        help="arc move counted as none, in the models' time unit")
    args = parser.parse_args()

    lines = ["reference  %s" % args.reference_dir, "new        %s" % args.dir]
    try:
        listed = read_expected(args.expected) if args.expected else None
    except ListError as error:
        print("compare_liberty: cannot run: %s" % error)
        return 2
    if args.expected:
        lines.append("expected   %s, capacitance moves up to %g counted as none" % (args.expected, args.tolerance))
    lines.append("")
    details = []
    moves = []
    pin_lines = {pin: [] for pin in args.pin}
    time_unit = "the models' time unit"
    failures = 0
    unread = 0
    for mode in args.modes:
        for corner in args.corners:
            label = "%s %s" % (mode, corner)
            name = "%s_%s_%s.lib" % (args.cell, mode, corner)
            try:
                reference = Model(Path(args.reference_dir) / name)
                new = Model(Path(args.dir) / name)
                found, notes, pins, largest = compare(label, reference, new)
                if listed is not None:
                    listed_failures, listed_notes = compare_expected(label, reference, new, listed, args.tolerance)
                    found += listed_failures
                    notes += listed_notes
                for pin in args.pin:
                    pin_lines[pin] += pin_report(label, reference, new, pin, args.loads)
                if args.arc_changes:
                    moves.append((label, arc_moves(reference, new)))
            except CannotRun as error:
                lines.append("%-14s cannot run: %s" % (label, error))
                unread += 1
                continue
            time_unit = re.sub(r"^1(?=[a-z]+$)", "", new.conditions["time_unit"] or "?")
            lines.append(summary_line(label, reference, new, found, largest))
            lines.extend(found + notes)
            failures += len(found)
            details.append((label, new.capacitance_unit, pins))
    for pin in args.pin:
        lines += ["", "pin %s, reference -> new: delays in %s at the smallest clock transition, for each external load"
                  % (pin, time_unit)]
        lines += pin_lines[pin]
    move_lines = []
    if args.arc_changes:
        lines += ["", "arc moves, new - reference, in %s at zero transition and no external load, "
                  "the table that moved most" % time_unit]
        for label, found in moves:
            moved = [move for move in found if abs(move[5]) > args.resolution]
            smaller = len([move for move in moved if move[5] < 0])
            lines.append("%-14s %d of %d arcs moved by more than %g, %d smaller, %d larger" % (
                label, len(moved), len(found), args.resolution, smaller, len(moved) - smaller))
            lines += [move_line(label, move, time_unit) for move in moved[:args.shown]]
            move_lines += [move_line(label, move, time_unit) for move in found] + [""]

    if unread:
        verdict = "compare_liberty: cannot run, %d models unread" % unread
    elif failures:
        verdict = "compare_liberty: FAIL, %d differences" % failures
    else:
        verdict = "compare_liberty: PASS"
    print("\n".join(lines + [verdict]))

    if args.report:
        report = lines + [""] + move_lines
        for label, unit, pins in details:
            report.append("%-14s %-24s %-7s %5s %5s  %s" % (label, "pin", "dir", "arcs", "ref", "capacitance change"))
            for name, direction, old_arcs, arcs, change in pins:
                shown = "%s %+.6g %s" % (change[0], change[3], unit) if change else "-"
                report.append("%-14s %-24s %-7s %5d %5d  %s" % ("", name, direction, arcs, old_arcs, shown))
            report.append("")
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report + [verdict]) + "\n")
    return 2 if unread else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
