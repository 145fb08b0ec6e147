# gregale-fxc

gregale-fxc is the far-end crosstalk canceller of one port of a quad-port
10GBASE-T PHY, at 1.0 GHz on ASAP7. It takes one 12-bit sample per pair and
cycle from the equalizer, subtracts what the other three pairs couple into
it, and hands the cancelled samples to the decoder, whose final decisions
come back to adapt the coefficients by delayed LMS. Twelve identical
hardened tiles (`fxc_tile`, one per victim and aggressor, 20 taps each) sit
under a top (`fxc_top`) that holds the slicers, the sample alignment, the
error units, the packet port and parser, reset and scan.

![fxc_top of release 2.0 routed: twelve tiles packed against the east column and the north edge, the west column and south strip, the east units, and the keep-out in the north-east](doc/images/fxc_top_final.png)

## Release 2.0

Release 2.0 is commit 07a4163 (tag `v2.0`). It is synthesized and laid
out from the RTL at both levels, and both are signed off: SIGNOFF PASS for
`fxc_tile` and for `fxc_top` under the release bars. It
differs from release 1.2 in two places of the RTL, and in what follows
from them:

- `cs_data` holds its last value whenever `cs_valid` is 0, through a core
  reset as well.
- Each tile has the planned 20 taps (25 ns of span) instead of 24. The
  readback range is taps 0 to 19. The tile's outline follows from its scan
  netlist by the plan's rule, 96.12 x 48.06 um (was 103.68 x 51.84).
- The block keeps the outline, keep-out and bump sites fixed at the first
  RTL freeze (428.81 x 267.84 um). The tile array is packed against the
  east column and the north edge with channels of 8.10 to 8.42 um, and
  the west column and south strip are wider. The top's pins were placed
  again by the same rules, so their positions moved (`doc/pins.rst`).
- The tile keeps release 1.2's power recovery (a netlist synthesized with
  a price on power, and threshold voltage by slack after the tree and on
  the routed tile), and the routed top now gets the same. Power at TT on
  the workload is 127.83 mW for the block and 9.729 mW a tile, under
  release 1.2's goals of 141.3 and 11.0 mW.
- The step range of release 1.1 (STEP with *s* of 0, 1 or 2 refused) is
  part of the sources now, not a patch.
- The testbench has a run at the smallest step (`step_15`), which catches
  a fault in the accumulators' lowest bit that no earlier run reached
  (`make check-step-15-bad`).

The specification also states when the loop converges: the plan's gain is
for uniform PAM16 decisions, and decisions at the outer levels need *s* of
5 or more, or 8 or more where an aggressor can hold one level
(`python3 model/lms_stability.py`, plan, The adaptation loop).

Older releases are at their tags: release 1.2 at `v1.2` (0fa1a99), 1.1 at
`v1.1` (1575e86), 1.0 at `v1.0` (f67dd74). This checkout builds release 2.0
only. The routed tile is in `doc/images/fxc_tile_final.png`.

### ECOs of releases 1.1 and 1.2

`eco/` keeps the two ECOs that releases 1.1 and 1.2 were built with, as
they stood at `v1.2`. A file of theirs that lay outside `eco/` lies under it
at its old path (`flow/eco.mk` is `eco/flow/eco.mk`), and the two that name
the flow's tools are in `tools/eco/` (`tools/README.rst`). No make target,
CI lane or sign-off run of release 2.0 reads them. They run only in a
checkout of their own commit, since they call that release's flow, checks
and settings.

| ECO | Runs at | On | Script | Patches | Sign-off |
|---|---|---|---|---|---|
| 1.1, STEP *s* below 3 refused | 1575e86 (`v1.1`) | release 1.0's routed top, rebuilt from the sources of f67dd74 and held to `eco/release_1_0.tsv` | `eco/flow/scripts/eco_step_range.tcl`, run by `eco/flow/eco.mk` | `eco/step_range_rtl.patch`, `eco/step_range_bench.patch`, applied by `eco/eco.mk` | `eco/signoff/fxc_top_eco.toml` |
| 1.2, threshold swaps | 0fa1a99 (`v1.2`) | release 1.1's routed ECO top, rebuilt and held to `eco/release_1_1.tsv` (`eco/scripts/release.mk`) | `eco/flow/scripts/top_power.tcl`, run by `eco/flow/top_lp.mk` | none | `eco/signoff/fxc_top_lp.toml` |

