import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_256x34.lef",
        "fakeram7_256x32.lef",
    )
]
config.macro_resolution_mode = 1
# The fakeram macros have no layout, so their cells stay empty, as the kit's own flow streams them. Their LEF
# pins end 24 nm from the macro's own M4 supply pins, which the technology LEF allows and the DRC deck does
# not, so drawn into the GDS they would read as a spacing error inside the macro.
config.produce_lef_pins = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the kit's GDS replace the LEF abstracts
for vt in ("L", "SL", "R"):
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in cells.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

layout.write(gds_file)
print(f"merge_gds: {gds_file} with {layout.cells()} cells")
