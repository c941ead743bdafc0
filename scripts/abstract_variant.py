#!/usr/bin/env python3
# ==============================================================================
# abstract_variant.py: altered copies of an abstract for tests
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from decimal import Decimal, ROUND_HALF_EVEN
from pathlib import Path

# Coordinates are handled in nanometres, on the kit's 5 nm grid.
GRID = 5
SUPPLY_USES = ("POWER", "GROUND")


class Rect:
    def __init__(self, index, owner, layer, box):
        self.index = index
        self.owner = owner
        self.layer = layer
        self.box = box


def nanometres(word):
    return int((Decimal(word) * 1000).to_integral_value())


def microns(value):
    text = format((Decimal(value) / 1000).normalize(), "f")
    return "0" if text in ("-0", "0") else text


def on_grid(value):
    return int((Decimal(value) / GRID).to_integral_value(ROUND_HALF_EVEN)) * GRID


def fail(message):
    print("abstract_variant: %s" % message, file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

class Abstract:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()
        self.size = None
        self.size_index = None
        self.rects = []
        self.uses = {}
        self.layer_lines = {}
        self.obs_end = None
        owner = None
        layer = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                self.size = (nanometres(words[1]), nanometres(words[3]))
                self.size_index = index
            elif words[0] == "PIN":
                owner = words[1]
                self.uses[owner] = "SIGNAL"
            elif words[0] == "USE" and owner:
                self.uses[owner] = words[1]
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "LAYER" and owner:
                layer = words[1]
                self.layer_lines.setdefault(owner, []).append(index)
            elif words[0] == "RECT":
                if owner is None or layer is None or len(words) != 6 or "MASK" in words:
                    fail("line %d: unexpected RECT" % (index + 1))
                box = [nanometres(word) for word in words[1:5]]
                self.rects.append(Rect(index, owner, layer, box))
            elif words[0] == "END" and owner == "OBS" and len(words) == 1:
                self.obs_end = index
                owner = None
            elif words[0] == "END" and len(words) == 2 and words[1] == owner:
                owner = None
        if self.size is None:
            fail("no SIZE")

    def pin_rects(self, name):
        rects = [rect for rect in self.rects if rect.owner == name]
        if not rects:
            fail("no pin %s" % name)
        return rects

    def side(self, name, size=None):
        width, height = size or self.size
        x1, y1, x2, y2 = bounds(self.pin_rects(name))
        for edge, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)):
            if touches:
                return edge
        return "inside"

    def centre(self, name):
        x1, y1, x2, y2 = bounds(self.pin_rects(name))
        return (x1 + x2) // 2, (y1 + y2) // 2

    def write(self, path):
        lines = list(self.lines)
        lines[self.size_index] = re.sub(r"SIZE .*;", "SIZE %s BY %s ;" % tuple(map(microns, self.size)),
                                        lines[self.size_index])
        for rect in self.rects:
            indent = re.match(r"\s*", lines[rect.index]).group(0)
            lines[rect.index] = "%sRECT  %s ;" % (indent, " ".join(microns(value) for value in rect.box))
        Path(path).write_text("\n".join(lines) + "\n")


def bounds(rects):
    return (min(rect.box[0] for rect in rects), min(rect.box[1] for rect in rects),
            max(rect.box[2] for rect in rects), max(rect.box[3] for rect in rects))


def shift(rects, dx, dy):
    for rect in rects:
        rect.box = [rect.box[0] + dx, rect.box[1] + dy, rect.box[2] + dx, rect.box[3] + dy]


# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

# Each side's signal pins keep their side and their gaps, shifted together so
# that the middle of their span moves in proportion to the new length of the
# side. Supply straps keep their width and their margins to the outline, and
# obstructions are scaled with it.
def new_outline(abstract, width, height):
    old_width, old_height = abstract.size
    new_size = (width, height)
    sides = {name: abstract.side(name) for name in abstract.uses if abstract.uses[name] not in SUPPLY_USES}
    for side in ("north", "east", "south", "west"):
        names = [name for name in sides if sides[name] == side]
        if not names:
            continue
        rects = [rect for name in names for rect in abstract.pin_rects(name)]
        x1, y1, x2, y2 = bounds(rects)
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        dx = on_grid(Decimal(x) * width / old_width) - x if side in ("north", "south") else 0
        dy = on_grid(Decimal(y) * height / old_height) - y if side in ("west", "east") else 0
        dx += width - old_width if side == "east" else 0
        dy += height - old_height if side == "north" else 0
        shift(rects, dx, dy)
    for rect in abstract.rects:
        x1, y1, x2, y2 = rect.box
        if rect.owner == "OBS":
            rect.box = [on_grid(Decimal(value) * (new_size[index % 2]) / abstract.size[index % 2])
                        for index, value in enumerate(rect.box)]
        elif abstract.uses.get(rect.owner) in SUPPLY_USES and y2 - y1 > x2 - x1:
            left = on_grid(Decimal(x1) * width / old_width)
            rect.box = [left, y1, left + x2 - x1, y2 + height - old_height]
        elif abstract.uses.get(rect.owner) in SUPPLY_USES:
            bottom = on_grid(Decimal(y1) * height / old_height)
            rect.box = [x1, bottom, x2 + width - old_width, bottom + y2 - y1]
    abstract.size = new_size
    for name, side in sides.items():
        if abstract.side(name) != side:
            fail("pin %s left its side" % name)


