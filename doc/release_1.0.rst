Release 1.0
===========

Release 1.0 of ``fqs`` is the commit tagged ``v1.0``. Its RTL is the one
frozen at commit 1e26c69, hardened flat on ASAP7 at 830 MHz (1.205 ns) on a
die of 153.5 by 229.2 um with twelve SRAM macros. Its design, flow and
sign-off configuration are those of commit 13e3607, on which the release
run ran; the commits after it change only documents and run records.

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

Run release-1.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 13e3607 with an empty build folder, built the layout from
synthesis to GDS and views and gave SIGNOFF PASS under the release bars
with nothing pending, in the four modes at SS and FF (30 checks passed; the
lock, frozen, antenna and levels checks do not apply). Its figures agree
with the record in runs/signoff.csv, and the project's own checks passed on
the same layout (runs/signoff_final.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Setup slack, every mode at SS
     - >= 0
     - +57.4 ps
   * - Hold slack, every mode at SS and FF
     - >= 0
     - +0.9 ps (FF)
   * - Static IR drop at the virus power
     - 2.4% a rail
     - VDD 0.67%, VSS 0.80%
   * - Static IR drop at 1.25 times the virus power
     - 3% a rail
     - VDD 0.84%, VSS 0.99%
   * - Power at the virus
     - none
     - 63.5 mW (42.1 mW in the memories)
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
     - 54.0%, 55.0%
   * - SLVT share of the cells
     - at most 25%
     - 3.0%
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
* Hold at FF is met by 0.9 ps only, on paths from the scan and enqueue
  inputs into the enqueue register, where the flow's own extraction read
  8.7 ps.
* Local IR peaks of up to 5.6 mV remain at the link memories and at the top
  of the first pin channel, whose VSS bump lies partly off the die.
