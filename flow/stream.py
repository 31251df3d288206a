# GDS stream of a routed level

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Take the layer map and LEF files with absolute paths, so that no via is lost
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + lef_files.split()
# Leave every cell a ghost, to be filled from the layouts below.
config.macro_resolution_mode = 2

# Read the routed layout, then the layouts of its cells, macros and blocks
layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell().name
print(f"stream: read {def_file}")
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + gds_files.split():
    layout.read(path)
    print(f"stream: merged {path}")

# Drop the library cells that the design does not use, and fail on any cell that no file gave a layout
for cell in layout.top_cells():
    if cell.name != design:
        cell.prune_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"stream: FAIL, no layout for {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

layout.write(gds_file)
print(f"stream: wrote {gds_file} with top cell {design}")
