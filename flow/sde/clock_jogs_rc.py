"""Parasitics of the nets that the clock jogs edited, read back from a SPEF.

Usage: python3 flow/sde/clock_jogs_rc.py SPEF MOVES

MOVES is the log of flow/sde/clock_jogs.py, whose lines "moved NET ..."
name the edited nets. For each of them the SPEF must hold a D_NET whose
resistors join every connection (*CONN) into one network. On T22 the
extraction left clknet_6_8_0_clk_core_regs in two parts after the edit,
which sign-off reported as partial parasitics. Exits 1 on any split or
missing net, and on a SPEF or log that cannot be read.
"""

import collections
import re
import sys


def fail(message):
    print("clock jogs rc: FAIL, " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_jogs_rc.py SPEF MOVES")
    spef_path, moves_path = sys.argv[1:]
    try:
        moves = open(moves_path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (moves_path, error))
    wanted = set()
    for line in moves:
        if line.startswith("moved "):
            wanted.add(plain(line.split()[1]))
    if not wanted:
        fail("no moved net in %s" % moves_path)

    try:
        handle = open(spef_path)
    except OSError as error:
        fail("cannot read %s: %s" % (spef_path, error))
    names = {}
    nets = {}
    section = None
    current = None
    in_map = False
    for line in handle:
        text = line.strip()
        if text.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)$", text)
            if match:
                names[match.group(1)] = plain(match.group(2))
                continue
            if text.startswith("*"):
                in_map = False
            else:
                continue
        if text.startswith("*D_NET"):
            key = text.split()[1]
            name = names.get(key, plain(key))
            current = None
            if name in wanted:
                current = {"conn": [], "res": []}
                nets[name] = current
            section = None
            continue
        if current is None:
            continue
        if text.startswith("*CONN"):
            section = "conn"
        elif text.startswith("*CAP"):
            section = "cap"
        elif text.startswith("*RES"):
            section = "res"
        elif text.startswith("*END"):
            current = None
        elif section == "conn" and (text.startswith("*I") or text.startswith("*P")):
            current["conn"].append(text.split()[1])
        elif section == "res" and text and text[0].isdigit():
            fields = text.split()
            if len(fields) < 4:
                fail("unparsed resistor line in %s: %s" % (spef_path, text))
            current["res"].append((fields[1], fields[2]))

    missing = sorted(wanted - set(nets))
    if missing:
        fail("%d edited nets have no D_NET in %s, for example %s" % (len(missing), spef_path, missing[:3]))
    split = []
    for name in sorted(nets):
        net = nets[name]
        links = collections.defaultdict(set)
        for a, b in net["res"]:
            links[a].add(b)
            links[b].add(a)
        part = {}
        count = 0
        for start in list(links):
            if start in part:
                continue
            count += 1
            stack = [start]
            while stack:
                node = stack.pop()
                if node in part:
                    continue
                part[node] = count
                stack.extend(links[node])
        parts = collections.Counter(part.get(pin, -1) for pin in net["conn"])
        if len(net["conn"]) > 1 and len(parts) > 1:
            split.append("%s (%s)" % (name, ", ".join("%d pins" % n for n in sorted(parts.values(), reverse=True))))
    print("clock jogs rc: %d edited nets read from %s, %d in more than one part" % (len(nets), spef_path, len(split)))
    if split:
        fail("connections in separate parts: " + "; ".join(split[:5]))
    print("clock jogs rc: PASS")


main()
