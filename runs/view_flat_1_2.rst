view_flat_1_2: why release 1.2's tile view reads late against flat timing
========================================================================

Release 1.2's run ``fxc_top_lp_02`` failed one of our own checks, the tile's
timing view against flat timing, on the setup of ``fres_in[9]`` and
``tres_in[9]`` of the four column-0 tiles: +37.7 ps at SS (8 pins) and
+25.2 ps at TT (4 pins) over the 25 ps bound, with the view the
pessimistic side. The first reading in ``tb/pending`` put this on the input
buffer (a BUFx6f where release 1.1 has a BUFx3). That reading was wrong.
This record gives the cause found since, from the release run's own files.

Files read
----------

The release run's build (clean clone of b98828a): the routed 1.2 top
(``fxc_top_lp/final``), sign-off's parasitics of ``fxc_top_lp_02`` at SS, TT
and FF, the 1.2 tile's final netlist and SPEF, and its views at the three
corners. The commands were the check's own, from this commit, with
``BUILD`` and the ``CHECK_*`` paths set to that build:

.. code-block:: text

   make check-flat-timing check-flat-timing-untied BUILD=REL12 CHECKS=SCRATCH \
       CHECK_TOP_FINAL=REL12/fxc_top_lp/final CHECK_TOP_SIGNOFF=fxc_top_lp \
       CHECK_TILE_NETLIST=REL12/fxc_tile_lp/final/fxc_tile.v \
       CHECK_TILE_SPEF=REL12/fxc_tile_lp/final/fxc_tile.spef CHECK_TILE_VIEWS=REL12/fxc_tile_lp/views

The path
--------

``u_tile_r2_c0/fres_in[9]`` at SS, falling, timed on the view and flat with
the same launch register in the top (``u_align_fifo.launch_x_q[24]``):

.. code-block:: text

   view   fres_in[9] arrives 494.1 ps, the view's setup figure 411.6 ps   slack 266.4 ps
   flat   fres_in[9] arrives 494.1 ps, through the tile to fres_out[25]   slack 304.1 ps

