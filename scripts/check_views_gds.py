# -----------------------------------------------------------------------------
# check_views_gds.py
# Hand-off GDS of one level opened in the layout viewer
# -----------------------------------------------------------------------------

# Usage: $PYTHON_EXE scripts/check_views_gds.py GDS LEVEL FOLDER
# FOLDER holds the netlist's cells and the LEF outline from the router
# sessions. Exit 0 clean, 1 a broken view, 2 no verdict.
import os
import re
import sys

import klayout.db as db

gds_file, level, folder = sys.argv[1:4]
view = os.path.basename(gds_file)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
failures = []


def fail(what):
    failures.append(what)
    print("views: FAIL %s: %s" % (view, what))


def lines(name):
    with open(os.path.join(folder, name)) as file:
        return file.read().split()


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def kit():
    # Mask layers of the kit's technology map and of its cell layouts, and the
    # shape count of every kit cell
    layers = set()
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as file:
        for number, datatype in re.findall(r":\s*(\d+)/(\d+)'", file.read()):
            layers.add((int(number), int(datatype)))
    counts = {}
    for threshold in ("L", "SL"):
        cells = db.Layout()
        cells.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % threshold))
        layers.update((info.layer, info.datatype) for info in cells.layer_infos())
        counts.update((cell.name, shape_count(cells, cell)) for cell in cells.each_cell())
    return layers, counts


def main():
    masters = lines(level + ".masters")
    width, height = (float(value) for value in lines(level + ".size"))

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        fail("does not read, %s" % error)
        return

    # One top cell, the level, on the LEF outline
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        fail("no top cell %s among %d top cells" % (level, len(tops)))
        return
    if len(tops) > 1:
        others = sorted(name for name in tops if name != level)
        fail("%d top cells besides %s, such as %s" % (len(others), level, " ".join(others[:3])))
    top = layout.cell(level)
    box = top.dbbox()
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 \
            or abs(box.top - height) > 1e-3:
        fail("top cell spans %s, the LEF outline is 0 0 %.3f %.3f" % (box, width, height))

    # Every cell of the netlist placed under the top, with a layout. The kit
    # has no SRAM layouts, so those cells may stay empty.
    below = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    absent = [name for name in masters if name not in below]
    if absent:
        fail("%d cells of %s.v not under the top, such as %s" % (len(absent), level, " ".join(absent[:3])))
    empty = sorted(name for name, cell in below.items() if cell.is_empty())
    blank = [name for name in empty if not name.startswith("fakeram7_")]
    if blank:
        fail("%d cells without a layout, such as %s" % (len(blank), " ".join(blank[:3])))
    if empty and not blank:
        print("views: note %s: %s without a layout, the kit has none" % (view, " ".join(empty)))

    # Shapes only on the kit's layers
    allowed, kit_counts = kit()
    stray = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in allowed:
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                stray[str(info)] = count
    if stray:
        fail("shapes on layers outside the kit, %s" % ", ".join("%s (%d)" % item for item in sorted(stray.items())))

    # A kit cell with more shapes than the kit's own layout reads the same,
    # but points to a merge that added a layout to a cell that had one
    grown = sorted(name for name, cell in below.items()
                   if name in kit_counts and shape_count(layout, cell) > kit_counts[name])
    if grown:
        print("views: note %s: %d kit cells hold more shapes than the kit's layout, such as %s"
              % (view, len(grown), " ".join(grown[:3])))

    if not failures:
        print("views: ok   %s: top cell %s, %.3f x %.3f um, %d cells below it, %d of them from the netlist"
              % (view, level, width, height, len(below), len(masters)))


try:
    main()
except Exception as error:
    print("views: no verdict on %s, %s" % (view, error))
    sys.exit(2)
sys.exit(1 if failures else 0)
