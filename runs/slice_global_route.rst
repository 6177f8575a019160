Slice global route: layer adjustments
=====================================

The first global route of the slice reserved a quarter of the tracks on
every layer, M2 to M6. It ended with 86 gcell edges over their adjusted
capacity, 84 of them on M6, although every edge still had free tracks.

::

   [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 86 tracks; all have free tracks.
   M6              97980         33862           34.56%             1 /  0 / 84

M6 carries no cell pins, and its supply straps already take about a tenth of
its tracks, so a quarter held back on top of them was too much. The same
placed database (``4_cts.odb``) was routed globally with other settings.

.. list-table::
   :header-rows: 1

   * - M2 to M5
     - M6
     - Edges over capacity
     - Densest spot (router's estimate)
   * - 0.25
     - 0.25
     - 86
     - 101%
   * - 0.20
     - 0.20
     - 10
     - not recorded
   * - 0.15
     - 0.15
     - 17
     - not recorded
   * - 0.30
     - 0.15
     - 25
     - 107%
   * - 0.25
     - 0.15
     - 14
     - 107%
   * - 0.25
     - 0.10
     - 0
     - 115%

The flow took 0.25 on M2 to M5 and 0.10 on M6. With timing-driven routing
and repair after it, one edge stayed over in the next full run, and the
detailed router still closed with no violations, so the denser spot that
the router foresaw did not matter. The stage now stops on any edge left
over capacity, read from the router's congestion report. After the SRAM
grid changed, two edges stayed over at 0.25 and none at 0.20 below M6,
which is the flow's setting (see the IR record).
