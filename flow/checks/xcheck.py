import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

DESIGN = "designs/sde.json"
BENCH = "tests/xcheck_tb.sv"
MODELS = sorted(glob.glob("tb/models/*.sv") + glob.glob("tb/cells/*.sv"))
TIMEOUT_S = 600

# PLANTED FAULTS
# Each removes one reset in a copy of the RTL and names the output on which
# the check must then see an unknown value.
PLANTS = {
    "done_request_reset": ("rtl/sde_done.sv", "if (full_rst_stream) begin", "if (1'b0) begin", "done"),
}


def fail(text):
    print(f"xcheck: FAIL: {text}")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran longer than {TIMEOUT_S} s, see {log_path}")
        except OSError as error:
            fail(f"{command[0]} cannot start: {error}")
    if code != 0:
        fail(f"{command[0]} exited {code}, see {log_path}")


def planted_sources(files, plant, out):
    path, text, replacement, _ = PLANTS[plant]
    if path not in files:
        fail(f"{path} is not a source of the design")
    sources = []
    for name in files:
        copy = os.path.join(out, "src", os.path.basename(name))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(name) as handle:
            content = handle.read()
        if name == path:
            if content.count(text) != 1:
                fail(f"'{text}' is not found exactly once in {path}")
            content = content.replace(text, replacement)
        with open(copy, "w") as handle:
            handle.write(content)
        sources.append(copy)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--out", default="build/xcheck/rtl")
    args = parser.parse_args()

    with open(DESIGN) as handle:
        design = json.load(handle)
    top = design["top"]
    files = design["files"]
    for name in files + MODELS + [BENCH]:
        if not os.path.exists(name):
            fail(f"{name} is missing")
    if not MODELS:
        fail("no models in tb/models or tb/cells")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    sources = planted_sources(files, args.plant, args.out) if args.plant else files

    # PLAIN VERILOG
    # Icarus cannot elaborate every construct of the RTL, so Yosys writes it
    # out after proc alone. No pass that touches undefined values is run.
    netlist = os.path.join(args.out, f"{top}.v")
    script = os.path.join(args.out, "convert.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(sources + MODELS)} --top {top}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc -noopt\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(args.out, "convert.log"), "-s", script],
        os.path.join(args.out, "yosys.out"))
    if not os.path.exists(netlist):
        fail(f"Yosys wrote no {netlist}")

    # FOUR-STATE SIMULATION
    image = os.path.join(args.out, "xcheck.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb", netlist, BENCH],
        os.path.join(args.out, "iverilog.log"))
    sim_log = os.path.join(args.out, "sim.log")
    run(["vvp", "-n", image], sim_log)

    # VERDICT
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    unknown = [line for line in lines if line.startswith("X ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    judged_ps = None
    late_assertions = 0
    early_assertions = 0
    for index, line in enumerate(lines):
        match = re.match(r"core state judged from (\d+) ps", line)
        if match:
            judged_ps = int(match.group(1))
        match = re.match(r"\s+Time:\s+(\d+)", line)
        if match and index > 0 and lines[index - 1].startswith("ERROR:"):
            if judged_ps is not None and int(match.group(1)) >= judged_ps:
                late_assertions += 1
            else:
                early_assertions += 1
    for line in lines:
        if re.match(r"(\w+ +\d+ samples|simulated)", line):
            print(f"    {line}")
    for line in unknown:
        print(f"    {line}")
    if early_assertions:
        print(f"    {early_assertions} assertion failures before the core reset had acted, not judged")
    if len(verdicts) != 1:
        fail(f"no verdict in {sim_log}")
    bench_errors = [line for line in errors if not line.startswith("ERROR:")]
    for line in bench_errors:
        print(f"    {line}")
    if late_assertions:
        fail(f"{late_assertions} assertion failures after the core reset had acted, see {sim_log}")
    if judged_ps is None:
        fail("the core reset never acted")
    if verdicts[0] != "XCHECK PASS" or unknown or bench_errors:
        fail(verdicts[0])
    print(f"xcheck: PASS ({'plant ' + args.plant if args.plant else 'RTL'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
