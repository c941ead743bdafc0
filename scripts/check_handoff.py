#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py: hand-off views against the layout and sign-off
# ==============================================================================

import argparse
import difflib
import functools
import hashlib
import os
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
STREAM_PORTS = ("fe_t", "host_t")
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

# The views are timed by the router's own extraction and timer, sign-off by
# its own. On the run 09 layout the two differed by up to 0.07 ns at the
# stream ports and clock roots, and by 2.3% on the longest input path (11.8 ns
# inside the block). A model may therefore differ from sign-off by 50 ps plus
# 3% of the time that the path or tree spends inside the block, which also
# covers the interpolation between table points.
TOLERANCE_NS = 0.05
TOLERANCE_SHARE = 0.03


class CannotRun(Exception):
    pass


class Results:
    def __init__(self):
        self.rows = []

    def record(self, item, value, target, passed):
        self.rows.append((item, str(value), str(target), bool(passed)))

    def failed(self):
        return [row for row in self.rows if not row[3]]

    def write(self, stream, rows):
        print("%-44s %-40s %-34s %s" % ("item", "value", "target", "result"), file=stream)
        print("-" * 126, file=stream)
        for item, value, target, passed in rows:
            print("%-44s %-40s %-34s %s" % (item, value, target, "ok" if passed else "MISS"), file=stream)
        print("-" * 126, file=stream)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun("cannot read %s" % path)
    return path.read_text()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def tolerance(inside_ns):
    return TOLERANCE_NS + TOLERANCE_SHARE * max(inside_ns, 0.0)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_tokens(path):
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.at = 0
        self.units = None
        self.macros = {}

    def fail(self, message):
        line = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CannotRun("%s line %d: %s" % (self.path, line, message))

    def next(self):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        word = self.tokens[self.at][0]
        self.at += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.at -= 1
            self.fail("expected %s, found %s" % (wanted, word))

    def micron(self, word):
        try:
            value = float(word)
        except ValueError:
            self.fail("not a number: %s" % word)
        return int(round(value * self.units))

    def read(self):
        while self.at < len(self.tokens):
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                self.read_units()
            elif word == "MACRO":
                self.read_macro(self.next())
            elif word == "END":
                self.expect("LIBRARY")
                if self.at != len(self.tokens):
                    self.fail("text after END LIBRARY")
                return self
            else:
                self.at -= 1
                self.fail("unparsed statement %s" % word)
        self.fail("no END LIBRARY")

    def read_units(self):
        while True:
            words = [self.next()]
            if words[0] == "END":
                self.expect("UNITS")
                break
            self.at -= 1
            words = self.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                self.units = int(words[2])
            else:
                self.fail("unparsed unit %s" % " ".join(words))
        if not self.units:
            self.fail("no DATABASE MICRONS")

    def read_macro(self, name):
        if self.units is None:
            self.fail("MACRO before UNITS")
        macro = {"size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obstructions": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.at -= 1
                    self.fail("END of macro %s expected" % name)
                break
            if word in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                self.statement()
            elif word == "FOREIGN":
                words = self.statement()
                macro["foreign"] = tuple(self.micron(value) for value in words[1:3]) if len(words) >= 3 else (0, 0)
            elif word == "ORIGIN":
                words = self.statement()
                macro["origin"] = (self.micron(words[0]), self.micron(words[1]))
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("unparsed SIZE")
                macro["size"] = (self.micron(words[0]), self.micron(words[2]))
            elif word == "PIN":
                pin_name = self.next()
                macro["pins"][pin_name] = self.read_pin(pin_name)
            elif word == "OBS":
                macro["obstructions"] = self.read_shapes()
            else:
                self.at -= 1
                self.fail("unparsed macro statement %s" % word)
        self.macros[name] = macro

    def read_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.at -= 1
                    self.fail("END of pin %s expected" % name)
                return pin
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "SHAPE" or word.startswith("ANTENNA"):
                self.statement()
            elif word == "PORT":
                pin["shapes"].extend(self.read_shapes())
            else:
                self.at -= 1
                self.fail("unparsed pin statement %s" % word)

    def read_shapes(self):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement()
                layer = words[0]
            elif word == "CLASS":
                self.statement()
            elif word == "RECT":
                words = self.statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    self.fail("unparsed RECT")
                x1, y1, x2, y2 = (self.micron(value) for value in words)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                self.at -= 1
                self.fail("unparsed shape statement %s" % word)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def read_def_pins(path):
    design = None
    units = None
    die = None
    text = []
    state = "head"
    with open(path) as stream:
        for line in stream:
            if state == "head":
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise CannotRun("%s: DIEAREA is not a rectangle" % path)
                    die = tuple(int(value) for point in points for value in point)
                elif words[:1] == ["PINS"]:
                    state = "pins"
            elif state == "pins":
                if line.split()[:2] == ["END", "PINS"]:
                    state = "done"
                    break
                text.append(line)
    if state != "done" or design is None or units is None or die is None:
        raise CannotRun("%s: no complete DESIGN, UNITS, DIEAREA and PINS" % path)

    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CannotRun("%s: unparsed pin statement %s" % (path, " ".join(words[:6])))
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        ports = [port]
        at = 2

        def point(at):
            if words[at] != "(" or words[at + 3] != ")":
                raise CannotRun("%s: pin %s: unparsed point" % (path, name))
            return int(words[at + 1]), int(words[at + 2]), at + 4

        while at < len(words):
            if words[at] != "+":
                raise CannotRun("%s: pin %s: unparsed %s" % (path, name, words[at]))
            keyword = words[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[at]
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if port:
                    port = []
                    ports.append(port)
            elif keyword == "LAYER":
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                x1, y1, at = point(at)
                x2, y2, at = point(at)
                port.append(["shape", layer, x1, y1, x2, y2])
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, at = point(at)
                orient = words[at]
                at += 1
                if orient not in ORIENTATIONS:
                    raise CannotRun("%s: pin %s: orientation %s" % (path, name, orient))
                port.append(["place", x, y, orient])
            else:
                raise CannotRun("%s: pin %s: unparsed + %s" % (path, name, keyword))

        for port in ports:
            places = [item for item in port if item[0] == "place"]
            shapes = [item for item in port if item[0] == "shape"]
            if shapes and len(places) != 1:
                raise CannotRun("%s: pin %s has a port without one placement" % (path, name))
            for _, layer, x1, y1, x2, y2 in shapes:
                _, x, y, orient = places[0]
                turn = ORIENTATIONS[orient]
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"].append((layer, x + min(ax, bx) - die[0], y + min(ay, by) - die[1],
                                      x + max(ax, bx) - die[0], y + max(ay, by) - die[1]))
        pins[name] = pin
    return design, units, (die[2] - die[0], die[3] - die[1]), pins


