# TopMetal2 clearance check

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--add-shapes", help="text file of boxes to add before checking (layer datatype x1 y1 x2 y2 in um)")
args = parser.parse_args()

print(f"check_topmetal2: reading {args.gds}", flush=True)
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# add the boxes of a bad case
if args.add_shapes:
    for line in open(args.add_shapes):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        layer = layout.layer(int(fields[0]), int(fields[1]))
        x1, y1, x2, y2 = (float(value) for value in fields[2:6])
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
        print(f"check_topmetal2: added box on {fields[0]}/{fields[1]}", flush=True)

# count shapes on every TopMetal2 datatype, flattened
failed = 0
passed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    print(f"check_topmetal2: layer {info.layer}/{info.datatype} holds {count} shapes", flush=True)
    if count:
        failed += 1
    else:
        passed += 1

if failed == 0:
    print("check_topmetal2: no TopMetal2 shape, so the TM2.bR spacing rule has nothing to measure", flush=True)
    passed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
