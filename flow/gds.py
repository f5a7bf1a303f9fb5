# Final GDS: the filled DEF streamed out with the cells' own layouts in place of their abstracts

import os
import pya

level = os.environ["LEVEL"]
results = os.environ["RESULTS"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
        platform + "/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
cells = [platform + "/gds/sg13g2_stdcell.gds", platform + "/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"]
if level == "esker_vpu":
    lefs.append(os.environ["LANE_LEF"])
    cells.append(os.environ["LANE_GDS"])
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = platform + "/sg13g2.map"

layout = pya.Layout()
layout.read(results + "/6_final.def", options)

# Cell layouts
# Each file replaces the abstract of every cell it holds, and later files win, so that the
# lane's own copies of the standard cells are the kit's too.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cells:
    layout.read(path, merge)

# Library cells that the design does not use
design = layout.cell(level)
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Cells that no file gave a layout
names = set()
for path in cells:
    library = pya.Layout()
    library.read(path)
    names.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in design.each_child_cell()}
missing = sorted(name for name in used - names if not name.startswith("VIA"))
if missing:
    raise SystemExit("gds: no layout for " + ", ".join(missing))

layout.write(results + "/6_final.gds")
print("gds: %s/6_final.gds written, %d cells" % (results, layout.cells()))
