#!/usr/bin/env python3
# ==============================================================================
# compare_gds.py: metal-only change held to its base GDS
# ==============================================================================
"""Compare a GDS with the GDS it was changed from. The cells placed in the
top cell (via cells aside), every cell definition the two share, the top
cell's shapes on every layer not named changeable and the places of every
via cell with a shape on such a layer must be equal.

    compare_gds.py --base BASE.gds --new NEW.gds --changeable 8/0 10/0 ... --report FILE
    compare_gds.py --new NEW.gds --plant LAYER/DATATYPE --copy COPY.gds   (a bad copy: one more box)

Exit 0 when equal, 1 on a difference, 2 when the comparison cannot run."""

import argparse
import sys

import klayout.db as db


class CannotRun(Exception):
    pass


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    if len(list(layout.top_cells())) != 1:
        raise CannotRun("%s has %d top cells" % (path, len(list(layout.top_cells()))))
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return "%d/%d" % (info.layer, info.datatype)


def is_via(cell):
    return cell.name.lower().startswith("via")


def placements(layout):
    """Cells placed in the top cell, via cells aside, as sorted text."""
    top = layout.top_cell()
    placed = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_via(cell):
            continue
        placed.append("%s %s" % (cell.name, instance.trans))
    return sorted(placed)


def cell_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            counts[layer_key(layout, index)] = (shapes.size(), str(cell.bbox_per_layer(index)))
    return counts


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base")
    parser.add_argument("--new", required=True)
    parser.add_argument("--changeable", nargs="+", help="layer/datatype pairs that may change")
    parser.add_argument("--report")
    parser.add_argument("--plant", help="write a copy of NEW with one 1 um box on this layer/datatype")
    parser.add_argument("--copy")
    args = parser.parse_args(argv)

    if args.plant:
        layout = read(args.new)
        number, datatype = (int(part) for part in args.plant.split("/"))
        box = layout.top_cell().bbox().center()
        layout.top_cell().shapes(layout.layer(number, datatype)).insert(
            db.Box(box.x, box.y, box.x + round(1 / layout.dbu), box.y + round(1 / layout.dbu)))
        layout.write(args.copy)
        print("compare_gds: %s with one box on %s at %s" % (args.copy, args.plant, box))
        return 0
    if not (args.base and args.changeable and args.report):
        print("compare_gds: cannot run, --base, --changeable and --report are needed", file=sys.stderr)
        return 2

    misses = []
    lines = []
    try:
        base = read(args.base)
        new = read(args.new)
    except CannotRun as error:
        print("compare_gds: cannot run, %s" % error, file=sys.stderr)
        return 2

    # Cells placed and cell definitions
    base_placed = placements(base)
    new_placed = placements(new)
    lines.append("cells placed, via cells aside   %d base, %d new" % (len(base_placed), len(new_placed)))
    if base_placed != new_placed:
        gone = sorted(set(base_placed) - set(new_placed))
        added = sorted(set(new_placed) - set(base_placed))
        misses.append("cells placed differ: %d gone, %d added, first %s" % (
            len(gone), len(added), (gone + added)[0] if gone + added else "a count"))
    shared = 0
    for cell in base.each_cell():
        if cell.cell_index() == base.top_cell().cell_index():
            continue
        other = new.cell_by_name(cell.name) if new.has_cell(cell.name) else None
        if other is None:
            if not is_via(cell):
                misses.append("cell %s is gone" % cell.name)
            continue
        shared += 1
        if cell_shapes(base, cell) != cell_shapes(new, new.cell(other)):
            misses.append("cell %s differs" % cell.name)
    for cell in new.each_cell():
        if cell.cell_index() != new.top_cell().cell_index() and not base.has_cell(cell.name) and not is_via(cell):
            misses.append("cell %s is new" % cell.name)
    lines.append("cell definitions compared        %d" % shared)

    # Shapes drawn in the top cell, layer by layer. Everything else in the
    # top cell is a placement, compared above, or a via cell, compared below.
    keys = {}
    for layout, side in ((base, "base"), (new, "new")):
        for index in layout.layer_indexes():
            keys.setdefault(layer_key(layout, index), {})[side] = index
    lines.append("")
    lines.append("%-10s %-11s %16s" % ("layer", "held", "XOR area um2"))
    for key in sorted(keys, key=lambda text: tuple(int(part) for part in text.split("/"))):
        held = key not in args.changeable
        regions = []
        for layout, side in ((base, "base"), (new, "new")):
            index = keys[key].get(side)
            regions.append(db.Region() if index is None else db.Region(layout.top_cell().shapes(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        lines.append("%-10s %-11s %16.4f" % (key, "held" if held else "changeable", area))
        if held and not difference.is_empty():
            misses.append("layer %s changed in the top cell (%.4f um2 of XOR)" % (key, area))

    # Via cells: those with a shape on a held layer must stand where they stood.
    def vias(layout):
        placed = {}
        for instance in layout.top_cell().each_inst():
            cell = layout.cell(instance.cell_index)
            if is_via(cell):
                placed.setdefault(cell.name, []).append(str(instance.trans))
        return {name: sorted(spots) for name, spots in placed.items()}

    def via_layers(layout, name):
        cell = layout.cell_by_name(name)
        return {layer_key(layout, index) for index in layout.layer_indexes() if layout.cell(cell).shapes(index).size()}

    base_vias = vias(base)
    new_vias = vias(new)
    lines.append("")
    lines.append("%-24s %-11s %8s %8s" % ("via cell", "held", "base", "new"))
    for name in sorted(set(base_vias) | set(new_vias)):
        layers = via_layers(base, name) if base.has_cell(name) else via_layers(new, name)
        held = bool(layers - set(args.changeable))
        before = base_vias.get(name, [])
        after = new_vias.get(name, [])
        lines.append("%-24s %-11s %8d %8d" % (name, "held" if held else "changeable", len(before), len(after)))
        if held and before != after:
            misses.append("via cell %s placed differently (%d base, %d new)" % (name, len(before), len(after)))

    lines.append("")
    lines.extend("MISS %s" % miss for miss in misses)
    verdict = "FAIL" if misses else "PASS"
    lines.append("compare_gds: %s, %s against %s" % (verdict, args.new, args.base))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
