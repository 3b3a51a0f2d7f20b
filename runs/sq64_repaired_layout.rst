Derivative layout of the repaired RTL
=====================================

The derivative's layout was built again from the RTL in the tree, which
holds the three repairs of the release 2.2 candidate, with ``make
sq64-views`` and the settings of commit 7584021 (run sq64-rep). It did not
reach the end of the flow. Two changes to the routed layout's ECO then
took run sq64-keep through ``make sq64-views`` and ``make sq64-picture``.

Run sq64-rep
------------

Synthesis, floorplan, placement, the tree and both routers ran as before.
The routed layout read setup +79.8 ps at SS before leakage recovery, which
swapped 5,685 of 9,253 SLVT cells off the clock nets and left +60.0 ps.
The stage then stopped on its slew check, run with the test inputs free as
sign-off runs it::

    Pin rebuffer11092/Y ^   max slew 320.00   slew 389.79   Slack -69.79 (VIOLATED)
    Pin rebuffer11088/Y ^   max slew 320.00   slew 344.42   Slack -24.42 (VIOLATED)
    Error: eco.tcl, 190 2 pins are over their slew limit with the test inputs free

Both drivers had been swapped by the recovery, which reads only setup. In a
working copy the recovery was made to read the slew violators after its
swaps and put each swapped driver of such a net back to SLVT. That cleared
both pins at the same +60.0 ps, and the routed layout went on to hold
repair at FF, which put a hold cell (``HB1xp67``, 92 ps at SS with a slew of
127 ps into the pin) on ``raddr_in[6]`` of the link memory's dequeue copy.
That pin closes the loop from the flow state through the pick to the link
memory's read address, whose slack the recovery had cut to about 60 ps, and
the check at SS then read::

    eco slow routed: setup -3.93 ps, hold 24.11 ps, setup tns -3.93 ps

A second working copy kept SLVT on the 15,203 cells in the fan-in of every
memory's read address. That halved the recovery (3,263 of 4,307 swapped)
and the check read +51.25 ps, still under the derivative's routed margin
of 55 ps, which is set for its sign-off goal of +50 ps.

Cause
-----

The address pin is driven by ``remap15999`` (OAI21x1, SLVT), which merges
the functional address (input A2) with the memory test's select (input A1,
from ``u_mbist.active`` through ``rebuffer5139``). Hold at FF is set by the
test branch, three cells long, and setup at SS by the functional branch:

.. list-table::
   :header-rows: 1

   * - Pin of the merge
     - Setup at SS (ps)
     - Hold at FF before repair (ps)
   * - ``remap15999/A2``, functional address
     - +65.1
     - not binding
   * - ``remap15999/A1``, test select
     - +933.3
     - +6.27
   * - ``raddr_in[6]``
     - +65.1
     - +6.27

Hold missed its margin of 8.5 ps by 2.2 ps. The FF stage has only the fast
corner loaded, where no end had under 216 ps of setup, and hold repair
padded the driver nearest the end, the merge's output. That cell
delays the functional branch too, and it cost 69 ps at SS (+65.1 to
-3.93 ps). Before recovery the same end had +116.2 ps, so the recovery
alone would not have failed it, and neither would keeping SLVT on the
fan-in: the cell takes more than the headroom that the recovery can
leave. Of the 104 hold cells in that layout, this was the only one on a
path under 370 ps of setup at SS.

Fix
---

Leakage recovery now puts every swapped driver of a net over the slew
limit back to SLVT, as the first working copy did. The slow stage then
lists every net whose loads all have under 150 ps of setup at SS
(``ECO_HOLD_KEEP``, set for the derivative alone), and the FF stage marks
them as not to be touched during hold repair. Repair then goes back along
the path to the next driver that has a load to spare, here
``rebuffer5139``, and pads the test branch only. A net with one load to
spare stays open, since hold repair buffers only the loads that miss hold;
a first try that kept nets by their driver's slack left scan outputs with
functional fan-out unrepaired and hold at +4.89 ps at FF.

Results
-------

Flow figures are those of the stages' logs in build/sq64/flow. Sign-off's
are from ``signoff run signoff/fqs_sq64.toml --only slack,electrical -j 4``
(run sq64-slack3, build/signoff/sq64_slack), which passed both checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - sq64-rep
     - sq64-keep
   * - setup at SS after recovery (eco_setup)
     - +60.0 ps, stopped on slew
     - +60.0 ps
   * - nets kept from hold repair at FF
     - none
     - 27,154
   * - hold at FF after repair (eco)
     - +8.58 ps, 72 cells
     - +8.58 ps, 72 cells
   * - setup and hold at SS (eco_check)
     - -3.93 / +24.11 ps
     - +60.00 / +24.11 ps
   * - hold cells, standard cells (check-cells)
     - not reached
     - 104 of 690, 67,473 of 69,329
   * - SLVT (check-slvt)
     - not reached
     - 7.0%, 4,730 of 68,019
   * - router violations after the ECO
     - not reached
     - 0
   * - setup at SS, every mode (sign-off)
     - not reached
     - +65.95 ps
   * - hold at FF, every mode (sign-off)
     - not reached
     - +7.32 ps

Sign-off's worst setup end is ``u_drr.pq_slot[2][4]`` and its worst hold
end the enqueue port ``enq_hdr[18]``. The block and the speed grade keep
both settings off and rebuilt to the same final DEF (910a1a16... and
06896c63...). The sign-off runs below followed.

Sign-off runs
-------------

