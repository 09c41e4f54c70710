import os
import sys
import tempfile
import pya


def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


top_name = os.environ["TOP"]

# DEF WITH ITS LEF VIEWS
technology = pya.Technology()
technology.load(os.environ["LAYER_FILE"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {os.environ['DEF_FILE']}, only {[layout.cell(index).name for index in layout.each_top_cell()]}")

# CELL LAYOUTS
# Each standard cell's and block's LEF view is replaced by its drawn layout.
# Cells named in LEF_VIEW_CELLS have no drawn layout and keep their LEF view.
# A drawn block brings via cells of its own, and one whose name the DEF's vias
# already use is renamed, so that it cannot replace the top's via.
keep_lef = set(os.environ.get("LEF_VIEW_CELLS", "").split())
macros = set()
for path in os.environ["CELL_LEFS"].split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
parts = []
drawn = set()
for path in os.environ["CELL_GDS"].split():
    part = pya.Layout()
    part.read(path)
    part_top = [part.cell(index).name for index in part.each_top_cell()][0]
    renamed = 0
    for cell in part.each_cell():
        if cell.name not in macros and layout.has_cell(cell.name):
            cell.name = f"{part_top}_{cell.name}"
            renamed += 1
    if renamed:
        path = os.path.join(tempfile.mkdtemp(), os.path.basename(path))
        part.write(path)
        print(f"merge: {renamed} via cells of {part_top} renamed")
    parts.append(path)
    drawn.update(cell.name for cell in part.each_cell())
used = {layout.cell(index).name for index in top.called_cells()} & (macros - keep_lef)
missing = sorted(used - drawn)
if missing:
    fail(f"{len(missing)} cells have no drawn layout, the first {missing[0]}")
for name in used:
    layout.cell(name).clear()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in parts:
    layout.read(path, cell_options)

# PINS AS METAL
# The DEF's pins are drawn on the pin datatype alone. They are copied to the
# drawing datatype, so that a parent's wire that ends on a pin joins the metal.
for info in layout.layer_infos():
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(layout.layer(info)))

# SAVE
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != top_name:
        cell.prune_cell()
# Without time stamps the same layout streams to the same bytes, so that a
# level's sign-off record stays valid when its GDS is streamed again.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["GDS_FILE"], save_options)
print(f"merge: {top_name} with {len(used)} cell layouts, written to {os.environ['GDS_FILE']}")
