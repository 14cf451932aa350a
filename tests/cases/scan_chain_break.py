#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SWAP_CHAIN = 0
SWAP_POSITIONS = (100, 200)
CUT_CHAIN = 1
CUT_POSITION = 300


def chain_flops(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif words and words[0] == "flop":
            chains[current].append(words[1])
    return chains


def si_span(text, name):
    escaped = re.escape(name.replace("\\", ""))
    start = re.search(rf"^\s*\S+\s+(\\{escaped}\s|{escaped}\s*\()", text, re.MULTILINE)
    if start is None:
        sys.exit(f"scan_chain_break: flop {name} not found")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, start.end(), end)
    if pin is None:
        sys.exit(f"scan_chain_break: flop {name} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="good netlist (.v or .odb)")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if netlist.suffix == ".odb":
        script = output.with_suffix(".tcl")
        script.write_text(f"read_db {netlist.resolve()}\nwrite_verilog {output.with_suffix('.good.v').resolve()}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL)
        netlist = output.with_suffix(".good.v")
    text = netlist.read_text()
    chains = chain_flops(args.chains)

    # Two SI pins swapped, which shortens the chain and leaves a closed ring
    first, second = (chains[SWAP_CHAIN][position] for position in SWAP_POSITIONS)
    first_span = si_span(text, first)
    second_span = si_span(text, second)
    first_net = text[slice(*first_span)]
    second_net = text[slice(*second_span)]
    spans = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
    for (begin, end), net in spans:
        text = text[:begin] + net + text[end:]

    # One SI pin left open
    cut = chains[CUT_CHAIN][CUT_POSITION]
    begin, end = si_span(text, cut)
    text = text[:begin] + text[end:]

    output.write_text(text)
    print(f"scan_chain_break: chain {SWAP_CHAIN} SI of {first} and {second} swapped, "
          f"chain {CUT_CHAIN} SI of {cut} left open")


if __name__ == "__main__":
    main()
