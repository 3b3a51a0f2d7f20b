Release 4.0 candidate: fqs_900
==============================

``fqs_900`` is the block at 900 MHz (``clk`` at 1.111 ns in func, capture
and mbist), in release 2.0's outline with its pins, edges, pin order and
abstract, so that the chip can take either grade in the same place. Its RTL
is the block's, with the repairs of the release 2.2 candidate, and its port
budgets are the same shares of the period. It is not signed off, and the
release is not made: no tag is set. Its last whole sign-off run passed
every check but the goals, where the goals of design review row F1 stand
open as for ``fqs``.

Changes against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - ``clk`` at 1.111 ns in func, capture and mbist, 10 ns in shift
     - constraints/900, signoff/fqs_900.limits.toml
   * - the memory gating of release 2.1 in the RTL instead of spare cells
     - rtl/
   * - the three repairs of the release 2.2 candidate (write bank, TAP
       updates on the falling edge of ``tck``, snapshot handshake)
     - rtl/, doc/design_review.rst
   * - synthesis and layout for 1.111 ns in release 2.0's outline and pins,
       gate inputs timed alone in the last stage, chains ordered by clock
       net, hold repaired to 10 ps at FF
     - Makefile (``V900_SETTINGS``), runs/900_closure.rst,
       runs/900_repair.rst
   * - the bench at 1.111 ns through the copy's design description
     - 900/bench.patch
   * - the 256x128 memories' power adder derived at 900 MHz (1.22 mW)
     - signoff/fqs_900.toml, doc/plan.rst (Speed grade fqs_900)

No RTL change was made for speed. The one planned, moving the memory gate
onto the early operand of each enable, was not needed, because the link
enables keep +162.4 and +173.2 ps on the speed grade's first layout (review row
V1).

Figures
-------

Figures of fqs_900 are those of run rel900c (runs/900_repair.rst) and of
its own checks. Release 2.1's are those of run record-2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - fqs_900
   * - ``clk``
     - 1.205 ns
     - 1.111 ns
   * - Die, abstract
     - 153.468 by 229.230 um
     - the same, LEF byte for byte release 2.0's
   * - Setup at SS, hold at FF
     - +62.5 ps, +6.5 ps
     - +41.5 ps, +6.1 ps
   * - Power at the virus
     - 62.8 mW
     - 69.8 mW
   * - Worst IR drop
     - 0.77% (VSS)
     - 0.90% (VSS)
   * - Cells after synthesis
     - 32,488 (release 2.0's RTL)
     - 33,086
   * - Standard cells, hold cells
     - 38,122, 249
     - 39,277, 400
   * - SLVT cells
     - 3.2%
     - 4.7%
   * - Spare cells
     - 455 in 35 groups
     - 442 in 34 groups
   * - Scan chains, longest
     - 32, 190
     - 32, 191
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20 (19 of 20 in run rel900b)

Release run
-----------

Not made. Run rel900c, ``make 900-signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 04d2600, built the layout from an empty build folder,
with views equal to views/900 byte for byte, and gave ``SIGNOFF OPEN`` with
only the goals of row F1 open.

Open
----

* The goals on evictions and dropped arrivals, for the cause of design
  review row F1, as for the block.
* The sign-off's proof of control mutant 102, which holds age-matrix row
  27's clock gate open and which no test can catch, runs close to its CPU
  limit: it settled within it in runs rel900 and rel900c and stopped at it
  in run rel900b, which then failed the control mutant goal.
* Hold at FF is +6.7 ps on the worst enqueue input, about 1 ps less than
  release 2.1's margin at the enqueue ports, which the chip's timing of
  those ports must allow for (doc/integration.rst).
* Memory paths, their power and their share of the IR drop are estimates,
  since the memories have typical views only.
* The bench's clock runs at 1.112 ns, since the simulator's 1 ps precision
  rounds the half period.
