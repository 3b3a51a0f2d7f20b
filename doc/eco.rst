Release 2.1 change
==================

Release 2.1 holds every memory idle while ``scan_en`` is asserted. In
release 2.0 the chip enables of the ten pool macros and the read and write
enables of the two link register files come from logic that scan flops
drive, so every shift cycle reads and writes the memories at addresses from
the shifted data. Shifting then overwrites what the memory test left, spends
shift power in the macros, and makes the memories an unknown source in
capture (review row S3 in doc/design_review.rst). The change is made as a
metal-only ECO on release 2.0's routed layout, from the spare cells that
release 2.0 holds for such a change. Release 2.0's RTL, bench, model, flow,
constraints and database stay as released, so ``make`` still rebuilds
release 2.0 exactly, and the change lives in patches, a layout stage and a
sign-off configuration of its own. Those targets run at commit 0a411b2. Later trees
hold the gating in rtl/ and build the block from it, as in the release 2.2
candidate, and keep the ECO's patches and scripts outside the build.

Release 1.2's ECO, which added ``STATUS`` bit 2 to release 1.1, is described
in doc/release_1.2.rst and stands in the tag ``v1.2``.

Function
--------

While ``scan_en`` is 1, no memory is enabled. In each memory wrapper the
enables that leave the memory test's multiplexer are ANDed with the inverse
of ``scan_en``: the chip enable of each 256x128 and 256x64 macro, and the
read and the write enable of each 128x64 register file. The memory test's
multiplexer is unchanged, and with ``scan_en`` at 0 the block behaves as
release 2.0 in every mode. The specification of the test ports
(doc/interface.rst, Ports) states the rule.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - eco/rtl.patch
     - ``scan_en`` into fqs_pool, fqs_link_mem and the three memory
       wrappers, and the gate after the test multiplexer in each wrapper
   * - eco/bench.patch
     - a run that asserts ``scan_en`` in mid-traffic and checks every macro
       enable pin on every ``clk`` edge, then resets and runs traffic again

``make eco-tree`` copies design.json, rtl/, tb/ and model/ to build/eco/tree
and applies both patches there, and the copy's design.json names the copied
files.

Enable nets of release 2.0
--------------------------

Synthesis shares the enables between macros that take the same value, so
the twelve memories have five enable nets in release 2.0's netlist. The ECO
gates each of these once.

.. list-table::
   :header-rows: 1

   * - Enable
     - Pins
     - Driven by
     - Setup slack at SS, ps
     - Hold slack at FF, ps
   * - bank 0 chip enable
     - ``ce_in`` of the four bank 0 header macros and ``u_bank0_desc``
     - a BUFx6f near the cluster's lower left, whose net runs about 100 um
       to the macros' top edges
     - +506.8
     - +118.0
   * - bank 1 chip enable
     - ``ce_in`` of the four bank 1 header macros and ``u_bank1_desc``
     - a BUFx6f in the control area below the cluster
     - +635.5
     - +80.7
   * - link write enable
     - ``wen_in`` of both link copies
     - an AO32x2 between the link copies
     - +119.8
     - +26.6
   * - dequeue link read enable
     - ``ren_in`` of ``u_link.u_copy_deq``
     - an AO21x1 beside the pin
     - +314.4
     - +11.8
   * - eviction link read enable
     - ``ren_in`` of ``u_link.u_copy_evict``
     - an AO21x1 beside the pin
     - +337.6
     - +38.9

The slacks are the worst over the func, capture and mbist modes in release
2.0's sign-off report (run record-2.0). The bank chip enables are gated at
the input of their buffer, which drives nothing but the five chip enable
pins of its bank. The buffer then still drives the long net to the macros,
whose wires stay as they are, and the gate drives a single pin. The other
three nets are gated at their driver's output and the gate drives the
memory pins.

Gate
----

Each gate is ``enable AND NOT scan_en``, made from the cells of one spare
group in one of three forms:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
     - Stages on the enable path
   * - drive
     - an INVx2 on ``scan_en`` gives ``scan_en_n``, the NAND2x1 takes the
       enable and ``scan_en_n``, and the group's other INVx2 drives the pins
     - 2
   * - ao22
     - an INVx2 on ``scan_en`` gives ``scan_en_n``, and the AO22x1 takes the
       enable on A1 and ``scan_en_n`` on A2, with B1 and B2 left on the tie
       net, so that it is a 2-input AND
     - 1
   * - nor2
     - an INVx2 inverts the enable, and the NOR2x1 takes it and ``scan_en``
     - 2

