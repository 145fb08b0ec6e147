power_1_1: where the power of release 1.1 goes
==============================================

Release 1.1 takes 156.96 mW at TT on the bench's workload run. Each of the
twelve tiles takes 12.233 mW, the figure of the tile's own sign-off run, and
the top's own cells take 10.160 mW. Release 1.2 must take at least 10% less
with the RTL unchanged, which means at most 11.0 mW for a tile and 141.3 mW
for the block. Before changing anything we split release 1.1's power by
unit, cell class and Vt, measured how much of the clock is gated and how
much setup slack a swap could spend, and sized each lever from that data.

Runs read
---------

The release's sign-off runs, ``fxc_tile_12`` and ``fxc_top_eco_02``, were
made in a clean clone. The figures below come from the sign-off run folders
that the working build holds now, two runs made during ``fxc_top_eco_01``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Run
     - Verdict
   * - ``build/signoff/fxc_tile``
     - the tile signed off again in the working build (report of
       2026-12-20 21:02, without the release bars)
     - SIGNOFF PASS
   * - ``build/signoff/fxc_top_eco``
     - the first full sign-off of the ECO top, with ``--record`` (report of
       2026-12-20 20:42)
     - FAIL on levels alone, which read a leftover tile report; every other
       check passed

Every input that the two reports hash (DEFs, netlists, the tile's views,
SDCs, RTL and bench) is the same file as in ``fxc_tile_12`` and
``fxc_top_eco_02``, and only the GDS files differ, in their time stamps.
Every figure of the reports agrees to the last digit, except that the ECO
folder's ``power_mw`` is 10.160 mW, the top's own cells, because its levels
check found no tile power to add (its IR drop is lower for the same
reason). ``fxc_top_eco_02`` reports
156.961 mW with the tiles. As in sign-off, every tile instance of the top
stands for the tile's own run.

From each folder we read ``report.json``, ``power/instances.tsv``,
``power/ports.sdc``, ``activity/activity.tcl``, ``layout/final.def`` and the
SS and TT SPEF. The kit's Liberty (the first file of each group by name, as
in our other checks) and LEFs go with them, and for the top the tile's LEF
and Liberty views from ``build/fxc_tile/views``, which are the files that
the ECO run hashed.

How the tables are made
-----------------------

``scripts/power.mk`` holds the targets. We ran each as
``make -f Makefile -f scripts/power.mk TARGET``, which is what including
the file at the end of the Makefile gives:

.. code-block:: text

   power-report-all                                          tile, then ECO top (7 min)
   power-levers POWER_LEVEL=fxc_tile POWER_RUN=fxc_tile      what-if swaps (18 min)
   power-levers POWER_LEVEL=fxc_top POWER_RUN=fxc_top_eco    (15 min)
   power-report-bad                                          cut instance table

``POWER_LEVEL`` names the design and its SDC, and ``POWER_RUN`` the folder
under ``build/signoff``, so release 1.2's runs take the same commands with
their own folder names. The tables go to ``build/power/<run>/tables.txt``.

``scripts/power_report.tcl`` reads the final DEF with the LEFs and the
corner's Liberty and SPEF, and then does one of two parts. The timing part
reads the functional SDC with the tree marked as built, as
``scripts/worst_paths.tcl`` does, so the port budgets count from the
register nearest the mean clock arrival, as in sign-off. At SS that is
157.8 ps for the tile's ``clk``, and 340.2 ps (``clk``) and 100.7 ps
(``mgmt_clk``) at the top. It writes the setup slack of every endpoint, the
worst slack through every cell and the connectivity. The power part applies
``ports.sdc`` and the activity file and writes every cell's power. It
defines no clock and, at the top, reads the tile's view with its output
arcs made combinational, because the timer's activity search never starts
at an output that the view launches on ``clk``. With the plain view 7,162
pins behind the tiles were left without activity and the top lost 0.9 mW at
TT, so the script now stops if any pin has no activity. Run at TT, the
power part gives every cell exactly the power of ``instances.tsv`` at both
levels (12.23341 and 10.15987 mW), which is how we checked it.

``scripts/power_tables.py`` sums ``instances.tsv`` into units. Registers
belong to a unit by their hierarchical name. A flat cell (``_12345_``,
``remap*``) is split among the units of the registers in its fan-out cone,
each fan-out pin counting once, and the adders of an accumulator go with
the update, not with the coefficient register that they feed. Where a cone
ends at a port or a tile pin, that part follows the fan-in cone back to the
driving registers. Clock gates and tree buffers are one row and repair
buffers (``rebuffer*``, ``hold*``, ``input*``, ``output*``, ``load_slew*``,
``max_length*``, ``wire*``) another. The "served" column then hands every
clock and repair cell to the units whose registers it clocks or whose paths
it buffers. The script stops on a missing file, a table cut short (our own
tables end in a count line), an unparsed activity line or instance row, or
unit rows that differ from the total by more than 0.1%:

