First measurement of the 900 MHz speed grade
=============================================

The speed grade ``fqs_900`` is release 2.1's block timed with ``clk`` at
1.111 ns in func, capture and mbist (10 ns in shift), ``pclk`` at 10 ns and
``tck`` at 20 ns, in release 2.0's outline and pins, against the locked
limits in signoff/fqs_900.limits.toml. Before any change to the design, the
routed layouts of release 2.0 and release 2.1 were timed as they stand at
the new period, once by sign-off and once by the flow's last-stage timing.
Every group of ends below +30 ps of setup at SS or below +5 ps of hold at FF
is listed below, in every mode.

Constraints
-----------

constraints/900/ holds fqs_func.sdc, fqs_shift.sdc, fqs_capture.sdc and
fqs_mbist.sdc. Each is a copy of its release file with ``clk_period`` set
to 1111 in func, capture and mbist, and sources the same
constraints/fqs_ports.sdc. The shift file equals the release one, since
``clk`` stays at 10 ns there. The port budgets and the ``clk`` crossing
bounds are fractions of ``clk_period``, so they follow the new period. The
files sit in a folder of their own because the flow's stages read every SDC
directly under constraints/.

.. list-table::
   :header-rows: 1

   * - Budget class
     - Share
     - External delay at 900 MHz
   * - enqueue inputs (``enq_*``)
     - 45% of ``clk``
     - 499.95 ps
   * - ``deq_grant``
     - 65% of ``clk``
     - 722.15 ps
   * - dequeue status outputs (``deq_nonempty``, ``deq_next_len``)
     - 65% of ``clk``
     - 722.15 ps
   * - dequeue data outputs (``deq_valid``, ``deq_hdr``, ``deq_desc``)
     - 45% of ``clk``
     - 499.95 ps
   * - telemetry (``tlm_*``)
     - 40% of ``clk``
     - 444.40 ps
   * - scan chains 0 to 30
     - 50% of ``clk``
     - 555.50 ps
   * - APB and scan chain 31
     - 50% of ``pclk``
     - 5,000 ps
   * - JTAG (``tms``, ``tdi``, ``tdo``)
     - 30% of ``tck``
     - 6,000 ps

The sign-off readings use the speed grade's own configuration,
signoff/fqs_900.toml, with its files pointed at release 2.0's or release
2.1's layout (``-D flow=build/flow`` or ``-D flow=build/eco``, and ``-D
v900=build/eco`` for the design description of release 2.1's patched tree,
which serves both, since only timing is run). The runs were first made with
a measurement configuration of the same content, which was then folded into
signoff/fqs_900.toml; run again with that file on release 2.1's layout it
gave the same report, down to every end.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Timing
     - Wall time
   * - v1_20
     - release 2.0, build/flow/final.def
     - sign-off, ``slack`` and ``electrical``
     - 356 s
   * - v1_21
     - release 2.1, build/eco/final.def
     - sign-off, ``slack`` and ``electrical``
     - 362 s
   * - v1_flow_20
     - release 2.0, build/flow/eco.odb
     - the router, one session for each mode and corner
     - 47 s
   * - v1_flow_21
     - release 2.1, build/eco/final.odb
     - the router, one session for each mode and corner
     - 39 s

The two sign-off runs went side by side with four cores each. They were run
twice, the second time with the configuration as it stands, and gave the
same slacks both times. The flow readings follow ``extract_and_constrain``
of flow/eco.tcl in this order: the corner's libraries (``$FLOW_LIBS`` at SS,
``$FAST_LIBS`` at FF), the routed database, setRC.tcl, extraction with the
platform's rcx_patterns.rules, the 900 MHz SDC of the mode, propagated
clocks and ``time_inputs_alone``. Each session writes every end with the
start of its worst path, in the form of sign-off's sta.tsv. The ends of both
readings are then sorted into groups by end pin, and port paths by port name
and budget class. A second pass of the same sessions reports the full path
of each group's worst end, and took 57 s for both layouts together. The
session script and the grouping scripts were scratch files in the build
area and are not kept in the repository, so the flow's figures below can
only be compared, not rebuilt. The sign-off readings rebuild with:

