import argparse
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--top", action="store_true", help="also the SoC's rules for the top: notch and pin edges")
parser.add_argument("--reserved", action="store_true", help="also the reserved M6 tracks and the blockage")
parser.add_argument("--m6-tracks", default="0.016 0.064 5", help="offset, pitch and period of the M6 tracks in um")
parser.add_argument("--m6-width", type=float, default=0.032, help="minimum M6 width in um")
parser.add_argument("--m6-clearance", type=float, default=0.048, help="half width plus spacing of a reserved wire in um")
parser.add_argument("--pin-clearance", type=float, default=0.1, help="largest opening around a signal pin in um")
parser.add_argument("--blocked", default="M1 M2 M3 M4 M5 M6 M7 M8")
args = parser.parse_args()

problems = []
check = f"handoff_layout {args.cell}"


def finish():
    for problem in problems[:40]:
        print(f"{check}: {problem}")
    if len(problems) > 40:
        print(f"{check}: {len(problems) - 40} more problems")
    print(f"{check}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


def give_up(message):
    problems.append(f"cannot check: {message}")
    finish()


for path in (args.lef, args.gds, args.layer_map):
    if not os.path.isfile(path):
        give_up(f"{path} is missing")

# LEF
# Only the statements that an abstract holds are accepted; any other line
# stops the check.
macro = {"pins": {}, "obs": []}
state = "outside"
pin = None
layer = None
with open(args.lef) as handle:
    for number, raw in enumerate(handle, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if state == "outside":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or line in ("END UNITS", "END LIBRARY"):
                continue
            if key == "MACRO" and words[1] == args.cell:
                state = "macro"
                continue
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if key == "ORIGIN" and len(words) == 3 and float(words[1]) == 0 and float(words[2]) == 0:
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if words == ["END", args.cell]:
                state = "outside"
                continue
        elif state == "pin":
            if key in ("DIRECTION", "USE") and len(words) == 2:
                pin[key.lower()] = words[1]
                continue
            if key == "SHAPE":
                continue
            if line == "PORT":
                state = "port"
                continue
            if key == "END" and len(words) == 2 and words[1] in macro["pins"]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 5 and layer:
                box = tuple(float(value) for value in words[1:])
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].append((layer, box))
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                layer = None
                continue
        problems.append(f"{args.lef} line {number} not understood: {line}")
        finish()
if "size" not in macro:
    give_up(f"no MACRO {args.cell} with a SIZE in {args.lef}")

# GDS
with open(args.layer_map) as handle:
    names = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", handle.read()))
for name in ["DIEAREA"] + [f"M{index}{suffix}" for index in range(1, 10) for suffix in ("", ".PIN", ".LABEL")]:
    if name not in names:
        give_up(f"{name} is not in the layer map of {args.layer_map}")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    give_up(f"{args.gds}: {error}")
if not layout.has_cell(args.cell):
    give_up(f"no cell {args.cell} in {args.gds}")
cell = layout.cell(args.cell)
scale = 1 / layout.dbu


def layer_index(name):
    number, datatype = names[name].split("/")
    return layout.find_layer(int(number), int(datatype))


def gds_region(name):
    index = layer_index(name)
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def to_dbu(value):
    result = value * scale
    if abs(result - round(result)) > 1e-6:
        problems.append(f"{value} um is off the GDS grid of {layout.dbu} um")
    return int(round(result))


def lef_box(box):
    return db.Box(*(to_dbu(value) for value in box))


def lef_region(shapes):
    region = db.Region()
    for box in shapes:
        region.insert(lef_box(box))
    return region.merged()


def um(box):
    return "(" + ", ".join(f"{value / scale:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + ") um"


# OUTLINE
# The GDS outline is the DEF's die area. The LEF gives its bounding box as
# SIZE and its shape as the M1 obstruction.
width, height = macro["size"]
bounding_box = db.Box(0, 0, to_dbu(width), to_dbu(height))
outline = gds_region("DIEAREA").merged()
if outline.is_empty():
    give_up(f"no die area on {names['DIEAREA']} in cell {args.cell}")
if outline.bbox() != bounding_box:
    problems.append(f"GDS outline {um(outline.bbox())} against LEF SIZE {width} x {height} um")
m1_obstruction = lef_region([box for layer, box in macro["obs"] if layer == "M1"])
if m1_obstruction.is_empty():
    problems.append("the LEF has no M1 obstruction to give the outline")
else:
    difference = outline ^ m1_obstruction
    if not difference.is_empty():
        problems.append(f"LEF M1 obstruction and GDS outline differ by {difference.area() / scale ** 2:.3f} um2, first at {um(difference.bbox())}")
corners = sum(polygon.num_points_hull() for polygon in outline.each())
print(f"{check}: outline {outline.bbox().width() / scale:.3f} x {outline.bbox().height() / scale:.3f} um, "
      f"{corners} corners, {outline.area() / scale ** 2:.1f} um2")

# PINS
# Every LEF pin shape stands on the GDS pin layer, and a signal pin's label
# lies on it. Every GDS label of a signal layer names a LEF pin.
labels = {}
for index in range(1, 10):
    label_layer = layer_index(f"M{index}.LABEL")
    if label_layer is None:
        continue
    for shape in cell.shapes(label_layer).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((f"M{index}", shape.text.trans.disp))
pin_regions = {index: gds_region(f"M{index}.PIN").merged() for index in range(1, 10)}

signal_pins = 0
power_shapes = 0
for name, pin in macro["pins"].items():
    if not pin["shapes"]:
        problems.append(f"pin {name} has no shape")
    supply = pin["use"] in ("POWER", "GROUND")
    for layer, box in pin["shapes"]:
        if not re.fullmatch(r"M[1-9]", layer):
            problems.append(f"pin {name} on {layer}")
            continue
        shape = lef_box(box)
        if not (db.Region(shape) - pin_regions[int(layer[1])]).is_empty():
            problems.append(f"pin {name} {layer} {um(shape)} is not a GDS pin shape")
        if supply:
            power_shapes += 1
            continue
        signal_pins += 1
        if not any(label_layer == layer and shape.contains(point) for label_layer, point in labels.get(name, [])):
            problems.append(f"pin {name} {layer} {um(shape)} has no GDS label")
for name in labels:
    if name not in macro["pins"]:
        problems.append(f"GDS label {name} at {labels[name][0][0]} is no LEF pin")
print(f"{check}: {signal_pins} signal pin shapes and {power_shapes} supply pin shapes found in the GDS")

# NOTCH
# Nothing of the block may reach into the notch, so the SoC can use it.
if args.top:
    notch = db.Region(bounding_box) - outline
    if notch.is_empty():
        problems.append("the outline has no notch")
    shapes = [("obstruction", layer, box) for layer, box in macro["obs"]]
    shapes += [(f"pin {name}", layer, box) for name, pin in macro["pins"].items() for layer, box in pin["shapes"]]
    for owner, layer, box in shapes:
        overlap = db.Region(lef_box(box)) & notch
        if not overlap.is_empty():
            problems.append(f"{owner} {layer} {um(lef_box(box))} reaches into the notch")

# PIN EDGES
if args.top:
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            if box[0] != 0 and box[1] != 0:
                problems.append(f"pin {name} {layer} {um(lef_box(box))} is not on the south or west edge")

if not args.reserved:
    finish()

# RESERVED M6 TRACKS
# Tracks with n mod period equal to the phase are reserved. The phase is the
# one whose set is symmetric about the outline's mid-height.
offset, pitch, period = (float(value) for value in args.m6_tracks.split())
period = int(period)
last = round((height - 2 * offset) / pitch)
phases = [phase for phase in range(period) if (last - phase) % period == phase]
if not phases:
    give_up(f"no symmetric reserved phase for a height of {height} um")
phase = phases[0]
m6_shapes = lef_region([box for layer, box in macro["obs"] if layer == "M6"] +
                       [box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == "M6"])
strips = db.Region()
free_tracks = db.Region()
count = 0
half_width = args.m6_width / 2
for track in range(int((height - offset) / pitch) + 1):
    y = offset + track * pitch
    if track % period == phase:
        strips.insert(db.Box(0, to_dbu(y - args.m6_clearance), to_dbu(width), to_dbu(y + args.m6_clearance)))
        count += 1
    else:
        free_tracks.insert(db.Box(0, to_dbu(max(0, y - half_width)), to_dbu(width), to_dbu(min(height, y + half_width))))
strips = strips & outline
free_tracks = free_tracks & outline
covered = m6_shapes & strips
if not covered.is_empty():
    boxes = list(covered.each())
    problems.append(f"{len(boxes)} M6 shapes lie on reserved tracks or their spacing, first at {um(boxes[0].bbox())}")
print(f"{check}: {count} reserved M6 tracks, n mod {period} = {phase}, at {offset} + {pitch} n um")

# BLOCKAGE
# The abstract seals the block: each blocked layer is obstructed over the
# outline except near the signal pins. On M6 every track that is not
# reserved is covered by an obstruction or a pin over its whole length.
for layer in args.blocked.split():
    obstruction = lef_region([box for obstruction_layer, box in macro["obs"] if obstruction_layer == layer])
    signal = lef_region([box for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for pin_layer, box in pin["shapes"] if pin_layer == layer])
    supply = lef_region([box for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
                         for pin_layer, box in pin["shapes"] if pin_layer == layer])
    if layer == "M6":
        open_area = free_tracks - obstruction - signal - supply
    else:
        open_area = outline - obstruction - signal.sized(to_dbu(args.pin_clearance)) - supply
    if not open_area.is_empty():
        first = min(open_area.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)).bbox()
        what = "unreserved M6 tracks" if layer == "M6" else f"{layer} areas"
        problems.append(f"{open_area.count()} {what} are open, {open_area.area() / scale ** 2:.3f} um2 inside the "
                        f"outline, the lowest at {um(first)}")

finish()
