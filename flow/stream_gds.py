# ============================================================================
# stream_gds.py : final DEF merged with the cell layouts into GDS
# ============================================================================

import os
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
macros = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "fakeram7_256x34"]

# ============================================================================
# DEF with every LEF by absolute path
# ============================================================================

# The technology file names its LEF relative to the DEF's folder, and a DEF
# streamed from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros])

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top {top.name}, {layout.cells()} cells")

# ============================================================================
# Cell layouts
# ============================================================================

# The abstracts that the LEF gave each cell are cleared and the kit's layouts
# read over them. The SRAMs have no layout and stay empty, as black boxes.
cell_files = [os.path.join(platform, f"gds/asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
library_cells = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in library_cells or cell.name in macros):
        cell.clear()
for path in cell_files:
    layout.read(path)

# Library cells that the design does not use are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() and layout.cell(index).name not in macros)
if empty:
    sys.exit(f"cells without a layout: {', '.join(empty[:10])}")

layout.write(gds_path)
print(f"wrote {gds_path}: {len(list(top.each_child_cell()))} masters under {top.name}")
