Clean sign-off runs of release 1.1
==================================

Release 1.1 is the layout that the ECO stage's hold margin of 13 ps gives
(runs/hold_margin.rst). Both runs below are ``make signoff`` in a fresh
clone with an empty build folder, at the flow's fixed eight threads, and
both built the same final DEF, byte for byte, as the hold-margin run.

Run record-1.1 is ``make signoff SIGNOFF_FLAGS=--record`` on commit
8b05881. It passed every check that applies, wrote runs/signoff.csv, and
the project's own checks passed on its layout. The sign-off run took 96
minutes::

   N/A   lock         no locked files in this clone, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 119 s
   PASS  size         2 of 2 items passed, 128 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  bench        17 of 17 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 513 s
   PASS  placement    4 of 4 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  grid         7 of 7 items passed, 736 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  crossings    15 of 15 items passed, 1128 s
   PASS  parasitics   3 of 3 items passed, 1169 s
   PASS  electrical   25 of 25 items passed, 1169 s
   PASS  corners      17 of 17 items passed, 1174 s
   PASS  slack        84 of 84 items passed, 1175 s
   PASS  power        5 of 5 items passed, 1258 s
   PASS  macros       15 of 15 items passed, 1391 s
   PASS  routing      5 of 5 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  ir           2 of 2 items passed, 1562 s
   PASS  exceptions   3 of 3 items passed, 5742 s
   PASS  clocks       44 of 44 items passed, 5743 s
   PASS  constrained  33 of 33 items passed, 5743 s
   PASS  sdc          40 of 40 items passed, 5749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 126 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fqs: 29 passed; not applicable: lock, frozen, antenna, levels, record

Run release-1.1 is ``make signoff SIGNOFF_FLAGS=--release`` on commit
24a9a97, which holds that record. It gave SIGNOFF PASS under the release
bars with nothing pending, and its figures agree with the record. The own
checks passed (SLVT 2.9%, 32 chains of at most 190 flops, scan flush,
four-state check on three seeds, IR maps). The sign-off run took 88 minutes::

   N/A   lock         no locked files in this clone, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  bench        17 of 17 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  placement    4 of 4 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 439 s
   PASS  grid         7 of 7 items passed, 538 s
   PASS  crossings    15 of 15 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 898 s
   PASS  electrical   25 of 25 items passed, 898 s
   PASS  slack        84 of 84 items passed, 903 s
   PASS  corners      17 of 17 items passed, 903 s
   PASS  power        5 of 5 items passed, 1014 s
   PASS  macros       15 of 15 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  mutants      2 of 2 items passed, 1310 s
   PASS  routing      5 of 5 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1370 s
   PASS  exceptions   3 of 3 items passed, 5270 s
   PASS  clocks       44 of 44 items passed, 5271 s
   PASS  constrained  33 of 33 items passed, 5271 s
   PASS  sdc          40 of 40 items passed, 5276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 128 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fqs: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check does not apply in a clone outside the project's workspace,
where the locked files are absent; ``signoff lock`` in the workspace passed
on the same commit.

Figures
-------

The figures are those of run release-1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func, capture and mbist
     - +55.4 ps
   * - Setup slack at SS, shift
     - +3133.6 ps
   * - Hold slack at FF, every mode
     - +13.1 ps
   * - Hold slack at SS, every mode
     - +36.8 ps
   * - Static IR drop at the virus, VDD and VSS
     - 0.67% and 0.80% (4.72 and 5.58 mV)
   * - Power at the virus
     - 63.7 mW (memories 42.1 mW, clock 2.8 mW)
   * - Lines and branches covered
     - 99.1% and 99.5%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
   * - Instances without fill
     - 50,071
   * - Utilization, final
     - 55.2%
   * - Die area
     - 35,179 um2
   * - Wire length
     - 519 mm
   * - Router and DRC violations
     - 0, 0

Worst paths
-----------

