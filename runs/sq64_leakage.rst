Leakage of the derivative
=========================

The layout of run record-sq64 met the derivative's setup goal of +50 ps at
SS with +92.4 ps, and carried 21.7% SLVT cells (15,002 of 69,065) where
release 2.0 ends at 3.2%. The derivative's leakage counts 64 times on the
switch die, so the share is now held to 12% by the own check, and the slack
above the goal is given back to leakage.

Where the swaps came from
-------------------------

Counting the masters of each stage's DEF of run sq64-b showed where the
SLVT cells appeared. Placement left 9.9%. The tree stage, whose repair aimed
at 50 ps (and, by the router's rule, about 1.5% of the period further) on
placement estimates, turned 4,555 cells to SLVT and added 2,808 new SLVT
cells, 1,280 of them clock buffers and gates. Repair on global routes at
50 ps turned 2,844 more. The routed stages changed none.

For each cell that the tree stage turned to SLVT, the worst path through its
output was traced on the stage's own database, and its slack read again on
the routed layout with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Worst end of the path
     - Cells turned to SLVT
     - Slack through them on the routed layout, least / median (ps)
   * - head length and head slot registers
     - 1,712
     - 115 / 176
   * - pick and round robin
     - 1,007
     - 90 / 156
   * - age matrix
     - 412
     - 129 / 190
   * - link memory pins
     - 354
     - 112 / 165
   * - deficit registers
     - 295
     - 123 / 161
   * - tail slots, nonempty and single flags, pending heads
     - 309
     - 102 / 191
   * - clock gate enables
     - 139
     - 144 / 168
   * - free map, ports and the rest
     - 327
     - 124 / 227

Of the 15,002 SLVT cells of the routed layout, 13,722 lay off the clock
nets with more than 55 ps through their outputs, and 96 had less than
100 ps. The repair before routing had bought slack that the routed wires did
not need. Run e1 below kept 10 ps at the tree stage and still reached
+75.5 ps once routed. Run sq64-m, with the same margins and
location-ordered chains, had ended at 10.7%. Its layout was overwritten, so
the cause of that difference was not traced.

Margins and recovery
--------------------

The margins now follow the derivative's own gap. Sign-off read +92.4 ps
where the flow's last stage read +90.2 ps on the same layout, and global
routes read about 12 ps under the routed wires (+77.6 against +89.5 after
detailed routing). The tree stage keeps release 2.0's 10 ps, global routes
aim at 45 ps, and the routed layout at 55 ps. The routed layout's setup
stage then runs leakage recovery at 60 ps (``ECO_VT_MARGIN``): every SLVT
cell off the clock nets goes to RVT, or else LVT, where the slack through
its output stays at 60 ps or more, taken from the most slack down, and a
repair by threshold voltage alone mends the ends that a neighbour's swap
pushed under 60 ps. The flavours differ only in their threshold layer, so
no wire changes.

Four flow runs at four threads decided the settings. Run e1 kept the margins
above without recovery, e2 aimed at 10 ps on global routes, and e3 added
recovery at 60 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Margins, tree / global route / routed (ps)
     - Routed setup SS before the ECO (ps)
     - Setup SS, last stage (ps)
     - SLVT
     - Leakage at SS, flow (mW)
   * - sq64-b
     - 50 / 50 / 40
     - +89.5
     - +90.2
     - 21.7%
     - 2.98
   * - e1
     - 10 / 45 / 55
     - +75.5
     - +75.5
     - 9.8%
     - 2.32
   * - e2
     - 10 / 10 / 55
     - +31.3
     - +53.2, under the 55 ps check
     - not counted
     - not read
   * - e3
     - 10 / 45 / 55, recovery at 60
     - +75.5
     - +60.0
     - 5.5%
     - 2.15

In e3 the recovery swapped 2,979 of 5,418 SLVT cells off the clock nets and
left +53.3 ps, and the repair by threshold voltage brought it to +60.0 ps.
Hold at FF read +7.2 ps after the hold ECO. A test of the same recovery on
sq64-b's routed layout at 55 ps had swapped 9,564 cells and left 41.0 ps
before the repair, which then reached 54.9 ps. The router's own
``repair_timing -recover_power`` on that layout gave only 2,322 fewer SLVT
cells for 35 ps of slack, and with footprints matched it changed nothing.
Run e3's settings were then taken to ``make sq64-views`` at eight threads,
which gave the same figures.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - record-sq64
     - record-sq64-4 (IR: record-sq64-3)
   * - SLVT cells (own check)
     - 21.7%
     - 5.5%
   * - standard cells / hold cells (own check)
     - 68,532 / 106
     - 68,045 / 75
   * - setup at SS, every mode (sign-off)
     - +92.4 ps
     - +63.3 ps
   * - hold at FF, every mode (sign-off)
     - +5.7 ps
     - +5.1 ps
   * - leakage at TT (sign-off)
     - 1.80 mW
     - 1.65 mW
   * - power at the virus (sign-off)
     - 68.4 mW
     - 68.0 mW
   * - worst rail drop (sign-off)
     - 0.83%
     - 0.85% (VSS)

Sign-off's leakage is read at its default typical corner, where it is about
a seventh of the SS figure, so the flow's SS readings show the larger share
of the change. Partial runs sq64-slack2 (``--only slack,electrical``) and
sq64-ir2 (``--only power,ir``) read the same layout first, and gave +63.3 ps
of setup at SS, +5.1 ps of hold at FF, 68.0 mW, 1.65 mW of leakage at TT
and 0.85% on VSS.

Record runs
-----------

The first record of this layout, run record-sq64-2 (``signoff run
signoff/fqs_sq64.toml --record`` in the workspace), had passed every check
up to ``ir`` when it was stopped, and the machine was then reset, which
emptied the build area; it recorded nothing. The layout was built again from
commit 7c96217 in a fresh clone with an empty build folder and HOME
(``make sq64-views sq64-power-sources`` at eight threads, beside the builds
of release 2.0, release 2.1 and fqs_900; 928 s for all four). Its LEF and
both Liberty views equal views/sq64 byte for byte, and its final DEF hashes
to db6dfb37....

Run record-sq64-3 (``signoff run signoff/fqs_sq64.toml --record`` on that
layout, all cores, beside the speed grade's record and, at first, the
continuous-integration run) passed 23 checks: lock, rebuilt, size, design,
structure, bench, placement, crossings, coverage, equiv, grid, lvs, rtl,
gatesim, drc, mutants, macros, power, ir, electrical, parasitics, slack and
corners, with ``frozen`` and ``antenna`` not applicable. It was stopped
after 3 hours 20 minutes, when the timing audit behind ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` had run for about 2 hours
45 minutes in each of the four modes without ending; ``routing``, ``goals``, ``faults`` and ``record`` had not
reported, and it recorded nothing. Its mutants check left survivors 11 and
29, as before, and control mutant 109 (``u_drr.active_all`` stuck at 1 in
the enable of age-matrix row 27's gate), whose registers also reload their
own values while the gate would be closed; signoff/pending holds the goals
with a reason that starts with ``tool:``.

Run record-sq64-4 (``signoff run signoff/fqs_sq64.toml --record --only
bench,size,placement,routing,power,slack``, with only the own checks'
simulations beside it in its first 25 minutes, 33 minutes)
passed its six checks and renewed their figures in runs/signoff.csv: setup
at SS +63.3 ps (0.063252 ns, was 0.092413), hold at FF +5.1 ps (0.005148,
was 0.005672), 68.006 mW at the virus (was 68.352), 9,398 um2 of cell area
(was 9,460) and 858,308 um of wire (was 851,779). The bench's figures and
the synthesis count came out as recorded before. Its power report gives
1.646 mW of leakage at TT, summed over the instances. The IR figures of the
table are those of record-sq64-3's ``ir`` check, read from its voltage
files by scripts/ir_map.py: VDD 4.83 mV (0.69%), VSS 5.94 mV (0.85%), within
the release goal of 0.95%. The figures of the partial runs sq64-slack2 and
sq64-ir2 of the earlier layout build are the same to the digits given.

