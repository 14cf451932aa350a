#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
MODEL_DIRS = [REPOSITORY / "tb" / "cells", REPOSITORY / "tb" / "models"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
PERIOD_PS = 5000
MARGIN = 100


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")


def read_netlist(path):
    modules = {}
    masters = {}
    contents = {}
    plain_flops = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                contents[current] = Counter()
                plain_flops[current] = []
                continue
            if current is None:
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                modules[current].append((direction, name, width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                empty = match.group(3).replace(" ", "").startswith(");")
                master = match.group(1)
                masters[master] = masters.get(master, True) and empty
                contents[current][master] += 1
                if re.match(r"(ASYNC_)?DFF", master):
                    plain_flops[current].append(match.group(2).lstrip("\\"))
    if not modules:
        raise CheckError(f"{path} contains no module")
    return modules, masters, contents, plain_flops


# LIBERTY MODELS
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def verilog_expression(text):
    text = text.strip().strip('"')
    pieces = []
    previous_operand = False
    for name, constant, symbol in TOKEN.findall(text):
        if name or constant:
            if previous_operand:
                raise CheckError(f"implicit AND in Liberty function '{text}'")
            pieces.append(name or f"1'b{constant}")
            previous_operand = True
        elif symbol in "!":
            pieces.append("~")
            previous_operand = False
        elif symbol in "*&":
            pieces.append(" & ")
            previous_operand = False
        elif symbol in "+|":
            pieces.append(" | ")
            previous_operand = False
        elif symbol == "^":
            pieces.append(" ^ ")
            previous_operand = False
        elif symbol == "(":
            pieces.append("(")
            previous_operand = False
        elif symbol == ")":
            pieces.append(")")
            previous_operand = True
        elif symbol.strip():
            raise CheckError(f"unsupported symbol '{symbol}' in Liberty function '{text}'")
    return "".join(pieces)


def liberty_files(platform, flavours):
    files = []
    for flavour in sorted(flavours):
        vt = FLAVOURS[flavour]
        for group in LIBERTY_GROUPS:
            name = f"asap7sc7p5t_{group}_{vt}_SS_nldm_{LIBERTY_DATES[group]}.lib"
            path = platform / "lib" / "NLDM" / name
            if not path.exists():
                path = path.with_name(name + ".gz")
            if path.exists():
                files.append(path)
    return files


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"name": name, "pins": [], "ff": None, "latch": None, "other": []} if name in wanted else None
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"].append({"name": name})
                        elif kind in ("ff", "latch"):
                            cell[kind] = {"states": [part.strip() for part in name.split(",")]}
                        elif kind in ("statetable", "bus", "bundle"):
                            cell["other"].append(kind)
                elif cell is not None and len(stack) == 3:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.groups()
                        if stack[2] == "pin":
                            cell["pins"][-1][key] = value
                        elif stack[2] in ("ff", "latch"):
                            cell[stack[2]][key] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise CheckError(f"unbalanced braces in {path}")
                    if len(stack) == 2 and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None
                    stack.pop()
    return cells


def cell_model(cell):
    name = cell["name"]
    if cell["other"]:
        raise CheckError(f"{name} has a {cell['other'][0]} group, which needs a written model")
    ports = []
    body = []
    for pin in cell["pins"]:
        direction = pin.get("direction")
        if direction == "input":
            ports.append(f"input {pin['name']}")
        elif direction == "output":
            ports.append(f"output {pin['name']}")
            if "function" not in pin:
                raise CheckError(f"output {pin['name']} of {name} has no function")
            body.append(f"  assign {pin['name']} = {verilog_expression(pin['function'])};")
        elif direction != "internal":
            raise CheckError(f"pin {pin['name']} of {name} has direction {direction}")

    state = []
    if cell["ff"]:
        flop = cell["ff"]
        true_state, false_state = flop["states"]
        clock = verilog_expression(flop["clocked_on"])
        next_state = verilog_expression(flop["next_state"])
        state.append(f"  reg {true_state};")
        state.append(f"  wire {false_state} = ~{true_state};")
        state.append(f"  wire clock_event = {clock};")
        events = ["posedge clock_event"]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop:
                state.append(f"  wire {key}_event = {verilog_expression(flop[key])};")
                events.append(f"posedge {key}_event")
                branches.append((f"{key}_event", value))
        if "clear" in flop and "preset" in flop and flop.get("clear_preset_var1", "L").strip('"') != "L":
            raise CheckError(f"{name} gives clear and preset together a state other than L")
        state.append(f"  always @({' or '.join(events)})")
        for index, (condition, value) in enumerate(branches):
            keyword = "if" if index == 0 else "else if"
            state.append(f"    {keyword} ({condition}) {true_state} <= {value};")
        state.append(f"    {'else ' if branches else ''}{true_state} <= {next_state};")
    if cell["latch"]:
        latch = cell["latch"]
        true_state, false_state = latch["states"]
        if "clear" in latch or "preset" in latch:
            raise CheckError(f"{name} is a latch with clear or preset")
        state.append(f"  reg {true_state};")
        state.append(f"  wire {false_state} = ~{true_state};")
        state.append(f"  always @*")
        state.append(f"    if ({verilog_expression(latch['enable'])}) {true_state} = {verilog_expression(latch['data_in'])};")

    lines = [f"module {name} ({', '.join(ports)});"] + state + body + ["endmodule", ""]
    return "\n".join(lines)


def write_models(masters, defined, path, platform):
    written = {}
    for directory in MODEL_DIRS:
        for source in sorted(directory.glob("*.sv")):
            written[source.stem] = source
    needed = sorted(master for master in masters if master not in defined and master not in written)
    flavours = set()
    for master in needed:
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if match:
            flavours.add(match.group(1))
    cells = read_liberty_cells(liberty_files(platform, flavours), set(needed))

    models = []
    missing = []
    stubs = []
    for master in needed:
        if master in cells:
            models.append(cell_model(cells[master]))
        elif masters[master]:
            stubs.append(master)
            models.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    path.write_text("`timescale 1ps/1ps\n" + "\n".join(models))
    files = [str(written[master]) for master in sorted(masters) if master in written and master not in defined]
    log(f"{len(needed) - len(stubs)} cell models from Liberty, {len(stubs)} empty physical cells "
        f"({', '.join(stubs) or 'none'}), written models: {', '.join(Path(f).name for f in files) or 'none'}")
    return files


# CHAINS
def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[2] == "in":
                current = int(words[1])
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"flops": 0, "latches": 0, "closed": False}
            elif current is None or chains[current]["closed"]:
                raise CheckError(f"{path}:{number}: line outside a chain: {line.strip()}")
            elif words[0] == "flop" and len(words) == 2:
                chains[current]["flops"] += 1
            elif words[0] == "latch" and len(words) == 2:
                chains[current]["latches"] += 1
            elif words[0] == "out" and len(words) == 2:
                if words[1] != f"scan_out[{current}]":
                    raise CheckError(f"{path}:{number}: chain {current} ends at {words[1]}")
                chains[current]["closed"] = True
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    for index, chain in chains.items():
        if not chain["closed"] or chain["flops"] == 0:
            raise CheckError(f"{path}: chain {index} is incomplete")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def chain_cells(chains):
    return (sum(chain["flops"] for chain in chains.values()), sum(chain["latches"] for chain in chains.values()))


# TESTBENCH
def write_testbench(path, top, ports, cycles, chain_count):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif direction == "input":
            value = "'1" if name.endswith("_n") or name in ("test_mode", "scan_en") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            raise CheckError(f"port {name} of {top} is {direction}")
        connections.append(f".{name}({name})")
    lines += [
        f"  logic [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer trace;",
        "  integer cycle;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    trace = $fopen("trace.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_PS * 2 // 5};",
        '      $fdisplay(trace, "%b", scan_out);',
        f"      #{PERIOD_PS // 10} clk_core = 1'b1;",
        f"      #{PERIOD_PS // 2} clk_core = 1'b0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


# SIMULATION
def run(command, directory, timeout, log_path):
    start = time.monotonic()
    with open(log_path, "w") as output:
        # The tools start their own children (make, the compiler), so a
        # timeout stops the whole process group.
        process = subprocess.Popen(command, cwd=directory, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
    seconds = time.monotonic() - start
    if returncode != 0:
        raise CheckError(f"{command[0]} exited with {returncode} (log {log_path})")
    return seconds


def simulate(build, sources, simulator, timeout, threads, blocks):
    sources = [str(Path(source).resolve()) for source in sources]
    (build / "trace.txt").unlink(missing_ok=True)
    if simulator == "icarus":
        compile_seconds = run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                              build, timeout, build / "compile.log")
        run_seconds = run(["vvp", "-n", "scan_shift.vvp"], build, timeout, build / "simulate.log")
        traces = [read_trace(build / "trace.txt")]
    else:
        shutil.rmtree(build / "obj", ignore_errors=True)

        # Each hardened block is converted once, as a hierarchical block.
        # Flattened, the four partition copies took 8 minutes to build rather
        # than 2. Verilator's own parallel build converted the block twice at
        # once, so the C++ is built by a separate make.
        options = []
        if blocks:
            config = build / "blocks.vlt"
            config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
            sources = [str(config)] + sources
            options = ["--hierarchical"]
        command = ["verilator", "--main", "--exe", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ps/1ps",
                   "-CFLAGS", "-O0", "--Mdir", "obj", "-o", "scan_shift"]
        compile_seconds = run(command + options + sources, build, timeout, build / "compile.log")
        compile_seconds += run(["make", f"-j{threads}", "-C", "obj", "-f", "Vscan_shift_tb.mk"],
                               build, timeout, build / "build.log")

        # Verilator has no X. Two runs from different random initial states
        # stand in for it: a bit on which they differ is counted as X.
        run_seconds = 0
        traces = []
        for seed in (7, 11):
            run_seconds += run(["obj/scan_shift", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                               build, timeout, build / f"simulate_{seed}.log")
            (build / "trace.txt").rename(build / f"trace_{seed}.txt")
            traces.append(read_trace(build / f"trace_{seed}.txt"))
    return compile_seconds, run_seconds, traces


def read_trace(path):
    return path.read_text().split() if path.exists() else []


# ANALYSIS
def measure(driven, observed):
    cycles = len(driven)
    inverted = driven.translate(bytes.maketrans(b"01", b"10"))
    for delay in range(cycles - MARGIN + 1):
        window = observed[delay:]
        if window == driven[:cycles - delay]:
            return delay, False
        if window == inverted[:cycles - delay]:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, help="chains.txt of the top module")
    parser.add_argument("--part-chains", help="chains.txt of the partition, whose copy k takes chains 2k and 2k+1")
    parser.add_argument("--part", default="sde_part")
    parser.add_argument("--part-copies", type=int, default=4)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    for path in args.netlist + [args.chains] + ([args.part_chains] if args.part_chains else []):
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # Netlists
    netlists = []
    for index, path in enumerate(args.netlist):
        if path.endswith(".odb"):
            netlist = build / f"netlist_{index}.v"
            script = build / "write_netlist.tcl"
            script.write_text(f"read_db {Path(path).resolve()}\nwrite_verilog {netlist}\n")
            run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build, args.timeout,
                build / f"netlist_{index}.log")
            path = str(netlist)
        netlists.append(path)
    modules = {}
    masters = {}
    contents = {}
    plain_flops = {}
    for path in netlists:
        found, used, counts, plain = read_netlist(path)
        for name in found:
            if name in modules:
                raise CheckError(f"module {name} defined twice")
        modules.update(found)
        contents.update(counts)
        plain_flops.update(plain)
        for master, empty in used.items():
            masters[master] = masters.get(master, True) and empty
    if args.top not in modules:
        raise CheckError(f"module {args.top} is in none of {', '.join(netlists)}")
    log(f"{', '.join(netlists)}: {len(modules)} modules, {len(masters)} masters")

    # Expected chains
    # A scan flop left off every chain would still shift a clean pattern.
    top_chains = read_chains(args.chains)
    listed = {args.top: chain_cells(top_chains)}
    expected = {index: dict(chain, source=f"{args.top} chain {index}") for index, chain in top_chains.items()}
    if args.part_chains:
        part = read_chains(args.part_chains)
        if args.part not in modules:
            raise CheckError(f"{args.part} is in none of {', '.join(netlists)}")
        if contents[args.top][args.part] != args.part_copies:
            raise CheckError(f"{args.top} has {contents[args.top][args.part]} copies of {args.part}")
        listed[args.part] = chain_cells(part)
        for copy in range(args.part_copies):
            for index, chain in part.items():
                top_index = copy * len(part) + index
                if top_index in expected:
                    raise CheckError(f"chain {top_index} is both a top chain and u_part{copy} chain {index}")
                expected[top_index] = dict(chain, source=f"u_part{copy} chain {index}")
    for module, (flops, latches) in listed.items():
        found_flops = sum(number for master, number in contents[module].items() if master.startswith("SDF"))
        found_latches = sum(number for master, number in contents[module].items() if master.startswith("DLL"))
        log(f"{module}: {found_flops} scan flops and {found_latches} latches in the netlist, "
            f"{flops} and {latches} on the chains, {len(plain_flops[module])} flops without scan")
        if (found_flops, found_latches) != (flops, latches):
            raise CheckError(f"{module} differs from its chain list")
    with open(build / "plain_flops.txt", "w") as listing:
        for module in listed:
            listing.writelines(f"{module} {name}\n" for name in sorted(plain_flops[module]))
    ports = modules[args.top]
    widths = {name: width for _, name, width in ports}
    chain_count = widths.get("scan_in", 0)
    if widths.get("scan_out") != chain_count or sorted(expected) != list(range(chain_count)):
        raise CheckError(f"{args.top} has scan_in[{chain_count - 1}:0], chains listed: {sorted(expected)}")

    # Pattern
    longest = max(chain["flops"] for chain in expected.values())
    cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)
    driven = [bytes(generator.choice(b"01") for _ in range(cycles)) for _ in range(chain_count)]
    with open(build / "pattern.txt", "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(chr(driven[bit][cycle]) for bit in reversed(range(chain_count))) + "\n")

    # Simulation
    sources = write_models(masters, set(modules), build / "cells.v", platform)
    write_testbench(build / "scan_shift_tb.sv", args.top, ports, cycles, chain_count)
    sources += [build / "cells.v"] + netlists + [build / "scan_shift_tb.sv"]
    log(f"{args.simulator}: {chain_count} chains, {cycles} shift cycles at {PERIOD_PS} ps")
    compile_seconds, run_seconds, traces = simulate(build, sources, args.simulator, args.timeout, args.threads,
                                             sorted(name for name in modules if name != args.top))
    log(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")

    # Comparison
    for trace in traces:
        if len(trace) != cycles or any(len(line) != chain_count for line in trace):
            raise CheckError(f"trace has {len(trace)} of {cycles} cycles")
    trace = ["".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*lines)) for lines in zip(*traces)]
    failures = 0
    rows = []
    source_width = max(len(chain["source"]) for chain in expected.values())
    for index in range(chain_count):
        observed = "".join(line[chain_count - 1 - index] for line in trace).lower().encode()
        chain = expected[index]
        flops = chain["flops"]
        inverted_expected = flops % 2 == 1
        unknown = sum(observed[flops:].count(symbol) for symbol in b"xz")
        delay, inverted = measure(driven[index], observed)
        status = "PASS"
        if delay is not None and (delay != flops or inverted != inverted_expected):
            status = "FAIL mismatch"
        elif delay is None and unknown:
            status = f"FAIL {unknown} X/Z cycles after the flush"
        elif delay is None:
            status = "FAIL no shifted copy of scan_in found"
        if status != "PASS":
            failures += 1
        measured = "-" if delay is None else str(delay)
        polarity = "-" if delay is None else ("inverted" if inverted else "true")
        rows.append(f"{index:>5}  {chain['source']:<{source_width}} {flops:>6} {chain['latches']:>7} {measured:>8}  "
                    f"{'inverted' if inverted_expected else 'true':<8} {polarity:<8} {status}")
    header = f"{'chain':>5}  {'listed in':<{source_width}} {'flops':>6} {'latches':>7} {'measured':>8}  {'expected':<8} {'seen':<8} result"
    report = "\n".join([header] + rows) + "\n"
    (build / "report.txt").write_text(report)
    print(report, end="")
    if failures:
        log(f"FAIL, {failures} of {chain_count} chains")
        return 1
    log(f"PASS, {chain_count} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        log(f"FAIL, {error}")
        sys.exit(1)
