fxc_top_eco_02: release 1.1, one make signoff from a clean clone
================================================================

Release 1.1 is commit 1575e86. We cloned it beside the working repository,
so that sign-off's lock compares the locked limits, and ran
``make signoff RELEASE=1`` once, with the release bars at every level. The
run rebuilt the tile (``fxc_tile_12``) and release 1.0's top
(``fxc_top_20``) from the RTL, laid out the ECO on that top
(``fxc_top_eco_02``), signed off all three, ran our checks on both tops and
built the hand-off from the ECO top, in 116 minutes:

.. code-block:: text

   tile-layout PASS
   tile-checks PASS
   top-layout PASS
   eco-layout PASS
   tile-signoff PASS
   top-signoff PASS
   eco-signoff PASS
   floorplan-checks PASS
   timing-reports PASS
   eco-checks PASS
   eco-bench PASS
   hierarchy-checks PASS
   release-1.0 PASS
   handoff PASS

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fxc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fxc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the three runs lay within the record's 2% of
``runs/signoff.csv`` (``record`` 20, 21 and 21 items), and nothing was
open. From the ECO top's report:

.. code-block:: text

   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals    cells_added 3 (at most 3), cells_removed 0 (at most 0), cells_moved 0 (at most 0), nets_rerouted 11 (at most 11)
   equiv    4919 of 4919 registers' next states proved equal to the synthesised netlist
   slack    setup/func/SS 0.081967 ns, u_tile_r0_c2/fres_out[8] to u_error_unit_r0.error_q[1]$_DFF_P_/D
            hold/func/FF 0.001871 ns, smp_data[15] to u_sample_input.port_data_q[15]$_DFF_P_/D
   mutants  all 100 % (30 of 30, 1 proved equivalent), control 90 % (18 of 20); survivors 95 and 107, as at the 1.0 top
   coverage lines 99.427 % (347 of 349), branches 99.27 % (136 of 137); not fxc_parser.sv:198, the state case's default
   drc      pass, on 233 of the die's 1161 windows
   power    156.96 mW on the run test=workload, the twelve tiles' 146.8 mW included
   ir       VDD 1.50 %, VSS 1.19 % (at most 2)

Release 1.0 rebuilt
-------------------

The tile and the 1.0 top that the run rebuilt, and the 1.0 top's
abstract, equal release 1.0's build (``make check-release-1.0``):

.. code-block:: text

   PASS  fxc_tile/final/fxc_tile.v            f5ce54857a302eee  equal, byte for byte
   PASS  fxc_tile/final/fxc_tile.gds          9030ce15d5887303  equal, time stamps aside
   PASS  fxc_tile/views/fxc_tile.lef          2d170f24cf9eb890  equal, byte for byte
   PASS  fxc_tile/views/fxc_tile_slow.lib     654cd4d1a00a1a6e  equal, byte for byte
   PASS  fxc_top/final/fxc_top.v              a7ff8b288b5f77d0  equal, byte for byte
   PASS  fxc_top/final/fxc_top.def            83cd750182392cec  equal, byte for byte
   PASS  fxc_top/final/fxc_top.spef           25a1062daf39150e  equal, date line aside
   PASS  fxc_top/final/fxc_top.gds            25a057366a24c8d0  equal, time stamps aside
   PASS  handoff_1_0/fxc_top/fxc_top.lef      1c1fc9680e3868a4  equal, byte for byte

All 15 rows passed, the tile's DEF, SPEF and typical and fast Liberty and
both levels' sign-off SPEF among them. The netlist and LEF hashes are
those of the release 1.0 manifest. The bad case passed a GDS with new time
stamps and refused one with a coordinate moved by one unit.

Own checks of the ECO top
-------------------------

On sign-off's extraction of the ECO top, the same figures as release
1.0's top to the last digit shown:

.. code-block:: text

   PASS  slow    setup input   1056 pins, largest difference  +22.1 ps at u_tile_r3_c0/tres_in[9] (view 363.3, flat 385.4), 0 over 25 ps
   PASS  slow    clk      block skew        20.3 ps, at most 100 ps (31339 registers)
   PASS  slow    clk      top skew          17.7 ps, at most 35 ps (4615 registers, latest u_align_fifo.g_entry[8].g_row[1].row_q[1]$_DFF_P_/CLK)
   PASS  slow    clk      tile hops          8.2 ps, at most 35 ps (8 hops, largest from u_tile_r1_c1 to u_tile_r1_c2)
   PASS  chain 16: 1720 bits out after 304 cycles, not inverted
   PASS  fxc_top SLVT share 5.6% (970 of 17174 cells), at most 32%
   PASS  keep-out in GDS    60.048 x 179.280 um from (368.766, 88.560): no shape on M1 to M7 or V1 to V6 inside

All 17 chains shifted through the ECO netlist, and the four-state reset
check found no unknown control output on the patched RTL and on the ECO
netlist with the tile netlists. The ECO's bench passed all 12 entries,
and step_range failed on release 1.0's RTL as it must:

.. code-block:: text

   PASS  packets,step_range                       657 ms
   PASS  step_range                           fails on release 1.0: ERROR cycle 526, step_range: step exponent 0 taken by tile 4: cs_data 047ece3442c7, model 047ece33f2c7, 24 cycles after the request

Hand-off
--------

``make handoff`` built the hand-off from the tile and the ECO top, and its
read-back passed (44 passed, 0 failed). Each SDC timed every port as the
project's SDC at SS, TT and FF, and read alone in a copy of the folder it
set the same constraints. The manifest names the release, the commit
(tree clean) and the sign-off run of each level:

.. code-block:: text

   # release	1.1: release 1.0 with the ECO that refuses STEP exponents below 3 (eco/, runs/fxc_top_eco_01.rst)
   # commit	1575e868d25e63bf3123cec1aa3fbabaeb542b9a	tree clean
   # sign-off fxc_tile	fxc_tile	SIGNOFF PASS	28 of 34 checks passed
   # sign-off fxc_top	fxc_top_eco	SIGNOFF PASS	31 of 34 checks passed
   fxc_tile/fxc_tile.gds          42f50b966cf6e9bb   release 1.0's but for time stamps
   fxc_tile/fxc_tile.lef          2d170f24cf9eb890   as in release 1.0
   fxc_tile/fxc_tile_slow.lib     654cd4d1a00a1a6e   as in release 1.0
   fxc_tile/fxc_tile_typical.lib  0dfb6ad05f5ed67d   as in release 1.0
   fxc_tile/fxc_tile_fast.lib     1e4778ddd7a9ce15   as in release 1.0
   fxc_tile/fxc_tile.v            f5ce54857a302eee   as in release 1.0
   fxc_top/fxc_top.gds            5d3e9a544a4c6bfb
   fxc_top/fxc_top.v              af252d89e5419f39
   fxc_top/fxc_top.lef            1c1fc9680e3868a4   as in release 1.0
   fxc_top/fxc_top_func.sdc       47a10882a90ab6c5
   fxc_top/fxc_top_shift.sdc      e4b9df9c90707d07

The tile's views, netlist and LEF are byte for byte release 1.0's, and its
GDS differs from release 1.0's only in the time stamps that each GDS write
sets. The SPEFs and SDCs differ from release 1.0's hand-off: the sign-off
SPEFs carry their date, and the SDCs now stand alone.

Not checked
-----------

Sign-off's DRC drew 233 of the top's 1,161 windows in this run. With the
default draw and seeds 1 and 2 of ``fxc_top_eco_01`` the ECO top has 441
windows checked, and 720 were never drawn.
