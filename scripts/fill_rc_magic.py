# ==============================================================================
# fill_rc_magic.py: net capacitance with and without fill in windows
# ==============================================================================

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# GDS layer numbers of the metals and cuts from Metal1 up. Device layers are
# left out, so that no transistor is cut by a window edge and each pin ends
# at its own metal.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
CUTS = [19, 29, 49, 66, 125, 133]
DRAWN = 0
FILL = 22
TEXT = 25
TILE = "fill_"

# Magic couples wires up to its side halo of 8 um apart, so a window keeps
# everything within that distance of the net.
MARGIN_UM = 8.0

MAGIC_RC = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "magic", "ihp-sg13g2.magicrc")


def fail(message):
    sys.exit("fill_rc_magic: " + message)


def read_nets(path):
    nets = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets.append({"name": fields[1], "groups": fields[2], "layer": fields[3],
                             "near": int(fields[6]), "x": float(fields[7]), "y": float(fields[8]),
                             "wires": []})
            elif fields[0] == "wire":
                nets[-1]["wires"].append([float(value) for value in fields[2:6]])
    if not nets:
        fail("no nets in " + path)
    return nets


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# A point well inside a Manhattan polygon, at the middle of its largest
# rectangle.
def inside(polygon):
    if not polygon.is_box():
        pieces = polygon.decompose_trapezoids()
        polygon = max(pieces, key=lambda piece: piece.area())
    return polygon.bbox().center()


# The kit's Magic rules give fill (datatype 22) no capacitance at all, so
# fill is written as drawn metal of its layer. Each tile then stays a node
# of its own, and a label inside it names the node so that the extraction
# tells tiles apart from other nets' wires.
def write_windows(gds, nets, folder, label):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    sources = []
    for number in list(METALS.values()) + CUTS:
        for datatype in (DRAWN, FILL):
            index = layout.find_layer(number, datatype)
            if index is not None:
                sources.append((index, number, datatype))
    fill_shapes = 0
    for number, net in enumerate(nets):
        region = db.Region()
        for x0, y0, x1, y1 in net["wires"]:
            region.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        region = region.merged().sized(round(MARGIN_UM / dbu))
        box = region.bbox()
        window = db.Layout()
        window.dbu = dbu
        cell = window.create_cell("window")
        count = 0
        tiles = 0
        for index, layer, datatype in sources:
            clipped = db.Region(top.begin_shapes_rec_touching(index, box)) & region
            cell.shapes(window.layer(layer, DRAWN)).insert(clipped)
            if datatype != FILL:
                continue
            count += clipped.count()
            if layer not in METALS.values():
                continue
            labels = cell.shapes(window.layer(layer, TEXT))
            for polygon in clipped.each():
                point = inside(polygon)
                labels.insert(db.Text("%s%d" % (TILE, tiles), db.Trans(point.x, point.y)))
                tiles += 1
        text = window.layer(METALS[net["layer"]], TEXT)
        cell.shapes(text).insert(db.Text("n%d" % number, db.Trans(round(net["x"] / dbu), round(net["y"] / dbu))))
        path = os.path.join(folder, "n%d" % number)
        os.makedirs(path, exist_ok=True)
        window.write(os.path.join(path, "window.gds"))
        net.setdefault("fill_shapes", {})[label] = count
        fill_shapes += count
    return fill_shapes


# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

def extract(path, timeout):
    script = os.path.join(path, "extract.tcl")
    with open(script, "w") as target:
        target.write("gds flatten true\ngds read window.gds\nload window\nselect top cell\n"
                     "extract all\nquit -noprompt\n")
    with open(os.path.join(path, "magic.log"), "w") as log:
        result = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", MAGIC_RC, "extract.tcl"],
                                cwd=path, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                timeout=timeout)
    ext = os.path.join(path, "window.ext")
    if result.returncode != 0 or not os.path.exists(ext):
        fail("Magic failed in %s, see magic.log there" % path)
    return ext


