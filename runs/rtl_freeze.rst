RTL freeze
==========

The RTL is frozen at commit 05e2b4a, which set ``TAPS`` to 24 in
``fxc_pkg``. No sign-off report, review finding or failing test has asked
for an RTL change since. The whole sign-off run of the tile passed on it
(``fxc_tile_07``), and the top's whole run (``fxc_top_10``) found no fault
in the RTL: its open items lie in the scan stitching, one ECO buffer and the
tile's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Run
   * - RTL
     - commit 05e2b4a, 24 taps
     -
   * - tile outline
     - 103.68 × 51.84 µm (2:1)
     - ``fxc_tile_07``
   * - block outline
     - 428.81 × 267.84 µm (1.60:1)
     - ``fxc_top_11``
   * - keep-out
     - 60.05 × 179.28 µm in the north-east corner
     - ``fxc_top_11``

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. Coverage (lines and branches, at
least 90%) runs in CI with the bench and the mutants.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c9c8416
     - A READ_COEF response leaves as its header and two bytes, so only a
       header has bit 15 set.
     - Bench run ``reset_mid_packet`` failed on the frozen RTL: a core reset
       that cut a response after its header left the processor unable to
       frame the stream (design review R12).

   * - 75956be
     - The alignment FIFO gates each entry's four rows apart, one clock gate
       for every twelve bits, in place of one gate for all 48.
     - The flat clock check measured 57.7 ps between the top's own
       registers at SS against our 35 ps target. The latest were FIFO
       entries: one gate clocked 48 registers spread over the four rows,
       about 200 µm apart, and the tree builder misjudged those gated
       branches by up to 40 ps.

   * - (packet port)
     - A core reset request is held for at least 32 ``clk`` cycles after
       the reset, and the management side raises the close for a core
       request only once the last acknowledge has fallen.
     - A bench sweep of two shortest core resets in a row failed: with the
       second 14 to 19 cycles after the first, the port stayed open past
       the second reset's bound, and old requests and responses were
       replayed (design review R15). A first fix, 3167605, held the
       request for a close raised after it, but left the four-state
       reset check with an unknown port, and was replaced.

Neither outline moved. The first change sits in the top's parser and adds
one state. The second adds 192 clock gates (183 cells) to the top and
leaves its function unchanged. The third adds a five-bit counter to the
packet port.

Release 1.1 changes the parser without touching ``rtl/``. A STEP with an
exponent below 3 is illegal from then on (design review R16), and the
change is ``eco/step_range_rtl.patch``, which make applies to a copy of the
sources under ``build/fxc_top_eco/source``. The files in ``rtl/`` stay
release 1.0's, so that make rebuilds release 1.0's database, and the ECO
top is laid out on that database (``runs/fxc_top_eco_01.rst``).
