Closure of the speed grade fqs_900
==================================

The speed grade was taken from release 2.1's RTL to GDS in one flow run,
``make 900-views`` at eight threads (run p900-1), with release 2.0's
repair margins (10 ps at the tree and on global routes, 5 ps on the routed
layout) and two settings of the derivative: gate inputs timed alone in the
last stage (runs/setup_gap.rst), and the chains ordered by clock net, which
keeps hold cells off chain hops between gated branches. Synthesis read the speed
grade's SDC, so it mapped for 1.111 ns. No RTL change was made.

First layout
------------

The flow's readings by stage, against release 2.0's at 1.205 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS, fqs_900 (ps)
     - Setup SS, release 2.0 (ps)
     - Hold (ps)
     - SLVT
     - Cells in the control area
   * - synthesis estimate
     - -101
     - not compared
     - not read
     - 6.5%
     - planned 58.5% (release 2.0 58.3%)
   * - global placement
     - -110.9
     - not compared
     - not read
     - 11.0%
     - 32.4%
   * - detailed placement, ideal clocks
     - +55.3
     - +68.2
     - not read
     - 7.5%
     - 32.9%
   * - tree, before and after repair
     - -93.2, +36.5
     - +44.6 after
     - -12.1, +1.0
     - 8.2%
     - 34.0%
   * - global route, before and after repair
     - -45.6, +38.6
     - +33.1 after
     - -3.8, +0.5
     - 7.1%
     - 34.2%
   * - detailed route
     - +58.2
     - +38.6
     - -2.9
     - 7.1%
     - 34.2%
   * - hold ECO at FF
     - not read
     - not read
     - +0.8 to +7.1
     - 7.1%
     - 34.2%
   * - last stage
     - +58.6
     - +38.5
     - +20.8 at SS
     - 7.1%
     - 34.2%

The control area's figure is the area of standard cells placed below the
pool cluster, less the link memories' keep-outs, over its 7,618 um2 of room.
The floorplan's planned density (58.5%) counts all the control logic there
with the growth that the flow adds, and is what the 60% ceiling holds.
Placed, the logic spreads into the edge strips and the foot of the pin
channels, so the region itself holds 34.2% at the end, against 34.8% on
release 2.0's final layout by the same count.

Global routing left 398 gcell edges over their adjusted capacity, by 402
tracks, all with free tracks (release 2.0: 216). Detailed routing ended with
no violation. The standard cells other than spares and taps grew to 39,446
(release 2.0: 38,122), 150 of them hold cells, and SLVT cells are 7.1%
(release 2.0: 3.2%). The abstract is release 2.0's LEF byte for byte.

Sign-off's slack and electrical checks on this layout (run p900-1,
``--only slack,electrical``) passed. Setup at SS is +71.5 ps in func,
capture and mbist, on the pick loop into the deficit, and shift mode keeps
+3,185 ps. Hold at FF is +5.4 ps, from ``enq_hdr[81]`` into its input register. The
flow's last stage reads setup 12.9 ps below sign-off here. The lines of
sign-off's end tables (func at SS and at FF, in ns):

.. code-block:: text

   slack  max  setup  0  0.071498  u_drr.deficit_debt[4]$_SDFFE_PP0P_/D  u_flow.g_subq[9].nonempty_reg[1]$_SDFF_PP0_/QN
   slack  min  hold   0  0.005365  u_enq.hdr_q[81]$_DFF_P_/D  enq_hdr[81]

Groups of ends before and after
-------------------------------

Worst setup at SS by sign-off, in ps. The first column is release 2.1's
layout timed at 1.111 ns (run v1_21, runs/900_first_measurement.rst).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.1 at 1.111 ns
     - fqs_900, run p900-1
   * - pick into the deficit registers
     - -31.5
     - +71.5
   * - pick into the head slot
     - -31.4
     - +73.7
   * - eviction
     - -30.7
     - +72.4
   * - free map
     - -26.0
     - +72.5
   * - ``deq_grant``
     - +68.4
     - +73.8
   * - clock gate enables
     - +1.5
     - +79.5
   * - round robin, other ends
     - -24.0
     - +81.1
   * - link write data
     - -29.0
     - +84.2
   * - subqueue debt
     - -23.1
     - +84.3
   * - flow state, other ends
     - -16.3
     - +86.7
   * - ``u_copy_deq`` addresses
     - -14.7
     - +94.4
   * - pick into the head length
     - -30.5
     - +97.3
   * - link memory registers
     - +30.1
     - +99.5
   * - ``u_copy_deq`` and ``u_copy_evict`` enables
     - -11.0, -21.5
     - +162.4, +173.2