Release 1.2's swaps time the top with release 1.2's tile, which
`tools/eco/tile_lp.mk` lays out with `eco/flow/fxc_tile_lp/config.mk` and
`eco/signoff/fxc_tile_lp.toml` signs off.

## Targets and results

Figures come from the release run, one `make signoff RELEASE=1` from a
clean clone of the release commit (`runs/fxc_top_23.rst`): the sign-off
runs `fxc_tile_16` and `fxc_top_23` and our own checks on the same build,
unless the row names another run. The record runs `fxc_tile_14` and
`fxc_top_21` (`runs/fxc_top_21.rst`) gave the same figures. Timing is at SS
(0.63 V, 100 C) or FF with 5% OCV, 25 ps of setup and 8 ps of hold
uncertainty, on sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block power, TT, workload (goal) | at most 141.3 mW | 127.83 mW | `fxc_top_23` |
| Tile power, TT, workload (goal) | at most 11.0 mW | 9.729 mW | `fxc_tile_16` |
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_top_23` (bench `workload`) |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_top_23` |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_top_23` |
| Residual crosstalk at s = 8, first to last of ten windows | fall of at least 20 dB | 34.7 dB | `fxc_top_23` (bench `convergence`) |
| STEP with *s* of 0, 1 or 2 | illegal | refused | `fxc_top_23` (bench `step_range`) |
| `cs_data` while `cs_valid` is 0, core reset included | holds | held in every bench run; the old output stage refused | `fxc_top_23` (bench), `make check-cs-hold-bad` |
| Tile cells (20 taps) | plan 25,000, ceiling 50,000 | 16,783 | `fxc_tile_16` |
| Tile outline | 2:1 at 60% of the scan netlist x 1.08 | 96.12 x 48.06 um | `make check-final-tile` |
| Block outline, keep-out, bumps | as fixed at RTL freeze | 428.81 x 267.84 um; 60.05 x 179.28 um (10,765 um2); bump list of the sign-off settings | `make check-final-top`, `make top-floorplan` |
| Tile setup slack, SS / FF | at least 0 | +18.2 / +277.2 ps | `fxc_tile_16` |
| Tile hold slack, SS / FF | at least 0 | +26.5 / +8.4 ps | `fxc_tile_16` |
| Tile clock insertion / skew, SS | at most 350 / 80 ps | 150.5 / 20.4 ps | `make check-final-tile` |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT and FF | `make check-final-tile` |
| Tile routed utilization | 55 to 65% | 57.9% | `make check-final-tile` |
| Tile static IR drop | at most 1% | 0.21% (VDD), 0.23% (VSS) | `fxc_tile_16` |
| Top setup slack, SS / FF | at least 0 | +16.6 / +283.1 ps | `fxc_top_23` |
| Top hold slack, SS / FF | at least 0 | +33.4 / +7.9 ps | `fxc_top_23` |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_23` |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.32% (VDD), 0.94% (VSS) | `fxc_top_23` |
| Block clock insertion, flat, SS | at most 600 ps | 411.8 ps | `make check-final-top` |
| Block clock skew, flat, SS / TT / FF | at most 100 ps | 36.9 / 29.1 / 29.2 ps | `make check-final-top` |
| Top's own register skew, flat, SS / TT / FF | our target 35 ps | 34.6 / 26.1 / 25.1 ps | `make check-final-top` |
| Mean clock arrival, tile to tile hop, flat, SS / TT / FF | at most 35 ps | 9.4 / 8.0 / 8.3 ps | `make check-final-top` |
| Tile view against flat timing, largest difference | within 25 ps | 11.0 / 8.2 / 6.4 ps at SS / TT / FF | `make check-final-top` |
| Channels between tiles, keep-out | at most 10 um; nothing on M1 to M7 | 8.10 to 8.42 um; nothing inside in the final DEF and GDS | `make check-final-top` |
| SLVT share of cells, routed: tile, top, block | at most 32% | 6.0%, 0.7%, 5.6% | `make check-final-top` |
| Scan chains | 4 per tile, 17 at the top | all 17 shift through the final netlists | `make check-final-top` |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `make check-final-top` |
| DRC windows covered | tile every window; top every window with cells or wires | tile 50 of 50 (sign-off's draw and seeds 1 to 3), all passing; top 470 of 1,161 (sign-off's draw and seeds 1 to 3), all passing, 691 not drawn | `runs/fxc_top_23.rst` |

