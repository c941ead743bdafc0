#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py: timing model arcs against a reference release
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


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
    def __init__(self, kind, direction, clock, width, capacitance, arcs, others):
        self.kind = kind
        self.direction = direction
        self.clock = clock
        self.width = width
        self.capacitance = capacitance
        self.arcs = arcs
        self.others = others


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
            self.pins[name] = Pin(kind, direction, clock == "true", width, capacitance, arcs, others)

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


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of timing models with a reference release's.")
    parser.add_argument("--reference-dir", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell", default="bayard_bf")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = ["reference  %s" % args.reference_dir, "new        %s" % args.dir, ""]
    details = []
    failures = 0
    unread = 0
    for mode in args.modes:
        for corner in args.corners:
            label = "%s %s" % (mode, corner)
            name = "%s_%s_%s.lib" % (args.cell, mode, corner)
            try:
                reference = Model(Path(args.reference_dir) / name)
                new = Model(Path(args.dir) / name)
            except CannotRun as error:
                lines.append("%-14s cannot run: %s" % (label, error))
                unread += 1
                continue
            found, notes, pins, largest = compare(label, reference, new)
            lines.append(summary_line(label, reference, new, found, largest))
            lines.extend(found + notes)
            failures += len(found)
            details.append((label, new.capacitance_unit, pins))

    if unread:
        verdict = "compare_liberty: cannot run, %d models unread" % unread
    elif failures:
        verdict = "compare_liberty: FAIL, %d differences" % failures
    else:
        verdict = "compare_liberty: PASS"
    print("\n".join(lines + [verdict]))

    if args.report:
        report = lines + [""]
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
