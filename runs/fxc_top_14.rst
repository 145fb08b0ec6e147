fxc_top_14: whole make signoff from a clean checkout
====================================================

``make signoff RECORD=1 THREADS=8`` ran on a fresh clone of commit 24650a3
with an empty build folder and rebuilt both levels from the RTL to GDS.
It took 89 minutes: about 5 for the tile's layout, 30 for its sign-off,
8 for the top's layout and ECO, 61 for the top's sign-off (56 of them in
drc, which runs beside the other checks) and a few for our own checks. Both sign-off runs passed. The run as a whole failed on one of our
own checks, the flat block skew at SS.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  tile-checks
   PASS  top-layout
   PASS  top-signoff
   SIGNOFF PASS fxc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  floorplan-checks
   FAIL  hierarchy-checks
   6 passed, 1 failed

What changed since ``fxc_top_12``: the top segments of chains 0 to 15
follow the tile chains, the ECO reads the dont-use list and repairs only
nets over a limit, the port buffers are held through repair after the
tree, the tiles' scan-out nets are renamed, and a READ_COEF response has
three words. Equivalence and RTL match passed for the first time
(6 of 6 each), and no pin is over a slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_top_12``
     - ``fxc_top_14``
   * - Setup WNS, SS / TT / FF (ps)
     - +108.6 / +245.6 / +290.3
     - +78.3 / +256.5 / +288.6
   * - Hold WNS, SS / TT / FF (ps)
     - +30.4 / +19.5 / +8.0
     - +21.5 / +13.0 / +4.5
   * - Cell area (µm²)
     - 3,681.7
     - 3,745.9
   * - Static IR drop from the bumps
     - 1.51%
     - 1.51%
   * - Mean clk arrival at the top's registers, SS / TT / FF (ps)
     - 386
     - 446.6 / 335.2 / 272.9
   * - Power of the workload (mW)
     - 157.0
     - 157.1
   * - Mutants caught, all / control
     - bars met, 2 control survivors
     - 100% / 95%, 1 control survivor
   * - Failed or open checks
     - equiv, rtl, electrical, record
     - none

Our own checks across the hierarchy:

.. code-block:: text

   PASS  slow    setup input   1056 pins, largest difference  +22.7 ps at u_tile_r0_c0/tres_in[9] (view 318.2, flat 340.9), 0 over 25 ps
   PASS  slow    hold  input   1056 pins, largest difference  +16.9 ps at u_tile_r1_c1/scan_in[3] (view 206.2, flat 223.1), 0 over 25 ps
   PASS  slow    hold  inputs together: 2008 pins, largest change  -26.6 ps at u_tile_r1_c0/fres_in[25], 0 met paths missed
   PASS  slow    clk      block insertion  540.5 ps, at most 600 ps (31334 registers)
   FAIL  slow    clk      block skew       107.6 ps, at most 100 ps (31334 registers)
   PASS  typical clk      block skew        82.1 ps, at most 100 ps (31334 registers)
   PASS  fast    clk      block skew        71.2 ps, at most 100 ps (31334 registers)
   SCAN SHIFT PASS  17 chains
   X RESET PASS  cs_valid, pkt_in_ready and pkt_out_valid known in all 400 samples after reset

Flat timing against the tile's view passed at every corner (setup within
22.7 ps, hold within 16.9 ps), and the run with inputs switching together
missed no path. Every bad-input target refused its input.

The miss is the block skew at SS. The tiles' registers now arrive from
451.6 to 540.5 ps, against 407 to 436 ps in ``fxc_top_12``, and the top's
own from 433.0 to 514.1 ps. The tree builder reported 12.1 ps of skew on
its own model, to the tiles' declared latency. In the routed tree the
three column-1 tiles sit about 50 ps behind the others. Their clock pins
hang on six levels of mostly BUFx12, where the tiles of column 0 have
seven levels of BUFx12f. Insertion (540.5 of 600 ps) still passes.

The spread comes from the tree builder, not from routing. Timed right
after the tree, with estimated wires at SS, the twelve tile clock pins
arrive from 274.8 to 375.6 ps, where the same measurement on the layout of
``fxc_top_12`` gave 207.2 to 225.5 ps. The tree builder's settings and the
tile's views were the same in both runs. What changed under it is the
placement of the top's flops, which the new chain order moved, and one
more register in the parser. The builder reported 12.1 ps of skew on its
own model, so its model of the tile pins and the timer disagree.

One difference shows in the layout. Each tile's clock pin has a leaf
buffer of its own. In ``fxc_top_12`` every such buffer stood 3 µm from its
pin. In ``fxc_top_14`` they stand 13 to 123 µm away (123 µm for
``u_tile_r1_c1``, in the channel under column 0), and the legalizer after
the tree moved nothing, so the tree builder placed them there. The long
wire from leaf buffer to pin accounts for the late column-1 tiles. Why the
builder placed them so, we have not found. A fix should put each leaf
buffer next to its tile's pin and be judged with the flat clock script. The row is listed in
``signoff/pending``, and the run was not repeated.

The cause was found afterwards, in ``fxc_top_15``: the repair after the
tree moved the leaf buffers once the port buffers were held for it.