def edge_of(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    edges = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == width),
                                         ("south", y1 == 0), ("north", y2 == height)) if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


# ------------------------------------------------------------------------------
# Abstract against the layout
# ------------------------------------------------------------------------------

def check_abstract(results, lef_path, def_path):
    lef = LefReader(lef_path).read()
    design, def_units, die, def_pins = read_def_pins(def_path)
    if len(lef.macros) != 1 or design not in lef.macros:
        raise CannotRun("%s holds macros %s, not just %s" % (lef_path, sorted(lef.macros), design))
    if lef.units != def_units:
        raise CannotRun("LEF units %d against DEF units %d" % (lef.units, def_units))
    macro = lef.macros[design]
    um = float(def_units)

    size = macro["size"]
    results.record("lef size", "%.3f x %.3f" % (size[0] / um, size[1] / um) if size else "none",
                   "die %.3f x %.3f" % (die[0] / um, die[1] / um), size == die)
    results.record("lef origin", macro["origin"], (0, 0), macro["origin"] == (0, 0))

    lef_names = set(macro["pins"])
    def_names = set(def_pins)
    results.record("pins in lef only", len(lef_names - def_names), 0, not lef_names - def_names)
    results.record("pins in def only", len(def_names - lef_names), 0, not def_names - lef_names)
    for name in sorted(lef_names ^ def_names)[:10]:
        results.record("  pin " + name, "lef" if name in lef_names else "def", "both", False)

    signal = 0
    supply = 0
    edges = {}
    for name in sorted(lef_names & def_names):
        lef_pin = macro["pins"][name]
        def_pin = def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            results.record("pin %s direction" % name, lef_pin["direction"], def_pin["direction"], False)
        if lef_pin["use"] != def_pin["use"]:
            results.record("pin %s use" % name, lef_pin["use"], def_pin["use"], False)
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if not lef_shapes:
            results.record("pin %s shapes" % name, 0, "at least 1", False)
            continue
        if lef_shapes != def_shapes:
            first = lef_shapes[0]
            wanted = def_shapes[0] if def_shapes else "none"
            results.record("pin %s shape" % name, "%s %.3f %.3f" % (first[0], first[1] / um, first[2] / um),
                           "%s %.3f %.3f" % (wanted[0], wanted[1] / um, wanted[2] / um) if def_shapes else "none",
                           False)
        if lef_pin["use"] in ("POWER", "GROUND"):
            supply += 1
            layers = sorted({shape[0] for shape in lef_shapes})
            results.record("supply %s layers" % name, " ".join(layers), SUPPLY_LAYER, layers == [SUPPLY_LAYER])
            results.record("supply %s straps" % name, len(lef_shapes), "%d in the DEF" % len(def_shapes),
                           len(lef_shapes) == len(def_shapes))
            continue
        signal += 1
        if len(lef_shapes) != 1:
            results.record("pin %s shapes" % name, len(lef_shapes), 1, False)
        lef_edge = edge_of(lef_shapes[0], die)
        def_edge = edge_of(def_shapes[0], die) if def_shapes else "none"
        if lef_edge not in ("north", "south", "east", "west") or lef_edge != def_edge:
            results.record("pin %s edge" % name, lef_edge, def_edge, False)
        edges.setdefault((lef_edge, lef_shapes[0][0]), []).append((name, lef_shapes[0]))

    results.record("signal pins", signal, "every DEF signal pin", signal == sum(
        1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND")))
    results.record("supply pins", supply, "VDD and VSS", supply == 2)

    on_free = [shape for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == FREE_LAYER]
    on_free += [shape for shape in macro["obstructions"] if shape[0] == FREE_LAYER]
    results.record("shapes on " + FREE_LAYER, len(on_free), 0, not on_free)
    blocked = sorted({shape[0] for shape in macro["obstructions"]}, key=lambda layer: (
        BLOCKED_LAYERS.index(layer) if layer in BLOCKED_LAYERS else 99, layer))
    results.record("obstruction layers", " ".join(blocked) or "none", "%s to %s" % (BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1]),
                   blocked == list(BLOCKED_LAYERS))

    # Pins by edge, in order along the edge, for the integration notes
    summary = []
    for (edge, layer), found in sorted(edges.items()):
        along = 2 if edge in ("west", "east") else 1
        found.sort(key=lambda item: item[1][along])
        first, last = found[0][1], found[-1][1]
        summary.append("%-6s %-7s %3d pins, %.2f to %.2f um: %s ... %s" % (
            edge, layer, len(found), first[along] / um, last[along] / um, found[0][0], found[-1][0]))
    return design, {name: pin["direction"] for name, pin in def_pins.items()
                    if pin["use"] not in ("POWER", "GROUND")}, summary


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_signoff(folder):
    folder = Path(folder)
    report = json.loads(read_text(folder / "report.json"))
    corners = {}
    for mode in MODES:
        found = sorted(path for path in (folder / "timing" / mode).glob("*") if path.is_dir()) \
            if (folder / "timing" / mode).is_dir() else []
        for corner in CORNERS:
            named = [path for path in found if path.name.startswith(corner + "_")]
            if len(named) != 1:
                raise CannotRun("%s: %d timing folders of mode %s at the %s corner" % (folder, len(named), mode, corner))
            corners[mode, corner] = named[0]
    return report, corners


@functools.lru_cache(maxsize=None)
def read_signoff_timing(folder):
    facts = {"setup": {}, "output": {}, "sinks": {}, "sink_pins": {}, "reference": {}, "period": {},
             "uncertainty": {}, "input_delay": {}, "output_delay": {}, "derate": {"early": 1.0, "late": 1.0}}
    for line in read_text(Path(folder) / "sta.tsv").splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and fields[1] == "max":
            slack = float(fields[4])
            if fields[2] == "setup" and fields[6].startswith(STREAM_PORTS):
                facts["setup"][fields[6]] = min(slack, facts["setup"].get(fields[6], slack))
            elif fields[2] == "output setup" and fields[5].startswith(STREAM_PORTS):
                facts["output"][fields[5]] = min(slack, facts["output"].get(fields[5], slack))
        elif kind == "sink":
            facts["sinks"].setdefault(fields[1], []).append(float(fields[3]))
            facts["sink_pins"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif kind == "reference":
            facts["reference"][fields[1]] = float(fields[3])
        elif kind == "clock":
            facts["period"][fields[1]] = float(fields[2])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            facts["uncertainty"][fields[4]] = float(fields[3])
        elif kind == "sdc" and fields[1] == "set_timing_derate" and len(fields) == 4:
            facts["derate"][fields[2].lstrip("-")] = float(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            port = fields[-1].split(":", 1)[1]
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            facts[fields[1][4:]][port] = (float(fields[2]), clock)
    return facts


# ------------------------------------------------------------------------------
# Timing models against sign-off
# ------------------------------------------------------------------------------

def liberty_summary(path):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text, re.M):
        pins[match.group(1)] = match.group(2)
    return (library.group(1) if library else None, cells,
            float(voltage.group(1)) if voltage else None, pins)


def corner_voltage(name):
    match = re.search(r"_(\d+)p(\d+)V_", name)
    return float("%s.%s" % match.groups()) if match else None


def run_timer(timer, model, cell_liberty, sdc, mode, corner, out, log):
    environment = {"MODEL": str(model), "CELL_LIBERTY": str(cell_liberty), "SDC": str(sdc),
                   "MODE": mode, "CORNER": corner, "OUT": str(out)}
    command = ["env"] + ["%s=%s" % item for item in environment.items()] + shlex.split(timer) + \
        [str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(out).is_file():
        tail = read_text(log).strip().splitlines()[-3:]
        raise CannotRun("timer on %s ended with %d: %s" % (model, status, " / ".join(tail)))
    found = {"setup": {}, "output": {}, "insertion": {}}
    for line in read_text(out).splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("setup", "output") and len(fields) == 4:
            found[fields[0]][fields[1]] = None if fields[3] == "-" else float(fields[3])
        elif fields[0] == "insertion" and len(fields) == 4:
            found["insertion"][fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            raise CannotRun("%s: unparsed line %s" % (out, line))
    return found


def check_models(results, args, ports, report, corners, plain):
    handoff = Path(args.handoff)
    work = Path(args.work)
    figures = report.get("figures", {})
    worst = {}
    for mode in MODES:
        for corner in CORNERS:
            if args.only and "%s-%s" % (mode, corner) not in args.only:
                continue
            folder = corners[mode, corner]
            label = "%s %s" % (mode, corner)
            model = handoff / ("bayard_bf_%s_%s.lib" % (mode, corner))
            library, cells, voltage, pins = liberty_summary(model)
            results.record("%s library" % label, library, "bayard_bf_%s_%s" % (mode, corner),
                           library == "bayard_bf_%s_%s" % (mode, corner) and cells == ["bayard_bf"])
            results.record("%s voltage" % label, voltage, corner_voltage(folder.name),
                           voltage is not None and voltage == corner_voltage(folder.name))
            wrong = sorted(name for name in set(pins) | set(ports) if pins.get(name) != ports.get(name, "").lower())
            results.record("%s pins against the DEF" % label, "%d differ" % len(wrong), "0", not wrong)
            for name in wrong[:5]:
                results.record("  pin " + name, pins.get(name, "missing"), ports.get(name, "missing").lower(), False)

            if mode not in plain:
                results.record("%s timing" % label, "not run", "plain SDC", False)
                continue

            # The model's top level has no registers, so its ports count from
            # the clock pin, and the reference register is taken off a copy.
            cell_liberty = Path(args.cell_liberty.replace("{corner}", folder.name))
            sdc = work / ("%s_%s.sdc" % (mode, corner))
            sdc.write_text(without_reference(read_text(handoff / ("bayard_bf_%s.sdc" % mode))))
            found = run_timer(args.timer, model, cell_liberty, sdc, mode, corner,
                              work / ("%s_%s.tsv" % (mode, corner)), work / ("%s_%s.log" % (mode, corner)))
            facts = read_signoff_timing(folder)
            derate = facts["derate"]
            sdc_worst = figures.get("setup_slack_%s_%s_ns" % (mode, folder.name))
            if sdc_worst is None:
                raise CannotRun("report.json has no setup_slack_%s_%s_ns" % (mode, folder.name))

            # Outputs: sign-off times each port, so the slacks compare both ways.
            # Where the mode counts port budgets from a reference register, the
            # model's port takes the clock at the pin instead, so the reference's
            # late arrival is taken off sign-off's slack.
            spread = []
            for port in sorted(set(facts["output"]) | {name for name in found["output"] if found["output"][name] is not None}):
                delay, clock = facts["output_delay"].get(port, (None, None))
                signoff = facts["output"].get(port)
                mine = found["output"].get(port)
                if signoff is None or mine is None or delay is None:
                    results.record("%s output %s" % (label, port), mine, "sign-off %s" % signoff, False)
                    continue
                shift = facts["reference"].get(clock, 0.0) * derate["late"]
                expected = signoff - shift
                inside = facts["period"][clock] - facts["uncertainty"].get(clock, 0.0) - delay - expected
                allowed = tolerance(inside)
                spread.append((abs(mine - expected), inside))
                results.record("%s output %s" % (label, port), "%.3f ns" % mine,
                               "%.3f +- %.3f" % (expected, allowed), abs(mine - expected) <= allowed)

            # Inputs: sign-off lists each endpoint's worst path only, so a port's
            # own worst path can hide behind another start. The model may not
            # promise more than any path that sign-off saw from the port, nor
            # less than the worst path of the whole mode. A model cannot credit
            # the clock path that the port's capture shares with nothing else,
            # so it may lose the derates' spread over the clock's insertion.
            for port in sorted(set(facts["setup"]) | {name for name in found["setup"] if found["setup"][name] is not None}):
                delay, clock = facts["input_delay"].get(port, (None, None))
                mine = found["setup"].get(port)
                if mine is None or delay is None:
                    results.record("%s input %s" % (label, port), mine, "an arc", False)
                    continue
                shift = facts["reference"].get(clock, 0.0) * derate["late"]
                budget = facts["period"][clock] - facts["uncertainty"].get(clock, 0.0) - delay
                no_credit = (derate["late"] - derate["early"]) * max(facts["sinks"].get(clock, [0.0]))
                floor = sdc_worst + shift - tolerance(budget - sdc_worst) - no_credit
                signoff = facts["setup"].get(port)
                if signoff is None:
                    results.record("%s input %s" % (label, port), "%.3f ns" % mine,
                                   ">= %.3f (worst of mode)" % floor, mine >= floor)
                    continue
                expected = signoff + shift
                inside = budget - signoff
                allowed = tolerance(inside)
                spread.append((max(mine - expected, 0.0), inside))
                results.record("%s input %s" % (label, port), "%.3f ns" % mine,
                               "%.3f .. %.3f" % (floor, expected + allowed), floor <= mine <= expected + allowed)

            # Clock insertion: the model's latest arrival against the latest
            # register of sign-off, and sign-off's mean within the model's range.
            for clock, (early, late) in sorted(found["insertion"].items()):
                sinks = facts["sinks"].get(clock)
                mean = figures.get("clock_arrival_%s_%s_%s_ns" % (clock, mode, folder.name))
                if not sinks or mean is None:
                    results.record("%s insertion %s" % (label, clock), "%.3f" % late, "no sign-off sinks", False)
                    continue
                latest = max(sinks)
                allowed = tolerance(latest)
                spread.append((abs(late - latest), latest))
                results.record("%s insertion %s latest" % (label, clock), "%.3f ns" % late,
                               "%.3f +- %.3f" % (latest, allowed), abs(late - latest) <= allowed)
                results.record("%s insertion %s range" % (label, clock), "%.3f .. %.3f ns" % (early, late),
                               "holds mean %.3f" % mean, early - allowed <= mean <= late + allowed)
            missing = sorted(set(facts["sinks"]) - set(found["insertion"]))
            results.record("%s clocks without insertion" % label, " ".join(missing) or "none", "none", not missing)
            worst[label] = max(spread) if spread else (0.0, 0.0)
    return worst


# ------------------------------------------------------------------------------
# Files against the layout and the sign-off run
# ------------------------------------------------------------------------------

def check_files(results, args, report):
    handoff = Path(args.handoff)
    inputs = report.get("inputs", {})
    # The run may read other layouts too (the ECO's start for [frozen]), so
    # the DEF and GDS are the ones beside the DEF given.
    layout_dir = os.path.normpath(os.path.dirname(args.def_file))
    def_hash = [digest for path, digest in inputs.items()
                if os.path.normpath(path) == os.path.normpath(args.def_file)]
    results.record("sign-off layout", "DEF %s" % sha256(args.def_file)[:12], "signed off %s" % (
        def_hash[0][:12] if def_hash else "none"), len(def_hash) == 1 and def_hash[0] == sha256(args.def_file))
    gds_hash = [digest for path, digest in inputs.items()
                if os.path.normpath(path) == os.path.join(layout_dir, "bayard_bf.gds")]
    results.record("gds", "%s" % sha256(handoff / "bayard_bf.gds")[:12], "signed off %s" % (
        gds_hash[0][:12] if gds_hash else "none"), len(gds_hash) == 1 and gds_hash[0] == sha256(handoff / "bayard_bf.gds"))
    netlist = Path(args.netlist)
    results.record("netlist", sha256(handoff / "bayard_bf.v")[:12], "finished %s" % sha256(netlist)[:12],
                   sha256(handoff / "bayard_bf.v") == sha256(netlist))
    text = read_text(handoff / "bayard_bf.v")
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w*\s", text, re.M))
    scan_ports = len(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?scan_(?:in|out)\b", text, re.M))
    results.record("netlist scan flops", scan_flops, "> 0", scan_flops > 0)
    results.record("netlist scan ports", scan_ports, "scan_in and scan_out", scan_ports == 2)


def spef_header(path):
    header = {}
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("*NAME_MAP") or number > 40:
                break
            match = re.match(r"^\*(\w+)\s+(.*)$", line.strip())
            if match:
                header[match.group(1)] = match.group(2)
    if "C_UNIT" not in header or "DESIGN" not in header:
        raise CannotRun("%s: no SPEF header" % path)
    return header


def check_wires(results, args, corners, design):
    handoff = Path(args.handoff)
    for corner in CORNERS:
        mine = spef_header(handoff / ("bayard_bf_%s.spef" % corner))
        signed = spef_header(Path(args.signoff) / "parasitics" / ("%s.spef" % corners["func", corner].name))
        results.record("spef %s" % corner, "%s, C unit %s" % (mine["DESIGN"], mine["C_UNIT"]),
                       "C unit %s" % signed["C_UNIT"],
                       mine["DESIGN"].strip('"') == design and mine["C_UNIT"] == signed["C_UNIT"])


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The hand-off SDC is read by the SoC's timer alone, so it may hold SDC
# commands as OpenSTA takes them and the few Tcl commands that only set and
# test variables. Every other command, any that reads or writes a file above
# all, fails the check.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
TCL_COMMANDS = {"set", "if", "foreach", "expr", "list", "llength", "lindex", "lappend", "concat", "info"}
FILE_COMMANDS = {"source", "open", "close", "file", "exec", "glob", "load", "package", "cd", "pwd", "socket",
                 "gets", "fconfigure", "fcopy", "chan", "read", "encoding"}


class TclSyntax(Exception):
    pass


class Word:
    def __init__(self, text, scripts, line):
        self.text = text
        self.scripts = scripts
        self.line = line


class Command:
    def __init__(self, line, words):
        self.line = line
        self.words = words

    def texts(self):
        return [word.text for word in self.words]


def skip_blanks(text, at, newlines):
    while at < len(text):
        if text.startswith("\\\n", at):
            at += 2
        elif text[at] in " \t\r" or (newlines and text[at] in "\n;"):
            at += 1
        else:
            break
    return at


def parse_braces(text, at):
    depth = 0
    while at < len(text):
        if text[at] == "\\":
            at += 2
            continue
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise TclSyntax("unbalanced braces")


def parse_word(text, at, close, first_line):
    start = at
    line = first_line + text.count("\n", 0, at)
    scripts = []
    if text.startswith("{*}", at) and at + 3 < len(text) and text[at + 3] not in " \t\r\n;":
        at += 3
    if text[at] == "{":
        at = parse_braces(text, at)
        if at < len(text) and text[at] not in " \t\r\n;" + (close or "") and not text.startswith("\\\n", at):
            raise TclSyntax("line %d: text after a closing brace" % line)
        return Word(text[start:at], scripts, line), at
    quoted = text[at] == '"'
    if quoted:
        at += 1
    while at < len(text):
        char = text[at]
        if not quoted and text.startswith("\\\n", at):
            break
        if char == "\\":
            at += 2
            continue
        if char == "[":
            commands, at = parse_script(text, at + 1, "]", first_line)
            scripts.append(commands)
            continue
        if quoted and char == '"':
            return Word(text[start:at + 1], scripts, line), at + 1
        if not quoted and (char in " \t\r\n;" or char == close):
            break
        at += 1
    if quoted:
        raise TclSyntax("unbalanced quotes")
    return Word(text[start:at], scripts, line), at


def parse_script(text, at=0, close=None, first_line=1):
    commands = []
    while True:
        at = skip_blanks(text, at, True)
        if at >= len(text):
            if close:
                raise TclSyntax("no closing %s" % close)
            return commands, at
        if close and text[at] == close:
            return commands, at + 1
        if text[at] == "#":
            while at < len(text) and text[at] != "\n":
                at += 2 if text[at] == "\\" else 1
            continue
        line = first_line + text.count("\n", 0, at)
        words = []
        while True:
            at = skip_blanks(text, at, False)
            if at >= len(text) or text[at] in "\n;" or (close and text[at] == close):
                break
            word, at = parse_word(text, at, close, first_line)
            words.append(word)
        commands.append(Command(line, words))


def read_sdc_resolved(path, figures):
    """The constraints that sign-off read, with the core period variable
    written out for the period of the sign-off run, as the views hold it."""
    text = read_text(path)
    if "CORE_PERIOD" not in text:
        return read_sdc(path)
    period = figures.get("period_core_clk_ns")
    if period is None:
        raise CannotRun("report.json gives no period_core_clk_ns for %s" % path)
    done = subprocess.run(["tclsh", "scripts/resolve_period.tcl", "%.3f" % period], input=text,
                          capture_output=True, text=True)
    if done.returncode != 0:
        raise CannotRun("resolve_period.tcl on %s: %s" % (path, done.stderr.strip()))
    try:
        return parse_script(done.stdout)[0]
    except TclSyntax as problem:
        raise CannotRun("%s written out: %s" % (path, problem))


def read_sdc(path):
    try:
        return parse_script(read_text(path))[0]
    except TclSyntax as problem:
        raise CannotRun("%s: %s" % (path, problem))


def nested_scripts(text, line):
    """Command substitutions inside an expression."""
    scripts = []
    at = 0
    while at < len(text):
        if text[at] == "\\":
            at += 2
        elif text[at] == "[":
            commands, at = parse_script(text, at + 1, "]", line)
            scripts.append(commands)
        else:
            at += 1
    return scripts


def body(word):
    if not (word.text.startswith("{") and word.text.endswith("}")):
        raise TclSyntax("line %d: a body that is not braced" % word.line)
    return parse_script(word.text[1:-1], 0, None, word.line)[0]


def unplain(commands):
    """(line, problem) for every command that is not plain SDC."""
    found = []
    for command in commands:
        texts = command.texts()
        name = texts[0]
        for word in command.words:
            for script in word.scripts:
                found += unplain(script)
            if re.search(r"\$(::)?env\(", word.text):
                found.append((command.line, "reads the environment"))
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            found.append((command.line, "%s is not a plain command name" % name))
        elif name in FILE_COMMANDS or name.startswith(("read_", "write_")):
            found.append((command.line, "%s reads or writes a file" % name))
        elif name not in SDC_COMMANDS | TCL_COMMANDS:
            found.append((command.line, "%s is not plain SDC" % name))
        elif name == "info" and texts[1:2] != ["exists"]:
            found.append((command.line, "info other than info exists"))
        elif name == "if":
            at = 1
            while at < len(texts):
                for script in nested_scripts(texts[at], command.words[at].line):
                    found += unplain(script)
                at += 2 if texts[at + 1:at + 2] == ["then"] else 1
                if at >= len(texts):
                    raise TclSyntax("line %d: if without a body" % command.line)
                found += unplain(body(command.words[at]))
                at += 1
                if texts[at:at + 1] == ["elseif"]:
                    at += 1
                    continue
                at += 1 if texts[at:at + 1] == ["else"] else 0
                if at < len(texts):
                    found += unplain(body(command.words[at]))
                break
        elif name == "expr":
            for word in command.words[1:]:
                for script in nested_scripts(word.text, word.line):
                    found += unplain(script)
        elif name == "foreach" and len(texts) >= 4:
            found += unplain(body(command.words[-1]))
    return found


def plain_problems(path):
    try:
        return unplain(read_sdc(path))
    except TclSyntax as problem:
        raise CannotRun("%s: %s" % (path, problem))


def reference_name(word):
    match = re.fullmatch(r"\[get_pins \{([^{}]+)\}\]", word)
    return match.group(1) if match else None


def written_out(commands):
    """Signed-off commands with each mean-arrival reference as a placeholder."""
    found = []
    held = {}
    for command in commands:
        words = command.texts()
        if words[0] == "source" and len(words) == 2 and words[1].endswith("/sdc.tcl"):
            continue
        call = re.fullmatch(r"\[at_mean_arrival (\w+)\]", words[2]) if len(words) == 3 and words[0] == "set" else None
        if call:
            held["{*}$" + words[1]] = call.group(1)
            continue
        expanded = []
        for word in words:
            inline = re.fullmatch(r"\{\*\}\[at_mean_arrival (\w+)\]", word)
            clock = held.get(word) or (inline.group(1) if inline else None)
            expanded += ["-clock", clock, "-reference_pin", "<%s>" % clock] if clock else [word]
        found.append((command.line, expanded))
    return found


def with_placeholders(commands):
    """Hand-off commands with each reference pin as a placeholder, and the pins by clock."""
    found = []
    references = {}
    for command in commands:
        words = command.texts()
        for at, word in enumerate(words[:-1]):
            if word == "-reference_pin":
                clock = words[words.index("-clock") + 1] if "-clock" in words[:-1] else "-"
                references.setdefault(clock, set()).add(words[at + 1])
                words[at + 1] = "<%s>" % clock
        found.append((command.line, words))
    return found, references


def without_reference(text):
    """The SDC for a model alone, whose top level has no reference register."""
    text = re.sub(r"[ \t]+-reference_pin[ \t]+\[get_pins \{[^{}]+\}\]", "", text)
    if re.search(r"^[^#\n]*-reference_pin", text, re.M):
        raise CannotRun("a -reference_pin that is not [get_pins {NAME}]")
    return text


def check_constraints(results, handoff, report, corners):
    figures = report.get("figures", {})
    inputs = report.get("inputs", {})
    plain = set()
    for mode in MODES:
        mine = handoff / ("bayard_bf_%s.sdc" % mode)
        model = handoff / "model_sdc" / ("bayard_bf_%s.sdc" % mode)
        problems = {}
        for label, path in (("sdc %s" % mode, mine), ("model sdc %s" % mode, model)):
            problems[label] = plain_problems(path)
            results.record("%s plain" % label, "%d commands not plain" % len(problems[label]), "0", not problems[label])
            for line, problem in problems[label][:5]:
                results.record("  line %d" % line, problem, "plain SDC", False)
        if not any(problems.values()):
            plain.add(mode)
        kept = [line for line in read_text(mine).splitlines() if not re.match(r"\s*set_driving_cell\b", line)]
        results.record("model sdc %s" % mode, "%d lines" % len(read_text(model).splitlines()),
                       "hand-off SDC without set_driving_cell", read_text(model).splitlines() == kept)

        # The constraints that sign-off read, with the helper's result written out
        signed = [(path, digest) for path, digest in inputs.items() if path.endswith("_%s.sdc" % mode)]
        if len(signed) != 1:
            raise CannotRun("report.json names %d constraint files of mode %s" % (len(signed), mode))
        source, digest = Path(signed[0][0]), signed[0][1]
        if not source.is_file():
            raise CannotRun("cannot read %s, the constraints that sign-off read" % source)
        results.record("sdc %s source" % mode, "%s %s" % (source, sha256(source)[:12]), "signed off %s" % digest[:12],
                       sha256(source) == digest)
        expected = written_out(read_sdc_resolved(source, figures))
        found, references = with_placeholders(read_sdc(mine))
        ours = [tuple(words) for _, words in found]
        theirs = [tuple(words) for _, words in expected]
        differ = []
        for tag, start, end, other, other_end in difflib.SequenceMatcher(None, ours, theirs, False).get_opcodes():
            if tag == "equal":
                continue
            line = found[start][0] if start < len(found) else found[-1][0] if found else 0
            differ += [(found[at][0], "not as signed off") for at in range(start, end)]
            differ += [(line, "missing %s" % theirs[at][0]) for at in range(other + end - start, other_end)]
        results.record("sdc %s against sign-off" % mode, "%d commands differ" % len(differ),
                       "sign-off's, reference written out", not differ)
        for line, problem in differ[:3]:
            results.record("  line %d" % line, problem, "as signed off", False)

        # Each reference register against sign-off's mean arrival at every corner
        clocks = sorted({word[1:-1] for _, words in expected for word in words if re.fullmatch(r"<\w+>", word)})
        for clock in clocks:
            names = {reference_name(word) for word in references.get(clock, set())}
            if len(names) != 1 or None in names:
                results.record("sdc %s reference %s" % (mode, clock), " ".join(sorted(references.get(clock, set())))[:40]
                               or "none", "one [get_pins {NAME}]", False)
                continue
            name = names.pop()
            for corner in CORNERS:
                folder = corners[mode, corner]
                sinks = read_signoff_timing(folder)["sink_pins"].get(clock, {})
                mean = figures.get("clock_arrival_%s_%s_%s_ns" % (clock, mode, folder.name))
                if mean is None:
                    raise CannotRun("report.json has no clock_arrival_%s_%s_%s_ns" % (clock, mode, folder.name))
                arrival = sinks.get(name)
                results.record("sdc %s reference %s %s" % (mode, clock, corner),
                               "%.3f ns" % arrival if arrival is not None else "no sign-off sink",
                               "mean %.3f +- %.3f" % (mean, tolerance(mean)),
                               arrival is not None and abs(arrival - mean) <= tolerance(mean))
        for clock in sorted(set(references) - set(clocks)):
            results.record("sdc %s reference %s" % (mode, clock), "not from the helper", "none", False)
    return plain


# ------------------------------------------------------------------------------
# Deliberately altered views
# ------------------------------------------------------------------------------

def alter_lef_pin(text):
    match = re.search(r"(PIN (fe_tdata\[\d+\]).*?RECT\s+)([\d.]+)(\s+)([\d.]+)(\s+)([\d.]+)(\s+)([\d.]+)", text, re.S)
    if not match:
        raise CannotRun("no fe_tdata pin to move in the LEF")
    moved = "%s%s%s%.3f%s%s%s%.3f" % (match.group(1), match.group(3), match.group(4), float(match.group(5)) + 4.2,
                                      match.group(6), match.group(7), match.group(8), float(match.group(9)) + 4.2)
    return text[:match.start()] + moved + text[match.end():], "LEF pin %s moved 4.2 um along the edge" % match.group(2)


def alter_lef_free_layer(text):
    at = text.rindex("  END\nEND bayard_bf") if "  END\nEND bayard_bf" in text else None
    if at is None:
        raise CannotRun("no end of OBS in the LEF")
    return text[:at] + "    LAYER %s ;\n     RECT  0 0 10 10 ;\n" % FREE_LAYER + text[at:], "LEF with a %s shape" % FREE_LAYER


def alter_lef_unparsed(text):
    return text.replace("CLASS BLOCK ;", "CLASS BLOCK ;\n  FIXEDMASK ;", 1), "LEF with a statement the reader does not know"


def braced(text, start):
    """End of the group whose brace opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CannotRun("unbalanced Liberty group")


def shift_arcs(text, pins, timing_type, delta):
    pieces = []
    done = 0
    changed = 0
    for pin in re.finditer(r'pin\("(%s)"\)' % pins, text):
        if pin.start() < done:
            continue
        end = braced(text, pin.end())
        body = text[pin.end():end]
        for arc in re.finditer(r"timing\(\)", body):
            arc_end = braced(body, arc.end())
            group = body[arc.end():arc_end]
            if "timing_type : %s;" % timing_type not in group:
                continue
            group = re.sub(r'values\(([^)]*)\)', lambda values: re.sub(
                r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group(0)) + delta), values.group(0)), group)
            body = body[:arc.end()] + group + body[arc_end:]
            changed += 1
        pieces.append(text[done:pin.end()] + body)
        done = end
    if not changed:
        raise CannotRun("no %s arc of %s in the model" % (timing_type, pins))
    return "".join(pieces) + text[done:]


def alter_liberty_output(text):
    return shift_arcs(text, r"host_tdata\[15\]", "rising_edge", 0.5), "model with host_tdata[15] 0.5 ns later"


def alter_liberty_setup(text):
    return shift_arcs(text, r"fe_tdata\[\d+\]", "setup_rising", -2.0), "model with fe_tdata setup arcs 2 ns shorter"


def alter_liberty_unparsed(text):
    at = text.index("cell (")
    return text[:at] + "  stray words ;; (\n" + text[at:], "model with a line the reader cannot parse"


def alter_sdc_source(text):
    at = text.index("set_load")
    return text[:at] + "source /opt/signoff/sdc.tcl\n" + text[at:], "SDC that sources the sign-off helper"


def alter_sdc_helper(text):
    altered, count = re.subn(r"-clock core_clk -reference_pin \[get_pins \{[^{}]+\}\]", "{*}[at_mean_arrival core_clk]", text)
    if not count:
        raise CannotRun("no reference register of core_clk in the SDC")
    return altered, "SDC that calls the helper's at_mean_arrival"


def negative(args):
    handoff = Path(args.handoff)
    cases = [
        ("bayard_bf.lef", alter_lef_pin, 1),
        ("bayard_bf.lef", alter_lef_free_layer, 1),
        ("bayard_bf.lef", alter_lef_unparsed, 2),
        ("bayard_bf_func_slow.lib", alter_liberty_output, 1),
        ("bayard_bf_func_slow.lib", alter_liberty_setup, 1),
        ("bayard_bf_func_slow.lib", alter_liberty_unparsed, 2),
        ("bayard_bf_fast.spef", None, 2),
        ("bayard_bf_func.sdc", alter_sdc_source, 1),
        ("bayard_bf_func.sdc", alter_sdc_helper, 1),
    ]
    failures = 0
    for number, (name, alter, wanted) in enumerate(cases, 1):
        copy = Path(args.work) / ("altered_%d" % number)
        if copy.exists():
            shutil.rmtree(copy)
        copy.mkdir(parents=True)
        for view in handoff.iterdir():
            if view.name != name:
                (copy / view.name).symlink_to(view.resolve())
        if alter is None:
            what = "views without %s" % name
        else:
            text, what = alter(read_text(handoff / name))
            (copy / name).write_text(text)
        command = [sys.executable, __file__, "--handoff", str(copy), "--def", args.def_file, "--netlist", args.netlist,
                   "--signoff", args.signoff, "--timer", args.timer, "--cell-liberty", args.cell_liberty,
                   "--work", str(copy / "work"), "--only", "func-slow"]
        with open(copy / "check.log", "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        seen = [line for line in read_text(copy / "check.log").splitlines() if "MISS" in line or "cannot run" in line]
        verdict = "fails as it must" if status == wanted else "WRONG, exit %d where %d was due" % (status, wanted)
        print("%d %-52s exit %d  %s" % (number, what, status, verdict))
        for line in seen[:2]:
            print("    " + line.strip())
        if status != wanted:
            failures += 1
    if failures:
        print("check_handoff negative: FAIL, %d altered views were not caught" % failures)
        return 1
    print("check_handoff negative: PASS, every altered view failed the check")
    return 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run of the layout")
    parser.add_argument("--timer", required=True, help="timer command and its options")
    parser.add_argument("--cell-liberty", required=True, help="cell Liberty, {corner} for the corner's name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", help="models to time, as MODE-CORNER")
    parser.add_argument("--negative", action="store_true", help="run on altered copies, which must fail")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    if args.negative:
        return negative(args)

    handoff = Path(args.handoff)
    views = ["bayard_bf.gds", "bayard_bf.lef", "bayard_bf.v"] + ["bayard_bf_%s.sdc" % mode for mode in MODES]
    views += ["bayard_bf_%s.spef" % corner for corner in CORNERS]
    views += ["bayard_bf_%s_%s.lib" % (mode, corner) for mode in MODES for corner in CORNERS]
    views += ["model_sdc/bayard_bf_%s.sdc" % mode for mode in MODES]
    for path in [handoff / view for view in views] + [Path(args.def_file), Path(args.netlist)]:
        if not path.is_file() or path.stat().st_size == 0:
            raise CannotRun("cannot read %s" % path)

    results = Results()
    report, corners = read_signoff(args.signoff)
    check_files(results, args, report)
    plain = check_constraints(results, handoff, report, corners)
    design, ports, summary = check_abstract(results, handoff / "bayard_bf.lef", args.def_file)
    check_wires(results, args, corners, design)
    spread = check_models(results, args, ports, report, corners, plain)

    with open(Path(args.work) / "check.rpt", "w") as stream:
        results.write(stream, results.rows)
    print("%d items, %d misses; every item in %s" % (len(results.rows), len(results.failed()),
                                                    Path(args.work) / "check.rpt"))
    if results.failed():
        results.write(sys.stdout, results.failed()[:40])
    print("pins by edge")
    for line in summary:
        print("  " + line)
    print("largest difference of a model from sign-off")
    for label, (difference, inside) in spread.items():
        print("  %-12s %.3f ns, %.1f%% of %.3f ns inside the block" % (
            label, difference, 100 * difference / max(inside, 1e-3), inside))
    failed = results.failed()
    if failed:
        print("check_handoff: FAIL, %d misses in %s" % (len(failed), handoff))
        return 1
    print("check_handoff: PASS, %s against %s and %s" % (handoff, args.def_file, args.signoff))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print("check_handoff: cannot run: %s" % problem)
        sys.exit(2)
