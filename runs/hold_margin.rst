Hold margin at the ports
========================

Run signoff-final closed hold at FF by +0.9 ps only, on paths from the scan
and enqueue inputs into the enqueue register, while the flow's own
extraction read +8.7 ps at the end of its ECO stage. The ECO stage repairs
hold only below its margin of 5 ps, so it left the layout as routed::

   eco routed: setup 42.33 ps, hold 8.73 ps, setup tns 0.00 ps
   eco: no end misses its margin, the layout stays as routed

The worst path (``scan_in[1]`` to ``u_enq.hdr_q[277]``) was timed again in
single sessions on the final database with the sign-off parasitics. The
input delay of every ``clk`` port counts from the register that
``at_mean_arrival`` picks as nearest the mean clock arrival. With the slow
and fast corners loaded together, as in the flow, it picks one register for
both corners (``u_mbist.active``, 119.7 ps at FF), and the path reads +6.4
ps. Sign-off loads one corner at a time and picks ``u_drr.cur_above[4]``
(114.2 ps at FF), so the input arrives 5.5 ps earlier there and the path
reads +0.9 ps. The rest of the 7.8 ps gap lies in the flow's extraction
(+6.4 ps with the sign-off parasitics against +8.7 ps with its own). Every
port path into the enqueue register therefore looks better in the flow than
at sign-off, and so do the scan inputs whose chains start there.

The fix is a larger margin in the ECO stage, not a change of the
constraints, because the flow must keep both corners loaded to repair hold
without losing setup. The margin is 13 ps, which is the 7.8 ps gap plus 5
ps for the chip's flat timing (commit 4444dfd). The ECO stage then repaired
the ports of the west strip and the scan inputs::

   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1498 hold buffers.
   eco: 2961 nets routed again
   eco repaired: setup 42.19 ps, hold 16.15 ps, setup tns 0.00 ps

All but one of the new cells are HB1xp67. About 500 sit in the west strip
beside the enqueue register, and most of the rest along the south edge
under the dequeue and scan pins. The router finished the ECO with no
violation after four passes.

Run hold-margin is ``signoff run signoff/fqs.toml --only
parasitics,slack,electrical,power,ir,drc,routing`` on that layout. Its
seven checks passed::

   PASS  slack        84 of 84 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 2084 s
   figures: wire_length_um=5.1877e+05 power_mw=63.654 period_ns=1.205 setup_slack_ns=0.055373 hold_slack_ns=0.013072

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-final (margin 5 ps)
     - hold-margin (margin 13 ps)
   * - Hold slack at FF, every mode
     - +0.9 ps
     - +13.1 ps
   * - Hold slack at SS, every mode
     - +17.4 ps
     - +36.8 ps
   * - Setup slack at SS, func, capture and mbist
     - +57.4 ps
     - +55.4 ps
   * - Static IR drop, VDD and VSS
     - 4.71 and 5.57 mV
     - 4.72 and 5.58 mV
   * - Power at the virus
     - 63.5 mW
     - 63.7 mW
   * - Wire length
     - 517 mm
     - 519 mm
   * - Hold cells added by the ECO stage
     - 0
     - 1,498
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The worst hold paths at FF are now enqueue descriptor inputs into
``u_enq.desc_q`` (+13.1 to +16.5 ps) and the nonempty flag of a subqueue
into its head parity register (+15.8 ps). The added cells draw 0.2 mW and
leave the IR drop where it was.

This run covered seven checks only. The whole sign-off of this layout,
the own checks and the figures in the README come from the clean runs
of this layout in runs/signoff_1.1.rst.
