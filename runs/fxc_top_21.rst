fxc_top_21: release 2.0 laid out and signed off, the record runs
=================================================================

Release 2.0 holds ``cs_data`` through a core reset and returns the tile to
the planned 20 taps, so both levels were synthesized and laid out again
from the RTL. This record covers the runs that decided the layout: a first
sign-off of both levels (``fxc_tile_13``, ``fxc_top_20``), the top layouts
that followed, judged by ``signoff run --only slack,clocks,electrical``,
and the record run ``make signoff RECORD=1`` at 4d9731b (``fxc_tile_14``,
``fxc_top_21``).

The testbench first
-------------------

The bench's reset window let ``cs_data`` take the model's value of a
dropped sample with ``cs_valid`` at 0. With that removed (1d57b7a), the
24-tap RTL failed core_reset, reset_pair, core_reset_slow and
reset_mid_packet, ten errors in each, all of this kind:

.. code-block:: text

   ERROR cycle 900, core_reset: cs_data ec70cb3bf141 changed without cs_valid, held cc0f4403a23c (reset window)

The east reset is 1 from edge a0 + 4, while the column-2 tiles clear their
valid one edge later, so the output stage loaded at a0 + 4 and a0 + 5. With
the load qualified by the reset (b5dda15), make sim passed 12 of 12 at 24
and at 20 taps. ``make check-cs-hold-bad`` builds the old load into a copy
and passes only when core_reset fails on the held value.

At 20 taps the saturation run saw its coefficients at −32768 but never at
+32767 at the twelve instants it looked, so it now looks at every cycle of
the same 600 (79 and 142 hits).

First sign-off: fxc_tile_13 and fxc_top_20
------------------------------------------

The layout commit (tile outline derived again, top array packed inside
the frozen outline), before the top's configuration named the tile's
report (96579a9 adds it). The tile passed every check but record, whose
figures were release 1.1's:

.. code-block:: text

   SIGNOFF FAIL fxc_tile (not signed off): 27 passed; failed: record
   SIGNOFF FAIL fxc_top (not signed off): 27 passed; failed: clocks, levels, record
           fail slew/func/TT: 66.127 ps (at most 60), u_parser.mu_stage_q[45]$_DFF_P_/CLK; 35 of 4919 pins over

Levels failed on the tile's FAIL verdict, and record on release 1.1's
figures. The tile read 9.72 mW, under the goal of 11.0.

Clock slew at the top
---------------------

The pins over 60 ps were all in the south strip's free band, on leaf
nets of about 25 registers of the parser's configuration pipeline and the
decision distribution. On one of them the leaf buffer stood at x = 155 um
and its registers at x = 76 to 99 um, and the extracted leaf wire added
40 ps of slew to the buffer's 27. Two changes to the tree builder did not
help and are not kept: a 40 um bound on a cluster's span (25 pins still
over, 67.0 ps) and a sink slew bound of 40 ps instead of 50 (28 pins over,
66.7 ps). Moving every leaf buffer back to its registers after the tree
did cure the slew, but 486 buffers moved, and setup at SS fell to
−9.0 ps, so that was dropped too.

Printing the positions inside the tree stage showed the cause. When the
hook after the tree starts, the 23 registers stand beside their leaf
buffer (x = 152 um). The repair that follows moves them 75 um west,
towards the tiles' configuration pins, and leaves the buffer. The repair
now holds the registers FIRM, as it already held the clock buffers
(6ad9a91). Sign-off then read 16 of 16 clock items passing.

Setup into the output stage
---------------------------

With the registers held, sign-off read setup at SS −1.5 ps on two paths
from column-2 tiles into ``cs_data``:

.. code-block:: text

   fail setup/func/SS: -0.001508 ns (at least 0), u_tile_r1_c2/tres_out[9] to u_output_stage.cs_data[20]$_DFFE_PP_/D; 2 of 11150 endpoints miss

The power stage had timed the routed top on estimates from the global
routes, which put that path 20 ps better than extraction. A repair by
threshold twins on those estimates (margins of 10 and then 25 ps) left
the path as it was. Two further faults showed on the way: repair_timing
restricted to threshold swaps still inserted eight hold buffers without
routing them, which stopped the extraction (32 faults), and the swap to
slower twins guarded only the worst path, which here was the flow's own
−41 ps to a tile's ``scan_en`` (a path that sign-off times in shift mode
only), so other paths fell to −5 ps. The power stage now extracts the
routed top, gives every path under 15 ps its faster twins cell by cell,
and undoes slower twins on every path that ends under the margin and
under its own slack before the swap (6ad9a91). The tile's swap changed
with that last fix.

Record run: fxc_tile_14 and fxc_top_21
--------------------------------------

.. code-block:: text

   PASS  tile-layout
   PASS  tile-checks
   PASS  top-layout
   PASS  tile-signoff
   PASS  top-signoff
   FAIL  top-checks
   PASS  handoff
   SIGNOFF PASS fxc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``fxc_*_lp_04``)
     - ``fxc_tile_14`` / ``fxc_top_21``
   * - Tile power, TT, workload
     - 11.821 mW
     - 9.729 mW
   * - Block power, TT, workload
     - 151.80 mW
     - 127.83 mW
   * - Tile cells
     - 19,972
     - 16,783
   * - Tile die
     - 5,374.8 µm²
     - 4,619.5 µm²
   * - Tile setup SS / hold FF
     - +16.4 / +9.6 ps
     - +18.2 / +8.4 ps
   * - Top setup SS / hold FF
     - +20.5 / +1.9 ps
     - +16.6 / +7.9 ps
   * - Top IR drop VDD / VSS
     - 1.45 / 1.15%
     - 1.32 / 0.94%

``runs/signoff.csv`` took these figures. The top-checks step failed on
two faults of our own: the keep-out check measured the fixed keep-out in
tile outlines (2.33, band 1.9 to 2.2), and ``check-final-top`` named a
target that does not exist. Both were mended in f9441e8 (the keep-out is
now held to its planned area, about 11,000 µm² and 60 µm wide). Run again
on the same layout, ``make check-final-top report-final`` passed every
check but one: ``check-sync-jitter-bad`` found the jitter run passing the
doctored packet port on all five seeds, and again on seeds 5 to 60.

.. code-block:: text

   reset_jitter passed a request FIFO that takes words while the port is closed.

The doctored FIFO takes a word only between the port's close and the
FIFO's reset, which flushes it, so the fault changes nothing at the ports
in these runs. It is the same fault as sign-off's surviving mutant 107. It
stays in as a listed miss.

Not run here: DRC windows beyond sign-off's own sample (the tile's seeds
of this session ran on the tile before its last swap, and were run again
on the release run's tile).
