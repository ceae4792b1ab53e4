import os
import sys

import pya

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TOP = "lcs"

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
kit = os.path.join(flow_home, "platforms", "sky130hd")
lef_files = [
    os.path.join(kit, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join(platform, SRAM + ".lef")),
]
cell_layouts = [
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "gds", SRAM + ".gds"),
]
def_file = os.path.abspath(layout_def)
for path in lef_files + cell_layouts + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"gds_merge: {path} is missing")

# the technology's layer map, with the LEFs named by full path, since a
# relative path would be taken from the DEF's folder and the vias lost
technology = pya.Technology()
technology.load(os.path.join(kit, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"gds_merge: {def_file} has no cell {TOP}")

# the abstracts from the LEF give way to the cells' own layouts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()
for path in cell_layouts:
    layout.read(path)
empty = sorted(
    name for name in abstracts
    if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0
)
if empty:
    sys.exit("gds_merge: no layout for " + ", ".join(empty))

# Pins of the block come on datatype 16 alone; a copy on the drawing
# datatype lets the wires of a parent meet them.
copied = 0
for number in range(67, 73):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(TOP)
merged_top.copy_tree(top)
merged.write(out)
print(f"gds_merge: {out}: {merged.cells()} cells, {copied} pin shapes copied to drawing")
