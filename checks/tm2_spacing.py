"""Spacing of wide TopMetal2 lines on an IHP SG13G2 GDS, or on a DEF with its LEF files"""

import argparse
import sys

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
# for more than 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
GDS_LAYER = (134, 0)
LEF_LAYER = "TopMetal2"
# Metal1 must have shapes, to show that the layout is an IHP one read with the right layers
GDS_REFERENCE = (8, 0)
LEF_REFERENCE = "Metal1"
SHOWN = 10


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--lef", action="append", default=[])
args = parser.parse_args()

# Layout
options = db.LoadLayoutOptions()
is_def = args.layout.lower().endswith(".def")
if is_def:
    if not args.lef:
        fail("a DEF needs the technology and cell LEF files (--lef)")
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
try:
    layout.read(args.layout, options)
except Exception as error:
    fail(f"cannot read {args.layout}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.layout} has {len(tops)} top cells, expected one")
top = tops[0]

# TopMetal2 shapes
# A DEF read through LEF gives layers by name, one for each purpose; labels carry no metal.
def layers_of(gds_layer, lef_layer):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if is_def:
            if info.name.split(".")[0] == lef_layer and not info.name.endswith(".LABEL"):
                found.append(index)
        elif (info.layer, info.datatype) == gds_layer:
            found.append(index)
    return found


def count_shapes(indexes):
    return sum(cell.shapes(index).size() for index in indexes for cell in layout.each_cell())


all_shapes = count_shapes(layout.layer_indexes())
if count_shapes(layers_of(GDS_REFERENCE, LEF_REFERENCE)) == 0:
    fail(f"no Metal1 shapes in {args.layout} ({all_shapes} shapes in all): not an IHP layout, or read without its LEF")
metal_layers = layers_of(GDS_LAYER, LEF_LAYER)

metal = db.Region()
for index in metal_layers:
    metal.insert(top.begin_shapes_rec(index))
shapes = metal.count()
metal.merge()

dbu = layout.dbu
half_wide = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half_wide).sized(half_wide)
where = f"{LEF_LAYER}" if is_def else f"{GDS_LAYER[0]}/{GDS_LAYER[1]}"
print(f"{args.layout}: top cell {top.name}, {all_shapes} shapes in its {layout.cells()} cells")
print(f"TopMetal2 ({where}): {shapes} shapes read, {metal.count()} merged polygons, "
      f"{wide.count()} of them with parts wider than {WIDE_UM:g} um")

# Space from every TopMetal2 line to the wide parts, counting only side-by-side runs over 50 um
# Shielding is off, because each wide part lies on its own line in the metal, whose edges
# would otherwise hide it. Each place is then found from both sides, and counted once.
pairs = metal.separation_check(wide, round(SPACE_UM / dbu), shielded=False,
                               min_projection=round(RUN_UM / dbu) + 1)
places = {}
for pair in pairs.each():
    key = tuple(sorted([str(pair.first), str(pair.second)]))
    places[key] = pair
if places:
    for pair in list(places.values())[:SHOWN]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um apart between ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"and ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    fail(f"TopMetal2 lines, one wider than {WIDE_UM:g} um, under {SPACE_UM:g} um apart over more than "
         f"{RUN_UM:g} um in {len(places)} {'place' if len(places) == 1 else 'places'}")
print(f"TM2 SPACING PASS: no TopMetal2 lines under {SPACE_UM:g} um apart where one is wider than "
      f"{WIDE_UM:g} um over more than {RUN_UM:g} um ({shapes} TopMetal2 shapes)")
