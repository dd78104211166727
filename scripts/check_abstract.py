# Abstract against layout

import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the kit's routing layers, drawing and pin purposes
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN = 2
LABEL = 25

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--case", help="edits of a bad case: 'obs LAYER x1 y1 x2 y2', 'pin NAME LAYER x1 y1 x2 y2' "
                    "or 'shape LAYER DATATYPE x1 y1 ...' (a layout polygon, um)")
args = parser.parse_args()
failures = []


def fail(message):
    print(f"FAIL: {message}", flush=True)
    failures.append(message)


# read the abstract
print(f"check_abstract: reading {args.lef}", flush=True)
words = re.sub(r"#.*", "", open(args.lef).read()).replace(";", " ; ").split()
size = None
pins = {}
obstructions = {}
position = 0
pin = None
layer = None
in_obs = False
while position < len(words):
    word = words[position]
    if word == "SIZE":
        size = (float(words[position + 1]), float(words[position + 3]))
    elif word == "PIN":
        pin = words[position + 1]
        pins[pin] = []
    elif word == "OBS":
        in_obs = True
    elif word == "END" and in_obs:
        in_obs = False
    elif word == "END" and position + 1 < len(words) and words[position + 1] == pin:
        pin = None
    elif word == "LAYER":
        layer = words[position + 1]
    elif word == "RECT":
        box = db.DBox(*(float(value) for value in words[position + 1:position + 5]))
        if in_obs:
            obstructions.setdefault(layer, []).append(box)
        elif pin is not None:
            pins[pin].append((layer, box))
        else:
            fail(f"rectangle on {layer} outside any pin or obstruction")
    position += 1
if size is None:
    fail("the abstract gives no SIZE")
    size = (0.0, 0.0)
print(f"check_abstract: {len(pins)} pins, obstructions on {', '.join(sorted(obstructions))}", flush=True)

# apply the edits of a bad case
layout_edits = []
if args.case:
    for line in open(args.case):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "obs":
            obstructions.setdefault(fields[1], []).append(db.DBox(*(float(value) for value in fields[2:6])))
        elif fields[0] == "pin":
            pins[fields[1]] = [(fields[2], db.DBox(*(float(value) for value in fields[3:7])))]
        elif fields[0] == "shape":
            points = [float(value) for value in fields[3:]]
            layout_edits.append((int(fields[1]), int(fields[2]),
                                 db.DPolygon([db.DPoint(points[i], points[i + 1]) for i in range(0, len(points), 2)])))
        else:
            fail(f"unknown case edit '{line.strip()}'")
        print(f"check_abstract: case edit {' '.join(fields)}", flush=True)

# The keep-out is what the outline leaves out of the OVERLAP obstruction.
layout = db.Layout()
layout.dbu = 0.001
outline = db.Region(db.DBox(0, 0, *size).to_itype(layout.dbu))
footprint = db.Region([box.to_itype(layout.dbu) for box in obstructions.get("OVERLAP", [])])
keepout = outline - footprint
keepout_found = False
if footprint.is_empty():
    fail("the abstract has no OVERLAP obstruction, so it states no outline")
elif keepout.is_empty():
    fail("the OVERLAP obstruction covers the whole rectangle, so it leaves no keep-out")
elif keepout.count() != 1 or not keepout.is_box() or keepout.bbox().left != 0 or keepout.bbox().bottom != 0:
    fail(f"the keep-out is not one rectangle at the south-west corner: {keepout}")
else:
    keepout_found = True
    box = keepout.bbox().to_dtype(layout.dbu)
    print(f"check_abstract: keep-out {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um", flush=True)

# nothing of the abstract in the keep-out
if not keepout_found:
    keepout = db.Region()
for name, shapes in sorted(obstructions.items()):
    region = db.Region([box.to_itype(layout.dbu) for box in shapes])
    inside = region & keepout
    if not inside.is_empty():
        fail(f"obstruction on {name} in the keep-out: {inside.bbox().to_dtype(layout.dbu)}")
    elif name != "OVERLAP" and not (footprint - region).is_empty():
        fail(f"obstruction on {name} leaves part of the outline open")
