Implementation plan
===================

The ``fqs`` block is the trimmed-header fair queue of one 800GbE egress port,
hardened flat on ASAP7 at 830 MHz (1.205 ns) with twelve SRAM macros. Its
behaviour at the ports and registers is specified in doc/interface.rst. This
document gives the structure that implements it, the floorplan and clocking,
and the sizes and margins they are derived from. Figures name the run that
produced them, and the runs are recorded in runs/. It describes release
2.0, which implements the block again from RTL that holds ``STATUS`` bit 2.
Release 1.2 had added that bit as an ECO on the routed database of release
1.1 (doc/release_1.2.rst), and release 2.0 keeps release 1.2's outline,
pins and macro placement. Release 2.1 holds the memory enables off in scan
shift, as a metal-only ECO on release 2.0's layout (doc/eco.rst).

Units
-----

Each unit is one module in its own file under rtl/.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fqs``
     - top level: reset synchronizers, port opening, event pulses, wiring
   * - ``fqs_enq``
     - input register, flow-key hash, charged length
   * - ``fqs_flow_state``
     - per subqueue: two interleaved lists (head, head length and tail
       each), head and tail parity, deficit, head stamp
   * - ``fqs_drr``
     - deficit round robin pick, pick queue, grant handling, class status
   * - ``fqs_evict``
     - head age matrix, oldest-head search, telemetry report
   * - ``fqs_free_map``
     - 512-bit free map, lowest free slot per bank, bank of each
       subqueue's latest arrival, write bank choice
   * - ``fqs_link_mem``
     - two link-memory copies, lane masks, read-after-write bypass
   * - ``fqs_pool``
     - two header-pool banks, write staging, read address register, read
       data bank select
   * - ``fqs_deq``
     - dequeue output register
   * - ``fqs_apb``
     - APB registers, configuration and snapshot handshakes, counters
   * - ``fqs_tap``
     - IEEE 1149.1 TAP, IDCODE, BYPASS, MBIST control and status
   * - ``fqs_mbist``
     - March C- engine over all twelve macros at the core clock
   * - wrappers
     - ``fqs_sram_256x128``, ``fqs_sram_256x64``, ``fqs_rf_128x64`` (test
       multiplexer and local comparator), ``fqs_clock_gate``, ``fqs_sync``,
       ``fqs_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Instances
   * - header banks 0 and 1, bits 127:0 to 511:384
     - ``fakeram_256x128``
     - 8
     - ``u_pool/u_bank{0,1}_hdr{0..3}``
   * - descriptor banks 0 and 1
     - ``fakeram_256x64``
     - 2
     - ``u_pool/u_bank{0,1}_desc``
   * - link memory, dequeue and eviction copies
     - ``fakeregfile_128x64``
     - 2
     - ``u_link/u_copy_deq``, ``u_link/u_copy_evict``

Slot s lives in bank s[8], word s[7:0]. Each bank is accessed at most once
per edge, because the arrival is always written into the bank that is not
read at that edge. Link word s[8:2] holds four 16-bit lanes, and lane s[1:0]
holds the next slot of the same list (bits 8:0) and its charged length (bits
15:9). The macros have a typical view only. The project supplies its own
simulation model of each macro in tb/macros/, because the kit's model of the
register file has other ports.

Pipeline
--------

Step n of the specification is cycle n of the core. An arrival is captured
at edge n-1, handled in step n, and written into the pool at edge n+1 from a
staging register. A grant in cycle n is taken straight from the port into
the pick queue, registered as a read request at edge n, registered again
beside the pool at edge n+1, read at edge n+2, selected by bank and
registered at edge n+3, and driven in cycle n+4.

Two loops must close in one cycle so that a subqueue can be served in
consecutive steps:

* the link loop: link-memory read data, lane select and bypass, back to the
  read address of either copy;
* the pick loop: victim masking of the nonempty flags, stay test, 32-way
  round-robin find, length multiplexer and deficit update.

The victim search works from flops only (occupancy-at-threshold flag,
nonempty flags, age matrix), so it runs beside the round-robin find rather
than ahead of it. Each subqueue keeps two interleaved lists, so the eviction
can take a subqueue's first header and the pick its second in one step, each
advancing its own list with one read of its own link copy.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - capture
     - mbist
     - shift
   * - ``clk``
     - 1.205 ns
     - 1.205 ns
     - 1.205 ns
     - 10 ns
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

The three clocks are asynchronous to each other. Uncertainty is 36 ps for
setup and 8 ps for hold. Setup is signed off at SS (0.63 V, 100 C), hold at
SS and FF, with 5% OCV, extracted parasitics and a 10% derate on the macros.
The modes are ``func``, ``shift`` (``test_mode`` and ``scan_en`` at 1),
``capture`` (``test_mode`` at 1, ``scan_en`` at 0) and ``mbist``, each with
its own SDC under constraints/. Crossings between the clocks keep a bound of
set_max_delay with -ignore_clock_latency and no hold check.

Hold at the ports
-----------------

Port budgets count from the clock arrival of the register nearest the mean
arrival of the clock's registers, which the sign-off helper picks in each
timing session from the arrivals it sees. Sign-off reads its parasitics
before the constraints and loads one corner a session. Every stage of the
flow therefore reads the constraints after it has estimated or extracted
its wires, and the last stage of the flow (``eco``) works one corner at a
time on the extracted routed layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Work
   * - ``eco_setup``
     - slow
     - repairs setup below 5 ps, slew, and hold below the hold margin
   * - ``eco``
     - fast
     - repairs hold below the hold margin
   * - ``eco_check``
     - slow
     - stops the flow if setup is under 5 ps or hold under 0 after the hold
       repair

