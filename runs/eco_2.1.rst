ECO of release 2.1
==================

Release 2.1 holds the memory enables off while ``scan_en`` is asserted, as a
metal-only ECO on release 2.0's final layout (doc/eco.rst). The ECO stage
(flow/eco_gate.tcl, ``make eco-layout``) takes 13 s, and each corner is then
read in a session of its own.

First trial
-----------

The first trial of the stage took, for each enable, the free AO22x1 or
NOR2x1 with its inverter on the shortest path from the enable's driver to
the pins, in the order of the netlist. It used 10 spare cells and routed 24
nets again, with no router marker. The link write enable's AO22x1 then drove
both ``wen_in`` pins and 30 um of wire, and the flow's slow-corner reading
missed setup::

   remap9199/Y (AO32x2_ASAP7_75t_L)        1.7 fF   23.8 ps  37.7 ps  1214.0 ^
   spare_g13_ao22/Y (AO22x1_ASAP7_75t_R)  15.7 fF  245.2 ps 134.8 ps  1349.2 ^
   u_link.u_copy_evict.u_ram/wen_in                184.6 ps   9.2 ps  1358.4 ^
   data required time                                                 1348.7
   slack (VIOLATED)                                                     -9.6

Release 2.0's AO32x2 had driven the same pins in 73 ps. The design review of
the plan had found the same case (row T4 in doc/design_review.rst), so the
stage now takes the enables in rising order of slack and gives a gate that
drives memory pins the drive form (doc/eco.rst, Gate), whose INVx2 drives
the pins. A gate that drives only a bank's enable buffer keeps the AO22
form.

Run eco-2.1
-----------

The stage as committed (commit 6031dcb) gave::

   eco_gate: 5 enable nets reach 14 memory enable pins
   eco_gate: scan_en reaches 6593 pins over 413 nets of its own polarity and 68 inverted nets
   eco_gate: _14167_ (94.7 ps at the start) gated by spare_g13_inv0 spare_g13_inv1 spare_g13_nand2 in the drive form
   eco_gate: _14184_ (300.3 ps at the start) gated by spare_g07_inv0 spare_g07_inv1 spare_g07_nand2 in the drive form
   eco_gate: _16050_ (325.3 ps at the start) gated by spare_g09_inv0 spare_g09_inv1 spare_g09_nand2 in the drive form
   eco_gate: net9532 (494.6 ps at the start) gated by spare_g16_inv0 spare_g16_ao22 in the ao22 form
   eco_gate: net2845 (625.4 ps at the start) gated by spare_g10_inv0 spare_g10_ao22 in the ao22 form
   eco_gate: 13 spare cells used, 407 spare cells other than the tie cells left free
   eco slow routed: setup 38.54 ps, hold 27.64 ps, setup tns 0.00 ps
   eco fast routed: setup 216.98 ps, hold 7.17 ps, setup tns 0.00 ps

The detailed router's first pass left 14 markers around the changed nets,
and its later rounds cleared them. The flow's worst setup slack at SS (38.5 ps, into
``u_drr.deficit_base``) and worst hold at FF are release 2.0's, since no
gated path is the worst. ``scan_en`` joins the tree at leaf nets of its own
polarity, because repair had put 68 inverted nets into the tree.

Enable paths at SS in the flow's reading (func mode):

.. list-table::
   :header-rows: 1

   * - Pin
     - Form
     - Release 2.0, ps
     - Release 2.1, ps
   * - ``u_link.u_copy_evict.u_ram/wen_in``
     - drive
     - +94.7
     - +48.3
   * - ``u_link.u_copy_deq.u_ram/wen_in``
     - drive
     - +94.7
     - +58.3
   * - ``u_link.u_copy_deq.u_ram/ren_in``
     - drive
     - +300.3
     - +226.3
   * - ``u_link.u_copy_evict.u_ram/ren_in``
     - drive
     - +325.3
     - +209.2
   * - ``u_pool.u_bank0_desc.u_ram/ce_in`` (worst of bank 0)
     - ao22
     - +494.6
     - +392.8
   * - ``u_pool.u_bank1_desc.u_ram/ce_in`` (worst of bank 1)
     - ao22
     - +625.4
     - +563.2

The bank 0 gate sits in group 16, 47 um below the enable buffer, because the
AO22 form was preferred to a NOR2 in the nearer group 21, and the path keeps
over 390 ps.

A first sign-off run of the ECO layout (``--only logic,timing,layout,decks``)
passed every check it reached. The first record run was stopped when its
mutant draw showed a survivor on a gate line
(``fqs_sram_256x64.sv:33``, ``scan_en`` stuck at 0) with no scan hold run
among the bench's runs: make signoff did not remake the patched copy, which
was still the one made before the bench patch existed. ``make signoff`` now
depends on ``eco-synth`` and so on ``eco-tree`` (commit 5a39b56).

Run record-2.1
--------------

``signoff run signoff/fqs_eco.toml --record`` on the layout above, with the
copy made from both patches::

   PASS  frozen       10 of 10 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  faults       4 of 4 items passed, 120 s
   PASS  goals        16 of 16 items passed, 0 s
   SIGNOFF PASS fqs_eco: 31 passed; not applicable: antenna, levels, record

