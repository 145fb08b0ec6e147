fxc_top_09: first routed top, and the skew of the alignment FIFO
================================================================

Without the repair after global routing (``fxc_top_08``), global routing
left one overflow on M2, detailed routing on M2 to M7 finished with no
violations, and the top was timed on extracted wires for the first time.
Setup met with room at both corners. Hold missed at FF by 21 ps, on the
alignment FIFO's scan and data inputs, and the ECO stage mended it with 833
hold buffers, routed incrementally with no violations.

.. code-block:: text

   Routed top before the ECO, FF
   u_align_fifo.g_entry[23].entry_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  270.73  249.76  -20.97 (VIOLATED)
   u_align_fifo.g_entry[23].entry_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   254.78  236.58  -18.20 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Extracted, flow SDC
     - Before the ECO
     - After the ECO
   * - Setup WNS at SS (ps)
     - +61.8
     - +61.8
   * - Hold WNS at SS (ps)
     - +5.8
     - +31.6
   * - Setup WNS at FF (ps)
     - +308.1
     - +279.0
   * - Hold WNS at FF (ps)
     - -21.0
     - +9.4

The worst setup path is now the error return of row 1
(``u_error_unit_r1.error_q``), not the readback word of ``fxc_top_06``.

The tree was built with a 35 ps skew bound. The tree builder reported
26 ps, but the registers' own clock arrivals, read without derates on the
extracted tree, spread much wider. The twelve tile clock pins arrive about
155 ps ahead of the top's mean at SS, close to the tile's declared latency,
so the tiles' flops (300 to 335 ps at SS) sit at the early end of the top's
range.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (ps)
     - Spread (ps)
     - Tile clock pins (ps)
     - Tile latency declared (ps)
   * - SS
     - 309.4 to 374.8, mean 339.7
     - 65.4
     - 173.1 to 189.7
     - 126.6 to 145.1
   * - FF
     - 195.4 to 250.0, mean 216.6
     - 54.6
     - 110.6 to 124.7
     - 75.1 to 87.5

Nearly all of the spread is in the alignment FIFO. Its 64 entries each sit
behind a clock gate, and the gates' own clock arrivals differ by 67 ps, so
the entry means range from 348 to 386 ps at SS while the rest of the top
lies between 309 and 335 ps. The builder balances gated branches against
the free ones only coarsely. This misses the top's 35 ps target, though the
flat spread of tile and top flops (about 75 ps at SS) stays under the
block's 100 ps.