.. code-block:: text

   PASS  fxc_tile unit rows add up to 12.2334 mW, the level's own cells to 12.2334 mW
   PASS  fxc_tile served column add up to 12.2334 mW, the level's own cells to 12.2334 mW
   PASS  fxc_top unit rows add up to 10.1599 mW, the level's own cells to 10.1599 mW
   PASS  fxc_top served column add up to 10.1599 mW, the level's own cells to 10.1599 mW

``make power-report-bad`` gives it the tile's ``instances.tsv`` stopped in
the middle of row 20,000 (``tests/cases/power_instances_cut.sed``), and it
was refused:

.. code-block:: text

   FAIL  build/power/bad/instances.tsv line 20000: 4 fields, not 6
   The power tables refused the instance table cut short, as they should.

Where the power goes
--------------------

At TT on the workload, in mW (leakage in uW):

.. code-block:: text

   fxc_tile               cells  internal  switching  leakage   total      %  SS leakage  served
   delay lines              669     0.714      0.271      5.0   0.990    8.1        31.1   1.335
   coefficient registers    746     0.864      0.072      2.9   0.938    7.7        20.4   1.433
   tentative FIR           4298     0.926      1.137      6.3   2.069   16.9        44.6   2.231
   final FIR               4200     0.920      1.130      5.6   2.056   16.8        40.6   2.213
   update accumulators     8729     2.293      1.386      8.7   3.688   30.1        63.4   4.497
   readback, configuration  254     0.032      0.002      0.1   0.034    0.3         1.0   0.056
   chains                   340     0.178      0.063      1.4   0.242    2.0         8.4   0.467
   clock gates and tree     128     0.617      0.870      0.4   1.487   12.2         4.2       -
   repair buffers          1250     0.152      0.571      4.0   0.728    5.9        27.6       -
   other (rst_q)              1     0.001      0.000      0.0   0.001    0.0         0.0   0.002
   total                  20615     6.698      5.501     34.4  12.233  100.0       241.3  12.233

   fxc_top                cells  internal  switching  leakage   total      %  SS leakage  served
   sample input             627     0.635      0.154      0.3   0.790    7.8         2.8   1.653
   alignment FIFO          5184     1.176      0.199      2.0   1.378   13.6        22.4   2.949
   final decision input     637     0.618      0.146      0.2   0.764    7.5         2.2   1.498
   output stage             366     0.127      0.055      0.3   0.183    1.8         2.6   0.713
   error units              554     0.239      0.109      0.7   0.348    3.4         5.3   1.553
   packet port             1832     0.458      0.000      0.3   0.459    4.5         4.2   0.819
   parser                   989     0.321      0.001      0.4   0.322    3.2         4.1   0.672
   reset                     10     0.012      0.000      0.1   0.012    0.1         0.3   0.021
   clock gates and tree     702     1.159      1.320      3.3   2.482   24.4        37.0       -
   repair buffers          6201     1.548      1.842     32.6   3.422   33.7       226.9       -
   tile clock pins            -         -          -        -       -      -           -   0.281
   other (tie cells)         72     0.000      0.000      0.0   0.000    0.0         0.0   0.002
   total                  17174     6.294      3.826     40.3  10.160  100.0       307.8  10.160

Sign-off's own split agrees: the tile's clock, sequential and combinational
groups are 1.487, 4.094 and 6.653 mW, and the top's 2.482, 3.627 and 4.051
mW.

In the tile the coefficient update is the largest unit. Every cycle each of
the 24 taps multiplies the error by its update symbol, and every enabled
cycle it adds the step to its 31-bit accumulator. The 744 step registers run
on the free clock. The two FIRs take a third of the tile between them, and
the clock an eighth, of which 1.43 mW is in the 101 tree buffers. Repair
buffers are small: 849 ``rebuffer`` cells take 0.513 mW and 216 hold buffers
0.043 mW.

At the top a third of the power is in repair buffers. 2,813 ``load_slew``
buffers (519 of them BUFx16f) take 1.974 mW, 0.83 mW of it on the error
that returns from the east units to each row's west end, and 2,135
``rebuffer`` cells take 1.147 mW. With these buffers and the clock, the
sample input and final decision input serve twice their own power, and the
error units four and a half times theirs. The packet port and parser
switch almost nothing on this workload (14 packet words in) and spend
their 0.78 mW on register clock pins.

Leakage and Vt
--------------

Leakage is 0.3% of the TT power. At SS (0.63 V, 100 C, our own report on
sign-off's SS parasitics with the workload's activity) it grows to 241.3 uW
for the tile and 307.8 uW for the top, 3.20 mW over the block. SLVT cells
are 14.1% of the tile's cells and take two thirds of its SS leakage:

.. code-block:: text

                    cells  % of cells  TT leakage uW  SS leakage uW  % of SS leakage
   fxc_tile SLVT     2907        14.1           26.5          160.6             66.6
            LVT      7821        37.9            6.7           65.0             26.9
            RVT      9887        48.0            1.2           15.7              6.5
   fxc_top  SLVT      970         5.6           29.8          187.1             60.8
            LVT      2152        12.5            7.4           77.7             25.2
            RVT     14052        81.8            3.1           43.1             14.0

The fill and decap cells (22,817 in the tile, 98,823 at the top) and tap
cells (764 and 4,413) take no power in either report.

Clock gating
------------

.. code-block:: text

   clock              registers  behind a gate  mean clock rate, % of the free clock
   fxc_tile clk            2227     1032 (46.3%)                                 93.8
   fxc_top  clk            4615     3072 (66.6%)                                 34.4
   fxc_top  mgmt_clk        304        0                                        100.0

   gate group                                   gates  registers  mean enable %  gated clock rate %
   u_tentative.u_line_gate, u_final.u_line_gate     2        192           89.7                89.7
   u_update.u_update_gate                           1         96           89.7                89.7
   u_update.g_acc[*].u_acc_gate                    24        744           85.5                85.5
   u_align_fifo.g_entry[*].g_row[*].u_gate        256       3072            1.4                 1.4

The tile's gates follow the valid strobe, which is high in 89.7% of the
workload's cycles, and the accumulator gates also close while the
coefficients are frozen. The workload keeps adaptation on, so a gate in the
tile saves little more than a tenth of its registers' clock. The top's
alignment FIFO rows are written once in 64 samples, and they are the only
gating that pays much.

Setup slack at SS
-----------------

In the functional mode at SS, no endpoint of either level lies within
25 ps of zero:

.. code-block:: text

   fxc_tile  4570 timed endpoints, worst +41.1 ps; 392 under 100 ps (8.6%), 1589 under 200 ps (34.8%)
   fxc_top  11234 timed endpoints, worst +82.0 ps;   4 under 100 ps,         110 under 200 ps (1.0%)

   slack (ps)  40-50  50-60  60-70  70-80  80-90  90-100  100-150  150-200  200-500  500 and over
   fxc_tile       14     28     40     75    100     135      954      243      592          2389
   fxc_top         0      0      0      0      2       2       51       55     1645          9479

Both worst slacks are sign-off's. Cells off the clock tree, by the worst
setup slack of any path through them (every timed cell of the tile has at
least 41 ps):

.. code-block:: text

                  cells  untimed  over 25 ps  over 50 ps  over 100 ps  over 200 ps  over 300 ps
   fxc_tile SLVT   2907       50        2857        2813         1366           55            4
            LVT    7720       33        7687        7603         3890           71            0
            RVT    9860       40        9820        9782         8639         3632         1954
   fxc_top  SLVT    970       37         933         933          924          674          341
            LVT    1706      139        1567        1567         1554         1245          537
            RVT   13796      391       13405       13405        13384        13000        11045

Levers
------

Each swap below changes cells of the routed level in place and keeps
sign-off's parasitics and the workload's activity. Power is at TT, and
leakage and setup at SS on the functional SDC. No path was repaired, so
each figure bounds what the swap can give:

.. code-block:: text

   swap                                   cells   TT mW             change   SS leakage uW    worst SS setup  endpoints below 0
   fxc_tile  non-clock LVT, SLVT to RVT   10627   12.233 -> 11.658  -0.575   241.3 -> 32.4         -404.5 ps               1573
             tree buffers to BUFx6f         101   12.233 -> 11.906  -0.327   241.3 -> 239.2         +34.5 ps                  0
             SDFHx2, x3, x4 to SDFHx1       470   12.233 -> 12.177  -0.057   241.3 -> 228.8         -32.7 ps                 43
   fxc_top   non-clock LVT, SLVT to RVT    2676   10.160 ->  9.927  -0.232   307.8 -> 89.4         -234.5 ps                112
             tree buffers to BUFx6f         446   10.160 ->  9.536  -0.623   307.8 -> 286.9         +79.4 ps                  0
             SDFHx2, x3, x4 to SDFHx1       471   10.160 -> 10.019  -0.141   307.8 -> 305.6         +80.1 ps                  0

