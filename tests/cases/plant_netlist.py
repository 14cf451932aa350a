#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", required=True, help="instance type whose pin gets the delay, for example fakeram_256x128")
parser.add_argument("--pin", required=True)
parser.add_argument("--stages", type=int, default=12)
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
args = parser.parse_args()

with open(args.netlist) as handle:
    lines = handle.read().split("\n")

# The first instance of the cell, and its connection to the pin.
header = re.compile(r"^\s*%s\s+(\S+)\s*\(" % re.escape(args.cell))
connection = re.compile(r"\.%s\((\\\S+ |[^()\s]+)\)" % re.escape(args.pin))
start = next((i for i, line in enumerate(lines) if header.match(line)), None)
if start is None:
    sys.exit(f"plant_netlist: no instance of {args.cell} in {args.netlist}")
instance = header.match(lines[start]).group(1)
for index in range(start, len(lines)):
    match = connection.search(lines[index])
    if match:
        break
    if lines[index].rstrip().endswith(");"):
        sys.exit(f"plant_netlist: {instance} has no pin {args.pin}")
net = match.group(1).strip()

# A chain of buffers between the net and the pin.
names = [f"planted_delay_{stage}" for stage in range(args.stages + 1)]
lines[index] = lines[index][:match.start(1)] + names[-1] + lines[index][match.end(1):]
inserted = [f" wire {name};" for name in names[1:]]
for stage in range(args.stages):
    source = net + (" " if net.startswith("\\") else "") if stage == 0 else names[stage]
    inserted.append(f" {args.buffer} planted_buffer_{stage} (.A({source}), .Y({names[stage + 1]}));")
lines[start:start] = inserted

with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"plant_netlist: {args.stages} x {args.buffer} between {net} and {instance}/{args.pin}")
