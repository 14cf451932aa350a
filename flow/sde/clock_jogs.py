# Clock trunk pieces from M5 to M7 on the routed top.
#
# Usage: openroad -python -exit -no_splash flow/sde/clock_jogs.py -- IN.odb OUT.odb LOG
#
# Requirements, section 6: clock nets above the leaf level run on M6-M7 at
# the top. The detailed router keeps a trunk on M6 for its horizontal runs
# but takes M5 for vertical ones, whatever its guides say. This stage moves
# two kinds of M5 piece on the trunk nets to M7, the trunk layer that runs
# the same way as M5:
#
# - a jog between two M6 tracks (M6, VIA56, M5, VIA56, M6) becomes M6,
#   VIA67, M7, VIA67, M6;
# - a piece from an M6 wire down to a pin's via stack (M6, VIA56, M5,
#   VIA45 and below), longer than the pin's access window, becomes M6,
#   VIA67, M7 down to an M6 track inside the window, VIA67, a short M6
#   piece, VIA56 and what is left of the M5 piece.
#
# Only pieces of 2 um and less move (MAX_LIFT below): the stage runs
# after the last timing repair, and longer ones change the trunks' delays.
#
# The window is the rule report's: 1 um around each pin of the net. The M7
# piece takes the nearest M7 track, at most four pitches away, whose metal
# and cuts keep their spacings to every shape of other nets, to the net's
# own shapes that they do not touch, to the supply grid, the blocks' pins
# and obstructions, the reserved M6 tracks and the M7 strips along the
# copies' edges. M6 wires are lengthened along their own tracks where a new
# via lies beyond them, and each removed VIA56 leaves its M6 enclosure as a
# patch. A piece whose ends or inside carry other wires of the net (a
# branch or a pin's via stack) is left alone.
#
# The spacings are the kit's technology LEF's for M5 to M7 and V5 to V6,
# with the sign-off deck's 45 nm between cuts. The detailed router's
# checker then compares the result with the database before the edit
# (flow/sde/clock_jogs_check.tcl). Every edited net is decoded again and
# compared with what was meant to be written.

import collections
import math
import sys

import odb

args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(args) != 3:
    sys.exit("usage: clock_jogs.py -- IN.odb OUT.odb LOG")
source, target, log_path = args
log = open(log_path, "w")


def say(text):
    print("clock jogs: " + text)
    log.write(text + "\n")


db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
if block is None:
    sys.exit("clock jogs: no block in " + source)
dbu = block.getDefUnits()
if dbu != 1000:
    sys.exit("clock jogs: expected 1000 database units per um, found %d" % dbu)

M5, M6, M7 = (tech.findLayer(n) for n in ("M5", "M6", "M7"))
VIA56 = tech.findVia("VIA56")
VIA67 = tech.findVia("VIA67")
if None in (M5, M6, M7, VIA56, VIA67):
    sys.exit("clock jogs: kit layers or vias missing")
VIA56_M6 = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in VIA56.getBoxes()
            if b.getTechLayer() is not None and b.getTechLayer().getName() == "M6"]
if len(VIA56_M6) != 1:
    sys.exit("clock jogs: VIA56 has %d M6 boxes" % len(VIA56_M6))
VIA56_M6 = VIA56_M6[0]

# Rules, in nm: the technology LEF's M6/M7 spacing (32, 72 beside a wide
# shape), end-to-end 40, end-of-line keep-out 48 to 50 at corners; V6 45.
STUB = 1000            # the rule report's pin-access allowance
SAME_TRACK_END = 60    # free run beyond a line end on its own track
CORNER_WINDOW = 60     # no neighbour's line end this close to a new end
WIDE_SPACE = 72
CUT_SPACE = 45
REACH = 256            # farthest M7 track from the M5 jog, 4 pitches
# Longest M5 piece moved. The stage runs after the last timing repair, and a
# long piece on M7 changes its trunk's delay: on T22 the 104 um jog of
# _37499_, on the test clock's way from the stream tree's gate, and 85
# other pieces up to 23 um took shift hold at FF from +3.6 to -8.3 ps, and
# the 39 hold cells that a flat step then put among the output beat's flops
# left 32 router markers through two repair rounds. Pieces of 2 um and
# less (171 of T22's 221) change the delay of a trunk by well under 1 ps.
MAX_LIFT = 2000

