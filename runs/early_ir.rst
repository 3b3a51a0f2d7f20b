Early IR estimate on the first placement
========================================

The first placement of the full RTL (64 subqueues, before the count was
set to 32) was used to size the M8 and M9 mesh before any further layout
work. ``make ir`` spreads 64 mW of virus power over the placed cells by
their activity and feeds each rail through the bump points that
scripts/power_sources.py writes, at the typical corner.

With M8 and M9 straps at a 10 um pitch the drop read 1.43% on VDD and 2.07%
on VSS, against the limit of 2.4% at virus power. The worst VSS drop lay in
the southeast corner, the point farthest from a VSS bump, as the resistive
estimate of the plan had predicted for the northeast. A block's own drop is
only part of what the chip sees, so that margin was too thin.

The mesh was then packed to 1.6 um straps at a 5.2 um pitch, the widest and
closest that the layer rules allow. The same estimate then read::

   Net              : VSS
   Total power      : 6.40e-02 W
   Worstcase IR drop: 1.02e-02 V
   Percentage drop  : 1.46 %

.. list-table::
   :header-rows: 1

   * - Mesh
     - VDD drop
     - VSS drop
   * - 10 um pitch
     - 1.43%
     - 2.07%
   * - 1.6 um straps, 5.2 um pitch
     - 1.09%
     - 1.46%

The estimate is not the signed-off check. It uses the flow's own current
spread and the typical corner, and the SRAM draw of the requirements was not
added. The signed-off figure comes from the IR check on the virus run.
