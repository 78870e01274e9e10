"""L outline of a block's LEF abstract, with no pin or obstruction in the notch"""

import argparse
import sys

import klayout.db as db

SHOWN = 5


def fail(message):
    print(f"LEF OUTLINE FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("lef")
args = parser.parse_args()

# Abstract
# KLayout's LEF reader gives the SIZE box as OUTLINE and each layer's shapes by purpose, as
# LAYER.PIN, LAYER.LABEL and LAYER.OBS. The OVERLAP obstruction is the outline.
layout = db.Layout()
try:
    layout.read(args.lef, db.LoadLayoutOptions())
except Exception as error:
    fail(f"cannot read {args.lef}: {error}")
macros = layout.top_cells()
if len(macros) != 1:
    fail(f"{args.lef} has {len(macros)} macros, expected one")
macro = macros[0]

layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}


def region(name):
    return db.Region(macro.shapes(layers[name])) if name in layers else db.Region()


def shown(shapes):
    boxes = [str(shape.bbox().to_dtype(layout.dbu)) for shape in shapes.each()]
    more = f" and {len(boxes) - SHOWN} more" if len(boxes) > SHOWN else ""
    return ", ".join(boxes[:SHOWN]) + more


def counted(shapes, noun):
    return f"{shapes.count()} {noun}" + ("" if shapes.count() == 1 else "s")


box = region("OUTLINE").bbox()
if box.empty():
    fail(f"{macro.name} has no SIZE")
outline = region("OVERLAP.OBS").merged()
if outline.is_empty():
    fail(f"{macro.name} has no OVERLAP outline, so a placer takes the plain rectangle of its SIZE")
if not (outline - db.Region(box)).is_empty():
    fail(f"the OVERLAP outline of {macro.name} reaches beyond its SIZE {box.to_dtype(layout.dbu)}")
notch = db.Region(box) - outline
if notch.is_empty():
    fail(f"the OVERLAP outline of {macro.name} fills its SIZE {box.to_dtype(layout.dbu)}: a plain rectangle")

# Pins and obstructions in the notch
# A shape that only touches the notch's edge shares no area with it and passes.
pin_layers = sorted(name for name in layers if name.endswith(".PIN"))
if not any(not region(name).is_empty() for name in pin_layers):
    fail(f"{macro.name} has no pin shapes")
faults = []
for name in pin_layers:
    inside = region(name) & notch
    if not inside.is_empty():
        layer = name[: -len(".PIN")]
        labels = db.Texts(macro.shapes(layers[f"{layer}.LABEL"])) if f"{layer}.LABEL" in layers else db.Texts()
        pins = sorted({text.string for text in labels.interacting(inside).each()})
        named = f" ({', '.join(pins[:SHOWN])})" if pins else ""
        faults.append(f"{counted(inside, 'pin shape')} on {layer}{named} at {shown(inside)}")
for name in sorted(name for name in layers if name.endswith(".OBS") and name != "OVERLAP.OBS"):
    inside = region(name) & notch
    if not inside.is_empty():
        faults.append(f"{counted(inside, 'obstruction shape')} on {name[: -len('.OBS')]} at {shown(inside)}")
if faults:
    fail(f"the notch {notch.bbox().to_dtype(layout.dbu)} of {macro.name} is covered: " + "; ".join(faults))

corners = sum(polygon.num_points() for polygon in outline.each())
print(f"LEF OUTLINE PASS: {macro.name} has an OVERLAP outline of {corners} corners in its SIZE "
      f"{box.to_dtype(layout.dbu)}, and its notch {notch.bbox().to_dtype(layout.dbu)} holds no pin or obstruction")