# The net's capacitance in fF with fill grounded and with fill floating.
# Grounded, it is the net's ground capacitance plus every coupling to it. A
# floating tile instead adds its coupling to the net (C_nt) in series with
# all else it sees (C_tr: ground, supplies, other nets and other tiles, all
# taken as AC ground), so C_nt^2 / (C_nt + C_tr) comes off the grounded
# figure. Values in the file are in aF times the C scale of its scale line.
def net_capacitance(ext, label):
    scale = None
    ground = {}
    couplings = []
    with open(ext) as source:
        for line in source:
            if line.startswith("scale "):
                scale = float(line.split()[2])
            elif line.startswith("node "):
                fields = line.split()
                ground[fields[1].strip('"')] = float(fields[3])
            elif line.startswith("cap "):
                fields = line.split()
                couplings.append((fields[1].strip('"'), fields[2].strip('"'), float(fields[3])))
    if scale is None or label not in ground:
        fail("no node %s in %s" % (label, ext))

    total = ground[label]
    to_net = {}
    to_rest = {name: value for name, value in ground.items() if name.startswith(TILE)}
    for first, second, value in couplings:
        if label in (first, second):
            total += value
            other = second if first == label else first
            if other.startswith(TILE):
                to_net[other] = to_net.get(other, 0.0) + value
            continue
        for name in (first, second):
            if name.startswith(TILE):
                to_rest[name] = to_rest.get(name, 0.0) + value
    removed = sum(near * near / (near + to_rest.get(name, 0.0)) for name, near in to_net.items())
    unit = scale / 1000.0
    return {"grounded": total * unit, "floating": (total - removed) * unit, "tiles": len(to_net),
            "coupled": sum(to_net.values()) * unit}


def measure(folder, number, timeout):
    path = os.path.join(folder, "n%d" % number)
    ext = extract(path, timeout)
    values = net_capacitance(ext, "n%d" % number)
    os.remove(ext)
    return values


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--unfilled-gds", required=True)
    parser.add_argument("--filled-gds", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    for path in (options.nets, options.unfilled_gds, options.filled_gds):
        if not os.path.isfile(path):
            fail("cannot read " + path)
    if shutil.which("magic") is None:
        fail("magic is not installed")
    nets = read_nets(options.nets)

    folders = {}
    for label, gds in (("unfilled", options.unfilled_gds), ("filled", options.filled_gds)):
        folders[label] = os.path.join(options.work, label)
        shutil.rmtree(folders[label], ignore_errors=True)
        count = write_windows(gds, nets, folders[label], label)
        print("fill_rc_magic: %d %s windows, %d fill shapes in them" % (len(nets), label, count), flush=True)
    if sum(net["fill_shapes"]["filled"] for net in nets) == 0:
        fail("the filled GDS holds no fill near the nets, so there is nothing to compare")
    if sum(net["fill_shapes"]["unfilled"] for net in nets) != 0:
        fail("the unfilled GDS holds fill near the nets")

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {}
        for label, folder in folders.items():
            for number in range(len(nets)):
                jobs[(label, number)] = pool.submit(measure, folder, number, options.timeout)
        values = {key: job.result() for key, job in jobs.items()}

    with open(options.out, "w") as target:
        target.write("# Written by scripts/fill_rc_magic.py from %s and %s\n"
                     % (options.unfilled_gds, options.filled_gds))
        target.write("net\tgroups\tlayer\tfill_near\tfill_shapes\ttiles\tunfilled_fF\tcoupled_fF"
                     "\tgrounded_fF\tfloating_fF\tgrounded_ratio\tfloating_ratio\n")
        for number, net in enumerate(nets):
            unfilled = values[("unfilled", number)]
            filled = values[("filled", number)]
            if unfilled["grounded"] <= 0.0:
                fail("no capacitance on %s without fill" % net["name"])
            base = unfilled["grounded"]
            target.write("%s\t%s\t%s\t%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.4f\t%.4f\n" % (
                net["name"], net["groups"], net["layer"], net["near"], net["fill_shapes"]["filled"],
                filled["tiles"], base, filled["coupled"], filled["grounded"], filled["floating"],
                filled["grounded"] / base, filled["floating"] / base))
    tiles = sum(values[("filled", number)]["tiles"] for number in range(len(nets)))
    if tiles == 0:
        fail("no fill tile couples to any net measured")
    print("fill_rc_magic: %d fill tiles couple to the nets measured" % tiles)
    print("fill_rc_magic: %d nets measured, written to %s" % (len(nets), options.out))


if __name__ == "__main__":
    main()
