fxc_top_23: the release runs of release 2.0
===========================================

Rehearsal: fxc_tile_15 and fxc_top_22
-------------------------------------

One ``make signoff RELEASE=1`` from a clean clone of d1c2741, beside the
working repository, with its own build folder. Both levels signed off
under the release bars, and the tile's and top's final DEFs equal the
record run's byte for byte.

.. code-block:: text

   PASS  tile-layout
   PASS  tile-checks
   PASS  top-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  top-signoff
   SIGNOFF PASS fxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  top-checks
   PASS  handoff
   6 passed, 1 failed

Top-checks failed on ``check-sync-jitter-bad`` alone: the synchronizer
jitter run passed the packet port whose request FIFO takes words while
the port is closed. The run's probe for a request that a reset must drop
was a STEP to 2, which the parser has refused since the step range, so a
STEP taken by mistake changed nothing. With the probe at s = 3 (2cc00f7)
the jitter run passes on the RTL and refuses the doctored port on all
five seeds. The same commit moves the probes of reset_mid_packet and
reset_pending_step to s = 3. Before the final run the bench also gained
``step_15`` (a050610), which catches the record run's surviving mutant 22.
