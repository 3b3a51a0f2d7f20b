#!/usr/bin/env python3
"""Hold the share of SLVT cells in a placed DEF to its limit."""
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# welltaps, and fill and decap (both CORE SPACER in the kit), are left out
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")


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


def read_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = Counter()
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
    for number, item in enumerate("".join(text).split(";"), 1):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component {number} not understood: {item.strip()[:80]!r}")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        masters = read_masters(args.layout)
        unknown = sorted(set(masters) - set(classes))
        if unknown:
            raise Unreadable(f"masters in no LEF: {', '.join(unknown[:5])}")
        flavours = Counter()
        for master, count in masters.items():
            kind = classes[master]
            if kind.startswith("BLOCK") or kind in LEFT_OUT:
                continue
            found = FLAVOUR.search(master)
            if not found:
                raise Unreadable(f"{master} ({kind}) has no threshold in its name")
            flavours[found.group(1)] += count
        cells = sum(flavours.values())
        if not cells:
            raise Unreadable(f"{args.layout} holds no standard cell")
    except (Unreadable, OSError) as error:
        print(f"check_slvt: FAIL, {error}")
        sys.exit(1)

    left_out = sum(count for master, count in masters.items() if classes[master] in LEFT_OUT)
    share = 100.0 * flavours["SL"] / cells
    print(f"check_slvt: {cells} standard cells ({flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT), "
          f"{left_out} taps, fill and decap cells left out")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"check_slvt: {verdict}, SLVT share {share:.1f}% (limit {args.max_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
