Release 2.0 re-spin
===================

Release 2.0 implements the block again from RTL that holds release 1.2's
``STATUS`` bit 2, in release 1.2's outline and with its pins and macro
placement. Its three new registers are on the scan chains, 35 groups of spare
cells stand over the standard-cell area, and hold at the ports is timed as
sign-off times it (doc/plan.rst). The hold trials that came before the
layout are in runs/port_hold.rst.

Runs
----

Run flow-2.0 is ``make views`` at 8 threads on the committed flow of commit
35d6a1d. A second build of the same commit in a fresh clone gave the same
final DEF and views, byte for byte. Run record-2.0 is ``make signoff
SIGNOFF_FLAGS=--record`` on that layout in the working copy, which gave::

   SIGNOFF PASS fqs: 30 passed; not applicable: frozen, antenna, levels, record
   own checks: PASS, 9 checks

with its figures written to runs/signoff.csv. The earlier run
signoff-slack (``signoff run --only parasitics,slack`` on the same layout)
read the same setup and hold.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells inserted
   * - clock tree (margin 0)
     - 24
   * - global routing (margin 0)
     - 50
   * - last stage, fast corner (margin 7 ps)
     - 175
   * - all stages
     - 249

The flow's last stage read hold at FF at -0.93 ps before its repair and
+7.04 ps after it, and setup at SS at +38.58 ps before and +38.54 ps after,
so the fast corner's repair took no setup from the slow corner. The 249 cells
stand on these ends:

.. list-table::
   :header-rows: 1

   * - Ends
     - Cells
     - Path
   * - scan inputs of chain hops, mostly in the flow state (``u_flow``)
     - 139
     - a flop's QN straight into the next flop's SI, where the capturing
       flop sits on a later clock-gate branch than the launching one
   * - data inputs of the enqueue register (``u_enq.hdr_q``)
     - 110
     - the enqueue port through its delay-cell port buffer, where the
       register's clock arrives several ps after the reference register's

Release 1.2 held 3,247 cells of hold repair, of them 1,712 on chain hops,
1,119 on the enqueue inputs and 289 on memory write data. Its last
stage alone inserted 1,498.

Hold at the ports, flow against sign-off
----------------------------------------

The flow's hold at FF on its five worst port paths (report
``eco_ports.rpt`` of the last stage) set beside sign-off's on the same
paths (run record-2.0, func mode at FF):

.. list-table::
   :header-rows: 1

   * - Path
     - Flow
     - Sign-off
     - Flow less sign-off
   * - ``enq_hdr[44]`` to ``u_enq.hdr_q[44]``
     - +7.04 ps
     - +8.88 ps
     - -1.84 ps
   * - ``enq_hdr[242]`` to ``u_enq.hdr_q[242]``
     - +7.09 ps
     - +8.69 ps
     - -1.60 ps
   * - ``enq_hdr[480]`` to ``u_enq.hdr_q[480]``
     - +7.09 ps
     - +8.82 ps
     - -1.73 ps
   * - ``enq_hdr[130]`` to ``u_enq.hdr_q[130]``
     - +7.14 ps
     - +7.92 ps
     - -0.78 ps
   * - ``enq_hdr[47]`` to ``u_enq.hdr_q[47]``
     - +7.15 ps
     - +8.92 ps
     - -1.77 ps

The flow now reads every one of them below sign-off, where release 1.2's
flow read about 8 ps above it, but four of the five differ by more than the
1 ps aimed at. Timed again in a fast-corner session of the router with
sign-off's own parasitics, the same paths read +6.85, +6.72, +6.82, +5.94 and
+6.89 ps: the data paths and the capture clocks then agree, and the gap is
the reference register. Both sessions pick the register nearest the mean
clock arrival, but the sign-off helper's form for the router counts the
twelve memories' clock pins among the registers and sign-off's does not,
which moves the mean by 0.008 ps. Registers within 0.03 ps of the mean
differ by up to 2 ps in their early arrival, so the two picks land on
different registers (sign-off's is ``u_pool.write_hdr[250]``). The flow's
reading is therefore up to 2 ps pessimistic at the ports, which costs hold
cells but no sign-off margin. Not done: making the flow pick sign-off's
register by name, which would need the sign-off helper's pick from
sign-off's own parasitics.

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are those of run release-1.2 (runs/signoff_1.2.rst),
release 2.0's those of run record-2.0 and of the own checks in the same
``make signoff``. Cells are counted on each final DEF by scripts/check_cells.py.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Function cells (logic, clock tree, port and repair buffers)
     - 39,449
     - 37,265
   * - Delay-cell port buffers
     - 81
     - 608
   * - Hold repair cells
     - 3,247
     - 249
   * - Standard cells other than spare cells and taps
     - 42,777
     - 38,122
   * - Spare cells
     - 0
     - 455 (35 groups)
   * - Taps
     - 7,344
     - 7,344
   * - Cell area (sign-off)
     - 5,570 um2
     - 5,384 um2
   * - Utilization (sign-off)
     - 55.3%
     - 54.7%
   * - Setup at SS (func, capture, mbist)
     - +56.3 ps
     - +62.6 ps
   * - Hold at FF, every mode
     - +13.1 ps
     - +6.5 ps
   * - Hold at SS (func, capture, mbist)
     - +36.8 ps
     - +27.1 ps
   * - Power at the virus
     - 63.66 mW
     - 62.82 mW
   * - Clock power
     - 2.77 mW
     - 2.85 mW
   * - Static IR drop, VDD
     - 4.71 mV, 0.67%
     - 4.65 mV, 0.66%
   * - Static IR drop, VSS
     - 5.58 mV, 0.80%
     - 5.38 mV, 0.77%
   * - Wire length
     - 519 mm
     - 503 mm
   * - Scan chains
     - 32, longest 190, three registers on no chain
     - 32, longest 190, every flop but the TAP's, the reset
       synchronizers' and the spare flops on a chain
   * - SLVT share
     - 3.0%
     - 3.2%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The 81 delay cells in release 1.2's port-delay row are delay cells that its
repair left under names other than ``hold<N>``, so its hold cells were 3,328
in all. Hold at FF is lower
than release 1.2's by design: release 1.2 padded every end to 13 ps, release
2.0 repairs only the ends under 7 ps in the flow's reading.

Utilization: 52.9% planned in the kept outline (the netlist alone would size
a core of 151.200 by 226.800 um), 53.9% at global placement with the port
buffers, 54.7% final without fill.

Not run
-------

Sign-off's LVS ran on the LEF views of the memories, as in every release.
No trial of a late change on the spare cells was made. The flow's own setup
reading at SS (+38.5 ps) stays about 24 ps under sign-off's, which this work
did not look into.
