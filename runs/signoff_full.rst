Whole sign-off run on the frozen RTL
====================================

Run signoff-full is ``signoff run signoff/fqs.toml --record`` on the layout
that ``make views`` built from commit 2c490d7 (RTL frozen at 1e26c69, 53%
outline, bank gap, registered memory-test flag). It took 78 minutes, most
of it in the timing audits of the four modes. Its figures were recorded
in runs/signoff.csv until the run of the 53% starting outline replaced them
(runs/signoff_final.rst). The verdict::

   PASS  crossings    15 of 15 items passed, 314 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  slack        84 of 84 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  clocks       44 of 44 items passed, 4203 s
   PASS  sdc          40 of 40 items passed, 4208 s
   SIGNOFF PASS fqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func, capture and mbist
     - +40.9 ps
   * - setup slack, SS, shift
     - +3,168 ps
   * - hold slack, FF, every mode
     - +8.0 ps
   * - clock skew, latency at SS
     - 20.8 ps, 213 ps
   * - power at the virus
     - 64.4 mW (memories 42.0 mW)
   * - static IR drop, VSS and VDD
     - 2.29% and 2.15% (limit 2.4%)
   * - lines and branches covered
     - 99.1% and 99.5%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
   * - utilization
     - 52.1%
   * - router violations, DRC violations
     - 0, 0

What it changed
---------------

A partial run on the earlier layout had failed two checks, which led to the
last two RTL and configuration changes before this run:

* crossings: the memory-test flag that feeds the TAP and APB synchronisers
  was a decode of the engine's state, not a flop, and no crossing was
  listed. The flag is now registered (commit 1e26c69), and every crossing
  has an entry with its scheme.
* ir: with the bump feed points of the wider die, VSS read 2.57% at
  ``(11.0, 154.4)``. On the 53% outline with the regenerated feed points it
  reads 2.29%, even with the memories' draw raised to the estimate of the
  requirements through ``power.macro_mw``.

What was not checked
--------------------

The memories have typical timing and power views only, so paths through
them and the power and IR figures are estimates. ASAP7 has no antenna rules
and no LVS deck, so LVS traced metal and vias to the cells' pins. The
crossing entries for ``rst_n`` and ``presetn`` in capture mode and for
``trst_n`` rest on their reasons and are not verified. The worst IR points
of both rails lie in the west strip beside the enqueue register, 0.11% under
the limit for VSS; the hot-spot work has not been done, and only the maps
before it exist (doc/ir). ``make signoff`` was not run end to end from a
clean checkout: its stages, this run and each own check were run one by
one.
