Release 2.1
===========

Release 2.1 of ``fqs`` is release 2.0 with every memory held idle while
``scan_en`` is asserted. The change is a metal-only ECO on release 2.0's
final layout: 13 of its spare cells gate the five enable nets of the twelve
memories, and only wires and vias on the signal layers changed. The outline,
pins, abstract, placement, fill and power grid are release 2.0's, so the
chip takes the new GDS and views in place of release 2.0's without any other
change. Release 2.1's flow, patches and sign-off configuration are those of
commit b4ebb46, on which its release run ran (runs/eco_2.1.rst); the
commits after it change only documents and run records.

Change
------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - no memory is enabled while ``scan_en`` is 1: chip enables of the ten
       pool macros, read and write enables of both link register files, held
       off after the memory test's multiplexer
     - doc/interface.rst (Ports), eco/rtl.patch
   * - the gates, made from spare cells on release 2.0's routed layout
     - doc/eco.rst, flow/eco_gate.tcl
   * - a bench run that asserts ``scan_en`` in traffic and while the memory
       test runs, and checks every memory enable pin on every edge
     - eco/bench.patch (run ``test=scan_hold,seed=5``)
   * - the scan flush checks that no memory enable is on in shift, and the
       capture check runs the memory test before the first load with no
       preset
     - tb/fqs_scan_tb.sv, tb/fqs_capture_tb.sv
   * - the spare cells used, and those left
     - doc/integration.rst (Spare cells)

The plan of the ECO was reviewed before the ECO stage was written (rows T1
to T10 in doc/design_review.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Memory enable pins on in a shift cycle
     - all 14
     - none
   * - Setup at SS, and the worst gated enable
     - +62.6 ps, +119.8 ps
     - +62.5 ps, +72.5 ps
   * - Hold at FF, and at SS
     - +6.5 ps, +27.1 ps
     - +6.5 ps, +27.1 ps
   * - Power at the virus
     - 62.8 mW
     - 62.8 mW
   * - Static IR drop, VDD and VSS
     - 0.66%, 0.77%
     - 0.66%, 0.77%
   * - Cells added, removed, resized or moved
     -
     - 0
   * - Nets rerouted
     -
     - 32
   * - Spare cells used, and left other than tie cells
     - 0, 420
     - 13, 407

Release 2.0's figures are those of run record-2.0 and release 2.1's those of
run record-2.1; runs/eco_2.1.rst gives every gated path's slack before and
after.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification, with the rule for ``scan_en``
     - doc/interface.rst
   * - the ECO, and the implementation plan of release 2.0 it starts from
     - doc/eco.rst, doc/plan.rst
   * - integration notes for the chip, with the spare cells used
     - doc/integration.rst
   * - LEF abstract, Liberty at the slow and the fast corner
     - views/2.1 (GDS, netlist, SPEF and the SDC of each mode are built by
       ``make eco-views``)
   * - RTL and bench of release 2.0, and release 2.1's patches to them
     - rtl/, model/, tb/, eco/
   * - flow from synthesis to GDS, the ECO stage, and both sign-off
       configurations
     - flow/, tools/, signoff/

Open
----

The memories have typical views only, so the paths through them, their
power and their IR drop are estimates. Capture cycles still access the
memories, so what the memory test left is kept through shifting only, and a
memory test run while ``scan_en`` is 1 has no defined result. The path from
``scan_en`` to the gates is held by case analysis and not timed. The README
lists the other weaknesses.
