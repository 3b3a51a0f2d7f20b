Release 1.2
===========

Release 1.2 of ``fqs`` is the commit tagged ``v1.2``. It is release 1.1
with one functional change made as an ECO on release 1.1's routed
database: ``STATUS`` bit 2 (``EVICTING``). Its patches, ECO stage and
sign-off configurations are those of commit e4c6f18, on which the release
run ran; the commits after it change only documents and run records.

Change since 1.1
----------------

``STATUS`` (0x00C) bit 2 reads 1 while the pool's occupancy is at or
above ``THRESHOLD`` as the core sees it, the condition under which an
arrival evicts, and 0 otherwise, and 0 while the core is in reset or the
memory test runs. It comes from a register in the core domain through a
two-stage synchronizer on ``pclk``, and ``STATUS`` still completes without
wait states. The bit, its reset value and how old the value read can be
are given in doc/interface.rst (Registers); the logic, the ECO procedure
and its bounds in doc/eco.rst; the review of the change before its patch
in doc/design_review.rst (rows E1 on).

The ECO added 64 cells (61 gates copied from the synthesis of the patched
RTL and three registers) and removed two gates of the old read data logic
of bit 2. No cell of release 1.1 moved or changed size, the ports, pins,
outline and clock tree are kept (the three new registers hang on existing
leaf nets of the tree), and 141 nets were routed again. The new registers
are on no scan chain. The LEF abstract is unchanged; the Liberty views are
renewed (views/eco).

Also in this release: the memory-test fault run of the bench now faults
each of the twelve memories in turn, where release 1.1 faulted six, and
the "after" maps in doc/ir are drawn from the sign-off run of the release
1.2 layout.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification: ports, registers, TAP, memory test
     - doc/interface.rst
   * - implementation plan, and the ECO of this release
     - doc/plan.rst, doc/eco.rst
   * - integration notes for the chip
     - doc/integration.rst
   * - LEF abstract, Liberty at the slow and the fast corner
     - views/eco (GDS, netlist, SPEF and the SDC of each mode are built by
       ``make eco-views``)
   * - RTL, reference model and testbenches of release 1.1, and the patches
       that make release 1.2 of them
     - rtl/, model/, tb/, eco/
   * - constraints of the four modes
     - constraints/
   * - flow from synthesis to GDS, the ECO stage, and the sign-off
       configurations
     - flow/, tools/, signoff/
   * - IR maps before the hot-spot work and of this release
     - doc/ir/
   * - run records
     - runs/

Sign-off
--------

Run release-1.2, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit e4c6f18 with an empty build folder, rebuilt release 1.1 and the
ECO on it and gave SIGNOFF PASS under the release bars with nothing pending
for both configurations, in the four modes at SS and FF: 31 checks
passed for the ECO layout and 30 for release 1.1's. Each agrees with its
record in runs/signoff.csv (runs record-1.2 and record-1.1), and the
project's own checks passed on both layouts (runs/signoff_1.2.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2
   * - Setup slack, every mode at SS
     - >= 0
     - +56.3 ps
   * - Hold slack, every mode at SS and FF
     - >= 0
     - +13.1 ps (FF)
   * - Static IR drop at the virus power
     - 2.4% a rail
     - VDD 0.67%, VSS 0.80%
   * - Static IR drop at 1.25 times the virus power
     - 3% a rail
     - VDD 0.84%, VSS 1.00%
   * - Power at the virus
     - none
     - 63.7 mW (42.1 mW in the memories)
   * - Enqueue, dequeue and eviction rate
     - 100%
     - 100%, 100%, 100%
   * - Coverage, lines and branches
     - 90%
     - 99.1%, 99.5%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 control (release 1.1's draw: 30 of 30, 19 of 20)
   * - Router and DRC violations
     - 0
     - 0, 0
   * - Die area
     - 34,700 to 35,300 um2
     - 35,179 um2
   * - Utilization, final
     - 53% planned
     - 55.3%
   * - SLVT share of the cells
     - at most 25%
     - 3.0% (1,265 of 42,777)
   * - Scan chains
     - at most 32, 400 flops each
     - 32, longest 190
   * - ECO size
     - 80 cells added, 8 removed, 180 nets rerouted
     - 64, 2, 141

Estimates and weaknesses
------------------------

The SRAM macros have typical timing and power views only. The sign-off
derates their cell delays by 10% either way at every corner, and their
virus power is raised to the estimate of 3.5 mW a ``fakeram_256x128``, but
every path through a memory, the memories' 42 mW and their share of the IR
drop remain estimates until the memories have views at the slow and fast
corners.

* The ECO's three registers, the 28 gates in front of ``u_apb.evicting``
  and the two inverters between the synchronizer stages (33 cells) are not
  tested by scan. In capture, the second synchronizer stage is an unknown
  source for ``u_apb.prdata_reg[2]``, which pattern generation must treat
  as such.
* Simulation never resolves the first synchronizer stage to the old value,
  so the older end of the bit's window rests on the reasoning of
  doc/eco.rst, not on a run. No bench run reads ``STATUS`` across the
  start of a memory-test run.
* In release 1.1's mutant draw one control mutant survives (a clock-gate
  enable of an age-matrix row stuck on, which no port can show); the ECO
  configuration's draw proved it equivalent and replaced it.
* RTL simulation cannot show a mix of configuration bits under an APB
  reset, only the value the core ends on. The crossing check lists the held
  configuration as qualified by its handshake.
* The crossing entries for ``rst_n`` and ``presetn`` in capture mode and
  for ``trst_n`` rest on their written reasons.
* ASAP7 has no antenna rules and no LVS deck in this kit, so the sign-off
  traced metal and vias to the cells' pins.
* The flow's own hold reading at the ports stays about 8 ps above the
  sign-off's. The ECO stage's margin covers the gap; the flow does not time
  the ports as the sign-off does.
* Local IR peaks of up to 5.6 mV remain at the link memories and at the top
  of the first pin channel, whose VSS bump lies partly off the die.
