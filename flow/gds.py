import os
import sys

import klayout.db as db

repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.path.abspath(os.environ.get("FLOW_BUILD_DIR", os.path.join(repo, "build", "flow")))
design = "stowage_eq"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
memories = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# LIBRARIES
# The LEF views are those that the layout was made with, the OpenROAD flow's
# platform first and the PDK's where the platform has none.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")


def view(name, folder):
    path = os.path.join(platform, name)
    return path if os.path.exists(path) else os.path.join(folder, "lef", name)


lef_files = [view("sg13g2_tech.lef", cells), view("sg13g2_stdcell.lef", cells)]
lef_files += [view(name + ".lef", memories) for name in sram_masters]
gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(memories, "gds", name + ".gds") for name in sram_masters]
libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# DEF READER
# LEF files are given with absolute paths, and none are picked up from the
# DEF's folder, so that the vias are found wherever the DEF lies.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_layouts = libraries
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no top cell {design} in final.def")

# MISSING LAYOUTS
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(os.path.join(build_dir, "final.gds"))
print(f"wrote {os.path.join(build_dir, 'final.gds')}: {len(list(top.each_child_cell()))} child cells")
