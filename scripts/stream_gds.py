# Run as: klayout -zz -rd def_file=IN.def -rd gds_file=OUT.gds -r scripts/stream_gds.py
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
top_name = 'trc_top'
empty_allowed = re.compile(r'fakeram_256x64$')  # black box in sign-off, no layout shipped

# LAYER MAP AND LEF
# The technology file names its LEFs relative to the flow's folder, so they are given here by
# full path; otherwise the signal vias are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
options = technology.load_layout_options
lef_dir = os.path.join(platform, 'lef')
options.lefdef_config.lef_files = [os.path.join(lef_dir, 'asap7_tech_1x_201209.lef')] + \
    sorted(glob.glob(os.path.join(lef_dir, 'asap7sc7p5t_28_*_1x_220121a.lef'))) + \
    [os.path.join(lef_dir, 'fakeram_256x64.lef')]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.cell(top_name)

# CELL LAYOUTS
# The abstracts from LEF are emptied, and the kit's GDS fills the cells of the same names, so
# every instance stays an instance of the kit's cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, 'gds', 'asap7sc7p5t_28_*_220121a.gds'))):
    layout.read(path)

# PIN SHAPES
# Block pins come out on the pin datatype alone. Each is copied to the drawn datatype of its
# metal, so that a wire of the cluster that ends on it joins real metal.
pin_datatype, drawn_datatype = 251, 0
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawn_datatype)
    shapes = top.shapes(index)
    if not shapes.is_empty():
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()
print(f'GDS copied {copied} pin shapes to datatype {drawn_datatype}')

# CHECKS
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
failures = 0
for cell in output.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f'GDS FAIL cell {cell.name} has no layout')
        failures += 1
    if cell.parent_cells() == 0:
        print(f'GDS FAIL cell {cell.name} is not placed')
        failures += 1

output.write(gds_file)  # noqa: F821 (set by -rd)
print(f'GDS wrote {gds_file} with {output.cells()} cells')  # noqa: F821
sys.exit(1 if failures else 0)
