Closure of the derivative fqs_sq64
==================================

The derivative was taken from its netlist to GDS in four flow runs, each
with ``make sq64-views`` at eight threads, and timed once by a partial
sign-off before the record run. The flow's own readings are those of
``eco_check`` at SS and of the ``eco`` stage at FF, with gate inputs timed
alone (``ECO_INPUTS_ALONE=1``, runs/setup_gap.rst).

First route
-----------

Run sq64-route-1 used release 2.0's settings in the sized outline. Detailed
routing stopped with two M4 spacing markers that no net could clear:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_pool.u_bank1_hdr1.u_ram inst:u_pool.u_bank1_hdr2.u_ram
   	bbox = (67.5760, 81.1680) - (67.6160, 165.1680) on Layer M4

Header columns 1 and 2 stand back to back, and rounding each towards its
pins between M5 tracks had left their M4 obstructions 40 nm apart, under
the 72 nm that wide metal needs. In release 2.0 they stand 88 nm apart. The
floorplan now moves column 2 one M5 pitch further towards its pins where the
rounding leaves less than 72 nm, which leaves release 2.0's columns where
they were. The netlist of this run was also made before the derivative's
identification values, which changed synthesis from 58,419 to 57,774 cells.

Repair margins
--------------

Run sq64-a routed clean with release 2.0's repair margins (10 ps of setup
at the clock tree and global route, 5 ps in the routed ECO). Its worst end
was the enable of a flow-state clock gate, whose deadline comes a gate delay
earlier than a flop's, as review row D2 expected:

.. code-block:: text

   u_flow.g_subq[23].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL) 1279.24 1267.92   11.32 (MET)

A partial sign-off of the same layout (``--only slack,electrical``, run
sq64-slack1) read +35.7 ps of setup at SS on that end and +5.8 ps of hold
at FF on ``enq_hdr[312]``. The repair had stopped at its margin, and
sign-off reads about 24 ps above the flow here, so the derivative's margins
were raised to 50 ps before routing and 40 ps on the routed layout (run
sq64-m). The flow then read +73.9 ps at SS.

Scan order
----------

