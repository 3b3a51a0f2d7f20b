Release 3.0 candidate: fqs_sq64
===============================

``fqs_sq64`` is the block with the requirements' own count of 64
subqueues, at the same clock, throughput, modes, pins and targets as
``fqs``, in an outline of its own. Its RTL is release 2.0's with release
2.1's memory gating, now synthesized, and the derivative's patch, which
sets ``NUM_SUBQUEUES`` to 64 and gives it its own ``ID`` and ``IDCODE``.

It is not signed off, and the release is not made: no tag is set. Every
check that its sign-off finished on the current layout passed, and the
mutant goals are open: 28 of the 30 drawn mutants and 19 of the 20 control
mutants were caught in run record-sq64-3, against 30 and 20, because the
sign-off's proof does not finish on the survivors at this size. All three
hold a clock gate open whose registers reload their own values, and the
flow state's assertion that every changing subqueue is in the early enable
set stands in for the proof (signoff/pending). The timing audit of that run
had not ended when the run was stopped after 3 hours 20 minutes, so the
constraint checks, the faults and the record check have not reported on
this layout, and the
release run is still to be made. Release 2.1 stays the delivered 830 MHz
layout of ``fqs``.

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
   * - the memory gating of release 2.1 in the RTL instead of spare cells
     - eco/rtl.patch, applied before sq64/rtl.patch
   * - outline sized from the derivative's netlist at 53% and 3:2, control
       logic over the density ceiling budgeted to the edge strips, pins
       shifted with their edges
     - doc/plan.rst (Derivative fqs_sq64), flow/floorplan.tcl, flow/pins.tcl
   * - scan chains ordered by clock net within each half slice
     - flow/scan_stitch.tcl (``SCAN_ORDER=domain``)
   * - repair margins from the derivative's own flow-to-sign-off gap, 45 ps
       on global routes and 55 ps on the routed layout, and leakage
       recovery by threshold voltage above 60 ps
     - Makefile (``SQ64_SETTINGS``), flow/eco.tcl, runs/sq64_leakage.rst
   * - a directed bench test for a pick's resolve and an arrival on one
       list in one step, and its fault
     - sq64/bench.patch, tests/cases/sq64_bypass_resolve,
       runs/sq64_mutant28.rst

The derivative's plan was reviewed before its floorplan script was changed
(rows D1 to D9 in doc/design_review.rst). Rows D10 and D11 come from its
first sign-off.

Figures
-------

Figures of the current layout are those of run record-sq64-4 (timing,
power, areas), of run record-sq64-3 (IR drop and mutants) and of the own
checks on the layout rebuilt from a fresh clone (run own-3.0-4.0), all in
runs/sq64_leakage.rst. The first sign-off layout, run record-sq64, is given
beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - fqs_sq64, record-sq64
     - fqs_sq64, current layout
   * - Die
     - 153.468 by 229.230 um
     - 167.724 by 250.560 um
     - 167.724 by 250.560 um
   * - Setup at SS, hold at FF
     - +62.5 ps, +6.5 ps
     - +92.4 ps, +5.7 ps
     - +63.3 ps, +5.1 ps
   * - Power at the virus, leakage at TT
     - 62.8 mW, not compared
     - 68.4 mW, 1.80 mW
     - 68.0 mW, 1.65 mW
   * - Worst IR drop
     - 0.77% (VSS)
     - 0.83% (VSS)
     - 0.85% (VSS)
   * - SLVT cells
     - 3.2%
     - 21.7%
     - 5.5%
   * - Standard cells, hold cells
     - 38,122, 249
     - 68,532, 106
     - 68,045, 75
   * - Scan chains, longest
     - 32, 190
     - 32, 324
     - 32, 324
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20 (record-sq64-3)

Release run
-----------

Not made yet. The layout was rebuilt from commit 7c96217 in a fresh clone
with an empty build folder and HOME, where release 2.0's and release 2.1's
final DEFs came out byte for byte as released and every committed view of
the four layouts equalled the rebuilt one. ``make signoff`` now runs the
derivative's sign-off beside the other three, since its timing audit alone
takes hours at 64 subqueues.

Open
----

* The release run, and a whole sign-off run of the current layout.
* The mutant goals (signoff/pending), with the assertion that stands in for
  mutants 11, 29 and 109.
* Hold at FF keeps +5.1 ps on a scan hop in the age matrix, and +6.5 ps on
  the pool's write data into a 256x128 memory, whose view is typical only,
  so that figure is an estimate.
* Release 2.0's locked bench misses the fault that the derivative's
  directed test catches (review row D10).
