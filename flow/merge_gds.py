# GDS of a routed level: the DEF's wires and vias with the kit's own cell and SRAM layouts
# Run as: klayout -b -r merge_gds.py -rd def_path=... -rd lef_paths=... -rd layout_paths=... -rd tech_path=... -rd gds_path=...

import os
import sys

import pya

# Stream settings of the kit's technology, with the project's LEF views
# The technology would read every LEF beside the DEF; the views are named instead, so that the
# result does not depend on what lies in the build folder.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(tech_path), lefdef.map_file)
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_paths.split()

# Cells take their layouts from the kit's GDS files, never from their LEF abstracts.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = layout_paths.split()

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Every placed cell must have found its layout.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# A hardened block's layout brings its own copies of the kit's cells, which the reader keeps apart under
# a second name (sg13g2_inv_1$1). Each copy whose shapes and instances equal the kit's cell is joined to
# it, so that the kit's cells keep their own names throughout. Copies that differ, as the SRAMs' inner
# cells of one name do between SRAM sizes, stay apart.
def content(cell):
    shapes = [(layout.get_info(index).to_s(), str(shape))
              for index in layout.layer_indexes() for shape in cell.shapes(index).each()]
    instances = [(layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                 for inst in cell.each_inst()]
    return sorted(shapes), sorted(instances)


# An edit of one instance can spoil the cell's other instance references, so each parent's instances are
# taken as copies and put back.
def join(copy, original):
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        instances = [(inst.cell_inst.dup(), inst.prop_id) for inst in parent.each_inst()]
        parent.clear_insts()
        for array, properties in instances:
            if array.cell_index == copy.cell_index():
                array.cell_index = original.cell_index()
            parent.insert(array, properties)
    layout.delete_cell(copy.cell_index())


joined = 0
for cell in list(layout.each_cell()):
    base = layout.cell(cell.name.split("$")[0])
    if "$" in cell.name and base is not None and content(base) == content(cell):
        join(cell, base)
        joined += 1

layout.write(gds_path)
print("merge_gds: wrote %s, top cell %s, %d instances of %d cells, %d copies of cells joined"
      % (gds_path, top.name, sum(1 for _ in top.each_inst()), sum(1 for _ in top.each_child_cell()), joined))
