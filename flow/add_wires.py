# Catboat-RTMR wire rectangles into the GDS

import pya

# Read the streamed layout and the wire list
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
with open(wires_path) as handle:
    def_units = float(handle.readline())
    rows = [line.split() for line in handle]
scale = 1.0 / (def_units * layout.dbu)

# Add each rectangle on its drawing layer, datatype 0
numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
regions = {}
for name, *corners in rows:
    if name not in numbers:
        raise SystemExit("add_wires: no GDS layer for " + name)
    box = pya.Box(*(round(int(value) * scale) for value in corners))
    regions.setdefault(name, []).append(box)
for name, boxes in regions.items():
    index = layout.layer(numbers[name], 0)
    drawn = pya.Region(top.shapes(index))
    missing = pya.Region(boxes) - drawn
    top.shapes(index).insert(missing)
    print("add_wires: %s %d rectangles, %d pieces added" % (name, len(boxes), missing.count()))
layout.write(gds_path)
