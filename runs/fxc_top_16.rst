fxc_top_16: second whole make signoff, every check passing
==========================================================

``make signoff RECORD=1 THREADS=8`` ran on a fresh clone of commit 334ef59
with an empty build folder, after the clock tree was held in place through
the repair that follows it (``fxc_top_15``). It took 90 minutes, 58 of
them in the top's drc. Both sign-off runs and all our own checks passed.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  tile-checks
   PASS  top-layout
   PASS  top-signoff
   SIGNOFF PASS fxc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  floorplan-checks
   PASS  hierarchy-checks
   7 passed, 0 failed

From the top's sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 105 (control): rtl/fxc_packet_port.sv:103: u_packet_port.port_open stuck at 1 in 'pkt_in_valid & port_open', in the logic of u_packet_port.u_in_fifo.wr_valid

Our own checks across the hierarchy:

.. code-block:: text

   PASS  slow    setup input   1056 pins, largest difference  +22.1 ps at u_tile_r3_c0/tres_in[9] (view 333.8, flat 356.0), 0 over 25 ps
   PASS  slow    hold  input   1056 pins, largest difference  +16.3 ps at u_tile_r0_c2/scan_in[2] (view 225.6, flat 241.9), 0 over 25 ps
   PASS  slow    hold  inputs together: 2008 pins, largest change  -26.6 ps at u_tile_r1_c0/fres_in[25], 0 met paths missed
   PASS  slow    clk      block insertion  500.6 ps, at most 600 ps (31334 registers)
   PASS  slow    clk      block skew        55.7 ps, at most 100 ps (31334 registers)
   PASS  typical clk      block skew        50.7 ps, at most 100 ps (31334 registers)
   PASS  fast    clk      block skew        51.4 ps, at most 100 ps (31334 registers)
   SCAN SHIFT PASS  17 chains
   X RESET PASS  cs_valid, pkt_in_ready and pkt_out_valid known in all 400 samples after reset

Every bad-input target refused its input.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_top_14``
     - ``fxc_top_16``
   * - Setup WNS, SS / TT / FF (ps)
     - +78.3 / +256.5 / +288.6
     - +67.5 / +231.8 / +275.9
   * - Hold WNS, SS / TT / FF (ps)
     - +21.5 / +13.0 / +4.5
     - +33.8 / +20.7 / +8.1
   * - Block clock skew, flat, SS / TT / FF (ps)
     - 107.6 / 82.1 / 71.2
     - 55.7 / 50.7 / 51.4
   * - Block clock insertion, flat, SS (ps)
     - 540.5
     - 500.6
   * - Top's own registers, flat spread at SS (ps)
     - 81.1
     - 50.9
   * - Mean clk arrival at the top's registers, SS / TT / FF (ps)
     - 446.6 / 335.2 / 272.9
     - 442.3 / 331.0 / 269.6
   * - Cell area (µm²)
     - 3,745.9
     - 3,838.9
   * - Static IR drop from the bumps
     - 1.51%
     - 1.51%
   * - Power of the workload (mW)
     - 157.1
     - 157.2
   * - Mutants caught, all / control
     - 100% / 95%
     - 100% / 95%
   * - Failed checks
     - our flat block skew at SS
     - none

Cell area rose by 93 µm² (2.5%), which we did not trace. Our 35 ps target
for the top's own registers is still missed (50.9 ps at SS). ``lock`` was
not applicable in the clone, for the same reason as in ``fxc_tile_08``. Run
on its own in the working repository, it passed at both levels.