track_grid = block.findTrackGrid(M7)
if track_grid is None:
    sys.exit("clock jogs: no M7 track grid")
m7_tracks = sorted(set(track_grid.getGridX()))
if len(m7_tracks) < 2:
    sys.exit("clock jogs: M7 track grid has no x pattern")

D = odb.dbWireDecoder


def decode(wire):
    """The wire as a list of items: ("seg", layer, p, q, ext_p, ext_q),
    ("via", layer, p, via, tech) with layer the layer the via is entered
    from, and ("rect", layer, p, (dx0, dy0, dx1, dy1)). Returns None for a
    wire with opcodes that this script does not write back."""
    items = []
    decoder = D()
    decoder.begin(wire)
    layer = None
    last = None
    last_ext = None
    wire_type = None
    points = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            last = None
        elif op == D.JUNCTION:
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            last, last_ext = points[decoder.getJunctionValue()]
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                x, y = decoder.getPoint()[:2]
                ext = None
            p = (x, y)
            if last is not None and p != last:
                items.append(("seg", layer, last, p, last_ext, ext, wire_type))
            last, last_ext = p, ext
            points[decoder.getJunctionId()] = (p, ext)
        elif op in (D.TECH_VIA, D.VIA):
            tech_via = op == D.TECH_VIA
            via = decoder.getTechVia() if tech_via else decoder.getVia()
            items.append(("via", layer, last, via, tech_via, wire_type))
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = (last, None)
        elif op == D.RECT:
            # The decoder's own getRect takes its results by reference,
            # which the Python binding cannot pass: the four deltas are the
            # wire's data words from the opcode's index on.
            j = decoder.getJunctionId()
            delta = tuple(wire.getData(j + k) for k in range(4))
            if delta[0] > delta[2] or delta[1] > delta[3]:
                sys.exit("clock jogs: a patch of net %s reads back as %s" % (wire.getNet().getName(), delta))
            items.append(("rect", layer, last, delta, wire_type))
        elif op in (D.SHORT, D.VWIRE, D.RULE, D.ITERM, D.BTERM):
            return None
        else:
            return None
    return items


def seg_rect(layer, p, q, ext_p, ext_q):
    half = layer.getWidth() // 2
    ep = half if ext_p is None else ext_p
    eq = half if ext_q is None else ext_q
    (x0, y0), (x1, y1) = p, q
    if x0 == x1:
        lo, hi = (y0, ep), (y1, eq)
        if y0 > y1:
            lo, hi = hi, lo
        return (x0 - half, lo[0] - lo[1], x0 + half, hi[0] + hi[1])
    lo, hi = (x0, ep), (x1, eq)
    if x0 > x1:
        lo, hi = hi, lo
    return (lo[0] - lo[1], y0 - half, hi[0] + hi[1], y0 + half)


def via_rects(via, point):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        yield layer.getName(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                point[0] + box.xMax(), point[1] + box.yMax())


# OBSTACLES ON M6, V6 AND M7
BIN = 2000
shapes = collections.defaultdict(list)   # (layer, bx, by) -> [(rect, owner)]
KEEP = ("M5", "V5", "M6", "V6", "M7")
# width and pitch of the routing layers checked here
WIRE = {"M5": (24, 48), "M6": (32, 64), "M7": (32, 64)}


