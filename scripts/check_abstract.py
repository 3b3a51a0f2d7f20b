#!/usr/bin/env python3
"""Compare a block abstract, and optionally its macro placement, with the released one."""
import argparse
import collections
import decimal
import gzip
import re
import sys

EXAMPLES = 3


class ParseError(Exception):
    pass


def to_units(text, scale, where):
    try:
        value = decimal.Decimal(text) * scale
    except decimal.InvalidOperation:
        raise ParseError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} is off the {1 / decimal.Decimal(scale)} um grid")
    return int(value)


def read_lef(path):
    """Pins, obstructions and via definitions of the one macro in a LEF, in database units."""
    scale = 1000
    vias = {}
    macro = None
    state = ["top"]
    via_name = pin = layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.split("#", 1)[0].strip()
            closed = text.endswith(";")
            words = text.rstrip(";").split()
            if not words:
                continue
            key, context = words[0], state[-1]

            if context == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and closed:
                    continue
                if key == "UNITS" and len(words) == 1:
                    state.append("units")
                elif key == "VIA" and len(words) == 2 and not closed:
                    via_name = words[1]
                    vias[via_name] = []
                    state.append("via")
                elif key == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise ParseError(f"{where}: a second macro, {words[1]}")
                    macro = {"name": words[1], "head": {}, "pins": {},
                             "obs": collections.defaultdict(collections.Counter)}
                    state.append("macro")
                elif words == ["END", "LIBRARY"]:
                    state.append("done")
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}'")

            elif context == "units":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and closed:
                    scale = int(words[2])
                elif words == ["END", "UNITS"]:
                    state.pop()
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}' in UNITS")

            elif context == "via":
                if words == ["END", via_name]:
                    state.pop()
                elif closed:
                    vias[via_name].append(" ".join(words))
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}' in via {via_name}")

            elif context == "macro":
                if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and closed:
                    macro["head"][key] = " ".join(words[1:])
                elif key == "SIZE" and closed and len(words) == 4 and words[2] == "BY":
                    macro["head"]["SIZE"] = (to_units(words[1], scale, where), to_units(words[3], scale, where))
                elif key == "PIN" and len(words) == 2 and not closed:
                    pin = words[1]
                    if pin in macro["pins"]:
                        raise ParseError(f"{where}: pin {pin} given twice")
                    macro["pins"][pin] = {"attributes": {}, "rects": collections.Counter(),
                                          "vias": collections.Counter()}
                    state.append("pin")
                elif key == "OBS" and len(words) == 1:
                    layer = None
                    state.append("obs")
                elif words == ["END", macro["name"]]:
                    state.pop()
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}' in macro {macro['name']}")

            elif context == "pin":
                entry = macro["pins"][pin]
                if (key in ("DIRECTION", "USE", "SHAPE") or key.startswith("ANTENNA")) and closed:
                    entry["attributes"][key] = " ".join(words[1:])
                elif key == "PORT" and len(words) == 1:
                    layer = None
                    state.append("port")
                elif words == ["END", pin]:
                    state.pop()
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}' in pin {pin}")

            elif context in ("port", "obs"):
                if key == "LAYER" and len(words) == 2 and closed:
                    layer = words[1]
                elif key == "RECT" and closed:
                    coordinates = words[1:]
                    if coordinates[:1] == ["MASK"]:
                        coordinates = coordinates[2:]
                    if len(coordinates) != 4 or layer is None:
                        raise ParseError(f"{where}: unexpected '{line.strip()}'")
                    rect = tuple(to_units(value, scale, where) for value in coordinates)
                    if context == "port":
                        macro["pins"][pin]["rects"][(layer, rect)] += 1
                    else:
                        macro["obs"][layer][rect] += 1
                elif key == "VIA" and context == "port" and closed and len(words) == 4:
                    at = (to_units(words[1], scale, where), to_units(words[2], scale, where))
                    macro["pins"][pin]["vias"][(words[3], at)] += 1
                elif words == ["END"]:
                    state.pop()
                else:
                    raise ParseError(f"{where}: unexpected '{line.strip()}' in {context.upper()}")

            else:
                raise ParseError(f"{where}: text after END LIBRARY")

    if macro is None:
        raise ParseError(f"{path}: no macro")
    if state != ["top", "done"]:
        raise ParseError(f"{path}: ends inside {state[-1]}, without END LIBRARY")
    if "SIZE" not in macro["head"]:
        raise ParseError(f"{path}: macro {macro['name']} has no SIZE")
    macro["scale"] = scale
    macro["vias"] = vias
    return macro


def microns(value, scale):
    return f"{value / scale:g}"


def describe_rect(rect, scale):
    return "(" + " ".join(microns(value, scale) for value in rect) + ")"


def difference(what, new, reference, describe):
    """The items of two counters that only one side has, as a fault, or None."""
    only_new, only_reference = list((new - reference).elements()), list((reference - new).elements())
    if not only_new and not only_reference:
        return None

    def listing(items):
        if not items:
            return "none"
        shown = "; ".join(describe(item) for item in items[:EXAMPLES])
        return shown if len(items) <= EXAMPLES else f"{shown} and {len(items) - EXAMPLES} more"
    return f"{what} {listing(only_new)} here, {listing(only_reference)} in the reference"


