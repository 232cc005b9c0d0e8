# klayout -zz -rd def_file=DEF -rd out=GDS -rd platform=DIR -rd lefs="LEF ..." -rd cells="GDS ..." -r scripts/merge_gds.py
import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the abstracts that the LEF gave
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        mapping = pya.CellMapping()
        mapping.for_single_cell(layout, target.cell_index(), library, cell.cell_index())
        target.copy_tree_shapes(cell, mapping)

# The kit has no layout for the SRAMs, so their cells stay empty as black
# boxes, as the stock flow streams them. Their LEF pins and supply stripes
# would otherwise be checked as drawn metal. Any other cell without a layout
# stops the merge.
provided = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    provided |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name in provided:
        continue
    if not cell.name.startswith("fakeram"):
        raise SystemExit(f"merge_gds: no layout for cell {cell.name}")
    cell.clear()

# Pin shapes come on datatype 16 only, and the deck reads the wires of a pin
# on datatype 20 as well, so they are copied there.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    for cell in layout.each_cell():
        cell.shapes(target).insert(cell.shapes(index))

layout.write(out)
