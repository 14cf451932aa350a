#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT = 0.35
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")

if len(sys.argv) != 2:
    sys.exit("usage: vt_share.py NETLIST")

counts = Counter()
try:
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                counts[match.group(2)] += 1
except OSError as error:
    sys.exit(f"vt_share: FAIL, {error}")

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt_share: FAIL, no kit cells found in {sys.argv[1]}")

share = counts["SL"] / total
print(f"vt_share: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
if share > LIMIT:
    sys.exit(f"vt_share: FAIL, SLVT share {100 * share:.1f}% is over {100 * LIMIT:.0f}%")
print("vt_share: PASS")
