Release 4.0 candidate: fqs_900
==============================

``fqs_900`` is release 2.1's block at 900 MHz (``clk`` at 1.111 ns in
func, capture and mbist), in release 2.0's outline with its pins, edges,
pin order and abstract, so that the chip can take either grade in the same
place. Its function, registers, modes and port budgets (as shares of the
period) are release 2.1's. It is not signed off yet, and the release is not
made: no tag is set. Its sign-off has not run to its end on the current
layout, and the release run is still to be made.

Changes against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - ``clk`` at 1.111 ns in func, capture and mbist, 10 ns in shift
     - constraints/900, signoff/fqs_900.limits.toml
   * - the memory gating of release 2.1 in the RTL instead of spare cells
     - eco/rtl.patch
   * - synthesis and layout for 1.111 ns in release 2.0's outline and pins,
       gate inputs timed alone in the last stage, chains ordered by clock net
     - Makefile (``V900_SETTINGS``), runs/900_closure.rst
   * - the bench at 1.111 ns through the copy's design description
     - 900/bench.patch
   * - the 256x128 memories' power adder derived at 900 MHz (1.22 mW)
     - signoff/fqs_900.toml, doc/plan.rst (Speed grade fqs_900)

No RTL change was made for speed. The one planned, moving the memory gate
onto the early operand of each enable, was not needed, because the link
enables keep +162.4 and +173.2 ps on the speed grade's layout (review row
V1).

Figures
-------

Figures are those of run record-900-4 (timing, power, areas; see
runs/900_closure.rst), of run record-900-2 (IR drop), of runs record-900-2
and record-900-3 (mutants) and of the own checks on the rebuilt layout (run
own-3.0-4.0). Release 2.1's are those of run record-2.1.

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
     - +71.5 ps, +5.4 ps
   * - Power at the virus
     - 62.8 mW
     - 69.0 mW
   * - Worst IR drop
     - 0.77% (VSS)
     - 1.09% (VSS)
   * - Cells after synthesis
     - 32,488 (release 2.0's RTL)
     - 32,988
   * - Standard cells, hold cells
     - 38,122, 249
     - 39,446, 150
   * - SLVT cells
     - 3.2%
     - 7.1%
   * - Spare cells
     - 455 in 35 groups
     - 455 in 35 groups
   * - Scan chains, longest
     - 32, 190
     - 32, 190
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20 (goal 20 of 20 open, tool)

Release run
-----------

Not made yet. The layout was rebuilt from commit 7c96217 in a fresh clone
with an empty build folder and HOME, where release 2.0's and release 2.1's
final DEFs came out byte for byte as released and every committed view of
the four layouts equalled the rebuilt one. The record runs of this layout
did not reach the end of the sign-off's timing audit (runs/900_closure.rst).

Open
----

* The release run, and a whole sign-off run of the current layout.
* The control mutant goal, which the release run must judge again. The
  record runs of this layout left control mutant 102, which holds
  age-matrix row 27's clock gate open, undecided by the sign-off's proof;
  a later mutants-only run on the repaired RTL proved it harmless (README).
* Hold at FF is +5.4 ps on ``enq_hdr[81]``, about 2 ps less than release
  2.1's margin at the enqueue ports, which the chip's timing of that port
  must allow for (doc/integration.rst).
* Memory paths, their power and their share of the IR drop are estimates,
  since the memories have typical views only.
* The bench's clock runs at 1.112 ns, since the simulator's 1 ps precision
  rounds the half period.
