import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# READ THE ROUTED DEF
# The LEF files are named here with full paths: a technology file's own LEF
# paths count from the DEF's folder, and a DEF streamed from elsewhere would
# lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
lefdef.map_file = os.path.join(os.path.dirname(os.environ["LAYER_TECH"]), "sg13g2.map")
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design_top:
    fail(f"the DEF gives no single top cell {design_top}")

# CELL LAYOUTS
# Each library cell that the DEF places is emptied of its LEF abstract and
# filled from the kit's GDS, read into the same layout by name.
libraries = [os.environ["CELL_GDS"], *os.environ["MACRO_GDS"].split()]
drawn = set()
for library in libraries:
    shipped = pya.Layout()
    shipped.read(library)
    drawn |= {cell.name for cell in shipped.each_cell()}

abstracts = {layout.cell(index).name for index in top.called_cells()} - {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
missing = sorted(abstracts - drawn)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
for name in abstracts:
    layout.cell(name).clear()

for library in libraries:
    layout.read(library)

# Cells of the libraries that the design does not place go again.
keep = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("RM_IHPSG13_1P_BITKIT"))
if empty:
    fail(f"{len(empty)} placed cells have no shapes, such as {', '.join(empty[:5])}")
if len(layout.top_cells()) != 1:
    fail(f"the merged layout has {len(layout.top_cells())} top cells")

# OUTPUT
layout.write(out_file)
print(f"gds: {out_file} holds {design_top} with {len(top.called_cells())} cells from {len(libraries)} libraries")
