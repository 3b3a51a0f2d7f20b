Clean sign-off runs of the 53% starting outline
===============================================

Run release-1.0 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 13e3607 with an empty build folder, at the flow's fixed
eight threads. It built the layout from synthesis to GDS and views, and the
final DEF equals, byte for byte, that of runs signoff-clean-2 and
signoff-final. The whole sign-off ran under the release bars with nothing
pending and compared its figures with the record in runs/signoff.csv, which
runs signoff-clean-2 and signoff-record-audit had written on the same
layout. The project's own checks then passed (SLVT 3.0%, 32 chains of at
most 190 flops, scan flush, four-state check on three seeds, IR maps). The
flow took 5 minutes and the sign-off run 101, of which the four timing
audits at SS took about 84, with two other runs sharing the machine. The
verdict::

   N/A   lock         no locked files in this clone, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 6 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 71 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        17 of 17 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  crossings    15 of 15 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 511 s
   PASS  placement    4 of 4 items passed, 598 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  grid         7 of 7 items passed, 795 s
   PASS  parasitics   3 of 3 items passed, 910 s
   PASS  electrical   25 of 25 items passed, 911 s
   PASS  slack        84 of 84 items passed, 923 s
   PASS  corners      17 of 17 items passed, 925 s
   PASS  power        5 of 5 items passed, 926 s
   PASS  macros       15 of 15 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  routing      5 of 5 items passed, 1342 s
   PASS  exceptions   3 of 3 items passed, 6036 s
   PASS  clocks       44 of 44 items passed, 6036 s
   PASS  constrained  33 of 33 items passed, 6036 s
   PASS  sdc          40 of 40 items passed, 6040 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 124 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fqs: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check does not apply in a clone outside the project's workspace,
where the locked files are absent; ``signoff lock`` in the workspace passed
on the same commit. The figures below are those of this run, and equal
those of run signoff-final.

Run signoff-final
-----------------

