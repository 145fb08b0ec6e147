fxc_tile_10: the tile in the release 1.0 run
============================================

The tile's part of the release run (``fxc_top_19``, commit f67dd74, one
``make signoff RECORD=1`` from a clean checkout). The tile's RTL and flow
are those of ``fxc_tile_09``, and the layout came out the same: the final
DEF, netlist and SPEF are byte for byte those of the tile built in the
working repository from the flow before the hooks were shared.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  tile-checks

The new goal on the die area (at most 5,375 µm²) passed with 5,374.8 µm².
``lock`` is not applicable in a clone outside the project's folder, and
passed in the working repository. From the tile's sign-off report:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 66 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 26 (all): rtl/fxc_coef_update.sv:130: u_update.g_acc[0].acc[1] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 31)
           note: survivor 94 (control): rtl/fxc_coef_update.sv:100: rst_q stuck at 0 as the condition of 'step_valid <= 1'b0;', in the logic of u_update.step_valid
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed

Our checks of the routed tile:

.. code-block:: text

   PASS  slow     max latency declared  145.1 ps, extracted  145.1 ps, difference  -0.0 ps (at most 15)
   PASS  slow     clock insertion  152.4 ps, at most 350 ps (2227 registers)
   PASS  slow     clock skew         9.8 ps, at most 80 ps (2227 registers)
   PASS  fxc_tile utilization 58.2% of the core (cells and taps), band 55 to 65%
   PASS  fxc_tile SLVT share 14.1% (2907 of 20615 cells), at most 32%

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_tile_10``
   * - Setup WNS, SS / TT / FF (ps)
     - +41.1 / +162.8 / +188.7
   * - Hold WNS, SS / TT / FF (ps)
     - +27.0 / +17.0 / +8.6
   * - Cell area (µm²), utilization
     - 3,041.6, 58.2%
   * - Static IR drop
     - 0.25%
   * - Power at TT, workload (mW)
     - 12.23
   * - Mutants caught, all / control
     - 96.7% / 95%

Survivor 94 is equivalent under every reset the interface allows, as
``doc/design_review.rst`` (Surviving mutant of the tile) argues edge by
edge, and stays listed. Survivor 26 drops bit 1 of tap 0's accumulator,
which weighs 2\ :sup:`−15` of a coefficient step. A run of 100,000 cycles
at *s* = 10 on a copy with that bit stuck at 0 still passed, because the
loop corrects the small bias before it reaches the coefficient's 16 bits.
No test that fits the bench's 40 seconds was found, and it stays listed.
