# gregale-fxc

gregale-fxc is the far-end crosstalk canceller of one port of a quad-port
10GBASE-T PHY, at 1.0 GHz on ASAP7. It takes one 12-bit sample per pair and
cycle from the equalizer, subtracts what the other three pairs couple into
it, and hands the cancelled samples to the decoder, whose final decisions
come back to adapt the coefficients by delayed LMS. Twelve identical
hardened tiles (`fxc_tile`, one per victim and aggressor, 24 taps each) sit
under a top (`fxc_top`) that holds the slicers, the sample alignment, the
error units, the packet port and parser, reset and scan.

![fxc_top of release 1.1 routed: twelve tiles, the west column, south strip and east units, and the keep-out in the north-east](doc/images/fxc_top_eco_final.png)

## Release 1.1

Release 1.1 is commit 1575e86 (tag `v1.1`). It changes one thing against
release 1.0: a STEP request with an exponent *s* of 0, 1 or 2, which makes
the adaptation loop diverge, is now illegal (design review R16). No step
changes, no response is sent, and status bit illegal sets, as for the other
illegal requests. Ports, registers, reset values, latencies and the other
opcodes are as in 1.0, and software no longer has to keep that rule.

The change reached the block as an ECO on release 1.0's routed top
(`runs/fxc_top_eco_01.rst`). Release 1.0's RTL, scripts and database stay
as they were, and make rebuilds them. The RTL, model and bench changes are
patches in `eco/`, which make applies to a copy under `build/`. Three
gates in former fill sites beside the parser gate the opcode bit that the
decoder sees. No 1.0 cell moved and only the eleven nets whose pins
changed were routed again. The tile is untouched.

One `make signoff RELEASE=1` from a clean clone of 1575e86 (116
minutes) rebuilt the tile and release 1.0's top, laid out the ECO on that
top, ran the sign-off command with its release bars at all three levels,
all our own checks and reports on both tops, and built the hand-off from
the ECO top (runs `fxc_tile_12`, `fxc_top_20` and `fxc_top_eco_02`, record
in `runs/fxc_top_eco_02.rst`):

