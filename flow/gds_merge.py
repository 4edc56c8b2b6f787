# GDS merge

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
masters = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]

# Read the routed DEF over the kit's LEF views, with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")] + \
    [os.path.join(platform, "lef", f"{master}.lef") for master in masters]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds_merge: read {def_file}, top {top.name}")

# Replace the cells' abstracts by their drawn layouts
# The kit draws no SRAM, so the macros keep the shapes of their LEF views.
drawn = pya.LoadLayoutOptions()
drawn.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), drawn)
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in masters:
        empty.append(cell.name)
if empty:
    raise SystemExit(f"gds_merge: {len(empty)} cells have no layout, such as {empty[0]}")

# Write the design's own tree
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds_merge: wrote {gds_file}")