Hold repair in every stage takes only the ends that miss its margin. The
clock tree and global routing stages repair only real misses (margin 0) on
estimated wires, because the reference register they see with both corners
loaded is not sign-off's.

The hold margin of the last stage is 8.5 ps: 5 ps that the chip's flat
timing may read below the block's own (4 to 6 ps were seen in a flat top of
this kit), which is the sign-off goal for hold, and 3.5 ps by which the
flow's extraction may read hold on the enqueue port paths above sign-off's
parasitics with the same reference register. With gate inputs timed alone
the flow read 2.9 ps above sign-off on the repaired RTL's layout (runs
rel22 and rel22c); on release 1.1 it read 2.2 ps on the worst of five
paths. A margin of 10 ps left +7.0 ps at sign-off but took 369 hold cells,
over the limit of 300 below; 8.5 ps took 281.

An enqueue input counts from the early clock of the reference register and
is caught on the late clock of its own register. At FF that takes about 7 ps
on each side (the 5% derate of a 140 ps latency), with 8 ps of uncertainty and
about 3 ps of hold time, against the 12 ps of a BUFx2 port buffer, so every
such path needs about 13 ps more at zero skew and 20 ps more with the 7 ps
margin. The port buffer of every ``clk`` data input (``enq_valid``,
``enq_hdr``, ``enq_desc`` and ``scan_in[0]`` to ``scan_in[30]``) is
therefore the delay cell HB4xp67 (about 38 ps at FF and 75 ps at SS),
dont_touch so that no repair resizes it. Setup on these inputs keeps about
500 ps at SS. ``deq_grant`` fans out to several registers and keeps a
regular buffer.

Each reset port asserts asynchronously and is released by a reset
synchronizer in its own domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, except the TAP flops,
which are reset asynchronously by ``trst_n`` so that the TAP is reset with
``tck`` stopped. The TAP flops and the reset synchronizers stay off the scan
chains. In test mode the synchronizers are bypassed and every clock gate is
forced on.

Sizes
-----

``NUM_SUBQUEUES`` was set from the first synthesis (runs/01_subqueues.rst).

.. list-table::
   :header-rows: 1

   * - Subqueues
     - Cells after synthesis
     - Registers
     - Expected instances after layout
   * - 64
     - 56,843
     - 10,182
     - about 77,000
   * - 32
     - 33,238
     - 6,036
     - about 53,000

The layout allowance is about 20,000 instances: hold buffers on the 1,554
macro inputs (about five each), taps and endcaps, port buffers, the clock
tree and repair. 32 subqueues land nearest the estimate of 50,000 instances,
so ``NUM_SUBQUEUES`` is 32. The throughput does not depend on it.

Scan uses 31 chains on ``clk`` and one on ``pclk`` (chain 31), each of at
most 400 flops. With 32 subqueues the ``clk`` domain holds about 5,700 scan
flops, 189 or 190 a chain after stitching.

Floorplan
---------

The die is a rectangle 3:2 taller than wide. Its core area is the area of
the netlist as it enters placement, divided by the starting utilization of
53%: the cells after synthesis (4,365 um2), the growth of the flops that are
swapped for scan flops (436 um2), the taps (197 um2) and the macros (13,202
um2). Repair, the clock tree and hold buffers come later and raise the
utilization. The script flow/floorplan.tcl computes the outline from the
netlist and records its figures in floorplan.rpt. It gives a core of 151.3
by 227.1 um and a die of 153.5 by 229.2 um (35,179 um2). At global
placement the utilization is 54.0%, because the port buffers (358 um2) are
added with the pins.

Release 2.0 keeps release 1.2's outline, so that the chip's floorplan and
the block's abstract do not change: a core of 151.308 by 227.070 um and a die
of 153.468 by 229.230 um. Its netlist (32,488 cells after synthesis, 4,331
um2 of standard cells by their LEF sizes, against 33,474 cells and 4,365 um2
in release 1.1) would size a core of 151.200 by 226.800 um alone, so the
planned utilization in the kept outline is 52.9%. The floorplan script still
sizes the netlist and records both figures in floorplan.rpt. Every pin is
placed at the position, layer and shape that release 1.2's abstract
(views/eco/fqs.lef) gives it, and the floorplan stops if a port has no pin
there or the abstract has one that the design lacks. ``make check-abstract``
compares the new abstract with release 1.2's and allows no difference in
size, pins or obstructions.

Each region must then hold its own cells at the end of the flow below a
density ceiling of 60%. In run outline-53 the global router met the capacity
of a gcell edge only where the cell density of the 10 um window around it
was 63% or more (the lowest tenth of the 160 congested edges; the median was
75%), and it had no overflow. The estimate for each region takes its own
logic with 12% for repair and the tree, plus its share of the taps. The
edge strips also take one buffer a port, and the pin channels take the hold
buffers of the macro inputs (five a pin). The free map hands out the pool
addresses, so it is counted with the pool registers in the pin channels,
where the placer had put three quarters of it in run outline-53.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Density at the end of the flow
   * - west and east strips
     - 9.85 um wide
     - 22.8% and 22.9%
   * - pin channels of the cluster
     - 6,065 um2
     - 17.7%
   * - control area below the cluster
     - 7,618 um2 outside the link memories
     - 58.8%

