import re
import sys

import klayout.db as kdb

from flow_settings import config

settings = config()
design = settings.text("design")
partition = settings.text("partition")
top_gds, partition_gds, out_gds = sys.argv[1:4]

# INPUTS
layout = kdb.Layout()
layout.read(top_gds)
source = kdb.Layout()
source.read(partition_gds)
if source.dbu != layout.dbu:
    sys.exit(f"{partition_gds} has a database unit of {source.dbu}, the top {layout.dbu}")
target = layout.cell(partition)
if target is None or not target.is_empty():
    sys.exit(f"the top's GDS has no empty {partition} cell to fill")


# Bounding box and shape count of a cell and its children, to tell equal cells from clashing ones.
def signature(cell):
    count = 0
    for layer in cell.layout().layer_indexes():
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
    return str(cell.bbox()), count


# CELL MAPPING
# A cell of the partition whose name the top already uses (standard cells, vias) is taken from the top
# when both are equal. A clashing one is copied under the partition's prefix, so that neither changes.
root = source.cell(partition)
used = set(root.called_cells())
mapping = {}
clashes = []
for cell_index in source.each_cell_bottom_up():
    if cell_index not in used:
        continue
    cell = source.cell(cell_index)
    existing = layout.cell(cell.name)
    if existing is not None and signature(existing) == signature(cell):
        mapping[cell.cell_index()] = existing.cell_index()
        continue
    name = cell.name if existing is None else f"{partition}_{cell.name}"
    if existing is not None:
        clashes.append(cell.name)
    copy = layout.create_cell(name)
    mapping[cell.cell_index()] = copy.cell_index()
    for layer in source.layer_indexes():
        copy.shapes(layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        copy.insert(array)

# PARTITION CELL
for layer in source.layer_indexes():
    target.shapes(layout.layer(source.get_info(layer))).insert(root.shapes(layer))
for instance in root.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = mapping[instance.cell_index]
    target.insert(array)

# FLIPPED COPIES
# The DEF reader flips a copy of a cell that is still empty about the cell's origin, so a mirrored partition
# lands one outline away from its place. Once the cell holds its layout, each copy is moved back until its
# lower-left corner is the DEF location again.
moves = []
for parent_index in target.each_parent_cell():
    for instance in layout.cell(parent_index).each_inst():
        if instance.cell_index != target.cell_index():
            continue
        offset = instance.trans.disp - instance.bbox().p1
        if offset != kdb.Vector(0, 0):
            moves.append((instance, offset))
for instance, offset in moves:
    instance.transform(kdb.Trans(offset))
print(f"{len(moves)} flipped copies of {partition} moved onto their DEF places")

# CHECKS
allowed_empty = [pattern for pattern in settings.items("gds_allow_empty") if pattern != partition]
faults = [f"cell {cell.name} has no layout" for cell in layout.each_cell()
          if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in allowed_empty)]
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {' '.join(tops)}")
for fault in faults:
    print(f"FAULT {fault}")
if faults:
    sys.exit(f"{len(faults)} faults in the merged GDS of {design}")

layout.write(out_gds)
print(f"{out_gds}: {partition} from {partition_gds}, {len(mapping)} cells mapped, {len(clashes)} renamed"
      + (f" ({', '.join(clashes[:5])})" if clashes else ""))
