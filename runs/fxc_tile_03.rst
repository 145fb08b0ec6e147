fxc_tile_03: placement density and routability
==============================================

The first placement of the tile (``fxc_tile_02``, 20 taps) used a target
density of 0.60 with routability-driven placement. It met timing at SS with
9.5 ps to spare, and the trial global route used 29.9% of the tracks with one
edge over by a single track.

Cells grow by about another tenth between placement and routing (clock tree,
hold buffers, sizing), so a density of 0.60 at placement ends above the 60%
the plan allows for the routed tile. With under a third of the tracks used,
the placer had no need to swell cells for routing either. The next run
(``fxc_tile_03``) set ``PLACE_DENSITY`` to 0.55 and turned routability-driven
placement off.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Routability
     - WNS at SS (ps)
     - Utilization
     - Track use
   * - ``fxc_tile_02``
     - 0.60
     - on
     - +9.5
     - 50.7%
     - 29.9%
   * - ``fxc_tile_03``
     - 0.55
     - off
     - +15.8
     - 51.0%
     - 30.4%, tightest gcell 108%

Both were checked at detailed placement only. The clock tree, hold and
routing were not run.
