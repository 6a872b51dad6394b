import os
import sys
import pya

# STREAM OUT
# The DEF is read with the technology's layer map and the LEF files given by path, so the
# DEF's folder does not matter. Cells come in empty and take the kit's layouts by name.
build = os.environ["BUILD_DIR"]
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

for path in os.environ["CELL_GDS"].split():
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Cells still empty after the merge have no layout at all.
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
# KLayout exits with 0 on SystemExit, so the script leaves through os._exit.
if missing:
    sys.stderr.write("no layout for %d cells: %s\n" % (len(missing), " ".join(missing[:10])))
    sys.stderr.flush()
    os._exit(1)

# PIN SHAPES
# Top-level pin shapes (datatype 16) are copied to drawing (20) so that a wire from the
# next level lands on metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    top.shapes(drawing).insert(top.shapes(index))

layout.write(os.path.join(build, "final.gds"))
print("wrote %s, top cell %s" % (os.path.join(build, "final.gds"), top.name))
