Release 1.1
===========

Release 1.1 of ``fqs`` is the commit tagged ``v1.1``. Its RTL is the one
frozen at commit 1e26c69, hardened flat on ASAP7 at 830 MHz (1.205 ns) on a
die of 153.5 by 229.2 um with twelve SRAM macros. Its design, flow and
sign-off configuration are those of commit 24a9a97, on which the release
run ran; the commits after it change only documents and run records.

Changes since 1.0
-----------------

The ECO stage repairs hold up to a margin of 13 ps, where it stopped at 5
ps before. With both corners loaded, the flow's port budgets count from a
register whose fast latency is 5.5 ps later than the one the sign-off picks
at FF, so its hold reading at the ports was about 8 ps too high, and
release 1.0 met hold at FF by 0.9 ps only. The repair adds 1,498 delay
cells; hold at FF is now +13.1 ps, setup at SS +55.4 ps, the worst IR drop
of each rail moves by 0.01 mV and the power by 0.2 mW
(runs/hold_margin.rst). The RTL, floorplan, grid and constraints are those
of release 1.0. The timing views are renewed; the LEF abstract is
unchanged.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification: ports, registers, TAP, memory test
     - doc/interface.rst
   * - implementation plan, floorplan, grid and test
     - doc/plan.rst
   * - integration notes for the chip
     - doc/integration.rst
   * - LEF abstract, Liberty at the slow and the fast corner
     - views/ (GDS, netlist, SPEF and the SDC of each mode are built by
       ``make views``)
   * - RTL, reference model and testbenches
     - rtl/, model/, tb/
   * - constraints of the four modes
     - constraints/
   * - flow from synthesis to GDS, and the sign-off configuration
     - flow/, tools/, signoff/
   * - IR maps before and after the hot-spot work
     - doc/ir/
   * - run records
     - runs/

Sign-off
--------

Run release-1.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 24a9a97 with an empty build folder, built the layout from
synthesis to GDS and views and gave SIGNOFF PASS under the release bars
with nothing pending, in the four modes at SS and FF (30 checks passed; the
lock, frozen, antenna and levels checks do not apply). Its figures agree
with the record in runs/signoff.csv, written by run record-1.1 on the same
layout, and the project's own checks passed (runs/signoff_1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Setup slack, every mode at SS
     - >= 0
     - +55.4 ps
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
     - 30 of 30, 19 of 20
   * - Router and DRC violations
     - 0
     - 0, 0
   * - Die area
     - 34,700 to 35,300 um2
     - 35,179 um2
   * - Utilization at global placement and final
     - 53% planned
     - 54.0%, 55.2%
   * - SLVT share of the cells
     - at most 25%
     - 2.9%
   * - Scan chains
     - at most 32, 400 flops each
     - 32, longest 190

Estimates and weaknesses
------------------------

The SRAM macros have typical timing and power views only. The sign-off
derates their cell delays by 10% either way at every corner, and their
virus power is raised to the estimate of 3.5 mW a ``fakeram_256x128``, but
every path through a memory, the memories' 42 mW and their share of the IR
drop remain estimates until the memories have views at the slow and fast
corners.

* One mutant of the control logic survives: a clock-gate enable of an
  age-matrix row stuck on, which no port can show.
* The memory-test fault run faults six of the twelve memories one at a
  time (a header and the descriptor memory of each bank and both link
  copies). A lost fail flag of the other six header memories would not be
  caught.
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