.. code-block:: text

   signoff run signoff/fqs_900.toml -j 4 --only slack,electrical --out build/signoff/v1_20 -D flow=build/flow -D v900=build/eco
   signoff run signoff/fqs_900.toml -j 4 --only slack,electrical --out build/signoff/v1_21 -D flow=build/eco -D v900=build/eco

Results
-------

Neither layout meets 900 MHz. Sign-off reads -31.45 ps of setup at SS on
both, in func, capture and mbist alike, and hold at FF stays above +5 ps
everywhere. Shift mode keeps more than 3.1 ns of setup. The electrical
check passed on both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
   * - worst setup at SS (ps)
     - -31.45
     - -45.92
     - -31.45
     - -45.94
   * - ends that miss setup (func)
     - 738
     - 1,098
     - 743
     - 1,101
   * - total negative slack (ns)
     - -9.540
     - -21.746
     - -9.608
     - -21.899
   * - ends under +30 ps (func)
     - 1,481
     - 1,992
     - 1,483
     - 1,993
   * - worst hold at FF (ps)
     - +6.47
     - +7.04
     - +6.47
     - +7.17

Register-to-register paths lose exactly the 94 ps by which the period
shrinks. Release 2.1's sign-off at 1.205 ns read +62.5 ps of setup
(runs/signoff.csv) on the same end, ``u_drr.deficit_base[13]``, which reads
-31.5 ps now. A port path loses only its own share of the 94 ps, because its
budget shrinks with the period. The flow reads about 14.5 ps below sign-off
on the pick loop with gate inputs timed alone, which is the extraction gap
of runs/setup_gap.rst.

Setup at SS by group
~~~~~~~~~~~~~~~~~~~~

Each slack is the group's worst over the four modes, in ps. Func, capture
and mbist give the same worst slack for every group here. The last two
columns count the distinct ends under +30 ps in any mode, for release 2.0
and release 2.1.

.. list-table::
   :header-rows: 1

   * - Group (end pins)
     - 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
     - Under +30 ps, sign-off
     - Under +30 ps, flow
   * - pick into deficit registers (``u_drr.deficit_*``)
     - -31.4
     - -45.9
     - -31.5
     - -45.9
     - 29 / 29
     - 29 / 29
   * - pick into subqueue debt (``debt_reg``)
     - -23.1
     - -36.1
     - -23.1
     - -36.1
     - 186 / 186
     - 192 / 192
   * - pick into head length (``head_len_reg``)
     - -30.5
     - -45.3
     - -30.5
     - -45.3
     - 210 / 211
     - 388 / 388
   * - pick into head slot (``head_slot_reg``)
     - -31.4
     - -44.6
     - -31.4
     - -44.6
     - 551 / 551
     - 567 / 567
   * - ``u_copy_deq`` enables (``wen_in``, ``ren_in``)
     - +35.5
     - +22.3
     - -11.0
     - -25.4
     - 0 / 1
     - 1 / 1
   * - ``u_copy_deq`` addresses (``raddr_in``, ``waddr_in``)
     - -14.7
     - -30.3
     - -14.7
     - -30.3
     - 7 / 7
     - 8 / 8
   * - ``u_copy_evict`` enables (``wen_in``, ``ren_in``)
     - +25.8
     - +12.9
     - -21.5
     - -35.5
     - 1 / 1
     - 1 / 1
   * - ``u_copy_evict`` addresses (``raddr_in``, ``waddr_in``)
     - +39.1
     - +18.6
     - +39.1
     - +18.6
     - 0 / 0
     - 1 / 1
   * - link write data and masks (``wdata_in``, ``wmask_in``)
     - -29.0
     - -39.2
     - -29.0
     - -39.2
     - 59 / 59
     - 59 / 59
   * - header banks, address and enables (``addr_in``, ``ce_in``, ``we_in``)
     - +339.6
     - +323.8
     - +327.7
     - +319.0
     - 0 / 0
     - 0 / 0
   * - header banks, write data (``wd_in``)
     - +78.1
     - +58.0
     - +78.1
     - +58.0
     - 0 / 0
     - 0 / 0
   * - descriptor banks, address and enables
     - +329.0
     - +313.2
     - +316.8
     - +308.2
     - 0 / 0
     - 0 / 0
   * - descriptor banks, write data
     - +217.3
     - +200.8
     - +217.3
     - +200.8
     - 0 / 0
     - 0 / 0
   * - pool read into the dequeue register (``u_deq.deq_hdr``, ``deq_desc``)
     - +169.5
     - +153.9
     - +169.1
     - +153.6
     - 0 / 0
     - 0 / 0
   * - pool registers (``u_pool``)
     - +173.0
     - +157.5
     - +173.0
     - +157.5
     - 0 / 0
     - 0 / 0
   * - clock-gate enables (ICG ``ENA``)
     - +1.5
     - -16.9
     - +1.5
     - -16.9
     - 8 / 8
     - 13 / 13
   * - other pick registers (``u_drr``)
     - -24.0
     - -45.8
     - -24.0
     - -45.9
     - 70 / 70
     - 73 / 73
   * - other flow state (``u_flow``)
     - -16.3
     - -30.7
     - -16.3
     - -30.7
     - 111 / 111
     - 243 / 244
   * - eviction (``u_evict``)
     - -30.7
     - -45.6
     - -30.7
     - -45.6
     - 54 / 54
     - 100 / 100
   * - free map (``u_free``)
     - -26.0
     - -41.9
     - -26.0
     - -41.9
     - 195 / 195
     - 315 / 315
   * - link registers (``u_link``)
     - +30.1
     - +10.4
     - +30.1
     - +10.4
     - 0 / 0
     - 2 / 2
   * - APB registers (``u_apb``)
     - +58.0
     - +47.1
     - +58.0
     - +47.1
     - 0 / 0
     - 0 / 0