- `fxc_tile`, `fxc_top` (release 1.0's top) and `fxc_top_eco` end
  SIGNOFF PASS under the release bars, and `signoff/pending` is empty.
- The ECO's netlist is proved equal to the synthesis of the patched RTL,
  register by register, and its [frozen] table holds ports, pins, pin
  order, outline, clock tree and placement to release 1.0's routed top.
- The rebuilt tile and 1.0 top equal release 1.0: the same netlists, DEFs,
  LEFs and Liberty, the SPEFs equal but for their date line and the GDS
  files but for their time stamps (`make check-release-1.0`).

Release 1.0 is commit f67dd74 (tag `v1.0`, `runs/fxc_top_19.rst`). The
routed tile is in `doc/images/fxc_tile_final.png`.

## Targets and results

Every figure comes from the release 1.1 run and commit 1575e86 unless
the row names another run. The top's figures are the ECO top's
(`fxc_top_eco_02`). Timing is at SS (0.63 V, 100 C) or FF with 5% OCV,
25 ps of setup and 8 ps of hold uncertainty, on sign-off's extracted
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_top_eco_02` (bench `workload`) |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_top_eco_02` (bench `workload`) |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_top_eco_02` (bench `workload`) |
| Residual crosstalk at s = 8, first to last of ten windows | fall of at least 20 dB | 34.6 dB | `fxc_top_eco_02` (bench `convergence`) |
| STEP with *s* of 0, 1 or 2, to one tile or all tiles | illegal: no step change, no response, status bit illegal | all six refused in traffic; *s* = 3 and 15 taken; the same run fails on release 1.0's RTL | `fxc_top_eco_02` (bench `step_range`) |
| Tile cells (24 taps) | plan 25,000, ceiling 50,000 | 19,249 | `fxc_tile_12` |
| Top's own cells | plan 15,000, ceiling 30,000 | 10,393 in the patched synthesis; routed, 17,174 standard cells, release 1.0's 17,171 and the 3 gates | `fxc_top_eco_02` |
| Tile outline (goal) | at most 5,375 um2 | 103.68 x 51.84 um, 5,374.8 um2 | `fxc_tile_12` |
| Block outline (goal) | at most 114,860 um2, about 1.6:1 | 428.81 x 267.84 um, 114,853.5 um2, 1.60:1 | `fxc_top_eco_02` |
| Tile setup slack, SS / FF | at least 0 | +41.1 / +188.7 ps | `fxc_tile_12` |
| Tile hold slack, SS / FF | at least 0 | +27.0 / +8.6 ps | `fxc_tile_12` |
| Tile clock insertion, SS | at most 350 ps | 152.4 ps | `fxc_tile_12` |
| Tile clock skew, SS | at most 80 ps (our target 50) | 9.8 ps | `fxc_tile_12` |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT and FF | `fxc_tile_12` |
| Tile routed utilization | 60% | 58.2% | `fxc_tile_12` |
| Tile static IR drop | at most 1% | 0.25% | `fxc_tile_12` |
| Top setup slack, SS / FF | at least 0 | +82.0 / +293.4 ps | `fxc_top_eco_02` |
| Top hold slack, SS / FF | at least 0 | +24.5 / +1.9 ps | `fxc_top_eco_02` |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_eco_02` |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.50% (VDD), 1.19% (VSS) | `fxc_top_eco_02` |
| Block clock insertion, flat, SS | at most 600 ps | 376.6 ps | `fxc_top_eco_02` |
| Block clock skew, flat, SS / TT / FF | at most 100 ps | 20.3 / 17.6 / 20.9 ps | `fxc_top_eco_02` |
| Top's own register skew, flat, SS / TT / FF | our target 35 ps | 17.7 / 12.1 / 13.8 ps | `fxc_top_eco_02` |
| Mean clock arrival, tile to tile hop, flat, SS / TT / FF | at most 35 ps (tile budgets) | 8.2 / 6.6 / 6.7 ps | `fxc_top_eco_02` |
| Tile view against flat timing, largest difference, setup inputs / setup outputs / hold inputs / hold outputs | within 25 ps | SS +22.1 / +16.5 / +16.2 / +16.2 ps, TT +15.2 / +12.3 / +12.0 / +12.0 ps, FF +11.6 / +9.7 / +9.5 / +9.5 ps | `fxc_top_eco_02` |
| Channels between tiles, routed | at most 10 um | 8.2 to 8.6 um | `fxc_top_eco_02` |
| Keep-out, routed | about two tile outlines, no cells or M1 to M7 | 60.05 x 179.28 um, two tile outlines; no cell, wire, via, fill or pin on M1 to M7 in the final DEF and GDS | `fxc_top_eco_02` |
| SLVT share of cells, routed: tile, top, block | at most 32% | 14.1%, 5.6%, 13.6% | `fxc_tile_12`, `fxc_top_eco_02` |
| Scan chains | 4 per tile, 17 at the top | all 17 shift through the final netlists | `fxc_top_eco_02` |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `fxc_top_eco_02` |
| ECO size (goals) | as the change needs: at most 3 cells added, none removed or moved, at most 11 nets routed again | 3, 0, 0 moved, 11 | `fxc_top_eco_02` |
| ECO netlist against the patched RTL's synthesis | equal | 4,919 of 4,919 registers' next states, clocks and resets proved | `fxc_top_eco_02` |
| ECO top against release 1.0's routed top ([frozen]) | ports, pins, pin order, outline, clock tree, placement kept | 0 changes | `fxc_top_eco_02` |
| Rebuilt tile and 1.0 top against release 1.0 | the same files | 15 of 15 files equal (netlists, DEFs, LEFs, Liberty; SPEF but for the date line, GDS but for time stamps) | `fxc_top_20` |
| DRC windows covered | | tile 66 of 66 (release draw and seeds 1 to 6); ECO top 441 of 1,161 (default draw and seeds 1 and 2) | `fxc_tile_11`, `fxc_top_eco_01` |

## Closed and open

Closed for release 1.1:

- STEP exponents below 3 are refused by the ECO top. Bench run
  `step_range` sends *s* = 0, 1 and 2 to one tile and to all tiles in
  traffic and sees each refused, then *s* = 3 and 15 taken. On release
  1.0's RTL the same run fails (`make check-eco-bench-1.0`: step exponent 0
  taken by tile 4, 24 cycles after the request).
- The ECO top passes every own check that the 1.0 top passes: flat timing
  and clock, the view against flat comparison at SS, TT and FF, scan shift
  through all 17 chains of the ECO netlist, the four-state reset check on
  the patched RTL and netlist, SLVT share, and keep-out and channels on the
  final DEF and GDS.
- The hand-off SDCs source nothing. Each budget counts from a named
  reference register, with the mean clock arrival in a comment, and
  `make check-handoff` reads each SDC in a copy of the hand-off folder
  where no read may leave the folder. An SDC that sources a missing file
  is refused (`make check-handoff-sdc-bad`).
- Sign-off's DRC runs on a sample of 10 um windows. At the tile the
  release draw and seeds 1 to 6 together put all 66 windows through the
  deck (`runs/fxc_tile_11.rst`). At the ECO top the default draw and
  seeds 1 and 2 covered 441 of the 1,161 windows, among them the window of
  the new gates (`runs/fxc_top_eco_01.rst`). All runs passed.
- A seed-1 draw of mutants on release 1.0 left three survivors at the top
  (an inverted clock of one alignment FIFO row gate, a dropped reset of one
  decision valid chain, the readback tap register loading on every
  request). None can be told from the design at the ports under the
  interface, and each is argued in `doc/design_review.rst`.

