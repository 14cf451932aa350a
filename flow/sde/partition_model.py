import re
import sys

# A partition model written with ideal clocks times its ports from registers
# that clock at the port. Until the model of the routed partition exists, the
# top reads a copy in which those registers clock the given insertion delay
# later: clock to output grows by it, setup shrinks and hold grows. Clock
# tree path arcs of the same size let the tree builder clock the copies early
# by that much. Its clock pin gets the load of the root buffer of such a
# tree (BUFx12f, 2.26 fF) in place of the whole unbuffered clock net. A model
# that already has clock tree path arcs is copied unchanged.
source, target, insertion_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
ROOT_BUFFER_FF = 2.258

with open(source) as handle:
    lines = handle.read().split("\n")

if any("clock_tree_path" in line for line in lines):
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"partition model: {source} has its own clock tree path arcs, copied unchanged")
    sys.exit(0)


def tree_path_arc(kind, indent):
    return [
        f"{indent}timing() {{",
        f"{indent}  timing_sense : positive_unate;",
        f"{indent}  timing_type : {kind}_clock_tree_path;",
        f"{indent}  cell_rise(scalar) {{",
        f'{indent}    values("{insertion_ps:.4f}");',
        f"{indent}  }}",
        f"{indent}  cell_fall(scalar) {{",
        f'{indent}    values("{insertion_ps:.4f}");',
        f"{indent}  }}",
        f"{indent}}}",
    ]


def shifted(line, delta):
    def add(match):
        return f"{float(match.group(0)) + delta:.5f}"
    head, _, rest = line.partition("values(")
    return head + "values(" + re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", add, rest)


SHIFT = {"rising_edge": insertion_ps, "setup_rising": -insertion_ps, "hold_rising": insertion_ps}
TABLES = {"rising_edge": ("cell_rise", "cell_fall"),
          "setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint")}

output = []
in_clock_pin = False
timing_type = None
table = None
arcs_added = 0
shifted_values = 0
for line in lines:
    stripped = line.strip()
    if stripped.startswith('pin("clk_core")'):
        in_clock_pin = True
    elif in_clock_pin and stripped.startswith("capacitance"):
        indent = line[:len(line) - len(line.lstrip())]
        output.append(f"{indent}capacitance : {ROOT_BUFFER_FF};")
        output.extend(tree_path_arc("min", indent))
        output.extend(tree_path_arc("max", indent))
        in_clock_pin = False
        arcs_added += 2
        continue
    if stripped.startswith("timing()"):
        timing_type = None
    match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
    if match:
        timing_type = match.group(1)
    match = re.match(r"(\w+)\(", stripped)
    if match and match.group(1) not in ("values", "index_1", "index_2"):
        table = match.group(1)
    if stripped.startswith("values(") and timing_type in SHIFT and table in TABLES[timing_type]:
        line = shifted(line, SHIFT[timing_type])
        shifted_values += 1
    output.append(line)

if arcs_added != 2 or shifted_values == 0:
    sys.exit(f"partition model: clk_core pin or data arcs not found in {source}")

with open(target, "w") as handle:
    handle.write("\n".join(output))
print(f"partition model: {target} with {insertion_ps:.1f} ps of insertion, {shifted_values} tables shifted")
