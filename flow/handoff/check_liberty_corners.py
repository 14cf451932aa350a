import argparse
import os
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cell", required=True)
parser.add_argument("--clocks", required=True, help="clock pins, each of which must have arcs")
parser.add_argument("views", nargs="+", help="CORNER=FILE, slowest first")
args = parser.parse_args()

check = f"handoff_liberty_corners {args.cell}"
problems = []


def finish():
    for problem in problems:
        print(f"{check}: {problem}")
    print(f"{check}: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


# CLOCK TO OUTPUT
# With several corners loaded in one OpenROAD run, the timing model writer
# gives every view the slow corner's delays. Each view must carry its own:
# the mean clock-to-output delay falls from the slow to the fast corner.
means = []
for view in args.views:
    corner, _, path = view.partition("=")
    if not os.path.isfile(path):
        problems.append(f"cannot check: {path} is missing")
        finish()
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not library or not library.group(1).endswith(f"_{corner}"):
        problems.append(f"{path}: library {library.group(1) if library else 'none'} is not named for {corner}")
    if not re.search(rf"\bcell\s*\(\s*\"?{args.cell}\"?\s*\)", text):
        problems.append(f"{path}: no cell {args.cell}")
        continue
    for clock in args.clocks.split():
        if not re.search(rf'related_pin\s*:\s*"{clock}"', text):
            problems.append(f"{path}: no arc related to {clock}")
    delays = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not kind or kind.group(1) != "rising_edge":
            continue
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", group, re.S)
        if not table:
            problems.append(f"{path}: a rising_edge arc without a cell_rise table")
            continue
        delays += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1))]
    if not delays:
        problems.append(f"{path}: no clock-to-output arc")
        continue
    mean = statistics.mean(delays)
    means.append((corner, mean))
    print(f"{check}: {corner} {len(delays)} clock-to-output table values, mean {mean:.1f}")

for (slow, slow_mean), (fast, fast_mean) in zip(means, means[1:]):
    if fast_mean >= slow_mean:
        problems.append(f"{fast} clock to output {fast_mean:.1f} is not below {slow}'s {slow_mean:.1f}")

finish()
