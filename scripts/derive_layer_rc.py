#!/usr/bin/env python3
# ==============================================================================
# derive_layer_rc.py: layer wire values from a sign-off extraction
# ==============================================================================

import argparse
import multiprocessing
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cut resistances in ohms, as the sign-off extraction sets them on the
# technology layers.
CUT_OHMS = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0,
            "TopVia1": 4.0, "TopVia2": 2.2}

# A layer with less routed length than this is not fitted. Its values come
# from the LEF's sheet resistance and capacitance at the default width,
# with the capacitance scaled like that of the fitted layers.
LEAST_LENGTH_UM = 1000.0

# Share of routed nets that must be found in every SPEF.
LEAST_MATCHED = 0.99

CORNER_ORDER = ["slow", "typ", "fast"]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Routed lengths and vias
# ------------------------------------------------------------------------------

def via_cut(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"(?i)(topvia\d|via\d|cont)", name)
    if not match:
        raise InputError(f"via {name} has no known cut layer")
    word = match.group(1).lower()
    cut = {"cont": "Cont"}.get(word) or (("TopVia" if word.startswith("top") else "Via") + word[-1])
    return cut, 1


def read_def(path):
    """Per net: (clock, lengths by layer in um, via counts by cut layer weighted by 1/cuts)."""
    nets = {}
    defined = {}
    scale = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "vias"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END VIAS") or stripped.startswith("END NETS"):
                if statement:
                    raise InputError(f"{path}: statement without an end: {' '.join(statement)[:80]}")
                section = None
                continue
            statement.extend(stripped.split())
            if not statement or statement[-1] != ";":
                continue
            if section == "vias":
                text = " ".join(statement)
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if not layers:
                    raise InputError(f"{path}: via without layers: {text[:80]}")
                cuts = int(rows.group(1)) * int(rows.group(2)) if rows else 1
                defined[statement[1]] = (layers.group(1), cuts)
            else:
                name, record = net_record(statement, defined, path)
                nets[name] = record
            statement = []
    if scale is None or not nets:
        raise InputError(f"{path}: no units or no routed nets")
    for record in nets.values():
        record[1][:] = [length / scale for length in record[1]]
    return nets


def net_record(tokens, defined, path):
    if tokens[0] != "-":
        raise InputError(f"{path}: unexpected net statement: {' '.join(tokens)[:80]}")
    name = plain(tokens[1])
    lengths = [0.0] * len(LAYERS)
    vias = [0.0] * len(CUTS)
    clock = False
    layer = None
    last = None
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            at += 1
            layer = tokens[at]
            last = None
            if layer not in LAYERS:
                raise InputError(f"{path}: net {name} routed on {layer}")
        elif word == "USE":
            at += 1
            clock = tokens[at] == "CLOCK"
        elif word in ("RECT", "VIRTUAL"):
            at = tokens.index(")", at)
        elif word == "(":
            end = tokens.index(")", at)
            if layer is not None:
                values = tokens[at + 1:end]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None:
                    lengths[LAYERS.index(layer)] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            at = end
        elif layer is not None and word not in ("+", ";", "SHAPE", "MASK", "STYLE", "TAPER", "TAPERRULE") \
                and not re.fullmatch(r"[-\d.]+", word) and tokens[at - 1] not in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
            cut, count = via_cut(word, defined)
            if cut not in CUTS:
                raise InputError(f"{path}: net {name} has via {word} on {cut}")
            vias[CUTS.index(cut)] += 1.0 / count
        at += 1
    return name, [clock, lengths, vias]


# ------------------------------------------------------------------------------
# Extracted totals
# ------------------------------------------------------------------------------

def read_spef(path):
    """Per net: (capacitance in pF, sum of resistors in ohms), and the C unit."""
    names = {}
    nets = {}
    unit = None
    r_unit = None
    section = None
    record = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*C_UNIT":
                    unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif key == "*R_UNIT":
                    r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    if unit is None or r_unit is None:
                        raise InputError(f"{path}: net before the C and R units")
                    name = plain(names.get(words[1], words[1]))
                    record = [float(words[2]) * unit, 0.0]
                    nets[name] = record
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                    section = None
                elif section == "map":
                    if len(words) != 2:
                        raise InputError(f"{path}: unreadable name map line: {line.strip()[:80]}")
                    names[key] = words[1]
                elif section == "res":
                    if len(words) != 4:
                        raise InputError(f"{path}: unreadable resistor: {line.strip()[:80]}")
                    record[1] += float(words[3]) * r_unit
            elif section == "res" and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}: unreadable resistor: {line.strip()[:80]}")
                record[1] += float(words[3]) * r_unit
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets, unit