The other groups keep more than +290 ps: memory test, TAP, reset
synchronizers, the dequeue register's own controls and the scan hops (SI
pins, +736 ps). The counts add up to the totals above.

In the groups above, release 2.1 differs from release 2.0 only at the memory
enables that its ECO gates. The link enables lose 46.5 ps (``u_copy_deq``)
and 47.2 ps (``u_copy_evict``) at sign-off, and ``ce_in`` of the pool banks
96 ps, which still leaves +316.8 ps there.

.. list-table::
   :header-rows: 1

   * - Link-memory pin (worst of the bus)
     - 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
   * - ``u_link.u_copy_deq.u_ram/wen_in``
     - +35.5
     - +22.3
     - -11.0
     - -25.4
   * - ``u_link.u_copy_deq.u_ram/ren_in``
     - +220.4
     - +206.3
     - +149.7
     - +132.3
   * - ``u_link.u_copy_deq.u_ram/raddr_in``
     - -14.7
     - -30.3
     - -14.7
     - -30.3
   * - ``u_link.u_copy_deq.u_ram/waddr_in``
     - +48.6
     - +27.8
     - +48.6
     - +27.8
   * - ``u_link.u_copy_evict.u_ram/wen_in``
     - +25.8
     - +12.9
     - -21.5
     - -35.5
   * - ``u_link.u_copy_evict.u_ram/ren_in``
     - +243.6
     - +231.3
     - +133.8
     - +115.2
   * - ``u_link.u_copy_evict.u_ram/raddr_in``
     - +275.8
     - +260.0
     - +275.6
     - +259.9
   * - ``u_link.u_copy_evict.u_ram/waddr_in``
     - +39.1
     - +18.6
     - +39.1
     - +18.6

Worst paths
~~~~~~~~~~~

Each row gives sign-off's worst end of a group and the start of its path,
the same on both layouts unless noted. The cell count is taken from the
flow's report of the same start and end, and counts the cells between the
launching register and the end.

