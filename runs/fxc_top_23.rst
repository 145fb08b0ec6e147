fxc_top_23: the release runs of release 2.0
===========================================

Release run: fxc_tile_16 and fxc_top_23
---------------------------------------

``make signoff RELEASE=1`` in a clean clone of 07a4163, beside the working
repository, with its own build folder, run as two invocations. The first
built both levels from the RTL into the empty folder. Its top sign-off
stopped at once, because the folder ``build/signoff/fxc_top`` held a report
from a sign-off run of the stopped attempt below, which was still running
when the clone was made again. That folder and the step logs were removed,
and the second invocation ran every step, the layouts finding nothing to
redo:

.. code-block:: text

   PASS  tile-layout
   PASS  tile-checks
   PASS  top-layout
   PASS  tile-signoff
   SIGNOFF PASS fxc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  top-signoff
   SIGNOFF PASS fxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  top-checks
   PASS  handoff
   8 passed, 0 failed

The summary counts eight lines for seven steps. The step list holds one
more ``top-checks PASS``, written at 04:03 by the first invocation's
top-checks step, which was still running when the second began, and whose
log went with the removed folder. The second invocation's own top-checks
step passed, with the log above.

Both levels signed off under the release bars, and the record check found
every figure equal to ``runs/signoff.csv`` (tile 9.729 mW, block
127.83 mW, setup +18.2 / +16.6 ps at SS, hold +8.4 / +7.9 ps at FF). The
mutant draw caught 30 of 30 mutants in each level, and 19 of 20 control
mutants in the tile (survivor 94) and 18 of 20 in the top (95 and 107).
The record run's survivor 22 is caught by ``step_15``. Our own checks
gave the figures of the record run: the view within 11.0 / 8.2 / 6.4 ps of
flat timing at SS / TT / FF, flat block insertion 411.8 ps and top skew
34.6 ps at SS, all 17 chains shifting, no X after reset, and the jitter
run refusing its doctored port on five seeds. The hand-off's read-back
passed, 44 of 44.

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

Stopped attempt at 9b3dd6b
--------------------------

The first release run of the final sources stopped at the tile's
sign-off, which allows at most twelve bench runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 36 s
           fail bench/runs: 13 runs (at most 12)

``step_15`` had gone in as a run of its own. It now runs after saturation
in one simulation (07a4163), and the run was started again from a new
clone.

DRC windows
-----------

Sign-off's DRC runs on a sample of 10 µm windows. On the layout of these
runs (the record run's, equal byte for byte), ``make drc-windows``
counted:

.. code-block:: text

   PASS  drc windows: 144 clips placed, 50 of 50 windows of fxc_tile drawn by 4 runs, 0 never drawn
   PASS  drc windows: 932 clips placed, 470 of 1161 windows of fxc_top drawn by 4 runs, 691 never drawn

The tile's four runs are sign-off's own draw and seeds 1 to 3, the top's
its own draw and seeds 1 to 3 (52 minutes on three threads for seed 1,
24 minutes on seven threads each for seeds 2 and 3, side by side). Every
drawn window passed. A first seed 2 on two threads was stopped unfinished
to free the cores for CI and not counted. Three earlier tile seeds ran on the tile before its last threshold
swap and were not counted.
