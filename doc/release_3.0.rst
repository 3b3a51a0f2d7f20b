Release 3.0 candidate: fqs_sq64
===============================

``fqs_sq64`` is the block with the requirements' own count of 64
subqueues, at the same clock, throughput, modes, pins and targets as
``fqs``, in an outline of its own. Its RTL is release 2.0's with release
2.1's memory gating, now synthesized, and the derivative's patch, which
sets ``NUM_SUBQUEUES`` to 64 and gives it its own ``ID`` and ``IDCODE``.
It is not signed off. Every sign-off check passes, and one goal is open: 27
of the 30 drawn mutants are caught, against 30, because the sign-off's proof
does not finish on the three survivors at this size (signoff/pending,
runs/sq64_closure.rst). Releases 2.0 and 2.1 are unchanged, and release 2.1
stays the delivered layout. No tag is set.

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
   * - repair margins of 50 ps before routing and 40 ps after, and gate
       inputs timed alone in the last stage
     - Makefile (``SQ64_SETTINGS``), runs/setup_gap.rst

The derivative's plan was reviewed before its floorplan script was changed
(rows D1 to D9 in doc/design_review.rst).

Figures
-------

Figures are those of run record-sq64 (runs/sq64_closure.rst) and of the
own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - fqs_sq64
   * - Die
     - 153.468 by 229.230 um
     - 167.724 by 250.560 um
   * - Setup at SS, hold at FF
     - +62.5 ps, +6.5 ps
     - +92.4 ps, +5.7 ps
   * - Power at the virus
     - 62.8 mW
     - 68.4 mW
   * - Worst IR drop
     - 0.77% (VSS)
     - 0.83% (VSS)
   * - Standard cells, hold cells
     - 38,122, 249
     - 68,532, 106
   * - Scan chains, longest
     - 32, 190
     - 32, 324
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20

Release run
-----------

Run release-3.0 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 7f891cc, with an empty build folder and HOME, in 143
minutes. It rebuilt release 2.0, release 2.1 and fqs_sq64 to final DEFs
equal byte for byte to the workspace's, signed off release 2.0 and release
2.1 again (SIGNOFF PASS, 31 and 32 checks), and gave SIGNOFF FAIL for
fqs_sq64 on the open mutant goal alone, since the release bars allow no
open item (30 checks passed, its record compared on 23 figures). The own
checks passed on all three layouts.

Open
----

* The mutant goal (signoff/pending). Two survivors hold a clock gate open,
  which no test at the ports can see, and the third was not seen at the
  ports by any of four added tests that reach its step.
* The hold margin at FF is +5.7 ps, on the pool's write data into a
  256x128 memory, whose view is typical only.
* The SLVT share is 21.7% of 25% allowed, against 10.7% on a run with the
  same margins and the chains in location order, for a cause not traced.
* The flow reads setup at SS about 24 ps below sign-off on the derivative,
  15 ps of it from its extraction (runs/setup_gap.rst).
