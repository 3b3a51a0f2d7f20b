#!/usr/bin/env python3
"""Hold the spare cell groups of a layout to their reach, ties and open outputs."""
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(g\d+)_\w+$")
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER")
TIES = ("CORE TIELOW", "CORE TIEHIGH")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROTATED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                elif name and words[:1] == ["CLASS"] and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"] and len(words) == 2:
                    pin = words[1]
                    direction = use = None
                elif name and pin and words[:1] == ["DIRECTION"]:
                    direction = words[1].rstrip(";")
                elif name and pin and words[:1] == ["USE"]:
                    use = words[1].rstrip(";")
                elif name and pin and words[:2] == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            masters[name]["inputs"].add(pin)
                        elif direction in ("OUTPUT", "INOUT"):
                            masters[name]["outputs"].add(pin)
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path} has no complete {name} section")
    items = [item.strip() for item in found.group(2).split(";") if item.strip()]
    for item in items:
        if not item.startswith("- "):
            raise Unreadable(f"{path}: {name} item not understood: {item[:80]!r}")
    if len(items) != int(found.group(1)):
        raise Unreadable(f"{path} declares {found.group(1)} {name.lower()} and lists {len(items)}")
    return items


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    scale = float(units.group(1))

    components = {}
    for item in section(text, "COMPONENTS", path):
        words = item.split()
        if len(words) < 3:
            raise Unreadable(f"{path}: component not understood: {item[:80]!r}")
        place = PLACEMENT.search(item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "orient": place.group(3) if place else None,
        }

    nets = {}
    for item in section(text, "NETS", path):
        head = item.split("+", 1)[0]
        name = head.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).split()
        if rest != ["-", name]:
            raise Unreadable(f"{path}: net {name} not understood: {head[:80]!r}")
        nets[name] = members
    return components, nets


def centre(component, master):
    width, height = master["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--max-um", type=float, default=30.0, help="largest distance from a cell to a group")
    parser.add_argument("--used", help="spare cells that an ECO took, one a line: instance, group, master")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components, nets = read_def(args.layout)
        unknown = sorted({component["master"] for component in components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"masters in no LEF: {', '.join(unknown[:5])}")
        unplaced = sorted(name for name, component in components.items() if component["at"] is None)
        if unplaced:
            raise Unreadable(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    except (Unreadable, OSError) as error:
        print(f"check_spares: FAIL, {error}")
        sys.exit(1)

    faults = []
    used = {}
    if args.used:
        try:
            with open(args.used) as handle:
                for number, line in enumerate(handle, 1):
                    words = line.split()
                    if len(words) < 3 or not SPARE.match(words[0]) or words[1] != "spare_" + SPARE.match(words[0]).group(1):
                        raise Unreadable(f"{args.used}:{number}: line not understood: {line.rstrip()!r}")
                    used[words[0]] = words[2]
        except (Unreadable, OSError) as error:
            print(f"check_spares: FAIL, {error}")
            sys.exit(1)
        if not used:
            print(f"check_spares: FAIL, {args.used} names no spare cell")
            sys.exit(1)
    for name, master in sorted(used.items()):
        if name not in components:
            faults.append(f"{name}, listed as used, is not in the layout")
        elif components[name]["master"] != master:
            faults.append(f"{name}, listed as used {master}, is a {components[name]['master']}")
    groups = defaultdict(list)
    for name in components:
        found = SPARE.match(name)
        if found:
            groups[found.group(1)].append(name)
    if not groups:
        print(f"check_spares: FAIL, {args.layout} holds no spare cell (no instance named spare_gNN_*)")
        sys.exit(1)

    # ties and open outputs
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    for group, names in sorted(groups.items()):
        for name in sorted(names):
            master = masters[components[name]["master"]]
            if master["class"] in TIES:
                continue
            if name in used:
                # a used cell drives its gate and has every input on a net
                for pin in sorted(master["inputs"]):
                    if (name, pin) not in net_of:
                        faults.append(f"{name}/{pin}, used, is on no net")
                if not any((name, pin) in net_of for pin in master["outputs"]):
                    faults.append(f"{name}, listed as used, drives nothing")
                continue
            for pin in sorted(master["inputs"]):
                net = net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is on no net")
                    continue
                ties = [inst for inst, _ in nets[net]
                        if inst in components and masters[components[inst]["master"]]["class"] in TIES]
                tie_group = SPARE.match(ties[0]) if len(ties) == 1 else None
                others = [f"{inst}/{term}" for inst, term in nets[net] if inst not in ties
                          and not (SPARE.match(inst) and term in masters[components[inst]["master"]]["inputs"])]
                if not tie_group or tie_group.group(1) != group:
                    faults.append(f"{name}/{pin} is not tied by a tie cell of {group} (net {net})")
                elif others:
                    faults.append(f"the tie net {net} of {name}/{pin} also reaches {others[0]}")
            for pin in sorted(master["outputs"]):
                net = net_of.get((name, pin))
                if net is not None:
                    faults.append(f"{name}/{pin} drives net {net}")

    # reach
    centres = {}
    for group, names in groups.items():
        points = [centre(components[name], masters[components[name]["master"]]) for name in names]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, None, None, None)
    cells = 0
    beyond = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if SPARE.match(name) or master["class"].startswith("BLOCK") or master["class"] in LEFT_OUT:
            continue
        cells += 1
        x, y = centre(component, master)
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        if distance > args.max_um:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, (x, y), group)
    if not cells:
        faults.append(f"{args.layout} holds no standard cell to measure")

    for group, names in sorted(groups.items()):
        gx, gy = centres[group]
        print(f"check_spares: group {group} at ({gx:.2f}, {gy:.2f}), {len(names)} cells")
    kinds = Counter(components[name]["master"] for names in groups.values() for name in names)
    spare_count = sum(kinds.values())
    print(f"check_spares: {len(groups)} groups, {spare_count} spare cells, {cells} standard cells measured")
    if args.used:
        free = spare_count - len(used) - sum(1 for names in groups.values() for name in names
                                             if masters[components[name]["master"]]["class"] in TIES)
        print(f"check_spares: {len(used)} cells used by the ECO, {free} cells other than tie cells left free")
    for master, count in sorted(kinds.items()):
        print(f"check_spares: {count} {master}")
    if cells:
        distance, name, (x, y), group = worst
        print(f"check_spares: largest distance {distance:.2f} um (limit {args.max_um:g} um), "
              f"from {name} at ({x:.2f}, {y:.2f}) to {group}")
        if distance > args.max_um:
            faults.append(f"{beyond} cells lie over {args.max_um:g} um from every group, the farthest "
                          f"{name} at ({x:.2f}, {y:.2f}), {distance:.2f} um from {group}")

    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_spares: {verdict}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
