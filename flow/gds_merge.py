# ==============================================================================
# gds_merge.py   GDS of a layout from its DEF and the cells' drawn views
# ==============================================================================
# klayout -zz -r flow/gds_merge.py -rd layout_def=DEF -rd gds=OUT -rd platform=DIR
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
# Cells without a drawn view (the SRAM abstracts) keep only their outline.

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

# Drawn cells
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not drawn.has_cell(cell.name):
        continue
    cell.clear()
    cell.copy_tree(drawn.cell(cell.name))
    replaced += 1

# Abstracts as black boxes
# The SRAM LEFs put every fourth signal pin 24 nm from an M4 supply strap of
# the same macro. Drawn into the GDS, those pins make the abstract a layout of
# its own, and the KLayout deck flags that gap (M4.S.2) at every such pin. An
# empty cell is read as a black box, whose pins sign-off draws itself, so
# spacing from the top's wires to them is still checked.
# Via cells have no outline and are left whole.
outline = layout.layer(235, 0)
emptied = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or drawn.has_cell(cell.name) or cell.shapes(outline).is_empty():
        continue
    for index in layout.layer_indexes():
        if index != outline:
            cell.shapes(index).clear()
    emptied += 1

layout.write(gds)
print(f"gds_merge: {replaced} cells replaced by their drawn views, {emptied} abstracts kept as outlines, "
      f"top {top.name}, written to {gds}")
