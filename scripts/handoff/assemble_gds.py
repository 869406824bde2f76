# ============================================================================
# assemble_gds.py : top GDS with the partitions' layouts merged in
# ============================================================================

# Run from the project root:
#   $PYTHON_EXE scripts/handoff/assemble_gds.py TOP.gds OUT.gds NAME=PARTITION.gds ...
# The top's own GDS may hold each partition as the flow merged it, or as an
# empty cell where only the abstract was placed. Each partition's cell is
# compared with that partition's own GDS and loaded from it where the two
# differ, and the result is compared again before it is written.

import os
import sys

import klayout.db as db

top_path = sys.argv[1]
out_path = sys.argv[2]
partitions = dict(argument.split("=", 1) for argument in sys.argv[3:])


def fail(message):
    print(f"assemble_gds: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


# The flow's merge reads every kit cell and via once for each file, so the
# top's copies of those cells hold each shape two or three times. Cells are
# therefore compared as sets of shapes and instances.
def tree_content(layout, name):
    content = {}
    for index in layout.cell(name).called_cells() + [layout.cell(name).cell_index()]:
        cell = layout.cell(index)
        shapes = set()
        for layer in layout.layer_indexes():
            info = str(layout.get_info(layer))
            for shape in cell.shapes(layer).each():
                shapes.add((info, str(shape)))
        instances = set()
        for instance in cell.each_inst():
            array = instance.cell_inst
            instances.add((instance.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb))
        content[cell.name] = (shapes, instances)
    return content


def same_tree(layout_a, name, layout_b):
    return tree_content(layout_a, name) == tree_content(layout_b, name)


# ============================================================================
# Top
# ============================================================================
top = read(top_path)
if len(top.top_cells()) != 1:
    fail(f"{top_path} has {len(top.top_cells())} top cells")
top_name = top.top_cell().name
print(f"assemble_gds: top {top_name} from {top_path}")

# ============================================================================
# Partitions
# ============================================================================
for name, path in partitions.items():
    if not top.has_cell(name):
        fail(f"{top_path} has no cell {name}")
    cell = top.cell(name)
    if cell.parent_cells() == 0:
        fail(f"{name} is not placed in {top_name}")

    partition = read(path)
    if not partition.has_cell(name):
        fail(f"{path} has no cell {name}")
    if partition.dbu != top.dbu:
        fail(f"{path} has a database unit of {partition.dbu} um, the top {top.dbu} um")

    if cell.is_empty():
        state = "empty (abstract only)"
    elif same_tree(top, name, partition):
        print(f"assemble_gds: {name} in the top is the layout of {path}, kept")
        continue
    else:
        state = "a layout that differs from " + path

    # A ghost cell takes the content of a cell of its name on the next read,
    # while every other existing cell (kit cells, vias) keeps its own and the
    # copy in the partition's file is skipped.
    print(f"assemble_gds: {name} in the top is {state}, loaded from {path}")
    cell.prune_subcells()
    cell.clear()
    cell.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    top.read(path, options)
    if cell.is_ghost_cell() or cell.is_empty():
        fail(f"{name} stayed empty after reading {path}")
    if not same_tree(top, name, partition):
        fail(f"{name} differs from {path} after the merge (a cell of the same name holds other shapes)")

# ============================================================================
# Result
# ============================================================================
# The register file macro has no layout in the kit, so its cell stays empty.
empty = [cell.name for cell in top.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in top.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    fail(f"cells outside {top_name}: {' '.join(sorted(orphans))}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = top_name
top.write(out_path + ".part", options)
os.replace(out_path + ".part", out_path)
print(f"assemble_gds: wrote {out_path}, {len(list(top.each_cell()))} cells")
