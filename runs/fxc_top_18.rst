fxc_top_18: the top's own clock skew, three attempts
=====================================================

Our target for the top's tree is 35 ps between its own registers. The
flat clock check of ``fxc_top_16`` read 50.9 ps at SS on sign-off's
parasitics, and the rebuild of that flow in ``fxc_top_17`` read 57.7 ps on
the flow's own. The latest registers were all alignment FIFO entries.
Each entry had one clock gate for its 48 flops, and those flops lie beside
the four rows that read them, about 200 µm apart. The gates themselves
stood near their enable logic in the south, up to about 100 µm from the
middle of their flops:

.. code-block:: text

   u_align_fifo.g_entry[47].u_gate.u_icg  CLK 274.8  GCLK 315.5  flops 493.5-500.9  gate at (8.2, 48.1)  flops' centre (11.7, 151.8)  spread 4.6 x 216.0 um
   u_align_fifo.g_entry[51].u_gate.u_icg  CLK 274.9  GCLK 315.6  flops 488.1-502.5  gate at (10.1, 43.5)  flops' centre (12.0, 143.3)  spread 3.6 x 211.1 um

The tree builder balances a gated branch against the rest of the tree by
its estimate of the branch, and these long gated nets were estimated
poorly. The top's other registers spread over 33.6 ps, and the FIFO's
reached 24 ps past them.

We made three attempts, each laid out in full from the same tile and the
same settings otherwise. The figures come from the flow's extraction at
SS, for the top's 4,610 ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spread of the top's registers
     - Latest register arrival
   * - before (one gate per entry, gates where placement left them)
     - 57.5 ps
     - 502.5 ps
   * - 1. the tree builder told to balance levels behind gates
     - 57.5 ps, the same tree
     - 502.5 ps
   * - 2. each gate moved to the centre of its flops before the tree
     - 34.7 ps
     - 445.8 ps
   * - 3. one gate per entry and row (twelve flops), RTL 75956be
     - 23.9 ps
     - 420.0 ps
   * - 2 and 3 together (commits 75956be, 6e6da8f)
     - 18.8 ps
     - 405.8 ps

The first changed nothing, as the builder says itself:

.. code-block:: text

   [INFO LPN-0012] clock_tree_synthesis -balance_levels changes nothing. Always so: branches behind gates are balanced against the rest of the tree.

The second alone would have met the target by 0.3 ps, which is no margin.
The third is an RTL change after freeze, with this report as its reason
(``runs/rtl_freeze.rst``): each of the 256 gates now clocks twelve flops
of one row, so a gate and its flops lie together. Both stay. Function and
ports are unchanged, and the top gained 183 cells.

A ``make signoff`` in the working repository then judged the new layout
(commit 6e6da8f for the RTL and flow, 73 minutes). Both sign-off runs
passed every physical and timing check, and every one of our own checks
passed. The bench, coverage, mutant, gate-level and power checks could
not build the bench, which was being extended at the time with a file
that the design descriptions did not list yet, so this run signs nothing
off; ``record`` failed on the moved area as expected. The flat clock
check, on sign-off's parasitics:

.. code-block:: text

   PASS  slow    clk      block insertion  409.4 ps, at most 600 ps (31334 registers)
   PASS  slow    clk      block skew        29.4 ps, at most 100 ps (31334 registers)
   PASS  slow    clk      top skew          18.3 ps, at most 35 ps (4610 registers, latest u_align_fifo.g_entry[32].g_row[0].row_q[5]$_DFF_P_/CLK)
   PASS  slow    clk      tile hops         10.1 ps, at most 35 ps (8 hops, largest from u_tile_r3_c1 to u_tile_r3_c2)
   PASS  typical clk      top skew          13.9 ps, at most 35 ps
   PASS  fast    clk      top skew          14.2 ps, at most 35 ps

.. list-table::
   :header-rows: 1

   * - Sign-off figure of the top
     - ``fxc_top_16``
     - ``fxc_top_18``
   * - Setup WNS, SS / TT / FF (ps)
     - +67.5 / +231.8 / +275.9
     - +79.1 / +236.7 / +286.9
   * - Hold WNS, SS / TT / FF (ps)
     - +33.8 / +20.7 / +8.1
     - +23.2 / +15.2 / +5.1
   * - Block clock skew, flat, SS / TT / FF (ps)
     - 55.7 / 50.7 / 51.4
     - 29.4 / 22.2 / 21.3
   * - Top's own registers, flat spread at SS (ps)
     - 50.9
     - 18.3
   * - Cell area (µm²)
     - 3,838.9
     - 3,317.4
   * - Wire length (mm)
     - 355.6
     - 305.8

The shorter gated branches also let the repair after the tree keep its
work (``fxc_top_17``), which explains most of the smaller area. Hold at FF
lost 3 ps with the smaller tree; the worst hold path is an input port
path (``smp_data[10]``), and the flat comparison stays within 9.5 ps at
FF.