Run relsq64, ``make sq64-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a
fresh clone of commit 154a36a with an empty HOME and build folder, built the
layout again (final DEF 67d6ea7d..., views equal to views/sq64 byte for
byte) and passed the 24 checks that it finished. Its mutants check left the
same three survivors as before (28 of 30, 19 of 20 control). Its timing
audit ran two modes at a time, single-threaded, and after 2 hours 52
minutes the func and shift modes had not ended, and capture and mbist had
not started. The func audit had then written the checks of about 70% of
the ports after the registers, which for fqs_900 come last but for the
timed ends, and each of fqs_900's modes took about 20 minutes. The run was
stopped there, so ``sdc``, ``constrained``, ``exceptions``, ``clocks``,
``goals``, ``faults`` and ``record`` did not report.

Run relsq64p, ``signoff run signoff/fqs_sq64.toml --record --only`` every
check but the timing audit and ``mutants`` (``-j 6``), in a fresh clone of
commit 2cc38d6, whose layout inputs are those of 154a36a, passed its 24
checks in 38 minutes, ``faults`` among them, and wrote runs/signoff.csv.
All eight own checks passed on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - previous layout (record-sq64-4)
     - layout of the repaired RTL (relsq64p)
   * - setup at SS
     - +63.3 ps
     - +66.0 ps (``deq_grant`` into ``u_drr.pq_slot[2][4]``)
   * - hold at FF
     - +5.1 ps
     - +7.3 ps (``enq_hdr[18]``)
   * - power at the virus, leakage at TT
     - 68.0 mW, 1.65 mW
     - 68.2 mW, 1.66 mW
   * - IR drop, VDD and VSS
     - 0.69%, 0.85%
     - 0.67%, 0.79%
   * - die
     - 167.724 by 250.560 um
     - 167.562 by 250.290 um
   * - cells after synthesis, registers
     - 57,762, 10,186
     - 56,663, 10,232
   * - standard cells, hold cells
     - 68,045, 75
     - 67,473, 104
   * - SLVT share
     - 5.5%
     - 7.0%
   * - spare cells
     - 533 in 41 groups
     - 546 in 42 groups
   * - longest scan chain
     - 324
     - 325
   * - evictions per arrival, dropped arrivals
     - 100%, not counted
     - 53.79%, 6,205

The bench of the repaired RTL counts dropped arrivals and runs the cases of
design review row F1, so the last row compares two different benches.

Run mut25-sq64, ``signoff run signoff/fqs_sq64.toml --only mutants -j 4``
at commit 4c77b99 with signoff 1.6d, tried the derivative's tool row again
and took 394 s. Mutants 11 and 28 and control mutant 109 survived as
before (28 of 30, 19 of 20 control), and their proof logs are empty, the
proof having been stopped at its CPU limit.

Run audit-probe timed the path search that the timing audit makes from
each input port. An OpenROAD session on one thread read the SS Liberty,
the final database and the SS parasitics that run relsq64 had written
(and, for comparison, those of fqs_900 from run rel900c), the func
constraints, and propagated clocks, then timed ``report_checks`` once and
``find_timing_paths -path_delay min_max`` from and to six ports:

.. list-table::
   :header-rows: 1

   * - Figure
     - fqs_900 (rel900c layout)
     - fqs_sq64 (relsq64 layout)
   * - first full timing update and report
     - 28.8 s
     - 188.3 s
   * - one search from an input (``enq_hdr[0]``, ``enq_hdr[300]``,
       ``enq_desc[5]``, ``deq_grant``, ``apb_pwdata[3]``)
     - 0.74 to 1.36 s
     - 8.4 to 12.1 s
   * - one search with ``-to`` the same ports
     - 3 to 161 ms
     - 5 to 2,112 ms

The audit searches from each of about 640 inputs once with the path
exceptions held back and once with them applied, so one mode of the
derivative takes about four hours on one thread, against about 20 minutes
for fqs_900. The design's size (67,473 against 39,277 standard cells)
accounts for less than twice the time; the rest was not traced. The
configuration's ``patience`` was raised from 3 to 6 so that the audit is
not stopped at three hours.

Run ci26, ``.ci/run`` in a fresh clone of commit cb171a0 with an empty
HOME and a bare environment, passed 30 steps of 30 in 25 minutes, beside
the timing audit of run relsq64b.

Run relsq64b, ``make sq64-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
in a fresh clone of commit 4f446bc with an empty HOME and build folder,
is the derivative's first whole sign-off run that ended on this layout. It
built the layout again in 6 minutes (final DEF 67d6ea7d..., views equal to
views/sq64 byte for byte) and gave SIGNOFF OPEN: 29 checks passed, and the
goals check was open with only the four goals of signoff/pending failing
(eviction 53.79%, 6,205 dropped arrivals, 28 of 30 mutants and 19 of 20
control mutants). The four modes' timing audits started together 32
minutes into the run and ran on one thread each: shift for 3 hours 11
minutes, func, mbist and capture for 3 hours 30 to 33 minutes. The whole
run took 4 hours 8 minutes. Every figure that relsq64p gave on this layout
came out the same, but for the record's counts of timed and excepted
endpoints: 91,224 and 11,396, against 90,856 and 11,212 in relsq64p, which
left the timing audit out. Where the two counts differ was not traced. Its clock check read 10,244 clock pins, a mean
``clk`` arrival at SS of 252.1 ps over the 1,307 port registers with a
port skew of at most 17.1 ps (limit 60.25 ps), and a clock slew of at
most 31.0 ps at TT.
