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
     - 512-bit free map, free count per bank, lowest free slot per bank,
       write bank choice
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

The hold margin of the last stage is 7 ps: 5 ps that the chip's flat timing
may read below the block's own (4 to 6 ps were seen in a flat top of this
kit), and 2 ps by which the flow's extraction read hold on the enqueue port
paths of release 1.1 above sign-off's parasitics with the same reference
register (2.2 ps on the worst of five paths).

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
pins and targets. Its RTL is release 2.0's with release 2.1's change (memory
enables held off while ``scan_en`` is asserted, now synthesized rather than
made from spare cells) and the derivative's patch in sq64/, which sets
``NUM_SUBQUEUES`` to 64. The bench and the model take the count from the
package. ``make sq64-tree`` copies the design and bench to build/sq64/tree
and applies eco/rtl.patch, eco/bench.patch, sq64/rtl.patch and
sq64/bench.patch in that order, and every derivative target runs the release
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
sign-off goal on ``die_area_um2`` is 41,605 to 42,445 um2 (1%), and the
floorplan check holds the same range.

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
The west and east pins move up by 21.312 um and the south pins east by
7.104 um.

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
voltage alone mends the ends that a neighbour's swap pushed under it. The
flavours share footprints and pins, so no wire changes.
