import os
import sys

import pya

# Run as: klayout -zz -r merge_gds.py -rd def=... -rd lefs="a.lef b.lef" -rd gds="x.gds y.gds"
#         -rd layer_map=... -rd top=... -rd out=...
# KLayout swallows sys.exit, so a failure leaves by os._exit with status 1.
def fail(message):
    sys.stderr.write(f"merge_gds: {message}\n")
    sys.stderr.flush()
    os._exit(1)


variables = globals()
def_path = variables["def"]
lef_paths = variables["lefs"].split()
gds_paths = variables["gds"].split()
layer_map = variables["layer_map"]
top_name = variables["top"]
out_path = variables["out"]

# DEF
# The LEF files are named with their full paths, because paths in a technology file count from the DEF's folder
# and a GDS streamed from elsewhere would lose its vias. Macros come in empty, to be filled from the GDS files.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_paths
config.map_file = layer_map
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_path, options)

top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_path}")

# CELL LAYOUTS
for path in gds_paths:
    layout.read(path)

# CHECKS
# A cell that the top places and that no GDS file filled stays a ghost. Cells that a GDS file holds empty, such as
# the SRAMs' filler parts, are left as they are.
missing = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell())
if missing:
    fail(f"{len(missing)} cells without layout, first {missing[0]}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    for cell in layout.top_cells():
        if cell.name != top_name:
            cell.delete()

layout.write(out_path)
sys.stdout.flush()
print(f"merge_gds: wrote {out_path} with {len(list(top.called_cells()))} cells under {top_name}")
