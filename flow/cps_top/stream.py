# GDS of cps_top: its DEF with the kit's cell layouts and the hardened tile's GDS; memories without a layout stay
# black boxes of their LEF outline, with no metal, since their layout comes with the memories at integration
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
cell_libraries = os.environ["CELL_GDS"].split()
block_lefs = os.environ["BLOCK_LEFS"].split()
black_boxes = set(os.environ["BLACK_BOXES"].split())

# The technology's layer map and DEF options, with the LEFs named by their full paths, since the technology file
# names them from the DEF's folder and a via lost that way is only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", lef) for lef in lefs] + block_lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The tile's GDS brings via cells of the same names as the top's but of other sizes, so the top's own vias take
# names of their own before the libraries are read.
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        cell.name = f"{top.name}_{cell.name}"

# Cells come in as empty placeholders of their masters' names, and the libraries fill them. The tile's GDS holds
# the kit's cells too, so each library replaces a cell of the same name rather than adding to it.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in cell_libraries:
    layout.read(library, replace)

# The LEF reader draws each memory's pins and supply straps as metal. Those shapes are the abstract, not a layout:
# the kit's memory LEF puts a signal pin 24 nm from the end of a supply strap on the same M4 track, which reads as a
# spacing fault of the top. Each black box keeps its outline alone.
outline = layout.layer(235, 0)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in black_boxes:
        for layer in layout.layer_indexes():
            if layer != outline:
                cell.shapes(layer).clear()
        print(f"black box {cell.name}: outline only")

used = set(top.called_cells())
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and "VIA" not in layout.cell(index).name
         and layout.cell(index).name not in black_boxes]
if empty:
    print(f"cells without a layout: {len(empty)}, such as {sorted(empty)[:5]}")
    sys.exit(1)

# Only the top's own tree goes into the file, not the libraries' other cells.
output = pya.Layout()
output.dbu = layout.dbu
block = output.create_cell(top.name)
block.copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}: {top.name}, {len(used)} cells, black boxes {sorted(black_boxes & {layout.cell(i).name for i in used})}")
