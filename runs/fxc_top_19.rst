fxc_top_19: release 1.0
=======================

``make signoff RECORD=1 THREADS=8`` ran on a fresh clone of commit f67dd74
with an empty build folder. It rebuilt both levels from the RTL to GDS,
ran the sign-off command at both levels, all our checks and reports, and
built the hand-off, in 102 minutes, 59 of them in the top's DRC deck. Its
tile is ``fxc_tile_10``. Every step passed, and ``signoff/pending`` is
empty. This is release 1.0, tagged ``v1.0``.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  tile-checks
   PASS  top-layout
   PASS  top-signoff
   SIGNOFF PASS fxc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  floorplan-checks
   PASS  hierarchy-checks
   PASS  timing-reports
   PASS  handoff
   9 passed, 0 failed

``lock`` is not applicable in a clone outside the project's folder, and
passed at both levels in the working repository. ``record`` wrote the
figures to ``runs/signoff.csv``, which is why the hand-off's manifest
finds that one file changed against the commit. Two runs before this one
were stopped: one found that sign-off's design check refuses a bench bound
inside the design (b93f5ee moved the synchronizer jitter into a check of
its own), and the next found the gate-level bench taking a power-up word
of the response FIFO for a response (a7ffb9c).

Sign-off of the top
-------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): rtl/fxc_packet_port.sv:45: 'request_age_q != '1' stuck at 1, in the logic of u_packet_port.request_age_q
           note: survivor 107 (control): rtl/fxc_packet_port.sv:117: u_packet_port.port_open stuck at 1 in 'pkt_in_valid & port_open', in the logic of u_packet_port.u_in_fifo.wr_valid
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed

The tile's report is in ``fxc_tile_10``. Survivor 107 is caught by our
synchronizer jitter run on a copy of the RTL (below), which sign-off's
mutant runs cannot use. Survivor 95 lets the request counter wrap, so a
core reset's request is cleared up to 31 cycles later and the port
reopens that much later, which no bound of the interface excludes.

Our checks
----------

.. code-block:: text

   PASS  fxc_tile SLVT share 14.1% (2907 of 20615 cells), at most 32%
   PASS  fxc_top SLVT share 5.6% (967 of 17171 cells), at most 32%
   PASS  block SLVT share 13.6% (12 x 2907 + 967 of 12 x 20615 + 17171 = 35851 of 264551 cells), at most 32%
   PASS  channels               8.208 to 8.640 um between tiles, limit 10 um
   PASS  keep-out size          60.048 x 179.280 um from (368.766, 88.560), 2.00 tile outlines
   PASS  keep-out cells         no cell inside
   PASS  keep-out wires         none on M1 to M7 inside, of 18235 routed nets
   PASS  keep-out vias          none on M1 to M7 inside, of 18235 routed nets
   PASS  keep-out special wires none on M1 to M7 inside, of 122256 special shapes
   PASS  keep-out fill          none on M1 to M7 inside, of 0 fill shapes
   PASS  keep-out pins          none on M1 to M7 inside, of 192 pins
   PASS  keep-out in GDS    60.048 x 179.280 um from (368.766, 88.560): no shape on M1 to M7 or V1 to V6 inside
   PASS  slow    clk      block insertion  376.6 ps, at most 600 ps (31339 registers)
   PASS  slow    clk      block skew        20.3 ps, at most 100 ps (31339 registers)
   PASS  slow    clk      top skew          17.7 ps, at most 35 ps (4615 registers)
   PASS  slow    clk      tile hops          8.2 ps, at most 35 ps (8 hops, largest from u_tile_r1_c1 to u_tile_r1_c2)
   PASS  typical clk      top skew          12.1 ps, at most 35 ps
   PASS  typical clk      tile hops          6.6 ps, at most 35 ps
   PASS  fast    clk      top skew          13.8 ps, at most 35 ps
   PASS  fast    clk      tile hops          6.7 ps, at most 35 ps
   SCAN SHIFT PASS  17 chains
   X RESET PASS  cs_valid, pkt_in_ready and pkt_out_valid known in all 400 samples after reset
   PASS  reset_jitter passed on every seed of the RTL
   reset_jitter refused a request FIFO that takes words while the port is closed, on 5 seeds, as it should.

