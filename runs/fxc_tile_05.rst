fxc_tile_05: placement at 24 taps
=================================

With ``TAPS`` at 24 the outline follows from the scan netlist by the plan's
derivation, printed by the floorplan script:

.. code-block:: text

   scan netlist:      19249 cells, 2227 flops counted as scan flops, 2882.6 um2
   routed estimate:   3459.1 um2 (x 1.20)
   core needed:       5765.2 um2 (at 60% utilization)
   core:              108.000 x 54.000 um, 5832.0 um2, 200 rows of 2000 sites

The die is 109.08 x 54.54 µm. After detailed placement with repair, the tile
holds 20,306 cells (2,227 scan flops, 27 clock gates, 606 buffers) at 51.6%
utilization, and the SLVT share is 17.1% of cells. The four chains hold 556,
557, 557 and 557 flops.

The worst setup path at SS is the accumulate of tap 0, from the registered
update step through the 32-bit saturating add (12.8 ps of slack with ideal
clocks). The sum of the six group sums in the final FIR follows at 70 ps.

.. code-block:: text

   u_update.g_acc[0].acc[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  940.1  927.3   12.8 (MET)
   u_final.group_q[4][11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         945.5  880.4   65.0 (MET)
   u_final.estimate[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)           929.1  859.0   70.1 (MET)

Not run at this point: the clock tree, hold repair, routing and the shift
mode's timing.
