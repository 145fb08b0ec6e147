fxc_tile_09: the tile in the second whole make signoff
======================================================

``make signoff RECORD=1 THREADS=8`` ran again on a fresh clone, of commit
334ef59, with an empty build folder. Nothing in the tile's inputs had
changed since ``fxc_tile_08``, and the rebuilt tile gave the same
figures: setup +41.1 ps at SS, hold +8.6 ps at FF, 58.2% routed
utilization, clock insertion 152.4 ps and skew 9.8 ps at SS, IR drop
0.25%, declared latency equal to the extracted one at every corner.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  tile-checks

The top followed in the same run (``fxc_top_16``).