The control area binds, and the pool cluster takes 168.5 um of the core
height (74%).

Data flows west to east. Enqueue pins are placed on the west edge and
dequeue pins on the east edge, both beside the pool cluster. APB, telemetry,
test, clocks and resets are on the south edge. Horizontal pins use M4 and
M6, vertical pins M5 and M7.

The ten pool macros form one cluster at the top of the core, in five
columns. Bank 1 stands ten M4 pitches (0.48 um) below bank 0, because a
memory's lowest pin is too close to the obstruction of a memory that abuts
it (runs/bank_abutment.rst). Each column holds one 128-bit slice of both banks, bank 0 above
bank 1, so a slice's write data and read select stay in one channel. The
macros' pins are all on their left edge in M4, so the four header columns
are placed in two face-to-face pairs (the left one of each mirrored) around
shared 16 um pin channels, and the descriptor column has a channel of its
own. Over the macros the two 576-bit buses can only use M6, because M5 and
M7 run north to south. The cluster is 168 um tall, which gives 2,625 M6
tracks, and the power grid takes 12 of every 84 of them, leaving about 2,250
for about 1,150 bus wires.

The control area lies below the cluster. It holds the flow state, the pick
logic, the age matrix, the free map and the two link-memory copies, which
are placed face to face at its centre. Every macro has a 2 um keep-out.

Power grid and IR drop
----------------------

Signals use M1 to M7 and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 straps at 2.16 um, M6 straps at 5.4 um, and an M8 and M9 mesh of
1.6 um straps at 5.2 um, the densest that the layer rules allow. M7 straps
lie at 10.8 um over the cluster and at 4.32 um over the two edge strips and
over the span of the link memories.

Supply enters from bumps at a 50 um pitch, the first 25 um in from the
southwest corner, VDD and VSS alternating in a checkerboard (VDD where the
column and row indices add to an even number). On a die 153.5 um wide and
229.2 um tall the bumps fall in three columns and five rows, eight VDD and
seven VSS, and the top row lies partly off the die. Each bump is modelled
as feed points on the M9 straps under a 25 um footprint, written by
scripts/power_sources.py into signoff/power_sources.toml.

The static IR limit is 3% at 1.25 times the virus power, which is 2.4% at
the virus power itself. An early estimate on the first placement at 64 mW,
with the current spread by cell activity, gave 1.09% on VDD and 1.46% on
VSS, after a first mesh at a 10 um pitch had given 2.07% on VSS in the
corner farthest from a VSS bump (runs/early_ir.rst), so the mesh is packed
as tight as its rules allow. The sign-off IR check on the virus run, with
the SRAM draw of the requirements added, found the worst drop in the edge
strips beside the port registers, whose enqueue inputs carried chains of
hold buffers. The straps over the strips and the link memories, the delay
cells for hold repair and the spread clock buffers halved it
(runs/ir_hot_spots.rst, maps in doc/ir).

Test
----

Flops are swapped for scan flops after the floorplan and stitched by
location after global placement. ``scan_en`` gets a buffer tree. ASAP7's
scan flop has only an inverted output, so every chain records its
inversion. Every flop is on a chain except the TAP flops, the two reset
synchronizers and the spare flops, which have every input tied and drive
nothing. Other synchronizers are on the chains, the three registers of
``STATUS`` bit 2 among them (``u_apb.evicting`` on a ``clk`` chain, the two
stages of ``u_apb.u_sync_evicting`` on chain 31), and no chain ends on a
synchronizer's first stage. The MBIST runs March C- over all twelve macros in
parallel, 2,564 cycles from start to end, and is started and read through the
TAP.

Two simulations of the final netlist check scan. The flush shifts a
pseudo-random stream through every chain. The capture check holds
``test_mode`` at 1, ``trst_n`` at 0 and the resets released, shifts a
pseudo-random pattern into all 32 chains with random values on the
functional inputs, drops ``scan_en`` for one ``clk`` pulse followed by one
``pclk`` pulse, and unloads while the next load goes in. It fails on any
unknown bit shifted out, and names the chain, the position and the flop.
Every flop on no chain other than the TAP's is held unknown through capture,
so the bypass of the reset synchronizers is checked as well. The APB address
steps through the register map from load to load, and 2,048 loads are run,
because the read of a single ``STATUS`` bit comes about once in 300 loads.
The memories are preset to 0 once the first load is in, the state that
March C- leaves, since shifting writes them with enables from the chains.
Without the preset they add unknown captures in the first loads, which the
check counts and reports.
On release 2.1's layout, whose memories are idle in shift, the check runs
the memory test through the TAP before the first load and presets nothing.

Spare cells
-----------

Spare cells let a late change be made in the metal layers alone. Release
1.2's change took 64 cells: a 10-bit comparator (20 gates of XNOR, AOI and
OAI kind), three flops, multiplexer and AOI logic, two inverters and
buffers. A group therefore holds two SDFHx1 scan flops, two INVx2, one each
of BUFx2, NAND2x1, NOR2x1, XNOR2x1, XOR2x1, AOI22x1, OAI22x1 and AO22x1, and
one TIELOx1, all RVT, so five or six neighbouring groups can take a change
of that size. A spare inverter on the tie net gives a constant one, so no
TIEHI cell is placed. Every input of a group, the flops' D, SI, SE and CLK
included, is tied to its TIELO, and every output is left open. The spare
flops are therefore on no scan chain and no clock tree. Instances and tie
nets are named ``spare_gNN_*``, and every figure counts them apart from the
function's cells.

