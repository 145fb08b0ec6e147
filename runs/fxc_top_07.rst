fxc_top_07: tile pins off the top's tracks
==========================================

This was the first run of the top past placement, with the clock tree, the
repair after it and global routing added to the flow. The clock tree and its
repair finished, but global routing stopped at its pin access step, before
a single net was routed: 1,540 pins of the tile instances had no access
point.

Every failing pin was one of the tile's side pins on M4, in all twelve
instances. The tile places its pins on its own M4 tracks, which start
0.012 um above the tile's origin with a pitch of 0.048 um. The floorplan put
each tile origin on the row grid (0.27 um), which is not a multiple of that
pitch, so the side pins fell between the top's M4 tracks. The placed report
had not shown it, because its trial route runs without pin access.

We now put each tile origin on the least common multiple of the row or site
grid and the pitch of the pin layer: 2.16 um in y (rows and M4) and
0.432 um in x (sites and M5). The channels come out a little wider, and the
die grows by half a micron in x and three in y.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile origin grid (x, y)
     - Channels (columns, rows)
     - Die (um)
     - Tile pins without access
   * - ``fxc_top_06``
     - 0.054, 0.27 um
     - 8.046, 8.1 um
     - 428.27 x 264.87
     - 1540 (not checked then)
   * - ``fxc_top_08``
     - 0.432, 2.16 um
     - 8.208, 8.64 um
     - 428.81 x 267.84
     - 0

The channels stay under the 10 um limit, and the aspect ratio is 1.60:1.
Because the die grew, the bump sites moved, so the list of feed points in
``signoff/fxc_top.toml`` was copied again from the new floorplan.
