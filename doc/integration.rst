Integration notes
=================

One ``fqs`` block serves each of the 64 egress ports of the switch. It is
delivered as a hard macro with its GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF and SDC, built by ``make views``. The ports and
registers are specified in doc/interface.rst.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Relation
   * - ``clk``
     - 1.205 ns (830 MHz), 10 ns in scan shift
     - port scheduler and datapath
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - asynchronous to both

``rst_n``, ``presetn`` and ``trst_n`` are asynchronous inputs. Each is
synchronized inside the block, so the chip only has to hold each low for two
cycles of its own clock (``trst_n`` needs no clock at all). The resets are
independent: the APB registers and the TAP keep working while the core is in
reset.

Port timing
-----------

The block's port budgets are fractions of the period of the port's clock,
counted from the mean clock arrival at the block's registers. The chip's
clock tree must deliver ``clk`` to the block pin with the insertion delay
that the block's Liberty assumes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget inside the block
   * - ``enq_*``
     - west
     - input arrives by 45% of the period
   * - ``deq_grant``
     - east
     - input arrives by 65% of the period
   * - ``deq_nonempty``, ``deq_next_len``
     - east
     - output valid 35% of the period after the edge
   * - ``deq_valid``, ``deq_hdr``, ``deq_desc``
     - east
     - output valid 55% of the period after the edge
   * - ``tlm_*``
     - south
     - output valid 60% of the period after the edge
   * - ``apb_*``
     - south
     - 50% of the ``pclk`` period each way
   * - ``tms``, ``tdi``, ``tdo``
     - south
     - 30% of the ``tck`` period

Every input is expected to be driven by a cell no weaker than
``BUFx4_ASAP7_75t_R``, and every output is sized for a 10 fF load.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. Supply
comes only from bumps at a 50 um pitch, the first 25 um in from the block's
southwest corner, VDD and VSS alternating in a checkerboard. The block's
static IR drop is checked against the bumps alone, so the chip's drop from
the package to the bumps adds to it. The block's share of the 3% limit at
1.25 times virus power is the whole 3% until the chip's share is set; this
must be divided between the levels once the chip's grid is known.

Test
----

``test_mode`` and ``scan_en`` are static in each mode. Scan has 31 chains on
``clk`` (``scan_in[30:0]`` to ``scan_out[30:0]``) and one on ``pclk``
(chain 31), each of at most 400 flops. The scan flop of the kit has an
inverted output only, so a chain's output is inverted once for each flop;
the chain list written by the flow gives each chain's length and inversion.
The TAP has no boundary register, since the pads belong to the chip. The
memory BIST is started and read through the TAP (instructions
``MBIST_CTRL`` and ``MBIST_STATUS``).