if "TopMetal2" in obstructions:
    fail("the abstract obstructs TopMetal2, which the chip's supply straps use")
for name, shapes in sorted(pins.items()):
    for pin_layer, box in shapes:
        if not (db.Region(box.to_itype(layout.dbu)) & keepout).is_empty():
            fail(f"pin {name} on {pin_layer} in the keep-out at {box}")
        if not footprint.is_empty() and not (db.Region(box.to_itype(layout.dbu)) - footprint).is_empty():
            fail(f"pin {name} on {pin_layer} outside the outline at {box}")

# pins and labels of the layout
print(f"check_abstract: reading {args.gds}", flush=True)
gds = db.Layout()
gds.read(args.gds)
top = gds.top_cell()
scale = gds.dbu
for layer_number, datatype, polygon in layout_edits:
    top.shapes(gds.layer(layer_number, datatype)).insert(polygon)
    print(f"check_abstract: case edit, layout shape on {layer_number}/{datatype} at {polygon.bbox()}", flush=True)
pin_shapes = {}
labelled = {}
for name, number in LAYERS.items():
    shapes = db.Region(top.shapes(gds.layer(number, PIN)))
    pin_shapes[name] = {polygon.bbox() for polygon in shapes.each()}
    for label in top.shapes(gds.layer(number, LABEL)).each(db.Shapes.STexts):
        point = db.Region(db.Box(label.text.trans.disp, label.text.trans.disp).enlarged(1, 1))
        for polygon in shapes.interacting(point).each():
            labelled.setdefault(label.text.string, set()).add((name, polygon.bbox()))
print(f"check_abstract: {len(labelled)} labelled pins in the layout", flush=True)

# every pin at the same place and layer
# A supply net is labelled once, on one of its stripes, so its other shapes need only be pin shapes.
checked = 0
for name, shapes in sorted(pins.items()):
    if name not in labelled:
        fail(f"pin {name} of the abstract has no label in the layout")
        continue
    if not any((pin_layer, box.to_itype(scale)) in labelled[name] for pin_layer, box in shapes):
        nearest = sorted(f"{found[0]} {found[1].to_dtype(scale)}" for found in labelled[name])[:2]
        fail(f"pin {name} is labelled in the layout at {', '.join(nearest)}, which is none of its shapes in the abstract")
    for pin_layer, box in shapes:
        if box.to_itype(scale) not in pin_shapes.get(pin_layer, set()):
            fail(f"pin {name} on {pin_layer} at {box} is not a pin shape of the layout")
        checked += 1
for name in sorted(set(labelled) - set(pins)):
    fail(f"layout pin {name} is not in the abstract")
print(f"check_abstract: compared {checked} pin shapes", flush=True)

# nothing of the layout in the keep-out, on any layer
if keepout_found:
    window = keepout.bbox().to_dtype(layout.dbu).to_itype(scale)
    inner = window.enlarged(-1, -1)
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        count = 0
        area = 0
        cells = set()
        iterator = top.begin_shapes_rec_overlapping(index, inner)
        while not iterator.at_end():
            shape = iterator.shape()
            # Intersect the shape's own outline, since an L-shaped boundary has a box over the keep-out.
            if not shape.is_text():
                inside = db.Region(shape.polygon.transformed(iterator.trans())) & db.Region(inner)
                if not inside.is_empty():
                    count += 1
                    area += inside.area()
                    cells.add(iterator.cell().name)
            iterator.next()
        if count:
            fail(f"{count} layout shapes on {info.layer}/{info.datatype} in the keep-out, {area * scale * scale:g} um2 of them, "
                 f"in {', '.join(sorted(cells)[:4])}{' and others' if len(cells) > 4 else ''}")
else:
    fail("the layout's keep-out was not checked, since the abstract states none")

# outline of the layout
bbox = top.dbbox()
if bbox.right > size[0] + 1e-3 or bbox.top > size[1] + 1e-3 or bbox.left < -1e-3 or bbox.bottom < -1e-3:
    fail(f"the layout {bbox} reaches beyond the abstract's size {size[0]:g} x {size[1]:g}")

if failures:
    print(f"check_abstract: {len(failures)} failed")
    sys.exit(1)
print("check_abstract: passed")
