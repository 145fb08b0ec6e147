fxc_tile_01: first synthesis and the tap count
==============================================

The first synthesis of the tile at 20 taps, at SS with LVT first, came out at
16,114 cells and 2,278.5 µm², against the plan's 25,000 cells. The top's own
logic (``fxc_top_01``, tile as a black box) came out at 10,415 cells against
15,000.

.. code-block:: text

   all standard cells              16114       2278.5
   flops                            1887
   clock gates                        23
   SLVT share of cells              16.2%

The architecture allows 16 to 24 taps. Cells grow with the taps in the two
FIRs, the lines and the accumulators, and 24 taps is the count that comes
nearest the planned 25,000. We set ``TAPS`` to 24 in ``fxc_pkg`` and
synthesized again (``fxc_tile_04``).

.. list-table::
   :header-rows: 1

   * - Run
     - Taps
     - Cells
     - Flops
     - Area (µm²)
     - Estimated slack (ps)
   * - ``fxc_tile_01``
     - 20
     - 16,114
     - 1,887
     - 2,278.5
     - +5
   * - ``fxc_tile_04``
     - 24
     - 19,249
     - 2,227
     - 2,720.3
     - +3

The plan's sizes were corrected to these figures. At 24 taps the block comes
to about 12 x 19,249 + 10,415 = 241,400 cells, not the 315,000 first
estimated. Nothing was added or removed to move the count.

The slack is synthesis's own estimate of the layout, with late cell delays
derated by 10%. It was not used for any decision beyond confirming that no
stage needs another register.
