# gregale-fxc

gregale-fxc is the far-end crosstalk canceller of one port of a quad-port
10GBASE-T PHY, at 1.0 GHz on ASAP7. It takes one 12-bit sample per pair and
cycle from the equalizer, subtracts what the other three pairs couple into
it, and hands the cancelled samples to the decoder, whose final decisions
come back to adapt the coefficients by delayed LMS. Twelve identical
hardened tiles (`fxc_tile`, one per victim and aggressor, 24 taps each) sit
under a top (`fxc_top`) that holds the slicers, the sample alignment, the
error units, the packet port and parser, reset and scan.

![fxc_top of release 1.2 routed: twelve tiles, the west column, south strip and east units, and the keep-out in the north-east; the layout is release 1.1's, with other threshold voltages in some cells](doc/images/fxc_top_lp_final.png)

## Release 1.2

Release 1.2 is commit 0fa1a99 (tag `v1.2`), a power respin of release 1.1 for a drop-in replacement: the
same RTL (release 1.1's patched copy), the same ports, pins, outline,
keep-out, straps and bumps, and abstracts equal to release 1.1's byte for
byte. Its power at TT on the workload is 151.80 mW against release 1.1's
156.96 mW (-3.3%). The goal of release 1.2 was 10% less, at most 141.3 mW
for the block and 11.0 mW for the tile. Three attempts at the tile missed it
(`runs/fxc_tile_lp_01.rst`), and both goals stand open in `tb/pending`, so
release 1.2 is not signed off. A first release run, of commit b98828a
(`runs/fxc_top_lp_02.rst`), also failed our view against flat timing; the
tile's context repair below closed that.

What changed against release 1.1:

- The tile (`fxc_tile_lp`, `make tile-lp`) is synthesized with a price on
  switching and leakage, laid out again at release 1.1's outline and pins,
  and its routed cells take slower threshold voltages wherever setup keeps
  15 ps at SS and hold keeps its 10 ps (7,179 cells). SLVT cells went from
  2,907 to 1,147.
- In the column-0 tiles the top ties `fres_in[8:0]` and `tres_in[8:0]`
  low, and flat timing drops the tile's paths that those constants block.
  The routed tile's power stage times every input with and without them,
  and the two OR2 cells that only the blocked paths from `fres_in[9]` and
  `tres_in[9]` use take SLVT twins, so that the view reads those inputs
  within 21.8 ps of flat timing at SS instead of 37.7 ps
  (`runs/view_flat_1_2.rst`). The tile then has 1,149 SLVT cells.
- The top (`fxc_top_lp`, `make top-lp`) is release 1.1's routed ECO top with
  release 1.2's tile: 16 cells on one path take a faster twin to meet the
  new tile's outputs, and 2,391 take a slower one. Sign-off's frozen check
  holds ports, pins, pin order, outline, clock tree, placement and logic to
  release 1.1: no cell added, removed or moved and no net routed again.
- Nothing else: bench, model and workload are release 1.1's and locked.

Power at TT on the workload, in mW (`make power-report`, sign-off runs
`fxc_tile_12`/`fxc_top_eco_02` and `fxc_tile_lp_03`/`fxc_top_lp_03`;
release 1.1's split in `runs/power_1_1.rst`):

| | Release 1.1 | Release 1.2 | Change |
|---|---|---|---|
| Block | 156.96 | 151.80 | -3.3% |
| Each tile | 12.233 | 11.821 | -3.4% |
| Top's own cells | 10.160 | 9.948 | -2.1% |
| Tile internal / switching / leakage | 6.698 / 5.501 / 0.034 | 6.525 / 5.276 / 0.021 | |
| Tile clock / sequential / combinational | 1.487 / 4.094 / 6.653 | 1.477 / 4.012 / 6.332 | |
| Top internal / switching / leakage | 6.294 / 3.826 / 0.040 | 6.125 / 3.813 / 0.009 | |
| Top clock / sequential / combinational | 2.482 / 3.627 / 4.051 | 2.477 / 3.626 / 3.844 | |
| Tile: delay lines | 0.990 | 0.903 | |
| Tile: coefficient registers | 0.938 | 0.942 | |
| Tile: tentative FIR / final FIR | 2.069 / 2.056 | 1.985 / 1.979 | |
| Tile: update accumulators | 3.688 | 3.563 | |
| Tile: clock gates and tree | 1.487 | 1.477 | |
| Tile: repair buffers | 0.728 | 0.717 | |
| Tile: chains, readback and configuration | 0.276 | 0.254 | |
| Top: repair buffers | 3.422 | 3.223 | |
| Top: clock gates and tree | 2.482 | 2.477 | |
| Top: units (inputs, FIFO, error units, output, packet port, parser, reset) | 4.256 | 4.247 | |
| Leakage at SS (0.63 V, 100 C), block, our own report | 3.20 | 1.94 | -39% |

The flops and the tile's clock tree take 5.5 mW of the tile's 11.8 mW, and
46% of the flops sit behind gates that the workload keeps open 86 to 90% of
the cycles, so no layout lever reaches that part. The analysis names what a
later release could take with RTL changes (finer gating, operand isolation).

Release 1.1 stays buildable from this checkout: `make release-1.1`
rebuilds its tile, release 1.0's top and the ECO top and holds them, with
the ECO top's abstract, to `eco/release_1_1.tsv` (18 of 18 files equal).
Release 1.1 is commit 1575e86 (tag `v1.1`, `runs/fxc_top_eco_02.rst`),
release 1.0 commit f67dd74 (tag `v1.0`, `runs/fxc_top_19.rst`). The routed
1.2 tile is in `doc/images/fxc_tile_lp_final.png`.

## Targets and results

Figures come from the release run, one `make signoff RELEASE=1` from a
clean clone of commit 0fa1a99 (`runs/fxc_top_lp_04.rst`): the sign-off runs
`fxc_tile_lp_04` and `fxc_top_lp_04` and our own checks on the same build,
unless the row names another run. The record runs `fxc_tile_lp_03` and
`fxc_top_lp_03` (`runs/fxc_top_lp_03.rst`) gave the same figures. Timing is at SS (0.63 V, 100 C) or FF with 5% OCV,
25 ps of setup and 8 ps of hold uncertainty, on sign-off's extracted
parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Block power, TT, workload (goal) | at most 141.3 mW | 151.80 mW, open | `fxc_top_lp_04` |
| Tile power, TT, workload (goal) | at most 11.0 mW | 11.821 mW, open | `fxc_tile_lp_04` |
| Throughput, cancelled samples per pair per 1,000 cycles | at least 1,000 | 1,000 | `fxc_top_lp_04` (bench `workload`) |
| Sample to cancelled sample | at most 13 cycles | 9 | `fxc_top_lp_04` |
| Final decision to farthest coefficient update | at most 17 cycles | 16 | `fxc_top_lp_04` |
| Residual crosstalk at s = 8, first to last of ten windows | fall of at least 20 dB | 34.6 dB | `fxc_top_lp_04` (bench `convergence`) |
| STEP with *s* of 0, 1 or 2 | illegal | refused, as in release 1.1 | `fxc_top_lp_04` (bench `step_range`) |
| Tile cells (24 taps) | plan 25,000, ceiling 50,000 | 19,972 | `fxc_tile_lp_04` |
| Tile outline, pins, abstract | release 1.1's | 103.68 x 51.84 um; abstract LEF equal byte for byte | `make check-abstract` |
| Block outline, pins, abstract | release 1.1's | 428.81 x 267.84 um; abstract LEF equal byte for byte | `make check-abstract` |
| Top against release 1.1's routed top ([frozen]) | ports, pins, pin order, outline, clock tree, placement, logic kept; no cell added, removed or moved, no net routed again | 0 changes; 2,384 cells resized (threshold twins) | `fxc_top_lp_04` |
| Tile setup slack, SS / FF | at least 0 | +16.4 / +173.0 ps | `fxc_tile_lp_04` |
| Tile hold slack, SS / FF | at least 0 | +28.0 / +9.6 ps | `fxc_tile_lp_04` |
| Tile clock insertion / skew, SS | at most 350 / 80 ps | 153.5 / 8.2 ps | `make check-lp-tile` |
| Tile declared against extracted latency | within 15 ps | within 0.1 ps at SS, TT and FF | `make check-lp-tile` |
| Tile routed utilization | 55 to 65% | 59.4% | `fxc_tile_lp_04` |
| Tile static IR drop | at most 1% | 0.21% (VDD), 0.24% (VSS) | `fxc_tile_lp_04` |
| Top setup slack, SS / FF | at least 0 | +20.5 / +293.4 ps | `fxc_top_lp_04` |
| Top hold slack, SS / FF | at least 0 | +24.5 / +1.9 ps (as in release 1.1) | `fxc_top_lp_04` |
| Top router violations, DRC markers beyond a stock block's | none | 0, 0 | `fxc_top_lp_04` |
| Static IR drop, top's grid, from bumps every 50 um | at most 2% | 1.45% (VDD), 1.15% (VSS) | `fxc_top_lp_04` |
| Block clock insertion, flat, SS | at most 600 ps | 376.6 ps | `make check-lp-top` |
| Block clock skew, flat, SS / TT / FF | at most 100 ps | 18.2 / 17.3 / 20.4 ps | `make check-lp-top` |
| Top's own register skew, flat, SS / TT / FF | our target 35 ps | 17.7 / 12.1 / 13.8 ps | `make check-lp-top` |
| Mean clock arrival, tile to tile hop, flat, SS / TT / FF | at most 35 ps | 8.2 / 6.6 / 6.7 ps | `make check-lp-top` |
| Tile view against flat timing, largest difference | within 25 ps | 23.5 / 17.0 / 13.1 ps at SS / TT / FF (at `scan_in[3]`); `fres_in[9]` of the column-0 tiles 21.8 ps at SS (37.7 ps before the context repair) | `make check-lp-top`, `runs/view_flat_1_2.rst` |
| Channels between tiles, keep-out | at most 10 um; nothing on M1 to M7 | 8.2 to 8.6 um; 60.05 x 179.28 um, nothing inside in the final DEF and GDS | `make check-lp-top` |
| SLVT share of cells, routed: tile, top, block | at most 32% | 5.4%, 0.6%, 5.1% | `make check-lp-top` |
| Scan chains | 4 per tile, 17 at the top | all 17 shift through the final netlists | `make check-lp-top` |
| Control outputs known after reset, four-state | no X | none X on RTL and netlist | `make check-lp-top` |
| Rebuilt release 1.1 | the same files | 18 of 18 equal | `make release-1.1`, release run |
| DRC windows covered | tile all 66; top every window with cells or wires | tile 66 of 66 on the repaired tile (default draw and seeds 1 to 5); top 875 of 1,161 on the layout it now has, all passing; 286 not drawn | `runs/drc_windows_1_2.rst` |

## Open

- The power goals: the tile at 11.821 mW against 11.0 and the block at
  151.80 mW against 141.3, after three attempts (a threshold swap on release
  1.1's routed tile, 12.01 mW; a netlist synthesized for power, laid out again
  with the swap, 11.82 mW; the same at a denser placement, 11.84 mW). Both
  rows stand in `tb/pending`, so neither level ends SIGNOFF PASS: the tile is
  OPEN on its goal, and the top on its goal and on the tile's verdict. Every
  other sign-off check passes at both levels.
- Hold at FF on the sample inputs stays +1.9 ps, since the top was not laid
  out again.
- The hand-off of release 1.2 is built with `HANDOFF_UNSIGNED=1`, and its
  manifest says that neither level is signed off.
- Sign-off's DRC runs on a sample of 10 um windows. All 66 windows of
  release 1.2's tile were drawn, on the tile before and after its context
  repair. At the top, fifteen runs (nine before the repair, less the 27
  windows that hold the two changed cells, and six after it) drew 875 of
  the 1,161 windows, all passing, and 286 were not drawn; each seed finds
  about 30 new windows. `runs/drc_windows_1_2.rst` maps the windows not
  drawn. The inside of each tile is checked in full at the tile, and the
  chip's DRC over the merged GDS must cover the rest.
- The levers that this release leaves: a threshold swap that undoes one cell
  at a time rather than a whole path, the top's clock tree and larger flops
  (bounds -0.62 and -0.14 mW, both need the frozen top to change), and RTL
  changes (finer gating, operand isolation), sized in `runs/power_1_1.rst`.
- From release 1.1 and still open: the mutant survivors within sign-off's
  bars and the three seed-1 survivors argued in `doc/design_review.rst`; the
  hand-off SDCs name one reference register per clock for all corners.

## Hand-off

`make handoff` builds `build/handoff/` from release 1.2's tile and top
without running any layout stage, and `make signoff` builds it too:

| Level | Views |
|---|---|
| `fxc_tile` | GDS, abstract LEF, Liberty at SS, TT and FF with the clock latency, netlist, SPEF at SS, TT and FF, SDC of the functional and shift modes |
| `fxc_top` | GDS with the tiles merged, abstract LEF with the pins, supply straps and keep-out, netlist, SPEF at SS, TT and FF, SDC of each mode |

`manifest.tsv` names the release, each file with its SHA-256, the commit
and the sign-off run and verdict of each level. Both abstract LEFs equal
release 1.1's byte for byte (`make check-abstract`, which compares outline,
pins, shapes and obstructions and refuses a moved pin in
`make check-abstract-bad`). `make check-handoff` reads every view back.
`doc/integration.rst` is what chip integration needs to place the block
four times.

## Running it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at release 1.1's tile, 1.0 top and ECO top, the lock and design
checks of release 1.2's tile and top (same RTL and bench), the ECO's bench
on release 1.0's RTL, release 1.1's and release 1.2's tile through
placement with the equivalence proof against the RTL, the early sign-off of
every level and the floorplan and scan checks. After the patched copy of the
ECO's RTL is written, its steps run in four lanes side by side (sign-off of
release 1.0 and 1.1's RTL, the ECO's and 1.2's tops, the tile's layout,
release 1.2's tile), each sign-off step on 5 cores. Other targets:

| Target | What it does |
|---|---|
| `make sim` | every testbench run in the simulator, with the three figures |
| `make synth-tile`, `make synth-top`, `make synth-tile-lp` | synthesis of each level |
| `make tile-lp`, `make top-lp` | release 1.2's tile and top to GDS and views |
| `make signoff` | release 1.2 from a clean checkout: every level to GDS, the sign-off runs, our checks and reports, and the hand-off; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` applies the release bars, `HANDOFF_UNSIGNED=1` builds the hand-off from levels that are not signed off |
| `make check-lp-tile`, `make check-lp-top`, `make report-lp` | our checks and reports on release 1.2's levels |
| `make power-report POWER_LEVEL=fxc_tile POWER_RUN=fxc_tile_lp` | power by unit, cell class and Vt, leakage at SS, clock gating and slack spread of a signed-off level; `make power-levers` bounds each layout lever |
| `make release-1.1`, `make check-release-1.1` | release 1.1 rebuilt and held to `eco/release_1_1.tsv` |
| `make check-abstract` | release 1.2's abstracts against release 1.1's |
| `make check-release-1.0` | the rebuilt tile, 1.0 top and abstract against release 1.0's hashes |
| `make eco-source`, `make synth-eco`, `make eco-layout` | the release 1.1 ECO |
| `make drc-windows`, `make drc-windows-lp` | the DRC windows that sign-off's runs have covered |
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
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench, as in release 1.0, and the pending list (`tb/pending`) |
| `eco/` | the release 1.1 ECO: RTL and bench patches, their make include, release 1.0's and 1.1's hashes |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow of each level, its hooks, the ECO stage, release 1.2's tile and top, and the hand-off |
| `designs/`, `signoff/` | the design descriptions and the sign-off configurations |
| `scripts/`, `tests/` | our own checks and their inputs |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool-specific recipes and scripts |
