fxc_tile_11: DRC over every window of the tile
==============================================

Sign-off's DRC on ASAP7 cuts the die into equal windows of at most 10 µm
a side and runs the deck on 36 of them or a fifth, whichever is more,
weighted to the densest. The tile's die of 103.68 x 51.84 µm makes
11 x 6 = 66 windows of 9.426 x 8.640 µm, and the release run
(``fxc_tile_10``) drew 36 of them. In this run we repeated sign-off's drc
alone with seeds 1 to 6, two runs side by side, until every window of the
tile had been drawn at least once.

The layout is that of ``fxc_tile_10``. The final DEF is byte for byte the
release's. The GDS was streamed again and differs from the release's file
only in the dates of its structures, and KLayout's ``strmcmp`` finds the
two layouts the same. Below, RELEASE is the build folder of the release
run's clone and SCRATCH a folder outside ``build/``.

.. code-block:: text

   signoff run signoff/fxc_tile.toml --only drc --seed N -j 4 --out SCRATCH/tile_seedN
   make -f scripts/drc_windows.mk drc-windows-tile \
       DRC_WINDOWS_TILE_RUNS="release=RELEASE/signoff/fxc_tile seed1=SCRATCH/tile_seed1 ... seed6=SCRATCH/tile_seed6"

``scripts/drc_windows.py`` reads the clips that sign-off leaves in each
out folder (``drc/window*.gds``) and finds the window of each. A clip
holds every shape that touches its window grown by 0.6 µm, and keeps
wires that cross the window whole, so its bounding box is mostly the die.
The script takes the window whose grown box the clip's shapes touch. Of
the 252 tile clips, 134 have no shape outside their window and the rest
at most 32 (0.035%), which is one stray cell away from the window. Every
other window is missed by 83% of a clip's shapes or more. The script also
holds the count of clips to the note in each ``report.json``.

Results
-------

Every run ended with drc passing. The wall time is that of the whole
command, with two runs sharing the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Wall time
     - Windows drawn
     - Not drawn by an earlier run
     - drc
     - Stock markers, not judged
   * - ``fxc_tile_10``
     - default
     - 899 s (deck)
     - 36
     - 36
     - pass
     - 10,075
   * - ``tile_seed1``
     - 1
     - 1,341 s
     - 36
     - 18
     - pass
     - 10,208
   * - ``tile_seed2``
     - 2
     - 1,359 s
     - 36
     - 4
     - pass
     - 9,825
   * - ``tile_seed3``
     - 3
     - 1,286 s
     - 36
     - 6
     - pass
     - 9,939
   * - ``tile_seed4``
     - 4
     - 1,298 s
     - 36
     - 0
     - pass
     - 9,693
   * - ``tile_seed5``
     - 5
     - 978 s
     - 36
     - 2
     - pass
     - 10,040
   * - ``tile_seed6``
     - 6
     - 961 s
     - 36
     - 0
     - pass
     - 9,958

Seed 6 was already running beside seed 5 when seed 5 drew the last two
windows, (7, 1) and (7, 5). The drc items of each ``report.json``:

.. code-block:: text

   fxc_tile_10 (default draw)
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../signoff/fxc_tile/drc/violations.txt
   seed 1
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed1/drc/violations.txt
   seed 2
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed2/drc/violations.txt
   seed 3
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed3/drc/violations.txt
   seed 4
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed4/drc/violations.txt
   seed 5
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed5/drc/violations.txt
   seed 6
      pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
      pass  gds/cells  0 cells differ between the GDS and the database
      pass  deck       ran 258 rules; markers in .../tile_seed6/drc/violations.txt

The windows of each run, north at the top and column 0 at the west edge,
and the union, which marks each window with the first run that drew it
(1 for the release, 2 to 7 for seeds 1 to 6):

