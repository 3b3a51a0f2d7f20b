Static IR drop under the virus
==============================

The maps show the static drop of each rail at the virus power, from the
voltage files of the sign-off IR check, drawn by scripts/ir_map.py on one
colour scale (0 to 13 mV) with the worst pin of each 2 um bin. The
"before" maps are run ir-start-53, the sign-off IR check on the first
closed layout of the 53% outline. The "after" maps are the IR check of run
record-1.2, the whole sign-off run of release 1.2's layout (release 1.1 with
the ECO of doc/eco.rst). The "2.0" maps are the IR check of run record-2.0,
the whole sign-off run of release 2.0's layout, which is the delivered one.
They were drawn with::

   python3 scripts/ir_map.py --dir build/signoff/fqs/ir --rail VDD=0.7 VSS=0 \
      --supply 0.7 --out 'doc/ir/{rail}_2.0.png' --run record-2.0 --scale 0 13 --peaks 4

(the "after" maps the same way from release 1.2's run), and the figures of
each place below were read from the same files by scripts/ir_places.py. The
changes between the before and after layouts and the attempts that led to
them are in runs/ir_hot_spots.rst. Release 2.0 keeps the grid, the bumps
and the macro placement, and has about 3,000 fewer hold cells than release
1.2, with delay cells as the port buffers of the enqueue inputs and spare
cells that draw leakage only.

The limit is 3% of 0.7 V at 1.25 times the virus power, which is 2.4% at
the virus power. Static drop scales with current, so the figures at 1.25
times are the measured ones times 1.25.

.. list-table::
   :header-rows: 1

   * - Place
     - Rail
     - Before
     - After
     - 2.0
   * - worst of the rail
     - VDD
     - 11.98 mV, 1.71% (2.14% at 1.25 times)
     - 4.71 mV, 0.67% (0.84% at 1.25 times)
     - 4.65 mV, 0.66% (0.83% at 1.25 times)
   * - worst of the rail
     - VSS
     - 12.41 mV, 1.77% (2.22% at 1.25 times)
     - 5.58 mV, 0.80% (1.00% at 1.25 times)
     - 5.38 mV, 0.77% (0.96% at 1.25 times)
   * - west strip, enqueue register
     - VDD
     - 11.98 mV
     - 4.45 mV
     - 4.24 mV
   * - west strip, enqueue register
     - VSS
     - 12.41 mV
     - 3.40 mV
     - 3.25 mV
   * - east strip, dequeue outputs
     - VSS
     - 10.93 mV
     - 3.71 mV
     - 3.71 mV
   * - east strip, dequeue outputs
     - VDD
     - 6.60 mV
     - 3.74 mV
     - 3.44 mV
   * - link copy ``u_copy_deq``
     - VDD
     - 6.16 mV
     - 4.71 mV
     - 4.65 mV
   * - link copy ``u_copy_evict``
     - VDD
     - 5.60 mV
     - 4.59 mV
     - 4.48 mV
   * - top of the first pin channel
     - VSS
     - 5.19 mV
     - 5.58 mV
     - 5.38 mV

Each place is the worst pin within its area: the west strip from x 0 to 13
um and y 130 to 175 um, the east strip from x 138 to 155 um and y 130 to
165 um, each link copy within its outline, and the top of the first pin
channel from x 28 to 48 um and y 212 to 230 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - After
     - 2.0
   * - VDD
     - .. image:: VDD_before.png
          :width: 320
     - .. image:: VDD_after.png
          :width: 320
     - .. image:: VDD_2.0.png
          :width: 320
   * - VSS
     - .. image:: VSS_before.png
          :width: 320
     - .. image:: VSS_after.png
          :width: 320
     - .. image:: VSS_2.0.png
          :width: 320

Derivative fqs_sq64
-------------------

The derivative's maps are the IR check of run relsq64p, the sign-off run of
its layout of the repaired RTL without the timing audit
(runs/sq64_repaired_layout.rst). They were drawn on the same scale from
that run's output::

   python3 scripts/ir_map.py --dir build/signoff/fqs_sq64/ir --rail VDD=0.7 VSS=0 \
      --supply 0.7 --out 'doc/ir/{rail}_sq64.png' --run relsq64p --scale 0 13 --peaks 4

At 68.2 mW the worst drop is 4.70 mV (0.67%) on VDD, at the east strip
beside the descriptor column (152.3, 167.1), and 5.54 mV (0.79%) on VSS, at
the top of the first pin channel (48.3, 248.9), where release 2.0's VSS
peak also lies. At 1.25 times the virus power that is 0.84% and 0.99%,
against 3%. The grid, the bump rule and the strap pitches are release
2.0's, laid on the derivative's outline, and no strap, via or clock buffer
was changed for IR, so the derivative has no before and after maps.

.. list-table::
   :header-rows: 1

   * - Rail
     - fqs_sq64
   * - VDD
     - .. image:: VDD_sq64.png
          :width: 320
   * - VSS
     - .. image:: VSS_sq64.png
          :width: 320

Speed grade fqs_900
-------------------

The speed grade's maps are the IR check of run rel900b, the whole sign-off
run of its layout of the repaired RTL (runs/900_repair.rst). They were drawn
on the same scale from that run's output::

   python3 scripts/ir_map.py --dir build/signoff/fqs_900/ir --rail VDD=0.7 VSS=0 \
      --supply 0.7 --out 'doc/ir/{rail}_900.png' --run rel900b --scale 0 13 --peaks 4

At the virus power of 1.111 ns (69.83 mW) the worst drop is 5.15 mV
(0.74%) on VDD, at the link memory's dequeue copy (64.6, 30.4), and 6.29 mV
(0.90%) on VSS, in the first pin channel (41.4, 135.0). At 1.25 times the
virus power that is 0.92% and 1.12%, against 3%. The grid, the bumps and
the macro placement are release 2.0's, and nothing was changed for IR.

.. list-table::
   :header-rows: 1

   * - Rail
     - fqs_900
   * - VDD
     - .. image:: VDD_900.png
          :width: 320
   * - VSS
     - .. image:: VSS_900.png
          :width: 320
