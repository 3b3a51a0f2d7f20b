Setup gap between the flow and sign-off
=======================================

Release 2.0's routed layout (build/flow/final.odb) is timed by the flow's
last stage, ``eco_check`` (flow/eco.tcl with ``ECO_CORNER=slow
ECO_CHECK=1``), and by the full sign-off in build/signoff/fqs. Both read
constraints/fqs_func.sdc with constraints/fqs_ports.sdc, the same SS
libraries, the same 36 ps setup uncertainty and the same 0.95/1.05 derates.
At SS in mode func they read the following worst setup slacks.

.. code-block:: text

   build/flow/eco_check.log:
   eco slow routed: setup 38.54 ps, hold 27.64 ps, setup tns 0.00 ps
   build/signoff/fqs/timing/func/SS/sta.tsv:
   worst	max	0.062551

The flow reads 38.54 ps and sign-off reads 62.55 ps, so the gap is 24.01 ps.
The two worst paths differ. Sign-off's worst runs from
``u_flow.g_subq[15].nonempty_reg[0]$_SDFF_PP0_`` to
``u_drr.deficit_base[13]$_SDFFE_PP0P_/D`` (62.55 ps), and the flow times
the same path at 47.65 ps. The flow's worst runs from
``u_flow.g_subq[5].nonempty_reg[1]$_SDFF_PP0_`` to
``u_flow.g_subq[27].head_len_reg[0][2]$_DFFE_PP_/D`` (38.54 ps), and
sign-off gives that end 63.54 ps. Both are register paths on clk, so the port
budgets and their reference register do not enter them.

Stage by stage
--------------

The paths were timed again in the router with input pins shown. The first
column of each pair is the flow's setting. The second is sign-off's
parasitics with each gate input timed alone, which gives 62.53 ps and
63.56 ps and matches sign-off's own figures to 0.02 ps. Times are in ps and
a positive difference is slack that the flow loses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sign-off's path, flow
     - Sign-off's path, sign-off
     - Lost
     - Flow's path, flow
     - Flow's path, sign-off
     - Lost
   * - launch clock at CLK
     - 230.56
     - 230.21
     - 0.35
     - 233.85
     - 233.24
     - 0.61
   * - cell delays, wire load
     - 1040.79
     - 1025.95
     - 14.84
     - 1073.60
     - 1057.69
     - 15.91
   * - cell delays, inputs switching together
     - (in the row above)
     - 0.43 less
     - 0.43
     - (in the row above)
     - 9.85 less
     - 9.85
   * - wire delays
     - 23.92
     - 23.75
     - 0.17
     - 21.52
     - 21.36
     - 0.16
   * - capture clock at CLK
     - 197.75
     - 197.04
     - -0.71
     - 213.00
     - 211.61
     - -1.39
   * - CRPR
     - 7.95
     - 7.97
     - 0.02
     - 7.95
     - 7.97
     - 0.02
   * - library setup time
     - 31.77
     - 32.01
     - -0.24
     - 22.44
     - 22.58
     - -0.14
   * - uncertainty
     - 36.00
     - 36.00
     - 0
     - 36.00
     - 36.00
     - 0
   * - slack
     - 47.65
     - 62.53
     - 14.88
     - 38.54
     - 63.56
     - 25.02

