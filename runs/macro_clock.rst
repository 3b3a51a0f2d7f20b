Memory clocks on the register tree
==================================

The twelve memories are taken off the clock before the tree is built and hung
on the register tree afterwards, so that the tree builder does not give them a
macro tree of their own. Three runs settled how they are hung. All three used
the netlist with 32 subqueues and the settings of ``make cts`` apart from what
is named below.

Run cts-leaf: memory pins on the nearest leaf net
-------------------------------------------------

Each memory clock pin was joined to the leaf net whose driver stood nearest to
it. Two leaves took two memories each, and each register file put both of its
clock pins on one leaf. The descriptor memory of bank 0 ended up on a BUFx4
that also drove the other descriptor memory and 14 registers, as
``report_checks`` showed at the slow corner::

    16   64.88  183.41   81.13  264.43 ^ clkbuf_leaf_39_clk/Y (BUFx4_ASAP7_75t_SL)
                163.28   38.87  303.31 ^ u_pool.u_bank0_desc.u_ram/clk (fakeram_256x64)

The descriptor memory of bank 0 was 46 um from that driver, and
``report_clock_latency`` put its pin at 342 ps against 220 to 237 ps at the
registers. The registers on the same leaf saw the same 183 ps edge.

Each memory now gets a buffer of its own beside its clock pin, fed from the
net that feeds the nearest leaf buffer. The memory then sits one buffer below
the level of the register leaves and no register shares its net.

Run macro-bufx4 and run macro-bufx8: the size of that buffer
------------------------------------------------------------

With a BUFx4 for each memory the layout routed and met timing, but the two
register files, which have two clock pins of 25 fF each, saw the slowest clock
edges at the typical corner (Liberty TT, extracted wires)::

    slew 73.984650 u_link.u_copy_deq.u_ram/wclk
    slew 73.784157 u_link.u_copy_deq.u_ram/rclk
    slew 73.136963 u_link.u_copy_evict.u_ram/wclk

The limit at a clock pin is 60 ps. ``CTS_MACRO_BUFFER`` now names a BUFx8 for
every memory.

=========================================  ===============  ===============
Figure (routed, extracted)                 macro-bufx4      macro-bufx8
=========================================  ===============  ===============
Worst clock pin slew, typical              74.0 ps          52.2 ps
Worst memory clock pin slew, typical       74.0 ps          42.9 ps
Setup WNS, slow                            +37.2 ps         +56.0 ps
Hold WNS, fast                             +10.1 ps         +9.9 ps
Hold buffers (tree and global route)       3,113            2,875
Design area                                19,043 um2       19,007 um2
=========================================  ===============  ===============

In run macro-bufx8 the memory pins are 20 to 25 ps earlier than the mean
register arrival, and every register on a port path lies within 25 ps of that
mean at both corners.

Not checked
-----------

The slews above come from the flow's own extraction. The sign-off timing run
on the routed layout is still to be made.