Every bad-input target refused its input. The keep-out is checked on the
final DEF (with the box taken from the floorplan's blockages, which the
stock final report drops) and in the merged GDS.

Tile's view against flat timing
-------------------------------

The largest difference at a tile pin, flat less view, with every gate
input timed alone. The limit is 25 ps. A third flat run with inputs that
carry one signal switching together missed no met path.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - SS
     - +22.1 ps
     - +16.5 ps
     - +16.2 ps
     - +16.2 ps
   * - TT
     - +15.2 ps
     - +12.3 ps
     - +12.0 ps
     - +12.0 ps
   * - FF
     - +11.6 ps
     - +9.7 ps
     - +9.5 ps
     - +9.5 ps

Worst paths
-----------

From ``make report-worst-paths``, timed as sign-off times each level. In
shift mode the hold paths are the functional ones and setup has more
than 870 ps to spare, so only the functional mode is shown.

.. code-block:: text

   fxc_tile func, setup at SS
    1  slack  33.05  depth 19  u_update.step_q[12][1] -> u_update.g_acc[12].acc[22]   FAx1 carry chain, 65 + 65 ps
    2  slack  35.05  depth 19  u_final.line[84] -> u_final.group_q[5][16]             AO33x2 88 ps, AO332x1 86 ps
    3  slack  35.68  depth 20  u_final.line[84] -> u_final.group_q[5][12]
    4  slack  36.31  depth 19  u_final.line[84] -> u_final.group_q[5][11]
    5  slack  36.89  depth 22  u_final.line[90] -> u_final.group_q[5][19]             FAx1 sums 79 + 76 ps
   fxc_tile func, hold at FF
    1  slack   8.13  depth  2  tres_in[0] -> tres_out[0]                              AO21x1 19 ps, input buffer 13 ps
    2  slack   9.71  depth  3  rdbk_tap[4] -> u_update.tap_q[4]                       two hold buffers
    3  slack   9.93  depth  3  rst -> rst_q
    4  slack  10.60  depth  2  cfg_mu[1] -> u_update.mu_q[1]
    5  slack  10.79  depth  3  tres_in[9] -> tres_out[9]
   fxc_top func, setup at SS
    1  slack  81.87  depth 18  u_tile_r0_c2 fres_out[8] -> u_error_unit_r0.error_q[1]  tile clock to output 321 ps, AND3x1 67 ps
    2  slack  95.93  depth 18  u_tile_r0_c2 -> u_error_unit_r0.error_q[5]
    3  slack  96.55  depth 18  u_tile_r0_c2 -> u_error_unit_r0.error_q[4]
    4  slack 103.93  depth 18  u_tile_r0_c2 -> u_error_unit_r0.error_q[7]
    5  slack 104.21  depth 18  u_tile_r0_c2 -> u_error_unit_r0.error_q[3]
   fxc_top func, hold at FF
    1  slack   1.01  depth  2  smp_data[15] -> u_sample_input.port_data_q[15]      input buffer 21 ps, repair buffer 16 ps
    2  slack   1.46  depth  2  smp_data[5] -> u_sample_input.port_data_q[5]

What limits them:

- The tile's setup paths are the update's 32-bit accumulate, a carry
  chain of full adders in one cycle as the plan requires, and the final
  residual's adder tree behind the 4:1 group select.
- The tile's hold paths are its ports, with no outside delay at the fast
  corner, so hold buffers carry them.
- The top's setup paths are the error units, which take the final
  residual from the tile's clock to output (321 ps in the tile's view) and
  then the slicer.
- The top's hold paths are the sample inputs, which the constraints give
  0 ps of outside delay against the mean clock arrival, so the margin is
  what the input buffer and the repair add. Sign-off reads +1.9 ps there,
  our timer +1.0 ps; the flow repairs with 10 ps in hand on its own
  estimate.