flow/spares.tcl places the groups after detailed placement, in free sites
found by query of the rows, the placed cells, the blockages and the 2 um
macro keep-outs. No standard cell of the final layout may lie more than 30
um (Manhattan, from its centre to the mean of the group's cell centres) from
the nearest group. The clock tree, repair and legalization still add and
move cells after this stage, so the script covers every free site of the
standard-cell area, within 28 um of a group and within 24 um in the control
area below the cluster, where the APB, DRR and eviction logic lies and late
changes land. Groups are chosen from a 3 um grid of places with free room, by
a greedy cover refined in 1,500 rounds with a fixed seed. The two edge strips
and the three pin channels are 168 um tall and need three to five groups
each whatever their cell count, the control area needs 13 and the
descriptor column two, so the block holds 35 groups of 13 cells: 455 cells,
1.2% of its standard cells, above the 1% aimed at because of the 30 um rule.
The spare cells are fixed, and the gates, tie cells and tie nets are
dont_touch. The flops are left free, since the clock tree builder stops on a
dont_touch flop. ``make check-spares`` measures the rule on the final layout
and fails on an untied input or a loaded output.

Verification
------------

The specification and the reference model (model/fqs_model.sv) come before
the RTL, and the self-checking testbench (tb/fqs_tb.sv) is written from the
specification by a different author than the RTL. Its workload run is the
power virus, which also gives the activity for power and IR drop.

RTL freeze
----------

The RTL is frozen at commit 1e26c69. Synthesis of it gives 33,474 cells
(6,037 registers) and 17,299 um2 with the macros, and the floorplan counts
4,365 um2 of standard cells by their LEF sizes. At 53% starting utilization
and 3:2 the netlist entering placement gives a core of 151.3 by 227.1 um and
a die of 153.5 by 229.2 um. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

Release 2.0's RTL is that RTL with ``STATUS`` bit 2 (commit d7ae462), whose
reason is the change request of release 1.2 (review rows E1 to E9 in
doc/design_review.rst). Synthesis of it gives 32,488 cells (6,040 registers)
and 17,265 um2 with the macros.

Derivative fqs_sq64
-------------------

``fqs_sq64`` is the same block at the requirements' own count of 64
subqueues, in an outline of its own, at the same clock, throughput, modes,
pins and targets. Its RTL is the block's RTL in rtl/ (which holds release
2.1's memory gating, synthesized rather than made from spare cells) with
the derivative's patch in sq64/, which sets ``NUM_SUBQUEUES`` to 64. The
bench and the model take the count from the package. ``make sq64-tree``
copies the design and bench to build/sq64/tree and applies sq64/rtl.patch
and sq64/bench.patch in that order, and every derivative target runs the release
flow in build/sq64/flow with the derivative's settings. The top module stays
``fqs``, with the same ports.

Synthesis of the derivative gives 57,774 cells (10,186 registers, 128 clock
gates) and 20,554 um2 with the macros, against 32,488 cells (6,040 registers,
64 clock gates) for release 2.0. The flow state holds 3,984 registers and
the eviction logic, with its age matrix, 3,233. The synthesis estimate of the
layout meets the clock with 1 ps to spare, and its latest path runs from a
subqueue's nonempty flag through the pick into another subqueue's head slot.

The two one-cycle loops keep their structure. The pick loop gains one level
in the prefix OR of the round-robin find (six instead of five) and a 64-way
instead of a 32-way multiplexer for the head slot and length, and the
victim search compares 64 heads through the age matrix. A registered group
flag or group candidate would act on the state of the step before, and pick
an emptied subqueue or the wrong victim (review row D1), so neither loop is
restructured unless a placed run shows a miss, and then only after review
rows of its own.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the derivative's core from its own netlist, as
for release 1.1, and does not keep release 1.2's outline. The netlist
entering placement takes 21,792 um2: 7,620 um2 of synthesized cells, 739
um2 of scan growth for 10,136 flops, 231 um2 of taps and 13,202 um2 of
macros. At 53% and 3:2 that gives a core of 165.564 by 248.400 um and a die
of 167.724 by 250.560 um (42,025 um2, 1.19 times release 2.0's). The
netlist of the repaired RTL sizes a core of 165.402 by 248.130 um and a die
of 167.562 by 250.290 um (41,939 um2) by the same rule. The sign-off goal on
``die_area_um2`` is 41,605 to 42,445 um2 (1%), and the floorplan check
holds the same range.

The pool cluster keeps its five columns, its 16 um pin channels and its
place at the top of the core, centred in the wider die, so each edge strip
is 16.98 um wide instead of 9.85. The cluster is still 168.5 um tall, and
the area south of it grows from 58.5 to 79.8 um. The two 576-bit buses keep
M6 over the cluster, where the grid leaves about 2,250 of 2,625 tracks.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Density at the end of the flow
   * - west and east strips
     - 16.98 um wide
     - 38.3% each with the control spill
   * - pin channels of the cluster
     - 6,065 um2
     - 17.7%
   * - control area below the cluster
     - 11,951 um2 outside the link memories
     - 60% after the spill

The control logic at 64 subqueues (8,485 um2 with growth and taps) is more
than the area south of the cluster holds at the 60% ceiling. The placer
spreads to a density of 60%, so the excess (1,314 um2) is budgeted to the
two edge strips, which have the room. No region or fence sends it there,
and the placer may put it at the foot of the pin channels instead (review
row D3), so the budget is judged by the global router's overflow. The
floorplan script computes the spill and stops if a strip would then exceed
the ceiling. Its report (floorplan.rpt) gives the figures of the table.

Pins keep the edges, layers, shapes, order and spacing of release 1.2's
abstract. The west and east pins keep their distance from the top edge, so
they still face the cluster, and the south pins keep their distance from the
die's vertical centre line. Shifts are rounded to whole steps of 0.192 um, a
multiple of the M4 to M7 track pitches, so every pin stays on its tracks.
On the die of the repaired RTL the west and east pins move up by 21.120 um
(21.312 um on the first netlist's die) and the south pins east by 7.104 um.

Power and clock
~~~~~~~~~~~~~~~

The grid has the same layers, widths and pitches, laid span by span from the
derivative's own macro positions. The bump grid (50 um pitch, first bump 25
um from the southwest corner, VDD and VSS alternating) gives three columns
and five rows on the larger die, eight VDD and seven VSS as before, and the
top row now lies on the die. The east strip is 43 um from the third bump
column, so the northeast and southeast corners are about 50 um from a VDD
bump and about 87 um from a VSS bump. In release 2.0 the northeast corner
was 29 and 61 um from them, and the southeast corner already 80 um from a
VSS bump.
The feed points are written by scripts/power_sources.py into
signoff/sq64/power_sources.toml. The virus power rises with the 4,146 more
registers and 64 more clock gates, and the drop is judged against the
locked 2.4% per rail. The release goal is set from the measured figure.

The clock tree settings are release 2.0's. The tree takes about 10,200
sinks and 128 gates, so its insertion delay and the hold repair at FF are
read from the derivative's own runs, with at most 1% of the standard cells
as hold cells (release 2.0 needed 249, 0.65%). Standard cells other than
spares and taps may grow 20% over synthesis, against 17.3% on release 2.0
(32,488 to 38,122). Scan stitches 32 chains of at most 400 flops, about 320 on
each ``clk`` chain. A chain hop between flops behind different clock gates
sees the gates' skew. On the first derivative layouts 404 of the 421 hold
cells on scan inputs sat on such hops, which were 4,492 of the 10,130 hops,
so the derivative's stitch (``SCAN_ORDER=domain``) takes the flops of one
clock net together within each half slice of a chain, the nets in the order
of their mean height. Hold cells fell from 699 to 106 (runs/sq64_closure.rst). Spare cells follow release 2.0's rule (0.5 to 1% of the
cells where the 30 um rule allows, every cell within 30 um of a group).

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/fqs_sq64.toml signs the derivative off with the locked limits of
fqs_sq64 and goals of its own: the die area above, setup at SS of at least
+50 ps and hold at FF of at least +5 ps in every mode, and coverage and
mutant bars as for release 2.1. Equivalence holds ``scan_en`` at 0, where
the gate is a wire, so it proves the rest of the netlist but not the gate
(review row D6). The gate is covered by the ``scan_hold`` run of the bench
on the RTL and in sign-off's gate-level simulation of the final netlist, and
by the scan flush's memory-enable check on the final netlist. The derivative
has its own ``ID`` (0x4651_5302) and ``IDCODE`` (0x1F05_2001), set in
sq64/rtl.patch, and sq64/bench.patch gives the bench the same values.
``make signoff`` signs off release 2.0, its ECO 2.1 and fqs_sq64 one after
the other. Continuous integration adds the derivative's lock, design and
bench checks, its flow through global placement with the floorplan check,
the equivalence of its placed netlist and its placed early check.

Release 2.0's flow reads setup about 24 ps below sign-off at SS. The cause
is taken from one path in both reports before closure at 64 subqueues, and
corrected for the derivative only where release 2.0 still rebuilds byte for
byte.

The derivative was closed in four flow runs and one sign-off run
(runs/sq64_closure.rst). The router needed the wide-metal spacing between
the back-to-back header columns, the repair margins were raised to 50 ps
before routing and 40 ps after, and the chains were ordered by clock net.
Run record-sq64 then gave +92.4 ps of setup at SS and +5.7 ps of hold at
FF, 68.4 mW at the virus and 0.83% of IR drop on the worst rail, and left
one goal open: 27 of 30 mutants caught, with three survivors that the
sign-off's proof does not finish at this size (signoff/pending).

That layout carried 21.7% SLVT cells, where release 2.0 ends at 3.2%. The
repair after the clock tree, aiming at 50 ps on placement estimates, had
swapped 4,555 cells to SLVT on paths that the routed layout then timed
90 to 400 ps above the goal (runs/sq64_leakage.rst). The derivative's
leakage counts 64 times on the switch die, so its share is held to 12% by
the own check, against the requirements' 25%. The tree's repair keeps
release 2.0's 10 ps. Global routes read about 12 ps under the routed wires
and sign-off read 2 ps above the flow's last stage on that layout, so setup
repair aims at 45 ps on global routes and 55 ps on the routed layout. The
routed layout then gives slack above 60 ps back to leakage: each SLVT cell
off the clock nets goes to RVT, or else LVT, where the slack through its
output stays above 60 ps (``ECO_VT_MARGIN``), and a repair by threshold
voltage alone mends the ends that a neighbour's swap pushed under it, and a
swapped driver of a net over the slew limit goes back to SLVT. The
flavours share footprints and pins, so no wire changes.

Hold repair at FF cannot see that slack. A hold cell on a memory's read
address cost 69 ps at SS where the recovery had left 65 ps
(runs/sq64_repaired_layout.rst), so hold repair keeps off every net whose
loads all have under 150 ps of setup at SS (``ECO_HOLD_KEEP``) and pads the
short branch of such a path instead.

Speed grade fqs_900
-------------------

``fqs_900`` is release 2.1's block timed for 900 MHz, with ``clk`` at 1.111
ns in func, capture and mbist and at 10 ns in shift, ``pclk`` at 10 ns and
``tck`` at 20 ns. It keeps release 2.0's outline, pins and abstract, and the
chip can take either grade in the same place. The top module stays ``fqs``
with the same ports. Its RTL is the block's RTL in rtl/, which gates the
memory enables in the synthesized netlist rather than with spare cells.
``make 900-tree`` copies the design and bench to build/900/tree and applies
900/bench.patch,
and ``make 900-TARGET`` runs the release flow in build/900/flow with the
settings of the speed grade. Each mode's SDC comes from constraints/900,
where the release files have ``clk_period`` set to 1111 (the shift file is
unchanged). The port budgets and the crossing bounds are set from the
period and follow it.

signoff/fqs_900.toml signs the grade off against the locked limits in
signoff/fqs_900.limits.toml, which hold the die area to release 2.0's die
(35,170 to 35,190 um2). The configuration's goals are +30 ps of setup at SS
and +5 ps of hold at FF in every mode, 1.19% of static IR drop on the worst
rail, and release 2.1's coverage and mutant bars.

Behaviour at the ports and registers is release 2.1's. No pipeline stage is
added, because the specification drives every header four cycles after its
grant, and the bench checks that on every header. 900/bench.patch sets the
period in the design description, which sign-off passes to every bench run,
so the throughput figures and the virus window are those of 900 MHz. The
bench runs ``clk`` at 1.112 ns, because the simulator's 1 ps precision
rounds the half period up, and sign-off accepts that period.

Budgets by group of ends
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path loses the whole 94 ps by which the period
shrinks, since the uncertainty, the setup times and the clock arrivals stay
as they are. The first measurement timed the routed layouts of release 2.0
and release 2.1 at 1.111 ns before any change (runs v1_20 and v1_21,
runs/900_first_measurement.rst) and read -31.45 ps of setup at SS on both.
The table lists every group of ends that run v1_21 put under +100 ps, and
the port classes follow below. The figures at 1.205 ns come from release
2.1's sign-off reports, whose +62.5 ps and +72.5 ps on the gated enables are
the figures of run record-2.1. The need is what a group lacks for the +30 ps
goal. Slacks are worst setup at SS over func, capture and mbist, in ps.

.. list-table::
   :header-rows: 1

   * - Group (end pins)
     - Release 2.1, 1.205 ns
     - Share of the 94 ps lost
     - Release 2.1, 1.111 ns (v1_21)
     - Need
     - fqs_900 (p900-1)
     - Closed by
   * - pick into the deficit registers (``u_drr.deficit_*``)
     - +62.5
     - all
     - -31.5
     - 61.5
     - +71.5
     - synthesis and repair at 1.111 ns
   * - pick into the head slot (``head_slot_reg``)
     - +62.6
     - all
     - -31.4
     - 61.4
     - +73.7
     - synthesis and repair at 1.111 ns
   * - eviction (``u_evict``)
     - +63.3
     - all
     - -30.7
     - 60.7
     - +72.4
     - synthesis and repair at 1.111 ns
   * - pick into the head length (``head_len_reg``)
     - +63.5
     - all
     - -30.5
     - 60.5
     - +97.3
     - synthesis and repair at 1.111 ns
   * - link write data and masks (``wdata_in``, ``wmask_in``)
     - +65.0
     - all
     - -29.0
     - 59.0
     - +84.2
     - synthesis and repair at 1.111 ns
   * - free map (``u_free``)
     - +68.0
     - all
     - -26.0
     - 56.0
     - +72.5
     - synthesis and repair at 1.111 ns
   * - other pick registers (``u_drr``)
     - +70.0
     - all
     - -24.0
     - 54.0
     - +81.1
     - synthesis and repair at 1.111 ns
   * - subqueue debt (``debt_reg``)
     - +70.9
     - all
     - -23.1
     - 53.1
     - +84.3
     - synthesis and repair at 1.111 ns
   * - ``u_copy_evict`` enables (``wen_in``, ``ren_in``)
     - +72.5
     - all
     - -21.5
     - 51.5
     - +173.2
     - the synthesized gate in place of the ECO's spare NAND2x1 and INVx2
   * - other flow state (``u_flow``)
     - +77.7
     - all
     - -16.3
     - 46.3
     - +86.7
     - synthesis and repair at 1.111 ns
   * - ``u_copy_deq`` addresses (``raddr_in``, ``waddr_in``)
     - +79.3
     - all
     - -14.7
     - 44.7
     - +94.4
     - synthesis and repair at 1.111 ns
   * - ``u_copy_deq`` enables (``wen_in``, ``ren_in``)
     - +83.0
     - all
     - -11.0
     - 41.0
     - +162.4
     - the synthesized gate in place of the ECO's spare NAND2x1 and INVx2
   * - clock-gate enables (ICG ``ENA``)
     - +95.5
     - all
     - +1.5
     - 28.5
     - +79.5
     - synthesis and repair at 1.111 ns
   * - link registers (``u_link``)
     - +124.1
     - all
     - +30.1
     - none
     - +99.5
     - no repair needed
   * - ``u_copy_evict`` addresses (``raddr_in``, ``waddr_in``)
     - +133.1
     - all
     - +39.1
     - none
     - +153.5
     - no repair needed
   * - APB registers (``u_apb``)
     - +152.0
     - all
     - +58.0
     - none
     - +191.1
     - no repair needed
   * - header banks, write data (``wd_in``)
     - +172.1
     - all
     - +78.1
     - none
     - +240.3
     - no repair needed

Every other group keeps more than +100 ps in both runs. In run v1_21 the
pick paths are chains of 24 to 28 cells from a subqueue's nonempty flag, and
none of the groups' worst paths starts at a memory.

Release 2.1's link write enables lost 46.5 ps (``u_copy_deq``) and 47.2 ps
(``u_copy_evict``) through the ECO's ``spare_g13_nand2`` and
``spare_g13_inv1``, which drive both ``wen_in`` pins. Moving the memory gate
onto the early operand of the enable in the RTL was planned to win that
back. In the speed grade the gate is synthesized with the rest of the
netlist, and the two enables keep +162.4 and +173.2 ps. No report calls for
the change, and it is not made. 900/rtl.patch does not exist, and the build
applies it after release 2.1's patch once it does.

Memory pins
~~~~~~~~~~~

The memories have a typical view only. Their figures are the same at every
corner and are derated by 10% each way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical view
     - SS, late
     - FF, early
   * - clock to output
     - 218 ps
     - 239.8 ps
     - 196.2 ps
   * - setup
     - 50 ps
     - 50 ps
     - 50 ps

Each memory's clock pin has a BUFx8 of its own one level below the register
leaves, and sees the clock 20 to 25 ps before the mean register arrival (run
macro-bufx8, runs/macro_clock.rst). A path into a memory pin is therefore
budgeted at the period less 36 ps of uncertainty, 50 ps of setup and 25 ps
of early clock, which leaves about 1,000 ps from the launching register's
clock pin at 1.111 ns. A path out of a memory gains the early launch and
spends 239.8 ps in the memory at SS, which leaves about 855 ps for the logic
and the capturing register's setup. The link loop takes 16 cells from
``u_copy_deq`` and 22 cells from ``u_copy_evict`` in that time. The flow
read those loops at -29.4 and -16.4 ps on release 2.1 at 1.111 ns. On the
first layout every end keeps at least +71.5 ps at sign-off, the ends of the
link loop included.

Port budgets
~~~~~~~~~~~~

The chip's share of a ``clk`` port is a fraction of the period, and a port
path loses only the block's share of the 94 ps. ``deq_nonempty`` and
``deq_next_len`` are driven from flops and ``deq_grant`` ends on flops, and
each loses 35% of 94 ps. APB, scan chain 31 and the TAP are timed on
``pclk`` and ``tck`` and lose nothing. Slacks are in ps, from sign-off.

.. list-table::
   :header-rows: 1

   * - Class
     - Chip's share
     - Lost
     - Setup SS, 2.1 at 1.205 ns
     - Setup SS, 2.1 at 1.111 ns (v1_21)
     - Hold FF (v1_21)
     - Setup SS, fqs_900 (p900-1)
     - Hold FF (p900-1)
   * - enqueue inputs
     - 45%
     - 52
     - +165.7
     - +114.0
     - +7.7
     - +160.0
     - +5.4
   * - ``deq_grant``
     - 65%
     - 33
     - +87.0
     - +68.4
     - +14.2
     - +73.8
     - +26.1
   * - dequeue status outputs
     - 65%
     - 33
     - +182.6
     - +149.7
     - +61.6
     - +106.7
     - +68.0
   * - dequeue data outputs
     - 45%
     - 52
     - +138.7
     - +87.0
     - +78.8
     - +129.8
     - +76.3
   * - telemetry outputs
     - 40%
     - 56
     - +245.2
     - +188.8
     - +59.3
     - +277.8
     - +61.0
   * - scan inputs, chains 0 to 30
     - 50%
     - 47
     - +328.0
     - +281.0
     - +8.5
     - +288.6
     - +7.3
   * - scan outputs, chains 0 to 30
     - 50%
     - 47
     - +188.7
     - +141.7
     - +74.3
     - +195.5
     - +71.5

Each class loses its share to 0.1 ps, except ``deq_grant``. Its worst end at
1.205 ns (``u_drr.pq_slot[2][4]``, +87.0 ps) reads above +68.4 ps at 1.111
ns, while the class's worst end there (``u_drr.pq_count[0]``) falls from
+101.3 ps by the expected 32.9 ps. The cause was not traced. Hold does not
depend on the period. On the first layout the enqueue inputs keep +5.4 ps at
FF, the scan hops +6.4 ps, the input of scan chain 31 +6.5 ps and the TAP
inputs +7.5 ps.

Outline and repair
~~~~~~~~~~~~~~~~~~

The grade has release 2.0's outline and power grid, and the time must be
found in the same area. Release 2.0's floorplan estimate puts its control
area at 58.8% at the end of the flow against the 60% ceiling, its function
cells grew 14.7% over synthesis, and 155 of the 228 over-capacity gcell
edges of the starting outline lay in the control area. Upsizing and
buffering therefore have little room.

Setup is recovered by threshold voltage first, then by cell size, and by
buffers last. The flavours share footprints and pins, and a swap of
threshold voltage moves no cell and no wire. SLVT cells may take 25% of the
cells, where release 2.0 ends at 3.2%. Clock skew may be used only on an end
whose hold at FF keeps +5 ps after it. For the grade's netlist the floorplan
script plans 58.5% in the control area (release 2.0 58.3%) with no spill,
and the floorplan check holds the 60% ceiling.

Power adder
~~~~~~~~~~~

The memory power is raised to the requirements' estimate at an access in
every cycle, which scales with the clock. For a 256x128 memory that is 3.5
mW at 1.205 ns and 3.5 x 1.205 / 1.111 = 3.796 mW at 1.111 ns. In the virus
run at 1.111 ns the Liberty gives each 256x128 memory 2.573 to 2.633 mW
(2.39 to 2.42 mW at 830 MHz), so 3.796 - 2.573 = 1.22 mW is added to each,
against 1.11 mW at 830 MHz. The 256x64 memory (2.57 mW) and the register
file (4.97 mW) still exceed their scaled estimate of 2.0 x 1.205 / 1.111 =
2.17 mW and keep their Liberty figure (run p900-power2).

With that adder the block takes 69.0 mW at the virus, against 62.8 mW for
release 2.1. VSS drops 1.086% (7.6 mV) at the top of the first pin channel,
where release 2.0's VSS peak of 5.38 mV also lies, and VDD drops 0.727%
(5.09 mV). The release goal is the VSS figure plus 0.1 point, 1.19%, under
the locked 2.4%.

First layout
~~~~~~~~~~~~

The first layout was made in one flow run, ``make 900-views`` at eight
threads (run p900-1, runs/900_closure.rst), with release 2.0's repair
margins of 10 ps at the tree and on global routes and 5 ps on the routed
layout, gate inputs timed alone in the last stage, and the chains ordered by
clock net as on the derivative. Synthesis read the grade's SDC and mapped
for 1.111 ns, with an estimate 101 ps short of the period. The RTL was not
changed. Sign-off's slack and electrical checks on that layout passed, with
the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - fqs_900 (p900-1)
     - Release 2.0 at 1.205 ns
   * - setup at SS, sign-off
     - +71.5 ps in func, capture and mbist
       (``u_flow.g_subq[9].nonempty_reg[1]`` to ``u_drr.deficit_debt[4]``),
       +3,185 ps in shift
     - +62.6 ps
   * - hold at FF, sign-off
     - +5.4 ps (``enq_hdr[81]`` into its input register)
     - +6.5 ps
   * - setup at SS in the flow after detailed placement, the tree, global
       routing, detailed routing and the last stage
     - +55.3, +36.5, +38.6, +58.2, +58.6 ps
     - +68.2, +44.6, +33.1, +38.6, +38.5 ps
   * - cells after synthesis, registers
     - 33,034, 6,040 (32,988 by sign-off's count)
     - 32,488, 6,040
   * - standard cells other than spares and taps
     - 39,446 (38,688 function, 608 port delay cells, 150 hold)
     - 38,122 (37,265 function, 608 port delay cells, 249 hold)
   * - SLVT share
     - 7.1%
     - 3.2%
   * - gcell edges over adjusted capacity after repair
     - 398, by 402 tracks, all with free tracks
     - 216, by 216 tracks
   * - DRC violations
     - 0
     - 0
   * - scan chains
     - 32, longest 190
     - 32, longest 190
   * - abstract
     - release 2.0's LEF byte for byte
     - release 1.2's LEF byte for byte

The flow reads setup 12.9 ps below sign-off here, against about 24 ps on
release 2.0. The flow's own repair closed the layout with 7.1% SLVT cells,
and the order of threshold voltage before size before buffers was not
needed as a step of its own. No clock group is skewed. The function cells
grew 17.1% over synthesis (release 2.0 14.7%). Placed, the control logic
spreads into the edge strips and the foot of the pin channels, and the
cells inside the control area fill 34.2% of it at the end, against 34.8%
on release 2.0's final layout by the same count.

Layout of the repaired RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's current layout is built from the RTL that holds the repairs of
the release 2.2 candidate, with the same settings but for hold, which is
repaired to 10 ps at FF (``ECO_HOLD_MARGIN``). With 8.5 ps the sign-off read
an enqueue input at +4.96 ps, about 4 ps under the flow, against the goal of
+5 ps (runs/900_repair.rst). Sign-off's figures on the current layout (run
rel900b) are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - fqs_900, repaired RTL (rel900b)
   * - setup at SS
     - +41.5 ps in func, capture and mbist (an age-matrix row into the link
       memory's dequeue read address), +3,184.5 ps in shift
   * - hold at FF
     - +6.1 ps (a header bank's write data), +6.7 ps on the worst enqueue
       input (``enq_hdr[445]``)
   * - cells after synthesis, registers
     - 33,086, 6,054
   * - standard cells other than spares and taps
     - 39,277 (38,269 function, 608 port delay cells, 400 hold)
   * - SLVT share
     - 4.7%
   * - power at the virus, worst static IR drop
     - 69.83 mW, 0.898% (VSS, 6.29 mV)
   * - scan chains
     - 32, longest 191
   * - abstract
     - release 2.0's LEF byte for byte

The setup goal of +30 ps holds with 11.5 ps to spare, and the IR drop stays
under the release goal of 1.19%. The worst setup end now lies on the link
loop, where the first layout's lay in the pick.
