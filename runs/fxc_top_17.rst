fxc_top_17: the same layout twice, the shared hooks, and the area of fxc_top_16
===============================================================================

The record of ``fxc_top_11`` says that the repairs did not repeat at the
same settings. We laid out the top twice from one netlist and one set of
tile views, in two fresh clones of commit 1a9f3d1 with their own build
folders, both at the pinned six threads. Every stage wrote the same
database, byte for byte, and the final DEF, netlist and SPEF are
identical. The two GDS files differ only in the time stamps of their
library and structure records, and ``strmcmp`` finds them equal.

.. code-block:: text

   sha256 (first 12)  clone A        clone B
   3_1_place_gp_skip_io.odb  335ed94ef88d  335ed94ef88d
   3_place.odb               75d50d07d16d  75d50d07d16d
   4_cts.odb                 414f77523b0a  414f77523b0a
   5_route.odb               d285b11f8168  d285b11f8168
   6_final.odb               a36ffae85c61  a36ffae85c61
   eco/6_1_fill.odb          b3e50f6011fb  b3e50f6011fb
   final/fxc_top.def         d5b798c3ccd1  d5b798c3ccd1

So in these runs no step of the flow varied, the threaded ones included,
and neither did the build folder's path. We found nothing in
our hooks that depends on hash order: they walk the database in its own
order and sort what they cut by location. The two runs of ``fxc_top_11``
did not have the same inputs. The second restarted the clock tree stage
because its command line had changed (the skew and slew bounds moved to
the end of ``CTS_ARGS``), and the record compared the trees by their
summary figures only, not by their databases. We take that as the cause
and do not count the repairs as unrepeatable any more. The top of
``fxc_top_14`` was rebuilt from commit 24650a3 in a third clone below,
and it gave the cell area of that run exactly.

Shared hooks
------------

The scan, clock tree and ECO hooks of both levels now take their common
procedures from ``flow/scripts/flow_procs.tcl`` (commit 187691b). Rebuilt
with it from the same netlists, the tile and the top wrote the same
databases at every stage as at 1a9f3d1 (tile ``6_final.odb`` 0f126f4136cf,
top as in the table above), so the change moved nothing.

Cell area of fxc_top_16
-----------------------

``fxc_top_16`` had 93 µm² (2.5%) more cell area than ``fxc_top_14``. The
only flow change between them (274cc7b) holds the clock buffers in place
through the repair after the tree. Rebuilt from both commits, the areas
came out exactly as recorded, and the repair logs show the cause. With the
tree free, setup repair after the tree resized cells together for slack
and area and took out buffers that placement's repair had put in:

.. code-block:: text

   [INFO RSZ-0059] Removed 767 buffers.
   [INFO RSZ-0040] Inserted 1556 buffers.
   [INFO RSZ-0051] Resized 10893 instances: 3673 up, 0 up match, 4571 down, 2649 VT

With the tree held, timed in full the same repair ended worse than it
began, and it was taken back whole:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -18.881, TNS -70.0, area -1.0%): timed in full, it ended worse than it began.

The larger cells of placement's repair therefore stayed. The rise is in
logic cells (+206 µm²), less the buffers that the kept repair had not
needed (−91 µm²); hold buffers and the tree are about the same.

.. list-table::
   :header-rows: 1

   * - Cell area by kind (µm², cells)
     - 24650a3 (``fxc_top_14``)
     - 274cc7b and later (``fxc_top_16``)
   * - logic
     - 915.7 (8,328)
     - 1,122.1 (8,707)
   * - buffers of setup repair and ports
     - 322.3 (2,891)
     - 231.3 (1,692)
   * - hold buffers
     - 412.2 (4,883)
     - 390.5 (4,636)
   * - registers and clock gates
     - 1,836.5
     - 1,835.8
   * - clock tree
     - 259.2 (1,037)
     - 259.2 (1,037)
   * - total, without fill and taps
     - 3,745.9
     - 3,838.9

With the alignment FIFO's gates of ``fxc_top_18`` the repair after the
tree is kept again, and the area falls below both.
