#!/usr/bin/env python3
"""Prepare a scan flush of a stitched netlist: cell models, file list and chain plusargs."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 32
FLAVOURS = ("R", "L", "SL")
HEADER = re.compile(r"^chain (\d+) (clk|pclk) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] inverted ([01])$")
MEMBER = re.compile(r"^  \S+$")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)


def fail(message):
    print(f"scan_flush: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            index, clock, length, scan_in, scan_out, inverted = header.groups()
            index = int(index)
            if int(scan_in) != index or int(scan_out) != index:
                fail(f"{path}:{number}: chain {index} names the ports of another chain")
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            current = {"clock": clock, "length": int(length), "inverted": int(inverted), "members": 0}
            chains[index] = current
        elif MEMBER.match(line) and current is not None:
            current["members"] += 1
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        fail(f"{path}: no entry for chains {missing}")
    if len(chains) != CHAINS:
        fail(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for index, chain in sorted(chains.items()):
        if chain["length"] < 1:
            fail(f"{path}: chain {index} is empty")
        if chain["members"] != chain["length"]:
            # the stated length is what the flush checks, so a count that differs is only reported
            print(f"scan_flush: chain {index} states {chain['length']} flops and names {chain['members']}")
    return chains


def write_models(cells, work):
    # The kit ships models of the regular-threshold cells only. The other
    # flavours share their function, so they are renamed copies, and the
    # primitives that several files repeat are kept once.
    sources = sorted(Path(cells).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {cells}")
    primitives = {}
    bodies = []
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(PRIMITIVE.sub("", text))
    empty = Path(cells, "empty.v")
    if not empty.exists():
        fail(f"no {empty}")
    bodies.append(empty.read_text())

    files = []
    primitive_file = Path(work, "cells_primitives.v")
    primitive_file.write_text("\n".join(primitives.values()) + "\n")
    files.append(primitive_file)
    for flavour in FLAVOURS:
        text = "\n".join(bodies)
        if flavour != "R":
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
        target = Path(work, f"cells_{flavour}.v")
        target.write_text(text)
        files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's verilog cell models")
    parser.add_argument("--work", required=True, help="folder for the generated files")
    parser.add_argument("--sources", nargs="+", required=True, help="macro models and the bench")
    args = parser.parse_args()

    for path in [args.chains, args.netlist, *args.sources]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    models = write_models(args.cells, work)

    files = [*models, Path(args.netlist), *map(Path, args.sources)]
    Path(work, "files.f").write_text("".join(f"{path}\n" for path in files))

    plusargs = []
    for index, chain in sorted(chains.items()):
        plusargs.append(f"+chain{index}_length={chain['length']}")
        plusargs.append(f"+chain{index}_inverted={chain['inverted']}")
        plusargs.append(f"+chain{index}_pclk={int(chain['clock'] == 'pclk')}")
    Path(work, "plusargs.f").write_text("".join(f"{line}\n" for line in plusargs))

    longest = max(chain["length"] for chain in chains.values())
    print(f"scan_flush: {len(chains)} chains from {args.chains}, longest {longest} flops")


if __name__ == "__main__":
    main()
