#!/usr/bin/env python3
# ==============================================================================
# check_fill.py: metal fill of a finished DEF against its rules
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Bounds in um from the specification's floorplan section
OUTLINE_SPACE = {"Metal1": 0.5, "Metal2": 0.5, "Metal3": 0.5, "Metal4": 0.5, "Metal5": 0.5, "TopMetal1": 3.05}
WIDEST = {"Metal1": 5.0, "Metal2": 5.0, "Metal3": 5.0, "Metal4": 5.0, "Metal5": 5.0, "TopMetal1": 10.0}
CLOCK_SPACE = 1.5
CELL_SPACE = 1.0
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
BIN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# LEF: routing widths and macro sizes
# ------------------------------------------------------------------------------

widths = {}
sizes = {}
for path in args.lef:
    layer = macro = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1 and macro is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
for layer in OUTLINE_SPACE:
    if layer not in widths:
        sys.exit("check_fill: no width of %s in the LEF files" % layer)

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit("check_fill: no units or die area in " + args.def_file)
dbu = float(units.group(1))
die = [int(value) / dbu for value in die.groups()]


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


forbidden = defaultdict(list)


def forbid(layer, kind, box, grow):
    x0, y0, x1, y1 = box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow
    for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
            forbidden[(layer, bx, by)].append((kind, x0, y0, x1, y1))


def conflict(layer, box):
    x0, y0, x1, y1 = box
    for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
            for kind, ox0, oy0, ox1, oy1 in forbidden.get((layer, bx, by), ()):
                if x0 < ox1 - 1e-6 and ox0 < x1 - 1e-6 and y0 < oy1 - 1e-6 and oy0 < y1 - 1e-6:
                    return kind
    return None


# Rows: their width follows from the site count and step
rows = 0
for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
    height = 3.78
    forbid("Metal1", "row", (x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu + height), CELL_SPACE)
    rows += 1

# Macros and their orientations
macros = 0
for match in re.finditer(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
    master, x, y, orient = match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)
    if not master.startswith("RM_IHPSG13"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    for layer in MACRO_LAYERS:
        forbid(layer, "macro", (x, y, x + width, y + height), CELL_SPACE)
    macros += 1

# Clock nets' wires: each segment between two points on one layer
clock_nets = 0
clock_segments = 0
for net in re.split(r"\n\s*- ", section("NETS")):
    if "+ USE CLOCK" not in net:
        continue
    clock_nets += 1
    for chunk in re.split(r"\+ ROUTED |\bNEW ", net)[1:]:
        words = chunk.split()
        layer = words[0]
        if layer not in widths:
            continue
        half = widths[layer] / 2
        points = []
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", chunk):
            if point.group(1) == "*" and not points:
                continue
            x = int(point.group(1)) / dbu if point.group(1) != "*" else points[-1][0]
            y = int(point.group(2)) / dbu if point.group(2) != "*" else points[-1][1]
            points.append((x, y))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            box = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
            forbid(layer, "clock", box, CLOCK_SPACE)
            clock_segments += 1
if clock_nets == 0 or clock_segments == 0:
    sys.exit("check_fill: no routed clock net in " + args.def_file)
if rows == 0 or macros == 0:
    sys.exit("check_fill: no rows or macros in " + args.def_file)

# ------------------------------------------------------------------------------
# Fill tiles
# ------------------------------------------------------------------------------

tiles = defaultdict(int)
near_edge = defaultdict(int)
too_wide = defaultdict(int)
conflicts = defaultdict(int)
examples = []
layer = None
for line in section("FILLS").splitlines():
    found = re.match(r"\s*- LAYER (\S+)", line)
    if found:
        layer = found.group(1)
    for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
        if layer is None:
            sys.exit("check_fill: unread line in FILLS: " + line.strip())
        box = [int(value) / dbu for value in rect.groups()]
        tiles[layer] += 1
        if layer not in OUTLINE_SPACE:
            continue
        edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        if edge < OUTLINE_SPACE[layer] - 1e-6:
            near_edge[layer] += 1
            examples.append("%s tile at (%.3f %.3f) %.3f um from the outline" % (layer, box[0], box[1], edge))
        if min(box[2] - box[0], box[3] - box[1]) > WIDEST[layer] + 1e-6:
            too_wide[layer] += 1
        kind = conflict(layer, box)
        if kind:
            conflicts[kind] += 1
            examples.append("%s tile at (%.3f %.3f) nearer a %s than its bound" % (layer, box[0], box[1], kind))

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

misses = 0


def record(name, value, bound, ok):
    global misses
    print("%-28s %-24s %-14s %s" % (name, value, bound, "PASS" if ok else "MISS"))
    misses += 0 if ok else 1


print("%-28s %-24s %-14s %s" % ("figure", "value", "bound", "result"))
for layer in OUTLINE_SPACE:
    record("fill_tiles " + layer, tiles[layer], "> 0", tiles[layer] > 0)
for layer in sorted(set(tiles) - set(OUTLINE_SPACE)):
    record("fill_tiles " + layer, tiles[layer], "0", False)
for layer in OUTLINE_SPACE:
    record("outline_space " + layer, "%d tiles nearer" % near_edge[layer], ">= %g um" % OUTLINE_SPACE[layer], near_edge[layer] == 0)
    record("widest_tile " + layer, "%d tiles wider" % too_wide[layer], "<= %g um" % WIDEST[layer], too_wide[layer] == 0)
for kind, bound in (("row", CELL_SPACE), ("macro", CELL_SPACE), ("clock", CLOCK_SPACE)):
    record("space_to_" + kind, "%d tiles nearer" % conflicts[kind], ">= %g um" % bound, conflicts[kind] == 0)
print("read: %d rows, %d macros, %d clock nets with %d wire segments" % (rows, macros, clock_nets, clock_segments))
for example in examples[:10]:
    print("  " + example)
if misses:
    print("check_fill: FAIL, %d figures missed" % misses)
    sys.exit(1)
print("check_fill: PASS")
