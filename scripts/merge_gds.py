# GDS merge

import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
black_boxes = {"fakeregfile_128x64"}
print(f"merge_gds: reading {def_file}")

# Read the design with the kit's layer map and the cells' layouts
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
] + [os.path.join(kit, "lef", f"{name}.lef") for name in sorted(black_boxes)]
cell_layouts = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
config.macro_layout_files = cell_layouts
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# Check that every placed cell found its layout
drawn = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if name not in drawn and name not in black_boxes
                 and layout.cell(name).child_cells() == 0 and not name.startswith("VIA")
                 and "_ASAP7_75t_" in name)
empty = sorted(black_boxes & used)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)
print(f"merge_gds: {len(used)} cells below {top.name}, SRAM abstracts kept from LEF: {', '.join(empty)}")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
