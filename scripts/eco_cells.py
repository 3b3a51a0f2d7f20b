#!/usr/bin/env python3
"""List the cells that an ECO copies from the resynthesised netlist: the changed
registers' fan-in cones, cut at registers, macros and ports, as a Tcl file for
the layout script."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);")


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    instances = {}
    inputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port:
                kind, high, low, name = port.groups()
                if kind == "input":
                    if high is None:
                        inputs.add(name)
                    else:
                        for bit in range(int(low), int(high) + 1):
                            inputs.add(f"{name}[{bit}]")
                continue
            start = INSTANCE.match(line)
            if start and start.group(1) not in ("module", "wire", "input", "output"):
                current = {"master": start.group(1), "pins": {}}
                instances[start.group(2).lstrip("\\")] = current
                continue
            pin = PIN.match(line)
            if pin and current is not None:
                current["pins"][pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
                if pin.group(3):
                    current = None
    return instances, inputs


def read_record(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[1] == "kept":
                registers[fields[0]] = {"instance": fields[2], "pin": fields[3], "polarity": fields[4]}
    return registers


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--record", required=True, help="its register record")
    parser.add_argument("--released-record", required=True, help="register record of the released synthesis")
    parser.add_argument("--registers", required=True, help="registers whose next state the patch changes or adds")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances, inputs = read_netlist(args.netlist)
    record = read_record(args.record)
    released = read_record(args.released_record)
    released_instances = {entry["instance"]: entry for entry in released.values()}

    with open(args.registers) as handle:
        targets = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    faults = []
    drivers = {}
    for name, cell in instances.items():
        pins = directions.get(cell["master"])
        if pins is None:
            faults.append(f"{name}: master {cell['master']} not in the LEFs")
            continue
        for pin, net in cell["pins"].items():
            if pins.get(pin) == "OUTPUT" and net:
                drivers[net] = (name, pin)

    def sequential(name):
        return any(pin.upper() == "CLK" for pin in directions.get(instances[name]["master"], {}))

    new_registers = []
    changed_registers = []
    for source in targets:
        entry = record.get(source)
        if entry is None:
            faults.append(f"{source}: not a kept register of the patched synthesis")
            continue
        if entry["instance"] in released_instances:
            if released_instances[entry["instance"]]["pin"] != entry["pin"] or \
                    released_instances[entry["instance"]]["polarity"] != entry["polarity"]:
                faults.append(f"{source}: output pin or polarity differs from the release")
            changed_registers.append(entry["instance"])
        else:
            new_registers.append(entry["instance"])

    # walk back from each register's data inputs
    copied = []
    seen = set()
    boundary = {}
    new_set = set(new_registers)

    def token(net):
        if net in boundary:
            return boundary[net]
        if net in inputs:
            boundary[net] = f"port:{net}"
        elif net in drivers:
            name, pin = drivers[net]
            if name in new_set:
                boundary[net] = f"new:{args.prefix}{net}"
            elif sequential(name) or instances[name]["master"].startswith("fakeram") \
                    or instances[name]["master"].startswith("fakeregfile"):
                if name not in released_instances:
                    faults.append(f"{net}: driven by {name}, which the release lacks and the patch does not list")
                boundary[net] = f"pin:{name}:{pin}"
            else:
                boundary[net] = f"new:{args.prefix}{net}"
        else:
            faults.append(f"{net}: no driver and not an input")
            boundary[net] = f"new:{args.prefix}{net}"
        return boundary[net]

    def walk(net):
        if token(net).startswith("new:") and net in drivers and drivers[net][0] not in new_set:
            name = drivers[net][0]
            if name in seen:
                return
            seen.add(name)
            copied.append(name)
            for pin, source in instances[name]["pins"].items():
                if directions[instances[name]["master"]].get(pin) == "INPUT":
                    walk(source)

    clocks = {}
    for name in new_registers + changed_registers:
        cell = instances[name]
        for pin, net in cell["pins"].items():
            if directions[cell["master"]].get(pin) != "INPUT":
                continue
            if pin.upper() == "CLK":
                if net not in inputs:
                    faults.append(f"{name}: clock {net} is not a port; a gated clock needs its own handling")
                clocks[name] = net
            else:
                walk(net)

    if faults:
        for fault in faults:
            print(f"eco_cells: {fault}")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cells.py from {args.netlist}\n")
        out.write("set eco_cells {\n")
        for name in copied:
            cell = instances[name]
            pins = " ".join(f"{pin} {tcl_word(token_for(cell, pin, token))}" for pin in sorted(cell["pins"])
                            if cell["pins"][pin])
            out.write(f"  {{{tcl_word(args.prefix + name)} {cell['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            cell = instances[name]
            pins = " ".join(f"{pin} {tcl_word(token_for(cell, pin, token))}" for pin in sorted(cell["pins"])
                            if cell["pins"][pin] and pin.upper() != "CLK")
            out.write(f"  {{{tcl_word(name)} {cell['master']} {{{pins}}} {clocks[name]}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name in changed_registers:
            cell = instances[name]
            pins = " ".join(f"{pin} {tcl_word(token(cell['pins'][pin]))}" for pin in sorted(cell["pins"])
                            if directions[cell["master"]].get(pin) == "INPUT" and pin.upper() != "CLK")
            out.write(f"  {{{tcl_word(name)} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"eco_cells: {len(copied)} gates, {len(new_registers)} new registers, "
          f"{len(changed_registers)} changed registers, {len(boundary)} nets")


def token_for(cell, pin, token):
    # outputs of copied cells are new nets, inputs follow the walk
    return token(cell["pins"][pin])


if __name__ == "__main__":
    main()
