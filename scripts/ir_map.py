#!/usr/bin/env python3
"""Draw one map of the static drop of each rail from the voltage files of the IR check."""
import argparse
import csv
import math
import sys
from pathlib import Path

import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
LEVELS = 24
# viridis, sampled at five points
ANCHORS = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
COLOURS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]])


class Unreadable(Exception):
    pass


def read_drops(path, nominal):
    if not path.is_file():
        raise Unreadable(f"no voltage file {path}")
    if path.stat().st_size == 0:
        raise Unreadable(f"{path} is empty")
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - nominal)))
            except (TypeError, ValueError):
                raise Unreadable(f"{path}:{reader.line_num}: line not understood") from None
    if not points:
        raise Unreadable(f"{path} holds no voltage")
    values = np.array(points)
    if not np.all(np.isfinite(values)):
        raise Unreadable(f"{path} holds a voltage that is not a number")
    return values


def bin_worst(values, bin_um):
    x, y, drop = values[:, 0], values[:, 1], values[:, 2]
    x0, y0 = math.floor(x.min()), math.floor(y.min())
    columns = int((x.max() - x0) // bin_um) + 1
    rows = int((y.max() - y0) // bin_um) + 1
    worst_bin = np.full((columns, rows), -1.0)
    np.maximum.at(worst_bin, (((x - x0) // bin_um).astype(int), ((y - y0) // bin_um).astype(int)), drop)
    return x0, y0, worst_bin


def peaks(values, bin_um, count, reach_um=10.0):
    """Highest local maxima of the binned map, each with the median of the ring around it."""
    x0, y0, worst_bin = bin_worst(values, bin_um)
    inner = max(1, int(round(reach_um / 2 / bin_um)))
    outer = 2 * inner
    columns, rows = worst_bin.shape
    found = []
    for column, row in zip(*np.nonzero(worst_bin >= 0)):
        value = worst_bin[column, row]
        window = worst_bin[max(0, column - inner):column + inner + 1, max(0, row - inner):row + inner + 1]
        if value < window.max():
            continue
        ring = worst_bin[max(0, column - outer):column + outer + 1, max(0, row - outer):row + outer + 1].copy()
        mask = np.ones_like(ring, dtype=bool)
        cx, cy = column - max(0, column - outer), row - max(0, row - outer)
        mask[max(0, cx - inner):cx + inner + 1, max(0, cy - inner):cy + inner + 1] = False
        around = ring[mask & (ring >= 0)]
        surround = float(np.median(around)) if around.size else float("nan")
        found.append((value, x0 + (column + 0.5) * bin_um, y0 + (row + 0.5) * bin_um, surround))
    found.sort(reverse=True)
    chosen = []
    for peak in found:
        if all(abs(peak[1] - other[1]) > 2 * reach_um or abs(peak[2] - other[2]) > 2 * reach_um for other in chosen):
            chosen.append(peak)
        if len(chosen) == count:
            break
    return chosen


def colour(fraction):
    return tuple(int(round(np.interp(fraction, ANCHORS, COLOURS[:, channel]))) for channel in range(3))


def draw(values, rail, title, legend, out, bin_um, width_px, scale=None):
    import klayout.db as db
    import klayout.lay as lay

    x, y, drop = values[:, 0], values[:, 1], values[:, 2]
    x0, y0, worst_bin = bin_worst(values, bin_um)
    columns, rows = worst_bin.shape
    low, high = scale if scale else (drop.min(), drop.max())
    span = high - low if high > low else 1.0

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"ir_{rail}")
    level_layers = [layout.layer(1, level) for level in range(LEVELS)]
    text_layer = layout.layer(2, 0)
    mark_layer = layout.layer(3, 0)

    # map, one box a bin
    for column, row in zip(*np.nonzero(worst_bin >= 0)):
        level = min(LEVELS - 1, max(0, int((worst_bin[column, row] - low) / span * LEVELS)))
        left, bottom = x0 + column * bin_um, y0 + row * bin_um
        top.shapes(level_layers[level]).insert(db.DBox(left, bottom, left + bin_um, bottom + bin_um))

    map_width = columns * bin_um
    map_height = rows * bin_um
    text_size = map_height / 28

    # colour bar
    bar_left = x0 + map_width + 2 * text_size
    for level in range(LEVELS):
        step = map_height / LEVELS
        top.shapes(level_layers[level]).insert(
            db.DBox(bar_left, y0 + level * step, bar_left + text_size, y0 + (level + 1) * step))
    for value, at in ((low, y0), (high, y0 + map_height - text_size)):
        label = db.DText(f"{1e3 * value:.2f} mV", db.DTrans(db.DVector(bar_left + 1.5 * text_size, at)))
        label.size = 0.8 * text_size
        top.shapes(text_layer).insert(label)

    # worst point
    worst = int(np.argmax(drop))
    wx, wy = x[worst], y[worst]
    arm, gap = 4 * bin_um, bin_um
    for box in (db.DBox(wx - arm, wy - gap / 4, wx - gap, wy + gap / 4), db.DBox(wx + gap, wy - gap / 4, wx + arm, wy + gap / 4),
                db.DBox(wx - gap / 4, wy - arm, wx + gap / 4, wy - gap), db.DBox(wx - gap / 4, wy + gap, wx + gap / 4, wy + arm)):
        top.shapes(mark_layer).insert(box)

    for line, text in enumerate((title, legend)):
        heading = db.DText(text, db.DTrans(db.DVector(x0, y0 + map_height + (2.6 - 1.4 * line) * text_size)))
        heading.size = text_size if line == 0 else 0.8 * text_size
        top.shapes(text_layer).insert(heading)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for level, layer in enumerate(level_layers):
        node = lay.LayerPropertiesNode()
        node.source = f"1/{level}@1"
        rgb = colour((level + 0.5) / LEVELS)
        node.fill_color = node.frame_color = (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, rgb in (("2/0@1", 0x000000), ("3/0@1", 0xff0000)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = rgb
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "true"), ("text-color", "#000000"), ("text-font", "0"),
                       ("apply-text-trans", "true")):
        view.set_config(key, value)

    frame = db.DBox(x0 - text_size, y0 - text_size, bar_left + 9 * text_size, y0 + map_height + 4 * text_size)
    view.zoom_box(frame)
    height_px = int(width_px * frame.height() / frame.width())
    out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(out), width_px, height_px)
    if not out.is_file() or out.stat().st_size == 0:
        raise Unreadable(f"no picture written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--rail", nargs="+", required=True, metavar="NET=VOLTS", help="rail and its nominal voltage")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, for the share")
    parser.add_argument("--out", required=True, help="picture path, with {rail} for the rail's name")
    parser.add_argument("--run", required=True, help="name of the run, shown on the map")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--scale", nargs=2, type=float, metavar=("LOW_MV", "HIGH_MV"),
                        help="fixed colour scale, so that maps of two runs compare")
    parser.add_argument("--peaks", type=int, default=0, help="list this many local peaks of each rail")
    parser.add_argument("--limit", nargs="*", default=[], metavar="NET=PCT", help="largest drop of a rail, in percent")
    args = parser.parse_args()
    limits = {}
    for entry in args.limit:
        rail, _, share = entry.partition("=")
        limits[rail] = float(share)
    scale = tuple(value / 1e3 for value in args.scale) if args.scale else None

    failures = []
    over = []
    for entry in args.rail:
        rail, _, volts = entry.partition("=")
        try:
            values = read_drops(Path(args.dir, f"{rail}.voltage.csv"), float(volts))
        except (Unreadable, ValueError) as error:
            print(f"ir_map: {rail}: {error}")
            failures.append(rail)
            continue
        worst = int(np.argmax(values[:, 2]))
        wx, wy, drop = values[worst]
        figure = f"worst drop {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}% of {args.supply:g} V) at ({wx:.1f}, {wy:.1f})"
        out = Path(args.out.format(rail=rail))
        try:
            draw(values, rail, f"{rail}, run {args.run}: {figure}",
                 f"{len(values)} pins, worst pin in each {args.bin:g} um bin, red cross at the worst",
                 out, args.bin, args.width, scale)
        except Unreadable as error:
            print(f"ir_map: {rail}: {error}")
            failures.append(rail)
            continue
        print(f"ir_map: {rail}: {figure}, {len(values)} pins, map in {out}")
        if rail in limits and 100 * drop / args.supply > limits[rail]:
            print(f"ir_map: {rail}: {100 * drop / args.supply:.2f}% is over the limit of {limits[rail]:g}%")
            over.append(rail)
        for drop, px, py, surround in peaks(values, args.bin, args.peaks):
            print(f"ir_map: {rail}: peak {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}%) at ({px:.0f}, {py:.0f}),"
                  f" ring 10 to 20 um around it {1e3 * surround:.2f} mV")

    if failures or over:
        reasons = [f"no map of {' '.join(failures)}"] if failures else []
        reasons += [f"{' '.join(over)} over the limit"] if over else []
        print(f"ir_map: FAIL, {', '.join(reasons)}")
        sys.exit(1)
    print(f"ir_map: PASS, {len(args.rail)} maps" + (f", within {' '.join(args.limit)}" if args.limit else ""))


if __name__ == "__main__":
    main()
