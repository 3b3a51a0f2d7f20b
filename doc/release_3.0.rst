Release 3.0 candidate: fqs_sq64
===============================

``fqs_sq64`` is the block with the requirements' own count of 64
subqueues, at the same clock, throughput, modes, pins and targets as
``fqs``, in an outline of its own. Its RTL is the block's in rtl/, which
holds release 2.1's memory gating and the repairs of the release 2.2
candidate, and the derivative's patch, which sets ``NUM_SUBQUEUES`` to 64
and gives it its own ``ID`` and ``IDCODE``.

It is not signed off, and the release is not made: no tag is set. Its
layout is built from that RTL. Its whole sign-off run, relsq64b, gave
SIGNOFF OPEN with 29 checks passed and only goals open. The goals of design
review row F1 stand open as for ``fqs``, and
the mutant goals are open: 28 of the 30 drawn mutants and 19 of the 20
control mutants were caught in run relsq64b, against 30 and 20, because the
sign-off's proof does not finish on the survivors at this size. All three
hold a clock gate open whose registers reload their own values, and the
flow state's assertion that every changing subqueue is in the early enable
set stands in for the proof (signoff/pending). The release run, which
allows nothing open, is still to be made.
Release 2.1 stays the delivered 830 MHz layout of ``fqs``.

Changes against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - 64 subqueues, the hash folded to six bits, telemetry index 0 to 63
     - sq64/rtl.patch, doc/interface.rst
   * - ``ID`` 0x4651_5302 and ``IDCODE`` 0x1F05_2001, and the bench's
       expected values
     - sq64/rtl.patch, sq64/bench.patch
   * - the memory gating of release 2.1 in the RTL instead of spare cells,
       and the three repairs of the release 2.2 candidate
     - rtl/, doc/design_review.rst
   * - outline sized from the derivative's netlist at 53% and 3:2, control
       logic over the density ceiling budgeted to the edge strips, pins
       shifted with their edges
     - doc/plan.rst (Derivative fqs_sq64), flow/floorplan.tcl, flow/pins.tcl
   * - scan chains ordered by clock net within each half slice
     - flow/scan_stitch.tcl (``SCAN_ORDER=domain``)
   * - repair margins from the derivative's own flow-to-sign-off gap, 45 ps
       on global routes and 55 ps on the routed layout, leakage recovery by
       threshold voltage above 60 ps, and hold repair at FF kept off nets
       whose loads all have under 150 ps of setup at SS
     - Makefile (``SQ64_SETTINGS``), flow/eco.tcl, runs/sq64_leakage.rst,
       runs/sq64_repaired_layout.rst
   * - a directed bench test for a pick's resolve and an arrival on one
       list in one step, and its fault
     - sq64/bench.patch, tests/cases/sq64_bypass_resolve,
       runs/sq64_mutant28.rst

The derivative's plan was reviewed before its floorplan script was changed
(rows D1 to D9 in doc/design_review.rst). Rows D10 and D11 come from its
first sign-off.

Figures
-------

Figures of the current layout are those of run relsq64b (the whole
sign-off), which equal those of run relsq64p on the same layout, and of the
own checks on relsq64p's layout, all in runs/sq64_repaired_layout.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - fqs_sq64
   * - Die
     - 153.468 by 229.230 um
     - 167.562 by 250.290 um
   * - Setup at SS, hold at FF
     - +62.5 ps, +6.5 ps
     - +66.0 ps, +7.3 ps
   * - Power at the virus, leakage at TT
     - 62.8 mW, not compared
     - 68.2 mW, 1.66 mW
   * - Worst IR drop
     - 0.77% (VSS)
     - 0.79% (VSS)
   * - SLVT cells
     - 3.2%
     - 7.0%
   * - Standard cells, hold cells
     - 38,122, 249
     - 67,473, 104
   * - Scan chains, longest
     - 32, 190
     - 32, 325
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 28 of 30, 19 of 20

Release run
-----------

Not made yet. Runs relsq64, relsq64p and relsq64b each built the layout in
a fresh clone from an empty build folder, with views equal to views/sq64
byte for byte. Run relsq64b's whole sign-off took 4 hours 8 minutes, most
of it in the timing audit.

Open
----

* The release run.
* The mutant goals (signoff/pending), with the assertion that stands in for
  mutants 11, 28 and 109.
* The goals on evictions and dropped arrivals, for the cause of design
  review row F1, as for ``fqs``.
* Hold at FF keeps +7.3 ps on an enqueue input.
* Release 2.0's locked bench misses the fault that the derivative's
  directed test catches (review row D10).
