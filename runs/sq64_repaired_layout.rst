Derivative layout of the repaired RTL
=====================================

The derivative's layout was built again from the RTL in the tree, which
holds the three repairs of the release 2.2 candidate, with ``make
sq64-views`` and the settings of commit 7584021 (run sq64-rep). It did not
reach the end of the flow, so the derivative's committed layout, views and
picture still predate the repairs. Nothing of this run was committed but
this record.

Synthesis, floorplan, placement, the tree and both routers ran as before.
The routed layout read setup +79.8 ps at SS before leakage recovery, which
swapped 5,685 of 9,253 SLVT cells off the clock nets and left +60.0 ps.
The stage then stopped on its slew check, run with the test inputs free as
sign-off runs it::

    Pin rebuffer11092/Y ^   max slew 320.00   slew 389.79   Slack -69.79 (VIOLATED)
    Pin rebuffer11088/Y ^   max slew 320.00   slew 344.42   Slack -24.42 (VIOLATED)
    Error: eco.tcl, 190 2 pins are over their slew limit with the test inputs free

Both drivers had been swapped by the recovery, which reads only setup. In a
working copy the recovery was made to read the slew violators after its
swaps and put each swapped driver of such a net back to SLVT. That cleared
both pins at the same +60.0 ps, and the routed layout went on to hold
repair at FF, which put a hold cell (``HB1xp67``, 92 ps at SS with a slew of
127 ps into the pin) on ``raddr_in[6]`` of the link memory's dequeue copy.
That pin closes the loop from the flow state through the pick to the link
memory's read address, whose slack the recovery had cut to about 60 ps, and
the check at SS then read::

    eco slow routed: setup -3.93 ps, hold 24.11 ps, setup tns -3.93 ps

A second working copy kept SLVT on the 15,203 cells in the fan-in of every
memory's read address. That halved the recovery (3,263 of 4,307 swapped)
and the check read +51.25 ps, still under the derivative's routed margin
of 55 ps, which is set for its sign-off goal of +50 ps.

The two changes were not committed, since neither gives a layout. The
cause to work on next is the hold cell at the memory's address pin: the
recovery cannot know the cost of a hold cell that the FF corner adds later,
and a cell of the weakest size at a macro pin costs far more at SS than the
flow's margins allow for.
