drc_windows_1_2: DRC windows of release 1.2's tile and top
==========================================================

Sign-off's DRC runs the flow's deck on a sample of 10 um windows: 36 of
them, or a fifth of the die if that is more, and another draw with each
``--seed``. Each seed run is ``signoff run SIGNOFF/NAME.toml --only drc
--seed N -j J --out build/signoff/NAME_seedN``, beside the default draw of
a full run of the level. ``make drc-windows-tile-lp`` and ``make
drc-windows-top-lp`` place each run's clips on the die's window grid and
count the windows drawn; the figures and the map below are their output.

The runs fall on two layouts. The first nine at the top, and seven at the
tile, drew the layout of the record runs ``fxc_tile_lp_01`` and
``fxc_top_lp_01`` and of the first release run ``fxc_top_lp_02``. The
tile's context repair (commit 6aa739a, ``runs/view_flat_1_2.rst``) then
gave two OR2 cells of the tile their SLVT twins; nothing else changed, and
the top's DEF stayed the same byte for byte. Every run since drew the
repaired layout of the record runs ``fxc_tile_lp_03`` and ``fxc_top_lp_03``
and of the release run ``fxc_top_lp_04``.

Tile
----

66 windows of 9.97 x 9.92 um (11 x 6 on 103.68 x 51.84 um). On the
repaired tile the default draw of ``fxc_tile_lp_03`` and seeds 1 to 5
drew all 66, and every run passed (drc 3 of 3 items). The seven runs on
the tile before the repair had drawn all 66 as well, all passing.

.. code-block:: text

   union of 6 runs: 66 of 66 windows drawn
     1  build/signoff/fxc_tile_lp: 36 drawn, 36 not drawn by an earlier run
     2  build/signoff/fxc_tile_lp_seed1: 36 drawn, 17 not drawn by an earlier run
     3  build/signoff/fxc_tile_lp_seed2: 36 drawn, 5 not drawn by an earlier run
     4  build/signoff/fxc_tile_lp_seed3: 36 drawn, 5 not drawn by an earlier run
     5  build/signoff/fxc_tile_lp_seed4: 36 drawn, 1 not drawn by an earlier run
     6  build/signoff/fxc_tile_lp_seed5: 36 drawn, 2 not drawn by an earlier run
   PASS  drc windows: 216 clips placed, 66 of 66 windows of fxc_tile drawn by 6 runs, 0 never drawn

Top
---

1,161 windows of 9.97 x 9.92 um (43 x 27 on 428.81 x 267.84 um), 233 a
draw. The nine runs before the repair (the default draw and seeds 1 to 8,
all passing) count as their record maps them, each with the windows it
drew first (``--recorded``), less the windows that hold one of the two
changed cells in any of the twelve tiles (``--stale-cells``): 27 windows,
12 of which those runs had drawn. On the repaired layout, the default
draws of ``fxc_top_lp_03`` and ``fxc_top_lp_04`` and seeds 9, 13, 14 and
17 drew 233 windows each and passed (drc 3 of 3 items). Seeds 9 to 18 were
started as background runs; 10, 11, 12, 15, 16 and 18 were stopped
before their end to free the cores for the release and CI, and their
partial folders were removed. Seed runs on 3 to 8 cores took 45 minutes
to 2 hours.

.. code-block:: text

   union of 15 runs: 875 of 1161 windows drawn
     1  recorded:build/signoff/fxc_top_lp: 232 drawn, 232 not drawn by an earlier run
     2  recorded:build/signoff/fxc_top_lp_seed1: 113 drawn, 113 not drawn by an earlier run
     3  recorded:build/signoff/fxc_top_lp_seed2: 92 drawn, 92 not drawn by an earlier run
     4  recorded:build/signoff/fxc_top_lp_seed3: 75 drawn, 75 not drawn by an earlier run
     5  recorded:build/signoff/fxc_top_lp_seed4: 69 drawn, 69 not drawn by an earlier run
     6  recorded:build/signoff/fxc_top_lp_seed5: 52 drawn, 52 not drawn by an earlier run
     7  recorded:build/signoff/fxc_top_lp_seed6: 42 drawn, 42 not drawn by an earlier run
     8  recorded:build/signoff/fxc_top_lp_seed7: 42 drawn, 42 not drawn by an earlier run
     9  recorded:build/signoff/fxc_top_lp_seed8: 31 drawn, 31 not drawn by an earlier run
     a  fxc_top_lp_03: 233 drawn, 1 not drawn by an earlier run
     b  fxc_top_lp_04: 233 drawn, 0 not drawn by an earlier run
     c  seed9: 233 drawn, 36 not drawn by an earlier run
     d  seed13: 233 drawn, 28 not drawn by an earlier run
     e  seed14: 233 drawn, 29 not drawn by an earlier run
     f  seed17: 233 drawn, 33 not drawn by an earlier run
   PASS  drc windows: 1398 clips placed, 875 of 1161 windows of fxc_top drawn by 15 runs, 286 never drawn

The windows that hold the changed cells:

.. code-block:: text

   2 cells of build/fxc_tile_lp/final/fxc_tile.def changed since the recorded runs, in 12 instances: 27 windows hold them, 12 of those drawn by a recorded run now count as not drawn
   ( 7, 4)    69.807   39.680   79.779   49.600
   (18, 4)   179.504   39.680  189.476   49.600
   (29, 4)   289.200   39.680  299.173   49.600
   ( 7, 7)    69.807   69.440   79.779   79.360
   (18, 7)   179.504   69.440  189.476   79.360
   (29, 7)   289.200   69.440  299.173   79.360
   ( 7,10)    69.807   99.200   79.779  109.120
   (18,10)   179.504   99.200  189.476  109.120
   (29,10)   289.200   99.200  299.173  109.120
   ( 7,13)    69.807  128.960   79.779  138.880
   (18,13)   179.504  128.960  189.476  138.880
   (29,13)   289.200  128.960  299.173  138.880
   ( 7,16)    69.807  158.720   79.779  168.640
   (18,16)   179.504  158.720  189.476  168.640
   (29,16)   289.200  158.720  299.173  168.640
   ( 7,19)    69.807  188.480   79.779  198.400
   (18,19)   179.504  188.480  189.476  198.400
   (29,19)   289.200  188.480  299.173  198.400
   ( 7,22)    69.807  218.240   79.779  228.160
   (18,22)   179.504  218.240  189.476  228.160
   (29,22)   289.200  218.240  299.173  228.160
   ( 7,23)    69.807  228.160   79.779  238.080
   (18,23)   179.504  228.160  189.476  238.080
   (29,23)   289.200  228.160  299.173  238.080
   ( 7,25)    69.807  248.000   79.779  257.920
   (18,25)   179.504  248.000  189.476  257.920
   (29,25)   289.200  248.000  299.173  257.920

Windows not drawn
-----------------

The map gives each window by its column (0 to 42, west to east) and row (0
to 26, south to north); a symbol is the run that first drew it (1 to 9 the
recorded runs, a to f the runs on the repaired layout, as listed above),
and a '.' a window that no run drew on the layout it now has. Those 286
windows are the ones not checked:

.. code-block:: text

      26  113282.f.3..14..7431..55.25..68386..2c6c.2.
      25  111f3.4.1.18614.7..2c5f.874d4...f19.3e43.8.
      24  11278f.922...34....22867e2152.1c...97e6ce46
      23  115.16da6.4.11..3..8.5.15.3.9.811f3.3.2.2d9
      22  114.52c.ce4...4314e8.58..3.f1..f4e46771..3.
      21  113111238112142d131225183228181216618de3d.3
      20  1133.466355.7.9dcc63ffe42...94..88223.c269d
      19  1111.92.615c..f....3.94..27..cdc4d.e3.1524.
      18  112.c6.7d1d7e.377f2.691.5..4ef578.6f38.f.58
      17  115241.9455..ef.53.44..4341118....1.83ce391
      16  1157.1..c4ce.33682.e.4.827..2.2..57449286.8
      15  1125113152513731224452111121215221112..6...
      14  1113dc4.7c163712cc.1.7.2..15.4..2.312323..c
      13  11c137.c4..79fc5f3..5f..359.e.354.3432...d.
      12  11de5f1.1......4.ed41..2663c.5.2f.67.89..27
      11  1124.4635.ff8c..961c4.82592f5..733423.d2..7
      10  1224f8.d8.e..27.....7.2...143..ffcd.14.21.9
       9  1111615514551337131411d11172115122511848..9
       8  1112511.1752262113238142545.232222111114227
       7  1136ef9.4.4f131..2.89675...51.3.2.d31114.3e
       6  112.41c54.6211.74.3637.1..9d15.49...221d4f4
       5  11325..1c...8.6..d1.1.5.7c.3...1.311531..83
       4  1126.6..5.9f23d36.c9..217d..6.65.3...1253f3
       3  1151614331df22c616e15321411235143526211c.13
       2  1122417114211111114.121111135126e6..11715e4
       1  .591331.22.6781111111111111122246911354..3.
       0  .e.96e.c.26..9.584111111111153d.e.1386.2.e.

Whether each undrawn window holds a shape was not checked one by one. The
die is covered by the twelve tiles, the top's rows and the channels, except
the keep-out (columns 37 to 42, rows 9 to 26 and part of row 8), which
holds no cell and nothing on M1 to M7 (``make check-lp-top``). A window
over a tile holds the tile's layout, whose 66 windows were all drawn at the
tile, and what the top routes above it. The seeds since the repair found
28 to 36 new windows each, where a uniform draw of 233 would have given
about 70; the draw favours some windows, and the rest would take many
more runs. The chip's DRC over the merged GDS must cover these windows.

Runs lost
---------

Seed 2 was first started at the end of the previous working session and
stopped with it. Seeds 4, 5 and 6 were first started beside seeds 2 and 3
and stopped when the disk filled (No space left on device, in the clips'
folders); they were started again after old scratch builds were removed.
Each run's clips take about 2.6 GB.

Seeds 10, 11, 12, 15, 16 and 18 at the top and seed 6 at the tile, after
the repair, were stopped before their end (the tile's 66 windows were
drawn by then); none of their windows is counted.
