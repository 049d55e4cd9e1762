# klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out=GDS -rd top_name=TOP -rd empty=REGEX -rd macro_lefs=DIR
import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to the flow's own folders, so
# every LEF is given here by its full path.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(macro_lefs, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(top_name)
if top is None:
    print("top cell %s not in the DEF" % top_name)
    sys.exit(1)

# cell layouts
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

missing = []
allowed = re.compile(empty)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out)
print("wrote %s with %d cells under %s" % (out, len(top.called_cells()), top.name))