# ------------------------------------------------------------------------------
# Fits
# ------------------------------------------------------------------------------

def lef_layers(path):
    """Per routing layer: sheet resistance, area and edge capacitance, default width."""
    found = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and ";" not in line:
                layer = words[1] if words[1] in LAYERS else None
                if layer:
                    found[layer] = {}
            elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                found[layer]["sheet"] = float(words[2])
            elif layer and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                found[layer]["area"] = float(words[2])
            elif layer and words[0] == "EDGECAPACITANCE":
                found[layer]["edge"] = float(words[1])
            elif layer and words[0] == "WIDTH" and len(words) == 2:
                found[layer]["width"] = float(words[1])
    for name in LAYERS:
        if set(found.get(name, {})) != {"sheet", "area", "edge", "width"}:
            raise InputError(f"{path}: {name} lacks resistance, capacitance or width")
    return found


def fit(rows, values, columns):
    """Least squares without intercept on the chosen columns, scaled so that
    the sum over all nets is met."""
    solution, _, rank, _ = numpy.linalg.lstsq(rows[:, columns], values, rcond=None)
    if rank < len(columns) or not numpy.all(numpy.isfinite(solution)) or numpy.any(solution <= 0):
        raise InputError(f"fit failed: {solution}")
    predicted = rows[:, columns] @ solution
    spread = numpy.sqrt(numpy.mean((predicted - values) ** 2)) / numpy.mean(values)
    ratio = predicted.sum() / values.sum()
    return solution / ratio, spread, ratio


def derive(layout, corners, lef):
    names = [name for name in layout if any(layout[name][1]) or any(layout[name][2])]
    for corner, (nets, _) in corners.items():
        missing = [name for name in names if name not in nets]
        if len(missing) > (1 - LEAST_MATCHED) * len(names):
            raise InputError(f"{corner}: {len(missing)} of {len(names)} routed nets not in the SPEF, such as {missing[:3]}")
    first = next(iter(corners.values()))[0]
    names = [name for name in names if all(name in nets for nets, _ in corners.values())]
    lengths = numpy.array([layout[name][1] for name in names])
    vias = numpy.array([layout[name][2] for name in names])
    clock = numpy.array([layout[name][0] for name in names])
    used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() >= LEAST_LENGTH_UM]

    cut_ohms = numpy.array([CUT_OHMS[cut] for cut in CUTS])
    resistance = numpy.array([first[name][1] for name in names])
    wire_resistance = resistance - vias @ cut_ohms
    r_fit, r_spread, r_ratio = fit(lengths, wire_resistance, used)

    result = {"layers": {}, "wire": {}, "notes": []}
    result["notes"].append(f"nets {len(names)}, clock nets {int(clock.sum())}")
    result["notes"].append(f"resistance: spread {r_spread:.3f}, sum before scaling {r_ratio:.4f}")
    for corner, (nets, unit) in corners.items():
        capacitance = numpy.array([nets[name][0] for name in names])
        c_fit, c_spread, c_ratio = fit(lengths, capacitance, used)
        result["notes"].append(f"{corner} capacitance: C unit {unit:g}, spread {c_spread:.3f}, sum before scaling {c_ratio:.4f}")
        lef_ratio = []
        for slot, index in enumerate(used):
            layer = LAYERS[index]
            view = lef[layer]
            lef_c = (view["area"] * view["width"] + 2 * view["edge"])
            lef_ratio.append(c_fit[slot] / lef_c)
            result["layers"].setdefault(layer, {"r": r_fit[slot] * 1e-3, "fitted": True})[corner] = c_fit[slot]
        for index in range(len(LAYERS)):
            layer = LAYERS[index]
            if index in used:
                continue
            view = lef[layer]
            record = result["layers"].setdefault(layer, {"r": view["sheet"] / view["width"] * 1e-3, "fitted": False})
            record[corner] = (view["area"] * view["width"] + 2 * view["edge"]) * float(numpy.median(lef_ratio))

        # Wire values for estimates without layers: totals over the kind's nets
        # divided by their routed length, vias included.
        for kind, chosen in (("signal", ~clock), ("clock", clock)):
            length = lengths[chosen].sum()
            record = result["wire"].setdefault(kind, {"r": resistance[chosen].sum() / length * 1e-3})
            record[corner] = capacitance[chosen].sum() / length
    result["layers"] = {layer: result["layers"][layer] for layer in LAYERS}
    return result


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

