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

The design is **not signed off**. The tile (`fxc_tile`) passes its whole
sign-off run (SIGNOFF PASS, run `fxc_tile_07`). The top (`fxc_top`) is
routed to GDS, and its whole sign-off run on the final layout (`fxc_top_12`)
passed timing, clocks, routing, DRC, LVS, the static drop from the bumps and
the tile's level. Equivalence on 16 rewired tile scan inputs and two slew
pins stay open, and the run failed `record` on a pending row that it made
unnecessary, since removed. Every open item stands in `signoff/pending` and
under Open items below.

RTL freeze is declared at commit 05e2b4a (24 taps). The tile outline that
follows is 103.68 x 51.84 um and the block outline 428.81 x 267.84 um
(1.60:1). An RTL change from here on needs a reason from a report, a review
or a failing test, written in its commit.

## Targets and results

Each figure names the run in `runs/` that made it and the commit it was
made from. Timing is at SS (0.63 V, 100 C) or FF with 5% OCV, 25 ps of
setup and 8 ps of hold uncertainty, on extracted parasitics unless the row
says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_tile_07` (bench `workload`) | ec95659 |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_tile_07` (bench `workload`) | ec95659 |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_tile_07` (bench `workload`) | ec95659 |
| Tile cells (24 taps) | plan 25,000, ceiling 50,000 | 19,249 | `fxc_tile_04` | 05e2b4a |
| Top's own cells | plan 15,000, ceiling 30,000 | 10,431 | `fxc_top_06` | d2b9e45 |
| Tile setup slack, SS | at least 0 | +41.1 ps | `fxc_tile_07` | ec95659 |
| Tile hold slack, FF | at least 0 | +8.6 ps | `fxc_tile_07` | ec95659 |
| Tile clock insertion, SS | at most 350 ps | 152.4 ps | `fxc_tile_07` | ec95659 |
| Tile clock skew, SS | at most 80 ps (our target 50) | 9.8 ps | `fxc_tile_07` | ec95659 |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT, FF | `fxc_tile_07` | ec95659 |
| Tile routed utilization | 60% | 58.2% | `fxc_tile_07` | ec95659 |
| Tile static IR drop | at most 1% | 0.25% | `fxc_tile_07` | ec95659 |
| Top setup slack, SS / FF | at least 0 | +108.6 / +290.3 ps | `fxc_top_12` | d2fca5a |
| Top hold slack, SS / FF | at least 0 | +30.4 / +8.0 ps | `fxc_top_12` | d2fca5a |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_12` | d2fca5a |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.51% (VDD), 1.20% (VSS) | `fxc_top_10` | 17b027c |
| Block clock insertion, measured flat, SS | at most 600 ps | 472 ps | `fxc_top_10` | 17b027c |
| Block clock skew, measured flat, SS | at most 100 ps | 62 ps | `fxc_top_10` | 17b027c |
| Top's own register skew (our target) | 35 ps | 51.3 ps, missed | `fxc_top_11` | 17b027c |
| Tile view against flat timing, every boundary path | within 25 ps | setup 22.2 ps; hold 27.2 ps at SS, missed (TT 20.7, FF 18.3) | `fxc_top_09` | 17b027c |
| Block outline | about 1.6:1 | 428.81 x 267.84 um (1.60:1) | `fxc_top_11` | 17b027c |
| Channels between tiles | at most 10 um | 8.2 and 8.6 um | `fxc_top_11` | 17b027c |
| Keep-out | about two tile outlines, no cells or M1 to M7 | 60 um wide, two tile outlines, checked | `fxc_top_06` | d2b9e45 |
| SLVT share of cells | at most 32% | tile 14.1%, top 6.8% (placed) | `fxc_tile_07`, `fxc_top_06` | |
| Scan chains | 4 per tile, 17 at the top | all shift through the final netlists | `fxc_top_11` | 17b027c |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `fxc_top_09` | 17b027c |

## Running it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at
both levels, the tile's flow through placement with a gate on its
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
| `make signoff` | every level from a clean checkout to GDS and the sign-off runs |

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

- `fxc_top` equivalence (`equiv` and `rtl`): the scan stitching drives the
  first tile chain of each of chains 0 to 15 from the top segment, where
  the RTL drives it from the `scan_in` port, and sign-off's `[[inserted]]`
  takes top ports only. The plan is to stitch the top segment after the
  three tile chains, which keeps the tile pins as in the RTL.
- `fxc_top` electrical: two pins over the 0.32 ns slew limit at SS behind
  one ECO hold buffer on the final layout.
- Flat timing at SS hold differs from the tile's view by 27.2 ps on the
  chain hops (limit 25 ps); the views carry no OCV derate on the tile's own
  clock and input paths.
- The top's own registers spread 51 ps against our 35 ps target, mostly in
  the alignment FIFO, whose entries each span about 200 um behind one clock
  gate. The block skew limit (100 ps) is met.
- Mutant survivors (the bars are met, the survivors still want better
  tests): in the tile, a lost reset of the update product's valid bit,
  which a reset of the specified length (4 cycles) never shows; in the top,
  two in the packet-path reset handshake (`port_open` stuck at 1 in the
  request FIFO's write enable, whose words the following reset wipes, and
  the close held until the acknowledge, a timing margin no bench run
  reaches yet).
- `make signoff` has not yet been run from a clean checkout in one piece.
  The layouts and runs above were made stage by stage from the committed
  scripts.
