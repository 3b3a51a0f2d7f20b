Hold at the ports, at its cause
===============================

Release 1.2's flow read hold at the ports about 8 ps above sign-off, and its
last stage covered the gap with a 13 ps margin, which put 1,498 hold cells on
51 endpoints (runs/hold_margin.rst). These runs found the causes on release
1.1's routed database and tried the repair on release 1.1's netlist, before
the re-spin's layout.

Reading against sign-off
------------------------

Run port-hold-read timed the five worst port paths of sign-off's FF hold
report of release 1.1 (run release-1.2, func mode) in router sessions with
the fast corner alone, on the final database of release 1.1:

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off
     - Constraints before parasitics, own extraction
     - After parasitics, own extraction
     - After parasitics, sign-off's parasitics
   * - ``enq_desc[43]`` to ``u_enq.desc_q[43]``
     - +13.1 ps
     - +6.5 ps
     - +14.0 ps
     - +11.8 ps
   * - ``enq_desc[34]`` to ``u_enq.desc_q[34]``
     - +15.9 ps
     - +8.0 ps
     - +15.4 ps
     - +14.5 ps
   * - ``enq_desc[38]`` to ``u_enq.desc_q[38]``
     - +16.5 ps
     - +6.3 ps
     - +13.7 ps
     - +15.1 ps
   * - ``tms`` to ``u_tap.state[0]``
     - +20.2 ps
     - +20.7 ps
     - +20.5 ps
     - +20.1 ps
   * - ``tdi`` to ``u_tap.dr_shift[31]``
     - +22.3 ps
     - +23.1 ps
     - +22.9 ps
     - +22.2 ps

Every stage of the flow read the constraints before it estimated or
extracted its wires, so the sign-off helper picked the reference register of
the port budgets from clock arrivals without wire RC, about 9 ps early on the
enqueue paths. Read after the parasitics, the reference register's
arrival came within 1.3 ps of sign-off's. With sign-off's own parasitics the
data paths and capture clocks agreed to 0.1 ps, and the rest was the choice
among registers whose mean arrivals lie within 0.1 ps of the mean but whose
early arrivals differ by 1.25 ps. With the flow's extraction the enqueue
paths read between 2.8 ps under and 0.9 ps over sign-off. The flow now reads
the constraints after its parasitics in every stage, and its last stage
loads one corner at a time, as sign-off does. The 2 ps of the hold margin
that the extraction may read above sign-off come from this table.

Hold repair
-----------

Runs hold-trial-1 to hold-trial-3 took release 1.1's netlist through the
re-spin's stages from detailed placement, with the delay-cell port buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Hold cells
     - Flow's reading after the last stage
   * - hold-trial-1
     - clock tree margin 0, global routing 2 ps, both padding narrow ends
     - 1,903 (869 on chain hops, 711 on enqueue inputs, 212 on memory write
       data)
     - FF hold +7.0 ps, SS setup +38.1 ps
   * - hold-trial-2
     - none before the last stage, which padded narrow ends to 5 ps
     - 1,630, of them 1,556 in the last stage for 65 ends that missed
     - SS setup -24.4 ps after the fast corner's repair
   * - hold-trial-3
     - every stage repairs only the ends that miss its margin (0, 0, 5 ps)
     - 179 (161 on chain hops, 17 on enqueue inputs, 1 other)
     - FF hold +5.1 ps, SS setup +43.5 ps before and after the repair

The router's hold repair pads ends that meet the margin narrowly unless it is
told not to. That padding, not the misses, made the cell count of release
1.2, and in hold-trial-2 it also broke setup at the slow corner, which the
fast session cannot see. The flow's hold repair now takes only the ends that
miss (tools/README.rst), and the slow session after it stops the flow if setup
falls under 5 ps.

Not run: sign-off on these trial layouts. The figures are the flow's own.