def add_shape(layer_name, rect, owner, tag=None):
    """owner: the net's id, or a negative number for blocks, supply and
    blockages; tag: the item's index in its net's decoded wire."""
    if layer_name not in KEEP:
        return
    for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
        for by in range(rect[1] // BIN, rect[3] // BIN + 1):
            shapes[(layer_name, bx, by)].append((rect, owner, tag))


def near(layer_name, rect, margin):
    found = set()
    result = []
    for bx in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
        for by in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
            for item in shapes.get((layer_name, bx, by), ()):
                key = item
                if key not in found:
                    found.add(key)
                    result.append(item)
    return result


undecoded = 0
for net in block.getNets():
    owner = net.getId()
    wire = net.getWire()
    if wire is not None:
        items = decode(wire)
        if items is None:
            undecoded += 1
            # Kept as obstacles all the same, through the wire's bounding
            # boxes per layer: the net is not edited.
            items = []
            box = wire.getBBox()
            if box is not None:
                for name in KEEP:
                    add_shape(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)
        for tag, item in enumerate(items):
            if item[0] == "seg" and item[1].getName() in KEEP:
                add_shape(item[1].getName(), seg_rect(*item[1:6]), owner, tag)
            elif item[0] == "via":
                for name, rect in via_rects(item[3], item[2]):
                    add_shape(name, rect, owner, tag)
            elif item[0] == "rect" and item[1].getName() in KEEP:
                dx0, dy0, dx1, dy1 = item[3]
                x, y = item[2]
                add_shape(item[1].getName(), (x + dx0, y + dy0, x + dx1, y + dy1), owner, tag)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for name, rect in via_rects(via, tuple(box.getViaXY())):
                    add_shape(name, rect, owner)
            else:
                add_shape(box.getTechLayer().getName(),
                          (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)


def placed(inst, box):
    """A master box in the die's coordinates, for the orientations that
    blocks use here (R0, MX, MY, R180)."""
    bbox = inst.getBBox()
    orient = inst.getOrient()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if orient in ("MY", "R180"):
        x0, x1 = bbox.xMax() - x1, bbox.xMax() - x0
    else:
        x0, x1 = bbox.xMin() + x0, bbox.xMin() + x1
    if orient in ("MX", "R180"):
        y0, y1 = bbox.yMax() - y1, bbox.yMax() - y0
    else:
        y0, y1 = bbox.yMin() + y0, bbox.yMin() + y1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit("clock jogs: %s is rotated (%s)" % (inst.getName(), orient))
    return (x0, y0, x1, y1)


for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            add_shape(box.getTechLayer().getName(), placed(inst, box), -1)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    add_shape(box.getTechLayer().getName(), placed(inst, box), -2)
# The M7 strips along the copies' east and west edges that the detailed
# routes keep free (flow/sde/edges.tcl): from 0.2 um inside to 0.06 um
# outside.
for inst in block.getInsts():
    if inst.getMaster().getName() != "sde_part":
        continue
    box = inst.getBBox()
    for low, high in ((box.xMin() - 60, box.xMin() + 200), (box.xMax() - 200, box.xMax() + 60)):
        add_shape("M7", (low, box.yMin(), high, box.yMax()), -4)
for bterm in block.getBTerms():
    owner = bterm.getNet().getId() if bterm.getNet() is not None else -3
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() is not None:
                add_shape(box.getTechLayer().getName(),
                          (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None:
        add_shape(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), -5)
say("%d nets with opcodes this script does not write are kept whole as obstacles" % undecoded)

# M6 TRACKS
# At y = 16 + 64 n nm; the tracks with n mod 5 equal to the phase are
# reserved over the whole outline (flow/common/rules.tcl, reserved_phase).
M6_OFFSET, M6_PITCH, M6_PERIOD = 16, 64, 5
die = block.getDieArea()
last_track = int(round((die.yMax() - die.yMin() - 2 * M6_OFFSET) / M6_PITCH))
phases = [ph for ph in range(M6_PERIOD) if (last_track - ph) % M6_PERIOD == ph]
if not phases:
    sys.exit("clock jogs: no reserved M6 phase for this die height")
RESERVED_PHASE = phases[0]
grid_y = sorted(set(block.findTrackGrid(M6).getGridY()))
if grid_y[0] != M6_OFFSET or grid_y[1] - grid_y[0] != M6_PITCH:
    sys.exit("clock jogs: M6 tracks at %d + %d n, expected %d + %d n" % (grid_y[0], grid_y[1] - grid_y[0], M6_OFFSET, M6_PITCH))
say("M6 tracks reserved at n mod %d = %d" % (M6_PERIOD, RESERVED_PHASE))


def m6_tracks_between(y0, y1):
    low, high = sorted((y0, y1))
    n = max(0, -(-(low - M6_OFFSET) // M6_PITCH))
    while M6_OFFSET + n * M6_PITCH <= high:
        if n % M6_PERIOD != RESERVED_PHASE:
            yield M6_OFFSET + n * M6_PITCH
        n += 1


def gap(a, b):
    """Gaps between two rectangles in x and y (negative when they overlap)."""
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def metal_clear(layer_name, rect, owner, vertical, dropped=()):
    """True if a new metal rectangle on M5 or M7 (vertical) or M6
    (horizontal) keeps its spacings to every other shape: other owners',
    and the net's own that it does not touch and that stay."""
    width, pitch = WIRE[layer_name]
    for other, other_owner, tag in near(layer_name, rect, 200):
        dx, dy = gap(rect, other)
        if other_owner == owner:
            if tag in dropped or (dx <= 0 and dy <= 0):
                continue
        if min(other[2] - other[0], other[3] - other[1]) > width + 1:
            if dx < WIDE_SPACE and dy < WIDE_SPACE:
                return False
            continue
        # along the track and across it
        along, across = (dy, dx) if vertical else (dx, dy)
        if across < width and along < SAME_TRACK_END:
            return False
        if across < pitch and along < SAME_TRACK_END:
            # a neighbour on the next track: no line end near a new one
            ends = (rect[1], rect[3]) if vertical else (rect[0], rect[2])
            other_ends = (other[1], other[3]) if vertical else (other[0], other[2])
            if any(abs(a - b) < CORNER_WINDOW for a in ends for b in other_ends):
                return False
    return True


def cut_clear(layer_name, rect):
    """Cuts keep their spacing to every other cut, the net's own too."""
    for other, other_owner, tag in near(layer_name, rect, 100):
        dx, dy = gap(rect, other)
        if dx < 0 and dy < 0:
            return False
        if math.hypot(max(dx, 0), max(dy, 0)) < CUT_SPACE:
            return False
    return True


# TRUNK NETS
# As in the rule report: a clock net one of whose loads passes the clock on
# (its output drives another clock net) or is a copy of the partition. The
# global route stage marks every trunk net CLOCK.
def is_trunk(net):
    if net.getSigType() != "CLOCK":
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("fakeram"):
            return True
        for other in inst.getITerms():
            out = other.getNet()
            if other.isOutputSignal() and out is not None and out.getSigType() == "CLOCK":
                return True
    return False


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        b = iterm.getBBox()
        boxes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    for bterm in net.getBTerms():
        b = bterm.getBBox()
        boxes.append((b.xMin(), b.yMin(), b.xMax(), b.yMax()))
    return boxes


def near_pin(boxes, rect):
    return any(rect[0] >= b[0] - STUB and rect[2] <= b[2] + STUB and
               rect[1] >= b[1] - STUB and rect[3] <= b[3] + STUB for b in boxes)


def encode(wire, items):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        kind = item[0]
        if kind == "seg":
            _, layer, p, q, ext_p, ext_q, wire_type = item
            encoder.newPath(layer, wire_type)
            if ext_p is None:
                encoder.addPoint(p[0], p[1])
            else:
                encoder.addPoint(p[0], p[1], ext_p)
            if ext_q is None:
                encoder.addPoint(q[0], q[1])
            else:
                encoder.addPoint(q[0], q[1], ext_q)
        elif kind == "via":
            _, layer, p, via, tech_via, wire_type = item
            encoder.newPath(layer, wire_type)
            encoder.addPoint(p[0], p[1])
            if tech_via:
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
        else:
            _, layer, p, rect, wire_type = item
            encoder.newPath(layer, wire_type)
            encoder.addPoint(p[0], p[1])
            encoder.addRect(*rect)
    encoder.end()


def split_at_nodes(items, layer_name):
    """The net's wires on one layer with every segment cut at each point
    where another segment ends or a via lands inside it, and with
    segments that repeat another one dropped. The extraction (OpenRCX)
    joins a net's wires only at such points: on T22 an M6 piece laid over
    part of an existing M6 segment, with the new VIA67 inside that segment,
    left clknet_6_8_0_clk_core_regs in two parts in the SPEF. The metal
    is the same."""
    nodes = set()
    for item in items:
        if item[0] == "seg" and item[1].getName() == layer_name:
            nodes.add(item[2])
            nodes.add(item[3])
        elif item[0] == "via" and layer_name in (item[3].getBottomLayer().getName(), item[3].getTopLayer().getName()):
            nodes.add(item[2])
    result = []
    seen = set()
    for item in items:
        if item[0] != "seg" or item[1].getName() != layer_name:
            result.append(item)
            continue
        _, layer, p, q, ext_p, ext_q, wire_type = item
        axis = 0 if p[1] == q[1] else 1
        low, high = sorted((p[axis], q[axis]))
        inner = sorted(n for n in nodes if n[1 - axis] == p[1 - axis] and low < n[axis] < high)
        if p[axis] > q[axis]:
            inner.reverse()
        points = [p] + inner + [q]
        for k in range(len(points) - 1):
            a, b = points[k], points[k + 1]
            key = (layer_name,) + tuple(sorted((a, b)))
            if key in seen:
                continue
            seen.add(key)
            result.append(("seg", layer, a, b, ext_p if k == 0 else None,
                           ext_q if k == len(points) - 2 else None, wire_type))
    return result


def signature(items):
    out = []
    for item in items:
        if item[0] == "seg":
            p, q = sorted((item[2], item[3]))
            out.append(("seg", item[1].getName(), p, q))
        elif item[0] == "via":
            out.append(("via", item[3].getName(), item[2]))
        else:
            out.append(("rect", item[1].getName(), item[2], item[3]))
    return sorted(out)


trunks = [net for net in block.getNets() if is_trunk(net)]
say("%d trunk nets" % len(trunks))
counts = collections.Counter()
moves = collections.Counter()
for net in trunks:
    wire = net.getWire()
    if wire is None:
        continue
    items = decode(wire)
    if items is None:
        counts["nets with opcodes this script does not write"] += 1
        continue
    owner = net.getId()
    boxes = pin_boxes(net)
    m5_points = collections.Counter()
    v56_points = collections.Counter()
    v45_points = set()
    for item in items:
        if item[0] == "seg" and item[1].getName() == "M5":
            m5_points[item[2]] += 1
            m5_points[item[3]] += 1
        elif item[0] == "via":
            name = item[3].getName()
            if name == "VIA56":
                v56_points[item[2]] += 1
            elif item[3].getTopLayer().getName() == "M5":
                v45_points.add(item[2])
    # Pieces to lift: a jog has VIA56 at both ends; a stack piece has
    # VIA56 at its upper end and a pin's via stack (VIA45) at the other.
    # Points where the net's wires or vias meet, for pieces that others
    # join between their ends.
    joints = collections.Counter()
    for item in items:
        if item[0] == "seg":
            joints[item[2]] += 1
            joints[item[3]] += 1
        elif item[0] == "via":
            joints[item[2]] += 1

    def joined_between(p, q):
        low, high = sorted((p[1], q[1]))
        return any(point[0] == p[0] and low < point[1] < high for point in joints)

    lifts = []
    for index, item in enumerate(items):
        if item[0] != "seg" or item[1].getName() != "M5":
            continue
        p, q = item[2], item[3]
        if p[0] != q[0]:
            continue
        rect = seg_rect(M5, p, q, None, None)
        inside = near_pin(boxes, rect) and abs(p[1] - q[1]) <= STUB
        long_piece = abs(p[1] - q[1]) > MAX_LIFT
        if v56_points[p] == 1 and v56_points[q] == 1:
            counts["M5 jogs"] += 1
            if m5_points[p] != 1 or m5_points[q] != 1 or p in v45_points or q in v45_points or \
                    joined_between(p, q):
                counts["M5 jogs that carry other wires of the net"] += 1
                continue
            if inside:
                counts["M5 jogs within pin access"] += 1
                continue
            if long_piece:
                counts["M5 jogs longer than 2 um left"] += 1
                continue
            lifts.append((index, p, q, None))
        elif (v56_points[p] == 1 and q in v45_points and v56_points[q] == 0) or \
                (v56_points[q] == 1 and p in v45_points and v56_points[p] == 0):
            counts["M5 stack pieces"] += 1
            top, bottom = (p, q) if v56_points[p] == 1 else (q, p)
            if inside:
                counts["M5 stack pieces within pin access"] += 1
                continue
            if m5_points[p] != 1 or m5_points[q] != 1 or top in v45_points or joined_between(p, q):
                counts["M5 stack pieces that carry other wires of the net"] += 1
                continue
            if long_piece:
                counts["M5 stack pieces longer than 2 um left"] += 1
                continue
            lifts.append((index, top, bottom, "stack"))
    if not lifts:
        continue

    def m6_end_clear(x, x_new, y):
        """The V67 pad at (x_new, y) on the net's M6 wire at y, which is
        lengthened along its track to x_new where it ends short of it."""
        pad = (x_new - 27, y - 16, x_new + 27, y + 16)
        for other in items:
            if other[0] == "seg" and other[1].getName() == "M6" and other[2][1] == y and other[3][1] == y:
                r = seg_rect(*other[1:6])
                if r[0] <= pad[0] and r[2] >= pad[2]:
                    return True
        return metal_clear("M6", (min(x, x_new) - 27, y - 16, max(x, x_new) + 27, y + 16), owner, False, dropped)

    def lift_drops(index, top, bottom, y_turn):
        """The items that a lift removes: the M5 piece, its VIA56s and the
        M5 patches along the lifted part."""
        low, high = sorted((top[1], y_turn))
        drop = {index}
        via_points = set()
        for i, item in enumerate(items):
            if item[0] == "via" and item[3].getName() == "VIA56" and item[2] in (top, bottom):
                drop.add(i)
                via_points.add(item[2])
        for i, item in enumerate(items):
            if item[0] != "rect":
                continue
            if item[1].getName() == "M5" and item[2][0] == top[0] and low <= item[2][1] <= high and \
                    item[2] != bottom:
                drop.add(i)
            elif item[1].getName() == "M5" and item[2] in via_points:
                # an M5 patch that served a removed via
                drop.add(i)
        return drop

    done = []
    for index, top, bottom, kind in lifts:
        x = top[0]
        if kind is None:
            drops = [(top[1], None)]
            turns = [(bottom[1], None)]
        else:
            # The new drop to M5 on an M6 track within the pin's access
            # window, at least 40 nm from the pin's via (M5's minimum area
            # with the two vias' pads) and 128 nm from the upper end (V6
            # spacing and M7's minimum area).
            direction = 1 if top[1] > bottom[1] else -1
            turns = []
            for y_t in m6_tracks_between(bottom[1], top[1]):
                d = abs(y_t - bottom[1])
                if d < 40 or abs(top[1] - y_t) < 128 or d > STUB:
                    continue
                remnant = seg_rect(M5, bottom, (x, y_t), None, None)
                via_box = (x - 27, y_t - 27, x + 27, y_t + 27)
                if not (near_pin(boxes, remnant) and near_pin(boxes, via_box)):
                    continue
                turns.append((y_t, d))
            turns.sort(key=lambda t: t[1])
            drops = [(top[1], None)]
            if not turns:
                counts["M5 stack pieces without an M6 track in the pin's window"] += 1
                continue
        chosen = None
        for y_turn, _ in turns:
            dropped = lift_drops(index, top, bottom, y_turn)
            ya, yb = sorted((top[1], y_turn))
            for x_new in sorted((t for t in m7_tracks if abs(t - x) <= REACH), key=lambda t: (abs(t - x), t)):
                if not metal_clear("M7", (x_new - 16, ya - 27, x_new + 16, yb + 27), owner, True, dropped):
                    continue
                if not all(cut_clear("V6", (x_new - 16, y - 16, x_new + 16, y + 16)) for y in (ya, yb)):
                    continue
                if not m6_end_clear(x, x_new, top[1]):
                    continue
                if kind is None:
                    if not m6_end_clear(x, x_new, y_turn):
                        continue
                else:
                    ext = max(16, (70 - abs(x_new - x) + 1) // 2)
                    reach = max(27, ext)
                    if not metal_clear("M6", (min(x, x_new) - reach, y_turn - 16, max(x, x_new) + reach, y_turn + 16),
                                       owner, False, dropped):
                        continue
                    # the remnant's new line end on M5
                    if not metal_clear("M5", (x - 12, y_turn - 27, x + 12, y_turn + 27), owner, True, dropped):
                        continue
                    if not cut_clear("V5", (x - 12, y_turn - 16, x + 12, y_turn + 16)):
                        continue
                chosen = (x_new, y_turn)
                break
            if chosen is not None:
                break
        if chosen is None:
            counts["M5 jogs without a free M7 track" if kind is None else "M5 stack pieces without a free M7 track"] += 1
            continue
        x_new, y_turn = chosen
        done.append((index, top, bottom, kind, x_new, y_turn))
        moves[abs(x_new - x)] += 1
        # The new shapes are obstacles for the net's next pieces and for
        # other nets: they get an owner of their own.
        new_owner = ("moved", sum(counts.values()), len(done), owner)
        ya, yb = sorted((top[1], y_turn))
        add_shape("M7", (x_new - 16, ya - 27, x_new + 16, yb + 27), new_owner)
        for y in (ya, yb):
            add_shape("V6", (x_new - 16, y - 16, x_new + 16, y + 16), new_owner)
            add_shape("M6", (min(x, x_new) - 27, y - 16, max(x, x_new) + 27, y + 16), new_owner)
        if kind is not None:
            add_shape("V5", (x - 12, y_turn - 16, x + 12, y_turn + 16), new_owner)
            add_shape("M5", (x - 12, y_turn - 27, x + 12, y_turn + 27), new_owner)
    if not done:
        continue
    drop = set()
    added = []
    wire_type = items[done[0][0]][6]
    for index, top, bottom, kind, x_new, y_turn in done:
        x = top[0]
        drop |= lift_drops(index, top, bottom, y_turn)
        # Each removed VIA56 leaves its M6 enclosure as a patch, so that the
        # M6 wires keep the outline that the router checked.
        for point in (top, bottom) if kind is None else (top,):
            added.append(("rect", M6, point, VIA56_M6, wire_type))
        added.append(("seg", M7, (x_new, top[1]), (x_new, y_turn), None, None, wire_type))
        for y in (top[1], y_turn):
            added.append(("via", M6, (x_new, y), VIA67, True, wire_type))
        if x_new != x:
            added.append(("seg", M6, (x, top[1]), (x_new, top[1]), None, None, wire_type))
        if kind is None:
            if x_new != x:
                added.append(("seg", M6, (x, y_turn), (x_new, y_turn), None, None, wire_type))
        else:
            ext = max(16, (70 - abs(x_new - x) + 1) // 2)
            added.append(("seg", M6, (x, y_turn), (x_new, y_turn), ext, ext, wire_type))
            added.append(("via", M5, (x, y_turn), VIA56, True, wire_type))
            added.append(("seg", M5, bottom, (x, y_turn), None, None, wire_type))
    new_items = split_at_nodes([item for i, item in enumerate(items) if i not in drop] + added, "M6")
    encode(wire, new_items)
    check = decode(wire)
    if check is None or signature(check) != signature(new_items):
        sys.exit("clock jogs: %s reads back differently after the edit" % net.getName())
    counts["M5 jogs moved to M7"] += sum(1 for d in done if d[3] is None)
    counts["M5 stack pieces moved to M7"] += sum(1 for d in done if d[3] is not None)
    counts["nets edited"] += 1
    for index, top, bottom, kind, x_new, y_turn in done:
        log.write("moved %s %s x %.3f y %.3f to %.3f onto M7 x %.3f y %.3f to %.3f\n" % (
            net.getName(), "jog" if kind is None else "stack piece", top[0] / dbu, top[1] / dbu,
            bottom[1] / dbu, x_new / dbu, top[1] / dbu, y_turn / dbu))

for key in ("M5 jogs", "M5 jogs within pin access", "M5 jogs that carry other wires of the net",
            "M5 jogs longer than 2 um left", "M5 jogs without a free M7 track", "M5 jogs moved to M7",
            "M5 stack pieces", "M5 stack pieces within pin access",
            "M5 stack pieces that carry other wires of the net", "M5 stack pieces longer than 2 um left",
            "M5 stack pieces without an M6 track in the pin's window",
            "M5 stack pieces without a free M7 track", "M5 stack pieces moved to M7",
            "nets edited", "nets with opcodes this script does not write"):
    say("%s: %d" % (key, counts[key]))
say("M7 track distance from the M5 jog (nm): " +
    ", ".join("%d: %d" % (k, moves[k]) for k in sorted(moves)))
odb.write_db(db, target)
say("wrote " + target)
log.close()
