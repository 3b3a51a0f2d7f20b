Outline at 53% starting utilization
===================================

The outline of run outline-53 was sized for 53% of an end-of-flow estimate
(synthesis, scan growth, five hold buffers a macro input, 12% for repair and
the tree, taps and macros), so the netlist that entered placement started at
about 49.7% and the placed design read 50.9%. Starting utilization is that
of the netlist as it enters placement: the synthesized cells with the scan
flops swapped in, the taps and the macros. The outline is now sized from
that area alone (commit 723d8ed), which gives a core of 151.3 by 227.1 um
and a die of 153.5 by 229.2 um (35,179 um2, inside the die-area goal of
34,700 to 35,300 um2).

Regions
-------

The old test, that each region holds its own cells at 53%, no longer fits a
tighter die. Each region is now held under a density ceiling of 60% at the
end of the flow, taken from the congestion of run outline-53: its global
router met an edge's capacity only where the cell density of the 10 um
window around the edge was 63% or more (the lowest tenth of its 160
congested edges, median 75%). The control area planned at 61.8% with the
free map in it. The free map hands out the pool addresses, and the placer
of run outline-53 had put three quarters of it beside the pool registers,
so it is now counted with them in the pin channels:

=============================  ===============  ===============
Area, end-of-flow density      free map below   free map in the
                               the cluster      pin channels
=============================  ===============  ===============
West and east strips           22.8%, 22.9%     22.8%, 22.9%
Pin channels                   13.9%            17.7%
Control area                   61.8%            58.8%
=============================  ===============  ===============

Pin access of the memories
--------------------------

On the first routes of the new outline the detailed router left a short
between two nets at the pins of the link copy ``u_copy_evict``, whose pin
edge now lay on an M5 track, and rerouting those nets moved the short to
the next pair. The memories' pins are 24 nm squares on M4 at one edge.
Placing the pin edge halfway between two tracks still left a track over
the pins, and the router ended with 92 to 276 markers there. Each memory is
now moved towards its pin side until the pin centres lie halfway between
two M5 tracks (commit 9c466c9), as they had by chance on the earlier
outline; the first routes then close with no marker. The router stage also
routes the nets of any marker again, up to three rounds, and fails if one
is left (lines in tools/log_excerpts.rst).

Run start-53
------------

Run start-53 is the flow of commit 9c466c9 at five threads, with the grid,
clock tree and hold repair of run outline-53. It is the first closed layout
of the new outline and the "before" layout of the hot-spot work
(runs/ir_hot_spots.rst).

=====================================  ===============  ===============
Figure                                 outline-53       start-53
=====================================  ===============  ===============
Die                                    158.0 x 236.0    153.5 x 229.2
Utilization at global placement        49.7%            54.0%
Utilization, final                     50.9%            55.2%
Setup WNS, slow, routed extraction     +51.1 ps         +40.7 ps
Hold WNS, fast, routed extraction      +6.9 ps          +8.3 ps
Edges over adjusted capacity           183              228
Router markers                         0                0
Hold cells                                              3,071
Design area                            19,002 um2       18,970 um2
=====================================  ===============  ===============

The utilization at global placement is 54.0% rather than 53.0%, because the
pins get their port buffers (358 um2) in the floorplan stage. All 228
congested edges are over by one or two tracks and have free tracks left,
so there is no overflow; 69 lie over the cluster and 155 in the control
area. The sign-off IR check on this layout is in runs/ir_hot_spots.rst; no
other sign-off check was run on it.
