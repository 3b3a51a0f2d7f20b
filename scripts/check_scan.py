#!/usr/bin/env python3
"""Hold the flow's scan chain list, and the chains traced in a layout, to the chain limits."""
import argparse
import re
import sys

from check_floorplan import MAX_CHAIN_LENGTH, MAX_CHAINS, check_chains, read_def

HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] inverted ([01])$")


def read_chain_list(path, faults):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                index, _, length, scan_in, scan_out, _ = header.groups()
                if index in chains or scan_in != index or scan_out != index:
                    faults.append(f"{path}:{number}: chain {index} is listed twice or names another chain's ports")
                current = chains[index] = {"length": int(length), "members": 0}
            elif line.startswith("  ") and len(line.split()) == 1 and current is not None:
                current["members"] += 1
            else:
                faults.append(f"{path}:{number}: line not understood: {line[:80]!r}")
    for index, chain in chains.items():
        if chain["members"] != chain["length"]:
            faults.append(f"chain {index} states {chain['length']} flops and names {chain['members']}")
    return {int(index): chain["length"] for index, chain in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--def", dest="layout", help="layout whose chains are traced and compared with the list")
    args = parser.parse_args()

    faults = []
    try:
        lengths = read_chain_list(args.chains, faults)
    except OSError as error:
        print(f"check_scan: FAIL, {error}")
        sys.exit(1)
    if not lengths:
        faults.append(f"{args.chains} lists no chain")
    if len(lengths) > MAX_CHAINS:
        faults.append(f"{len(lengths)} chains, over {MAX_CHAINS}")
    for index, length in sorted(lengths.items()):
        if length > MAX_CHAIN_LENGTH:
            faults.append(f"chain {index} holds {length} flops, over {MAX_CHAIN_LENGTH}")

    if args.layout:
        try:
            layout = read_def(args.layout)
        except (OSError, AttributeError) as error:
            print(f"check_scan: FAIL, {args.layout} not read: {error}")
            sys.exit(1)
        figures = {}
        traced_faults = []
        check_chains(layout["components"], layout["nets"], traced_faults, figures)
        faults.extend(f"{args.layout}: {fault}" for fault in traced_faults)
        print(f"check_scan: traced in {args.layout}: {figures.get('chains', 'none')}")

    for fault in faults:
        print(f"fault: {fault}")
    longest = max(lengths.values(), default=0)
    verdict = "FAIL" if faults else "PASS"
    print(f"check_scan: {verdict}, {len(lengths)} chains (limit {MAX_CHAINS}), longest {longest} flops "
          f"(limit {MAX_CHAIN_LENGTH}), {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
