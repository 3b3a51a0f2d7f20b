#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import gzip
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
POOL_ORIENT = {"hdr0": "FN", "hdr1": "N", "hdr2": "FN", "hdr3": "N", "desc": "N"}
COLUMNS = ["hdr0", "hdr1", "hdr2", "hdr3", "desc"]
MAX_CHAINS = 32
MAX_CHAIN_LENGTH = 400
PLANNED_UTILIZATION = 0.53
ASPECT = 1.5
RELEASE_CORE_UM = (151.308, 227.070)
RELEASE_MARGIN_UM = 1.08
DIE_AREA_UM2 = (34700.0, 35300.0)
AREAS = ["west", "east", "channel", "control"]
RECORD_KEYS = ["planned_utilization", "sized_core_width_um", "sized_core_height_um", "core_width_um",
               "core_height_um", "density_ceiling", "halo_um", "cluster_bottom_um", "cluster_top_um"] + \
    [f"{name}_density" for name in AREAS]
GRID = 0.001


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {section} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
        }

    nets = {}
    routed_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", item))
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in row.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    blockages = [tuple(float(value) / scale for value in found) for found in re.findall(
        r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    layout = {"die": die, "components": components, "pins": pins, "nets": nets,
              "routed_layers": routed_layers, "rows": rows, "blockages": blockages}
    return layout


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            record[key] = float(value)
    for key in RECORD_KEYS:
        if key not in record:
            raise SystemExit(f"check_floorplan: {path} has no {key}")
    return record


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def check_utilization(components, masters, record, low, high, faults, figures):
    used = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name}: master {component['master']} is in no LEF")
            continue
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    core = record["core_width_um"] * record["core_height_um"]
    utilization = used / core
    figures["utilization"] = f"{100 * utilization:.1f}%"
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% outside {100 * low:.1f}% to {100 * high:.1f}%")
    planned = record["planned_utilization"]
    figures["planned utilization"] = (f"{100 * planned:.1f}% against {100 * PLANNED_UTILIZATION:.0f}%, "
                                      f"the netlist alone sizes a core of {record['sized_core_width_um']:.3f} "
                                      f"by {record['sized_core_height_um']:.3f} um")
    if abs(planned - PLANNED_UTILIZATION) > 0.005:
        faults.append(f"the netlist fills the outline to {100 * planned:.1f}%, more than half a point "
                      f"from {100 * PLANNED_UTILIZATION:.0f}%")


def check_outline(die, rows, row_height, record, outline, die_area, faults, figures):
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    figures["die"] = f"{width:.3f} x {height:.3f} um, {area:,.0f} um2"
    if not die_area[0] <= area <= die_area[1]:
        faults.append(f"die area {area:,.0f} um2 outside {die_area[0]:,.0f} to {die_area[1]:,.0f} um2")

    # release 1.2's core, or the core that the netlist sizes
    if outline == "release":
        core_width, core_height = RELEASE_CORE_UM
        source = "release 1.2's"
    else:
        core_width, core_height = record["sized_core_width_um"], record["sized_core_height_um"]
        source = "the sized"
    wanted_die = (0.0, 0.0, core_width + 2 * RELEASE_MARGIN_UM, core_height + 2 * RELEASE_MARGIN_UM)
    if any(abs(found - wanted) > GRID / 2 for found, wanted in zip(die, wanted_die)):
        faults.append(f"die {width:.3f} x {height:.3f} um, not {source} "
                      f"{wanted_die[2]:.3f} x {wanted_die[3]:.3f} um")
    wanted_core = (RELEASE_MARGIN_UM, RELEASE_MARGIN_UM, RELEASE_MARGIN_UM + core_width, RELEASE_MARGIN_UM + core_height)
    if rows:
        span = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
        if any(abs(found - wanted) > GRID / 2 for found, wanted in zip(span, wanted_core)):
            faults.append("rows span (" + " ".join(f"{value:.3f}" for value in span) + f"), not {source} core ("
                          + " ".join(f"{value:.3f}" for value in wanted_core) + ")")
    if abs(record["core_width_um"] - core_width) > GRID / 2 or abs(record["core_height_um"] - core_height) > GRID / 2:
        faults.append(f"the record plans a core of {record['core_width_um']:.3f} x {record['core_height_um']:.3f} um, "
                      f"not {source} {core_width:.3f} x {core_height:.3f} um")
    core_aspect = record["core_height_um"] / record["core_width_um"]
    if abs(core_aspect - ASPECT) > 0.01:
        faults.append(f"core aspect {core_aspect:.3f}, not {ASPECT}")
    ceiling = record["density_ceiling"]
    densities = []
    for name in AREAS:
        density = record[f"{name}_density"]
        densities.append(f"{name} {100 * density:.1f}%")
        if density > ceiling:
            faults.append(f"{name} area planned at {100 * density:.1f}%, over the {100 * ceiling:.0f}% ceiling")
    figures["planned densities"] = ", ".join(densities)


def check_macros(components, masters, rows, row_height, faults, figures):
    pool = {}
    links = []
    for name, component in components.items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        found = re.search(r"u_bank([01])_(hdr[0-3]|desc)\b", name)
        if found and component["master"].startswith("fakeram_"):
            pool[(int(found.group(1)), found.group(2))] = (name, component)
        elif re.search(r"u_link\.u_copy_(deq|evict)\b", name):
            links.append((name, component))
        else:
            faults.append(f"macro {name} is not part of the plan")
    if len(pool) != 10 or len(links) != 2:
        faults.append(f"found {len(pool)} pool macros and {len(links)} link memories, expected 10 and 2")
        return

    for (_, column), (name, component) in pool.items():
        if component["orient"] != POOL_ORIENT[column]:
            faults.append(f"{name} is {component['orient']}, expected {POOL_ORIENT[column]}")
    core_top = max((row[1] + row_height for row in rows), default=0.0)
    cluster_top = max(box(component, masters)[3] for _, component in pool.values())
    if rows and core_top - cluster_top > row_height:
        faults.append(f"the pool cluster ends {core_top - cluster_top:.2f} um below the top of the core")
    for column in COLUMNS:
        upper = box(pool[(0, column)][1], masters)
        lower = box(pool[(1, column)][1], masters)
        if upper[0] != lower[0] or upper[1] < lower[3]:
            faults.append(f"column {column}: bank 0 does not stand over bank 1")
    lefts = [box(pool[(0, column)][1], masters)[0] for column in COLUMNS]
    if lefts != sorted(lefts):
        faults.append("pool columns are not in the order hdr0, hdr1, hdr2, hdr3, desc from west to east")
    cluster_bottom = min(box(component, masters)[1] for _, component in pool.values())
    for name, component in links:
        if box(component, masters)[3] > cluster_bottom:
            faults.append(f"{name} is not south of the pool cluster")
    figures["macros"] = f"{len(pool)} pool, {len(links)} link"


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] - margin < a[2] and a[1] < b[3] + margin and b[1] - margin < a[3]


