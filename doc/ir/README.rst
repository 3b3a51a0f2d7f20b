Static IR drop under the virus
==============================

The maps show the static drop of each rail at the virus power, from the
voltage files of the sign-off IR check, drawn by scripts/ir_map.py on one
colour scale (0 to 13 mV) with the worst pin of each 2 um bin. The
"before" maps are run ir-start-53, the sign-off IR check on the first
closed layout of the 53% outline. The "after" maps are the IR check of run
signoff-final, the whole sign-off run of the release 1.0 layout. The
changes between them and the attempts that led to them are in
runs/ir_hot_spots.rst. Release 1.1 adds 1,498 delay cells for hold, and its
IR check (run release-1.1) reads 4.72 mV on VDD and 5.58 mV on VSS. Its
maps, drawn by the same script in that run, are not kept here; the peaks it
lists are compared with release 1.0's in runs/signoff_1.1.rst.

The limit is 3% of 0.7 V at 1.25 times the virus power, which is 2.4% at
the virus power. Static drop scales with current, so the figures at 1.25
times are the measured ones times 1.25.

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Before
     - After
     - Change
   * - worst of the rail
     - VDD
     - 11.98 mV, 1.71% (2.14% at 1.25 times)
     - 4.71 mV, 0.67% (0.84% at 1.25 times)
     - -61%
   * - worst of the rail
     - VSS
     - 12.41 mV, 1.77% (2.22% at 1.25 times)
     - 5.57 mV, 0.80% (0.99% at 1.25 times)
     - -55%
   * - west strip, enqueue register
     - VDD
     - 11.98 mV
     - 4.38 mV
     - -63%
   * - west strip, enqueue register
     - VSS
     - 12.41 mV
     - 3.34 mV
     - -73%
   * - east strip, dequeue outputs
     - VSS
     - 10.93 mV
     - 3.71 mV
     - -66%
   * - east strip, dequeue outputs
     - VDD
     - 6.60 mV
     - 3.74 mV
     - -43%
   * - link copy ``u_copy_deq``
     - VDD
     - 6.16 mV
     - 4.71 mV
     - -23%
   * - link copy ``u_copy_evict``
     - VDD
     - 5.60 mV
     - 4.59 mV
     - -18%
   * - top of the first pin channel
     - VSS
     - 5.19 mV
     - 5.57 mV
     - +7%

Each place is the worst pin within its area: the west strip from x 0 to 13
um and y 130 to 175 um, the east strip from x 138 to 155 um and y 130 to
165 um, each link copy within its outline, and the top of the first pin
channel from x 28 to 48 um and y 212 to 230 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - VDD
     - .. image:: VDD_before.png
          :width: 320
     - .. image:: VDD_after.png
          :width: 320
   * - VSS
     - .. image:: VSS_before.png
          :width: 320
     - .. image:: VSS_after.png
          :width: 320
