import argparse
import json
import re
import sys

import odb

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:SL|L|R))\s+\S")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def finish(label):
    for message in failures[:40]:
        print(f"routed_targets: {message}")
    if failures:
        print(f"routed_targets: FAIL, {len(failures)} problems on {label}")
        sys.exit(1)
    print(f"routed_targets: PASS on {label}")
    sys.exit(0)


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("partition", "top"), required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--targets")
parser.add_argument("--slvt-limit", type=float, default=0.35)
parser.add_argument("--block", default="sde_part")
parser.add_argument("--channel-limit", type=float, default=12.0)
args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

targets = {"slvt_max_share": args.slvt_limit}
if args.level == "partition" and not args.targets:
    parser.error("a partition needs --targets")
try:
    if args.targets:
        with open(args.targets) as handle:
            targets = json.load(handle)
    netlist_lines = open(args.netlist).read().splitlines()
except OSError as error:
    failures.append(f"cannot check: {error}")
    finish(args.database)

db = odb.dbDatabase.create()
db = odb.read_db(db, args.database)
if db is None or db.getChip() is None:
    failures.append(f"cannot check: {args.database} does not read")
    finish(args.database)
block = db.getChip().getBlock()
dbu = block.getDefUnits()
print(f"routed_targets: {args.level} {args.database}, netlist {args.netlist}")

# CELLS
# Cells with signal pins count. Fill, decap and tap cells have none and are
# left out of the threshold-voltage share.
pin_counts = {}
flavours = {"SL": 0, "L": 0, "R": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name not in pin_counts:
        pin_counts[name] = signal_pins(master)
    if pin_counts[name] == 0:
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match:
        flavours[match.group(1)] += 1
    else:
        unknown.append(name)
cells = sum(flavours.values())
check(not unknown, f"{len(unknown)} cells of no known threshold voltage, for example {sorted(set(unknown))[:3]}")
if not check(cells > 0, "no standard cells in the database"):
    finish(args.database)
share = flavours["SL"] / cells
limit = targets["slvt_max_share"]
print(f"routed_targets: {cells} cells in the database, LVT {flavours['L']}, RVT {flavours['R']}, "
      f"SLVT {flavours['SL']} ({100 * share:.1f}%, limit {100 * limit:.0f}%)")
check(share <= limit, f"SLVT share {100 * share:.1f}% in the database is over {100 * limit:.0f}%")

# The netlist must hold the same cells, and is judged on its own.
listed = {"SL": 0, "L": 0, "R": 0}
for line in netlist_lines:
    match = CELL.match(line)
    if match and pin_counts.get(match.group(1), 1) > 0:
        listed[match.group(1).rsplit("_", 1)[1]] += 1
listed_cells = sum(listed.values())
check(listed_cells == cells, f"netlist has {listed_cells} cells with signal pins, the database {cells}")
if listed_cells:
    listed_share = listed["SL"] / listed_cells
    print(f"routed_targets: {listed_cells} cells in the netlist, SLVT {listed['SL']} ({100 * listed_share:.1f}%)")
    check(listed_share <= limit, f"SLVT share {100 * listed_share:.1f}% in the netlist is over {100 * limit:.0f}%")

# UTILIZATION
# Padded cell area, taps included and fill and decap left out, over the core
# less the SRAMs and their halos, as at placement.
if args.level == "partition":
    site_width = next(iter(block.getRows())).getSite().getWidth() / dbu
    core = block.getCoreArea()
    core_rect = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)
    halo_x = targets["halo_um"]["x"]
    halo_y = targets["halo_um"]["y"]
    keepouts = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            rect = (box.xMin() / dbu - halo_x, box.yMin() / dbu - halo_y,
                    box.xMax() / dbu + halo_x, box.yMax() / dbu + halo_y)
            keepouts.append((max(rect[0], core_rect[0]), max(rect[1], core_rect[1]),
                             min(rect[2], core_rect[2]), min(rect[3], core_rect[3])))
            continue
        if master.getType() == "CORE_SPACER":
            continue
        width = master.getWidth() / dbu
        if master.getType() == "CORE" and pin_counts[master.getName()] >= 5:
            width += 2 * site_width
        cell_area += width * master.getHeight() / dbu
    free_area = (core.dx() / dbu) * (core.dy() / dbu) - union_area(keepouts)
    utilization = cell_area / free_area
    band = targets["utilization"]
    print(f"routed_targets: utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of padded cells over "
          f"{free_area:.0f} um2), band {100 * band['min']:.0f} to {100 * band['max']:.0f}%")
    check(band["min"] <= utilization <= band["max"],
          f"utilization {100 * utilization:.1f}% is outside {100 * band['min']:.0f} to {100 * band['max']:.0f}%")

# CHANNELS
# A plain channel lies between two facing partition copies with no other
# macro in it. Each must be at most the limit wide.
if args.level == "top":
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.block]
    others = [inst.getBBox() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != args.block]
    check(len(copies) == 4, f"{len(copies)} copies of {args.block}, expected 4")
    channels = []
    for i, first in enumerate(copies):
        for second in copies[i + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                left, right = (a, b) if a.xMin() < b.xMin() else (b, a)
                gap = right.xMin() - left.xMax()
                region = (left.xMax(), max(a.yMin(), b.yMin()), right.xMin(), min(a.yMax(), b.yMax()))
            elif min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                low, high = (a, b) if a.yMin() < b.yMin() else (b, a)
                gap = high.yMin() - low.yMax()
                region = (max(a.xMin(), b.xMin()), low.yMax(), min(a.xMax(), b.xMax()), high.yMin())
            else:
                continue
            blocked = any(box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3]
                          and box.yMax() > region[1] for box in others)
            if blocked:
                continue
            channels.append((first.getName(), second.getName(), gap / dbu))
    check(channels, "no plain channel between partition copies was found")
    for first, second, width in channels:
        print(f"routed_targets: channel {first} to {second} {width:.3f} um (limit {args.channel_limit} um)")
        check(0 < width <= args.channel_limit,
              f"channel {first} to {second} is {width:.3f} um, limit {args.channel_limit} um")

finish(args.database)
