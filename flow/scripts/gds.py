# GDS stream-out

import os
import re
import sys

import pya

design = os.environ.get("DESIGN_NAME", "ilion_sed")
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split()

# The SRAM layouts hold a few bit-cell kit placeholders that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# read the DEF with absolute LEF paths
# The technology file names its LEFs relative to the DEF, which loses the vias without an error when
# the DEF lies elsewhere, so the list is given here instead.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.environ["KLAYOUT_MAP"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
print(f"gds: reading {def_file} with {len(lef_files)} LEF files")  # noqa: F821
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()

# empty the abstract cells, keeping the vias the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# merge the kit's cell and SRAM layouts
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# copy the design's tree alone into a new layout
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# leave the keep-out out of the boundary shape
# The DEF's die area is the whole rectangle, but the south-west keep-out belongs to the chip, which
# would read a boundary over it as the block's.
errors = 0
with open(def_file) as handle:  # noqa: F821
    def_text = handle.read()
def_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
keepout = re.search(r"- PLACEMENT RECT \( 0 0 \) \( (\d+) (\d+) \)", def_text)
with open(os.environ["KLAYOUT_MAP"]) as handle:
    die_layer = re.search(r"^DIEAREA\s+ALL\s+(\d+)\s+(\d+)", handle.read(), re.MULTILINE)
boundary = top.shapes(result.layer(int(die_layer.group(1)), int(die_layer.group(2)))) if die_layer else None
if keepout is None or boundary is None or boundary.is_empty():
    print("gds: ERROR no keep-out in the DEF or no boundary shape in the layout")
    errors += 1
else:
    scale = 1.0 / (def_units * result.dbu)
    cut = pya.Box(0, 0, round(int(keepout.group(1)) * scale), round(int(keepout.group(2)) * scale))
    outline = pya.Region(boundary) - pya.Region(cut)
    boundary.clear()
    boundary.insert(outline)
    print(f"gds: boundary shape cut to {outline.count()} polygon, keep-out {cut.to_dtype(result.dbu)} um")

# every cell must have a layout
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR cell {cell.name} is an orphan")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
if vias == 0:
    print("gds: ERROR no via cells, the LEF files were not read")
    errors += 1

result.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {errors} errors")  # noqa: F821
if errors:
    os.remove(gds_file)  # noqa: F821
    sys.exit(1)
