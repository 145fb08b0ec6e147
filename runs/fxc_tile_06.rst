fxc_tile_06: first routed tile
==============================

This was the first run of the tile through the clock tree, routing, the ECO
stage and GDS, on the outline of ``fxc_tile_05`` (109.08 x 54.54 µm).

The tree was built from BUFx12 buffers with skew bounded at 50 ps and clock
wires estimated on M5. After the hook had read the flow SDC again and
repaired setup and hold at both corners, the tile met timing at every stage.
Detailed routing ended with no violations, and the ECO stage found nothing to
repair on the extracted tile.

The project's own checks on the final DEF and SPEF:

.. code-block:: text

   PASS  slow     clock insertion  157.2 ps, at most 350 ps (2227 registers)
   PASS  slow     clock skew        12.1 ps, at most 80 ps (2227 registers)
   PASS  fast     clock insertion   93.4 ps, at most 350 ps (2227 registers)
   FAIL  utilization 52.4% of the core (cells and taps), band 55 to 65%
   PASS  SLVT share 16.8% (3472 of 20633 cells), at most 32%

Routing had grown the cells and taps by only 6% over the scan netlist's
estimate (2,883 to 3,057 µm²), while the outline allowed 20%. The tile was
therefore 15% larger than the 60% target asks for. We shrank the outline by
setting ``TILE_GROWTH`` to 1.08, which restarted the flow from the
floorplan, and raised ``PLACE_DENSITY`` to 0.61 to stay above the placed
utilization (``fxc_tile_07``).

The latency check first compared each view with derated clock arrivals and
differed by exactly the 5% derates (for example 149.7 ps declared against
157.2 ps at SS). The view holds the latency without on-chip variation, which
the top adds with its own derates, so the check now takes the derates off
before it measures. The declared and extracted latencies then agree to
0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS, extracted
     - +33.6 ps
   * - Worst hold slack (FF)
     - +10.5 ps
   * - Global route overflow
     - 0 over the tracks, 61 over the adjusted capacity
   * - Router violations
     - 0
   * - Cell area
     - 3,033 µm²
   * - Utilization
     - 52.4%

Sign-off was not run on this layout.
