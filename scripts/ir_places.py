#!/usr/bin/env python3
"""Worst static drop of each rail within the places that doc/ir compares.

Reads the voltage files of a sign-off IR check and the final DEF (for the
outlines of the link-memory copies) and prints one line a place and rail.
A missing file, column or place with no pin fails.
"""
import argparse
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import Unreadable, read_drops

# boxes in um: x0, y0, x1, y1 (doc/ir, "Static IR drop under the virus")
BOXES = {
    "west strip, enqueue register": (0.0, 130.0, 13.0, 175.0),
    "east strip, dequeue outputs": (138.0, 130.0, 155.0, 165.0),
    "top of the first pin channel": (28.0, 212.0, 48.0, 230.0),
}
# places given by a macro's outline
MACROS = {
    "link copy u_copy_deq": "u_link.u_copy_deq.u_ram",
    "link copy u_copy_evict": "u_link.u_copy_evict.u_ram",
}


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    boxes = {}
    for place, instance in MACROS.items():
        match = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{def_path} does not place {instance}")
        master, x, y, orient = match.groups()
        if master not in sizes:
            raise Unreadable(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes[place] = (x0, y0, x0 + width, y0 + height)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the macros' sizes")
    parser.add_argument("--rail", nargs="+", required=True, metavar="NET=VOLTS")
    parser.add_argument("--supply", type=float, required=True)
    args = parser.parse_args()
    try:
        boxes = dict(BOXES)
        boxes.update(macro_boxes(args.def_path, args.lef))
        for entry in args.rail:
            rail, _, volts = entry.partition("=")
            values = read_drops(Path(args.dir, f"{rail}.voltage.csv"), float(volts))
            x, y, drop = values[:, 0], values[:, 1], values[:, 2]
            print(f"ir_places: {rail}: whole rail {1e3 * drop.max():.2f} mV ({100 * drop.max() / args.supply:.2f}%)")
            for place, (x0, y0, x1, y1) in boxes.items():
                inside = (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
                if not inside.any():
                    raise Unreadable(f"no {rail} pin within {place}")
                worst = int(np.argmax(np.where(inside, drop, -1.0)))
                print(f"ir_places: {rail}: {place}: {1e3 * drop[worst]:.2f} mV at ({x[worst]:.1f}, {y[worst]:.1f}),"
                      f" {int(inside.sum())} pins")
    except (Unreadable, OSError, ValueError) as error:
        print(f"ir_places: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
