# Writes a GDS of plain boxes from a text case: one box per line, as layer, datatype and corners in um.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(topcell)
with open(input) as case:
    for line in case:
        fields = line.split('#')[0].split()
        if not fields:
            continue
        if len(fields) != 6:
            raise SystemExit(f"{input}: cannot read '{line.strip()}'")
        layer = layout.layer(int(fields[0]), int(fields[1]))
        x1, y1, x2, y2 = (float(value) for value in fields[2:])
        top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
layout.write(output)
print(f"wrote {output}")
