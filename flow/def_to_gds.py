# Run as: klayout -zz -r flow/def_to_gds.py -rd def_file=FINAL.def -rd gds_file=OUT.gds
# with TECH_LEF, SC_LEF, ADDITIONAL_LEFS, GDS_FILES and PLATFORM_DIR in the environment
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
libraries = os.environ["GDS_FILES"].split()

# the cells' layouts take the place of their LEF views
cell_layouts = []
for path in libraries:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# The LEF files are named here with their full paths, since the technology file would look for
# them beside the DEF and lose the vias with only a warning if they are not there.
config.read_lef_with_def = False
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    print(f"def_to_gds: {len(top)} top cells in {def_file}", file=sys.stderr)
    sys.exit(1)
top = top[0]

# every cell below the top must have its drawn layout
known = {cell.name for library in cell_layouts for cell in library.each_cell()}
missing = sorted({layout.cell(index).name for index in top.each_child_cell()} - known)
vias = [name for name in missing if name.startswith("VIA_")]
missing = [name for name in missing if not name.startswith("VIA_")]
if missing:
    print(f"def_to_gds: no layout for {len(missing)} cells, such as {missing[:5]}", file=sys.stderr)
    sys.exit(1)

layout.write(gds_file)
print(f"def_to_gds: {top.name} with {len(list(top.each_child_cell()))} cells and {len(vias)} vias written to {gds_file}")
