Release 2.0
===========

Release 2.0 of ``fqs`` is the commit tagged ``v2.0``. It is a new
implementation of the block from RTL that holds release 1.2's ``STATUS``
bit 2, made in release 1.2's outline and with its pins, obstructions and
macro placement, so that the chip's floorplan and the abstract's pins stay
as they were. Its flow, constraints and sign-off configuration are those of
the commit on which the release run ran (runs/signoff_2.0.rst); the commits
after it change only documents and run records.

Changes since 1.2
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - ``STATUS`` bit 2 is in the RTL, the bench and the model, and release
       1.2's patches, ECO stage and ECO sign-off configuration are gone
     - rtl/fqs_apb.sv, tb/, model/
   * - every flop but the TAP's, the two reset synchronizers' and the spare
       flops is on a scan chain, the three registers of bit 2 included, and
       a capture check shows that no scan flop captures an unknown value
     - doc/plan.rst (Test), tb/fqs_capture_tb.sv
   * - 35 groups of 13 spare cells, no standard cell more than 30 um from a
       group
     - doc/plan.rst (Spare cells), doc/integration.rst (Spare cells)
   * - hold at the ports timed as sign-off times it, delay cells as the port
       buffers of the enqueue and scan inputs, and hold repair of missed ends
       only: 249 hold cells where release 1.2 had 3,247
     - doc/plan.rst (Hold at the ports), runs/port_hold.rst
   * - the outline, pins and macros kept, and the new abstract compared with
       release 1.2's
     - doc/plan.rst (Floorplan), views/

The plan of the re-spin was reviewed before the layout scripts changed (rows
S1 to S12 in doc/design_review.rst).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup at SS
     - +56.3 ps
     - +62.6 ps
   * - Hold at FF, and at SS
     - +13.1 ps, +36.8 ps
     - +6.5 ps, +27.1 ps
   * - Power at the virus
     - 63.7 mW
     - 62.8 mW
   * - Static IR drop, VDD and VSS
     - 0.67%, 0.80%
     - 0.66%, 0.77%
   * - Hold cells
     - 3,247
     - 249
   * - Standard cells other than spare cells and taps
     - 42,777
     - 38,122
   * - Spare cells
     - 0
     - 455

Release 2.0's figures are those of run record-2.0; runs/respin_2.0.rst
compares the two layouts in full.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification: ports, registers, TAP, memory test
     - doc/interface.rst
   * - implementation plan
     - doc/plan.rst
   * - integration notes for the chip, with the spare cells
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

Open
----

The memories have typical views only, so the paths through them, their
power and their IR drop are estimates. The flow reads hold on its worst
port paths up to 1.8 ps below sign-off rather than within 1 ps, because the
two pick different reference registers. The memory enables are not held
off in test mode, and no late change has been tried on the spare cells. The
README lists the other weaknesses.