Vt swap by slack. The bound quoted for this lever, 11.61 mW with every
non-clock LVT and SLVT cell of the tile at RVT, also swaps the 101 tree
buffers, which are LVT. With them we get 11.609 mW as well, and without
them 11.658 mW. The full swap misses setup by 404 ps, so only part of it
can stay. A slack-driven swap that kept 15 ps at SS kept about 4,600 of
10,000 candidates and gave 12.08 mW (-0.15 mW). That run is not repeated
here and its figure is an estimate, but our per-cell data agree with its
size. The 5,339 swapped cells with more than 100 ps of slack before the
swap save 0.241 mW between them, the 209 with more than 200 ps only
0.009 mW, and each swap spends slack that the others on its paths
needed. We expect about -0.15 mW a tile. At the top the
whole swap gives only -0.232 mW, the 1,054 cells with more than 300 ps
-0.106 mW, and we expect about -0.1 mW.

Clock tree buffers. The tile's tree has 101 buffers (BUFx12 and BUFx12f,
with BUFx16f at the root and after each gate), not the 112 of the quoted
bound. All of them at BUFx6f give -0.327 mW, close to the -0.34 mW quoted,
with setup still met at SS. The top's 446 tree buffers at BUFx6f give
-0.623 mW. Skew, insertion, hold and slew after the swap were not measured,
and both levels carry clock budgets (the tile's declared latency, the 35 ps
tile hops), so the tree must be rebuilt and checked, not swapped. We count
on half of each bound: -0.16 mW a tile and -0.3 mW at the top.

Flop downsizing. The tile's 470 larger flops at SDFHx1 give -0.057 mW (the
-0.06 mW bound) but miss setup by 32.7 ps at 43 endpoints, so we count on
nothing there. The top's 471 larger flops give -0.141 mW with setup met,
but their slew and the loads behind them were not checked, so we count on
half.

Repair and hold buffers. The tile's repair buffers take 0.728 mW, and the
hold buffers among them only 0.043 mW, so hold repair leaves nothing to
win. At the top, 3.42 mW of repair buffers drive the long nets to and from
the tiles. A repair run that prefers smaller buffers could take part of the
1.974 mW of ``load_slew`` buffers, but we have no run to size it and count
on nothing.

Clock gating. The tile's gates are open in 85 to 90% of the workload's
cycles, so more gating of the same registers cannot help. Gating all 1,195
free-running registers of the tile by valid (the 744 step registers, the
FIR group and estimate registers, the chains) would save a register's clock
pin, about 1.17 uW at TT, for about a tenth of the cycles, with its share of
the tree. That is about 0.2 mW a tile, and it needs an RTL change.

What only RTL can take. Finer clock gating in the tile is the 0.2 mW
above. Gating the packet port's and parser's registers by their write
enables could take most of their 1.49 mW served power, about 1.2 mW at the
top. Operand isolation of the update products would act only in the 14.5%
of cycles in which the accumulators do not load, when their operands hardly
change, so we expect under 0.2 mW a tile. The update accumulators
themselves, 30% of the tile, would shrink only with a narrower or less
frequent update, which changes the adaptation.

.. list-table:: Estimated savings against release 1.1, in mW at TT
   :header-rows: 1

   * - Lever
     - Tile, bound
     - Tile, expected
     - Top, bound
     - Top, expected
     - Block, expected
   * - Vt swap by slack
     - -0.575
     - -0.15
     - -0.232
     - -0.1
     - -1.9
   * - Clock tree buffers
     - -0.327
     - -0.16
     - -0.623
     - -0.3
     - -2.2
   * - Flop downsizing
     - -0.057
     - 0
     - -0.141
     - -0.07
     - -0.07
   * - Hold buffers
     - -0.043
     - 0
     - -0.050
     - 0
     - 0
   * - Layout levers together
     - -1.00
     - -0.31
     - -1.05
     - -0.47
     - -4.2
   * - RTL: gating and isolation
     -
     - -0.2 to -0.4
     -
     - -1.2
     - -3.6 to -6.0

Even at their bounds, each of which breaks timing or leaves it unchecked,
the layout levers leave the tile at 11.23 mW, above its 11.0 mW target, and
the block at 143.9 mW. The expected -4.2 mW (2.7%) is far from the 15.7 mW
that release 1.2 needs, and the RTL changes above would add 3.6 to 6.0 mW.
The bounds come from the swap runs. Every figure in the "expected" columns
is our estimate from the data above.

Not checked
-----------

- The swaps were judged on TT power and SS setup only, with the extracted
  parasitics kept. Hold, slew, capacitance, skew, insertion and the tile's
  declared latency after a swap were not measured, and no swap was laid
  out or signed off.
- The activity comes from a run without cell delays (sign-off's note), so
  glitches in the adder trees are in none of these figures.
- The SS power and leakage are our own. Sign-off reports power at TT only,
  so there is nothing to compare them with.
- Setup was tabulated in the functional mode only, and hold not at all.
- The tile's power at the top is the tile's own run, twelve times, as in
  sign-off. No tile was analysed in place.
