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

layout.write(gds_file)
print("merge_gds: wrote %s, %d cells" % (gds_file, layout.cells()))