Hand-off
--------

``make handoff`` copied the views and wrote the block's abstract and the
manifest, and its read-back passed (56 passed, 0 failed). Afterwards
``make check-handoff-bad`` in the same build refused a copy whose tile GDS
lacks a cell:

.. code-block:: text

   FAIL  fxc_tile           GDS cells      fxc_tile.gds: 1 unresolved cell references, such as SDFHx1_ASAP7_75t_L; 0 empty cells
   Read-back: 55 passed, 1 failed
   The read-back refused the tile GDS with a missing cell, as it should.

From the manifest (SHA-256, first 16 digits):

.. code-block:: text

   # commit        f67dd74589269d5f6ee47a9c6e20fc1fb330c53b   tree modified: 1 paths differ from the commit
   # sign-off fxc_tile   SIGNOFF PASS   26 of 34 checks passed   2026-12-20 13:57 UTC   signoff 1.6d
   # sign-off fxc_top    SIGNOFF PASS   28 of 34 checks passed   2026-12-20 15:05 UTC   signoff 1.6d
   # parasitics          sign-off extraction at SS, TT and FF
   fxc_tile/fxc_tile.gds          ced0979083d9d582
   fxc_tile/fxc_tile.lef          2d170f24cf9eb890
   fxc_tile/fxc_tile_slow.lib     654cd4d1a00a1a6e
   fxc_tile/fxc_tile_typical.lib  0dfb6ad05f5ed67d
   fxc_tile/fxc_tile_fast.lib     1e4778ddd7a9ce15
   fxc_tile/fxc_tile.v            f5ce54857a302eee
   fxc_tile/fxc_tile_SS.spef      916c80ec9a15791d   (TT and FF the same: one set of RC rules)
   fxc_tile/fxc_tile_func.sdc     023caaf5ee04542b
   fxc_tile/fxc_tile_shift.sdc    c108412bb7913c86
   fxc_top/fxc_top.gds            47977cba720de5f6
   fxc_top/fxc_top.lef            1c1fc9680e3868a4
   fxc_top/fxc_top.v              a7ff8b288b5f77d0
   fxc_top/fxc_top_SS.spef        be1203c20e56b408   (TT and FF the same)
   fxc_top/fxc_top_func.sdc       05ccfc5283365d08
   fxc_top/fxc_top_shift.sdc      153f32acd76c0b6b

The same top, laid out again in the working repository from the same
commit's netlist, wrote the same final DEF, netlist and SPEF, and an equal
GDS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - ``fxc_top_16``
     - ``fxc_top_19``
   * - Setup WNS, SS / TT / FF (ps)
     - +67.5 / +231.8 / +275.9
     - +82.0 / +248.5 / +293.4
   * - Hold WNS, SS / TT / FF (ps)
     - +33.8 / +20.7 / +8.1
     - +24.5 / +11.3 / +1.9
   * - Block clock insertion and skew, flat, SS (ps)
     - 500.6, 55.7
     - 376.6, 20.3
   * - Top's own registers, flat spread, SS / TT / FF (ps)
     - 50.9 / - / -
     - 17.7 / 12.1 / 13.8
   * - Mean clk arrival, SS / TT / FF (ps)
     - 442.3 / 331.0 / 269.6
     - 340.2 / 258.6 / 212.7
   * - Port skew on clk (ps)
     - not recorded
     - 6.8
   * - Synthesized cells, top
     - 10,182
     - 10,387
   * - Cell area (µm²)
     - 3,838.9
     - 3,472.8
   * - Static IR drop, VDD / VSS
     - 1.51% / -
     - 1.50% / 1.19%
   * - Power of the workload at TT (mW)
     - 157.2
     - 157.0
   * - Mutants caught, all / control
     - 100% / 95%
     - 100% / 90%
   * - Failed checks
     - none
     - none

Hold at FF fell to +1.9 ps on the sample input ports. It passes, but with
little to spare: an equalizer register clocked later than the mean
arrival takes the difference straight out of this margin, as the
integration notes say.
