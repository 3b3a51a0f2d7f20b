Router markers between the memory banks
=======================================

Every routed layout of run macro-bufx8 kept five markers, one at the lower
edge of each bank 0 memory. The router gave up on them after eleven rounds, with
five violations left (``detail_route.log``, line in tools/log_excerpts.rst).

``detail_route_drc.rpt`` names the pin's net and the bank 1 memory below it::

    violation type: Metal Spacing
        srcs: net:_06805_ inst:u_pool.u_bank1_hdr0.u_ram
        bbox = (37.7820, 169.2000) - (37.8060, 169.2480) on Layer M4

Cause
-----

The floorplan stacks bank 0 directly on bank 1, so each bank 0 memory abuts
the one below it. The lowest pin of a memory (``rd_out[0]``, M4) lies 0.048 um
above its lower edge, and the memory below has an M4 obstruction over its
whole outline. The technology LEF asks for 0.072 um between a wide shape and a
minimum-width one, so the pin itself is too close to its neighbour, and no
route to it can be clean. The descriptor memories are stacked the same way and
give the fifth marker.

Fix tried
---------

Run bank-gap repeated the flow from a copy of the floorplan script, outside
the repository, that moves every bank 1 memory down by 0.48 um (ten M4
pitches, which keeps the pins on their tracks). All other settings were those
of run macro-bufx8.

==================================  ===============  ===============
Figure                              macro-bufx8      bank-gap
==================================  ===============  ===============
Router markers after routing        5                0
Setup WNS, routed, slow             +56.0 ps         +56.0 ps
Hold WNS, routed, fast              +9.9 ps          +10.9 ps
Edges over adjusted capacity        99               154
Design area                         19,007 um2       19,052 um2
==================================  ===============  ===============

Every edge over the adjusted capacity is over by one track and still has free
tracks, so neither run overflows.

The floorplan script now places bank 1 and the bank 1 descriptor memory ten
M4 pitches below bank 0, and run outline-53 routed with no marker.
