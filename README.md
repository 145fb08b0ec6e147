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

The design is signed off at both levels. One `make signoff` from a clean
checkout of commit 334ef59 rebuilt both levels to GDS and passed every
step (runs `fxc_tile_09` and `fxc_top_16`): SIGNOFF PASS for `fxc_tile`
(25 checks) and for `fxc_top` (28 checks), and every one of our own
checks across the hierarchy. `signoff/pending` is empty. Our own targets
that are missed and the weaker spots are under Open items below.

RTL freeze is declared at commit 05e2b4a (24 taps). The tile outline that
follows is 103.68 x 51.84 um and the block outline 428.81 x 267.84 um
(1.60:1). An RTL change from here on needs a reason from a report, a review
or a failing test, written in its commit. One has been made since
(`runs/rtl_freeze.rst`): a read coefficient now leaves as two bytes
behind its header, so that a response cut by a core reset can be told
apart.

## Targets and results

Each figure names the run in `runs/` that made it and the commit it was
made from. Timing is at SS (0.63 V, 100 C) or FF with 5% OCV, 25 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics unless the row
says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_top_16` (bench `workload`) | 334ef59 |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_top_16` (bench `workload`) | 334ef59 |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_top_16` (bench `workload`) | 334ef59 |
| Tile cells (24 taps) | plan 25,000, ceiling 50,000 | 19,249 | `fxc_tile_04` | 05e2b4a |
| Top's own cells | plan 15,000, ceiling 30,000 | 10,182 | `fxc_top_16` | 334ef59 |
| Tile setup slack, SS | at least 0 | +41.1 ps | `fxc_tile_09` | 334ef59 |
| Tile hold slack, FF | at least 0 | +8.6 ps | `fxc_tile_09` | 334ef59 |
| Tile clock insertion, SS | at most 350 ps | 152.4 ps | `fxc_tile_09` | 334ef59 |
| Tile clock skew, SS | at most 80 ps (our target 50) | 9.8 ps | `fxc_tile_09` | 334ef59 |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT, FF | `fxc_tile_09` | 334ef59 |
| Tile routed utilization | 60% | 58.2% | `fxc_tile_09` | 334ef59 |
| Tile static IR drop | at most 1% | 0.25% | `fxc_tile_09` | 334ef59 |
| Top setup slack, SS / FF | at least 0 | +67.5 / +275.9 ps | `fxc_top_16` | 334ef59 |
| Top hold slack, SS / FF | at least 0 | +33.8 / +8.1 ps | `fxc_top_16` | 334ef59 |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_16` | 334ef59 |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.51% | `fxc_top_16` | 334ef59 |
| Block clock insertion, measured flat, SS | at most 600 ps | 500.6 ps | `fxc_top_16` | 334ef59 |
| Block clock skew, measured flat, SS / TT / FF | at most 100 ps | 55.7 / 50.7 / 51.4 ps | `fxc_top_16` | 334ef59 |
| Top's own register skew, SS, measured flat (our target) | 35 ps | 50.9 ps, missed | `fxc_top_16` | 334ef59 |
| Tile view against flat timing, every boundary path | within 25 ps | setup 22.1 ps, hold 16.3 ps at SS (inputs timed alone) | `fxc_top_16` | 334ef59 |
| Residual crosstalk at s = 8, first to last of ten windows | fall of at least 20 dB | 34.6 dB | `fxc_top_16` (bench `convergence`) | 334ef59 |
| Block outline | about 1.6:1 | 428.81 x 267.84 um (1.60:1) | `fxc_top_11` | 17b027c |
| Channels between tiles | at most 10 um | 8.2 and 8.6 um | `fxc_top_11` | 17b027c |
| Keep-out | about two tile outlines, no cells or M1 to M7 | 60 um wide, two tile outlines, checked | `fxc_top_06` | d2b9e45 |
| SLVT share of cells | at most 32% | tile 14.1%, top 6.8% (placed) | `fxc_tile_07`, `fxc_top_06` | |
| Scan chains | 4 per tile, 17 at the top | all shift through the final netlists | `fxc_top_16` | 334ef59 |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `fxc_top_16` | 334ef59 |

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and our checks across the hierarchy; `RECORD=1` renews `runs/signoff.csv` |
| `make check-hierarchy` | our checks across the hierarchy on the routed levels: flat timing, flat clock, scan shift, four-state reset, each with its bad input |

Results go to `build/`, which is never committed. A stage is redone only
when the content of its inputs changes.

## Required tools

- The `signoff` command. It is the project's sign-off, and only its
  SIGNOFF PASS at both levels signs the design off.
- The synthesis, place-and-route, simulation and equivalence tools, with
  OpenROAD-flow-scripts and its ASAP7 platform under `$FLOW_HOME`, OpenROAD
  for pictures and Verilator. `tools/README.rst` names the tools and their
  versions, and `tools/` holds everything specific to them.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, the specification), the interface (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow of each level and its hooks |
| `designs/`, `signoff/` | the design descriptions and the sign-off configurations |
| `scripts/`, `tests/` | our own checks and their inputs |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific recipes and scripts |

## Open items

- The top's own registers spread 50.9 ps at SS, measured flat, against our
  35 ps target, mostly in the alignment FIFO, whose entries each sit
  behind one clock gate. The block skew limit (100 ps) and sign-off's
  port skew are met.
- Mutant survivor at the top: `port_open` stuck at 1 in the request FIFO's
  write enable. The extra write it allows happens as the port closes, and
  the reset handshake wipes it before the core side leaves reset, so no
  bench run can see it with synchronizers of fixed delay. In the tile, a
  lost reset of the update product's valid bit is not seen by a reset of
  the specified length (4 cycles).
- The flat timer lets inputs that carry one signal (the chains' sign bits)
  switch together, which moves hold on those pins by up to 26.6 ps at SS.
  The views cannot show it, so the comparison with the views times every
  input alone, and a third run checks that switching together misses no
  path.
- The processor must not set a step exponent below 3, since the loop then
  diverges (plan, The adaptation loop). The parser accepts it.