def check_keepouts(layout, masters, halo, row_height, placed, faults):
    components = layout["components"]
    macros = {name: box(c, masters) for name, c in components.items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    margin = halo - 0.001
    rows = layout["rows"]
    if not rows:
        faults.append("the DEF has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    for name, outline in macros.items():
        for x0, y, x1 in layout["rows"]:
            if overlaps((x0, y, x1, y + row_height), outline, margin):
                faults.append(f"a row at y {y:.2f} enters the {halo} um keep-out of {name}")
                break
        ring = (max(outline[0] - margin, core[0]), max(outline[1] - margin, core[1]),
                min(outline[2] + margin, core[2]), min(outline[3] + margin, core[3]))
        # DEF coordinates are whole database units, so sums of microns are compared to the grid
        covered = any(b[0] <= ring[0] + GRID and b[1] <= ring[1] + GRID and b[2] >= ring[2] - GRID
                      and b[3] >= ring[3] - GRID for b in layout["blockages"])
        if not covered:
            faults.append(f"no placement blockage covers the keep-out of {name}")
    if not placed:
        return
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["at"] is None:
            continue
        if any(overlaps(box(component, masters), outline, margin) for outline in macros.values()):
            intruders.append(name)
    if intruders:
        faults.append(f"{len(intruders)} cells inside the {halo} um keep-out around macros, such as {intruders[0]}")


def check_pins(pins, die, record, faults):
    west, south, east = die[0], die[1], die[2]
    low, high = record["cluster_bottom_um"], record["cluster_top_um"]
    for name, pin in sorted(pins.items()):
        if pin["at"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        if name.startswith("enq_"):
            side, beside = abs(x - west) < 0.5, low <= y <= high
            edge = "west"
        elif name.startswith("deq_"):
            side, beside = abs(x - east) < 0.5, low <= y <= high
            edge = "east"
        else:
            side, beside = abs(y - south) < 0.5, True
            edge = "south"
        if not side:
            faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        elif not beside:
            faults.append(f"pin {name} at y {y:.2f} is not beside the pool cluster")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_SIGNAL_LAYER):
            faults.append(f"pin {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")


def check_layers(routed_layers, flow_dir, faults):
    for layer in routed_layers:
        if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            faults.append(f"signal wiring on {layer}")
    settings = 0
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        text = open(path).read()
        for low, high in re.findall(r"-(?:signal|clock) (M\d)-(M\d)", text):
            settings += 1
            if LAYERS.index(high) > LAYERS.index(TOP_SIGNAL_LAYER):
                faults.append(f"{path} lets signals reach {high}")
        for layers in re.findall(r"-(?:hor|ver)_layers \{([^}]*)\}", text):
            settings += 1
            for layer in layers.split():
                if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
                    faults.append(f"{path} puts pins on {layer}")
    if not settings:
        faults.append(f"no routing layer setting found in {flow_dir}")


def reach(net, nets, net_of, components, scan_flops):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    flops, ends, queue, seen = [], [], [net], {net}
    while queue:
        for member in nets[queue.pop()]:
            if member[0] == "PIN":
                ends.append(member)
            elif member[1] == "SI" and member[0] in scan_flops:
                flops.append(member[0])
            elif member[1] == "A" and components.get(member[0], {}).get("master", "").startswith(("BUF", "INV", "HB")):
                following = net_of.get((member[0], "Y"))
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return flops, ends


def check_chains(components, nets, faults, figures):
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    chained = set()
    lengths = []
    index = 0
    while ("PIN", f"scan_in[{index}]") in net_of:
        net = net_of[("PIN", f"scan_in[{index}]")]
        target = ("PIN", f"scan_out[{index}]")
        length = 0
        while net is not None:
            reached, ends = reach(net, nets, net_of, components, scan_flops)
            if target in ends:
                break
            if len(reached) != 1:
                net = None
                break
            length += 1
            chained.add(reached[0])
            net = net_of.get((reached[0], "QN"))
        if net is None:
            faults.append(f"chain {index} does not lead from scan_in[{index}] to scan_out[{index}]")
        elif length:
            lengths.append(length)
            if length > MAX_CHAIN_LENGTH:
                faults.append(f"chain {index} holds {length} flops, over {MAX_CHAIN_LENGTH}")
        index += 1
    if len(lengths) > MAX_CHAINS:
        faults.append(f"{len(lengths)} chains, over {MAX_CHAINS}")
    if not lengths:
        faults.append("no scan chain found")
    # spare flops stay off the chains, with every input tied
    spares = {name for name in scan_flops if name.startswith("spare_")}
    if spares & chained:
        faults.append(f"{len(spares & chained)} spare flops on a chain, such as {sorted(spares & chained)[0]}")
    left = scan_flops - chained - spares
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    figures["spare flops"] = len(spares)
    if lengths:
        figures["chains"] = f"{len(lengths)}, {min(lengths)} to {max(lengths)} flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--record", required=True, help="floorplan.rpt of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--utilization", nargs=2, type=float, default=[0.525, 0.55],
                        help="bounds of the placed utilization")
    parser.add_argument("--placed", action="store_true", help="legal placement with stitched chains")
    parser.add_argument("--outline", choices=["release", "sized"], default="release",
                        help="release 1.2's core, or the core sized from the netlist")
    parser.add_argument("--die-area", nargs=2, type=float, default=list(DIE_AREA_UM2), help="bounds in um2")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    die, components, pins, nets = (layout[key] for key in ("die", "components", "pins", "nets"))
    record = read_record(args.record)
    faults = []
    figures = {}
    check_utilization(components, masters, record, *args.utilization, faults, figures)
    row_height = masters["asap7sc7p5t"]["size"][1]
    check_outline(die, layout["rows"], row_height, record, args.outline, args.die_area, faults, figures)
    check_macros(components, masters, layout["rows"], row_height, faults, figures)
    check_keepouts(layout, masters, record["halo_um"], row_height, args.placed, faults)
    check_pins(pins, die, record, faults)
    check_layers(layout["routed_layers"], args.flow, faults)
    if args.placed:
        check_chains(components, nets, faults, figures)

    for key, value in figures.items():
        print(f"{key}: {value}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"check_floorplan: {args.layout}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
