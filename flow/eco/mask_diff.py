# -----------------------------------------------------------------------------
# mask_diff.py
# Layers whose shapes differ between two GDS files
# -----------------------------------------------------------------------------

# Run as: klayout -b -rd before=A.gds -rd after=B.gds -rd report=OUT.txt -r mask_diff.py
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer names from the kit's layer properties, "19 / 0 M1 drawing" and so on
names = {}
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as properties:
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", properties.read()):
        names[(int(number), int(datatype))] = " ".join(name.split())

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    print("mask_diff: the two files have different database units")
    sys.exit(1)


keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


# Kit cells by name; the rest below the top cell are the vias of its wires
KIT = "*_ASAP7_75t_*"


def shapes(layout, cell, number, datatype, wires_only=False, window=None):
    index = layout.find_layer(number, datatype)
    if index is None or cell is None:
        return pya.Region()
    if window is not None:
        return pya.Region(cell.begin_shapes_rec_overlapping(index, window)) & pya.Region(window)
    shapes = cell.begin_shapes_rec(index)
    if wires_only:
        shapes.unselect_cells(KIT)
    return pya.Region(shapes)


def placements(layout):
    return sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                  for instance in layout.top_cell().each_inst()
                  if pya.GlobPattern(KIT).match(layout.cell(instance.cell_index).name))


# A layer can differ only where the wires of the top cell differ, when both
# files place the same kit cells alike and every kit cell holds the same
# shapes. The merged layers are then compared in that window alone, since a
# flat XOR of every layer took three minutes.
same_cells = placements(layouts[0]) == placements(layouts[1])
for cell in layouts[0].each_cell():
    if not pya.GlobPattern(KIT).match(cell.name):
        continue
    other = layouts[1].cell(cell.name)
    for number, datatype in keys:
        if other is None or not (shapes(layouts[0], cell, number, datatype)
                                 ^ shapes(layouts[1], other, number, datatype)).is_empty():
            same_cells = False
if not same_cells:
    print("mask_diff: the kit cells or their places differ, so every layer is compared whole")

rows = []
square = layouts[0].dbu * layouts[0].dbu
tops = [layout.top_cell() for layout in layouts]
for number, datatype in sorted(keys):
    window = None
    if same_cells:
        wires = (shapes(layouts[0], tops[0], number, datatype, True)
                 ^ shapes(layouts[1], tops[1], number, datatype, True))
        if wires.is_empty():
            rows.append((number, datatype, names.get((number, datatype), "-"), 0, 0.0, 0.0, 0.0))
            continue
        window = wires.bbox().enlarged(1000, 1000)
    old = shapes(layouts[0], tops[0], number, datatype, window=window)
    new = shapes(layouts[1], tops[1], number, datatype, window=window)
    difference = old ^ new
    rows.append((number, datatype, names.get((number, datatype), "-"), difference.count(),
                 difference.area() * square, (new - old).area() * square, (old - new).area() * square))

changed = [row for row in rows if row[3] > 0]
with open(report, "w") as out:
    out.write("%-8s %-18s %8s %12s %12s %12s\n" % ("layer", "name", "shapes", "xor_um2", "added_um2", "removed_um2"))
    for number, datatype, name, count, area, added, removed in rows:
        out.write("%-8s %-18s %8d %12.4f %12.4f %12.4f\n" % ("%d/%d" % (number, datatype), name, count, area, added, removed))
    out.write("\nlayers that differ: %s\n" % (", ".join(row[2] if row[2] != "-" else "%d/%d" % row[:2]
                                                        for row in changed) or "none"))
print("mask_diff: %d of %d layers differ, written to %s" % (len(changed), len(rows), report))
