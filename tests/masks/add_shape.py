# klayout -zz -r tests/masks/add_shape.py -rd source=GDS -rd out=GDS -rd layer=L/D -rd box=X1,Y1,X2,Y2
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

number, datatype = (int(value) for value in layer.split("/"))
shape = pya.DBox(*(float(value) for value in box.split(",")))
top.shapes(layout.layer(number, datatype)).insert(shape)
layout.write(out)
print(f"added {shape} on {number}/{datatype} in {top.name}")