TEMPLATE = """\
# ==============================================================================
# layer_rc.tcl: wire resistance and capacitance for estimates
# ==============================================================================

# Made by scripts/derive_layer_rc.py from the sign-off extraction of a routed
# layout, so that estimates track sign-off. Each layer's values are a least
# squares fit of every net's extracted capacitance and resistor sum to its
# routed length on each layer, after the cut resistances below are taken off,
# scaled so that the sums over all nets are met. Layers without routed wires
# take the LEF's values, with the capacitance scaled like that of the fitted
# layers. The signal and clock values are the totals over those nets divided
# by their length, vias included.
#
# Layout {sources}
{notes}

# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

# Resistance in kohm per um, capacitance in pF per um at the slow, typical and
# fast corners, which differ by the spread that sign-off applies.
set layer_values {{
{layers}
}}

set wire_values {{
{wires}
}}

# Cut resistance in kohm
set cut_values {{
{cuts}
}}

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------

# A session with one corner times at the slow one.
set rc_corners [lmap rc_corner [sta::corners] {{$rc_corner name}}]
set rc_targets {{}}
if {{[llength $rc_corners] == 1 && [lindex $rc_corners 0] ni {{slow typ fast}}}} {{
    set rc_targets [list {{}} slow]
}} else {{
    foreach rc_corner $rc_corners {{
        if {{$rc_corner ni {{slow typ fast}}}} {{ error "layer_rc: no values for corner $rc_corner" }}
        lappend rc_targets [list -corner $rc_corner] $rc_corner
    }}
}}

foreach {{option column}} $rc_targets {{
    foreach {{layer resistance slow typ fast}} $layer_values {{
        set_layer_rc {{*}}$option -layer $layer -resistance $resistance -capacitance [set $column]
    }}
    foreach {{kind resistance slow typ fast}} $wire_values {{
        set_wire_rc {{*}}$option -$kind -resistance $resistance -capacitance [set $column]
    }}
}}

# Extraction takes the cut resistances from the technology layers, which
# set_layer_rc -via sets too.
foreach {{cut resistance}} $cut_values {{
    set_layer_rc -via $cut -resistance $resistance
}}
"""


def write(result, sources, path):
    def row(name, values):
        return "    " + f"{name:<10}" + "".join(f" {value:>12.5E}" for value in values)

    layers = "\n".join(row(layer, [record["r"]] + [record[column] for column in CORNER_ORDER])
                       for layer, record in result["layers"].items())
    wires = "\n".join(row(kind, [record["r"]] + [record[column] for column in CORNER_ORDER])
                      for kind, record in result["wire"].items())
    cuts = "\n".join(f"    {cut:<10} {CUT_OHMS[cut] * 1e-3:>12.5E}" for cut in CUTS)
    unfitted = [layer for layer, record in result["layers"].items() if not record["fitted"]]
    notes = [f"# {note[0].upper()}{note[1:]}" for note in result["notes"]]
    if unfitted:
        notes.append(f"# From the LEF: {' '.join(unfitted)}")
    text = TEMPLATE.format(sources=sources, notes="\n".join(notes), layers=layers, wires=wires, cuts=cuts)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire values to a sign-off extraction.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="sign-off SPEF of each corner: slow, typ and fast")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    files = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNER_ORDER or not path or corner in files:
            parser.error(f"--spef {item}: want CORNER=FILE, once for each of {' '.join(CORNER_ORDER)}")
        files[corner] = path
    if set(files) != set(CORNER_ORDER):
        parser.error(f"--spef is needed for each of {' '.join(CORNER_ORDER)}")
    files = {corner: files[corner] for corner in CORNER_ORDER}

    try:
        lef = lef_layers(arguments.lef)
        with multiprocessing.Pool(min(3, len(files))) as pool:
            pending = {corner: pool.apply_async(read_spef, (path,)) for corner, path in files.items()}
            layout = read_def(arguments.def_file)
            corners = {corner: job.get() for corner, job in pending.items()}
        result = derive(layout, corners, lef)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"derive_layer_rc: {error}", file=sys.stderr)
        return 1

    sources = " ".join([os.path.basename(arguments.def_file)] + [os.path.basename(path) for path in files.values()])
    write(result, sources, arguments.out)
    for note in result["notes"]:
        print(note)
    for layer, record in result["layers"].items():
        print(f"{layer:<10} r {record['r']:.4E}" + "".join(f" c {column} {record[column]:.4E}" for column in CORNER_ORDER)
              + ("" if record["fitted"] else "  (LEF)"))
    for kind, record in result["wire"].items():
        print(f"{kind:<10} r {record['r']:.4E}" + "".join(f" c {column} {record[column]:.4E}" for column in CORNER_ORDER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
