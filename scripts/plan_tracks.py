#!/usr/bin/env python3
# ==============================================================================
# plan_tracks.py: macro pin edges and free tracks of the plan
# ==============================================================================

import argparse
import math
import re
import sys

TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
SETTINGS = ("core_margin", "macro_halo", "fifo_bank_halo", "pin_channel", "eb_cut", "fifo_cut",
            "layer_adjustment", "signal_layers")
SIDES = ("south", "north", "west", "east")
OPPOSITE = {"south": "north", "north": "south", "west": "east", "east": "west"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun("cannot read %s (%s)" % (path, error.strerror))


# ------------------------------------------------------------------------------
# Flow settings and macro plan
# ------------------------------------------------------------------------------

def read_settings(path):
    text = read_text(path)
    values = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text, re.M):
        values.setdefault(match.group(1), match.group(2).strip("{}").split())
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise CannotRun("%s sets no %s" % (path, ", ".join(missing)))
    settings = {name: float(values[name][0]) for name in SETTINGS[:6]}
    words = values["layer_adjustment"]
    settings["adjustment"] = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    settings["signal_layers"] = values["signal_layers"][0].split("-")
    return settings


def read_plan(path):
    patterns = re.findall(r"\{([^{}\s]+\$)\}", read_text(path))
    if not patterns:
        raise CannotRun("%s places no macros" % path)
    return patterns


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Library:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}

    def um(self, word):
        return int(round(float(word) * self.dbu))

    def read(self, path):
        text = read_text(path)
        blocks = 0
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            self.read_layer(match.group(1), match.group(2))
            blocks += 1
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.M | re.S):
            self.vias[match.group(1)] = self.read_rects(match.group(2))
            blocks += 1
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            self.read_macro(match.group(1), match.group(2))
            blocks += 1
        if blocks == 0:
            raise CannotRun("%s holds no LAYER, VIA or MACRO section" % path)

    def read_layer(self, name, body):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        layer = {"type": kind.group(1) if kind else None}
        self.layer_order.append(name)
        self.layers[name] = layer
        if layer["type"] != "ROUTING":
            return
        for key in ("DIRECTION", "PITCH", "WIDTH"):
            found = re.search(r"^\s*%s\s+(\S+)" % key, body, re.M)
            if not found:
                raise CannotRun("routing layer %s has no %s" % (name, key))
            layer[key.lower()] = found.group(1)
        layer["width"] = self.um(layer["width"])
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        plain = re.search(r"^\s*SPACING\s+(\S+)\s*;", body, re.M)
        if table:
            head, *rows = table.group(1).split("WIDTH")
            layer["runs"] = [self.um(value) for value in head.split()]
            layer["spacing"] = [(self.um(row.split()[0]), [self.um(value) for value in row.split()[1:]])
                                for row in rows]
        elif plain:
            layer["runs"] = [0]
            layer["spacing"] = [(0, [self.um(plain.group(1))])]
        else:
            raise CannotRun("routing layer %s has no spacing" % name)

    def read_rects(self, body):
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [self.um(word) for word in words[1:] if word != "MASK"][-4:]
                rects.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        return rects

    def read_macro(self, name, body):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        if not size:
            raise CannotRun("macro %s has no SIZE" % name)
        macro = {"size": (self.um(size.group(1)), self.um(size.group(2))), "pins": {}, "obstructions": []}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            macro["pins"][pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": self.read_rects(pin.group(2)),
            }
        obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        if obstruction:
            macro["obstructions"] = self.read_rects(obstruction.group(1))
        self.macros[name] = macro

    def spacing(self, layer, width, run):
        rule = self.layers[layer]
        row = [values for low, values in rule["spacing"] if width >= low][-1]
        column = max(index for index, low in enumerate(rule["runs"]) if run >= low)
        return row[min(column, len(row) - 1)]


# ------------------------------------------------------------------------------
# Placement geometry
# ------------------------------------------------------------------------------

# Point of a master's frame placed at x y in a DEF orientation
def transform(point, size, origin, orient):
    px, py = point
    width, height = size
    x, y = origin
    moved = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
    }[orient]
    return x + moved[0], y + moved[1]