Open:

- 720 of the ECO top's 1,161 DRC windows were not drawn by any run. The
  tile cell inside the top is the layout checked in full at the tile, and
  the chip's DRC over the merged GDS covers the rest.
- Mutant survivors stay in sign-off's count, within its bars: in the
  default draw, `port_open` stuck at 1 in the request FIFO's write enable
  (caught by our synchronizer jitter run, `make check-sync-jitter`, which
  sign-off's bench cannot bind) and the 32-cycle request counter wrapping
  at the top; in the tile, a lost reset of the update product's valid bit
  (equivalent under every reset the interface allows) and bit 1 of tap 0's
  accumulator stuck at 0 (a 100,000-cycle run did not expose it); and the
  three seed-1 survivors above, argued, not killed.
- Hold at FF on the sample inputs is +1.9 ps: met, with little margin.
- The hand-off SDCs name one reference register for each clock at all
  three corners, where sign-off picks the nearest at each corner; the
  budgets differ by less than 0.2 ps.
- The flat timer lets inputs that carry one signal (the chains' sign bits)
  switch together, which moves hold on those pins by up to 26.6 ps at SS.
  The views cannot show it, so the comparison with the views times every
  input alone, and a third run checks that switching together misses no
  path.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off tile and ECO top
without running any layout stage, and `make signoff` builds it too:

| Level | Views |
|---|---|
| `fxc_tile` | GDS, abstract LEF, Liberty at SS, TT and FF with the clock latency, netlist, SPEF at SS, TT and FF, SDC of the functional and shift modes |
| `fxc_top` | GDS with the tiles merged, abstract LEF with the pins, supply straps and keep-out, netlist, SPEF at SS, TT and FF, SDC of each mode |

`manifest.tsv` names the release, each file with its SHA-256, the commit
and the sign-off run and verdict of each level. The tile's files are
release 1.0's, and the top's abstract LEF is the same file as release
1.0's. `make check-handoff` reads every view back (LEF and Liberty into
the timer with the netlists that use them, each SDC alone in a copy of the
folder, each GDS for its top cell and unresolved references).
`doc/integration.rst` is what chip integration needs to place the block
four times.

## Running it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at the tile, the 1.0 top and the ECO top, the ECO's bench on
release 1.0's RTL, the tile's flow through placement with a gate on its
constraints and supplies, the equivalence proof of the placed tile against
the RTL, the early sign-off of all three and the floorplan and scan check.
Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the three figures |
| `make sim-4state` | the same runs in four-state simulation |
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make tile-place`, `make top-place` | each level through placement |
| `make check-floorplan` | the floorplan and scan targets on the placed levels |
| `make signoff` | every level from a clean checkout to GDS, release 1.0's top and the ECO top, the sign-off runs, our checks and reports, and the hand-off; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars |
| `make eco-source`, `make synth-eco`, `make eco-layout` | the patched copy, its synthesis, and the ECO on release 1.0's routed top |
| `make check-eco-bench`, `make check-eco-bench-1.0` | the patched bench, and the step run failing on release 1.0's RTL |
| `make check-eco-top` | our checks on the ECO top |
| `make check-release-1.0` | the rebuilt tile, 1.0 top and abstract against release 1.0's hashes (`eco/release_1_0.tsv`) |
| `make drc-windows` | the DRC windows that sign-off's runs have covered at each level |
| `make check-hierarchy` | our checks across the hierarchy on the routed levels: flat timing, flat clock and tile hops, scan shift, four-state reset, synchronizer jitter, each with its bad input |
| `make check-layout-final` | SLVT share per level and over the block, keep-out and channels on the routed top, each with its bad input |
| `make report-flat-table`, `make report-worst-paths` | the view against flat table and the worst paths of each level and mode |
| `make handoff`, `make check-handoff` | the hand-off views and their read-back |

Results go to `build/`, which is never committed. A stage is redone only
when the content of its inputs changes.

## Required tools

- The `signoff` command. It is the project's sign-off, and only its
  SIGNOFF PASS at every level signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  OpenROAD-flow-scripts and its ASAP7 platform under `$FLOW_HOME`, OpenROAD
  for pictures and the views' read-back, KLayout and Verilator.
  `tools/README.rst` names the tools and their versions, and `tools/`
  holds everything specific to them.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review (`design_review.rst`) |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench, as in release 1.0 |
| `eco/` | the release 1.1 ECO: RTL and bench patches, their make include, release 1.0's hashes |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow of each level, its hooks, the ECO stage and the hand-off |
| `designs/`, `signoff/` | the design descriptions and the sign-off configurations |
| `scripts/`, `tests/` | our own checks and their inputs |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific recipes and scripts |
