# ------------------------------------------------------------------
# gds.py
# GDS merge of the filled layout with TopMetal2 fill
# ------------------------------------------------------------------

import os
import sys
import pya


def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.stderr.flush()
    os._exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_shapes = ["256x32", "512x64", "512x32", "256x16", "64x64"]

# Set by the caller with -rd
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top_name = globals()["top_name"]

# ------------------------------------------------------------------
# Layout from the DEF, cells from their GDS
# ------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Absolute LEF paths: the reader would look for relative ones beside the DEF
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{shape}_c2_bm_bist.lef")
                    for shape in sram_shapes]
lefdef.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
                            [os.path.join(kit, "sg13g2_sram", "gds", f"RM_IHPSG13_1P_{shape}_c2_bm_bist.gds")
                             for shape in sram_shapes]
lefdef.map_file = os.path.join(platform, "sg13g2.map")

# Every cell comes from its drawn layout, never from its abstract
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# A placed cell without drawn shapes means a lost layout
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:10])}")

# The reader puts the database's metal fill into a cell of its own; it
# moves into the top cell, where the decks expect fill
for instance in list(top.each_inst()):
    if instance.cell.name == f"{top_name}_DEF_FILL":
        instance.flatten()

# ------------------------------------------------------------------
# Boundary and TopMetal2 fill
# ------------------------------------------------------------------

die = top.bbox()
boundary = layout.layer(189, 0)
top.shapes(boundary).insert(die)

# Floating TopMetal2 squares for the kit's 25% density, 8 um wide at an
# 11.5 um pitch (48%), kept 5 um inside the die. The chip replaces them.
fill_width = 8.0
fill_pitch = 11.5
fill_margin = 5.0
topmetal2_fill = layout.layer(134, 22)
dbu = layout.dbu
step = int(round(fill_pitch / dbu))
width = int(round(fill_width / dbu))
margin = int(round(fill_margin / dbu))
squares = 0
for x in range(die.left + margin, die.right - margin - width + 1, step):
    for y in range(die.bottom + margin, die.top - margin - width + 1, step):
        top.shapes(topmetal2_fill).insert(pya.Box(x, y, x + width, y + width))
        squares += 1
print(f"gds: {squares} TopMetal2 fill squares")

# ------------------------------------------------------------------
# Activ fill
# ------------------------------------------------------------------

# Rows hold cells, decap and fill cells, so the global Activ density is
# made up outside them: in the die margins and the macro channels. Squares
# of 3.4 um at a 5 um pitch keep 2 um from every cell, which clears the
# filler's spacing to NWell, GatPoly and Cont inside the cells.
activ_size = 3.4
activ_pitch = 5.0
activ_keepout = 2.0
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells.merge()
free = pya.Region(die.enlarged(-margin, -margin)) - cells.sized(int(round(activ_keepout / dbu)))

candidates = pya.Region()
step = int(round(activ_pitch / dbu))
width = int(round(activ_size / dbu))
for x in range(die.left + margin, die.right - margin - width + 1, step):
    for y in range(die.bottom + margin, die.top - margin - width + 1, step):
        candidates.insert(pya.Box(x, y, x + width, y + width))
activ_fill = candidates.inside(free)
top.shapes(layout.layer(1, 22)).insert(activ_fill)
print(f"gds: {activ_fill.count()} Activ fill squares")

# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(gds_file)
print(f"gds: wrote {gds_file} with {layout.cells()} cells")
