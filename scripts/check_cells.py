#!/usr/bin/env python3
"""Count the cells of a placed DEF by kind, and hold the hold cells and the function's cells to their limits."""
import argparse
import gzip
import re
import sys
from collections import Counter

KINDS = ("function", "port delay", "hold", "spare", "tap", "fill", "macro")


class Unreadable(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:2] == ["END", name]:
                    name = None
    return classes


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    declared = None
    text = []
    with opener(path, "rt") as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    components = []
    for number, item in enumerate("".join(text).split(";"), 1):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component {number} not understood: {item.strip()[:80]!r}")
        components.append((words[1], words[2]))
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    return components


# Hold repair names its cells hold<N>. The port buffers that are delay cells
# keep the name that port buffering gave them.
def kind_of(name, master, classes):
    cell_class = classes.get(master)
    if cell_class is None:
        raise Unreadable(f"master {master} of {name} is in no LEF")
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class == "CORE WELLTAP":
        return "tap"
    if cell_class == "CORE SPACER":
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if re.fullmatch(r"hold\d+", name):
        return "hold"
    if re.match(r"HB\dxp67_", master):
        return "port delay"
    return "function"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-hold", type=int, required=True, help="most cells of hold repair")
    parser.add_argument("--max-cells", type=int, required=True,
                        help="most standard cells other than spare cells, taps and fill")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        counts = Counter(kind_of(name, master, classes) for name, master in read_components(args.def_file))
    except (OSError, Unreadable) as error:
        print(f"check_cells: FAIL, {error}")
        return 1

    cells = counts["function"] + counts["port delay"] + counts["hold"]
    print("check_cells: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))
    print(f"check_cells: {cells} standard cells other than spare cells, taps and fill (limit {args.max_cells}), "
          f"{counts['hold']} of hold repair (limit {args.max_hold})")
    faults = []
    if counts["hold"] > args.max_hold:
        faults.append(f"{counts['hold']} hold cells over {args.max_hold}")
    if cells > args.max_cells:
        faults.append(f"{cells} standard cells over {args.max_cells}")
    if not counts["spare"]:
        faults.append("no spare cells")
    if faults:
        print("check_cells: FAIL, " + "; ".join(faults))
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
