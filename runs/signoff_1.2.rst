Clean sign-off runs of release 1.2
==================================

Release 1.2 is the ECO of doc/eco.rst on release 1.1's routed database. Its
record run, record-1.2, is in runs/eco_1.2.rst. The runs below are ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build
folder and an empty home folder, at the flow's fixed eight threads. Each
rebuilds release 1.1 from synthesis to views, then the ECO on its routed
database, and runs both sign-off configurations and the project's own
checks on both layouts.

First attempt: out of memory
----------------------------

Run release-1.2-oom, on commit 7cd21a0, ran the two configurations side by
side, as ``make signoff`` then did. Release
1.1's configuration gave ``SIGNOFF PASS fqs: 30 passed; not applicable:
lock, frozen, antenna, levels`` under the release bars. The ECO's run was
stopped by the kernel's out-of-memory killer after its frozen check passed
(exit 137, last line ``Killed``; the machine has 47 GB and no swap), so
``make signoff`` failed. The own checks passed on release 1.1's layout; on
the ECO layout the SLVT, scan, scan-flush and four-state checks passed and
the IR-map check failed, as it must, on the missing voltage files of the
stopped run. Commit e4c6f18 then made ``make signoff`` run the two
configurations one after the other.

Release run
-----------

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--release`` on commit
e4c6f18, which holds both records. It took 103 minutes from the empty
build folder and ended with exit 0. The layouts it built are those of the
record runs, byte for byte: release 1.1's final DEF, the ECO's DEF before
fill and its final DEF have the SHA-256 sums of the workspace build that
run record-1.2 judged (6f6f5715..., 9c53c249... and b5c85b34...).

Release 1.1's configuration gave SIGNOFF PASS under the release bars with
nothing pending, its figures agreeing with record-1.1 (50 minutes)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        17 of 17 items passed, 80 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    15 of 15 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  placement    4 of 4 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  rtl          6 of 6 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 551 s
   PASS  electrical   25 of 25 items passed, 563 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  slack        84 of 84 items passed, 570 s
   PASS  corners      17 of 17 items passed, 570 s
   PASS  macros       15 of 15 items passed, 598 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  routing      5 of 5 items passed, 749 s
   PASS  power        5 of 5 items passed, 763 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  clocks       44 of 44 items passed, 2922 s
   PASS  exceptions   3 of 3 items passed, 2922 s
   PASS  constrained  33 of 33 items passed, 2922 s
   PASS  sdc          40 of 40 items passed, 2925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 66 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fqs: 30 passed; not applicable: lock, frozen, antenna, levels

The ECO's configuration gave SIGNOFF PASS under the release bars with
nothing pending, its figures agreeing with record-1.2 (47 minutes)::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      3 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        17 of 17 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  grid         7 of 7 items passed, 288 s
   PASS  crossings    16 of 16 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  electrical   25 of 25 items passed, 410 s
   PASS  slack        84 of 84 items passed, 416 s
   PASS  corners      17 of 17 items passed, 416 s
   PASS  power        5 of 5 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  routing      5 of 5 items passed, 621 s
   PASS  macros       15 of 15 items passed, 714 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 2734 s
   PASS  clocks       44 of 44 items passed, 2734 s
   PASS  constrained  33 of 33 items passed, 2735 s
   PASS  sdc          40 of 40 items passed, 2737 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 86 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fqs_eco: 31 passed; not applicable: lock, antenna, levels

The lock check does not apply in a clone outside the project's workspace,
where the locked files are absent; ``signoff lock`` in the workspace passed
on the same commit. The project's own checks then passed on both layouts::

   own checks of release 1.1: SLVT 2.9%, 32 chains of at most 190 flops,
      scan flush, four-state check (3 seeds), IR maps: PASS, 5 checks
   own checks of the ECO layout: SLVT 3.0%, 32 chains of at most 190 flops
      traced in the ECO DEF, scan flush on the ECO netlist, four-state check
      of the patched RTL (3 seeds), IR maps: PASS, 5 checks
   signoff: SIGNOFF PASS fqs: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: SIGNOFF PASS fqs_eco: 31 passed; not applicable: lock, antenna, levels

Before and after the ECO
------------------------

Both columns are run release-1.2: release 1.1's layout under
signoff/fqs.toml and the ECO layout under signoff/fqs_eco.toml.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack at SS, func, capture and mbist
     - +55.4 ps
     - +56.3 ps
   * - Setup slack at SS, shift
     - +3133.6 ps
     - +3134.6 ps
   * - Setup slack at FF, func, capture and mbist
     - +209.8 ps
     - +209.8 ps
   * - Hold slack at SS, every mode
     - +36.8 ps
     - +36.8 ps
   * - Hold slack at FF, every mode
     - +13.07 ps
     - +13.12 ps
   * - Static IR drop at the virus, VDD
     - 4.71 mV, 0.67% (u_copy_deq)
     - 4.71 mV, 0.67% (u_copy_deq)
   * - Static IR drop at the virus, VSS
     - 5.58 mV, 0.80% (first pin channel)
     - 5.58 mV, 0.80% (first pin channel)
   * - Power at the virus
     - 63.654 mW (42.07 in the memories, 2.77 in the clock)
     - 63.656 mW (42.07 in the memories, 2.77 in the clock)
   * - Placed cells without taps and fill
     - 42,715
     - 42,777
   * - Registers
     - 6,037
     - 6,040
   * - Crossings
     - 2,229
     - 2,231
   * - Wire length, vias
     - 518.8 mm, 520,952
     - 519.3 mm, 521,699
   * - Utilization, final
     - 55.25%
     - 55.26%
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Lines and branches covered
     - 99.08%, 99.46%
     - 99.09%, 99.47%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The worst setup and hold paths have the endpoints of release 1.1's
(runs/signoff_1.1.rst): setup at SS ends first at
``u_drr.pq_slot[2][2]`` from ``deq_grant`` (+56.3 ps, +55.4 in release
1.1), hold at FF at ``u_enq.desc_q[43]`` from ``enq_desc[43]`` (+13.1 ps).
No ECO cell lies on them, since the copied gates drive only the three new
registers and ``u_apb.prdata_reg[2]``. The new
endpoints read, at func: ``u_apb.evicting`` D +957 ps setup at SS and +46.5
ps hold at FF; the first synchronizer stage's D +1148.6 ps at SS against
the crossing's maximum delay; the second stage's D +21.3 ps hold at FF;
``u_apb.prdata_reg[2]`` D +1064.6 ps setup at SS and +43.4 ps hold at FF.

Frozen figures
--------------

The frozen check compared the ECO layout with release 1.1's routed
database before fill, as rebuilt in the same run: 7 of 7 items passed
(ports, pins, pin order, outline, placement and clock tree with 0 changes
beyond the listed exceptions, and no exception that matches nothing), with
64 cells added, 2 removed, 0 resized, 0 moved and 141 nets rerouted. The
goals held: 64 added (at most 80), 2 removed (at most 8), 141 rerouted (at
most 180). The derivation of the bounds is in runs/eco_1.2.rst.

IR figures
----------

Both IR checks read the same worst pins to 0.01 mV: VDD 4.71 mV (0.67%,
0.84% at 1.25 times) at ``u_link.u_copy_deq.u_ram``, VSS 5.58 mV (0.80%,
1.00% at 1.25 times) at the top of the first pin channel. The per-place
figures of the ECO layout are in doc/ir (from run record-1.2, whose IR
check read the same worst pins as this run's).
