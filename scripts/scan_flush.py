#!/usr/bin/env python3
"""Prepare a scan flush or capture run of a stitched netlist: cell models, file list and chain plusargs."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 32
FLAVOURS = ("R", "L", "SL")
HEADER = re.compile(r"^chain (\d+) (clk|pclk) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] inverted ([01])$")
MEMBER = re.compile(r"^  \S+$")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PIN = re.compile(r"\.(QN?)\(")
# the read register of each memory model, which the capture bench presets with the words
READ_REGISTER = {"fakeram_256x128": "rd_out", "fakeram_256x64": "rd_out", "fakeregfile_128x64": "rdata_out"}
MACRO = re.compile(r"^fake(ram|regfile)_(\d+)x(\d+)$")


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
            current = {"clock": clock, "length": int(length), "inverted": int(inverted), "members": 0, "names": []}
            chains[index] = current
        elif MEMBER.match(line) and current is not None:
            current["members"] += 1
            current["names"].append(line.strip())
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


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return "\\" + plain(name) + " "


def write_capture(chains, netlist, held, work):
    # Chain members, off-chain flops and memories of the netlist, for the capture bench.
    members = {}
    lines = []
    for index, chain in sorted(chains.items()):
        if chain["members"] != chain["length"]:
            fail(f"chain {index} states {chain['length']} flops and names {chain['members']}")
        for position, name in enumerate(chain["names"]):
            members[plain(name)] = index
            lines.append(f"{index} {position} {name}\n")
    Path(work, "flops.txt").write_text("".join(lines))

    found = set()
    unknown = []
    kept = []
    memories = []
    spares = 0
    for master, name, pins in INSTANCE.findall(Path(netlist).read_text()):
        if STATE_CELL.match(master):
            found.add(plain(name))
            if plain(name) in members:
                continue
            # spare flops have every input tied and drive nothing
            if plain(name).startswith("spare_"):
                spares += 1
                continue
            output = OUTPUT_PIN.search(pins)
            if not output:
                fail(f"{netlist}: flop {plain(name)} has no output pin")
            if any(plain(name).startswith(prefix) for prefix in held):
                kept.append(plain(name))
            else:
                unknown.append((plain(name), output.group(1)))
        elif MACRO.match(master):
            if master not in READ_REGISTER:
                fail(f"{netlist}: no read register known for memory {master}")
            memories.append((plain(name), master))
    missing = sorted(set(members) - found)
    if missing:
        fail(f"{netlist}: {len(missing)} chain flops not in the netlist, first {missing[0]}")
    if not memories:
        fail(f"{netlist}: no memories found")

    # The bench holds each of these at X from the end of a load through the capture
    # edges, because the test cannot set a flop that is on no chain.
    path = "fqs_capture_tb.dut."
    hold = [f"    force {path}{escaped(name)}.{pin} = 1'bx;\n" for name, pin in unknown]
    free = [f"    release {path}{escaped(name)}.{pin};\n" for name, pin in unknown]
    preset = []
    for name, master in memories:
        words = int(MACRO.match(master).group(2))
        register = f"{path}{escaped(name)}.{READ_REGISTER[master]}"
        preset.append(f"    for (int word = 0; word < {words}; word++) {path}{escaped(name)}.mem[word] = '0;\n")
        preset.append(f"    force {register} = '0;\n    release {register};\n")
    listing = [f"    $display(\"OFF CHAIN held unknown: %s\", \"{name}\");\n" for name, _ in unknown]
    text = ["module fqs_capture_off_chain;\n\n",
            f"  localparam int UNKNOWN = {len(unknown)};\n",
            f"  localparam int KEPT = {len(kept)};\n",
            f"  localparam int MEMORIES = {len(memories)};\n\n",
            "  task automatic hold();\n", *hold, "  endtask\n\n",
            "  task automatic free();\n", *free, "  endtask\n\n",
            "  task automatic preset();\n", *preset, "  endtask\n\n",
            "  task automatic list();\n", *listing, "  endtask\n\n",
            "endmodule\n"]
    target = Path(work, "off_chain.sv")
    target.write_text("".join(text))
    print(f"scan_flush: {len(unknown)} off-chain flops held unknown in capture, {len(kept)} kept "
          f"({', '.join(held) or 'no prefix'}), {spares} spare flops left out, {len(memories)} memories")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's verilog cell models")
    parser.add_argument("--work", required=True, help="folder for the generated files")
    parser.add_argument("--sources", nargs="+", required=True, help="macro models and the bench")
    parser.add_argument("--capture", action="store_true", help="also write the flop list and off-chain module")
    parser.add_argument("--held", nargs="*", default=[], help="name prefixes of off-chain flops known in capture")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the bench")
    args = parser.parse_args()

    for path in [args.chains, args.netlist, *args.sources]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    models = write_models(args.cells, work)

    files = [*models, Path(args.netlist), *map(Path, args.sources)]
    if args.capture:
        files.append(write_capture(chains, args.netlist, args.held, work))
    Path(work, "files.f").write_text("".join(f"{path}\n" for path in files))

    plusargs = []
    if args.capture:
        plusargs.append(f"+flops={Path(work, 'flops.txt')}")
    plusargs.extend(args.plusarg)
    for index, chain in sorted(chains.items()):
        plusargs.append(f"+chain{index}_length={chain['length']}")
        plusargs.append(f"+chain{index}_inverted={chain['inverted']}")
        plusargs.append(f"+chain{index}_pclk={int(chain['clock'] == 'pclk')}")
    Path(work, "plusargs.f").write_text("".join(f"{line}\n" for line in plusargs))

    longest = max(chain["length"] for chain in chains.values())
    print(f"scan_flush: {len(chains)} chains from {args.chains}, longest {longest} flops")


if __name__ == "__main__":
    main()
