"""Streams a routed DEF to GDS with the platform's layer map, and puts the cells' own layout in place
of their LEF abstracts: the standard cells from the kit's GDS, a hardened tile from its own GDS."""
import os
import sys

import klayout.db as db

def_file, gds_out = sys.argv[1], sys.argv[2]
macro_gds = sys.argv[3:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
lefdef.lef_files = lefs + [os.path.abspath(path) for path in macro_lefs]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Layout of the cells
sources = [os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds")] + macro_gds
library = db.Layout()
# A tile's GDS holds the kit's cells too: keep the first copy of each, or their shapes add up twice
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in sources:
    library.read(path, merge)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if not cell.name.startswith("VIA") and cell.is_empty() is False and not cell.name.startswith("via"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("cells without layout: " + " ".join(sorted(set(missing))[:20]))
# No time stamps, so that an unchanged layout streams to an unchanged file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print("wrote %s with top cell %s, %d cells" % (gds_out, top.name, layout.cells()))