.. code-block:: text

         release      seed 1       seed 2       seed 3       seed 4       seed 5       seed 6       union
      5  .x.xx.x.x..  xx..xx...xx  x.xx.xx.xx.  ..x.xx..x.x  .x..x.x..xx  ..xxxx.x.x.  x..xxx..xx.  21311216122
      4  .x.x..x.x..  x.x.xxxxx.x  .xx.x...x..  .x...x.xxxx  x..xxxxxx..  x...xxxxxxx  .xxxx.xx.xx  21212212142
      3  .x..xx..xx.  xx....x.xxx  xx.xx.xxx..  .xxxxx..xx.  x.x.x..xx..  .x..xx.xx..  ..x.xx.xx..  21431123112
      2  x..xxxxxxxx  ..x....xxxx  .xxxx...xxx  x.xx.x..xxx  ..xxx.xxxxx  ...xxxx.x..  x..x.x.xxxx  13211111111
      1  .xxx.x..xx.  .....xx.x.x  ...x.x..xxx  x.xxxx....x  x.xx.xx....  x..xxxxxxx.  .xx..xxxx.x  41114126112
      0  ...x.xxxxxx  .x..xxxxxx.  .x.xx.xx.x.  x.x.x.x..x.  .xxx..xx.x.  ....xx..xx.  .....xx..x.  42412111111

   union of 7 runs: 66 of 66 windows drawn
   PASS  drc windows: 252 clips placed, 66 of 66 windows of fxc_tile drawn by 7 runs, 0 never drawn

Every window was drawn between one and seven times. Five were drawn by a
single run: (0, 0), (10, 0), (1, 2), (10, 3) and (7, 5).

The top's default draw
----------------------

No new run was made at the top. The top's die of 428.81 x 267.84 µm
makes 43 x 27 = 1,161 windows of 9.972 x 9.920 µm, and the release run
(``fxc_top_19``) drew 233 of them, which leaves 928 never drawn. The
draw favours the west column and the south strip. Each top clip holds the
shapes of the tile instances under it, and the tile cell in the top's GDS
is the layout that this run covered in full (``strmcmp`` with duplicate
shapes ignored). What the top adds (its own cells, the channels, and the
wires and straps that run over the tiles and meet their pins) was checked
only in the 233 windows below.

.. code-block:: text

     26  11..........1......1.......................
     25  111.....1.1..1...................1.........
     24  11........................1...1............
     23  11..1..1....11.........1.......11..........
     22  11..............1...........1.........1....
     21  11.111...11.1...1.1...1.....1.1.1..1.......
     20  11.........................................
     19  1111.....1............................1....
     18  11.......1............1....................
     17  11...1....................111.....1.......1
     16  11...1.....................................
     15  11..11.1...1...1......1111.1.1...111.......
     14  111.......1...1....1......1........1.......
     13  11.1.......................................
     12  11....1.1...........1......................
     11  11................1........................
     10  1.........................1.........1...1..
      9  1111.1..1...1...1.1.11.111..11.1...11......
      8  111..11.1......11....1............11111....
      7  11..........1.1.............1.......111....
      6  11...1......11.........1....1.........1....
      5  11.....1..........1.1..........1..11..1....
      4  11.....................1.............1.....
      3  11.1.1...1......1..1...1.11...1......11..1.
      2  11...1.11..1111111..1.11111..1......11.1...
      1  ...1..1.......11111111111111......11.......
      0  ..................1111111111......1........

   PASS  drc windows: 233 clips placed, 233 of 1161 windows of fxc_top drawn by 1 run, 928 never drawn

Clips over the keep-out are sparse (about 480 shapes, mostly vias of
the top straps), and there the stray cell is up to 14% of a clip. The
next best window is still missed by 38% of the shapes or more.

Checks of the count
-------------------

``make -f scripts/drc_windows.mk check-drc-windows-bad`` feeds the script
an out folder with no clip, and a copy of the release folder whose
``window0.gds`` also holds the shapes of ``window1.gds``. Both were
refused:

.. code-block:: text

   FAIL  .../bad/empty: no window*.gds in .../bad/empty/drc
   The DRC window count refused an out folder without clips, as it should.
   FAIL  .../bad/two_clips: window0.gds: every layer runs over more than three windows
   The DRC window count refused the clip that holds two windows, as it should.

Not checked
-----------

- The deck never ran over the whole tile at once. Each window was checked
  on its own clip in one or more of seven runs, and five windows in one
  run only.
- As in every sign-off run, the markers of the 8 rules that stock blocks
  break too (about 10,000 a run) were not judged.
- The seed runs made drc alone. lvs and the other checks were not
  repeated, and no run was recorded to ``runs/signoff.csv``.
- At the top, 928 of 1,161 windows were never drawn. No seed was run
  there, and the ECO top was not counted.
