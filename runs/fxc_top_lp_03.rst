fxc_top_lp_03: the 1.2 levels after the tile's context repair
=============================================================

The first release run of 1.2 (``fxc_top_lp_02``) failed our view against
flat timing on ``fres_in[9]`` and ``tres_in[9]`` of the column-0 tiles,
+37.7 ps at SS against the 25 ps bound. The cause is the top's tie cells on
those tiles' low input bits (``runs/view_flat_1_2.rst``). Commit 6aa739a
adds a context repair to the routed tile's power stage: two OR2 cells that
only the blocked path uses take their SLVT twins. Nothing moves, the
tile's abstract is unchanged and the top's DEF is the same byte for byte.

We renewed the figures of both levels in one ``make signoff RECORD=1
HANDOFF_UNSIGNED=1`` in the working repository at commit 6aa739a
(sign-off runs ``fxc_tile_lp_03`` and ``fxc_top_lp_03``).
Every step passed:

.. code-block:: text

   tile-layout PASS
   tile-checks PASS
   top-layout PASS
   tile-signoff PASS
   top-signoff PASS
   top-checks PASS
   handoff PASS

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN fxc_tile_lp (not signed off): 26 passed; open: goals
           fail power_mw: 11.821 (at most 11) [open: ...]
   SIGNOFF OPEN fxc_top_lp (not signed off): 28 passed; open: levels, goals
           fail fxc_tile: build/signoff/fxc_tile_lp/report.json says OPEN [open: listed at the block's level]
           fail power_mw: 151.8 (at most 141.3) [open: ...]

Both levels are open on the power goals alone, as in ``fxc_tile_lp_01``
and ``fxc_top_lp_01``. Against those runs two figures moved, both in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_*_lp_01``
     - ``fxc_*_lp_03``
   * - Tile power at TT on the workload
     - 11.8211 mW
     - 11.8214 mW
   * - Block power at TT on the workload
     - 151.801 mW
     - 151.804 mW

The tile's setup (+16.4 ps at SS) and hold (+9.6 ps at FF) and the top's
(+20.5 ps setup at SS, +1.9 ps hold at FF on ``smp_data``) are unchanged,
and the top's frozen check again found no change to ports, pins, pin
order, outline, clock tree, placement or logic.

Our checks
----------

``check-lp-tile`` and ``check-lp-top`` passed. The view against flat
timing, with the top's ties on:

.. code-block:: text

   PASS  slow    setup input   1056 pins, largest difference  +23.5 ps at u_tile_r0_c1/scan_in[3] (view 661.8, flat 685.3), 0 over 25 ps
   PASS  typical setup input   1056 pins, largest difference  +17.0 ps at u_tile_r0_c1/scan_in[3] (view 767.7, flat 784.7), 0 over 25 ps
   PASS  fast    setup input   1056 pins, largest difference  +13.1 ps at u_tile_r0_c1/scan_in[3] (view 824.2, flat 837.4), 0 over 25 ps

``fres_in[9]`` and ``tres_in[9]`` of the column-0 tiles read at most
21.8 ps (SS), 15.7 ps (TT) and 12.0 ps (FF) apart, against 37.7, 25.2 and
17.8 ps before. The tile's clock (insertion 153.5 ps, skew 8.2 ps at SS),
declared latency (within 0.1 ps), utilization (59.4%), floorplan and scan
checks gave the figures of ``fxc_tile_lp_01``; its SLVT cells are the two
OR2 cells more, 1,149 of 21,331 (5.4%). The top's flat clock (block skew
18.2 / 17.3 / 20.4 ps, top registers 17.7 / 12.1 / 13.8 ps, tile hops
8.2 / 6.6 / 6.7 ps at SS / TT / FF), the 17 chains, the four-state reset,
keep-out and channels passed with the figures of ``fxc_top_lp_02``, and
each bad case was refused.

DRC windows
-----------

The tile's GDS changed in two cells, so its 66 windows were drawn again:
the default draw of ``fxc_tile_lp_03`` and seeds 1 to 5 (``signoff run
signoff/fxc_tile_lp.toml --only drc --seed N -j 3``) drew all 66, all
passing. At the
top, the windows that hold the two cells in any of the twelve tiles no
longer count as drawn by the earlier runs (``make drc-windows-top-lp``,
``runs/drc_windows_1_2.rst``).