Release 2.1's layout had been synthesized and repaired for 1.205 ns, so
every register path lost the whole 94 ps. Mapped and repaired for 1.111 ns,
the same RTL takes 32,988 cells in synthesis against 32,488. Release 2.1's
gated enables ran through two of its ECO's spare cells (46.5 and 47.2 ps),
which the synthesized gate does not have. The planned move of the memory
gate onto the early operand was therefore not made: no report calls for it.
Useful skew was not tried, and no clock group is skewed.

Power
-----

The virus run at 1.111 ns (runs p900-power1 and p900-power2, ``--only
power,ir``) gives the 256x128 memory 2.57 to 2.63 mW in its Liberty, against
2.39 to 2.42 mW at 830 MHz. Its estimate at every-cycle access scales with
the clock to 3.5 x 1.205 / 1.111 = 3.80 mW, so 1.22 mW is added to each
(1.11 mW at 830 MHz). The 256x64 memory (2.57 mW) and the register file
(4.97 mW) still exceed their scaled estimate of 2.17 mW and keep their
Liberty figure. The block then takes 69.0 mW, and the worst rail drops
1.086% (VSS, 7.6 mV) at the top of the first pin channel, where release
2.0's peak of 5.38 mV also stood. The release goal is 1.19%.

Record runs
-----------

The first record of this layout, run record-900 (``signoff run
signoff/fqs_900.toml --record`` in the workspace on commit 8eba7c0's
layout), had passed lock, rebuilt, size, design, structure, equiv, rtl,
macros, bench, routing, ir, coverage, gatesim, drc and mutants when it was
stopped, and the machine was then reset, which emptied the build area.
Rows of fqs_900 that stood uncommitted in runs/signoff.csv afterwards were
not kept, since the run had not ended.

The layout was built again from commit 7c96217 in a fresh clone with an
empty build folder and HOME (``make 900-views`` at eight threads, after
release 2.0 and release 2.1 and beside the derivative); its final DEF
hashes to 7d42ac3d..., and its LEF and both Liberty views equal views/900
byte for byte.

Run record-900-2 (the same command on that layout, with ``-j 3`` beside the
derivative's record) passed 24 checks and was stopped after 1 hour 48
minutes in the timing audit behind ``sdc``, ``constrained``, ``exceptions``
and ``clocks``, whose first mode had taken 61 minutes; it recorded nothing.
Its mutants check caught 30 of 30 drawn mutants and 19 of 20 control
mutants: control mutant 102, ``u_drr.active_all`` stuck at 1 in the enable
of age-matrix row 27's clock gate, survived, its proof unfinished. Behind
that gate each register loads its own value whenever the gate would be
closed, since no subqueue at or above row 27 is touched and the age
counter does not wrap, so no test can catch it. Its IR check gave VDD
5.09 mV (0.73%) and VSS 7.60 mV (1.09%), read from its voltage files by
scripts/ir_map.py, within the release goal of 1.19%.

Run record-900-3 (the same command with all cores, alone on the machine)
passed the same 24 checks in 18
minutes, ``mutants`` among them with the same survivor, and was stopped
after 1 hour 35 minutes. Its timing audit had then run about 50 minutes
in all four modes at once and was still running, where the one mode that
record-900-2 had audited took 61 minutes. It recorded nothing. The goal row stands in signoff/pending with a
reason that starts with ``tool:``, the flow state's assertion standing in,
and ``make signoff`` judges the speed grade without the release bars while
it stands.

Run record-900-4 (``signoff run signoff/fqs_900.toml --record --only
bench,size,placement,routing,power,slack``) took 11 minutes alone, passed
its six checks and wrote 17 figures to runs/signoff.csv: setup at SS
+71.5 ps (0.071498 ns), hold at FF +5.4 ps (0.005365 ns), 69.038 mW at the
virus, 5,456 um2 of cell area and 539,170 um of wire, the same as run
p900-1 and the power runs of the earlier build. The figures of the
constraint checks (timed and excepted ends, exceptions, the largest bound
delay) come from the timing audit and are not recorded for fqs_900 yet.

Not checked
-----------

The rule of threshold voltage before size before buffering was not put in
the flow as an order of its own, since the stock repair closed the first
layout with 7.1% SLVT cells. The bench's clock runs at 1.112 ns, since the
simulator's 1 ps precision rounds the half period, and sign-off accepts it.