def move_to_side(abstract, name, edge):
    rects = abstract.pin_rects(name)
    width, height = abstract.size
    x1, y1, x2, y2 = bounds(rects)
    x, y = abstract.centre(name)
    dx, dy = {"west": (-x1, height // 2 - y), "east": (width - x2, height // 2 - y),
              "south": (width // 2 - x, -y1), "north": (width // 2 - x, height - y2)}[edge]
    shift(rects, on_grid(dx), on_grid(dy))


# Pins named exactly, or else by a shell pattern, move together along their
# side: toward east on the north and south sides, up on the west and east.
def along(abstract, pattern, distance):
    names = [pattern] if pattern in abstract.uses else \
        sorted(name for name in abstract.uses if fnmatch.fnmatchcase(name, pattern))
    if not names:
        fail("no pin matches %s" % pattern)
    for name in names:
        side = abstract.side(name)
        if side == "inside":
            fail("pin %s is on no side" % name)
        rects = abstract.pin_rects(name)
        shift(rects, distance if side in ("north", "south") else 0, distance if side in ("west", "east") else 0)
        if abstract.side(name) != side or min(bounds(rects)) < 0 or \
                bounds(rects)[2] > abstract.size[0] or bounds(rects)[3] > abstract.size[1]:
            fail("pin %s leaves its side" % name)


def swap(abstract, first, second):
    side = abstract.side(first)
    if abstract.side(second) != side:
        fail("%s and %s are on different sides" % (first, second))
    (x1, y1), (x2, y2) = abstract.centre(first), abstract.centre(second)
    if side in ("north", "south"):
        shift(abstract.pin_rects(first), x2 - x1, 0)
        shift(abstract.pin_rects(second), x1 - x2, 0)
    else:
        shift(abstract.pin_rects(first), 0, y2 - y1)
        shift(abstract.pin_rects(second), 0, y1 - y2)


def change_layer(abstract, name, layer):
    abstract.pin_rects(name)
    for index in abstract.layer_lines[name]:
        abstract.lines[index] = re.sub(r"LAYER \S+", "LAYER %s" % layer, abstract.lines[index])


# The pin reaches further into the block, away from its side.
def grow(abstract, name, depth):
    side = abstract.side(name)
    for rect in abstract.pin_rects(name):
        index = {"north": 1, "south": 3, "west": 2, "east": 0}[side]
        rect.box[index] += depth if side in ("south", "west") else -depth


# One antenna figure of a pin scaled, such as ANTENNAPARTIALMETALAREA on Metal3
def scale_antenna(abstract, name, figure, layer, factor):
    inside = False
    for index, line in enumerate(abstract.lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == [figure] and words[2:4] == ["LAYER", layer]:
            value = Decimal(words[1]) * Decimal(factor)
            abstract.lines[index] = line.replace(words[1], format(value.normalize(), "f"), 1)
            return
    fail("pin %s has no %s on %s" % (name, figure, layer))


def add_obstruction(abstract, layer):
    if abstract.obs_end is None:
        fail("no OBS")
    width, height = abstract.size
    abstract.lines[abstract.obs_end:abstract.obs_end] = [
        "    LAYER %s ;" % layer, "     RECT  0 0 %s %s ;" % (microns(width), microns(height))]


def main():
    parser = argparse.ArgumentParser(description="Write an altered copy of an abstract.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--outline", nargs=2, metavar=("WIDTH", "HEIGHT"), help="new outline in um")
    parser.add_argument("--side", nargs=2, action="append", default=[], metavar=("PIN", "EDGE"))
    parser.add_argument("--along", nargs=2, action="append", default=[], metavar=("PINS", "UM"))
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar=("PIN", "PIN"))
    parser.add_argument("--layer", nargs=2, action="append", default=[], metavar=("PIN", "LAYER"))
    parser.add_argument("--grow", nargs=2, action="append", default=[], metavar=("PIN", "UM"))
    parser.add_argument("--obstruction", action="append", default=[], metavar="LAYER")
    parser.add_argument("--antenna", nargs=4, action="append", default=[], metavar=("PIN", "FIGURE", "LAYER", "FACTOR"))
    args = parser.parse_args()

    if not Path(args.lef).is_file():
        fail("cannot read %s" % args.lef)
    abstract = Abstract(args.lef)
    if args.outline:
        new_outline(abstract, *(nanometres(value) for value in args.outline))
    for name, edge in args.side:
        if edge not in ("north", "east", "south", "west"):
            fail("no side %s" % edge)
        move_to_side(abstract, name, edge)
    for pattern, distance in args.along:
        along(abstract, pattern, on_grid(nanometres(distance)))
    for first, second in args.swap:
        swap(abstract, first, second)
    for name, depth in args.grow:
        grow(abstract, name, nanometres(depth))
    for name, layer in args.layer:
        change_layer(abstract, name, layer)
    for layer in args.obstruction:
        add_obstruction(abstract, layer)
    for name, figure, layer, factor in args.antenna:
        scale_antenna(abstract, name, figure, layer, factor)
    abstract.write(args.output)


if __name__ == "__main__":
    main()
