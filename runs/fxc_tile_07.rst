fxc_tile_07: outline at 60% and sign-off
========================================

After ``fxc_tile_06`` the outline allows 8% of growth from the scan netlist
to the routed tile instead of 20%. The floorplan script then printed:

.. code-block:: text

   die:               103.680 x 51.840 um
   utilization:       54.8% at the start, 59.1% routed estimate

The flow ran again from the floorplan, since only floorplan and placement
settings had changed. The placed tile filled 56.6% of the core under a
target density of 0.61, and the routed tile 58.2%. The clock tree has 7 ps
of skew by the tree builder's own count. Detailed routing ended with no
violations, and the ECO stage again found nothing to repair.

The project's own checks all pass:

.. code-block:: text

   PASS  slow     max latency declared  145.1 ps, extracted  145.1 ps, difference  -0.0 ps (at most 15)
   PASS  fast     min latency declared   75.1 ps, extracted   75.2 ps, difference  -0.0 ps (at most 15)
   PASS  slow     clock insertion  152.4 ps, at most 350 ps (2227 registers)
   PASS  slow     clock skew         9.8 ps, at most 80 ps (2227 registers)
   PASS  utilization 58.2% of the core (cells and taps), band 55 to 65%
   PASS  SLVT share 14.1% (2907 of 20615 cells), at most 32%

The first whole sign-off run passed every check but ``record``, because
``runs/signoff.csv`` had no row for the tile yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fxc_tile: run once with --record, and commit it
   SIGNOFF FAIL fxc_tile (not signed off): 26 passed; failed: record; ...

A second run on the same layout with ``--record`` wrote the 15 figures to
``runs/signoff.csv`` and ended with ``SIGNOFF PASS fxc_tile``. The ECO
script was then tidied, which reran the ECO stage and streamed the GDS
again with the same database, DEF and SPEF. A third whole run on those final
files compared its figures with the record and ended with
``SIGNOFF PASS fxc_tile: 27 passed``. Its slack and clock lines:

.. code-block:: text

   pass setup/func/SS | 0.04106 ns (at least 0), u_update.step_q[12][1]$_SDFF_PP0_/QN to u_update.g_acc[12].acc[22]$_SDFF_PP0_/D
   pass hold/func/FF | 0.008642 ns (at least 0), tres_in[0] to tres_out[0]$_DFF_P_/D
   pass slew/func/TT | 25.712 ps (at most 60), u_final.line[76]$_SDFF_PP0_/CLK; 0 of 2227 pins over
   pass port_skew/func/SS/clk | 0.0035068 ns (at most 0.05), u_tentative.line[2]$_SDFF_PP0_/CLK at 0.1613, mean 0.1578; 0 of 112 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_tile_06``
     - ``fxc_tile_07``
   * - Die (µm)
     - 109.08 x 54.54
     - 103.68 x 51.84
   * - Utilization, routed
     - 52.4%
     - 58.2%
   * - Cell area (µm²)
     - 3,033
     - 3,042
   * - Setup WNS at SS (ps)
     - +33.6
     - +41.1
   * - Setup WNS at FF (ps)
     - not measured
     - +188.7
   * - Worst hold slack (ps)
     - +10.5 (FF)
     - +8.6 (FF)
   * - Clock insertion at SS (ps)
     - 157.2
     - 152.4
   * - Clock skew at SS (ps)
     - 12.1
     - 9.8
   * - SLVT share
     - 16.8%
     - 14.1%
   * - Router violations
     - 0
     - 0

Slack and the FF column of ``fxc_tile_07`` are sign-off's; the rest of it
and all of ``fxc_tile_06`` come from the flow and the project's checks. The
slowest pin slew at SS is 304 ps against the 320 ps limit, at the input of
the repair buffer ``rebuffer867``, so that pin has little margin left.

The repair branch of the ECO stage had not run in the flow, since there was
nothing to repair. It was run once on this database with the clock cut to
940 ps, into a scratch folder. It repaired 69 setup endpoints by resizing 92
cells, legalized with the other cells locked, routed the changed nets to no
violations and placed the fill again. That result was not timed again and
was not kept.

Global routing still reports 56 gcell edges over the capacity that the layer
adjustments leave, all with free tracks, and the detailed router closes them.
