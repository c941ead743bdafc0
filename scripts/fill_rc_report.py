# ==============================================================================
# fill_rc_report.py: fill's effect on capacitance and timing
# ==============================================================================

import argparse
import os
import re
import statistics
import sys
import time

GROUPS = ["path", "trunk", "tap"]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    sys.exit("fill_rc_report: FAIL, " + message)


def plain(name):
    return name.replace("\\", "")


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail("cannot read %s from '%s'" % (what, text))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_nets(path):
    nets = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets[plain(fields[1])] = {"groups": fields[2].split(","), "layer": fields[3],
                                          "near": int(fields[6])}
    if not nets:
        fail("no nets in " + path)
    return nets


# Total capacitance in fF of the named nets, from the D_NET lines.
def read_spef(path, names):
    ids = {}
    caps = {}
    unit = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = number(value, "the C unit of " + path) * {"PF": 1e3, "FF": 1.0}[name.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                if plain(name.strip()) in names:
                    ids[key] = plain(name.strip())
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                name = ids.get(key, plain(key))
                if name in names:
                    caps[name] = number(fields[2], "the capacitance of " + name)
    if unit is None:
        fail("no C unit in " + path)
    missing = sorted(set(names) - set(caps))
    if missing:
        fail("%d nets are not in %s, such as %s" % (len(missing), path, missing[0]))
    return {name: value * unit for name, value in caps.items()}


def read_magic(path, nets):
    rows = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 12:
                fail("bad line in %s: %s" % (path, line.strip()))
            rows[plain(fields[0])] = {"shapes": int(fields[4]), "tiles": int(fields[5]),
                                      "unfilled": number(fields[6], "a capacitance"),
                                      "filled": number(fields[8], "a capacitance"),
                                      "floating": number(fields[9], "a capacitance"),
                                      "ratio": number(fields[10], "a ratio"),
                                      "floating_ratio": number(fields[11], "a ratio")}
    missing = sorted(set(nets) - set(rows))
    if missing:
        fail("%d nets have no windowed figure, such as %s" % (len(missing), missing[0]))
    return rows


def read_timing(path):
    with open(path) as source:
        text = source.read()
    found = re.search(r"^fill_rc_timing: corner (\S+) scale (\S+) setup_ns (\S+) hold_ns (\S+)$", text, re.M)
    if not found:
        fail("no slacks in " + path)
    corner, scale, setup, hold = found.groups()
    return corner, number(scale, "a scale"), number(setup, "a setup slack"), number(hold, "a hold slack")


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# The windowed ratio is filled over unfilled, with fill grounded and with
# fill floating. Referred to sign-off, the fill's added capacitance is taken
# over the sign-off extraction's own value, which leaves out the cells' pin
# metal that the windows hold.
def windowed(nets, magic, signoff):
    for name, net in nets.items():
        row = magic[name]
        net.update(row)
        net["signoff"] = signoff[name]
        net["referred"] = 1.0 + (row["filled"] - row["unfilled"]) / signoff[name]
        net["floating_referred"] = 1.0 + (row["floating"] - row["unfilled"]) / signoff[name]


def worst(nets, members, key):
    name = max(members, key=lambda item: nets[item][key])
    return name, nets[name][key]


def scales(nets):
    groups = [name for name, net in nets.items() if set(net["groups"]) & set(GROUPS)]
    if not groups:
        fail("no path, trunk or tap nets")
    ratio = worst(nets, groups, "ratio")[1]
    floating = worst(nets, groups, "floating_ratio")[1]
    stress = max(worst(nets, list(nets), "ratio")[1], worst(nets, list(nets), "referred")[1])
    return ratio, floating, stress


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Layouts in work may be written again while they are read, so each file's
# date is kept with its name.
def stamp(path):
    if not os.path.isfile(path):
        return ""
    return time.strftime(" (%Y-%m-%d %H:%M:%S)", time.gmtime(os.path.getmtime(path)))


def report(options):
    nets = read_nets(options.nets)
    unfilled = read_spef(options.unfilled_spef, nets)
    filled = read_spef(options.filled_spef, nets)
    windowed(nets, read_magic(options.magic, nets), unfilled)
    ratio, floating, stress = [round(value, 4) for value in scales(nets)]
    given = (number(options.ratio, "the ratio"), number(options.floating, "the floating ratio"),
             number(options.stress, "the stress scale"))
    if (ratio, floating, stress) != given:
        fail("the timing runs were scaled by %s, %s and %s, not by %.4f, %.4f and %.4f"
             % (options.ratio, options.floating, options.stress, ratio, floating, stress))

    timing = {}
    for path in options.timing:
        corner, scale, setup, hold = read_timing(path)
        timing[(corner, round(scale, 4))] = (setup, hold)
    for corner in ("slow", "fast"):
        for scale in (1.0, ratio, floating, stress):
            if (corner, round(scale, 4)) not in timing:
                fail("no timing run at %s with scale %.4f" % (corner, scale))

    lines = ["Fill and net capacitance of bayard_bf",
             "Written by scripts/fill_rc_report.py from the runs of make fill-rc.", ""]
    lines += ["%-14s %s%s" % (label, value, stamp(value)) for label, value in (
        ("unfilled DEF", options.unfilled_def), ("filled DEF", options.filled_def),
        ("unfilled GDS", options.unfilled_gds), ("filled GDS", options.filled_gds),
        ("timing DEF", options.timing_def), ("SPEF", options.spef_dir), ("paths", options.paths))]

    # Sign-off extraction
    lines += ["", "1 Sign-off extraction with and without fill", "",
              "%-10s %5s %12s %12s %8s %8s %8s %10s" % ("layer", "nets", "unfilled_fF", "filled_fF", "ratio",
                                                         "min", "max", "fill_near")]
    same = 0
    for name in nets:
        if abs(filled[name] - unfilled[name]) <= 1e-9 * max(1.0, unfilled[name]):
            same += 1
    layer_ratios = []
    for layer in LAYERS:
        members = [name for name, net in nets.items() if layer in net["groups"]]
        if not members:
            fail("no sample nets on " + layer)
        before = sum(unfilled[name] for name in members)
        after = sum(filled[name] for name in members)
        each = [filled[name] / unfilled[name] for name in members]
        layer_ratios.append(after / before)
        lines.append("%-10s %5d %12.3f %12.3f %8.4f %8.4f %8.4f %10d" % (
            layer, len(members), before, after, after / before, min(each), max(each),
            sum(nets[name]["near"] for name in members)))
    lines.append("")
    lines.append("nets with the same capacitance with and without fill: %d of %d" % (same, len(nets)))
    if all(abs(value - 1.0) < 5e-5 for value in layer_ratios):
        lines.append("finding: the sign-off extraction does not see fill")
    else:
        lines.append("finding: the sign-off extraction sees fill")

    # Windowed extraction
    lines += ["", "2 Windowed extraction with fill grounded and floating", "",
              "%-13s %5s %-9s %8s %8s %9s  %s" % ("group", "nets", "model", "worst", "median", "referred",
                                                  "worst net")]
    rows = [(group, [name for name, net in nets.items() if group in net["groups"]])
            for group in GROUPS + LAYERS]
    rows.insert(len(GROUPS), ("overall", [name for name, net in nets.items() if set(net["groups"]) & set(GROUPS)]))
    for group, members in rows:
        if not members:
            fail("no nets in group " + group)
        label = group if group in GROUPS + ["overall"] else group + " sample"
        for model, key, referred in (("grounded", "ratio", "referred"),
                                     ("floating", "floating_ratio", "floating_referred")):
            name, value = worst(nets, members, key)
            lines.append("%-13s %5d %-9s %8.4f %8.4f %9.4f  %s" % (
                label, len(members), model, value, statistics.median(nets[item][key] for item in members),
                worst(nets, members, referred)[1], name))
    kept = [(net["floating"] - net["unfilled"]) / (net["filled"] - net["unfilled"])
            for net in nets.values() if net["filled"] - net["unfilled"] >= 1.0]
    lines += ["", "Grounded, each fill tile's coupling to the net counts in full. Floating, it counts in series",
              "with the tile's capacitance to all else, with other tiles, nets and supplies taken as AC ground.",
              "The other tiles float as well, so the floating figure still overstates the net's capacitance."]
    if kept:
        lines += ["", "added capacitance floating over grounded: median %.3f, %.3f to %.3f on %d nets that gain 1 fF"
                  " or more" % (statistics.median(kept), min(kept), max(kept), len(kept))]
    agreement = [net["unfilled"] / net["signoff"] for net in nets.values()]
    long_nets = [net["unfilled"] / net["signoff"] for net in nets.values() if net["signoff"] >= 20.0]
    lines += ["", "windowed over sign-off capacitance without fill: median %.3f, median %.3f on nets of 20 fF and more"
              % (statistics.median(agreement), statistics.median(long_nets) if long_nets else float("nan"))]

    # Timing
    scaled = (1.0, ratio, floating, stress)
    lines += ["", "3 Timing of func with every net's capacitance scaled", "",
              "%-6s %-6s %12s %12s %12s %12s" % ("corner", "check", "as read", "x%.4f" % ratio, "x%.4f" % floating,
                                                 "x%.4f" % stress)]
    for corner, check, index in (("slow", "setup", 0), ("slow", "hold", 1), ("fast", "hold", 1), ("fast", "setup", 0)):
        values = [timing[(corner, round(scale, 4))][index] for scale in scaled]
        lines.append("%-6s %-6s %12.4f %12.4f %12.4f %12.4f" % (corner, check, *values))
    lines += ["", "Worst slacks in ns. x%.4f and x%.4f are the worst windowed ratios of the path, trunk and tap"
              % (ratio, floating),
              "nets with fill grounded and floating, x%.4f the worst grounded ratio or referred increase of" % stress,
              "every net measured, the layer samples included."]

    # Nets
    lines += ["", "4 Nets", "",
              "%-10s %-9s %6s %6s %9s %9s %9s %9s %8s %8s %9s  %s" % (
                  "groups", "layer", "fill", "tiles", "signoff", "unfilled", "grounded", "floating", "g_ratio",
                  "f_ratio", "referred", "net")]
    for name, net in sorted(nets.items(), key=lambda item: (item[1]["groups"], -item[1]["ratio"])):
        lines.append("%-10s %-9s %6d %6d %9.3f %9.3f %9.3f %9.3f %8.4f %8.4f %9.4f  %s" % (
            ",".join(net["groups"]), net["layer"], net["shapes"], net["tiles"], net["signoff"], net["unfilled"],
            net["filled"], net["floating"], net["ratio"], net["floating_ratio"], net["referred"], name))
    lines += ["", "Capacitance in fF. fill counts the fill shapes in the net's window and tiles those coupled to",
              "the net, signoff is the sign-off extraction without fill, unfilled, grounded and floating are the",
              "windowed extraction, g_ratio and f_ratio are grounded and floating over unfilled, and referred",
              "is the grounded increase over the sign-off capacitance."]

    with open(options.out, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["scales", "report"])
    parser.add_argument("--nets", required=True)
    parser.add_argument("--unfilled-spef", required=True)
    parser.add_argument("--filled-spef")
    parser.add_argument("--magic", required=True)
    parser.add_argument("--timing", nargs="*", default=[])
    parser.add_argument("--out")
    for name in ("unfilled-def", "filled-def", "unfilled-gds", "filled-gds", "timing-def", "spef-dir", "paths",
                 "ratio", "floating", "stress"):
        parser.add_argument("--" + name, default="")
    options = parser.parse_args()

    if options.mode == "scales":
        nets = read_nets(options.nets)
        windowed(nets, read_magic(options.magic, nets), read_spef(options.unfilled_spef, nets))
        print("%.4f %.4f %.4f" % scales(nets))
        return
    if not options.filled_spef or not options.out:
        fail("a report needs --filled-spef and --out")
    report(options)


if __name__ == "__main__":
    main()
