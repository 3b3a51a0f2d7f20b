Release 1.2 change
==================

This document describes release 1.2 as tagged ``v1.2``. The patches, make
targets, scripts and sign-off configuration that it names stand in that tag;
release 2.0 holds the change in its RTL and left them out.

Release 1.2 adds ``STATUS`` bit 2 (``EVICTING``) to release 1.1, so that
firmware can see that the pool is at its threshold without a counter read
and its handshake. The bit is specified in doc/interface.rst (Registers). The
change is made as an ECO on the routed database of release 1.1, not as a new
implementation. The RTL, bench, scripts and settings of release 1.1 stay as
released, so ``make`` still rebuilds that database exactly, and the change
lives in patches and in a layout stage of its own.

Logic
-----

One register in the core domain, ``u_apb.evicting``, is loaded in every
``clk`` cycle with ``cfg_loaded & (occupancy >= cfg_threshold)``. It uses the
occupancy and the threshold that the eviction uses, and compares them in a
comparator of its own, so the eviction's comparator is not loaded. It is
cleared by the core reset, which also holds during an MBIST run in
functional mode, and ``cfg_loaded`` keeps it at 0 until the core holds a
threshold, whose register has no reset.

The register feeds a two-flop synchronizer on ``pclk``
(``u_apb.u_sync_evicting``, the ``fqs_sync`` wrapper without reset, like the
other status synchronizers), and the synchronizer's output is bit 2 of the
``STATUS`` read data. A ``STATUS`` read still loads the read data register
in its setup cycle and completes without wait states.

The age of the value read follows from the pipeline. With the read
completing at ``pclk`` edge E, the read data register is loaded at E-1 from
the second stage, which was loaded at E-2 from the first, which sampled the
core register at E-3. The core register holds the condition of the step
that ended at the last ``clk`` edge at least D before E-3, where D is the
crossing delay: the register's clock-to-output and wire delay plus its
``clk`` latency less the first stage's ``pclk`` latency. If the first stage
resolves to the old value, it holds the condition of the step before. The
value read is therefore between 3 ``pclk`` cycles plus D and 3 ``pclk``
cycles plus 1 ``clk`` cycle plus D old, and D is negative where the
``pclk`` latency is the larger. Every crossing carries a maximum
delay of one ``clk`` period without clock latency (Clocks, resets and modes
in doc/plan.rst), which sign-off times, and the first ECO run put the
register's ``clk`` latency 157 ps after the stage's ``pclk`` latency, so D
stays well under one ``clk`` cycle. The specification's window, from 3
``pclk`` cycles plus 2 ``clk`` cycles to 3 ``pclk`` cycles less 1 ``clk``
cycle, holds while D lies within one ``clk`` cycle either way, and it rejects a single
synchronizer stage, whose value would be 2 ``pclk`` cycles old.

A ``THRESHOLD`` write on a running core completes at the earliest 3 ``pclk``
cycles after the core took the value (acknowledge synchronizer, then the
ready register), and a read that starts after it completes ends at least 2
``pclk`` cycles later. The oldest step it can show therefore ended at least
2 ``pclk`` cycles less 2 ``clk`` cycles after the core took the value, so
it is compared against the new threshold.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - eco/rtl.patch
     - rtl/fqs_apb.sv: the core register, the synchronizer and read data bit 2
   * - eco/bench.patch
     - the model's ``STATUS`` bit 2, checks of the cases in the review table
       (doc/design_review.rst, rows E1 on), and the memory-test fault run
       over all twelve memories

``make eco-tree`` copies design.json, rtl/, tb/ and model/ to build/eco/tree
and applies both patches there, and the copy's design.json names the copied
files. eco/registers.txt names the registers whose next state the patch
adds or changes.

Layout
------

The ECO stage (flow/eco_patch.tcl) starts from the release's routed database
before fill (build/flow/eco.odb) and works as follows.

1. The patched RTL is synthesized with the release's synthesis script and
   settings (build/eco/synth.v).
2. scripts/eco_cells.py takes from that netlist the fan-in cone of every
   register in eco/registers.txt, back to registers, macros and ports. Cone
   inputs at a register of the release connect to that register's output
   net in the database (register names and output polarities match, which
   the script checks), and inputs at a port connect after its port buffer.
   Gates and nets get the prefix ``eco_``, registers keep their names.
3. The copied gates and the new registers are created, and the changed
   register (``u_apb.prdata_reg[2]``) takes its new data input. Gates of its
   old cone that then drive nothing are removed.
4. Each new cell starts at the centre of the placed cells it connects to,
   found in repeated passes so that cells joined only to new cells follow
   their neighbours, and the stage stops on a cell without one. Detailed
   placement then legalizes the new cells alone while every start cell is
   locked, and the stage prints the largest move.
5. Each new register joins the nearest leaf net of its clock's tree
   (``clknet_leaf_*_clk`` or ``clknet_leaf_*_pclk``). The added load moves
   the clock arrival at the release's sinks on that leaf, and the stage
   prints the largest change.
6. Every net whose pins changed loses its wires, and global and detailed
   routing run incrementally on those nets.
7. Setup and hold are read on extracted wires against the release's ECO
   margins (5 ps setup, 13 ps hold, derived in doc/plan.rst). A miss would
   be repaired with start cells locked and routed again in the same way.

Fill, GDS and the views then follow with the release's own stage scripts in
build/eco.

The new registers stay off the scan chains. Joining a chain would change a
start cell's scan input and the chain list of release 1.1, and the
synchronizer stages should not sit in a chain. The three flops, the 28 gates
in front of ``u_apb.evicting`` and the two inverters between the stages are
therefore not tested by scan (33 of about 42,800 cells). In capture, the
second stage is an unknown source for ``u_apb.prdata_reg[2]`` whenever the
address selects ``STATUS``, which pattern generation must treat as such.
``u_apb.prdata_reg[2]`` stays on its chain with its new data input. The scan
flush runs on the ECO netlist with the release's chain list.

Size
----

The first ECO run (runs/eco_1.2.rst) copied 61 gates and added 3 registers:
a 10-bit comparator (20 gates) with its enable (3), a copy of the core reset
term (5), two inverters between the synchronizer stages, whose flops have
inverted outputs, and the read data logic of ``u_apb.prdata_reg[2]`` with
its address decode and the APB reset term (31). That logic is copied whole
because synthesis does not name its inner nets alike in both netlists. Two
gates of the old logic were removed, and 141 nets were routed again. The
bounds that sign-off holds the ECO to are 80 cells added, 8 removed and 180
nets rerouted. They leave about a quarter of room for hold cells or a
different mapping of the same logic, and fail an ECO that grows into
unrelated logic.

Sign-off
--------

signoff/fqs_eco.toml judges the ECO layout with the locked limits of the
block. It differs from the release's configuration in these entries:

* the design is the patched copy, and the synthesized netlist for
  equivalence is that of the patched RTL;
* a synchronizer entry for ``u_apb.evicting``;
* a frozen table whose start is the release's routed database before fill,
  keeping ports, pin shapes and order, the outline, the placement of every
  start cell and the clock tree, with the new registers and the removed
  gates listed as exceptions;
* rebuilt entries for the ECO layout's own views in views/eco;
* goals on cells added, removed and nets rerouted.

``make signoff`` rebuilds release 1.1 and the ECO from a clean checkout and
runs both configurations and the project's own checks on both layouts.
