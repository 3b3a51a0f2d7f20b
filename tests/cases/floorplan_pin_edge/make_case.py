#!/usr/bin/env python3
"""Write the bad inputs of this case from a flow folder after the scan swap.

fqs.def.gz is scan_swap.def without its nets and with enq_hdr[0]
moved to the south edge. floorplan_over.rpt is floorplan.rpt with the
control area planned at 65%, floorplan_small.rpt plans the core of
151.200 by 226.800 um that the re-spin's netlist alone would size, and
floorplan_sized.rpt sizes the derivative's core of 165.564 by 248.400 um.
"""
import gzip
import pathlib
import re
import sys

flow = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
case = pathlib.Path(__file__).parent

text = (flow / "scan_swap.def").read_text()
text = re.sub(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
text = re.sub(r"^NETS \d+ ;.*?^END NETS\n", "NETS 0 ;\nEND NETS\n", text, flags=re.S | re.M)
pin = re.compile(r"(- enq_hdr\[0\] \+ NET enq_hdr\[0\].*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S)
text, count = pin.subn(lambda found: f"{found.group(1)}60000 42{found.group(4)}N", text, count=1)
if count != 1:
    sys.exit("make_case: enq_hdr[0] not found")
with gzip.open(case / "fqs.def.gz", "wt", compresslevel=9) as handle:
    handle.write(text)

record = (flow / "floorplan.rpt").read_text()
(case / "floorplan.rpt").write_text(record)
over, count = re.subn(r"^control_density \S+$", "control_density 0.650", record, flags=re.M)
if count != 1:
    sys.exit("make_case: no control_density in floorplan.rpt")
(case / "floorplan_over.rpt").write_text(over)

small = re.sub(r"^core_width_um \S+$", "core_width_um 151.200", record, flags=re.M)
small, count = re.subn(r"^core_height_um \S+$", "core_height_um 226.800", small, flags=re.M)
if count != 1:
    sys.exit("make_case: no core_height_um in floorplan.rpt")
(case / "floorplan_small.rpt").write_text(small)

# the derivative's sized core, held against the release floorplan
sized = re.sub(r"^sized_core_width_um \S+$", "sized_core_width_um 165.564", record, flags=re.M)
sized, count = re.subn(r"^sized_core_height_um \S+$", "sized_core_height_um 248.400", sized, flags=re.M)
if count != 1:
    sys.exit("make_case: no sized_core_height_um in floorplan.rpt")
(case / "floorplan_sized.rpt").write_text(sized)
