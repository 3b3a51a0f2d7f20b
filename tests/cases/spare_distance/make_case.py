#!/usr/bin/env python3
"""Write the layouts of this case: four spare groups over a band of logic.

good.def passes. no_group.def lacks group g01, so the logic around x = 60 um
lies over 30 um from every group. untied.def feeds input B of spare_g02_nand2
from a logic net, and driving.def hangs output Y of spare_g03_xor2 on one.
A tap and a fill cell stand over 30 um from every group in each layout.
"""
import pathlib
import sys

SCALE = 1000
ROW = 0.27
GROUP = [
    ("flop0", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], 1.35),
    ("flop1", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], 1.35),
    ("inv0", "INVx2_ASAP7_75t_R", ["A"], 0.216),
    ("inv1", "INVx2_ASAP7_75t_R", ["A"], 0.216),
    ("buf", "BUFx2_ASAP7_75t_R", ["A"], 0.27),
    ("nand2", "NAND2x1_ASAP7_75t_R", ["A", "B"], 0.324),
    ("nor2", "NOR2x1_ASAP7_75t_R", ["A", "B"], 0.324),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", ["A", "B"], 0.648),
    ("xor2", "XOR2x1_ASAP7_75t_R", ["A", "B"], 0.648),
    ("aoi22", "AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], 0.54),
    ("oai22", "OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], 0.54),
    ("ao22", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], 0.486),
]
GROUP_X = [20.0, 60.0, 100.0, 140.0]
GROUP_Y = 15.12


def dbu(value):
    return round(value * SCALE)


def layout(variant):
    components = []
    nets = []

    # logic: rows of inverters and NAND gates, each inverter driving the next gate
    logic = []
    for row in range(6):
        y = 8.1 + row * 5 * ROW
        orient = "N" if row % 2 == 0 else "FS"
        for column in range(40):
            x = 1.0 + column * 4.0
            name = f"u_logic.g{row}_{column}"
            master = "INVx1_ASAP7_75t_R" if column % 2 == 0 else "NAND2x1_ASAP7_75t_R"
            components.append((name, master, x, y, orient))
            logic.append((name, master))
    for index in range(0, len(logic) - 1, 2):
        driver, _ = logic[index]
        load, _ = logic[index + 1]
        nets.append([f"n{index}", [(driver, "Y"), (load, "A")]])
    components.append(("TAP_0", "TAPCELL_ASAP7_75t_R", 80.0, 0.0, "N"))
    components.append(("FILLER_0", "FILLER_ASAP7_75t_R", 80.0, 28.08, "FS"))

    # spare groups in three rows around their centres
    for number, centre_x in enumerate(GROUP_X):
        group = f"g{number:02d}"
        if variant == "no_group" and group == "g01":
            continue
        prefix = f"spare_{group}"
        cells = GROUP + [("tielo", "TIELOx1_ASAP7_75t_R", [], 0.162)]
        members = []
        offset = {-1: 0.0, 0: 0.0, 1: 0.0}
        for index, (kind, master, inputs, width) in enumerate(cells):
            row = index % 3 - 1
            x = centre_x - 2.0 + offset[row]
            offset[row] += width
            y = GROUP_Y + row * ROW
            components.append((f"{prefix}_{kind}", master, x, y, "N" if row == 0 else "FS"))
            members += [(f"{prefix}_{kind}", pin) for pin in inputs]
        members.append((f"{prefix}_tielo", "L"))
        if variant == "untied" and group == "g02":
            members.remove((f"{prefix}_nand2", "B"))
            nets[10][1].append((f"{prefix}_nand2", "B"))
        if variant == "driving" and group == "g03":
            nets[20][1].append((f"{prefix}_xor2", "Y"))
        nets.append([f"{prefix}_lo", members])

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN fqs ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {dbu(161.0)} {dbu(30.24)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, members in nets:
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in members)
        lines.append(f"    - {name} {pins} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for variant in ("good", "no_group", "untied", "driving"):
        (out / f"{variant}.def").write_text(layout(variant))


if __name__ == "__main__":
    main()