The frozen check compared the ECO layout with release 2.0's final DEF:
ports, clock tree, base layers (every cell and fill cell in its place),
pin shapes and order, the outline, and the wires and vias of V7 to M9 are
unchanged, with cells_added, cells_removed, cells_resized and cells_moved
all 0 and nets_rerouted 32 (goal at most 80). The 32 nets are the five
enables ahead of their gates, the 13 nets that the gates add, five leaf
nets of the ``scan_en`` tree, five tie nets, and four neighbouring nets that
the router moved. Equivalence with the patched RTL's synthesis and with the
RTL held ``scan_en`` at 0. The gate lines were in the mutant draw: mutant
96 (``fqs_sram_256x64.sv:33``, the gate of bank 0's descriptor macro) was
caught by ``test=scan_hold,seed=5``, and mutant 109
(``fqs_rf_128x64.sv:45``, write enable stuck at 1) by ``test=apb``. The two
faults of the gate (taken out, moved ahead of the test multiplexer) failed
that run, as listed.

Every gated path at sign-off, worst over func, capture and mbist:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS, 2.0 (record-2.0)
     - Setup at SS, 2.1 (record-2.1)
     - Hold at FF, 2.0
     - Hold at FF, 2.1
   * - ``u_link.u_copy_evict.u_ram/wen_in``
     - +119.8
     - +72.5
     - +33.9
     - +49.2
   * - ``u_link.u_copy_deq.u_ram/wen_in``
     - +129.5
     - +83.0
     - +26.6
     - +41.3
   * - ``u_link.u_copy_deq.u_ram/ren_in``
     - +314.4
     - +243.7
     - +11.8
     - +37.0
   * - ``u_link.u_copy_evict.u_ram/ren_in``
     - +337.6
     - +227.8
     - +38.9
     - +83.4
   * - ``u_pool.u_bank0_*.u_ram/ce_in`` (worst of five)
     - +506.8
     - +410.8
     - +118.0
     - +150.8
   * - ``u_pool.u_bank1_*.u_ram/ce_in`` (worst of five)
     - +635.5
     - +578.4
     - +80.7
     - +104.7

Slacks in ps. Sign-off reads the write enable 24 ps above the flow, as it
does the block's worst path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (record-2.0)
     - Release 2.1 (record-2.1)
   * - Setup at SS, func, capture and mbist
     - +62.6 ps
     - +62.5 ps
   * - Setup at SS, shift
     - +3163 ps
     - +3165 ps
   * - Hold at FF, and at SS
     - +6.5 ps, +27.1 ps
     - +6.5 ps, +27.1 ps
   * - Power at the virus
     - 62.82 mW
     - 62.82 mW
   * - Static IR drop, VDD and VSS
     - 4.65 mV (0.66%), 5.38 mV (0.77%)
     - 4.65 mV (0.66%), 5.38 mV (0.77%)
   * - Wire length
     - 503.0 mm
     - 503.2 mm
   * - Placed cells without taps and fill
     - 38,577
     - 38,577
   * - Spare cells used, and left other than tie cells
     - 0, 420
     - 13, 407
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.1%, 99.5%
     - 99.1%, 99.5%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst setup path is still the one into ``u_drr.deficit_base``. The
power did not move at the reported precision: under the virus the memories
are accessed every cycle, so the gates' outputs rarely toggle.

The own checks on the ECO layout (``make own-checks`` with the ECO's
settings, as ``make signoff`` runs them) passed 10 of 10: SLVT 3.2%, cell
counts as release 2.0 (38,122 cells, 249 hold cells), 32 chains with the
longest 190, the spare cell check with the stage's list (13 used, 407
free, largest distance 28.2 um), the abstract equal to release 2.0's, the
scan flush with the memory enable check (14 pins at 0 on all 446 clk edges
of the flush), the capture check after the memory test with no preset
(2,048 loads, no unknown bit captured), the four-state check on the
patched RTL, the IR maps, and the memory enable check seen failing on
release 2.0's final netlist (all 14 pins at 1 in shift, no chain
mismatch). On release 2.0's final netlist the capture check after the
memory test also captured no unknown bit, because after the memory test
and a reset every shifted value is known, so shifting writes known words,
and the memory models ignore a write whose enable or address is unknown.
That check therefore does not tell the two releases apart; the scan flush
with the memory enable check does.

Run release-2.1
---------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit b4ebb46
beside the lock, with an empty build folder and HOME, rebuilt release 2.0's
layout and the ECO on it in 54 minutes 47 seconds (exit 0). Both final DEFs
were byte for byte those of the workspace (release 2.0 19f868a5..., release
2.1 26aee529...)::

   SIGNOFF PASS fqs: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS fqs_eco: 32 passed; not applicable: antenna, levels
   own checks: PASS, 9 checks
   own checks: PASS, 10 checks

Each configuration's lock check compared the project with the locked files,
its record check found its figures within the bars of runs/signoff.csv
(23 of 23 items each), and its goals passed (11 of 11 and 16 of 16).
