fxc_top_15: the clock tree held in place through the repair after it
=====================================================================

The flat SS skew miss of ``fxc_top_14`` (107.6 ps against 100) was traced
by running the tree builder alone on the placed database of that run,
followed by the step's own script in its versions before and after commit
bb88eee, and timing the twelve tile clock pins with estimated wires at SS.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Tile clock pins (ps)
     - Leaf buffer to pin
   * - tree builder alone
     - 266.2 to 276.9
     - at the pin
   * - repair, nothing held (before bb88eee)
     - 263.7 to 275.8
     - at the pin
   * - repair, port buffers held (bb88eee)
     - 274.5 to 385.6
     - up to 123 µm
   * - repair, data-port buffers held, clock ports left out
     - 300.7 to 515.3
     - up to 112 µm
   * - repair, port buffers held and the tree fixed in place
     - 266.2 to 276.9
     - at the pin

So the tree builder did its work, and the repair after it moved the leaf
buffers of the tiles once some cells were held with dont_touch. The
legalizer that follows reported no displacement, because the repair had
already placed the buffers legally. The step now sets every cell that
drives a clock net to FIRM for the repair and back to PLACED after it,
while the port buffers stay held as before.

The top was then laid out again from the tree on the build of
``fxc_top_14`` (2 minutes 41 seconds), and the flat clock script read the
result with the flow's own parasitics:

.. code-block:: text

   PASS  slow    clk      block insertion  502.5 ps, at most 600 ps (31334 registers)
   PASS  slow    clk      block skew        61.4 ps, at most 100 ps (31334 registers)
           top            4610 registers, arrivals  444.8 to  502.5 ps, spread  57.7 ps
   PASS  typical clk      block skew        56.4 ps, at most 100 ps (31334 registers)

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``fxc_top_14``
     - ``fxc_top_15``
   * - Block clock skew, flat
     - 107.6 ps
     - 61.4 ps
   * - Block clock insertion, flat
     - 540.5 ps
     - 502.5 ps
   * - Tiles' registers
     - 451.6 to 540.5 ps
     - 441.1 to 464.9 ps
   * - Top's own registers
     - 433.0 to 514.1 ps
     - 444.8 to 502.5 ps

``mgmt_rst_n`` and ``rst_n`` kept their input buffers. No sign-off ran on
this layout. The whole ``make signoff`` from a clean checkout that
followed is ``fxc_top_16``.
