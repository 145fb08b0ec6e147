fxc_top_lp_02: release 1.2, one make signoff from a clean clone
===============================================================

Release 1.2 is commit b98828a. We cloned it beside the working repository,
so that sign-off's lock compares the locked files, and ran
``make signoff RELEASE=1 HANDOFF_UNSIGNED=1`` once, with the release bars
at both levels, then ``make release-1.1`` and the bad cases of the two
comparisons. The run laid out release 1.2's tile (``fxc_tile_lp_02``),
release 1.1's tile, release 1.0's top and the ECO on the way, and release
1.2's top (``fxc_top_lp_02``), signed off both 1.2 levels, ran our checks
and built the hand-off, in 107 minutes:

.. code-block:: text

   tile-layout PASS
   tile-checks PASS
   top-layout PASS
   tile-signoff FAIL
   top-signoff FAIL
   top-checks FAIL
   handoff PASS
   4 passed, 3 failed

Release 1.2 is not signed off. Each failure is an item that stands open in
``tb/pending``, and nothing else failed.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fxc_tile_lp (not signed off): 27 passed; failed: goals
           fail power_mw: 11.821 (at most 11)
   SIGNOFF FAIL fxc_top_lp (not signed off): 29 passed; failed: levels, goals
           fail power_mw: 151.8 (at most 141.3)
           fail fxc_tile: build/signoff/fxc_tile_lp/report.json says FAIL

Under the release bars an open row fails, so the tile fails on its power
goal alone, and the top on its power goal and on the tile's verdict. Every
figure of both runs equals the record runs ``fxc_tile_lp_01`` and
``fxc_top_lp_01`` (``record`` 20 and 21 items; only the RTL simulation's
seconds differ). From the top's report:

.. code-block:: text

   frozen   ports, pins, pin_order, outline, clock_tree, placement, logic: 0 changes
   goals    cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 0 (each at most 0)
   equiv    4919 of 4919 registers' next states proved equal to the synthesised netlist
   slack    setup/func/SS 0.020462 ns, u_tile_r1_c2/fres_out[9] to u_error_unit_r1.error_q[4]$_DFF_P_/D
            hold/func/SS 0.024536 ns; hold/func/FF 0.001871 ns on smp_data, as in release 1.1
   mutants  all 100 % (30 of 30), control 90 % (18 of 20), as in release 1.1
   drc      pass, on 233 of the die's 1161 windows
   power    151.8 mW on the run test=workload, the twelve tiles' 141.85 mW included
   ir       VDD 1.45 %, VSS 1.15 % (at most 2)

Our checks
----------

``check-lp-tile`` passed. ``check-lp-top`` failed on the view against flat
timing alone, which stands in ``tb/pending``:

.. code-block:: text

   FAIL  slow    setup input   1056 pins, largest difference  +37.7 ps at u_tile_r2_c0/fres_in[9] (view 266.4, flat 304.1), 8 over 25 ps
   FAIL  typical setup input   1056 pins, largest difference  +25.2 ps at u_tile_r2_c0/fres_in[9] (view 477.1, flat 502.3), 4 over 25 ps

The cause, found after the release, is the top's tie cells on the low bits
of those tiles' inputs, which flat timing carries into the tile; with them
taken off, the same files agree within 23.5 ps (``runs/view_flat_1_2.rst``).
A repair in the tile then closed it, and the release was run again
(``runs/fxc_top_lp_04.rst``).

Every other check of the top passed: flat clock (block skew 18.2 ps at SS,
top registers 17.7 ps, tile hops 8.2 ps), scan shift through all 17
chains, the four-state reset, SLVT share, keep-out and channels on the
final DEF and GDS, and each bad case was refused.

Hand-off and release 1.1
------------------------

The hand-off was built from the 1.2 levels with ``HANDOFF_UNSIGNED=1``. Its
manifest names release 1.2 and commit b98828a (tree clean) and gives both
levels as NOT SIGNED OFF: SIGNOFF FAIL. Its read-back passed, and both
abstracts equal release 1.1's byte for byte (``check-abstract``).
``make release-1.1`` rebuilt release 1.1 in the same build and found 18 of
18 files equal to ``eco/release_1_1.tsv``. ``check-release-1.1-bad``
refused a DEF with one byte changed, and ``check-abstract-bad`` refused a
moved pin, a renamed pin, an unknown statement, a missing macro and a
missing file.
