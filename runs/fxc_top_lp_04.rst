fxc_top_lp_04: release 1.2 after the context repair, one make signoff from a clean clone
========================================================================================

Release 1.2 is commit 0fa1a99: the first release commit b98828a
(``runs/fxc_top_lp_02.rst``) with the tile's context repair
(``runs/view_flat_1_2.rst``) and the figures of the record runs
``fxc_tile_lp_03`` and ``fxc_top_lp_03``. We cloned it beside the working
repository, so that sign-off's lock compares the locked files, and ran
``make signoff RELEASE=1 HANDOFF_UNSIGNED=1`` once, with the release bars
at both levels, then ``make release-1.1`` and the bad cases of the two
comparisons (``check-release-1.1-bad``, ``check-abstract-bad``). The run
laid out release 1.2's tile (``fxc_tile_lp_04``), release 1.1's tile,
release 1.0's top and the ECO on the way, and release 1.2's top
(``fxc_top_lp_04``), signed off both levels, ran our checks and built the
hand-off, in 82 minutes beside a background DRC seed run:

.. code-block:: text

   tile-layout PASS
   tile-checks PASS
   top-layout PASS
   tile-signoff FAIL
   top-signoff FAIL
   top-checks PASS
   handoff PASS
   5 passed, 2 failed

Release 1.2 is not signed off. Each failure is a power goal that stands
open in ``tb/pending``, and nothing else failed. Against the first release
run, our checks now pass in full.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL fxc_tile_lp (not signed off): 27 passed; failed: goals
           fail power_mw: 11.821 (at most 11)
   SIGNOFF FAIL fxc_top_lp (not signed off): 29 passed; failed: levels, goals
           fail fxc_tile: build/signoff/fxc_tile_lp/report.json says FAIL
           fail power_mw: 151.8 (at most 141.3)

Under the release bars an open row fails, so the tile fails on its power
goal alone, and the top on its power goal and on the tile's verdict. The
``record`` check compared every figure with ``runs/signoff.csv`` and
passed (20 items at the tile, 21 at the top). From the top's run: frozen 7
of 7 items (no change to ports, pins, pin order, outline, clock tree,
placement or logic), goals on cells added, removed and moved and nets
routed again all 0, slack 36 of 36 items (setup +20.5 ps at SS, hold
+1.9 ps at FF on ``smp_data``, as in release 1.1), mutants, power, IR, LVS
and DRC (233 of the 1,161 windows) passed.

Our checks
----------

``check-lp-tile`` and ``check-lp-top`` passed, the view against flat timing
included:

.. code-block:: text

   PASS  slow    setup input   1056 pins, largest difference  +23.5 ps at u_tile_r0_c1/scan_in[3] (view 661.8, flat 685.3), 0 over 25 ps
   PASS  typical setup input   1056 pins, largest difference  +17.0 ps at u_tile_r0_c1/scan_in[3] (view 767.7, flat 784.7), 0 over 25 ps

Hand-off and release 1.1
------------------------

The hand-off was built from the 1.2 levels with ``HANDOFF_UNSIGNED=1``. Its
manifest names release 1.2 and commit 0fa1a99 (tree clean), and gives both
levels as not signed off. Its read-back passed, and both abstracts equal
release 1.1's byte for byte (``check-abstract``). ``make release-1.1``
rebuilt release 1.1 in the same build and found 18 of 18 files equal to
``eco/release_1_1.tsv``. ``check-release-1.1-bad`` refused a DEF with one
byte changed, and ``check-abstract-bad`` refused its six bad cases.
