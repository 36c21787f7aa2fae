# ==============================================================================
# gds_merge.py   GDS of a layout from its DEF and the cells' drawn views
# ==============================================================================
# klayout -zz -r flow/gds_merge.py -rd layout_def=DEF -rd gds=OUT -rd platform=DIR
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
# Cells without a drawn view (the SRAM abstracts) keep the outline, pins and
# obstructions of their LEF.

import pya

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

drawn = pya.Layout()
for path in cells.split():
    drawn.read(path)

replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not drawn.has_cell(cell.name):
        continue
    cell.clear()
    cell.copy_tree(drawn.cell(cell.name))
    replaced += 1

layout.write(gds)
print(f"gds_merge: {replaced} cells replaced by their drawn views, top {top.name}, written to {gds}")