.. list-table::
   :header-rows: 1

   * - Group
     - Start
     - End
     - Cells
   * - deficit registers
     - ``u_flow.g_subq[15].nonempty_reg[0]``
     - ``u_drr.deficit_base[13]``
     - 26
   * - head slot
     - ``u_free.free[5]`` (the arrival's slot from the free map)
     - ``u_flow.g_subq[6].head_slot_reg[0][2]``
     - 27
   * - head length
     - ``u_flow.g_subq[5].nonempty_reg[1]``
     - ``u_flow.g_subq[27].head_len_reg[0][2]``
     - 24
   * - subqueue debt
     - ``u_flow.g_subq[18].nonempty_reg[1]``
     - ``u_flow.g_subq[4].debt_reg[2]``
     - 28
   * - ``u_copy_deq`` addresses
     - ``u_flow.g_subq[16].nonempty_reg[0]``
     - ``u_link.u_copy_deq.u_ram/raddr_in[1]``
     - 26
   * - ``u_copy_deq`` enables
     - ``u_enq.desc_q[17]``
     - ``u_link.u_copy_deq.u_ram/wen_in``
     - 17 (2.0), 19 (2.1)
   * - ``u_copy_evict`` enables
     - ``u_enq.desc_q[17]``
     - ``u_link.u_copy_evict.u_ram/wen_in``
     - 17 (2.0), 19 (2.1)
   * - link write data
     - ``u_free.free[256]``
     - ``u_link.u_copy_evict.u_ram/wdata_in[53]``
     - 24
   * - header write data
     - ``u_mbist.active`` (test multiplexer select)
     - ``u_pool.u_bank0_hdr1.u_ram/wd_in[108]``
     - 11
   * - descriptor write data
     - ``u_mbist.active``
     - ``u_pool.u_bank1_desc.u_ram/wd_in[48]``
     - 10
   * - pool read
     - ``u_pool.read_bank``
     - ``u_deq.deq_hdr[167]``
     - 10
   * - clock-gate enables
     - ``u_enq.desc_q[17]``
     - ``u_evict.g_row[6].u_gate.u_icg/ENA``
     - 18
   * - eviction
     - ``u_flow.g_subq[5].nonempty_reg[1]``
     - ``u_evict.tlm_data[28]``
     - 27
   * - free map
     - ``u_flow.g_subq[18].nonempty_reg[1]``
     - ``u_free.occupancy[9]``
     - 34

No group's worst path starts at a memory. The pick paths are chains of 24
to 28 cells, mostly AO and OA gates and wide AND and OR gates, that start
at a subqueue's nonempty flag. The pick path into the head slot reads
-30.8 ps at sign-off (``g_subq[10].head_slot_reg[1][1]``), 0.6 ps above the
arrival path in the table. In release 2.1 both link enables pass the ECO's
spare NAND2x1 and INVx2 (``spare_g13_nand2``, ``spare_g13_inv1``), which
drive both ``wen_in`` pins.

Paths out of the memories were read in the flow alone. The memories' views
are typical only, so their clock to output is the same 218 ps at every
corner, derated to 239.8 ps at SS and 196.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Memories
     - Worst end at SS
     - Cells
     - 2.0 flow
     - 2.1 flow
   * - header banks
     - ``u_deq.deq_hdr[167]``
     - 1
     - +614.3
     - +614.3
   * - descriptor banks
     - ``u_deq.deq_desc[2]``
     - 1
     - +726.6
     - +726.6
   * - ``u_copy_deq`` (link loop)
     - ``u_drr.deficit_base[13]``
     - 16
     - -29.4
     - -29.4
   * - ``u_copy_evict`` (link loop)
     - ``u_flow.g_subq[10].head_slot_reg[1][1]``
     - 22
     - -16.4
     - -16.4

Ports by budget class
~~~~~~~~~~~~~~~~~~~~~

Inputs are grouped by the port that starts the path and outputs by the port
that ends it. Slacks are in ps. Every class keeps at least +57 ps of setup
and +7 ps of hold, so no port end lies under either threshold.

The port slacks move by up to 4 ps between the layouts, although the ECO
did not touch these paths. At SS, sign-off picked a different reference
register for ``clk`` on each layout (``u_flow.g_subq[26].debt_reg[5]`` on
release 2.0, ``u_deq.deq_hdr[201]`` on release 2.1), whose arrivals agree to
0.003 ps, and the flow reads the same setup slacks on both. The difference
was not traced further.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS, 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
     - Hold FF, 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
   * - enqueue inputs (45%)
     - +110.2
     - +105.3
     - +114.0
     - +105.3
     - +7.7
     - +7.0
     - +7.7
     - +8.8
   * - ``deq_grant`` (65%)
     - +66.2
     - +65.0
     - +68.4
     - +65.0
     - +14.2
     - +13.3
     - +14.2
     - +15.0
   * - dequeue status outputs (65%)
     - +151.9
     - +122.7
     - +149.7
     - +122.7
     - +61.6
     - +51.4
     - +61.6
     - +49.7
   * - dequeue data outputs (45%)
     - +89.3
     - +57.6
     - +87.0
     - +57.7
     - +78.8
     - +65.8
     - +78.8
     - +67.6
   * - telemetry (40%)
     - +191.1
     - +162.6
     - +188.8
     - +162.6
     - +59.3
     - +48.2
     - +59.3
     - +46.5
   * - APB inputs (50%)
     - +4,256.8
     - +4,250.2
     - +4,256.8
     - +4,250.2
     - +35.9
     - +36.2
     - +35.9
     - +36.2
   * - APB outputs (50%)
     - +4,551.5
     - +4,536.6
     - +4,551.5
     - +4,536.6
     - +90.9
     - +86.7
     - +90.9
     - +86.7
   * - scan inputs (50%)
     - +278.8
     - +272.0
     - +281.0
     - +272.1
     - +8.5
     - +7.2
     - +8.5
     - +8.9
   * - scan outputs (50%)
     - +144.0
     - +121.5
     - +141.7
     - +121.6
     - +74.3
     - +63.5
     - +74.3
     - +61.9
   * - JTAG inputs (30%)
     - +13,607.7
     - +13,605.6
     - +13,607.7
     - +13,605.6
     - +9.5
     - +9.8
     - +9.5
     - +9.8
   * - JTAG output (30%)
     - +3,776.0
     - +3,767.3
     - +3,776.0
     - +3,767.3
     - +10,062.8
     - +10,060.0
     - +10,062.8
     - +10,060.0

The resets keep +299.7 ps at sign-off (+285.0 ps in the flow), in capture
mode, where ``rst_n`` reaches the core flops past the bypassed
synchronizer.

Hold at FF
~~~~~~~~~~

No end in any mode is below +5 ps on either layout, in either reading.
Sign-off's worst is a scan hop in the age matrix at +6.47 ps
(``u_evict.g_row[6].stamp_reg[7]`` to ``u_evict.g_row[12].stamp_reg[11]/SI``),
as at 830 MHz. The enqueue inputs follow at +7.7 ps. The groups nearest the
threshold are listed below, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - 2.0 sign-off
     - 2.0 flow
     - 2.1 sign-off
     - 2.1 flow
   * - scan hops (SI pins)
     - +6.5
     - +7.2
     - +6.5
     - +7.2
   * - enqueue inputs
     - +7.7
     - +7.0
     - +7.7
     - +8.8
   * - scan inputs
     - +8.5
     - +7.2
     - +8.5
     - +8.9
   * - JTAG inputs
     - +9.5
     - +9.8
     - +9.5
     - +9.8
   * - ``u_copy_deq`` enables
     - +11.8
     - +13.1
     - +37.0
     - +40.3
   * - header banks, write data
     - +12.8
     - +13.5
     - +12.8
     - +13.5
   * - ``u_copy_deq`` addresses
     - +13.2
     - +15.5
     - +13.2
     - +15.5

Report lines
~~~~~~~~~~~~

Sign-off's worst end of each group below +30 ps, from
build/signoff/v1_21/timing/func/SS/sta.tsv (slack in ns). Release 2.0's
lines carry the same ends and starts, with the enables at +0.035540 and
+0.025752.

.. code-block:: text

   slack max setup 0 -0.031454 u_drr.deficit_base[13]$_SDFFE_PP0P_/D u_flow.g_subq[15].nonempty_reg[0]$_SDFF_PP0_/QN
   slack max setup 0 -0.031423 u_flow.g_subq[6].head_slot_reg[0][2]$_DFFE_PP_/D u_free.free[5]$_SDFF_PP1_/QN
   slack max setup 0 -0.030465 u_flow.g_subq[27].head_len_reg[0][2]$_DFFE_PP_/D u_flow.g_subq[5].nonempty_reg[1]$_SDFF_PP0_/QN
   slack max setup 0 -0.023134 u_flow.g_subq[4].debt_reg[2]$_DFFE_PP_/D u_flow.g_subq[18].nonempty_reg[1]$_SDFF_PP0_/QN
   slack max setup 0 -0.014705 u_link.u_copy_deq.u_ram/raddr_in[1] u_flow.g_subq[16].nonempty_reg[0]$_SDFF_PP0_/QN
   slack max setup 0 -0.010972 u_link.u_copy_deq.u_ram/wen_in u_enq.desc_q[17]$_DFF_P_/QN
   slack max setup 0 -0.021453 u_link.u_copy_evict.u_ram/wen_in u_enq.desc_q[17]$_DFF_P_/QN
   slack max setup 0 -0.029031 u_link.u_copy_evict.u_ram/wdata_in[53] u_free.free[256]$_SDFF_PP1_/QN
   slack max setup 0 0.001538 u_evict.g_row[6].u_gate.u_icg/ENA u_enq.desc_q[17]$_DFF_P_/QN

Sign-off's own verdict on each layout:

.. code-block:: text

   fail setup/func/SS: -0.03145 ns (at least 0), u_flow.g_subq[15].nonempty_reg[0]$_SDFF_PP0_/QN to u_drr.deficit_base[13]$_SDFFE_PP0P_/D; 738 of 13629 endpoints miss, by 9.54 ns in all
   fail setup/func/SS: -0.031454 ns (at least 0), u_flow.g_subq[15].nonempty_reg[0]$_SDFF_PP0_/QN to u_drr.deficit_base[13]$_SDFFE_PP0P_/D; 743 of 13629 endpoints miss, by 9.608 ns in all

The end of release 2.1's link enable path in the flow
(build/v1/flow_21/func_slow_paths.rpt):

.. code-block:: text

        1    1.802   23.598   46.349 1204.411 v remap9199/Y (AO32x2_ASAP7_75t_L)
                     23.613    0.329 1204.740 v spare_g13_nand2/A (NAND2x1_ASAP7_75t_R)
        1    1.525   33.348   28.310 1233.050 ^ spare_g13_nand2/Y (NAND2x1_ASAP7_75t_R)
                     33.351    0.195 1233.245 ^ spare_g13_inv1/A (INVx2_ASAP7_75t_R)
        2   15.400   89.706   50.558 1283.803 v spare_g13_inv1/Y (INVx2_ASAP7_75t_R)
                     68.266    6.440 1290.244 v u_link.u_copy_evict.u_ram/wen_in (fakeregfile_128x64)
                                      -35.521   slack (VIOLATED)

The link loop out of ``u_copy_deq`` into ``u_drr.deficit_base[13]``
(build/v1/flow_21/func_slow_memories.rpt):

.. code-block:: text

        3    3.629    8.396  239.800  497.984 ^ u_link.u_copy_deq.u_ram/rdata_out[56] (fakeregfile_128x64)
                                      -29.410   slack (VIOLATED)

The flow's summary line of each session in func, release 2.0 and then
release 2.1:

.. code-block:: text

   measure func slow: setup -45.92 ps, hold 27.64 ps
   measure func fast: setup 187.19 ps, hold 7.04 ps
   measure func slow: setup -45.94 ps, hold 27.64 ps
   measure func fast: setup 188.94 ps, hold 7.17 ps

Not measured
------------

Only the checks ``slack`` and ``electrical`` were run, so this is no
sign-off of either layout at 900 MHz. Sign-off also timed TT and read hold
at SS (+27.1 ps) and TT (+14.3 ps), which this record does not group.
Sign-off keeps one path for each end and writes full paths only for the
five worst of each path group, so its groups are read from the worst path
of each end, and the cell counts come from the flow's report of the same
start and end. The flow reading of release 2.0 used build/flow/eco.odb,
before fill, where sign-off read build/flow/final.def. Paths out of the
memories were not read at sign-off, and the memories' clock to output rests
on their typical view with a 10% derate. Power, IR drop, the clock checks,
the SDC audit and the constraint coverage were not run at the new period.
No change to the design, the constraints of the release or the flow was
tried.