Where the gate drives memory pins, the drive form comes first. The
AO22x1's x1 output is weak: in the first trial the link write enable's
AO22x1 drove both ``wen_in`` pins and 30 um of wire (15.7 fF) in 135 ps
with a 245 ps slew, and the path missed setup by 9.6 ps in the flow's
reading. The INVx2 of the drive form drives them in about half that. A
gate that drives only a buffer input takes the AO22 form first. The nor2
form is the fallback where a group has no free NAND2x1 or AO22x1.

The enables are gated in rising order of their setup slack at the slow
corner, read by the stage on the start layout, so the tightest one takes the
best group. Among the groups that hold the cells of a form, the stage takes
the one with the least wire from the enable's driver through the gate to the
pins, by query of the spare cells that are still free. A spare cell is free
while its output drives nothing and every input is on its group's tie net.
The ``scan_en`` input joins the tree at the pin nearest to the gate among
the nets that carry ``scan_en`` itself, since repair put inverter pairs into
the tree.

The gate and its detour cost the write enable about 46 ps and the read
enables up to 116 ps in the flow's reading (runs/eco_2.1.rst), which leaves
the write enable near +73 ps at sign-off, above the block's goal of +50 ps,
and the block's worst path (+62.6 ps, into ``u_drr.deficit_base``) is not
on an enable. Added delay only raises hold slack on the enable paths.

``scan_en`` is held by case analysis in every mode: at 0 in func, capture
and mbist, where ``scan_en_n`` is a constant 1 and the AO22 passes the
enable, and at 1 in shift, where the enables are constant 0. The path from
``scan_en`` to the macro pins is therefore not timed, as the paths to the
scan flops' SE pins are not. The tester holds ``scan_en`` for at least one
``clk`` period (10 ns in shift) around each change. Each gate adds one
inverter or NOR2 input and a branch of up to 30 um to a leaf net of the
tree, whose slew is judged by sign-off's slew check and by the stage's own
check with the test inputs free.

Capture pulses are functional cycles with ``scan_en`` at 0, so they still
read and write the memories at addresses from the loaded flops. What the
memory test left is therefore kept through shifting only. A memory test run
while ``scan_en`` is 1 tests nothing and its result is not defined
(doc/interface.rst).

Layout
------

The ECO stage (flow/eco_gate.tcl) starts from release 2.0's final layout,
fill included (build/flow/final.odb), and changes wires only:

0. The start layout is compared with release 2.0's final layout by the
   checksum of its DEF (eco/release_2.0.sha256), and the stage stops if
   the rebuild differs.
1. For each enable net, the pin to be gated is found by query (the memory
   pin, or the input of the buffer that drives only chip enable pins), and
   the free spare cells of the form are taken as above.
2. The dont_touch mark is cleared on the cells taken and their tie net.
   The spare cells' used inputs leave the tie net, the gate is connected,
   the pin to be gated moves to the gate's output, and the mark is set
   again.
3. The wires of every net whose pins changed, the tie nets of the used
   groups included, are removed, and global routing and detailed routing run
   incrementally on those nets, with the release's routing layers (M2 to M7
   for signals). No cell is added, removed, moved or resized, and no fill
   cell changes.
4. The wires are extracted, and setup, hold and slew are read one corner a
   session, setup and slew at the slow corner and hold at the fast one, on
   every gated path. A miss is mended by the choice of spare cell or layer,
   never by a new cell, and a miss that cannot be mended so is reported.
5. The stage lists every spare cell used (build/eco/spares_used.txt), by
   group and kind.

GDS and the views then follow with the release's own stage scripts in
build/eco.

Sign-off
--------

signoff/fqs_eco.toml judges the ECO layout with the locked limits of the
block. It differs from the release's configuration in these entries:

* the design is the patched copy, and the synthesized netlist for
  equivalence is that of the patched RTL;
* a frozen table whose start is release 2.0's final layout, keeping ports,
  the clock tree, the base layers (every cell and fill in its place), pin
  shapes and order, the outline, and the wires and vias of M8 and M9;
* goals of 0 cells added, removed, resized and moved, at most 80 nets
  rerouted, setup and hold, power and IR drop;
* rebuilt entries for the ECO layout's own views in views/2.1;
* faults that take the gate out of the 256x128 wrapper or move it ahead of
  the test multiplexer, each of which must fail run ``test=scan_hold,seed=5``.

``make signoff`` rebuilds release 2.0 and the ECO from a clean checkout and
runs both configurations, one after the other, and the project's own checks
on both layouts.
