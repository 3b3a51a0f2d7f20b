ECO of release 1.2
==================

Release 1.2 adds ``STATUS`` bit 2 to release 1.1 as an ECO on its routed
database before fill (doc/eco.rst). The first ECO run (run eco-first, the
ECO stage of commit 3d787a2 and ``signoff run signoff/fqs_eco.toml --only
logic,timing,layout,decks`` on its layout) took the cones of the four
changed registers from the synthesis of the patched RTL and placed them
beside their logic::

   eco released: setup 42.13 ps, hold 16.16 ps, setup tns 0.00 ps
   eco: 64 cells added, 2 cells of the old cones removed: _53662_ _53661_
   eco: legalisation moved new cells by at most 1.14 um
   eco: 123 nets routed again
   eco patched: setup 42.19 ps, hold 16.16 ps, setup tns 0.00 ps
   eco: u_apb.evicting$_SDFF_PP0_ on clknet_leaf_129_clk at 218.9 ps, its 21 release sinks moved by at most 0.49 ps
   eco: u_apb.u_sync_evicting.sync_stage1$_DFF_P_ on clknet_leaf_1_pclk at 61.6 ps, its 38 release sinks moved by at most 1.64 ps

No end missed the release's ECO margins of 5 ps for setup and 13 ps for
hold in the flow's reading, so no repair round ran, and the router finished
with no violation. The copied read data logic lies beside
``u_apb.prdata_reg[2]`` at the south edge, the synchronizer stages next to
it, and the comparator between the occupancy and threshold registers. The
new registers added 1.6 ps at most to the clock arrival of the release's
sinks on the two leaves that they joined.

The cells are the 10-bit comparator (20 gates) with its enable (3), a copy
of the core reset term (5), two inverters between the synchronizer stages,
and the read data logic of ``u_apb.prdata_reg[2]`` (31), plus the three
registers. The crossing from ``u_apb.evicting`` to the first stage has the
register's ``clk`` latency of 218.9 ps against 61.6 ps of ``pclk`` at the
stage, so D of doc/eco.rst is about 0.2 ns plus the register's
clock-to-output, within one ``clk`` cycle.

Sign-off of the ECO layout
--------------------------

The frozen check compared the ECO layout with build/flow/eco.def, the
release's routed database before fill. Ports, pin shapes and order, the
outline, the placement of every start cell and the clock tree are kept,
with the three added registers and the two removed gates as the listed
exceptions::

   PASS  frozen       7 of 7 items passed, 460 s
   figures: cells_added=64 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=141

The bounds of signoff/fqs_eco.toml come from these figures. The patch's
cones give 64 cells, and 80 allows a quarter more, for a few hold cells or
another mapping of the same logic by synthesis. The nets rerouted are the
64 new cells' nets, the boundary nets that gained a load, the two clock
leaves and the nets of the swept gates (141), and 180 again allows about a
quarter more. At most 8 cells may be removed, since only the old read data
logic of one bit can fall dead. An ECO that reaches into unrelated logic
fails these goals.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.1 (run release-1.1)
     - Release 1.2 (run eco-first)
   * - setup, func, capture and mbist, SS
     - +55.4
     - +56.3
   * - setup, shift, SS
     - +3133.6
     - +3134.6
   * - setup, every mode but shift, FF
     - +209.8
     - +209.8
   * - hold, every mode, SS
     - +36.8
     - +36.8
   * - hold, every mode, FF
     - +13.1
     - +13.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1)
     - Release 1.2 (run eco-first)
   * - Static IR drop at the virus, VDD
     - 4.71 mV (0.67%)
     - 4.71 mV (0.67%)
   * - Static IR drop at the virus, VSS
     - 5.58 mV (0.80%)
     - 5.58 mV (0.80%)
   * - Power at the virus
     - 63.65 mW
     - 63.66 mW
   * - Placed cells without taps and fill
     - 42,715
     - 42,777
   * - Registers
     - 6,037
     - 6,040
   * - Crossings
     - 2,229
     - 2,231
   * - Wire length
     - 518.8 mm
     - 519.3 mm
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The worst setup path is still ``deq_grant`` into ``u_drr.pq_slot``, whose
slack rose by 0.9 ps with the neighbouring wires that were routed again.
The worst hold paths are the release's, at the enqueue descriptor inputs.
The new crossing is taken as a synchronizer (``synchroniser/u_apb.evicting``,
one crossing), and the equivalence of the ECO netlist with the patched RTL
and with its synthesis passed. The IR drop did not move at the reported
precision: the 64 cells draw about 2 uW at the virus.

Run eco-first left out the function group, which needed the bench patch
that was not written yet, and the project group.

Record run
----------

Run record-1.2 is ``signoff run signoff/fqs_eco.toml --record`` on the ECO
layout of commit 7d4baa9 (the same ECO stage and patches as above; the
layout was rebuilt with ``make views power-sources eco-views`` at eight
threads, and its DEF before fill is byte for byte that of run eco-first).
It passed every check that applies and wrote the fqs_eco rows of
runs/signoff.csv. The run took 48 minutes::

   PASS  lock         1 of 1 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  bench        17 of 17 items passed, 134 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  frozen       7 of 7 items passed, 234 s
   PASS  placement    4 of 4 items passed, 291 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  grid         7 of 7 items passed, 316 s
   PASS  crossings    16 of 16 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  macros       15 of 15 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   25 of 25 items passed, 490 s
   PASS  slack        84 of 84 items passed, 493 s
   PASS  corners      17 of 17 items passed, 493 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  power        5 of 5 items passed, 554 s
   PASS  routing      5 of 5 items passed, 723 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  exceptions   3 of 3 items passed, 2864 s
   PASS  clocks       44 of 44 items passed, 2864 s
   PASS  constrained  33 of 33 items passed, 2864 s
   PASS  sdc          40 of 40 items passed, 2867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 84 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fqs_eco: 31 passed; not applicable: antenna, levels, record

Its timing, IR, power, size and frozen figures equal those of run
eco-first in the tables above. The goals read 64 cells added (at most 80),
2 removed (at most 8) and 141 nets rerouted (at most 180). The crossing
check found the new synchronizer as one crossing
(``synchroniser/u_apb.evicting``). The bench passed its twelve runs with the
checks of eco/bench.patch, coverage was 99.1% of lines and 99.5% of
branches, and the mutants check caught 30 of 30 mutants and 20 of 20
control mutants. Its draw differs from release 1.1's: the control mutant
that survives there (an age-matrix row's clock-gate enable stuck on) was
proved equivalent here and replaced. Both fault entries were caught by the
memory-test fault run over the twelve memories.

The project's own checks on the ECO layout, run in the same workspace
after the layout was rebuilt, passed: SLVT share 3.0% (1,265 of 42,777
cells), 32 chains of at most 190 flops traced in the ECO DEF, the scan
flush of the 32 chains on the ECO netlist, and the four-state check of the
patched RTL on three seeds. The IR maps in doc/ir are drawn from this run.
