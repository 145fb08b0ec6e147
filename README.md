# gregale-fxc

gregale-fxc is the far-end crosstalk canceller of one port of a quad-port
10GBASE-T PHY, at 1.0 GHz on ASAP7. It takes one 12-bit sample per pair and
cycle from the equalizer, subtracts what the other three pairs couple into
it, and hands the cancelled samples to the decoder, whose final decisions
come back to adapt the coefficients by delayed LMS. Twelve identical
hardened tiles (`fxc_tile`, one per victim and aggressor, 24 taps each) sit
under a top (`fxc_top`) that holds the slicers, the sample alignment, the
error units, the packet port and parser, reset and scan.

![fxc_top routed: twelve tiles, the west column, south strip and east units, and the keep-out in the north-east](doc/images/fxc_top_final.png)

## Release 1.0

Release 1.0 is commit f67dd74 (tag `v1.0`). One `make signoff RECORD=1` from
a clean checkout of it rebuilt both levels from the RTL to GDS, ran the
sign-off command at both levels, all our own checks and reports, and built
the hand-off views (runs `fxc_tile_10` and `fxc_top_19`, 102 minutes,
record in `runs/fxc_top_19.rst`). Both levels end SIGNOFF PASS
(`fxc_tile` 26 checks, `fxc_top` 28 checks, the outline goals
included), every one of our checks passed, and `signoff/pending` is empty.
The routed tile is in `doc/images/fxc_tile_final.png`.

## Targets and results

Every figure comes from the release run and commit f67dd74 unless the row
names another run. Timing is at SS (0.63 V, 100 C) or FF with 5% OCV,
25 ps of setup and 8 ps of hold uncertainty, on sign-off's extracted
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_top_19` (bench `workload`) |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_top_19` (bench `workload`) |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_top_19` (bench `workload`) |
| Residual crosstalk at s = 8, first to last of ten windows | fall of at least 20 dB | 34.6 dB | `fxc_top_19` (bench `convergence`) |
| Tile cells (24 taps) | plan 25,000, ceiling 50,000 | 19,249 | `fxc_tile_10` |
| Top's own cells | plan 15,000, ceiling 30,000 | 10,387 | `fxc_top_19` |
| Tile outline (goal) | at most 5,375 um2 | 103.68 x 51.84 um, 5,374.8 um2 | `fxc_tile_10` |
| Block outline (goal) | at most 114,860 um2, about 1.6:1 | 428.81 x 267.84 um, 114,853.5 um2, 1.60:1 | `fxc_top_19` |
| Tile setup slack, SS / FF | at least 0 | +41.1 / +188.7 ps | `fxc_tile_10` |
| Tile hold slack, SS / FF | at least 0 | +27.0 / +8.6 ps | `fxc_tile_10` |
| Tile clock insertion, SS | at most 350 ps | 152.4 ps | `fxc_tile_10` |
| Tile clock skew, SS | at most 80 ps (our target 50) | 9.8 ps | `fxc_tile_10` |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT and FF | `fxc_tile_10` |
| Tile routed utilization | 60% | 58.2% | `fxc_tile_10` |
| Tile static IR drop | at most 1% | 0.25% | `fxc_tile_10` |
| Top setup slack, SS / FF | at least 0 | +82.0 / +293.4 ps | `fxc_top_19` |
| Top hold slack, SS / FF | at least 0 | +24.5 / +1.9 ps | `fxc_top_19` |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_19` |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.50% (VDD), 1.19% (VSS) | `fxc_top_19` |
| Block clock insertion, flat, SS | at most 600 ps | 376.6 ps | `fxc_top_19` |
| Block clock skew, flat, SS / TT / FF | at most 100 ps | 20.3 / 17.6 / 20.9 ps | `fxc_top_19` |
| Top's own register skew, flat, SS / TT / FF | our target 35 ps | 17.7 / 12.1 / 13.8 ps | `fxc_top_19` |
| Mean clock arrival, tile to tile hop, flat, SS / TT / FF | at most 35 ps (tile budgets) | 8.2 / 6.6 / 6.7 ps | `fxc_top_19` |
| Tile view against flat timing, largest difference, setup inputs / setup outputs / hold inputs / hold outputs | within 25 ps | SS +22.1 / +16.5 / +16.2 / +16.2 ps, TT +15.2 / +12.3 / +12.0 / +12.0 ps, FF +11.6 / +9.7 / +9.5 / +9.5 ps | `fxc_top_19` |
| Channels between tiles, routed | at most 10 um | 8.2 to 8.6 um | `fxc_top_19` |
| Keep-out, routed | about two tile outlines, no cells or M1 to M7 | 60.05 x 179.28 um, two tile outlines; no cell, wire, via, fill or pin on M1 to M7 in the final DEF and GDS | `fxc_top_19` |
| SLVT share of cells, routed: tile, top, block | at most 32% | 14.1%, 5.6%, 13.6% | `fxc_tile_10`, `fxc_top_19` |
| Scan chains | 4 per tile, 17 at the top | all 17 shift through the final netlists | `fxc_top_19` |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `fxc_top_19` |