Slews and net loads follow the wire load. On sign-off's path the flow's net
capacitances are 4 to 7% higher (6.91 against 6.45 fF on the launch
register's output, 13.43 against 12.70 fF on ``rebuffer4988``), and the
clock trees differ by under 1 ps at each end.

Cause
-----

Two things in the flow's timing read slower than sign-off's.

The first is the extraction. The router's own extraction, from the same
rules file, gives every net more capacitance than sign-off's extraction
(parasitics/SS.tcl). Over the 40,131 nets that both files hold, the median
net has 13.8% more (92.43 against 85.65 pF in all), and a fit over the nets
gives 1.10 times sign-off's grounded and 1.03 times its coupling
capacitance. Resistance is 1.9% lower. This costs 15.0 ps on the worst
slack and about 15 ps on either path, all of it in cell delays that see the
larger loads.

The second is how a gate is timed whose inputs carry one signal. The flow's
timing counts such inputs as switching together, and sign-off's timing
takes each arc alone. On the flow's worst path ``rebuffer10061`` drives
both A1 and B1 of ``_46069_`` (AO33x2_ASAP7_75t_R), whose falling delay is
85.74 ps with inputs together and 76.84 ps alone. With its effect on the
next stage's slew this costs 9.85 ps there, against 0.43 ps on sign-off's
worst path, which has no such gate. The constraint file, derates,
uncertainty and CRPR are the same in both timings. The sign-off copies of
the sequential libraries, which drop the ``when`` conditions of the clock
gates' CLK to GCLK arcs, changed no figure.

Measurement
-----------

Five sessions of the router at SS alone, four threads each, on
build/flow/final.odb with the flow's libraries, setRC.tcl and SDC. The
scripts and reports are in the scratch folder h_gap of the build area
(flow_ss.tcl, so_libs_ss.tcl, variants_ss.tcl, extract_ss.tcl,
table_ss.tcl). The first session reproduces ``eco_check`` to the byte (its
end report has the sha256 of build/flow/eco_check_ends.rpt).

.. code-block:: text

   gap flow: setup 38.54 ps
   gap flow_single: setup 48.08 ps
   gap spef: setup 53.53 ps
   gap spef_single: setup 62.48 ps
   gap signoff_rc_single: setup 62.48 ps, sign-off's path 62.53 ps, flow's path 63.56 ps

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Gate inputs
     - Worst setup (ps)
     - Sign-off's path (ps)
     - Flow's path (ps)
   * - flow's extraction
     - together
     - 38.54
     - 47.65
     - 38.54
   * - flow's extraction
     - alone
     - 48.08
     - 48.08
     - 48.74
   * - sign-off's SS.spef
     - together
     - 53.53
     - 62.10
     - 53.54
   * - sign-off's SS.spef
     - alone
     - 62.48
     - 62.53
     - 63.56
   * - sign-off's own reading
     - alone
     - 62.55
     - 62.55
     - 63.54

With both changes the router reads 62.48 ps against sign-off's 62.55 ps, so
these two account for the whole gap. Sign-off's libraries in place of the
flow's, sign-off's cut resistances on the via layers, a coupling threshold
of 0.1 fF, a neighbour reach of 10 tracks, a context depth of 5 and the
older extraction engines moved the flow's reading by at most 1.1 ps. Taking
resistance from the LEF lowered it by 1.7 ps.

Correction
----------

The gate-input part is closed by a setting. The hook ``time_inputs_alone``
in tools/pnr_hooks.tcl holds the router's command that times each input of a
gate alone, and ``extract_and_constrain`` in flow/eco.tcl calls it after
``read_sdc`` when ``ECO_INPUTS_ALONE`` is 1. The Makefile exports
``ECO_INPUTS_ALONE := 0`` in ``ECO_ENV``, and the derivative sets it to 1.
On release 2.0's layout the setting brings the flow's worst from 38.54 to
48.08 ps.

The setting changes the hold reading at FF as well, where release 2.0's
``eco`` stage repaired hold on 350 nets (hold -0.93 ps before, 7.04 ps
after), so release 2.0 keeps the default. At the default the commands are
the same, and ``make eco-layout`` (eight threads) ran the floorplan,
clock tree, routing and ECO stages again with the edited scripts and gave
final DEFs equal to release 2.0's (19f868a5...) and release 2.1's
(26aee529...).

No setting of the router's extraction reached sign-off's capacitance, so
the remaining 14 to 15 ps is the margin by which the flow's extraction
reads above sign-off's at SS on this layout. To close it the flow would
have to time the last check on parasitics extracted the way sign-off
extracts them (the open extractor with the same rules and cut resistances),
which is a new stage rather than a setting. Until then, a flow reading of
setup should be taken as about 15 ps below sign-off at SS.

Not checked
-----------

Only the SS corner of mode func was timed. FF, TT and the modes capture,
shift and mbist, hold at any corner and the port paths, including whether
both timings pick the same reference register for the port budgets, were
not compared. The derivative's gain from the setting is read from its own runs. The cause of the higher
capacitance inside the router's extraction was not found.
