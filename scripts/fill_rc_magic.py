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

# The kit's Magic rules give fill (datatype 22) no capacitance at all, so
# fill is written as drawn metal of its layer. Each tile then stays a node
# of its own, floating, and its coupling to the net counts in full, as if
# the tile were grounded.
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
        for index, layer, datatype in sources:
            clipped = db.Region(top.begin_shapes_rec_touching(index, box)) & region
            cell.shapes(window.layer(layer, DRAWN)).insert(clipped)
            if datatype == FILL:
                count += clipped.count()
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


# The net's ground capacitance plus every coupling to it, in fF. Values in
# the file are in aF times the C scale of its scale line.
def net_capacitance(ext, label):
    scale = None
    ground = None
    coupled = 0.0
    with open(ext) as source:
        for line in source:
            if line.startswith("scale "):
                scale = float(line.split()[2])
            elif line.startswith("node "):
                fields = line.split()
                if fields[1] == '"%s"' % label:
                    ground = float(fields[3])
            elif line.startswith("cap "):
                fields = line.split()
                if '"%s"' % label in fields[1:3]:
                    coupled += float(fields[3])
    if scale is None or ground is None:
        fail("no node %s in %s" % (label, ext))
    return (ground + coupled) * scale / 1000.0


def measure(folder, number, timeout):
    path = os.path.join(folder, "n%d" % number)
    ext = extract(path, timeout)
    value = net_capacitance(ext, "n%d" % number)
    os.remove(ext)
    return value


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
        target.write("net\tgroups\tlayer\tfill_near\tfill_shapes\tunfilled_fF\tfilled_fF\tratio\n")
        for number, net in enumerate(nets):
            unfilled = values[("unfilled", number)]
            filled = values[("filled", number)]
            if unfilled <= 0.0:
                fail("no capacitance on %s without fill" % net["name"])
            target.write("%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.4f\n" % (
                net["name"], net["groups"], net["layer"], net["near"], net["fill_shapes"]["filled"],
                unfilled, filled, filled / unfilled))
    print("fill_rc_magic: %d nets measured, written to %s" % (len(nets), options.out))


if __name__ == "__main__":
    main()
