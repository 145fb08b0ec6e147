fxc_tile_lp_01: release 1.2 tile, three attempts at the power goal
=====================================================================

Release 1.2 must take the tile from 12.23 mW to 11.0 mW at TT on the
workload with release 1.1's RTL, outline and pins. The analysis
(``runs/power_1_1.rst``) put the bounds of the layout levers at about
-1.0 mW together and expected a third of that. We made three attempts, each
judged by sign-off's own power check on the workload. None reaches the
goal. The second is release 1.2's tile, 11.82 mW (-3.4%), and the goal's row
stands in ``tb/pending``.

Every power figure below is sign-off's ``power_mw`` (activity from the
final netlist on the workload, TT, sign-off's extraction). Slack is the
flow's own at SS (setup) and FF (hold) on its extraction, except where a
sign-off run is named.

Attempt 1: threshold swap on release 1.1's routed tile
-------------------------------------------------------

``power_swap_vt`` in ``flow/scripts/power_procs.tcl`` tries every cell off
the clock network at RVT, and SLVT cells that cannot take RVT at LVT. It
works from the most slack down, in batches, and after each batch undoes the
swaps on every path that ends under 15 ps of setup or under the hold that
it had. The twins share footprint and pins, so nothing moves. On release
1.1's routed tile it kept 5,462 of 9,986 candidates:

.. code-block:: text

   Power recovery: setup kept at 15.0 ps and hold at 9.8 ps or more
   Power recovery: step 1 over 25 ps, 187 swapped, 123 undone, 5462 kept, setup 15.1 ps, hold 9.8 ps

Power went from 12.233 to 12.011 mW (-1.8%), and the flow's setup at SS
from 32.2 to 15.1 ps (sign-off: 41.1 to 17.9 ps); hold at FF stayed. The top with the same swap on its own
cells (2,423 kept, setup 15.9 ps, hold 4.4 ps) came to 9.89 mW by our own
report, against 10.09 mW for release 1.1 by the same report, so the block
would be near 154 mW.

What holds it back is visible in the analysis: the undo takes back every
swapped cell on a failing path, and 1.6 mW of LVT cells still sit on paths
with more than 50 ps after the swap. A swap alone cannot move the 4.1 mW of
flops and the 1.5 mW of clock tree.

Attempt 2: a netlist synthesized for power, laid out again
-----------------------------------------------------------

Synthesis can price switching and leakage (``SYNTH_POWER=1``, clock gating
left off, see ``tools/``). We tried three weights on the tile and laid each
out with release 1.1's flow, without any swap:

.. code-block:: text

   netlist                          cells   area um2  SLVT   power mW
   release 1.1                      19249   2720.3    17.0%  12.233
   power weight 1                   19972   2802.7     1.0%  11.931
   power weight 3                   20931   2878.7      -    12.094
   power weight 1, pin price 1      20677   2866.0      -    12.081

Weight 1 maps the multipliers' partial products to AO22 where release 1.1
had AO32 and OA33 (2,783 AO22 against 111), and leaves SLVT for the repair
to place. The heavier weights bought their lower switching with more cells.

Release 1.2's tile (``flow/fxc_tile_lp/config.mk``) is weight 1, laid out
at release 1.1's outline (``tile_floorplan_fixed.tcl``; the outline from
the new netlist's area came out at 104.76 x 52.38 um, which would have
moved every pin). After the tree's repair, ``repair_timing -recover_power``
runs with the same 15 ps margin; on this tile it took its own change back
(no area saved). The routed tile then takes the threshold swap, which kept
7,179 cells. Sign-off run of ``fxc_tile_lp`` (with ``--record``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   FAIL  goals        1 of 2 items passed
           fail power_mw: 11.821 (at most 11)
   SIGNOFF OPEN fxc_tile_lp (not signed off): 26 passed; open: goals

The abstract LEF is release 1.1's byte for byte (``make check-abstract``),
and the clock arrives at the registers within 1 ps of release 1.1's at
every corner.

Attempt 3: denser placement
---------------------------

Switching is 45% of the tile's power, and half of it is wire. On release
1.1's netlist a placement density of 0.75 in place of 0.61 took the tile
from 12.233 to 12.082 mW. Attempt 2 at a density of 0.85 (5,405 swaps)
gave 11.840 mW, no better than 11.821: the power-weighted netlist has less
to gain from shorter wires, and the denser placement left the swap less
slack (setup 28.9 ps before the swap against 35.3 ps).

Two clock tree variants on the way did worse and were dropped: leaves of
BUFx4f and BUFx6f on release 1.1's netlist (12.299 mW; the flops' internal
power rose with the slower edges by more than the tree saved), and a BUFx6f
root on attempt 2 (11.954 mW; the builder answered with 103 leaf buffers
against 38).

Results
-------

.. code-block:: text

                           power mW  internal  switching  leakage uW  clock  sequential  comb.  setup SS ps  hold FF ps
   release 1.1 (fxc_tile)    12.233     6.698      5.501        34.4  1.487       4.094  6.653         41.1         8.6
   attempt 1                 12.011     6.535      5.456        20.4  1.487       4.086  6.438         17.9         8.6
   attempt 2 (fxc_tile_lp)   11.821     6.525      5.276        20.8  1.477       4.012  6.332         16.4         9.6
   attempt 3                 11.840     6.524      5.287        29.2  1.402       4.176  6.263         14.2         9.7

   SLVT / LVT / RVT cells:   release 1.1 2907 / 7821 / 9887, attempt 1 1217 / 4872 / 14526,
                             attempt 2 1147 / 4961 / 15223, attempt 3 1400 / 5156 / 13783
   SS leakage uW:            241.3, 149.9, 153.6, 199.8

Slack is sign-off's. For attempts 1 and 3 it comes from runs of the
parasitics, slack and power checks alone (``--only parasitics,slack,power``),
and their tables from ``make power-report`` on those runs.

Power by unit at TT, release 1.1 against release 1.2 (``make power-report``,
``build/power/<run>/tables.txt``):

.. code-block:: text

   unit                     1.1 mW   1.2 mW
   delay lines               0.990    0.903
   coefficient registers     0.938    0.942
   tentative FIR             2.069    1.985
   final FIR                 2.056    1.979
   update accumulators       3.688    3.563
   readback, configuration   0.034    0.035
   chains                    0.242    0.219
   clock gates and tree      1.487    1.477
   repair buffers            0.728    0.717
   total                    12.233   11.821

Cells and leakage by Vt (release 1.2's tile; release 1.1's is in the
analysis):

.. code-block:: text

          cells 1.1  cells 1.2  SS leakage uW 1.1  SS leakage uW 1.2
   SLVT        2907       1147              160.6               85.3
   LVT         7821       4961               65.0               48.5
   RVT         9887      15223               15.7               19.8
   total                                    241.3              153.6

Leakage at SS fell by a third, but leakage is 0.2% of the TT power.

What limits it
--------------

The 2,227 flops take 4.0 mW and the tree 1.5 mW, and 46% of the flops sit
behind gates that the workload keeps open 86 to 90% of the cycles: 5.5 mW
that no layout lever reaches. The adders and products of the two FIRs and
the update take most of the rest, in the structure that the RTL gives them.
The levers left are the ones the analysis names for a later release: a
swap that undoes one cell at a time instead of a whole path, and the RTL
changes (finer gating, operand isolation).

Not checked
-----------

- Attempts 1 and 3 were judged by sign-off's parasitics, slack and power
  checks alone, not by a whole sign-off run.
- The top's figure for attempt 1 is our own report, not sign-off's.
