#!/usr/bin/env python3
"""List the bump feed points on the M9 straps as signoff's power.sources, from a DEF."""
import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
BUMP_SIZE = 25.0
POINT_STEP = 6.25


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit("power_sources: the DEF has no SPECIALNETS section")
    straps = {"VDD": [], "VSS": []}
    for item in special.group(1).split(";"):
        name = item.split()[1] if item.strip().startswith("-") else None
        if name not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", item):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps[name].append((float(x0) / scale, float(width) / scale,
                                 min(float(y0), float(y1)) / scale, max(float(y0), float(y1)) / scale))
    for name, found in straps.items():
        if not found:
            sys.exit(f"power_sources: no M9 straps of {name}")
    return die, straps


def bumps(die):
    x0, y0, x1, y1 = die
    column = 0
    while x0 + BUMP_FIRST + column * BUMP_PITCH <= x1:
        row = 0
        while y0 + BUMP_FIRST + row * BUMP_PITCH <= y1:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            yield net, x0 + BUMP_FIRST + column * BUMP_PITCH, y0 + BUMP_FIRST + row * BUMP_PITCH
            row += 1
        column += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF with the power grid")
    parser.add_argument("--toml", help="write the fragment here instead of printing it")
    parser.add_argument("--vsrc", help="also write one PSM source file a net, NAME.VDD and NAME.VSS")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    die, straps = read_layout(args.layout)
    points = {"VDD": [], "VSS": []}
    half = BUMP_SIZE / 2
    count = {"VDD": 0, "VSS": 0}
    for net, x, y in bumps(die):
        count[net] += 1
        under = [strap for strap in straps[net] if abs(strap[0] - x) <= half - strap[1] / 2]
        if not under:
            sys.exit(f"power_sources: no {net} strap under the bump at ({x}, {y})")
        for strap_x, width, low, high in under:
            offset = -half
            while offset <= half:
                if low <= y + offset <= high:
                    points[net].append((strap_x, y + offset, width))
                offset += POINT_STEP

    lines = [f"# {count['VDD']} VDD and {count['VSS']} VSS bumps, {BUMP_PITCH:g} um pitch, "
             f"fed on M9 under a {BUMP_SIZE:g} um footprint", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y, _ in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    fragment = "\n".join(lines) + "\n"
    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(fragment)
    else:
        sys.stdout.write(fragment)
    if args.vsrc:
        for net in ("VDD", "VSS"):
            volts = args.volts if net == "VDD" else 0.0
            with open(f"{args.vsrc}.{net}", "w") as handle:
                for x, y, width in points[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n")


if __name__ == "__main__":
    main()
