fxc_tile_08: the tile in a whole make signoff from a clean checkout
===================================================================

``make signoff RECORD=1 THREADS=8`` ran on a fresh clone of commit 24650a3
with an empty build folder, so the tile was synthesized, laid out, given
its views and signed off from committed files alone. The layout took about
5 minutes and the sign-off run about 30. The top followed in the same run
(``fxc_top_14``).

.. code-block:: text

   PASS  tile-layout        build/signoff/logs/tile-layout.log
   PASS  tile-signoff       build/signoff/logs/tile-signoff.log
   SIGNOFF PASS fxc_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  tile-checks        build/signoff/logs/tile-checks.log

The tile's RTL and scripts gave the same figures as ``fxc_tile_07``: setup
+41.1 ps at SS, hold +8.6 ps at FF, 58.2% routed utilization, clock
insertion 152.4 ps and skew 9.8 ps at SS, IR drop 0.25%, no DRC marker
beyond a stock block's. The ECO now reads the flow's dont-use list, and
it edited nothing, because setup and hold were met. The bench entries now
include the convergence and reset runs, and line and branch coverage was
100%.

.. list-table::
   :header-rows: 1

   * - Check of our own
     - Result
   * - declared against extracted latency, SS / TT / FF
     - 0.0 / 0.0 / 0.0 ps (at most 15)
   * - utilization and SLVT share
     - pass
   * - scan shift through the 4 tile chains
     - pass

``lock`` was not applicable because the clone stood where the locked
limits are not reachable. The limits themselves are in ``signoff/``, and
the check passes when run in the working repository.
