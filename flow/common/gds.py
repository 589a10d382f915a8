import os
import re
import sys

import klayout.db as kdb

from flow_settings import config

settings = config()
design = settings.text("design")
in_def, out_gds = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# INPUTS
# The LEF paths are given absolute. The platform's technology file names them relative to the DEF's
# folder, and a DEF read from another folder then loses its vias with a warning only.
vt_tags = [vt.replace("VT", "") for vt in settings.items("vt_list")]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lefs += settings.items("macro_lefs")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
allowed_empty = settings.items("gds_allow_empty")

technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = kdb.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# The cells come from the kit's GDS, so their LEF views are cleared. Vias keep the shapes made from the LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = kdb.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
faults = []
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        faults.append(f"orphan cell {cell.name}")
    if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in allowed_empty):
        faults.append(f"cell {cell.name} has no layout")

# Every via named in the DEF's routing must come through with its shapes.
with open(in_def) as channel:
    text = channel.read()
routing = text[text.index("\nSPECIALNETS"):]
used = set(re.findall(r"\)\s+(\w+)", routing)) - {"NEW", "RECT", "MASK", "VIRTUAL"}
vias = {cell.name: cell for cell in merged.each_cell() if cell.name.startswith("VIA")}
missing = sorted(name for name in used if not any(cell.endswith(name) and not vias[cell].is_empty() for cell in vias))
if missing:
    faults.append(f"{len(missing)} vias of the DEF are missing, among them {', '.join(missing[:5])}")
placed_vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))

for fault in faults:
    print(f"FAULT {fault}")
if faults:
    sys.exit(f"{len(faults)} faults in the GDS of {design}")

merged.write(out_gds)
print(f"{out_gds}: {len(list(merged.each_cell()))} cells, {placed_vias} via placements of {len(used)} via kinds")
