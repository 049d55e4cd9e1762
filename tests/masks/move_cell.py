# klayout -zz -r tests/masks/move_cell.py -rd source=GDS -rd out=GDS -rd step=UM
import sys

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# the first standard cell by instance name, fillers, taps and macros aside
candidates = []
for instance in top.each_inst():
    cell = instance.cell.name
    name = instance.property(1)
    if name and "_ASAP7_" in cell and not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        candidates.append((name, instance))
if not candidates:
    print(f"move_cell: no standard cell instance in {source}")
    sys.exit(1)
name, instance = min(candidates, key=lambda item: item[0])

before = instance.dcplx_trans.disp
instance.transform(pya.DTrans(float(step), 0.0))
after = instance.dcplx_trans.disp
layout.write(out)
print(f"moved {name} ({instance.cell.name}) from {before.x:.3f} {before.y:.3f} to {after.x:.3f} {after.y:.3f}")
