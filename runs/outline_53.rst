Outline at 53% starting utilization
===================================

With 32 subqueues the netlist shrank, but the outline kept the size that two
lower bounds gave it: the pool cluster plus a 20 um strip on each side for the
width, and 1.5 times the height of two memories for the height. Run
port-buffers therefore started at 44.7% instead of 53%, and ``make ci-flow``
failed. The floorplan check on its detailed placement reads::

    utilization: 43.1%
    fault: utilization 43.1% outside 46% to 60%
    fault: the outline is sized for 44.7%, not 53%

Sizing
------

The outline now comes from the planned area alone: cell area after
synthesis, scan growth, five hold buffers a macro input, 12% for repair and
the tree, the taps, and the macros, over 0.53, as a rectangle 3:2 taller than
wide. The floorplan script no longer widens or heightens it. It reads the
memory sizes and the M4 pitch from the LEF and then checks that each area
holds its own cells at 53%, and stops with an error if one does not:

* the edge strips hold the enqueue or dequeue registers with one port buffer
  a port;
* the three pin channels hold the pool registers and the hold buffers of the
  macro inputs;
* the control area below the cluster holds all other logic, the taps and the
  two link memories with their keep-outs.

Run outline-53 gives these figures (``floorplan.rpt``):

=============================  ================  ================
Area                           Available         Needed
=============================  ================  ================
Edge strip width               12.18 um          5.03 um
Pin channels                   6,065 um2         1,480 um2
Control area                   10,214 um2        9,993 um2
=============================  ================  ================

The cluster is 168.48 um of the 234.09 um core height (72%), so the control
area is the binding one. Bank 1 stands 0.48 um below bank 0 as tried in run
bank-gap, and every memory origin is a multiple of the M4 pitch, so that the
memory pins sit on M4 tracks.

The floorplan check asked every pool memory to lie in the northern two
thirds of the die, which a 168 um cluster cannot do on a 236 um die. It now
asks that the cluster reach the top row of the core. Its LEF reader also took
each cell's ``SITE`` line for a new site and set the row height to zero, so
the row test of the keep-outs saw no rows. With the height read correctly,
keep-out edges that land on the core edge are compared to the 1 nm grid.

Placement and routing
---------------------

The density of 5 um bins after detailed placement averages 37% below the
cluster and 18% beside it. Seven bins exceed 80% and two exceed 90% (the
highest is 95%). All seven lie at the height of the bank boundary (y 145 to
165 um), in the west strip and in the channel of the descriptor column. The
global router reports 219 gcell edges over the adjusted capacity before
repair and 183 after it, each by one track and all with free tracks (lines
in tools/log_excerpts.rst).

Of the 182 edges in the congestion report after repair, 124 lie over the
east link memory and the channel between the two link memories (x 80 to
100 um, y 10 to 60 um), and 58 lie at the boundary between the banks. The M6 crossing of
the cluster, which has the same height as before, shows none. Every such edge
is over by one track and still has free tracks, so there is no overflow, and
the detailed router ended with no marker.

The first global route read -296.9 ps at the slow corner on one path, from
``u_flow.deq_pending_subq[0]`` to ``u_flow.g_subq[27].head_parity_reg``,
whose full adder ``_47372_`` drove 14.3 fF of wire at 491 ps. Repair at
global route buffered it, and the stage ended at +32.5 ps.

Results
-------

=====================================  ===============  ===============  ===============
Figure                                 port-buffers     bank-gap         outline-53
=====================================  ===============  ===============  ===============
Die (um)                               173.8 x 254.3    173.8 x 254.3    158.1 x 236.3
Planned utilization                    44.7%            44.7%            52.9%
Utilization after detailed placement   43.1%            43.1%            51.3%
Edges over adjusted capacity           91               154              183
Router markers                         5                0                0
Setup WNS, routed, slow                +42.5 ps         +56.0 ps         +51.1 ps
Hold WNS, routed, fast                 +8.8 ps          +10.9 ps         +6.9 ps
Design area                            19,019 um2       19,052 um2       19,002 um2
=====================================  ===============  ===============  ===============

The slack figures come from the flow's own extraction. The ECO stage found
no end under its 5 ps margins and left the layout as routed. The layout has
49,248 instances without fill, 7,474 of them taps.

The early IR estimate at 63.9 mW, with the new bump positions, gives a drop
of 1.12% on VDD and 1.57% on VSS, against 2.4%.

Sign-off on the routed layout
-----------------------------

The placement, macros, grid, routing, clocks, slack and electrical checks of
``signoff run signoff/fqs.toml`` were run on the final DEF of outline-53::

    PASS  placement    4 of 4 items passed, 377 s
    FAIL  grid         5 of 7 items passed, 466 s
            fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
            fail fed/VSS: has no block pin (define_pdn_grid -pins) and no power.sources
    PASS  macros       15 of 15 items passed, 508 s
    PASS  electrical   25 of 25 items passed, 631 s
    PASS  slack        84 of 84 items passed, 633 s
    PASS  routing      5 of 5 items passed, 923 s
    PASS  clocks       44 of 44 items passed, 3882 s
    figures: die_area_um2=37354 core_area_um2=36507 cell_area_um2=5581.7 wire_length_um=4.8925e+05 period_ns=1.205 setup_slack_ns=0.067784 hold_slack_ns=0.006992

Setup slack at sign-off is +67.8 ps (slow corner, ``func`` and ``capture``)
and hold slack +7.0 ps (fast corner, at
``u_flow.g_subq[11].head_parity_reg``). Paths through the memories rest on
their typical views and are estimates. The grid fails only because the
configuration that was run names no supply sources. The bump feed points of
this die are in signoff/power_sources.toml, written by ``make power-sources``.
With a configuration that includes that file as well, the grid check passes::

    PASS  grid         7 of 7 items passed, 244 s

Not checked
-----------

The density and congestion maps were read from the DEF and the router's
congestion report, not from a drawing of the router's own grid. The
estimate of the control area counts the combinational logic of the
enqueue and dequeue units and of the pool as control logic, because only
registers keep their unit's name in the netlist.
