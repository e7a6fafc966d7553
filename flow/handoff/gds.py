#!/usr/bin/env python3
# ============================================================================
# gds.py
# Hand-off GDS of the top with the slices merged
# ============================================================================

import os
import shutil
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds.py TOP_GDS SLICE_GDS OUT_GDS")
top_path, slice_path, out_path = sys.argv[1:]

TOP = "ketou_tmu"
SLICE = "tmu_slice"
SENSOR = "thermal_sensor"
BLACK_BOXES = (SENSOR, "fakeram7_256x32", "fakeregfile_64x64")


partial = os.path.join(os.path.dirname(out_path), "." + os.path.basename(out_path))


def fail(message):
    if os.path.exists(partial):
        os.remove(partial)
    sys.exit(f"gds: {message}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Shapes as sets, since the top's merge writes some shared cells' shapes twice.
def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = {str(shape) for shape in cell.shapes(index).each()}
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = sorted((child.cell.name, str(child.cplx_trans), str(child.a), str(child.b), child.na, child.nb)
                       for child in cell.each_inst())
    return shapes, instances


def slice_differences(layout, slice_layout):
    source = slice_layout.top_cell()
    if source.name != SLICE:
        fail(f"{slice_path} has top cell {source.name}")
    differences = []
    for index in list(source.called_cells()) + [source.cell_index()]:
        cell = slice_layout.cell(index)
        merged = layout.cell(cell.name)
        if merged is None:
            differences.append(f"{cell.name} is missing")
        elif content(layout, merged) != content(slice_layout, cell):
            differences.append(f"{cell.name} differs")
    return differences


def check_tree(layout, label):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"{label} has top cells {tops}")
    top = layout.top_cell()
    tree = [layout.cell(index).name for index in top.called_cells()]
    for master in (SLICE, SENSOR):
        found = [name for name in tree if name == master or name.startswith(master + "$")]
        if found != [master]:
            fail(f"{label} lists {found} for the master {master}")
    placed = {}
    for child in top.each_inst():
        placed.setdefault(child.cell.name, []).append(child)
    if len(placed.get(SLICE, [])) != 4 or len(placed.get(SENSOR, [])) != 1:
        fail(f"{label} places {len(placed.get(SLICE, []))} slices and {len(placed.get(SENSOR, []))} sensors")
    mirrored = sum(1 for child in placed[SLICE] if child.cplx_trans.is_mirror())
    if mirrored != 2:
        fail(f"{label} has {mirrored} mirrored slices, not 2")
    for name in BLACK_BOXES:
        cell = layout.cell(name)
        if cell is not None and not cell.is_empty():
            fail(f"{label}: the black box {name} holds shapes")
    if layout.cell(SLICE).is_empty():
        fail(f"{label}: {SLICE} is empty")
    print(f"gds: {label}: one {SLICE} master placed 4 times (2 mirrored), one {SENSOR} master, black boxes empty")


# ----------------------------------------------------------------------------
# Merge or copy
# ----------------------------------------------------------------------------

layout = read(top_path)
slice_layout = read(slice_path)

merged = layout.cell(SLICE)
if merged is None:
    fail(f"{top_path} has no cell {SLICE}")
if merged.is_empty():
    # The slice's layout is read into the top's, and each cell of the slice
    # takes the place of the top's cell of that name, the empty master too.
    # Adding to the cell instead, the reader's default, writes shared cells'
    # shapes twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(slice_path, options)
    differences = slice_differences(layout, slice_layout)
    if differences:
        fail(f"the merged {SLICE} differs from {slice_path}: {differences[:5]}")
    layout.write(partial)
    print(f"gds: {SLICE} merged from {slice_path}")
else:
    differences = slice_differences(layout, slice_layout)
    if differences:
        fail(f"the {SLICE} in {top_path} differs from {slice_path}: {len(differences)} cells, {differences[:5]}")
    shutil.copyfile(top_path, partial)
    print(f"gds: {top_path} already holds {slice_path}'s {SLICE}, copied")

# Shared cells whose shapes the top's merge wrote twice are reported only;
# the copy stays the layout that sign-off checked.
doubled = 0
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = [str(shape) for shape in cell.shapes(index).each()]
        if len(shapes) != len(set(shapes)):
            doubled += 1
            break
if doubled:
    print(f"gds: note: {doubled} cells hold some shapes twice")

check_tree(read(partial), os.path.basename(out_path))
os.replace(partial, out_path)