## Open

- Sign-off's mutant draw leaves survivors within its bars (release run:
  tile 30 of 30 mutants and 19 of 20 control mutants caught, top 30 of 30
  and 18 of 20). In the tile, 94 (the reset of the update's valid bit) is
  argued in `doc/design_review.rst`. In the packet port, 95 (the request
  age counter never stopping) has no test, and 107 (the request FIFO
  taking words while the port is closed) shows only with synchronizer
  jitter, which sign-off's bench does not model and our jitter run does
  (`make check-sync-jitter-bad`). The record run's survivor 22 is caught
  by the new run `step_15`.
- Sign-off's DRC runs on a sample of 10 um windows. Every window of the
  tile has been drawn, with no marker beyond a stock block's. At the top
  each run draws 233 of the 1,161 windows, and four runs drew 470, so 691
  windows of the top have been checked by no DRC run of ours
  (`make drc-windows-top`). The inside of each tile is checked in full
  at the tile, and the chip's DRC over the merged GDS must cover the rest.
- The hand-off SDCs name one reference register per clock for all corners.

## Hand-off

`make handoff` builds `build/handoff/` from the final files of the tile and
the top without running any layout stage, and `make signoff` builds it too:

| Level | Views |
|---|---|
| `fxc_tile` | GDS, abstract LEF, Liberty at SS, TT and FF with the clock latency, netlist, SPEF at SS, TT and FF, SDC of the functional and shift modes |
| `fxc_top` | GDS with the tiles merged, abstract LEF with the pins, supply straps and keep-out, netlist, SPEF at SS, TT and FF, SDC of each mode |

`manifest.tsv` names the release, each file with its SHA-256, the commit
and the sign-off run and verdict of each level. `make check-handoff` reads
every view back. `doc/integration.rst` is what chip integration needs to
place the block four times, and `doc/pins.rst` lists the pins.

## Running it

The test command, which CI runs:

    make ci

It runs, in three lanes side by side, the sign-off command's lock, design,
bench, coverage and mutants checks of the tile and the top, the testbench
in the simulator with the output-hold bad case, the tile through placement
with the equivalence proof against the RTL, the early sign-off of both
levels, and the floorplan and scan checks. Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the three figures |
| `make synth-tile`, `make synth-top` | synthesis of each level |
| `make tile-views tile-picture`, `make top-picture` | the tile and the top to GDS, views and pictures |
| `make signoff` | every level from the RTL to GDS, both sign-off runs, our checks and reports, and the hand-off; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars, `HANDOFF_UNSIGNED=1` builds the hand-off from levels that are not signed off |
| `make check-final-tile`, `make check-final-top`, `make report-final` | our checks and reports on the routed levels |
| `make check-cs-hold-bad`, `make check-sync-jitter`, `make check-sync-jitter-bad` | the output-hold bad case and the synchronizer jitter runs |
| `make power-report POWER_LEVEL=fxc_tile POWER_RUN=fxc_tile` | power by unit, cell class and Vt, leakage at SS, clock gating and slack spread of a signed-off level; `make power-levers` bounds each layout lever |
| `make drc-windows` | the DRC windows that sign-off's runs have covered |
| `make handoff`, `make check-handoff` | the hand-off views and their read-back |
| `python3 model/lms_stability.py` | the loop's residual against *s* for four kinds of decisions |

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
| `doc/` | the plan (`plan.rst`, the specification), the interface (`interface.rst`), the integration notes (`integration.rst`), the pin list (`pins.rst`) and the design review (`design_review.rst`) |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench, and the pending list (`tb/pending`, empty) |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow of each level, its hooks and ECO stages, and the hand-off |
| `designs/`, `signoff/` | the design descriptions and the sign-off configurations |
| `scripts/`, `tests/` | our own checks and their inputs |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific recipes and scripts |
