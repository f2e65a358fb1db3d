import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
results = os.path.abspath(os.environ["RESULTS"])
level = os.environ["LEVEL"]
partitions = os.environ.get("PARTITIONS", "").split()

# The kit ships no layout of its register files, so they stay empty cells.
allow_empty = re.compile(r"fakeregfile_.*")

# LAYER MAP AND ABSTRACTS
# The technology file gives the layer map. Its LEF paths count from the DEF's
# folder, which would drop the vias of a DEF read from elsewhere, so every LEF
# is named here in full, by its absolute path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_128x64", "fakeregfile_32x46")]
    + [f"{results}/../{partition}/views/{partition}.lef" for partition in partitions]
)

# Placement blockages and regions guide the tools alone, and have no layer of the kit.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# CELL LAYOUTS
# Cells and partitions are taken from their own GDS by name, never from their abstracts.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")) + [
    f"{results}/../{partition}/final/final.gds" for partition in partitions
]

# The layout tool returns 0 from a script that calls sys.exit, so a fault is
# printed and the process ends with a status of its own.
def fail(message):
    print(f"Error: {message}", file=sys.stderr, flush=True)
    os._exit(1)


layout = db.Layout()
layout.read(f"{results}/final/final.def", options)
top = layout.top_cells()
if len(top) != 1 or top[0].name != level:
    fail(f"the DEF gives the top cells {[cell.name for cell in top]}, not {level}")
top = top[0]

# Every placed cell must have a layout, unless it may stay empty.
empty = sorted(
    {
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).bbox().empty() and not allow_empty.fullmatch(layout.cell(index).name)
    }
)
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")

layout.write(f"{results}/final/final.gds")
