# ==============================================================================
# merge_gds.py: final DEF and cell layouts merged into GDS
# ==============================================================================

import os
import sys

import klayout.db as db

build = os.environ.get("BUILD_DIR", "build")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
design = "bayard_bf"
srams = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

stage = os.environ.get("MERGE_STAGE", "finish")
def_file = os.path.join(build, stage, design + ".def")
gds_file = os.path.join(build, stage, design + ".gds")


def view(kind, name):
    """The platform's view of a cell, or the kit's where it has none."""
    path = os.path.join(platform, kind, name + "." + kind)
    if os.path.exists(path):
        return path
    folder = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return os.path.join(kit, folder, kind, name + "." + kind)


# ------------------------------------------------------------------------------
# Reader options
# ------------------------------------------------------------------------------

# The technology's LEF paths would count from the DEF's folder, so every LEF
# and GDS is given here by its absolute path instead.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [view("lef", name) for name in srams]
config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
                            [view("gds", name) for name in srams]
config.macro_resolution_mode = 0
options.lefdef_config = config

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(design)
if top is None:
    sys.exit("merge_gds: no cell " + design + " in " + def_file)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell that is placed but has no shapes lost its layout on the way.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: no layout for " + " ".join(sorted(empty)[:20]))

# The reader puts the DEF's fill into a cell of its own, which is flattened
# into the top cell like the fill drawn below.
for instance in list(top.each_inst()):
    if instance.cell.name == design + "_DEF_FILL":
        fill_cell = instance.cell
        instance.flatten()
        fill_cell.delete()

# ------------------------------------------------------------------------------
# Activ fill
# ------------------------------------------------------------------------------

# The technology view has no Activ, so its fill is drawn here, in the top
# cell, over the keep-outs and the die margin only. Tiles keep ACTIV_SPACE
# from every instance, which covers the kit's spaces from fill to Activ,
# GatPoly, contacts and NWell, and from the outline. Size and space are those
# of the kit's own fill script.
ACTIV_LAYER = (1, 22)
ACTIV_TILE = 3.4
ACTIV_PITCH = 5.0
ACTIV_SPACE = 2.0

dbu = layout.dbu
space = int(round(ACTIV_SPACE / dbu))
occupied = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    occupied.insert(instance.bbox().enlarged(space, space))
occupied.merge()
free = db.Region(top.bbox().enlarged(-space, -space)) - occupied

tile = int(round(ACTIV_TILE / dbu))
pitch = int(round(ACTIV_PITCH / dbu))
activ_cell = layout.create_cell("activ_fill_tile")
activ_cell.shapes(layout.layer(*ACTIV_LAYER)).insert(db.Box(0, 0, tile, tile))
top.fill_region(free, activ_cell.cell_index(), db.Box(0, 0, tile, tile),
                db.Vector(pitch, 0), db.Vector(0, pitch), None, None, db.Vector(), None)

# The tiles become plain shapes of the top cell.
activ_shapes = top.shapes(layout.layer(*ACTIV_LAYER))
tiles = 0
for instance in list(top.each_inst()):
    if instance.cell.cell_index() != activ_cell.cell_index():
        continue
    for trans in instance.cell_inst.each_trans():
        activ_shapes.insert(db.Box(0, 0, tile, tile).transformed(trans))
        tiles += 1
    instance.delete()
activ_cell.delete()
if tiles == 0:
    sys.exit("merge_gds: no Activ fill tile fits")
print("merge_gds: %d Activ fill tiles, %.0f um2" % (tiles, tiles * ACTIV_TILE * ACTIV_TILE))

layout.write(gds_file)
print("merge_gds: wrote %s, %d cells" % (gds_file, layout.cells()))