def transform_rect(rect, size, origin, orient):
    layer, x0, y0, x1, y1 = rect
    ax, ay = transform((x0, y0), size, origin, orient)
    bx, by = transform((x1, y1), size, origin, orient)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def footprint(size, orient):
    return size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M)
        if not units or not die:
            raise CannotRun("%s has no UNITS or DIEAREA" % path)
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", self.text, re.M):
            for layer in match.group(5).split():
                self.tracks[(layer, match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
        if not self.tracks:
            raise CannotRun("%s has no TRACKS" % path)

    def row_height(self):
        heights = sorted(set(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", self.text, re.M)))
        steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
        if not steps:
            raise CannotRun("%s has too few rows for a row height" % self.path)
        return min(steps)

    def section(self, name, required=True):
        start = re.search(r"^%s \d+ ;" % name, self.text, re.M)
        end = re.compile(r"^END %s\b" % name, re.M).search(self.text, start.end()) if start else None
        if not end:
            if required:
                raise CannotRun("%s has no %s section" % (self.path, name))
            return ""
        return self.text[start.end():end.start()]

    def statements(self, name, required=True):
        return re.split(r"\n\s*- ", "\n" + self.section(name, required))[1:]

    def read_components(self):
        placed = {}
        for statement in self.statements("COMPONENTS"):
            words = statement.split(None, 2)
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if location:
                placed[words[0]] = (words[1], (int(location.group(1)), int(location.group(2))), location.group(3))
        if not placed:
            raise CannotRun("%s places no components" % self.path)
        return placed

    def read_pins(self):
        pins = {}
        for statement in self.statements("PINS"):
            name = statement.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            pins[name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "at": (int(location.group(1)), int(location.group(2))) if location else None,
                "special": "+ SPECIAL" in statement,
            }
        return pins

    def read_nets(self):
        nets = {}
        wiring = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b")
        for statement in self.statements("NETS"):
            name = statement.split(None, 1)[0]
            end = wiring.search(statement)
            head = statement[:end.start()] if end else statement
            use = re.search(r"\+ USE (\w+)", statement)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s+SYNTHESIZED)?\s*\)", head[len(name):])
            nets[name] = {"use": use.group(1) if use else "SIGNAL", "connections": connections}
        if not nets:
            raise CannotRun("%s has no nets" % self.path)
        return nets

    # Supply shapes as (layer, x0, y0, x1, y1). Paths end flush at their
    # points, which is how the power grid writes them.
    def read_supply(self, library):
        vias = dict(library.vias)
        vias.update(self.read_vias())
        shapes = []
        for statement in self.statements("SPECIALNETS"):
            words = statement.split()
            index = 1
            layer = None
            width = 0
            last = None
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and (word == "NEW" or words[index - 1] == "+"):
                    index += 2 if word == "SHIELD" else 1
                    layer, width, last = words[index], int(words[index + 1]), None
                    index += 2
                    continue
                if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    index += 3
                    points = []
                    while index < len(words) and words[index] == "(":
                        points.append((int(words[index + 1]), int(words[index + 2])))
                        index += 4
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    layer, last = None, None
                    continue
                if word == "+":
                    option = words[index + 1] if index + 1 < len(words) else ""
                    if option in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    if option not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                        layer, last = None, None
                    index += 1
                    continue
                if word == "(" and layer:
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    index += 3
                    while words[index] != ")":
                        index += 1
                    index += 1
                    if last and width:
                        half = width // 2
                        if x == last[0]:
                            shapes.append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
                        else:
                            shapes.append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                    last = (x, y)
                    continue
                if layer and last and word != ";":
                    if word not in vias:
                        raise CannotRun("%s: via %s of the supply grid is defined nowhere" % (self.path, word))
                    for via_layer, x0, y0, x1, y1 in vias[word]:
                        shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                index += 1
        if not shapes:
            raise CannotRun("%s has no supply shapes" % self.path)
        return shapes

    def read_vias(self):
        vias = {}
        for statement in self.statements("VIAS", required=False):
            name = statement.split()[0]
            fields = {}
            for match in re.finditer(r"\+ (\w+)((?: +[^+;\s]+)*)", statement):
                fields[match.group(1)] = match.group(2).split()
            if "VIARULE" in fields:
                vias[name] = self.generated_via(name, fields)
                continue
            rects = []
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                rects.append((match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if not rects:
                raise CannotRun("%s: via %s has neither a rule nor rectangles" % (self.path, name))
            vias[name] = rects
        return vias

    # Metal of a generated via: the cut array, centred on the via's origin,
    # with each layer's enclosure and offset
    def generated_via(self, name, fields):
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if key not in fields:
                raise CannotRun("%s: via %s has no %s" % (self.path, name, key))
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        span_x = columns * cut_x + (columns - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        rects = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (fields["LAYERS"][0], bottom_x, bottom_y, offsets[0], offsets[1]),
                (fields["LAYERS"][2], top_x, top_y, offsets[2], offsets[3])):
            centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
            half_x, half_y = span_x / 2 + enclose_x, span_y / 2 + enclose_y
            rects.append((layer, int(centre_x - half_x), int(centre_y - half_y), int(centre_x + half_x),
                          int(centre_y + half_y)))
        return rects


# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

def edge_of(rect, box):
    _, x0, y0, x1, y1 = rect
    touches = (("south", y0 <= box[1]), ("north", y1 >= box[3]), ("west", x0 <= box[0]), ("east", x1 >= box[2]))
    for side, touching in touches:
        if touching:
            return side
    return "inside"


# Nearest macro across a pin edge. A gap wider than a pin channel with both
# keep-outs counts as the core band.
def facing(label, side, macros, settings, dbu):
    box = macros[label]["box"]
    vertical = side in ("south", "north")
    nearest = None
    for other, macro in macros.items():
        if other == label:
            continue
        other_box = macro["box"]
        if vertical:
            overlap = min(box[2], other_box[2]) - max(box[0], other_box[0])
            gap = box[1] - other_box[3] if side == "south" else other_box[1] - box[3]
        else:
            overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
            gap = box[0] - other_box[2] if side == "west" else other_box[0] - box[2]
        if overlap > 0 and gap >= 0 and (nearest is None or gap < nearest[1]):
            nearest = (other, gap)
    if nearest is None:
        return "die edge", "-", "-"
    other, gap = nearest
    other_pins = OPPOSITE[side] in macros[other]["pin_sides"]
    channel = (settings["pin_channel"] + 2 * settings["macro_halo"]) * dbu
    if gap > channel:
        kind = "core band"
    elif other_pins:
        kind = "channel"
    else:
        kind = "macro back"
    opposite = "%s %s%s" % (other, OPPOSITE[side], " (pins)" if other_pins else " (back)")
    return kind, opposite, "%.2f" % (gap / dbu)


# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks of a layer across a cut box, and those that a shape inside the box
# comes within half a wire and the spacing of
def tracks_across(layer, box, library, design, shapes):
    rule = library.layers[layer]
    vertical = rule["direction"] == "VERTICAL"
    key = (layer, "X" if vertical else "Y")
    if key not in design.tracks:
        raise CannotRun("%s has no %s tracks of %s" % (design.path, key[1], layer))
    start, count, step = design.tracks[key]
    low, high = (box[0], box[2]) if vertical else (box[1], box[3])
    along_low, along_high = (box[1], box[3]) if vertical else (box[0], box[2])
    first = max(0, -((start - low) // step))
    last = min(count - 1, (high - start) // step)
    raw = max(0, last - first + 1)
    covered = {"supply": set(), "macro": set()}
    half = rule["width"] // 2
    for source, shape_layer, x0, y0, x1, y1 in shapes:
        if shape_layer != layer:
            continue
        across_low, across_high, shape_low, shape_high = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
        if shape_low >= along_high or shape_high <= along_low:
            continue
        run = min(shape_high, along_high) - max(shape_low, along_low)
        reach = half + library.spacing(layer, min(x1 - x0, y1 - y0), run)
        lowest = max(first, (across_low - reach - start) // step + 1)
        highest = min(last, -((start - across_high - reach) // step) - 1)
        if lowest <= highest:
            covered[source].update(range(lowest, highest + 1))
    free = raw - len(covered["supply"] | covered["macro"])
    return raw, len(covered["supply"]), len(covered["macro"]), free


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Report the pin edges and free tracks of the macro plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--plan", default="flow/macro_plan.tcl")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        lines = report(args)
    except CannotRun as error:
        print("plan_tracks: cannot run, %s" % error, file=sys.stderr)
        return 2
    text = "".join(line.rstrip() + "\n" for line in lines)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


def report(args):
    settings = read_settings(args.settings)
    patterns = read_plan(args.plan)
    design = Design(args.def_file)
    dbu = design.dbu
    library = Library(dbu)
    library.read(args.tech_lef)
    library.read(args.cell_lef)
    for path in args.macro_lef:
        library.read(path)

    names = library.layer_order
    for end in settings["signal_layers"]:
        if end not in library.layers or library.layers[end]["type"] != "ROUTING":
            raise CannotRun("%s has no routing layer %s" % (args.tech_lef, end))
    first, last = (names.index(end) for end in settings["signal_layers"])
    signal_layers = [name for name in names[first:last + 1] if library.layers[name]["type"] == "ROUTING"]
    for tie in TIE_CELLS:
        if tie not in library.macros:
            raise CannotRun("%s has no %s" % (args.cell_lef, tie))

    components = design.read_components()
    top_pins = design.read_pins()
    supply = design.read_supply(library)
    nets = design.read_nets()

    # Planned macros
    macros = {}
    for pattern in patterns:
        found = [name for name in components if re.search(pattern, name)]
        if len(found) != 1:
            raise CannotRun("the plan's macro %s matches %d components of %s" % (pattern, len(found), args.def_file))
        instance = found[0]
        master, origin, orient = components[instance]
        if master not in library.macros:
            raise CannotRun("no LEF holds macro %s of %s" % (master, instance))
        role = re.search(r"element_buffer\W+u_mem_(\d+)|u_bank_(\d+)|output_fifo\W+u_mem_(hi|lo)", instance)
        if not role:
            raise CannotRun("the plan's macro %s is no element buffer, bank or output FIFO" % instance)
        label = ("eb%s" % role.group(1)) if role.group(1) else ("bank%s" % role.group(2)) if role.group(2) \
            else "fifo_%s" % role.group(3)
        size = library.macros[master]["size"]
        width, height = footprint(size, orient)
        macros[label] = {"instance": instance, "master": master, "origin": origin, "orient": orient, "size": size,
                         "box": (origin[0], origin[1], origin[0] + width, origin[1] + height)}
    for label in ("eb0", "eb1", "eb2", "eb3", "fifo_hi", "fifo_lo"):
        if label not in macros:
            raise CannotRun("the plan names no %s" % label)
    banks = [label for label in macros if label.startswith("bank")]
    if not banks:
        raise CannotRun("the plan names no banks")

    # Macro pins and shapes
    macro_shapes = []
    pin_at = {}
    for label, macro in macros.items():
        place = (macro["size"], macro["origin"], macro["orient"])
        lef = library.macros[macro["master"]]
        macro["pins"] = {}
        for pin, view in lef["pins"].items():
            rects = [transform_rect(rect, *place) for rect in view["rects"]]
            macro_shapes.extend(("macro",) + rect for rect in rects)
            if not rects:
                continue
            _, x0, y0, x1, y1 = rects[0]
            pin_at[(macro["instance"], pin)] = ((x0 + x1) // 2, (y0 + y1) // 2)
            if view["use"] in ("SIGNAL", "CLOCK", "ANALOG"):
                macro["pins"][pin] = (edge_of(rects[0], macro["box"]), sorted(set(rect[0] for rect in rects)))
        macro_shapes.extend(("macro",) + transform_rect(rect, *place) for rect in lef["obstructions"])
        macro["pin_sides"] = set(side for side, _ in macro["pins"].values())
    shapes = [("supply",) + shape for shape in supply] + macro_shapes

    # Net drivers
    connected = {}
    for net, record in nets.items():
        for connection in record["connections"]:
            connected[connection] = net

    def drivers(net):
        found = []
        for instance, pin in nets[net]["connections"]:
            if instance == "PIN":
                if top_pins.get(pin, {}).get("direction") == "INPUT":
                    found.append((instance, pin, None))
                continue
            if instance not in components:
                raise CannotRun("net %s connects %s, which is not placed" % (net, instance))
            master = components[instance][0]
            if master not in library.macros:
                raise CannotRun("no LEF holds %s of %s" % (master, instance))
            view = library.macros[master]["pins"].get(pin)
            if view is None:
                raise CannotRun("%s has no pin %s" % (master, pin))
            if view["direction"] in ("OUTPUT", "INOUT"):
                found.append((instance, pin, master))
        return found

    # Table 1: pin edges
    lines = ["plan_tracks: generated by scripts/plan_tracks.py from %s" % args.def_file,
             "plan: core margin %.2f um, eb_cut %.1f um, fifo_cut %.1f um, halo %.1f um, %.1f um on the FIFO's "
             "bank side" % (settings["core_margin"], settings["eb_cut"], settings["fifo_cut"], settings["macro_halo"],
                            settings["fifo_bank_halo"]),
             "",
             "Table 1. Macro pin edges",
             ""]
    columns = "%-8s %-6s %-7s %-11s %-20s %7s %6s %6s %5s %5s %5s  %s"
    lines.append(columns % ("macro", "edge", "layer", "faces", "opposite", "gap_um", "signal", "tied", "ties",
                            "live", "open", "instance"))
    for label in sorted(macros, key=lambda name: (-macros[name]["box"][1], macros[name]["box"][0])):
        macro = macros[label]
        for side in [side for side in SIDES + ("inside",) if side in macro["pin_sides"]]:
            pins = [pin for pin, (edge, _) in macro["pins"].items() if edge == side]
            layers = sorted(set(layer for pin in pins for layer in macro["pins"][pin][1]))
            tied = live = unconnected = 0
            ties = set()
            for pin in pins:
                net = connected.get((macro["instance"], pin))
                if net is None:
                    unconnected += 1
                    continue
                found = drivers(net)
                if found and all(master in TIE_CELLS for _, _, master in found):
                    tied += 1
                    ties.update(instance for instance, _, _ in found)
                else:
                    live += 1
            kind, opposite, gap = facing(label, side, macros, settings, dbu) if side != "inside" else ("-", "-", "-")
            lines.append(columns % (label, side, ",".join(layers), kind, opposite, gap, len(pins), tied, len(ties),
                                    live, unconnected, macro["instance"]))

    # Channels: each outer element buffer channel, and the one between the
    # FIFO pair, with the macros whose pins face into it.
    die = design.die
    eb = {index: macros["eb%d" % index]["box"] for index in range(4)}
    fifo_hi, fifo_lo = macros["fifo_hi"]["box"], macros["fifo_lo"]["box"]
    eb_east = max(box[2] for box in eb.values())
    channels = {
        "eb3/eb2": ((die[0], eb[2][3], eb_east, eb[3][1]), "eb3", "eb2"),
        "eb1/eb0": ((die[0], eb[0][3], eb_east, eb[1][1]), "eb1", "eb0"),
        "fifo": ((fifo_lo[0], fifo_lo[3], die[2], fifo_hi[1]), "fifo_hi", "fifo_lo"),
    }
    for name, (box, upper, lower) in channels.items():
        if box[3] <= box[1]:
            raise CannotRun("%s and %s leave no channel between them" % (upper, lower))

    # Net crossings
    def position(instance, pin):
        if instance == "PIN":
            if pin not in top_pins or top_pins[pin]["at"] is None:
                raise CannotRun("top-level pin %s is not placed" % pin)
            return top_pins[pin]["at"]
        if (instance, pin) in pin_at:
            return pin_at[(instance, pin)]
        master, origin, orient = components[instance]
        size = library.macros[master]["size"] if master in library.macros else (0, 0)
        width, height = footprint(size, orient)
        return origin[0] + width // 2, origin[1] + height // 2

    placed_nets = [[(connection, position(*connection)) for connection in record["connections"]]
                   for record in nets.values() if record["use"] not in ("POWER", "GROUND")]
    crossing = {}
    for name, (box, upper, lower) in channels.items():
        facing_pins = set()
        for label in (upper, lower):
            macro = macros[label]
            for pin, (side, _) in macro["pins"].items():
                edge_y = macro["box"][1] if side == "south" else macro["box"][3] if side == "north" else None
                if edge_y in (box[1], box[3]):
                    facing_pins.add((macro["instance"], pin))
        leaving = 0
        passing = {upper: 0, lower: 0}
        for net in placed_nets:
            inside = outside = False
            above = below = False
            for connection, at in net:
                if connection in facing_pins or (box[0] <= at[0] <= box[2] and box[1] < at[1] < box[3]):
                    inside = True
                    continue
                outside = True
                above = above or at[1] > macros[upper]["box"][3]
                below = below or at[1] < macros[lower]["box"][1]
            if inside and outside:
                leaving += 1
                passing[upper] += above
                passing[lower] += below
        crossing[name] = (leaving, passing)

    # Cuts: vertical cuts count the vertical layers, channel mouths the
    # horizontal ones. A line is widened to one row, centred on it, so that
    # the via stacks on every rail are caught wherever the line falls.
    halo = int(round(settings["macro_halo"] * dbu))
    half_row = design.row_height() // 2
    inner = min(banks, key=lambda label: macros[label]["box"][0])
    column = (eb_east + halo, macros[inner]["box"][0] - halo)
    cuts = []
    for index in (3, 2, 1, 0):
        channel = "eb3/eb2" if index >= 2 else "eb1/eb0"
        box = (die[0], eb[index][1], eb[index][0], eb[index][3])
        cuts.append(("a", "west of eb%d" % index, box, "x %.2f-%.2f" % (box[0] / dbu, box[2] / dbu),
                     box[2] - box[0], "VERTICAL", crossing[channel][1]["eb%d" % index], "pass"))
    for label in ("fifo_hi", "fifo_lo"):
        box = (macros[label]["box"][2], macros[label]["box"][1], die[2], macros[label]["box"][3])
        cuts.append(("b", "east of %s" % label, box, "x %.2f-%.2f" % (box[0] / dbu, box[2] / dbu),
                     box[2] - box[0], "VERTICAL", crossing["fifo"][1][label], "pass"))
    mouths = (("c", "eb3/eb2 east mouth", "eb3/eb2", eb_east), ("c", "eb1/eb0 east mouth", "eb1/eb0", eb_east),
              ("d", "fifo west mouth", "fifo", fifo_lo[0]))
    for group, place, channel, x in mouths:
        low, high = channels[channel][0][1], channels[channel][0][3]
        cuts.append((group, place, (x - half_row, low, x + half_row, high),
                     "x %.2f, y %.2f-%.2f" % (x / dbu, low / dbu, high / dbu), high - low, "HORIZONTAL",
                     crossing[channel][0], "leave"))
    for place, y in (("column at eb1 top", eb[1][3]), ("column at eb2 bottom", eb[2][1])):
        cuts.append(("e", place, (column[0], y - half_row, column[1], y + half_row),
                     "y %.2f, x %.2f-%.2f" % (y / dbu, column[0] / dbu, column[1] / dbu), column[1] - column[0],
                     "VERTICAL", None, ""))

    lines += ["", "Table 2. Tracks across the cuts and channel mouths", ""]
    columns = "%-3s %-21s %-28s %8s %-7s %5s %6s %5s %5s %4s %6s %8s"
    lines.append(columns % ("cut", "place", "span_um", "width_um", "layer", "raw", "supply", "macro", "free",
                            "adj", "usable", "nets"))
    for group, place, box, span, width, direction, count, meaning in cuts:
        layers = [layer for layer in signal_layers if library.layers[layer]["direction"] == direction]
        for row, layer in enumerate(layers):
            raw, by_supply, by_macro, free = tracks_across(layer, box, library, design, shapes)
            adjustment = settings["adjustment"].get(layer, 0.0)
            usable = int(math.floor(free * (1.0 - adjustment) + 1e-9))
            first = row == 0
            nets_text = ("%d %s" % (count, meaning) if count is not None else "-") if first else ""
            lines.append(columns % (group if first else "", place if first else "", span if first else "",
                                    "%.2f" % (width / dbu) if first else "", layer, raw, by_supply, by_macro,
                                    free, "%.2f" % adjustment, usable, nets_text))
    lines += ["",
              "supply and macro count the tracks that a shape of the supply grid or of a macro in the cut comes",
              "within half a wire and the spacing of, so a track under both counts in each. A mouth or column line",
              "is taken one row wide, centred on the line. usable is free less the layer's adjustment, rounded down.",
              "pass counts the nets with pins in the channel beside the macro (a facing pin edge included) and pins",
              "beyond the macro's far edge. leave counts the nets with pins in the channel and outside it."]
    return lines


if __name__ == "__main__":
    sys.exit(main())