Run signoff-final is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit f4c5139 with an empty build folder, at the flow's fixed
eight threads. It built the layout from synthesis to GDS and views, ran the
whole sign-off under the release bars with nothing pending, compared its
figures with runs/signoff.csv, and then ran the project's own checks, which
passed (SLVT 3.0%, 32 chains of at most 190 flops, scan flush, four-state
check on three seeds, IR maps). The
flow took 6 minutes and the sign-off run 86. The verdict::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         no locked files in this clone, so nothing was compared
   PASS  rebuilt      3 of 3 items passed, 8 s
   PASS  design       14 of 14 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        17 of 17 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  rtl          6 of 6 items passed, 490 s
   PASS  grid         7 of 7 items passed, 506 s
   PASS  placement    4 of 4 items passed, 556 s
   PASS  crossings    15 of 15 items passed, 629 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 868 s
   PASS  parasitics   3 of 3 items passed, 884 s
   PASS  electrical   25 of 25 items passed, 885 s
   PASS  slack        84 of 84 items passed, 890 s
   PASS  corners      17 of 17 items passed, 892 s
   PASS  macros       15 of 15 items passed, 979 s
   PASS  power        5 of 5 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  routing      5 of 5 items passed, 1351 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  exceptions   3 of 3 items passed, 5059 s
   PASS  clocks       44 of 44 items passed, 5059 s
   PASS  constrained  33 of 33 items passed, 5060 s
   PASS  sdc          40 of 40 items passed, 5064 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 91 s
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL fqs (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, levels

Every check passed but the record. The record in runs/signoff.csv was
written by run signoff-clean-2, whose timing audit had timed out (below),
so it holds 18 figures and not the four of the audit::

   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The 18 figures it holds agree with this run. The four audits at SS took 61
to 65 minutes this time, with four running at once, inside the three hours
that ``patience = 3`` gives. Run signoff-record-audit, ``signoff run signoff/fqs.toml --only
clocks,sdc,constrained,exceptions --record`` in the same clone on the same
layout, then wrote the four figures (timed_endpoints 57,426, exceptions 18,
excepted_endpoints 9,540, max_delays_ns 31.205), and its four checks
passed. Run release-1.0 above is the release run on the whole record.

The run rebuilt the committed LEF and Liberty views byte for byte
(``rebuilt``), and its final DEF equals that of the two clean runs before
it, so the flow repeats exactly at a fixed thread count.

Runs before it
--------------

Run signoff-clean-1, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 8fcd76c, passed 28 checks and failed one::

   FAIL  electrical   21 of 25 items passed, 1052 s
           fail slew/func/SS: 106 pins over; worst u_enq.hdr_q[311]$_DFF_P_/SE 0.4815 ns (at most 0.32), u_pool.write_hdr[63]$_DFF_P_/SE 0.4815 ns (at most 0.32)
   SIGNOFF FAIL fqs (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record

The same 106 pins failed in every mode. An INVx1 that repair had left on
the scan-enable tree drove 173 SE pins. The flow times the functional
constraints, which hold ``scan_en`` and ``test_mode`` at 0 by case
analysis, so it saw no slew on those trees; lifted, its own extraction read
0.498 ns there. The global-route stage now repairs the two trees with the
case analysis lifted and a 15% slew margin, and the ECO stage judges slew
with the test inputs free and fails on a miss (commit 41ce349).

On commit a7cda8a, ``--record`` and ``--release`` together were refused
before any check ran, since a release run compares its figures with a
record written earlier. Run signoff-clean-2, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of a7cda8a, passed 25 checks,
electrical among them, but the timing audit of func at SS ran past its
60-minute time-out, and clocks, sdc, constrained and exceptions failed on
it::

   ERROR sdc          0 of 1 items passed, 4436 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   SIGNOFF FAIL fqs (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, levels, record

Its 17 figures are the record in runs/signoff.csv, and ``patience = 3``
gives the audits three hours (commit f4c5139). The audits had taken 56 to
62 minutes in the runs before, with three or four running at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func, capture and mbist
     - +57.4 ps
   * - Setup slack at SS, shift
     - +3161.1 ps
   * - Hold slack at FF, every mode
     - +0.9 ps
   * - Hold slack at SS, every mode
     - +17.4 ps
   * - Static IR drop at the virus, VDD and VSS
     - 0.67% and 0.80% (4.71 and 5.57 mV)
   * - Power at the virus
     - 63.5 mW (memories 42.1 mW, clock 2.8 mW)
   * - Lines and branches covered
     - 99.1% and 99.5%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
   * - Utilization, final
     - 55.0%
   * - Die area
     - 35,179 um2
   * - Wire length
     - 517 mm
   * - Router and DRC violations
     - 0, 0

Worst paths
-----------

Five worst setup paths at SS over the four modes, each with the stage that
adds the most delay:

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Start
     - End
     - Largest stage
   * - +57.4 ps
     - capture
     - ``u_free.free[262]$_SDFF_PP1_``
     - ``u_flow.g_subq[14].head_slot_reg[1][7]$_DFFE_PP_``
     - SDFHx2_R (106 ps)
   * - +58.8 ps
     - capture
     - ``u_free.free[262]$_SDFF_PP1_``
     - ``u_flow.g_subq[14].head_slot_reg[0][7]$_DFFE_PP_``
     - SDFHx2_R (106 ps)
   * - +62.3 ps
     - capture
     - ``u_flow.g_subq[11].nonempty_reg[1]$_SDFF_PP0_``
     - ``u_flow.g_subq[17].head_slot_reg[0][8]$_DFFE_PP_``
     - SDFHx4_L (66 ps)
   * - +62.8 ps
     - capture
     - ``u_flow.g_subq[11].nonempty_reg[1]$_SDFF_PP0_``
     - ``u_drr.deficit_debt[4]$_SDFFE_PP0P_``
     - INVx3_R (68 ps)
   * - +63.1 ps
     - capture
     - ``u_flow.g_subq[11].nonempty_reg[1]$_SDFF_PP0_``
     - ``u_flow.g_subq[17].head_slot_reg[0][5]$_DFFE_PP_``
     - SDFHx4_L (66 ps)

Five worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Start
     - End
     - Largest stage
   * - +0.9 ps
     - capture
     - ``scan_in[1] (port)``
     - ``u_enq.hdr_q[277]$_DFF_P_``
     - HB1xp67_R (26 ps)
   * - +2.0 ps
     - capture
     - ``scan_in[0] (port)``
     - ``u_enq.hdr_q[261]$_DFF_P_``
     - BUFx5_R (18 ps)
   * - +2.1 ps
     - capture
     - ``scan_in[2] (port)``
     - ``u_enq.hdr_q[390]$_DFF_P_``
     - HB1xp67_R (26 ps)
   * - +3.6 ps
     - capture
     - ``enq_desc[37] (port)``
     - ``u_enq.desc_q[37]$_DFF_P_``
     - HB2xp67_R (34 ps)
   * - +4.5 ps
     - capture
     - ``enq_hdr[259] (port)``
     - ``u_enq.hdr_q[259]$_DFF_P_``
     - HB1xp67_R (27 ps)

The worst setup paths run from the free map to the flow state's head slots
and from a subqueue's nonempty flag into the pick logic, and the clock to
output of the launching scan flop is their largest stage (66 to 106 ps).
The next step would be a stronger launching flop on these few registers.
Every worst hold path starts at a port, an enqueue input or a scan input
whose chain begins in the enqueue register, against that register's late
clock, with the minimum input delay of 0 that the specification allows;
the input buffer is a delay cell on most of them. The flow's own extraction
read +8.7 ps of hold at the end of its ECO stage where the sign-off reads
+0.9 ps, so the next step would be a larger hold margin in the ECO stage,
or a hold repair on the sign-off parasitics.

What was not checked
--------------------

The memories have typical timing and power views only, so paths through
them and the power and IR figures are estimates. ASAP7 has no antenna rules
and no LVS deck, so LVS traced metal and vias to the cells' pins. The
crossing entries for ``rst_n`` and ``presetn`` in capture mode and for
``trst_n`` rest on their reasons and are not verified. The lock check is
not applicable in a clone outside the project's workspace, where the locked
files are absent.