Run sq64-m held 699 hold cells, 1.01% of the standard cells, against the
limit of 1%. A trace of the final DEF put 421 of them on scan inputs, and
404 of those on a hop between flops under different clock nets (a clock
gate's output or the root):

.. list-table::
   :header-rows: 1

   * - Chain hops
     - Without a hold cell
     - With a hold cell
   * - within one clock net
     - 5,621
     - 17
   * - between clock nets
     - 4,088
     - 404

Such a hop sees the skew between the gated branches. The derivative's
stitch (``SCAN_ORDER=domain``) keeps the flops of one clock net together
within each half slice of a chain, the nets in the order of their mean
height. Run sq64-b then held 106 hold cells, and setup rose as well, since
the placement and the tree changed with the chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - Hold cells
     - Standard cells
     - Edges over adjusted capacity
     - Router markers
   * - sq64-a
     - +11.3
     - +6.8
     - not counted
     - not counted
     - 1,204
     - 0
   * - sq64-m
     - +73.9
     - +7.1
     - 699
     - 68,438
     - 569
     - 0
   * - sq64-b
     - +90.2
     - +7.1
     - 106
     - 68,532
     - 435
     - 0

Every gcell edge over its adjusted capacity still had free tracks. Release
2.0 had 216 such edges. The flow's IR estimate on the placement of run
sq64-b, scaled to 64 mW, read 0.77% on VDD and 0.57% on VSS.

The standard cells grew 18.6% over synthesis (57,774 to 68,532), against
17.3% on release 2.0, mostly from the port buffers, the clock tree and the
repair towards the larger margins. The SLVT share was 10.7% in run sq64-m
and 21.7% in run sq64-b, within the 25% allowed. The two runs differ only
in the chain order, and the repair of sq64-b swapped many more cells to
SLVT on the way to its higher setup figure. The cause was not traced.

Not checked: the first route's timing, which stopped before its reports, and
the hold cells and cell counts of run sq64-a, whose layout was overwritten
by run sq64-m.

Record run
----------

Run record-sq64 (``signoff run signoff/fqs_sq64.toml --record`` on the
layout of run sq64-b, 85 minutes, most of it in the timing audit) passed 29
checks and failed the goals on one item:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail mutants_percent: 90 (at least 100)
   figures: ... die_area_um2=42025 ... power_mw=68.352 period_ns=1.205 setup_slack_ns=0.092413 hold_slack_ns=0.005672 ...

Setup is +92.4 ps at SS and hold +5.7 ps at FF in every mode, the worst
rail drops 0.83% (5.83 mV) at the virus power of 68.4 mW, coverage is
99.1% of lines and 99.5% of branches, and the control mutants are 20 of 20.
Three of the 30 mutants over all modules survived:

.. code-block:: text

   survivor 11 (all): fqs_clock_gate.sv:8: u_evict.g_row[0].u_gate.test_enable stuck at 1 at pin SE of u_flow.g_subq[38].u_gate.u_icg
   survivor 28 (all): fqs_flow_state.sv:344: u_flow.bypass_list[96] stuck at 0 as the condition of 'if (bypass_list[x][s]) begin', in the logic of u_flow.g_subq[32].head_slot_reg
   survivor 29 (all): fqs_evict.sv:68: u_evict.wrap stuck at 1 in 'active_above[i] | active_all | wrap', in the logic of u_evict.g_row[43].u_gate.enable

The check replaces a mutant that its proof shows harmless, but the proof
stops at 20 s of CPU, and none of the three finished at 64 subqueues.
Mutants 11 and 29 hold a clock gate open. Every register behind those
gates loads its own value when the functional enable is 0, because the
enables are a superset of the changes, which the RTL asserts in every
bench run, so no test at the ports can catch either. In the netlist that
the check simulates, mutant 28 lets the write of the link memory's resolve
into subqueue 32's list-0 head slot go ahead in a step where an arrival
also bypasses into that head. Four added tests were tried on copies of the
RTL that make that change (their RTL form, with the bench patches of the
derivative):

.. list-table::
   :header-rows: 1

   * - Test added to the directed run
     - Step reached on subqueue 32
     - Copy caught
   * - two headers, fillers, two more, on every subqueue
     - not counted
     - no
   * - 100 headers, threshold 8, arrivals in half the cycles, on every subqueue
     - not counted
     - no
   * - random traffic on each pair of neighbouring subqueues at threshold 8
     - 0 times
     - no
   * - the one-subqueue eviction case on every subqueue
     - 10 times
     - no

The step occurs, and the copies still passed every run, so the overwritten
head slot was not seen at the ports in these runs. None of the tests was
added to the bench. The goal stays at 30 of 30, and the item is open in
signoff/pending with the reason above.

A later reading of the RTL showed that nearly every step these tests
reached was one where the list keeps a pending resolve, which writes the
head again before it is read. Where the resolve brings the list's tail, the
mutant is a real fault, and a directed test that builds that step on every
subqueue now catches it (runs/sq64_mutant28.rst).

Release run
-----------

Run release-3.0 (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 7f891cc beside the lock, empty build folder and HOME, 143
minutes) rebuilt the derivative's final DEF byte for byte (0cec6ab6...) and
repeated run record-sq64:

.. code-block:: text

   FAIL  goals        11 of 12 items passed, 0 s
           fail mutants_percent: 90 (at least 100) [open: tool: the mutants check keeps a mutant ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL fqs_sq64 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

The release bars fail an open item, so the verdict is FAIL where the record
run's pending list would leave it open. Release 2.0 and release 2.1 passed
in the same run, and the own checks passed on all three layouts (8 on the
derivative).

Release 2.1 against fqs_sq64
----------------------------

Release 2.1's figures are those of run record-2.1 (runs/eco_2.1.rst), the
derivative's those of run record-sq64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - fqs_sq64
   * - Subqueues
     - 32
     - 64
   * - Die
     - 153.468 by 229.230 um (35,179 um2)
     - 167.724 by 250.560 um (42,025 um2)
   * - Cells after synthesis, registers
     - 32,488, 6,040
     - 57,774, 10,186
   * - Standard cells, hold cells, spare cells
     - 38,122, 249, 455
     - 68,532, 106, 533
   * - Setup at SS, hold at FF
     - +62.5 ps, +6.5 ps
     - +92.4 ps, +5.7 ps
   * - Clock insertion at SS, skew
     - 215.1 ps, 27.8 ps
     - 237.9 ps, 34.1 ps
   * - Power at the virus, of it in the memories
     - 62.8 mW, 42.1 mW
     - 68.4 mW, 42.2 mW
   * - IR drop, VDD and VSS
     - 0.66%, 0.77%
     - 0.69%, 0.83%
   * - SLVT share
     - 3.2%
     - 21.7%
   * - Scan chains, longest
     - 32, 190
     - 32, 324
   * - Coverage, lines and branches
     - 99.1%, 99.5%
     - 99.1%, 99.5%
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 27 of 30, 20 of 20

Release 2.1's clock figures are from the workspace's sign-off of release
2.0's layout, which release 2.1 keeps.
