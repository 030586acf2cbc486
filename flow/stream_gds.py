"""Streams the final DEF to GDS with the kit's cell layouts, in KLayout's Python module.

Usage: stream_gds.py DEF GDS
"""

import os
import re
import sys

import klayout.db as db

TOP = "kirkbean_corr"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# The SRAM abstracts have no layout in the kit, so their cells stay empty in the GDS.
ALLOWED_EMPTY = re.compile(r"^fake(ram|regfile)")

in_def, out_gds = sys.argv[1:3]

# The technology's LEF paths would count from the DEF's folder, so every LEF is given with
# its absolute path; otherwise the vias are lost with only a warning.
lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef")
         for name in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128")]
cell_gds = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

tech = db.Technology()
tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(in_def, options)
top_index = layout.cell(TOP).cell_index()

# Cell abstracts from the LEF are replaced by the kit's layouts; generated vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

out = db.Layout()
out.dbu = layout.dbu
out.create_cell(TOP).copy_tree(layout.cell(TOP))

errors = 0
for cell in out.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

out.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in out.each_cell())} cells")
