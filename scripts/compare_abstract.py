#!/usr/bin/env python3
# ==============================================================================
# compare_abstract.py: abstract and port budgets against a reference
# ==============================================================================

import argparse
import math
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from release_differences import ListError, entry_text, match, read_expected


class CannotRun(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun("cannot read %s" % path)
    return path.read_text()


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return None
    if not value.is_finite():
        return None
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# Coordinates are held in tenths of a nanometre, whatever the file's units.
SCALE = 10000


def micron(value, scale=SCALE):
    return format((Decimal(value) / scale).normalize(), "f")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY")
SUPPLY_USES = ("POWER", "GROUND")


class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for line_number, line in enumerate(read_text(path).splitlines(), 1):
            line = line.split("#", 1)[0]
            self.tokens.extend((word, line_number) for word in re.findall(r'"[^"]*"|[^\s;]+|;', line))
        self.at = 0
        self.units = None
        self.macro = None
        self.read()

    def fail(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CannotRun("%s line %d: %s" % (self.path, line, message))

    def next(self):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        self.at += 1
        return self.tokens[self.at - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def end(self, name):
        if self.next() != name:
            self.at -= 1
            self.fail("END %s expected" % name)

    def dbu(self, word):
        value = number(word)
        if value is None:
            self.fail("not a number: %s" % word)
        return int((Decimal(value) * SCALE).to_integral_value())

    def read(self):
        while self.at < len(self.tokens):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                while (word := self.next()) != "END":
                    self.at -= 1
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                        self.units = int(words[2])
                    else:
                        self.fail("unparsed unit %s" % " ".join(words))
                self.end("UNITS")
            elif word == "MACRO":
                if self.macro is not None:
                    self.fail("more than one MACRO")
                if not self.units:
                    self.fail("MACRO before DATABASE MICRONS")
                self.read_macro(self.next())
            elif word == "END":
                self.end("LIBRARY")
                if self.at != len(self.tokens):
                    self.fail("text after END LIBRARY")
                if self.macro is None:
                    self.fail("no MACRO")
                return
            else:
                self.at -= 1
                self.fail("unparsed statement %s" % word)
        self.fail("no END LIBRARY")

    def read_macro(self, name):
        macro = {"name": name, "statements": {}, "pins": {}, "obstructions": set()}
        while (word := self.next()) != "END":
            if word in MACRO_STATEMENTS:
                words = self.statement()
                if word in ("SIZE", "ORIGIN"):
                    words = [self.dbu(value) for value in words if value != "BY"]
                elif word == "FOREIGN":
                    words = words[:1] + [self.dbu(value) for value in words[1:3]] + words[3:]
                macro["statements"].setdefault(word, []).append(tuple(words))
            elif word == "PIN":
                pin_name = self.next()
                if pin_name in macro["pins"]:
                    self.fail("pin %s twice" % pin_name)
                macro["pins"][pin_name] = self.read_pin(pin_name)
            elif word == "OBS":
                macro["obstructions"] |= self.read_shapes()
            else:
                self.at -= 1
                self.fail("unparsed macro statement %s" % word)
        self.end(name)
        if "SIZE" not in macro["statements"] or len(macro["statements"]["SIZE"][0]) != 2:
            self.fail("macro %s has no SIZE" % name)
        self.macro = macro

    def read_pin(self, name):
        pin = {"statements": {}, "antenna": [], "shapes": set(), "ports": 0}
        while (word := self.next()) != "END":
            if word in PIN_STATEMENTS:
                pin["statements"][word] = " ".join(self.statement())
            elif word.startswith("ANTENNA"):
                words = self.statement()
                pin["antenna"].append(" ".join([word] + [number(value) or value for value in words]))
            elif word == "PORT":
                pin["shapes"] |= self.read_shapes()
                pin["ports"] += 1
            else:
                self.at -= 1
                self.fail("unparsed pin statement %s" % word)
        self.end(name)
        pin["statements"].setdefault("USE", "SIGNAL")
        if "DIRECTION" not in pin["statements"]:
            self.fail("pin %s has no DIRECTION" % name)
        return pin

    def read_shapes(self):
        shapes = set()
        layer = None
        while (word := self.next()) != "END":
            words = self.statement()
            if word == "LAYER":
                layer = " ".join(words)
            elif word == "CLASS":
                shapes.add(("CLASS", " ".join(words)))
            elif word in ("RECT", "POLYGON"):
                if words and words[0] == "MASK":
                    layer_key = "%s MASK %s" % (layer, words[1])
                    words = words[2:]
                else:
                    layer_key = layer
                points = [self.dbu(value) for value in words]
                if layer is None or len(points) % 2 or (word == "RECT" and len(points) != 4) or len(points) < 4:
                    self.fail("unparsed %s" % word)
                if word == "RECT":
                    x1, y1, x2, y2 = points
                    points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                shapes.add((layer_key, word, tuple(points)))
            elif word == "VIA":
                shapes.add(("VIA", " ".join(words)))
            else:
                self.fail("unparsed shape statement %s" % word)
        return shapes


def shape_layers(shapes):
    return sorted({shape[0] for shape in shapes if len(shape) == 3})


def rectangles(shapes):
    return sorted(shape for shape in shapes if len(shape) == 3 and shape[1] == "RECT")


def edge_and_position(shapes, size):
    boxes = rectangles(shapes)
    if not boxes:
        return "-"
    width, height = size
    x1 = min(box[2][0] for box in boxes)
    y1 = min(box[2][1] for box in boxes)
    x2 = max(box[2][2] for box in boxes)
    y2 = max(box[2][3] for box in boxes)
    for edge, touches, along in (("west", x1 == 0, "y"), ("east", x2 == width, "y"),
                                 ("south", y1 == 0, "x"), ("north", y2 == height, "x")):
        if touches:
            centre = y1 + y2 if along == "y" else x1 + x2
            return "%s %s %s" % (edge, along, micron(centre, SCALE * 2))
    return "inside (%s, %s)" % (micron(x1), micron(y1))


def shape_text(shapes):
    words = ["%s (%s)" % (shape[0], " ".join(micron(value) for value in shape[2])) if len(shape) == 3
             else " ".join(shape) for shape in shapes[:3]]
    return ", ".join(words + (["%d more" % (len(shapes) - 3)] if len(shapes) > 3 else [])) or "none"


def describe_change(old, new, old_size, new_size):
    if old["shapes"] == new["shapes"]:
        return "%d ports -> %d" % (old["ports"], new["ports"])
    places = "%s -> %s" % (edge_and_position(old["shapes"], old_size), edge_and_position(new["shapes"], new_size))
    if shape_layers(old["shapes"]) != shape_layers(new["shapes"]):
        return "on another layer, %s -> %s, %s" % (" ".join(shape_layers(old["shapes"])),
                                                   " ".join(shape_layers(new["shapes"])), places)
    gone = sorted(old["shapes"] - new["shapes"])
    came = sorted(new["shapes"] - old["shapes"])
    if len(gone) == 1 and len(came) == 1 and gone[0][1] == came[0][1] == "RECT":
        before, after = gone[0][2], came[0][2]
        if (before[2] - before[0], before[3] - before[1]) == (after[2] - after[0], after[3] - after[1]):
            return "moved by (%s, %s) um, %s" % (micron(after[0] - before[0]), micron(after[1] - before[1]), places)
    return "reshaped, %s -> %s" % (shape_text(gone), shape_text(came))


def compare_lef(reference, new, result):
    old_macro, new_macro = reference.macro, new.macro
    if reference.units != new.units:
        result.info("abstract", "database units %d -> %d" % (reference.units, new.units))

    # Outline and macro statements
    old_size = old_macro["statements"]["SIZE"][0]
    new_size = new_macro["statements"]["SIZE"][0]
    size_text = [" x ".join(micron(value) for value in size) for size in (old_size, new_size)]
    result.row("die size (um)", size_text[0], size_text[1], old_size == new_size)
    if old_size != new_size:
        result.fail("size", "%s -> %s um" % tuple(size_text))
    if old_macro["name"] != new_macro["name"]:
        result.fail("macro", "name %s -> %s" % (old_macro["name"], new_macro["name"]))
    for keyword in sorted((set(old_macro["statements"]) | set(new_macro["statements"])) - {"SIZE"}):
        old_value = old_macro["statements"].get(keyword)
        new_value = new_macro["statements"].get(keyword)
        if old_value != new_value:
            result.fail("macro", "%s %s -> %s" % (keyword, old_value, new_value))

    # Signal pins, then supply pins
    for use_group, label in ((False, "signal pins"), (True, "supply pins")):
        old_pins = {name: pin for name, pin in old_macro["pins"].items()
                    if (pin["statements"]["USE"] in SUPPLY_USES) == use_group}
        new_pins = {name: pin for name, pin in new_macro["pins"].items()
                    if (pin["statements"]["USE"] in SUPPLY_USES) == use_group}
        failures = 0
        for name in sorted(set(old_pins) - set(new_pins)):
            result.fail("pin %s" % name, "removed (was %s)" % edge_and_position(
                old_pins[name]["shapes"], old_size))
            failures += 1
        for name in sorted(set(new_pins) - set(old_pins)):
            result.fail("pin %s" % name, "added at %s" % edge_and_position(
                new_pins[name]["shapes"], new_size))
            failures += 1
        for name in sorted(set(old_pins) & set(new_pins)):
            old, new = old_pins[name], new_pins[name]
            failed = False
            for keyword in sorted(set(old["statements"]) | set(new["statements"])):
                if old["statements"].get(keyword) != new["statements"].get(keyword):
                    result.fail("pin %s" % name, "%s %s -> %s" % (
                        keyword, old["statements"].get(keyword), new["statements"].get(keyword)))
                    failed = True
            if old["shapes"] != new["shapes"] or old["ports"] != new["ports"]:
                result.fail("pin %s" % name, describe_change(old, new, old_size, new_size))
                failed = True
            # Antenna areas follow the routing inside the block, so a change is
            # listed but does not fail the comparison.
            if old["antenna"] != new["antenna"]:
                gone = [line for line in old["antenna"] if line not in new["antenna"]]
                came = [line for line in new["antenna"] if line not in old["antenna"]]
                result.info("antenna %s" % name, "%s -> %s" % ("; ".join(gone) or "-", "; ".join(came) or "-"))
            failures += failed
        shapes = [sum(len(pin["shapes"]) for pin in pins.values()) for pins in (old_pins, new_pins)]
        result.row(label, "%d, %d shapes" % (len(old_pins), shapes[0]), "%d, %d shapes" % (len(new_pins), shapes[1]),
                   not failures, "%d differ" % failures)

    # Obstructions
    old_obs, new_obs = old_macro["obstructions"], new_macro["obstructions"]
    for layer in sorted(set(shape_layers(old_obs)) | set(shape_layers(new_obs))):
        gone = sorted(shape for shape in old_obs - new_obs if shape[0] == layer)
        came = sorted(shape for shape in new_obs - old_obs if shape[0] == layer)
        if gone or came:
            result.fail("obstruction %s" % layer, "%s -> %s" % (shape_text(gone), shape_text(came)))
    other = (old_obs ^ new_obs) - {shape for shape in old_obs | new_obs if len(shape) == 3}
    for shape in sorted(other):
        result.fail("obstruction", "%s only in %s" % (" ".join(shape), "reference" if shape in old_obs else "new"))
    result.row("obstruction layers", " ".join(shape_layers(old_obs)), " ".join(shape_layers(new_obs)),
               old_obs == new_obs, "shapes differ")

    antenna = [len([1 for pin in macro["pins"].values() if pin["antenna"]]) for macro in (old_macro, new_macro)]
    changed = len([1 for line in result.infos if line[0].startswith("antenna ")])
    result.row("pins with antenna values", antenna[0], antenna[1], True, "", "info, %d differ" % changed)


# ------------------------------------------------------------------------------
# LEF on a new outline
# ------------------------------------------------------------------------------

SUPPLY_LAYER = "TopMetal1"
SOC_LAYER = "TopMetal2"

# Routing track pitch along each side, in database steps: 0.48 um across for
# the north and south pins, 0.42 um up for the west and east ones.
TRACK = {"x": 4800, "y": 4200}


def bounds(shapes):
    points = [shape[2] for shape in shapes if len(shape) == 3]
    if not points:
        return None
    return (min(min(point[0::2]) for point in points), min(min(point[1::2]) for point in points),
            max(max(point[0::2]) for point in points), max(max(point[1::2]) for point in points))


# A pin's side and twice its centre along that side, in database steps.
def pin_place(shapes, size):
    box = bounds(shapes)
    if box is None:
        return "none", None
    x1, y1, x2, y2 = box
    width, height = size
    for edge, touches, centre in (("west", x1 == 0, y1 + y2), ("east", x2 == width, y1 + y2),
                                  ("south", y1 == 0, x1 + x2), ("north", y2 == height, x1 + x2)):
        if touches:
            return edge, centre
    return "inside", None


# The pin's shapes taken to its own lower left corner, so that a pin moved
# along its side compares equal and a resized or reshaped one does not.
def pin_form(shapes):
    box = bounds(shapes)
    form = []
    for shape in shapes:
        if len(shape) == 3:
            offset = [box[0] if index % 2 == 0 else box[1] for index in range(len(shape[2]))]
            form.append((shape[0], shape[1], tuple(value - base for value, base in zip(shape[2], offset))))
        elif shape[0] == "VIA":
            form.append(("VIA", shape[1].split()[-1]))
        else:
            form.append(shape)
    return sorted(form)


def base_layer(layer_key):
    return layer_key.split()[0]


def strap_kinds(shapes):
    kinds = set()
    for shape in shapes:
        if len(shape) == 3 and shape[1] == "RECT":
            x1, y1, x2, y2 = shape[2]
            kinds.add((shape[0], "vertical" if y2 - y1 > x2 - x1 else "horizontal", min(x2 - x1, y2 - y1)))
        else:
            kinds.add(shape[:2])
    return kinds


def strap_text(shapes):
    boxes = rectangles(shapes)
    if not boxes:
        return "%d shapes, no RECT" % len(shapes)
    widths = sorted({min(box[2][2] - box[2][0], box[2][3] - box[2][1]) for box in boxes})
    lengths = sorted({max(box[2][2] - box[2][0], box[2][3] - box[2][1]) for box in boxes})
    length_text = micron(lengths[0]) if len(lengths) == 1 else "%s to %s" % (micron(lengths[0]), micron(lengths[-1]))
    return "%d straps %s x %s" % (len(boxes), "/".join(micron(width) for width in widths), length_text)


def signed(value, scale=SCALE):
    text = micron(value, scale)
    return text if text.startswith("-") or text == "0" else "+" + text


def span_text(values, scale=SCALE):
    low, high = min(values), max(values)
    return signed(low, scale) if low == high else "%s to %s" % (signed(low, scale), signed(high, scale))


def compare_lef_outline(reference, new, result):
    old_macro, new_macro = reference.macro, new.macro
    if reference.units != new.units:
        result.info("abstract", "database units %d -> %d" % (reference.units, new.units))

    # Outline and macro statements
    old_size = old_macro["statements"]["SIZE"][0]
    new_size = new_macro["statements"]["SIZE"][0]
    size_text = [" x ".join(micron(value) for value in size) for size in (old_size, new_size)]
    result.row("die size (um)", size_text[0], size_text[1], True, "", "new outline, width %s, height %s" % (
        signed(new_size[0] - old_size[0]), signed(new_size[1] - old_size[1])))
    if old_macro["name"] != new_macro["name"]:
        result.fail("macro", "name %s -> %s" % (old_macro["name"], new_macro["name"]))
    for keyword in sorted((set(old_macro["statements"]) | set(new_macro["statements"])) - {"SIZE"}):
        old_value = old_macro["statements"].get(keyword)
        new_value = new_macro["statements"].get(keyword)
        if old_value != new_value:
            result.fail("macro", "%s %s -> %s" % (keyword, old_value, new_value))

    # Ports, directions and uses
    old_pins, new_pins = old_macro["pins"], new_macro["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        result.fail("pin %s" % name, "removed (was on %s)" % pin_place(old_pins[name]["shapes"], old_size)[0])
    for name in sorted(set(new_pins) - set(old_pins)):
        result.fail("pin %s" % name, "added on %s" % pin_place(new_pins[name]["shapes"], new_size)[0])
    common = sorted(set(old_pins) & set(new_pins))
    failed = set()
    for name in common:
        old, new = old_pins[name], new_pins[name]
        for keyword in sorted(set(old["statements"]) | set(new["statements"])):
            if old["statements"].get(keyword) != new["statements"].get(keyword):
                result.fail("pin %s" % name, "%s %s -> %s" % (
                    keyword, old["statements"].get(keyword), new["statements"].get(keyword)))
                failed.add(name)
        if old["ports"] != new["ports"]:
            result.fail("pin %s" % name, "%d ports -> %d" % (old["ports"], new["ports"]))
            failed.add(name)
        if shape_layers(old["shapes"]) != shape_layers(new["shapes"]):
            result.fail("pin %s" % name, "on another layer, %s -> %s" % (
                " ".join(shape_layers(old["shapes"])) or "none", " ".join(shape_layers(new["shapes"])) or "none"))
            failed.add(name)
        # Antenna areas follow the routing inside the block, so a change is
        # listed but does not fail the comparison.
        if old["antenna"] != new["antenna"]:
            gone = [line for line in old["antenna"] if line not in new["antenna"]]
            came = [line for line in new["antenna"] if line not in old["antenna"]]
            result.info("antenna %s" % name, "%s -> %s" % ("; ".join(gone) or "-", "; ".join(came) or "-"))
    signal = [name for name in common if old_pins[name]["statements"]["USE"] not in SUPPLY_USES]
    supply = [name for name in common if old_pins[name]["statements"]["USE"] in SUPPLY_USES]

    # Signal pins: same form, same side
    places = {}
    for name in signal:
        old, new = old_pins[name], new_pins[name]
        if shape_layers(old["shapes"]) == shape_layers(new["shapes"]) and \
                pin_form(old["shapes"]) != pin_form(new["shapes"]):
            result.fail("pin %s" % name, "resized, %s -> %s" % (
                shape_text(pin_form(old["shapes"])), shape_text(pin_form(new["shapes"]))))
            failed.add(name)
        old_place = pin_place(old["shapes"], old_size)
        new_place = pin_place(new["shapes"], new_size)
        if old_place[0] != new_place[0]:
            result.fail("pin %s" % name, "side %s -> %s" % (old_place[0], new_place[0]))
            failed.add(name)
        elif old_place[1] is not None:
            places.setdefault(old_place[0], []).append((name, old_place[1], new_place[1]))
    count = [len([1 for pin in pins.values() if pin["statements"]["USE"] not in SUPPLY_USES])
             for pins in (old_pins, new_pins)]
    result.row("signal pins", count[0], count[1], not failed - set(supply), "%d differ" % len(failed - set(supply)))

    # Order along each side, and one common shift of the whole side. The
    # gaps between neighbours, within a group and between groups, stay those
    # of the reference to one routing track.
    for edge in ("north", "east", "south", "west"):
        if edge not in places:
            continue
        pins = sorted(places[edge], key=lambda pin: (pin[1], pin[0]))
        along = "x" if edge in ("north", "south") else "y"
        track = TRACK[along] * 2
        old_order = [name for name, _, _ in pins]
        new_order = [name for name, _, _ in sorted(pins, key=lambda pin: (pin[2], pin[0]))]
        moves = [new_centre - old_centre for _, old_centre, new_centre in pins]
        edge_move = {"north": new_size[1] - old_size[1], "east": new_size[0] - old_size[0]}.get(edge, 0)
        old_span = "%d at %s %s to %s" % (len(pins), along, micron(pins[0][1], SCALE * 2),
                                          micron(pins[-1][1], SCALE * 2))
        new_span = "%d at %s %s to %s" % (len(pins), along, micron(min(pin[2] for pin in pins), SCALE * 2),
                                          micron(max(pin[2] for pin in pins), SCALE * 2))
        moved = "moved %s um along, edge %s um" % (span_text(moves, SCALE * 2), signed(edge_move))
        common = max(moves) - min(moves) <= track
        result.row("pins %s" % edge, old_span, new_span, old_order == new_order and common,
                   ("order, " if old_order != new_order else "") + ("" if common else "spacing, ") + moved,
                   "same order and gaps, " + moved)
        if old_order != new_order:
            places_differ = [index for index in range(len(pins)) if old_order[index] != new_order[index]]
            first = places_differ[0]
            result.fail("pins %s" % edge, "order differs at %d places, first at place %d: %s in the reference, %s "
                        "in the new abstract" % (len(places_differ), first + 1, old_order[first], new_order[first]))
        if common:
            continue
        result.fail("pins %s" % edge, "not one common shift, moved %s um along, one track is %s um" % (
            span_text(moves, SCALE * 2), micron(track, SCALE * 2)))
        for index in range(1, len(pins)):
            (first, old_first, new_first), (second, old_second, new_second) = pins[index - 1], pins[index]
            if abs((new_second - new_first) - (old_second - old_first)) > track:
                result.fail("pins %s" % edge, "gap %s to %s %s -> %s um" % (
                    first, second, micron(old_second - old_first, SCALE * 2),
                    micron(new_second - new_first, SCALE * 2)))
        # Runs of neighbours that left the side's median shift
        shift = sorted(moves)[(len(moves) - 1) // 2]
        runs = []
        for index, ((name, _, _), move) in enumerate(zip(pins, moves)):
            if abs(move - shift) <= track:
                continue
            if runs and runs[-1][-1][0] == index - 1 and abs(runs[-1][-1][2] - move) <= track:
                runs[-1].append((index, name, move))
            else:
                runs.append([(index, name, move)])
        for run in runs:
            names = run[0][1] if len(run) == 1 else "%s to %s (%d pins)" % (run[0][1], run[-1][1], len(run))
            result.fail("pins %s" % edge, "%s moved %s um along, the side %s um" % (
                names, span_text([move for _, _, move in run], SCALE * 2), signed(shift, SCALE * 2)))

    # Supply pins: TopMetal1 straps of the same widths
    for name in supply:
        old, new = old_pins[name], new_pins[name]
        layers = sorted({base_layer(shape[0]) for shape in new["shapes"] if len(shape) == 3})
        if layers != [SUPPLY_LAYER]:
            result.fail("supply pin %s" % name, "on %s, %s only allowed" % (" ".join(layers) or "none", SUPPLY_LAYER))
            failed.add(name)
        elif strap_kinds(old["shapes"]) != strap_kinds(new["shapes"]):
            result.fail("supply pin %s" % name, "straps %s -> %s" % (
                strap_text(old["shapes"]), strap_text(new["shapes"])))
            failed.add(name)
        result.row("supply %s" % name, strap_text(old["shapes"]), strap_text(new["shapes"]), name not in failed,
                   "differ", "same layer and widths")
    count = [len([1 for pin in pins.values() if pin["statements"]["USE"] in SUPPLY_USES])
             for pins in (old_pins, new_pins)]
    supply_failed = len(failed & set(supply))
    result.row("supply pins", count[0], count[1], not supply_failed, "%d differ" % supply_failed)

    # Obstructions follow the outline but keep their layers
    old_obs, new_obs = old_macro["obstructions"], new_macro["obstructions"]
    result.row("obstruction layers", " ".join(shape_layers(old_obs)), " ".join(shape_layers(new_obs)),
               shape_layers(old_obs) == shape_layers(new_obs), "layers differ", "same layers")
    if shape_layers(old_obs) != shape_layers(new_obs):
        result.fail("obstruction", "layers %s -> %s" % (" ".join(shape_layers(old_obs)) or "none",
                                                        " ".join(shape_layers(new_obs)) or "none"))
    other = [{shape for shape in obs if len(shape) != 3} for obs in (old_obs, new_obs)]
    for shape in sorted(other[0] ^ other[1]):
        result.fail("obstruction", "%s only in %s" % (" ".join(shape), "reference" if shape in other[0] else "new"))

    # TopMetal2 belongs to the SoC, and every shape lies inside the outline
    owners = [("pin %s" % name, pin["shapes"]) for name, pin in sorted(new_pins.items())] + \
        [("obstruction", new_obs)]
    soc_count = outside_count = 0
    for label, shapes in owners:
        shapes = sorted(shape for shape in shapes if len(shape) == 3)
        soc = [shape for shape in shapes if base_layer(shape[0]) == SOC_LAYER]
        outside = [shape for shape in shapes if min(shape[2][0::2]) < 0 or min(shape[2][1::2]) < 0 or
                   max(shape[2][0::2]) > new_size[0] or max(shape[2][1::2]) > new_size[1]]
        if soc:
            result.fail(SOC_LAYER, "%s, %s" % (label, shape_text(soc)))
        if outside:
            result.fail("outline", "%s outside, %s" % (label, shape_text(outside)))
        soc_count += len(soc)
        outside_count += len(outside)
    old_soc = len([1 for shapes in [pin["shapes"] for pin in old_pins.values()] + [old_obs] for shape in shapes
                   if len(shape) == 3 and base_layer(shape[0]) == SOC_LAYER])
    result.row("%s shapes" % SOC_LAYER, old_soc, soc_count, not soc_count, "present", "none")
    result.row("shapes outside the outline", "-", outside_count, not outside_count, "present", "none")

    antenna = [len([1 for pin in macro["pins"].values() if pin["antenna"]]) for macro in (old_macro, new_macro)]
    changed = len([1 for line in result.infos if line[0].startswith("antenna ")])
    result.row("pins with antenna values", antenna[0], antenna[1], True, "", "info, %d differ" % changed)


# ------------------------------------------------------------------------------
# Antenna figures against a list of expected differences
# ------------------------------------------------------------------------------

# Figures of one pin by statement and layer. Statements after ANTENNAMODEL
# belong to that oxide, and the first oxide is named by its statement alone.
def antenna_figures(name, pin):
    figures = {}
    oxide = "OXIDE1"
    for line in pin["antenna"]:
        words = line.split()
        if words[0] == "ANTENNAMODEL":
            if len(words) != 2:
                raise CannotRun("pin %s: unparsed %s" % (name, line))
            oxide = words[1]
            continue
        layer = "-"
        if "LAYER" in words:
            at = words.index("LAYER")
            if at != len(words) - 2:
                raise CannotRun("pin %s: unparsed %s" % (name, line))
            layer = words[at + 1]
            words = words[:at]
        if len(words) < 2:
            raise CannotRun("pin %s: %s without a value" % (name, line))
        figure = words[0] if oxide == "OXIDE1" else "%s/%s" % (words[0], oxide)
        figures.setdefault((figure, layer), []).append(" ".join(words[1:]))
    return {key: ", ".join(values) for key, values in figures.items()}


def compare_expected(reference, new, listed, result):
    old_pins, new_pins = reference.macro["pins"], new.macro["pins"]
    found = {}
    for name in sorted(set(old_pins) & set(new_pins)):
        old = antenna_figures(name, old_pins[name])
        figures = antenna_figures(name, new_pins[name])
        for figure, layer in sorted(set(old) | set(figures)):
            before, after = old.get((figure, layer)), figures.get((figure, layer))
            if before == after:
                continue
            change = "added" if before is None else "removed" if after is None else "changed"
            found[("lef", name, figure, layer, change)] = "%s -> %s" % (before or "-", after or "-")
    expected, unexpected, missing = match(listed, "lef", found)
    for key in expected:
        result.info("expected %s" % entry_text(key), found[key])
    for key in unexpected:
        figure = " ".join(word for word in key[2:] if word != "-")
        result.fail("antenna %s" % key[1], "%s, %s, not listed" % (figure, found[key]))
    for key in missing:
        result.fail("expected difference missing", entry_text(key))
    listed_count = len([entry for entry in listed if entry[0] == "lef"])
    result.row("expected differences", "%d listed" % listed_count, "%d found" % len(found),
               not unexpected and not missing, "%d not listed, %d missing" % (len(unexpected), len(missing)),
               "exactly as listed")


# ------------------------------------------------------------------------------
# Tcl words of the SDC
# ------------------------------------------------------------------------------

class Opaque:
    def __init__(self, text):
        self.text = text

    def __str__(self):
        return self.text


class Objects:
    def __init__(self, kind, names, text):
        self.kind = kind
        self.names = tuple(sorted(set(names)))
        self.text = text

    def __str__(self):
        return self.text


class TclSource:
    def __init__(self, text, path, first_line=1):
        self.text = text
        self.path = path
        self.first_line = first_line
        self.at = 0

    def fail(self, message):
        raise CannotRun("%s line %d: %s" % (self.path, self.line(), message))

    def line(self):
        return self.first_line + self.text.count("\n", 0, self.at)

    def peek(self, offset=0):
        position = self.at + offset
        return self.text[position] if position < len(self.text) else ""

    def skip_blank(self):
        while True:
            if self.peek() in (" ", "\t", "\r"):
                self.at += 1
            elif self.peek() == "\\" and self.peek(1) == "\n":
                self.at += 2
            else:
                return

    def closing(self, opening, closing, start):
        depth = 0
        position = start
        while position < len(self.text):
            char = self.text[position]
            if char == "\\":
                position += 2
                continue
            if char == opening:
                depth += 1
            elif char == closing:
                depth -= 1
                if depth == 0:
                    return position
            position += 1
        self.at = start
        self.fail("no closing %s" % closing)

    def commands(self):
        found = []
        while self.at < len(self.text):
            self.skip_blank()
            char = self.peek()
            if char in ("\n", ";"):
                self.at += 1
            elif char == "#":
                while self.at < len(self.text) and self.peek() != "\n":
                    self.at += 2 if self.peek() == "\\" else 1
            elif char:
                line = self.line()
                found.append((line, self.words()))
        return found

    def words(self):
        words = []
        while True:
            self.skip_blank()
            char = self.peek()
            if char in ("\n", ";", ""):
                return words
            expand = self.text.startswith("{*}", self.at) and self.peek(3) not in (" ", "\t", "\n", ";", "")
            if expand:
                self.at += 3
                char = self.peek()
            start = self.at
            if char == "{":
                end = self.closing("{", "}", self.at)
                word = ("brace", self.text[start + 1:end], self.first_line + self.text.count("\n", 0, start))
                self.at = end + 1
            elif char == '"':
                position = self.at + 1
                while position < len(self.text) and self.text[position] != '"':
                    if self.text[position] == "\\":
                        position += 1
                    elif self.text[position] == "[":
                        position = self.closing("[", "]", position)
                    position += 1
                if position >= len(self.text):
                    self.fail("no closing quote")
                word = ("quote", self.text[start + 1:position], 0)
                self.at = position + 1
            else:
                position = self.at
                while position < len(self.text) and self.text[position] not in (" ", "\t", "\r", "\n", ";"):
                    if self.text[position] == "\\":
                        position += 1
                    elif self.text[position] == "[":
                        position = self.closing("[", "]", position)
                    position += 1
                word = ("bare", self.text[start:position], 0)
                self.at = position
            if self.peek() not in (" ", "\t", "\r", "\n", ";", "", "\\"):
                self.fail("text after a closing brace or quote")
            words.append((expand,) + word)


def tcl_list(text, path):
    return [content for _, command in TclSource(text.replace("\n", " "), path).commands()
            for _, _, content, _ in command]


def pattern_match(pattern, names, regexp=False, nocase=False):
    flags = re.IGNORECASE if nocase else 0
    if regexp:
        expression = re.compile(pattern, flags)
    else:
        expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                        for char in pattern), flags)
    return [name for name in names if expression.fullmatch(name)]


# ------------------------------------------------------------------------------
# Tcl expressions of the SDC
# ------------------------------------------------------------------------------

# A value that the file alone cannot give, such as a variable that the flow
# sets before it reads the constraints.
class Undecided(Exception):
    pass


EXPRESSION_TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<number>(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)
    | (?P<variable>\$(?:\{[^}]*\}|(?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*(?:\([A-Za-z0-9_]+\))?))
    | (?P<command>\[)
    | (?P<function>[a-z]+(?=\s*\())
    | (?P<operator>\|\||&&|==|!=|<=|>=|[-+*/%<>!(),])
    """, re.X)

FUNCTIONS = {
    "abs":    abs,
    "ceil":   lambda value: float(math.ceil(value)),
    "double": float,
    "floor":  lambda value: float(math.floor(value)),
    "int":    lambda value: int(value),
    "max":    max,
    "min":    min,
    "round":  lambda value: int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5)),
}

LEVELS = (("||",), ("&&",), ("==", "!="), ("<", ">", "<=", ">="), ("+", "-"), ("*", "/", "%"))


def tcl_number(text):
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        raise Undecided("%s is not a number" % text)


def tcl_text(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, float):
        text = repr(value)
        return text if "." in text or "e" in text or "n" in text else text + ".0"
    return str(value)


# The operands are read lazily, so that the right side of && and || is
# never read when the left side decides.
class Expression:
    def __init__(self, reader, line, text):
        self.reader = reader
        self.line = line
        self.text = text
        self.tokens = []
        at = 0
        while at < len(text):
            match = EXPRESSION_TOKEN.match(text, at)
            if not match:
                reader.fail(line, "unparsed expression %s" % text)
            if match.lastgroup == "command":
                end = TclSource(text, reader.path, line).closing("[", "]", at)
                self.tokens.append(("command", text[at + 1:end]))
                at = end + 1
                continue
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group()))
            at = match.end()
        self.at = 0
        tree = self.parse(0)
        if self.at != len(self.tokens):
            reader.fail(line, "unparsed expression %s" % text)
        self.tree = tree

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else (None, None)

    def expect(self, text):
        if self.peek()[1] != text:
            self.reader.fail(self.line, "unparsed expression %s" % self.text)
        self.at += 1

    def parse(self, level):
        if level == len(LEVELS):
            return self.unary()
        tree = self.parse(level + 1)
        while self.peek()[0] == "operator" and self.peek()[1] in LEVELS[level]:
            operator = self.peek()[1]
            self.at += 1
            tree = ("binary", operator, tree, self.parse(level + 1))
        return tree

    def unary(self):
        kind, text = self.peek()
        self.at += 1
        if kind == "operator" and text in ("-", "+", "!"):
            return ("unary", text, self.unary())
        if kind == "operator" and text == "(":
            tree = self.parse(0)
            self.expect(")")
            return tree
        if kind == "function":
            if text not in FUNCTIONS:
                self.reader.fail(self.line, "function %s in %s is not read" % (text, self.text))
            self.expect("(")
            operands = [self.parse(0)]
            while self.peek()[1] == ",":
                self.at += 1
                operands.append(self.parse(0))
            self.expect(")")
            return ("function", text, operands)
        if kind in ("number", "variable", "command"):
            return (kind, text)
        self.reader.fail(self.line, "unparsed expression %s" % self.text)

    def value(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "number":
            return tcl_number(tree[1])
        if kind == "variable":
            return tcl_number(self.reader.variable(self.line, tree[1][1:]))
        if kind == "command":
            result = self.reader.evaluate(self.line, tree[1], decide=True)
            if not isinstance(result, str):
                raise Undecided("[%s] is not a value" % tree[1])
            return tcl_number(result)
        if kind == "function":
            return FUNCTIONS[tree[1]](*[self.value(operand) for operand in tree[2]])
        if kind == "unary":
            operand = self.value(tree[2])
            return int(not operand) if tree[1] == "!" else -operand if tree[1] == "-" else operand
        operator, left = tree[1], self.value(tree[2])
        if operator == "&&":
            return int(bool(left) and bool(self.value(tree[3])))
        if operator == "||":
            return int(bool(left) or bool(self.value(tree[3])))
        right = self.value(tree[3])
        if operator in ("/", "%") and right == 0:
            self.reader.fail(self.line, "division by zero in %s" % self.text)
        if operator == "/" and isinstance(left, int) and isinstance(right, int):
            return left // right
        if operator == "%":
            return left % right
        return {"==": lambda: int(left == right), "!=": lambda: int(left != right),
                "<": lambda: int(left < right), ">": lambda: int(left > right),
                "<=": lambda: int(left <= right), ">=": lambda: int(left >= right),
                "+": lambda: left + right, "-": lambda: left - right,
                "*": lambda: left * right, "/": lambda: left / right}[operator]()


# ------------------------------------------------------------------------------
# SDC port budgets
# ------------------------------------------------------------------------------

# Commands whose every line is compared. Any other known command is compared
# only where one of its operands holds ports.
BUDGET_COMMANDS = {
    "create_clock":           {"-add"},
    "create_generated_clock": {"-invert", "-add", "-combinational"},
    "set_clock_uncertainty":  {"-setup", "-hold", "-rise", "-fall"},
    "set_clock_latency":      {"-source", "-rise", "-fall", "-min", "-max", "-early", "-late"},
    "set_clock_transition":   {"-rise", "-fall", "-min", "-max"},
    "set_input_delay":        {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
                               "-network_latency_included", "-source_latency_included"},
    "set_output_delay":       {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min", "-add_delay",
                               "-network_latency_included", "-source_latency_included"},
    "set_load":               {"-pin_load", "-wire_load", "-subtract_pin_load", "-min", "-max", "-rise", "-fall"},
    "set_driving_cell":       {"-dont_scale", "-no_design_rule", "-rise", "-fall", "-min", "-max"},
    "set_drive":              {"-rise", "-fall", "-min", "-max"},
    "set_input_transition":   {"-rise", "-fall", "-min", "-max", "-clock_fall"},
}

OTHER_COMMANDS = {
    "set_case_analysis":        set(),
    "set_max_delay":            {"-rise", "-fall", "-ignore_clock_latency", "-reset_path"},
    "set_min_delay":            {"-rise", "-fall", "-ignore_clock_latency", "-reset_path"},
    "set_false_path":           {"-setup", "-hold", "-rise", "-fall", "-reset_path"},
    "set_multicycle_path":      {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"},
    "set_max_transition":       {"-clock_path", "-data_path", "-rise", "-fall"},
    "set_max_capacitance":      set(),
    "set_max_fanout":           set(),
    "set_min_pulse_width":      {"-low", "-high"},
    "set_disable_timing":       set(),
    "set_timing_derate":        {"-early", "-late", "-clock", "-data", "-cell_delay", "-net_delay", "-cell_check",
                                 "-rise", "-fall"},
    "set_propagated_clock":     set(),
    "set_clock_groups":         {"-logically_exclusive", "-physically_exclusive", "-asynchronous",
                                 "-allow_paths"},
    "set_clock_sense":          {"-positive", "-negative", "-stop_propagation"},
    "set_sense":                {"-positive", "-negative", "-stop_propagation"},
    "set_ideal_network":        {"-no_propagate"},
    "set_clock_gating_check":   {"-setup", "-hold", "-rise", "-fall", "-high", "-low"},
    "set_data_check":           {"-setup", "-hold", "-rise_from", "-fall_from"},
    "set_logic_zero":           set(),
    "set_logic_one":            set(),
    "set_logic_dc":             set(),
    "set_max_time_borrow":      set(),
    "set_operating_conditions": set(),
    "set_wire_load_model":      set(),
    "set_wire_load_mode":       set(),
    "set_units":                set(),
    "set_port_fanout_number":   set(),
    "set_fanout_load":          set(),
    "set_resistance":           {"-min", "-max"},
    "set_max_area":             set(),
    "set_voltage":              set(),
    "group_path":               {"-default"},
    "current_design":           set(),
}

# A line without either switch of a pair applies to both, and is compared as
# two lines. Rise and fall are not split, so a line that gains them differs.
SPLIT_SWITCHES = (("-max", "-min"), ("-setup", "-hold"))

QUERIES = ("get_ports", "get_clocks", "all_inputs", "all_outputs", "all_clocks")


PATH_OPTIONS = ("-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through",
                "-to", "-rise_to", "-fall_to")


# The ends of an exception as one word, start>end, with the objects of each
# end joined by commas and any end but -from and -to named (through:u_a>u_b).
def path_text(options):
    ends = {"from": [], "to": []}
    through = []
    for option in PATH_OPTIONS:
        for key, value in options:
            if key != option:
                continue
            query = re.fullmatch(r"\[\w+ (.*)\]", value)
            text = ",".join((query.group(1) if query else value).replace("{", " ").replace("}", " ").split())
            if option in ("-from", "-to"):
                ends[option[1:]].append(text)
            elif option.endswith("from") or option.endswith("to"):
                ends["from" if option.endswith("from") else "to"].append("%s:%s" % (option[1:], text))
            else:
                through.append("%s:%s" % (option[1:], text))
    return ">".join([",".join(ends["from"])] + through + [",".join(ends["to"])])


class SdcReader:
    def __init__(self, path, pins, every_command=False):
        self.path = path
        self.pins = pins
        self.every_command = every_command
        self.variables = {}
        # The SoC's timer reads the views without the flow's environment, so
        # a line that tests for an environment variable takes its default.
        self.environment = {}
        self.clocks = []
        self.records = []
        self.skipped = {}
        self.sourced = []
        self.unmatched = []
        self.reference_pins = {}
        source = TclSource(read_text(path), path)
        self.run(source.commands(), "")
        for (context, clock), pins in sorted(self.reference_pins.items()):
            for pin, line in sorted(pins.items()):
                self.records.append(((context, "reference_pin", "", "clock", "", clock), pin, line))

    def fail(self, line, message):
        raise CannotRun("%s line %d: %s" % (self.path, line, message))

    def run(self, commands, context):
        for line, words in commands:
            self.command(line, words, context)

    def substitute(self, line, word):
        expand, kind, content, _ = word
        if kind == "brace":
            value = content
        else:
            parts = []
            position = 0
            while position < len(content):
                char = content[position]
                if char == "\\":
                    parts.append(content[position + 1:position + 2])
                    position += 2
                elif char == "$":
                    match = re.match(r"\$(?:\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)"
                                     r"(\([A-Za-z0-9_]+\))?)", content[position:])
                    if not match:
                        self.fail(line, "unparsed variable in %s" % content)
                    name = match.group(1) or match.group(2) + (match.group(3) or "")
                    if content[position + match.end():].startswith("("):
                        self.fail(line, "array variable %s" % name.lstrip(":"))
                    try:
                        parts.append(self.variable(line, name))
                    except Undecided:
                        self.fail(line, "variable %s is not set" % name.lstrip(":"))
                    position += match.end()
                elif char == "[":
                    end = TclSource(content, self.path, line).closing("[", "]", position)
                    parts.append(self.evaluate(line, content[position + 1:end]))
                    position = end + 1
                else:
                    parts.append(char)
                    position += 1
            if all(isinstance(part, str) for part in parts):
                value = "".join(parts)
            elif len(parts) == 1:
                value = parts[0]
            else:
                self.fail(line, "an object query inside other text: %s" % content)
        if expand:
            return tcl_list(value, self.path) if isinstance(value, str) else [Opaque("{*}%s" % value)]
        return [value]

    def arguments(self, line, words):
        values = []
        for word in words:
            values.extend(self.substitute(line, word))
        return values

    # A variable of the file, or one of the environment. Any other is set
    # by whoever reads the file, if at all.
    def variable(self, line, name):
        name = name.strip("{}").lstrip(":")
        array = re.fullmatch(r"env\(([A-Za-z0-9_]+)\)", name)
        if array:
            if array.group(1) not in self.environment:
                raise Undecided("env(%s) is not set" % array.group(1))
            return self.environment[array.group(1)]
        if "(" in name:
            self.fail(line, "array variable %s" % name)
        if name not in self.variables:
            raise Undecided("%s is not set" % name)
        return self.variables[name]

    # Queries give objects, and expr, format and info exists give values.
    # Any other command, or one of those that the file alone cannot decide,
    # is kept as its text, or stops a condition that needs it.
    def evaluate(self, line, text, decide=False):
        commands = TclSource(text, self.path, line).commands()
        if len(commands) != 1:
            self.fail(line, "unparsed command substitution [%s]" % text)
        words = commands[0][1]
        name = words[0][2]
        if name in QUERIES:
            arguments = self.arguments(line, words[1:])
            return self.query(line, name, arguments)
        try:
            if name == "expr":
                return self.expression(line, words[1:])
            if name == "format":
                return self.format(line, words[1:])
            if name == "info" and len(words) == 3 and words[1][2] == "exists":
                try:
                    self.variable(line, words[2][2])
                except Undecided:
                    if re.fullmatch(r"(::)?env\(\w+\)", words[2][2]):
                        return "0"
                    raise
                return "1"
            if decide:
                raise Undecided("[%s] is not read" % text)
        except Undecided:
            if decide:
                raise
        plain = " ".join(content if kind == "bare" else "{%s}" % content for _, kind, content, _ in words)
        return Opaque("[%s]" % re.sub(r"\s+", " ", plain))

    def expression(self, line, words):
        if len(words) == 1 and words[0][1] == "brace":
            text = words[0][2]
        else:
            values = self.arguments(line, words)
            if not all(isinstance(value, str) for value in values):
                raise Undecided("expr of objects")
            text = " ".join(values)
        return tcl_text(Expression(self, line, text).value())

    def format(self, line, words):
        values = self.arguments(line, words)
        if not values or not all(isinstance(value, str) for value in values):
            raise Undecided("format of objects")
        specifiers = re.findall(r"%[-+ #0]*\d*(?:\.\d+)?([A-Za-z%])", values[0])
        operands = []
        for conversion, value in zip([spec for spec in specifiers if spec != "%"], values[1:]):
            if conversion in "di":
                operands.append(int(tcl_number(value)))
            elif conversion in "eEfgG":
                operands.append(float(tcl_number(value)))
            elif conversion == "s":
                operands.append(value)
            else:
                self.fail(line, "format %%%s is not read" % conversion)
        if len(operands) != len(values) - 1 or len(operands) != len([spec for spec in specifiers if spec != "%"]):
            self.fail(line, "format %s does not fit its values" % values[0])
        return values[0] % tuple(operands)

    def query(self, line, name, arguments):
        flags = {argument for argument in arguments if isinstance(argument, str) and argument.startswith("-")}
        patterns = []
        for argument in arguments:
            if isinstance(argument, Objects):
                patterns.extend(argument.names)
            elif isinstance(argument, Opaque):
                self.fail(line, "unparsed %s operand %s" % (name, argument))
            elif not argument.startswith("-"):
                patterns.extend(tcl_list(argument, self.path))
        if name in ("all_inputs", "all_outputs"):
            if flags - {"-no_clocks"} or patterns:
                self.fail(line, "unparsed %s %s" % (name, " ".join(map(str, arguments))))
            wanted = ("INPUT", "INOUT") if name == "all_inputs" else ("OUTPUT", "INOUT")
            names = [pin for pin, direction in self.pins.items() if direction in wanted]
            if "-no_clocks" in flags:
                names = [pin for pin in names if pin not in {port for _, port in self.clocks}]
            return Objects("port", names, "[%s]" % name)
        if name == "all_clocks":
            return Objects("clock", [clock for clock, _ in self.clocks], "[all_clocks]")
        if flags - {"-quiet", "-regexp", "-nocase"}:
            self.fail(line, "unparsed %s option %s" % (name, " ".join(sorted(flags))))
        candidates = list(self.pins) if name == "get_ports" else [clock for clock, _ in self.clocks]
        names = []
        for pattern in patterns:
            matched = pattern_match(pattern, candidates, "-regexp" in flags, "-nocase" in flags)
            if not matched:
                self.unmatched.append((line, name, pattern))
            names.extend(matched)
        kind = "port" if name == "get_ports" else "clock"
        return Objects(kind, names, "[%s {%s}]" % (name, " ".join(patterns)))

    def command(self, line, words, context):
        name = words[0][2]
        if name == "set":
            if len(words) == 3:
                values = self.arguments(line, words[2:])
                if len(values) != 1:
                    self.fail(line, "unparsed set")
                self.variables[words[1][2].lstrip(":")] = values[0]
                return
            if len(words) == 2:
                return
            self.fail(line, "unparsed set")
        if name == "source":
            self.sourced.append(" ".join(map(str, self.arguments(line, words[1:]))))
            return
        if name == "puts":
            return
        if name == "if":
            self.branches(line, words, context)
            return
        if name not in BUDGET_COMMANDS and name not in OTHER_COMMANDS:
            self.fail(line, "unknown command %s" % name)
        flags = BUDGET_COMMANDS.get(name, OTHER_COMMANDS.get(name))
        arguments = self.arguments(line, words[1:])

        # Switches, options and object operands
        switches = []
        options = []
        positional = []
        objects = []
        at = 0
        while at < len(arguments):
            argument = arguments[at]
            if isinstance(argument, str) and argument.startswith("-") and number(argument) is None:
                if argument in flags:
                    switches.append(argument)
                else:
                    if at + 1 >= len(arguments):
                        self.fail(line, "%s %s has no value" % (name, argument))
                    value = arguments[at + 1]
                    if isinstance(value, Objects) and value.kind == "port":
                        objects.append((argument, value))
                    else:
                        options.append((argument, self.canonical(value)))
                    at += 1
            elif isinstance(argument, Objects):
                objects.append(("", argument))
            elif isinstance(argument, Opaque):
                options.append(("", self.canonical(argument)))
            else:
                positional.append(self.canonical(argument))
            at += 1

        # A budget counted from a register's clock pin keeps the register
        # apart, one entry for each clock, so that a new layout's choice of
        # register is one difference and not one for every port.
        if self.every_command:
            clock = dict(options).get("-clock", "-")
            for index, (option, value) in enumerate(options):
                query = re.fullmatch(r"\[get_pins \{?([^{}\s]+)\}?\]", value)
                if option == "-reference_pin" and query:
                    pins = self.reference_pins.setdefault((context, clock), {})
                    pins.setdefault(query.group(1), line)
                    options[index] = (option, "{register}")

        # Clocks known to get_clocks and all_clocks
        if name == "create_clock":
            clock_name = dict(options).get("-name")
            ports = [port for _, group in objects if group.kind == "port" for port in group.names]
            if clock_name is None:
                if not ports:
                    self.fail(line, "create_clock without -name or port")
                clock_name = ports[0]
            self.clocks.append((clock_name, ports[0] if ports else None))

        has_ports = any(group.kind == "port" for _, group in objects)
        if name not in BUDGET_COMMANDS and not has_ports and not self.every_command:
            self.skipped[name] = self.skipped.get(name, 0) + 1
            return
        # One entry a port, or a clock where no port is named
        value = " ".join(["%s %s" % option if option[0] else option[1] for option in sorted(options)] + positional)
        port_groups = [(slot, group) for slot, group in objects if group.kind == "port"]
        other_groups = [(slot, group) for slot, group in objects if group.kind != "port"]
        if port_groups:
            slot, group = port_groups[0]
            rest = port_groups[1:] + other_groups
            targets = [("port", slot, port) for port in group.names]
        elif other_groups:
            slot, group = other_groups[0]
            rest = other_groups[1:]
            targets = [(group.kind, slot, item) for item in group.names]
        elif self.every_command and path_text(options) != ">":
            rest = []
            targets = [("path", "", path_text(options))]
        else:
            rest = []
            targets = [("-", "", "-")]
        extra = " ".join("%s {%s}" % (slot or "objects", " ".join(group.names)) for slot, group in rest)
        variants = [set(switches)]
        for pair in SPLIT_SWITCHES:
            if set(pair) <= flags and not set(pair) & set(switches):
                variants = [variant | {switch} for variant in variants for switch in pair]
        for kind, slot, item in targets:
            for variant in variants:
                key = (context, name, " ".join(sorted(variant)), kind, slot, item)
                self.records.append((key, " ".join(part for part in (value, extra) if part), line))

    def canonical(self, value):
        if isinstance(value, Objects):
            return value.names[0] if len(value.names) == 1 else "{%s}" % " ".join(value.names)
        if isinstance(value, Opaque):
            return value.text
        if not value.strip():
            return "{}"
        return number(value) or " ".join(tcl_list(value, self.path))

    # A chain whose conditions the file decides runs its one branch. Any
    # other runs every branch, each under its condition as context.
    def branches(self, line, words, context):
        chain = []
        at = 1
        while at < len(words):
            if words[at][2] in ("elseif", "then") and words[at][1] == "bare":
                at += 1
                continue
            if words[at][2] == "else" and words[at][1] == "bare":
                condition = None
                at += 1
            else:
                condition = words[at][2]
                at += 1
                if at < len(words) and words[at][2] == "then":
                    at += 1
            if at >= len(words) or words[at][1] != "brace":
                self.fail(line, "unparsed if")
            chain.append((condition, TclSource(words[at][2], self.path, words[at][3])))
            at += 1
        try:
            for condition, body in chain:
                if condition is None or Expression(self, line, condition).value():
                    self.run(body.commands(), context)
                    break
            return
        except Undecided:
            pass
        for condition, body in chain:
            label = "else" if condition is None else "if {%s}" % re.sub(r"\s+", " ", condition.strip())
            self.run(body.commands(), (context + " " + label).strip())

def bus_ranges(names):
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    words = []
    for base, indices in sorted(buses.items()):
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            words.append("%s[%d]" % (base, start) if start == previous else "%s[%d:%d]" % (base, start, previous))
            if index is not None:
                start = previous = index
    return " ".join(words + sorted(singles))


# Values of one key on one side; a line with no value still counts.
def shown(values):
    return " | ".join(sorted(value or "(set)" for value in values)) or "none"


# A difference of one record as an entry of a list of expected differences:
# sdc, the port, clock or path (- for none), the command with its switches
# and its object's option joined by slashes, the constraint file's name and
# the change.
def sdc_entry(label, key, old_values, new_values):
    context, command, switches, kind, slot, item = key
    figure = "/".join([command] + switches.split() + ([slot] if slot else []))
    change = "added" if old_values == "none" else "removed" if new_values == "none" else "changed"
    return ("sdc", item if kind != "-" else "-", figure, label, change)


# Differences of one file, one report line for every group of objects whose
# values changed alike.
def difference_lines(differences):
    merged = {}
    for (kind, context, command, switches, slot, old_values, new_values), (items, lines) in differences.items():
        key = (kind, context, command, slot, old_values, new_values, tuple(items))
        merged.setdefault(key, [[], lines])[0].append(switches)
    texts = []
    for (kind, context, command, slot, old_values, new_values, items), (switches, lines) in merged.items():
        switches = " or ".join(switches)
        where = " ".join(part for part in (context, command, switches, slot) if part)
        objects = "" if kind == "-" else " %s %s" % (kind + ("s" if len(items) > 1 else ""), bus_ranges(items))
        texts.append("%s%s: %s -> %s (line %s)" % (where, objects, old_values, new_values,
                                                     ",".join(map(str, sorted(lines)))))
    return texts


def compare_sdc(pairs, reference_pins, new_pins, result, new_modes=None, may_differ=(), every_command=False,
                listed=None):
    new_modes = new_modes or {}
    new_paths = {label: new_path for label, _, new_path in pairs if new_path}
    found = {}
    for label, old_path, new_path in pairs:
        if old_path is None and new_path is not None and label in new_modes:
            compare_new_mode(label, new_path, new_modes[label], new_paths, new_pins, result, set(may_differ))
            continue
        if old_path is None or new_path is None:
            side = "the new set" if old_path is None else "the reference"
            result.fail("constraints %s" % label, "only in %s" % side)
            result.row("port budgets %s" % label, "-" if old_path is None else "file",
                       "-" if new_path is None else "file", False)
            continue
        old = SdcReader(old_path, reference_pins, every_command)
        new = SdcReader(new_path, new_pins, every_command)
        failures = 0
        for reader, side in ((old, "reference"), (new, "new")):
            for line, query, pattern in reader.unmatched:
                result.fail("constraints %s" % label, "%s line %d: %s %s matches nothing" % (
                    side, line, query, pattern))
                failures += 1
        old_records, new_records = {}, {}
        for records, table in ((old.records, old_records), (new.records, new_records)):
            for key, value, line in records:
                table.setdefault(key, []).append((value, line))
        differences = {}
        expected = {}
        for key in sorted(set(old_records) | set(new_records)):
            old_values = shown(value for value, _ in old_records.get(key, []))
            new_values = shown(value for value, _ in new_records.get(key, []))
            if old_values == new_values:
                continue
            context, command, switches, kind, slot, item = key
            lines = {line for _, line in new_records.get(key, []) or old_records.get(key, [])}
            table = differences
            if listed is not None:
                entry = sdc_entry(label, key, old_values, new_values)
                found.setdefault(entry, []).append(key)
                if entry in listed:
                    table = expected
            group = table.setdefault((kind, context, command, switches, slot, old_values, new_values), [[], set()])
            group[0].append(item)
            group[1] |= lines
        texts = difference_lines(differences)
        for text in texts:
            result.fail("constraints %s" % label, text + (", not listed" if listed is not None else ""))
        for text in difference_lines(expected):
            result.info("expected constraints %s" % label, text)
        failures += len(texts)
        title = "sdc %s" % label if every_command else "port budgets %s" % label
        result.row(title, "%d entries" % len(old.records), "%d entries" % len(new.records),
                   not failures, "%d differ" % failures,
                   "same" if not expected else "%d differ as listed" % len(difference_lines(expected)))
        for reader, side in ((old, "reference"), (new, "new")):
            if not every_command:
                skipped = ", ".join("%s %d" % item for item in sorted(reader.skipped.items()))
                result.info("constraints %s" % label, "%s: not compared (no port operand): %s" % (
                    side, skipped or "none"))
            for sourced in reader.sourced:
                result.info("constraints %s" % label, "%s: sources %s, not followed" % (side, sourced))
    if listed is not None:
        listed = {entry for entry in listed if entry[0] == "sdc"}
        missing = sorted(listed - set(found))
        for entry in missing:
            result.fail("expected difference missing", entry_text(entry))
        unlisted = [entry for entry in found if entry not in listed]
        result.row("expected constraint changes", "%d listed" % len(listed),
                   "%d found" % len(set(found) & listed), not unlisted and not missing,
                   "%d not listed, %d missing" % (len(unlisted), len(missing)), "exactly as listed")


# Hand-off constraints of a release that keeps its modes must match the
# reference's line for line.
def compare_identical_sdc(pairs, result):
    for label, old_path, new_path in pairs:
        if old_path is None or new_path is None:
            continue
        old_lines = read_text(old_path).splitlines()
        new_lines = read_text(new_path).splitlines()
        differ = [index for index in range(max(len(old_lines), len(new_lines)))
                  if index >= len(old_lines) or index >= len(new_lines) or old_lines[index] != new_lines[index]]
        result.row("constraints %s" % label, "%d lines" % len(old_lines), "%d lines" % len(new_lines),
                   not differ, "%d lines differ" % len(differ), "identical")
        if differ:
            first = differ[0]
            result.fail("constraints %s" % label, "not identical, first at line %d: %s -> %s" % (
                first + 1, old_lines[first].strip() if first < len(old_lines) else "end of file",
                new_lines[first].strip() if first < len(new_lines) else "end of file"))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.rows = []
        self.failures = []
        self.infos = []

    def row(self, item, reference, new, passed, failed_text="differ", passed_text="same"):
        self.rows.append((item, str(reference), str(new), passed_text if passed else "FAIL, " + failed_text))

    def fail(self, item, text):
        self.failures.append((item, text))

    def info(self, item, text):
        self.infos.append((item, text))

    def write(self, stream, inputs):
        for label, path in inputs:
            print("%-13s %s" % (label, path), file=stream)
        print(file=stream)
        print("%-28s %-46s %-46s %s" % ("item", "reference", "new", "result"), file=stream)
        print("-" * 132, file=stream)
        for row in self.rows:
            print("%-28s %-46s %-46s %s" % row, file=stream)
        print("-" * 132, file=stream)
        for item, text in self.failures:
            print("FAIL %s: %s" % (item, text), file=stream)
        for item, text in self.infos:
            print("info %s: %s" % (item, text), file=stream)
        print("compare_abstract: %s" % ("FAIL, %d differences" % len(self.failures) if self.failures else "PASS"),
              file=stream)


# A mode that the reference lacks holds every line of a mode that it has,
# commands without a port operand counted by name, except the lines that
# the caller names as allowed to differ (such as the case analysis that tells
# the two modes apart).
def compare_new_mode(label, path, like, new_paths, pins, result, may_differ):
    if like not in new_paths:
        raise CannotRun("no constraints %s to hold %s to" % (like, label))
    readers = [SdcReader(path, pins), SdcReader(new_paths[like], pins)]
    failures = 0
    for reader in readers:
        for line, query, pattern in reader.unmatched:
            result.fail("constraints %s" % label, "line %d: %s %s matches nothing" % (line, query, pattern))
            failures += 1
    tables = []
    for reader in readers:
        table = {}
        for key, value, line in reader.records:
            context, command, switches, kind, slot, item = key
            if "%s %s %s" % (command, kind, item) in may_differ:
                continue
            table.setdefault(key, []).append(value)
        tables.append(table)
    if not tables[0]:
        raise CannotRun("no lines with port operands in %s" % path)
    for key in sorted(set(tables[0]) | set(tables[1])):
        mine = shown(tables[0].get(key, []))
        theirs = shown(tables[1].get(key, []))
        if mine != theirs:
            context, command, switches, kind, slot, item = key
            where = " ".join(part for part in (context, command, switches, slot) if part)
            result.fail("constraints %s" % label, "%s %s %s: %s in %s, %s here" % (
                where, kind, item, theirs, like, mine))
            failures += 1
    skipped = [dict(reader.skipped) for reader in readers]
    for command in sorted(set(skipped[0]) | set(skipped[1])):
        if skipped[0].get(command, 0) != skipped[1].get(command, 0):
            result.fail("constraints %s" % label, "%s without port operand: %d in %s, %d here" % (
                command, skipped[1].get(command, 0), like, skipped[0].get(command, 0)))
            failures += 1
    result.row("port budgets %s" % label, "new mode", "as %s, %d entries" % (like, sum(map(len, tables[0].values()))),
               not failures, "%d differ" % failures)


def pair_files(reference, new):
    old_names = {Path(path).name: path for path in reference}
    new_names = {Path(path).name: path for path in new}
    if len(old_names) != len(reference) or len(new_names) != len(new):
        raise CannotRun("two constraint files of one name")
    return [(Path(name).stem, old_names.get(name), new_names.get(name))
            for name in sorted(set(old_names) | set(new_names))]


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract and its port budgets with a reference.")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-sdc", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--new-outline", action="store_true",
                        help="outline may change and each side's pins may shift along it together, "
                             "gaps, sides, order, forms and layers may not")
    parser.add_argument("--new-mode", action="append", default=[], metavar="NAME=LIKE",
                        help="constraints NAME, new in this release, hold every line of LIKE")
    parser.add_argument("--may-differ", action="append", default=[], metavar="COMMAND KIND ITEM",
                        help="a line of a new mode that may differ from its model, such as 'set_case_analysis port scan_en'")
    parser.add_argument("--expected", metavar="FILE",
                        help="list of the antenna figures that differ; any other difference and any listed one "
                             "not found fail")
    parser.add_argument("--identical-sdc", action="store_true",
                        help="each constraint file must match the reference's line for line")
    parser.add_argument("--every-command", action="store_true",
                        help="compare every constraint, not only those with a port operand")
    parser.add_argument("--expected-constraints", metavar="FILE",
                        help="list of the constraints that differ; any other difference and any listed one "
                             "not found fail")
    args = parser.parse_args()
    new_modes = {}
    for entry in args.new_mode:
        name, _, like = entry.partition("=")
        if not name or not like:
            parser.error("--new-mode wants NAME=LIKE, not %s" % entry)
        new_modes[name] = like

    result = Result()
    try:
        reference = Lef(args.reference_lef)
        new = Lef(args.lef)
        if args.new_outline:
            compare_lef_outline(reference, new, result)
        else:
            compare_lef(reference, new, result)
        if args.expected:
            compare_expected(reference, new, read_expected(args.expected), result)
        pins = [{name: pin["statements"]["DIRECTION"] for name, pin in lef.macro["pins"].items()
                 if pin["statements"]["USE"] not in SUPPLY_USES} for lef in (reference, new)]
        pairs = pair_files(args.reference_sdc, args.sdc)
        listed = read_expected(args.expected_constraints) if args.expected_constraints else None
        compare_sdc(pairs, pins[0], pins[1], result, new_modes, args.may_differ, args.every_command, listed)
        if args.identical_sdc:
            compare_identical_sdc(pairs, result)
    except (CannotRun, ListError) as error:
        print("compare_abstract: cannot run: %s" % error)
        return 2

    inputs = [("reference", args.reference_lef)] + [("", path) for path in args.reference_sdc] + \
        [("new", args.lef)] + [("", path) for path in args.sdc]
    if args.new_outline:
        inputs.append(("comparison", "new outline, each side's pins may shift along it together"))
    if args.expected:
        inputs.append(("expected", args.expected))
    if args.every_command:
        inputs.append(("constraints", "every command compared"))
    if args.expected_constraints:
        inputs.append(("expected", args.expected_constraints))
    result.write(sys.stdout, inputs)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            result.write(stream, inputs)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
