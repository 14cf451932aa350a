import argparse
import re
import sys

KINDS = ["lef-size", "lef-edge", "lef-track", "lef-notch", "lef-open", "lib-pin", "lib-corner",
         "spef-net", "sdc-port", "sdc-source"]

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=KINDS)
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()


def replace_once(text, pattern, replacement):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        sys.exit(f"plant_views: {args.kind}: nothing matches {pattern!r} in {args.good}")
    return result


# SPEF
# One net with a driver and at least one load loses its parasitics.
if args.kind == "spef-net":
    with open(args.good) as source, open(args.bad, "w") as target:
        block = None
        dropped = None
        for line in source:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    connections = sum(1 for entry in block if re.match(r"\*[IP] ", entry))
                    if dropped is None and connections >= 2:
                        dropped = block[0].split()[1]
                    else:
                        target.writelines(block)
                    block = None
                continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            target.write(line)
    if dropped is None:
        sys.exit(f"plant_views: no net with a load in {args.good}")
    print(f"plant_views: dropped *D_NET {dropped}")
    sys.exit(0)

with open(args.good) as handle:
    text = handle.read()

# LEF
if args.kind == "lef-size":
    text = replace_once(text, r"^(\s*SIZE\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 1:.3f}")
elif args.kind == "lef-edge":
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    top = float(size.group(2))
    text = replace_once(text, r"(PIN clk_reg\n(?:.*\n)*?\s*LAYER M4 ;\n\s*RECT)[^;]*;",
                        lambda match: f"{match.group(1)} 100.000 {top - 0.2:.3f} 100.024 {top:.3f} ;")
elif args.kind == "lef-track":
    text = replace_once(text, r"^(\s*)LAYER M6 ;\n", lambda match: f"{match.group(0)}{match.group(1)}  RECT 10.000 0.390 20.000 0.410 ;\n")
elif args.kind == "lef-open":
    text = replace_once(text, r"^(\s*LAYER M3 ;\n)\s*RECT[^\n]*\n", lambda match: match.group(1))
elif args.kind == "lef-notch":
    text = replace_once(text, r"^(\s*)LAYER M7 ;\n", lambda match: f"{match.group(0)}{match.group(1)}  RECT 400.000 200.000 410.000 210.000 ;\n")

# LIBERTY
elif args.kind == "lib-pin":
    text = replace_once(text, r'pin\("done"\)', 'pin("done_x")')
elif args.kind == "lib-corner":
    text = replace_once(text, r"^library\s*\(\s*(\w+)_SS\s*\)", lambda match: f"library ({match.group(1)}_FF)")

# SDC
elif args.kind == "sdc-port":
    text += "set_input_delay -clock clk_core -max 100 [get_ports no_such_port]\n"
elif args.kind == "sdc-source":
    text = replace_once(text, r"^set_propagated_clock \[all_clocks\]$", "source /opt/signoff/sdc.tcl")

with open(args.bad, "w") as handle:
    handle.write(text)
print(f"plant_views: {args.kind} written to {args.bad}")