## Closed and open

Closed for this release:

- The top's own clock tree meets our 35 ps target (17.7 ps at SS,
  flat), after three attempts (`fxc_top_18`): the tree builder's level
  balancing changed nothing, placing each alignment FIFO clock gate at its
  flops gave 34.7 ps, and one gate per entry and row (an RTL change after
  freeze) with that placement gave 18.3 ps.
- Tile-to-tile hops are checked flat at every corner against the 35 ps
  that the tile's port budgets assume (8.2 ps at most).
- Layouts repeat: two runs of the top from one netlist wrote the same
  database at every stage (`fxc_top_17`). The earlier spread of
  `fxc_top_11` came from a changed command line, and the area rise of
  `fxc_top_16` from a repair that was taken back whole.
- The tile's and top's hooks share one file of procedures, and the
  rebuild with it gave the same databases.
- Two resets in a row could leave the packet port open past its bound and
  replay old responses (design review R15). The packet port was fixed
  (an RTL change after freeze, `runs/rtl_freeze.rst`) and bench run
  `reset_pair` sweeps the case.
- The SLVT share per level and over the block, the keep-out and channels
  on the routed top, the view against flat comparison at every corner, and
  the worst paths of each level and mode are in the release record.

Open:

- Four mutant survivors stay in sign-off's count, within its bars. At the
  top, `port_open` stuck at 1 in the request FIFO's write enable: our
  synchronizer jitter run (`make check-sync-jitter`) catches it on a copy
  of the RTL, but sign-off refuses a bench bound inside the design and
  simulates a flattened netlist for mutants. Also at the top, the 32-cycle
  request counter wrapping instead of stopping, which only delays the
  port's reopening. In the tile, a lost reset of the update product's
  valid bit is equivalent under every reset the interface allows
  (`doc/design_review.rst`), and bit 1 of tap 0's accumulator stuck at 0
  moves a coefficient by less than its last bit; a 100,000-cycle run did
  not expose it.
- Hold at FF on the sample inputs is +1.9 ps: met, with little margin.
- The processor must not set a step exponent below 3, since the loop then
  diverges (plan, The adaptation loop). The parser accepts it.
- The flat timer lets inputs that carry one signal (the chains' sign bits)
  switch together, which moves hold on those pins by up to 26.6 ps at SS.
  The views cannot show it, so the comparison with the views times every
  input alone, and a third run checks that switching together misses no
  path.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off layouts without
running any layout stage, and `make signoff` ends by building it:

| Level | Views |
|---|---|
| `fxc_tile` | GDS, abstract LEF, Liberty at SS, TT and FF with the clock latency, netlist, SPEF at SS, TT and FF, SDC of the functional and shift modes |
| `fxc_top` | GDS with the tiles merged, abstract LEF with the pins, supply straps and keep-out, netlist, SPEF at SS, TT and FF, SDC of each mode |

`manifest.tsv` names each file with its SHA-256, the commit and the
sign-off verdicts it came from. `make check-handoff` reads every view back
(LEF and Liberty into the timer with the netlists that use them, each GDS
for its top cell and unresolved references). `doc/integration.rst` is
what chip integration needs to place the block four times.

## Running it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the tile's flow through placement with a gate on its
constraints and supplies, the equivalence proof of the placed tile against
the RTL, the early sign-off of both levels and the floorplan and scan check.
Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the three figures |
| `make sim-4state` | the same runs in four-state simulation |
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make tile-place`, `make top-place` | each level through placement |
| `make check-floorplan` | the floorplan and scan targets on the placed levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs, our checks and reports, and the hand-off; `RECORD=1` renews `runs/signoff.csv` |
| `make check-hierarchy` | our checks across the hierarchy on the routed levels: flat timing, flat clock and tile hops, scan shift, four-state reset, synchronizer jitter, each with its bad input |
| `make check-layout-final` | SLVT share per level and over the block, keep-out and channels on the routed top, each with its bad input |
| `make report-flat-table`, `make report-worst-paths` | the view against flat table and the worst paths of each level and mode |
| `make handoff`, `make check-handoff` | the hand-off views and their read-back |

Results go to `build/`, which is never committed. A stage is redone only
when the content of its inputs changes.

## Required tools

- The `signoff` command. It is the project's sign-off, and only its
  SIGNOFF PASS at both levels signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  OpenROAD-flow-scripts and its ASAP7 platform under `$FLOW_HOME`, OpenROAD
  for pictures and the views' read-back, KLayout and Verilator.
  `tools/README.rst` names the tools and their versions, and `tools/`
  holds everything specific to them.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review (`design_review.rst`) |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow of each level, its hooks and the hand-off |
| `designs/`, `signoff/` | the design descriptions and the sign-off configurations |
| `scripts/`, `tests/` | our own checks and their inputs |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific recipes and scripts |
