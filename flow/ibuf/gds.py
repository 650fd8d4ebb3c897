# -----------------------------------------------------------------------------
# gds.py
# Top GDS from the final DEF and cell layouts
# -----------------------------------------------------------------------------

# Run with klayout -zz -rd def_file=DEF -rd out=GDS -rd port_gds=GDS -r gds.py.
# The LEF list is given here with full paths, because the platform's
# technology file names its LEF relative to the DEF's folder and the vias
# would be lost without a warning.
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
port_lef = os.path.abspath(os.path.join(os.path.dirname(port_gds), "ibuf_port.lef"))

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram7_256x256.lef"),
    os.path.join(platform, "lef", "fakeram7_256x32.lef"),
    port_lef,
]
options.lefdef_config.read_lef_with_def = False

# Blockages and regions are placement aids with no mask layer
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# Top from the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts: the partition first, then the standard cells of both
# thresholds for the top's own instances. Cells that the partition's GDS
# already brought are skipped, so no kit cell gets its shapes twice. The
# SRAMs have no layout in the kit and stay empty.
layout.read(os.path.abspath(port_gds))
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name), kit_options)

# Kit cells that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells()]:
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# Cells still empty after the merge
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith("VIA") and not cell.name.startswith("fakeram7"):
        missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("gds: top cells besides %s: %s" % (top.name, " ".join(tops[:10])))
    sys.exit(1)

layout.write(out)
print("gds: wrote %s, top cell %s" % (out, top.name))