Inside the tile the sign bit ``fres_in[9]`` reaches the complex gate
``_32825_`` (AO332) twice: on its pin C2 directly, and on B1 through an OR2
with a register bit. The tile timed alone (the view's source) finds its
worst path through the OR2, 506.7 ps from the pin to the flop. Flat timing
finds no path through B1, B2 or B3 of that gate at all: B2 is
``fres_in[8]``, and in the column-0 tiles the top ties ``fres_in[8:0]`` and
``tres_in[8:0]`` low (72 TIELO cells, one for each of the 72 pins). The
constant 0 on B2 holds the gate's B term at 0, so flat timing drops every
path through it, and the worst path left goes through C2, 37.7 ps shorter.
The view is written for any context and must keep that path, and it does.

Neither side is in error. The view is pessimistic by the paths that the
top's constants block in those four tiles, and only there. The tiles of
columns 1 and 2 take all 27 bits from their neighbour, and their pins agree
within the bound.

Taken off, the constants leave the view within the bound
--------------------------------------------------------

``make check-flat-timing-untied`` runs the same comparison with the 72 tie
cells taken off the tile pins that they drive, in both the view run and the
flat run (``CHECK_UNTIE=1`` in ``scripts/flat_design.tcl``). Largest
difference at each corner, on the release run's files:

.. list-table::
   :header-rows: 1

   * - Corner
     - With the top's ties (``check-flat-timing``)
     - Ties taken off (``check-flat-timing-untied``)
   * - SS
     - FAIL, setup of inputs +37.7 ps at ``u_tile_r2_c0/fres_in[9]``, 8 pins over
     - PASS, +23.5 ps at ``u_tile_r0_c1/scan_in[3]`` (setup), +23.4 ps (hold)
   * - TT
     - FAIL, setup of inputs +25.2 ps at ``u_tile_r2_c0/fres_in[9]``, 4 pins over
     - PASS, +17.0 ps (setup), +17.1 ps (hold)
   * - FF
     - PASS, +17.8 ps at ``u_tile_r2_c0/fres_in[9]``
     - PASS, +13.1 ps (setup), +13.2 ps (hold)

On release 1.1's ECO top with release 1.1's tile (the working build's
``fxc_top_eco`` and ``fxc_tile``), at SS: +22.1 ps at
``u_tile_r3_c0/tres_in[9]`` with the ties, +16.5 ps without. The same
constants cost release 1.1's view 5.6 ps; the 1.2 netlist, synthesized with
a price on power, maps that sign bit through the OR2 and the AO332 and so
puts a longer path behind the tied bits.

``check-flat-timing-untied-bad`` reads the fast view at SS with the ties
taken off, and the comparison refused it (SS setup of inputs -381.1 ps,
824 pins over), as ``check-flat-timing-bad`` does with them on.

What stands
-----------

On the release run's files ``check-flat-timing`` keeps its verdict: it
fails at SS and TT. The untied run does not replace it; it shows that the
difference comes from the top's constants and not from the view. The
repair below closes it in the tile. For chip timing that uses the views, the column-0 tiles'
``fres_in[9]`` and ``tres_in[9]`` read up to 37.7 ps late at SS, which costs
margin only (the block's setup at SS is +20.5 ps in sign-off, which times
the layout flat).

The views themselves
--------------------

Each corner's view is written in a session with only that corner loaded,
from an SDC without the driving cells (``flow/tile.mk``). In the release
run's views the clock-to-output of the first output arc at the smallest
load is 178.1 ps at FF and 336.8 ps at SS, so the fast view carries the
fast delays. The slow view written again in a session of its own, from the
working build (whose three views equal the release run's byte for byte),
equals the release's to within 0.01 ps in every table.

The repair in the tile
----------------------

The view keeps the path through the OR2 because some context may drive
``fres_in[8]``, and it must. What the tile can do is make that path no
longer than the one that the constants leave. Since commit 6aa739a the
routed tile's power stage (``flow/scripts/tile_context.tcl``, settings
``TILE_CONTEXT_*`` in ``flow/fxc_tile_lp/config.mk``) times every input
with and without the top's constants. Where the constants move an input's
worst setup slack by more than 15 ps, the cells that only the free worst
path uses take their faster twin of the same footprint, a step at a time,
until the difference is 15 ps or no twin is left; a step that would take
hold under the stage's 10 ps is taken back. In the tile alone, at SS:

.. code-block:: text

   Tied inputs: 18; inputs read over 15 ps late in the view: 2
     fres_in[9]: 38.4 ps late before, 22.6 ps after, 1 cells faster (_32822_ OR2x2_ASAP7_75t_SL)
     tres_in[9]: 39.4 ps late before, 20.5 ps after, 1 cells faster (_37182_ OR2x2_ASAP7_75t_SL)
   Context repair: 2 cells faster, setup 15.0 ps, hold 9.7 ps

Both OR2 cells went from RVT to SLVT. The AO332 behind them is shared with
the path through C2, so nothing else can close the rest. No cell moved, the
abstract LEF is unchanged, the top's DEF is the same byte for byte, and the
tile's power at TT rose from 11.8211 to 11.8214 mW.

The record runs ``fxc_tile_lp_03`` and ``fxc_top_lp_03`` (``make signoff
RECORD=1``, ``runs/fxc_top_lp_03.rst``) then passed ``check-flat-timing``
at every corner, with the top's ties on:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference, all 2,008 tile pins
     - ``fres_in[9]`` and ``tres_in[9]`` of the column-0 tiles
   * - SS
     - +23.5 ps at ``u_tile_r0_c1/scan_in[3]`` (setup), +23.4 ps (hold)
     - +21.8 ps at ``u_tile_r1_c0/fres_in[9]`` (was +37.7)
   * - TT
     - +17.0 ps (setup), +17.1 ps (hold)
     - +15.7 ps at ``u_tile_r3_c0/fres_in[9]`` (was +25.2)
   * - FF
     - +13.1 ps (setup), +13.2 ps (hold)
     - +12.0 ps at ``u_tile_r1_c0/fres_in[9]`` (was +17.8)

The row of ``check-flat-timing`` left ``tb/pending``. The scan inputs now
set the largest difference, as they do with the ties taken off.
