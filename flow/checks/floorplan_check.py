import fnmatch
import json
import re
import sys

import odb

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def near(a, b, tolerance=1e-3):
    return abs(a - b) <= tolerance


def on_grid(value, offset, step):
    turns = (value - offset) / step
    return near(turns, round(turns), 1e-4)


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


args = [arg for arg in sys.argv[1:] if arg != "--"]
if len(args) != 2:
    sys.exit("usage: openroad -python -exit floorplan_check.py -- DATABASE TARGETS")
database_path, targets_path = args
with open(targets_path) as handle:
    targets = json.load(handle)

db = odb.dbDatabase.create()
db = odb.read_db(db, database_path)
if db is None or db.getChip() is None:
    sys.exit(f"floorplan_check: FAIL, cannot read {database_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDefUnits()
die = block.getDieArea()
core = block.getCoreArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
core_rect = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)

# OUTLINE
height_grid = targets["die_grid_um"]["height"]
width_grid = targets["die_grid_um"]["width"]
check(on_grid(die_height, *height_grid), f"die height {die_height} um is off the {height_grid} grid")
check(on_grid(die_width, *width_grid), f"die width {die_width} um is off the {width_grid} grid")

# SRAMS AND KEEP-OUTS
sram = targets["sram"]
halo_x = targets["halo_um"]["x"]
halo_y = targets["halo_um"]["y"]
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(srams) == sram["count"], f"{len(srams)} SRAMs, expected {sram['count']}")
keepouts = []
for inst in srams:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getMaster().getName() == sram["master"], f"{name} is a {inst.getMaster().getName()}")
    check(inst.getOrient() == sram["orientation"], f"{name} is placed {inst.getOrient()}, expected {sram['orientation']}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
    check(near(box.yMax(), core.yMax(), 0.05 * dbu) and sram["edge"] == "north", f"{name} is not at the north edge")
    rect = (box.xMin() / dbu - halo_x, box.yMin() / dbu - halo_y, box.xMax() / dbu + halo_x, box.yMax() / dbu + halo_y)
    keepouts.append(tuple(max(rect[i], core_rect[i]) if i < 2 else min(rect[i], core_rect[i]) for i in range(4)))
ordered = sorted(srams, key=lambda inst: inst.getBBox().xMin())
for left, right in zip(ordered, ordered[1:]):
    gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
    check(near(gap, targets["sram_channel_um"], 0.01), f"channel between {left.getName()} and {right.getName()} is {gap:.3f} um")
    check(left.getBBox().yMin() == right.getBBox().yMin(), "SRAMs are not side by side")

# UTILIZATION
# Padded standard-cell area, taps included, over the core less the SRAMs and
# their halos.
site_width = None
for row in block.getRows():
    site_width = row.getSite().getWidth() / dbu
    break
check(site_width is not None, "no rows")
padded_masters = set()
cell_area = 0.0
intruders = []
unplaced = []
slvt = 0
cells = 0
plain_flops = 0
scan_flops = 0
scan = targets["scan"]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    signal_pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
    width = master.getWidth() / dbu
    if signal_pins >= 5 and master.getType() == "CORE":
        width += 2 * (site_width or 0)
        padded_masters.add(master.getName())
    cell_area += width * master.getHeight() / dbu
    name = master.getName()
    if master.getType() == "CORE":
        cells += 1
        slvt += name.endswith("_SL")
    if any(name.startswith(prefix) for prefix in scan["flop_prefixes"]):
        scan_flops += 1
    elif any(name.startswith(prefix) for prefix in scan["plain_flop_prefixes"]):
        plain_flops += 1
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    for rect in keepouts:
        if rect[0] < centre[0] < rect[2] and rect[1] < centre[1] < rect[3]:
            intruders.append(inst.getName())
free_area = (core.dx() / dbu) * (core.dy() / dbu) - union_area(keepouts)
utilization = cell_area / free_area
limits = targets["utilization"]
check(limits["min"] <= utilization <= limits["max"],
      f"utilization {100 * utilization:.1f}% is outside {100 * limits['min']:.0f} to {100 * limits['max']:.0f}%")
check(not unplaced, f"{len(unplaced)} cells are not placed, for example {unplaced[:3]}")
check(not intruders, f"{len(intruders)} cells inside SRAM keep-outs, for example {intruders[:3]}")

# SCAN AND THRESHOLD VOLTAGE
check(scan_flops > 0, "no scan flops")
check(plain_flops <= scan["max_plain_flops"], f"{plain_flops} flops without a scan twin")
slvt_share = slvt / cells if cells else 1.0
check(slvt_share <= targets["slvt_max_share"], f"SLVT share {100 * slvt_share:.1f}%")

# PINS
pins = targets["pins"]
pin_layers = targets["pin_layers"]
top_level = tech.findLayer(targets["top_layer"]).getRoutingLevel()
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not check(boxes, f"port {name} has no pin"):
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(all(box.getTechLayer().getName() == targets["supply_pin_layer"] for box in boxes),
              f"supply pin {name} is not on {targets['supply_pin_layer']}")
        continue
    edge = next((side for side, patterns in pins.items() if side in ("east", "south")
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if not check(edge, f"port {name} belongs to no pin group"):
        continue
    for box in boxes:
        layer = box.getTechLayer()
        check(layer.getName() == pin_layers[edge], f"{name} is on {layer.getName()}, expected {pin_layers[edge]}")
        check(layer.getRoutingLevel() <= top_level, f"{name} is above {targets['top_layer']}")
        if edge == "east":
            check(box.xMax() == die.xMax(), f"{name} is not on the east edge")
            check(box.yMax() < die.yMin() + die.dy() / 2, f"{name} is not near the southeast corner")
        else:
            check(box.yMin() == die.yMin(), f"{name} is not on the south edge")
            check(box.xMin() > die.xMin() + die.dx() / 2, f"{name} is not near the southeast corner")

# LAYERS
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                check(layer.getRoutingLevel() <= top_level, f"{net.getName()} has a wire on {layer.getName()}")

settings = targets["routing_settings"]
with open(settings["file"]) as handle:
    text = handle.read()
for key in ("signal_layers", "clock_trunk_layers"):
    match = re.search(r"^set ::%s (\S+)" % key, text, re.MULTILINE)
    check(match and match.group(1) == settings[key], f"{key} in {settings['file']} is not {settings[key]}")
    if match:
        highest = match.group(1).split("-")[-1]
        check(tech.findLayer(highest).getRoutingLevel() <= top_level, f"{key} reach above {targets['top_layer']}")

# RESERVED M6 TRACKS
# The blocked set must map onto itself in a copy mirrored about x.
reserved = targets["reserved_m6"]
pitch = round(reserved["pitch_um"] * dbu)
offset = round(reserved["offset_um"] * dbu)
period = reserved["period"]
m6 = tech.findLayer("M6")
last_track = (die.yMax() - 2 * offset) // pitch
check((die.yMax() - 2 * offset) % pitch == 0, "M6 tracks are not symmetric about the die's middle")
blocked = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is None or box.getTechLayer().getName() != "M6":
        continue
    centre = (box.yMin() + box.yMax()) // 2
    if (centre - offset) % pitch == 0 and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
        blocked.add((centre - offset) // pitch)
phases = {track % period for track in blocked}
if check(len(phases) == 1, f"reserved M6 tracks have phases {sorted(phases)}"):
    phase = phases.pop()
    expected = set(range(phase, last_track + 1, period))
    check(blocked >= expected, f"{len(expected - blocked)} reserved M6 tracks are not blocked")
    check((last_track - phase) % period == phase, "reserved M6 phase does not hold in a mirrored copy")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M6":
                    continue
                centre = (box.yMin() + box.yMax()) // 2
                track = (centre - offset) // pitch
                check(box.getDY() == m6.getWidth(), f"{net.getName()} M6 wire at y {centre / dbu} is wider than minimum")
                check((centre - offset) % pitch == 0 and track % period != phase,
                      f"{net.getName()} M6 wire at y {centre / dbu} is off the free tracks")

print(f"floorplan_check: die {die_width:.3f} x {die_height:.3f} um, utilization {100 * utilization:.1f}% "
      f"(padded cell area {cell_area:.0f} um2 over {free_area:.0f} um2)")
print(f"floorplan_check: {cells} cells, {scan_flops} scan flops, {plain_flops} plain flops, "
      f"{len(padded_masters)} padded masters in use, SLVT {100 * slvt_share:.1f}%, {len(blocked)} reserved M6 tracks")
for message in failures[:40]:
    print(f"floorplan_check: {message}")
if failures:
    print(f"floorplan_check: FAIL, {len(failures)} problems")
    sys.exit(1)
print("floorplan_check: PASS")
