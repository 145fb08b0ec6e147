drc_windows_1_2: DRC windows of release 1.2's tile and top
==========================================================

Sign-off's DRC runs the flow's deck on a sample of 10 um windows: 36 of
them, or a fifth of the die if that is more, and another draw with each
``--seed``. Each run below is ``signoff run SIGNOFF/NAME.toml --only drc
--seed N -j J --out build/signoff/NAME_seedN``, beside the default draw of
the record run's level (``fxc_tile_lp_01``, ``fxc_top_lp_01``), on the
same layout as the release run ``fxc_top_lp_02`` (same DEF and GDS).
``make drc-windows-tile-lp`` and ``make drc-windows-top-lp`` place each
run's clips on the die's window grid and count the windows drawn; the
figures and the map below are their output.

Tile
----

66 windows of 9.97 x 9.92 um (11 x 6 on 103.68 x 51.84 um). The default
draw and seeds 1 to 6 drew all 66, and every run passed:

.. code-block:: text

   union of 7 runs: 66 of 66 windows drawn
     1  build/signoff/fxc_tile_lp: 36 drawn, 36 not drawn by an earlier run
     2  build/signoff/fxc_tile_lp_seed1: 36 drawn, 17 not drawn by an earlier run
     3  build/signoff/fxc_tile_lp_seed2: 36 drawn, 5 not drawn by an earlier run
     4  build/signoff/fxc_tile_lp_seed3: 36 drawn, 5 not drawn by an earlier run
     5  build/signoff/fxc_tile_lp_seed4: 36 drawn, 1 not drawn by an earlier run
     6  build/signoff/fxc_tile_lp_seed5: 36 drawn, 2 not drawn by an earlier run
     7  build/signoff/fxc_tile_lp_seed6: 36 drawn, 0 not drawn by an earlier run
   PASS  drc windows: 252 clips placed, 66 of 66 windows of fxc_tile drawn by 7 runs, 0 never drawn

Top
---

1,161 windows of 9.97 x 9.92 um (43 x 27 on 428.81 x 267.84 um), 233 a
draw. The default draw and seeds 1 to 8 drew 760 of them; 401 were not
drawn. Every run passed (drc 3 of 3 items, no marker outside the rules
that stock blocks break). The seeds' deck runs took 55 minutes (seed 8,
8 cores) to 2 hours 18 minutes (seed 7, 3 cores), one to two core-minutes a
window.

.. code-block:: text

   union of 9 runs: 760 of 1161 windows drawn
     1  build/signoff/fxc_top_lp: 233 drawn, 233 not drawn by an earlier run
     2  build/signoff/fxc_top_lp_seed1: 233 drawn, 116 not drawn by an earlier run
     3  build/signoff/fxc_top_lp_seed2: 233 drawn, 92 not drawn by an earlier run
     4  build/signoff/fxc_top_lp_seed3: 233 drawn, 76 not drawn by an earlier run
     5  build/signoff/fxc_top_lp_seed4: 233 drawn, 72 not drawn by an earlier run
     6  build/signoff/fxc_top_lp_seed5: 233 drawn, 54 not drawn by an earlier run
     7  build/signoff/fxc_top_lp_seed6: 233 drawn, 43 not drawn by an earlier run
     8  build/signoff/fxc_top_lp_seed7: 233 drawn, 42 not drawn by an earlier run
     9  build/signoff/fxc_top_lp_seed8: 233 drawn, 32 not drawn by an earlier run
   PASS  drc windows: 2097 clips placed, 760 of 1161 windows of fxc_top drawn by 9 runs, 401 never drawn

Windows not drawn
-----------------

The map gives each window by its column (0 to 42, west to east) and row (0
to 26, south to north); a digit is the run that first drew it (1 the
default draw, 2 to 9 seeds 1 to 8), and a '.' a window that no run drew.
Those 401 windows are the ones not checked:

.. code-block:: text

      26  113282...3..14..7431..55.25..68386..2.6..2.
      25  111.3.4.1.18614.7.92.5..874.4....19.3.43.8.
      24  11278..922...34....22867.2152.1....97.6..46
      23  115.16.16.4.11..3..8.5.15.3.9.811.3.3.2.2.9
      22  114.52....4...431458.58..3..1...4.46771..3.
      21  113111238112142.131225183228181216618..3..3
      20  1133.466355.7.9...63...42...94..88223..269.
      19  1111.926615.......53.94..27.....4...3.1524.
      18  112..6.7.1.7..377.2.691.5..4..578.6.38...58
      17  115241.9455.....53.44..4341118....1.83..391
      16  1157.1...4...33682...4.827..2.2..57449286.8
      15  1125113152513731224452111121215221112..6...
      14  1113..4.7.163712...1.7.2..15.4..2.312323...
      13  11.137..4..79..5.3..5...359..2354.3432.....
      12  11..5.1.1......4...41..2663..5.2..67.89..27
      11  1124.4635...8...961.4.82592.5..733423..2..7
      10  1224.8..8....27...4.7.2...1437......14.21.9
       9  1111615514551337131411.11172115122511848..9
       8  1112511.1752262113238142545.232222111114227
       7  1136..964.4.131..2.89675...5123.2..31114.3.
       6  112.41.54.6211.74.3637.1..9.15.49...221.4.4
       5  11325..1....8.6...1.1.5.7..3...1.311531..83
       4  1126.6.55.9.23.36..9..217...6265.3...1253.3
       3  1151614331..22.616.15321411235143526211..13
       2  1122417114211111114.121111135126.6..11715.4
       1  .591331.22.6781111111111111122246911354..3.
       0  ...96....26..9.584111111111153....1386.2...

Whether each undrawn window holds a shape was not checked one by one. The
die is covered by the twelve tiles, the top's rows and the channels, except
the keep-out (columns 37 to 42, rows 9 to 26 and part of row 8), which
holds no cell and nothing on M1 to M7 (``make check-lp-top``). A window
over a tile holds the tile's layout, whose 66 windows were all drawn at the
tile, and what the top routes above it. Each seed found fewer new windows
than the last, 116 down to 32, where a uniform draw of 233 would have given
about 87 at the last; the draw favours some windows, and the rest would
take many more runs. The chip's DRC over the merged GDS must cover these
windows.

Runs lost
---------

Seed 2 was first started at the end of the previous working session and
stopped with it. Seeds 4, 5 and 6 were first started beside seeds 2 and 3
and stopped when the disk filled (No space left on device, in the clips'
folders); they were started again after old scratch builds were removed.
Each run's clips take about 2.6 GB.
