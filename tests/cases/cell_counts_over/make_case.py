#!/usr/bin/env python3
"""Write the two small layouts of the cell count case (generated, committed with this script)."""
from pathlib import Path

HERE = Path(__file__).parent


def layout(name, hold, function):
    parts = [("TAPCELL_ASAP7_75t_R", f"tap_{index}") for index in range(2)]
    parts += [("FILLER_ASAP7_75t_R", f"fill_{index}") for index in range(3)]
    parts += [("NAND2x1_ASAP7_75t_R", f"spare_g00_nand2"), ("TIELOx1_ASAP7_75t_R", "spare_g00_tielo")]
    parts += [("HB4xp67_ASAP7_75t_R", "input1")]
    parts += [("HB1xp67_ASAP7_75t_R", f"hold{index}") for index in range(hold)]
    parts += [("INVx1_ASAP7_75t_R", f"_{index}_") for index in range(function)]
    lines = ["VERSION 5.8 ;", "DESIGN fqs ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(parts)} ;"]
    lines += [f"    - {instance} {master} + PLACED ( 0 0 ) N ;" for master, instance in parts]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    Path(HERE, name).write_text("\n".join(lines))


layout("hold_over.def", hold=4, function=1)
layout("cells_over.def", hold=1, function=6)