Five worst setup paths at SS over the four modes (the first mode listed
where several tie), each with the stage that adds the most delay:

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Start
     - End
     - Largest stage
   * - +55.4 ps
     - func
     - ``deq_grant (port)``
     - ``u_drr.pq_slot[2][2]$_DFFE_PP_``
     - AO32x1_R (58 ps)
   * - +57.4 ps
     - func
     - ``u_free.free[262]$_SDFF_PP1_``
     - ``u_flow.g_subq[14].head_slot_reg[1][7]$_DFFE_PP_``
     - SDFHx2_R (106 ps)
   * - +58.5 ps
     - func
     - ``deq_grant (port)``
     - ``u_drr.pq_slot[2][8]$_DFFE_PP_``
     - AO32x1_R (57 ps)
   * - +58.8 ps
     - func
     - ``u_free.free[262]$_SDFF_PP1_``
     - ``u_flow.g_subq[14].head_slot_reg[0][7]$_DFFE_PP_``
     - SDFHx2_R (106 ps)
   * - +59.3 ps
     - func
     - ``deq_grant (port)``
     - ``u_drr.pq_len[2][0]$_DFFE_PP_``
     - AO32x1_R (56 ps)

Five worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Start
     - End
     - Largest stage
   * - +13.1 ps
     - func
     - ``enq_desc[43] (port)``
     - ``u_enq.desc_q[43]$_DFF_P_``
     - BUFx2_R (13 ps)
   * - +15.8 ps
     - func
     - ``u_flow.g_subq[2].nonempty_reg[0]$_SDFF_PP0_``
     - ``u_flow.g_subq[2].head_parity_reg$_DFF_P_``
     - SDFHx4_L (31 ps)
   * - +15.9 ps
     - func
     - ``enq_desc[34] (port)``
     - ``u_enq.desc_q[34]$_DFF_P_``
     - HB2xp67_R (30 ps)
   * - +16.3 ps
     - func
     - ``u_flow.g_subq[28].nonempty_reg[0]$_SDFF_PP0_``
     - ``u_flow.g_subq[28].head_parity_reg$_DFF_P_``
     - SDFHx4_L (28 ps)
   * - +16.5 ps
     - func
     - ``enq_desc[38] (port)``
     - ``u_enq.desc_q[38]$_DFF_P_``
     - HB2xp67_R (31 ps)

The worst setup path now starts at ``deq_grant``, whose path into the
pick queue took a delay cell in the ECO stage's hold repair (37 ps at SS);
it keeps 55 ps to spare, so nothing is planned for it. The paths from the
free map into the head slots follow, unchanged since release 1.0. The worst
hold paths are enqueue descriptor inputs and the nonempty flag of a
subqueue into its head parity register, all above the 13 ps margin's aim
of 5 ps at sign-off.

IR peaks
--------

The five highest peaks of each rail in the maps of the own check
``ir-maps``, in run release-1.1 and at the same places in run release-1.0:

.. list-table::
   :header-rows: 1

   * - Rail
     - Place (um)
     - release-1.0
     - release-1.1
   * - VDD
     - (64, 30)
     - 4.71 mV
     - 4.71 mV
   * - VDD
     - (88, 30)
     - 4.59 mV
     - 4.59 mV
   * - VDD
     - (8, 154)
     - 4.38 mV
     - 4.45 mV
   * - VDD
     - (144, 144)
     - 3.74 mV
     - 3.74 mV
   * - VDD
     - (36, 160)
     - 3.70 mV
     - 3.73 mV
   * - VSS
     - (42, 228)
     - 5.57 mV
     - 5.58 mV
   * - VSS
     - (42, 132)
     - 5.09 mV
     - 5.09 mV
   * - VSS
     - (42, 160)
     - 4.17 mV
     - 4.18 mV
   * - VSS
     - (80, 146)
     - 4.04 mV
     - 4.04 mV
   * - VSS
     - (124, 144)
     - 3.85 mV
     - 3.85 mV

What was not checked
--------------------

The memories have typical timing and power views only, so paths through
them and the power and IR figures are estimates. ASAP7 has no antenna rules
and no LVS deck, so LVS traced metal and vias to the cells' pins. The
crossing entries for ``rst_n`` and ``presetn`` in capture mode and for
``trst_n`` rest on their reasons and are not verified. The IR maps in
doc/ir are those of the hot-spot work on the release 1.0 layout; this
layout's IR figures are in the table above.
