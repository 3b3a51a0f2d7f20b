IR hot spots
============

The "before" layout is run start-53, the first closed layout of the 53%
starting outline (runs/starting_outline.rst). Its sign-off IR check
(``signoff run signoff/fqs.toml --only ir``, run ir-start-53) passed with
VDD at 11.98 mV (1.71%) and VSS at 12.41 mV (1.77%) against 2.4% at the
virus power. The local peaks below come from ``scripts/ir_map.py --peaks``
on the check's voltage files, each with the median of the ring 10 to 20 um
around it. The power in each area comes from the check's instance list,
without the memories.

=========================  ====  ========  =======  =========================================
Place (um)                 Rail  Drop      Ring     What draws the current there
=========================  ====  ========  =======  =========================================
west strip (2, 154)        VDD   11.98 mV  10.25    2.9 mW in 12 x 40 um: hold buffers of the
                                                    enqueue inputs 0.95 mW (1,227 cells, four
                                                    or five BUFx4 an input), enqueue register
                                                    0.74, pool write register 0.36, port
                                                    buffers 0.25, clock buffers 0.18 (14)
west strip (8, 142)        VSS   12.41 mV  9.24     the same cells
east strip (146, 146)      VSS   10.93 mV  9.12     dequeue output buffers, 1.06 mW in
                                                    15 x 35 um
east strip (152, 146)      VDD   6.60 mV   5.66     the same cells
link copy ``u_copy_deq``   VDD   6.16 mV   3.13     the register file, 4.6 mW at one spot, the
(64, 30)                                            macro farthest from a VDD bump
link copy ``u_copy_evict`` VDD   5.60 mV   3.36     the same
(88, 30)
=========================  ====  ========  =======  =========================================

The strips are 9.9 um wide and held no M7 strap (the sparse set at 21.6 um
did not fit one), so their current came sideways through M6 from the first
M7 strap over the cluster, and down M5 straps at 4.32 um. The enqueue
inputs need hold buffers because the specification lets them change right
at the mean clock arrival (minimum input delay 0), while the register's own
clock comes later.

Attempts
--------

Each attempt kept the fixes of the one before. The first two ran from the
working tree between commits 9c466c9 and 27508c6 with the settings given
here; the third is commit 27508c6.

1. Run ir-straps (five threads): M5 at 2.16 um and M7 at 4.32 um over both
   edge strips, and clock buffers padded by four sites when the tree is
   legalized. The strips fell to 5.30 mV (VDD) and 3.70 mV (VSS). The worst
   points moved to the link memories (VDD 6.17 mV) and to the top of the
   first pin channel (VSS 5.27 mV).
2. Run ir-hold-cells (eight threads): hold repair may also use the HB delay
   cells. Freed for every repair, the delay cells also took port and long
   wire buffers, and the router's congested edges grew from 190 to 822, so
   they are freed for hold repair alone. The strip's hold power fell from
   0.95 to 0.17 mW (558 cells). VDD stayed at 6.17 mV at the link memory,
   and VSS read 5.17 mV.
3. Run ir-link (eight threads, commit 27508c6): M7 at 4.32 um over the span
   of the link memories as well. VDD fell to 4.71 mV, and VSS read 5.52 mV
   at the top of the first pin channel.

=============================  ==========  ==========  ==========  ==========
Figure                         start-53    ir-straps   ir-hold-    ir-link
                                                       cells
=============================  ==========  ==========  ==========  ==========
VDD worst                      11.98 mV    6.17 mV     6.17 mV     4.71 mV
VSS worst                      12.41 mV    5.27 mV     5.17 mV     5.52 mV
West strip, worst VDD          11.98 mV    5.30 mV     4.77 mV     4.38 mV
Hold cells (in the west strip) 3,071       2,530       2,411       see the
                               (2,079)     (1,196)     (971)       final run
Setup WNS, slow, routed        +40.7 ps    +33.2 ps    +42.9 ps    +54.0 ps
Hold WNS, fast, routed         +8.3 ps     +8.0 ps     +10.1 ps    +6.9 ps
Congestion report entries     228         190         133         281
Entries over the cluster      69          71          57          148
=============================  ==========  ==========  ==========  ==========

Slack figures are the flow's own, on its routed extraction, after the ECO
stage. The sign-off slack of the final layout is in runs/signoff_final.rst.

Tracks over the cluster
-----------------------

Over the pool cluster the M6 straps are unchanged (62 straps, 12 of each 84
tracks). M7 gains eight straps over the span of the link memories, from 24
to 32, which take about 76 of the cluster's 2,050 M7 tracks. The two
576-bit buses run on M6 there (review R11), so they keep their tracks. The
global router's congested edges over the cluster rose from 69 to 148, all
horizontal and over by one or two tracks, with free tracks left and no
overflow, and the detailed router closed with no marker.

After
-----

The released layout is that of run ir-link with the scan-enable tree
repaired for slew (runs/signoff_final.rst). Its IR check in the whole
sign-off run (run signoff-final) reads VDD 4.71 mV and VSS 5.57 mV. The
worst drop of each rail fell by more than half: VDD from 11.98 to 4.71 mV
(61%) and VSS from 12.41 to 5.57 mV (55%); the aim was a quarter. The table
and the maps are in doc/ir. On the maps after, the two highest peaks of
each rail lie within 10% of each other (VDD 4.71 and 4.59 mV at the two
link memories, VSS 5.57 and 5.09 mV in the first pin channel), so no single
spot stands out as the west strip did. Local peaks remain at 1.5 to 2.3
times the ring around them: at the link memories, whose 4.6 mW each enter
at one spot, and at the top of the first pin channel. The latter rose from
5.19 to 5.57 mV. It draws only 0.54 mW in 20 by 17 um (pool write registers
and their logic), but the VSS bump of its column lies partly off the die,
whose feed points above the core are dropped, and the nearest whole VSS
bump is 55 um away. Both kinds stay below 0.8% of the supply, and a further
strap there was not tried.
