fxc_top_lp_01: release 1.2 top, threshold swaps on the release 1.1 ECO top
===========================================================================

Release 1.2's top is release 1.1's routed ECO top with new threshold
voltages on its own cells and release 1.2's tile in place of release
1.1's. Outline, ports, pins, keep-out, straps, bumps, clock tree and
placement are release 1.1's: sign-off's frozen check holds them to the
ECO top's final DEF, with no cell added, removed or moved and no net
routed again. The hand-off SDCs therefore time every port as release
1.1's do.

The stage
---------

``make top-lp`` (``flow/top_lp.mk``, ``flow/scripts/top_power.tcl``)
copies the ECO top's final database, SDC and SPEF, and times them with
release 1.2's tile views. The new tile's outputs leave it up to 90 ps later
on some pins (``err_out[1]`` 246 to 336 ps at SS) and up to 56 ps earlier
on others, all inside the tile's port budgets, but one path of the frozen
top into an error unit then missed setup:

.. code-block:: text

   ECO top with release 1.2's tile views
   worst slack max -13.2
   Setup repair: 16 cells took a faster twin, setup 28.6 ps, hold 4.4 ps

``power_repair_setup`` gives the cells on the failing path their faster
twin of the same footprint, one step at a time, until the path meets 15 ps.
``power_swap_vt`` then gives every other cell off the clock network its
slower twin where setup keeps 15 ps and hold keeps what it had (the 1.9 ps
at FF on the sample inputs is sign-off's, the flow reads 4.4 ps):

.. code-block:: text

   Power recovery: setup kept at 15.0 ps and hold at 4.4 ps or more
   Power recovery: step 1 over 25 ps, 25 swapped, 6 undone, 2391 kept, setup 15.9 ps, hold 4.4 ps

Sign-off (run with ``--record``)
--------------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 3986 s
   OPEN  levels       fail fxc_tile: build/signoff/fxc_tile_lp/report.json says OPEN
   OPEN  goals        fail power_mw: 151.8 (at most 141.3)
   SIGNOFF OPEN fxc_top_lp (not signed off): 28 passed; open: levels, goals

Goals of the frozen change: 0 cells added, 0 removed, 0 moved, 0 nets
routed again, 2,384 cells resized (sign-off counts the twins as resized).

.. code-block:: text

                              release 1.1 (fxc_top_eco)   release 1.2 (fxc_top_lp)
   block power, TT mW                         156.961                    151.801
   twelve tiles                               146.801                    141.854
   top's own cells                             10.160                      9.948
     internal / switching                 6.294 / 3.826              6.125 / 3.813
     clock / sequential / comb.   2.482 / 3.627 / 4.051      2.477 / 3.626 / 3.844
   leakage at SS, block uW                       3203.5                     1944.8
   setup SS / FF, ps                        82.0 / 293.4               20.5 / 293.4
   hold SS / FF, ps                           24.5 / 1.9                 24.5 / 1.9
   static IR, VDD / VSS                   1.50% / 1.19%              1.45% / 1.15%

The top's own cells gave 0.21 mW, nearly all of it (0.20 mW) in the repair
buffers that drive the long nets to the tiles. Cells by Vt at the top:
SLVT 970 to 97, LVT 2,152 to 767, RVT 14,052 to 16,310.

Block power is 151.80 mW against the goal of 141.3 mW. It is set by the
tile (``runs/fxc_tile_lp_01.rst``): at the goal's 11.0 mW a tile the top's
own cells could take no more than 9.3 mW. The analysis sizes two further
levers at the top that this stage does not take, because both need the
frozen top to change: the tree's 446 buffers at BUFx6f (bound -0.62 mW,
with skew, insertion and tile hops to be rebuilt and checked) and the 471
larger flops at SDFHx1 (bound -0.14 mW, slew unchecked). Together they
would leave the block near 151 mW.

Not checked
-----------

- The top's layout was not laid out again, so hold at FF on the sample
  inputs stays at release 1.1's +1.9 ps.
- Sign-off's DRC runs on a sample of windows. This run's default draw
  passed; further seeds are in the DRC section of the README.
