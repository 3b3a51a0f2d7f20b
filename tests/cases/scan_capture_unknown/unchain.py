#!/usr/bin/env python3
"""Take one flop out of its scan chain in a copy of a stitched netlist and chain list."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) (clk|pclk) (\d+) (scan_in\[\d+\] scan_out\[\d+\]) inverted ([01])$")


def fail(message):
    print(f"unchain: {message}", file=sys.stderr)
    sys.exit(1)


def instance(text, name):
    # the netlist writes every flop as an escaped name followed by its pins, one a line
    pattern = re.compile(r"^ \w+ \\" + re.escape(name) + r" +\((.*?)\);", re.S | re.M)
    found = pattern.search(text)
    if not found:
        fail(f"no instance {name}")
    return found


def pin_net(block, pin):
    net = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not net:
        fail(f"no pin {pin} in {block!r}")
    return net.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flop", required=True, help="flop name as the chain list gives it")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    args = parser.parse_args()

    lines = Path(args.chains).read_text().splitlines()
    if f"  {args.flop}" not in lines:
        fail(f"{args.flop} is on no chain")
    at = lines.index(f"  {args.flop}")
    header_at = max(i for i in range(at) if lines[i].startswith("chain "))
    header = HEADER.match(lines[header_at])
    if not header:
        fail(f"line not understood: {lines[header_at]!r}")
    if at + 1 >= len(lines) or lines[at + 1].startswith("chain "):
        fail(f"{args.flop} ends its chain")
    index, clock, length, ports, _ = header.groups()
    length = int(length) - 1
    lines[header_at] = f"chain {index} {clock} {length} {ports} inverted {length % 2}"
    following = lines[at + 1].strip().replace("\\", "")
    del lines[at]

    text = Path(args.netlist).read_text()
    flop = instance(text, args.flop.replace("\\", ""))
    scan_in = pin_net(flop.group(1), "SI")
    output = pin_net(flop.group(1), "QN")
    after = instance(text, following)
    if pin_net(after.group(1), "SI") != output:
        fail(f"{following} does not follow {args.flop}")

    # the next flop takes the scan input over, and the freed input is tied low
    start, end = after.span(1)
    text = text[:start] + after.group(1).replace(f".SI({output})", f".SI({scan_in})") + text[end:]
    flop = instance(text, args.flop.replace("\\", ""))
    start, end = flop.span(1)
    text = text[:start] + flop.group(1).replace(f".SI({scan_in})", ".SI(1'b0)") + text[end:]

    Path(args.out_netlist).write_text(text)
    Path(args.out_chains).write_text("\n".join(lines) + "\n")
    print(f"unchain: {args.flop} taken out of chain {index}, now {length} flops, {following} follows its old input")


if __name__ == "__main__":
    main()