def compare_lef(new, reference, faults, summary):
    scale = reference["scale"]
    if new["scale"] != scale:
        faults.append(f"database units {new['scale']} per um, reference {scale}")
        return
    if new["name"] != reference["name"]:
        faults.append(f"macro {new['name']}, reference {reference['name']}")
    for key in sorted(set(new["head"]) | set(reference["head"])):
        if new["head"].get(key) != reference["head"].get(key):
            faults.append(f"{key} {new['head'].get(key)}, reference {reference['head'].get(key)}")
    width, height = reference["head"]["SIZE"]
    summary.append(f"size: {microns(width, scale)} by {microns(height, scale)} um")

    new_pins, reference_pins = new["pins"], reference["pins"]
    missing = sorted(set(reference_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(reference_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing, such as {', '.join(missing[:EXAMPLES])}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference, such as {', '.join(extra[:EXAMPLES])}")
    differing = set()
    used_vias = set()
    for name in sorted(set(new_pins) & set(reference_pins)):
        ours, theirs = new_pins[name], reference_pins[name]
        for key in sorted(set(ours["attributes"]) | set(theirs["attributes"])):
            if ours["attributes"].get(key) != theirs["attributes"].get(key):
                faults.append(f"pin {name}: {key} {ours['attributes'].get(key)}, "
                              f"reference {theirs['attributes'].get(key)}")
                differing.add(name)
        for fault in (
                difference(f"pin {name}: shapes", ours["rects"], theirs["rects"],
                           lambda item: f"{item[0]} {describe_rect(item[1], scale)}"),
                difference(f"pin {name}: vias", ours["vias"], theirs["vias"],
                           lambda item: f"{item[0]} at {describe_rect(item[1], scale)}")):
            if fault:
                faults.append(fault)
                differing.add(name)
        used_vias.update(via for via, _ in ours["vias"])
        used_vias.update(via for via, _ in theirs["vias"])
    shapes = sum(sum(pin["rects"].values()) + sum(pin["vias"].values()) for pin in reference_pins.values())
    summary.append(f"pins: {len(new_pins)} against {len(reference_pins)} in the reference ({shapes} shapes), "
                   f"{len(differing)} differ")

    for via in sorted(used_vias):
        if new["vias"].get(via) != reference["vias"].get(via):
            faults.append(f"via {via} is defined otherwise than in the reference, or only in one of them")

    rects = 0
    for layer in sorted(set(new["obs"]) | set(reference["obs"])):
        rects += sum(reference["obs"][layer].values())
        fault = difference(f"obstruction on {layer}:", new["obs"][layer], reference["obs"][layer],
                           lambda rect: describe_rect(rect, scale))
        if fault:
            faults.append(fault)
    summary.append(f"obstructions: {rects} rectangles on {len(reference['obs'])} layers in the reference")


def read_macros(path, pattern):
    """Placed components of the matching masters in a DEF, in database units."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    items = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(items) != int(section.group(1)):
        raise ParseError(f"{path}: {len(items)} components, the section header says {section.group(1)}")
    macros = {}
    for item in items:
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{path}: unexpected component '{item[:60]}'")
        if not pattern.search(words[2]):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        macros[words[1]] = (words[2], (int(place.group(2)), int(place.group(3))), place.group(4)) if place else \
            (words[2], None, None)
    if not macros:
        raise ParseError(f"{path}: no component matches {pattern.pattern}")
    return macros


def compare_macros(new, reference, faults, summary):
    for name in sorted(set(new) | set(reference)):
        if name not in new:
            faults.append(f"macro {name} is missing")
        elif name not in reference:
            faults.append(f"macro {name} is not in the reference")
        elif new[name] != reference[name]:
            master, at, orient = new[name]
            faults.append(f"macro {name}: {master} at {at} {orient}, reference "
                          f"{reference[name][0]} at {reference[name][1]} {reference[name][2]}")
    summary.append(f"macros: {len(new)} against {len(reference)} in the reference")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="released abstract")
    parser.add_argument("--def", dest="layout", help="layout whose macro placement is checked")
    parser.add_argument("--reference-def", help="released layout")
    parser.add_argument("--macro-masters", default=r"^fake(ram|regfile)_",
                        help="pattern of the macro masters in the DEF")
    args = parser.parse_args()
    if bool(args.layout) != bool(args.reference_def):
        parser.error("--def and --reference-def go together")

    faults = []
    summary = []
    try:
        compare_lef(read_lef(args.lef), read_lef(args.reference), faults, summary)
        if args.layout:
            pattern = re.compile(args.macro_masters)
            compare_macros(read_macros(args.layout, pattern), read_macros(args.reference_def, pattern),
                           faults, summary)
    except ParseError as error:
        print(f"check_abstract: FAIL, cannot parse {error}")
        sys.exit(1)

    for line in summary:
        print(line)
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} faults against {args.reference}")
        sys.exit(1)
    print(f"check_abstract: PASS, {args.lef} matches {args.reference} exactly")


if __name__ == "__main__":
    main()
