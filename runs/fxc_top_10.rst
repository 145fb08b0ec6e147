fxc_top_10: tighter tree bound and the first whole sign-off run
===============================================================

To bring the top's registers closer together (``fxc_top_09``), the tree was
built again with a skew bound of 20 ps instead of 35 ps. The tree builder
then reported 20 ps, and the insertion delay grew by about 20 ps. Read
without derates on the extracted tree, the spread of the top's registers
fell from 65.4 to 59.4 ps at SS and from 54.6 to 47.6 ps at FF. The
alignment FIFO still sets it: each entry's 48 flops are spread over about
200 µm of the west strip's height behind one clock gate, so no entry can be
balanced closely against the others. Global routing had no overflow,
detailed routing ended with no violations, and the ECO stage added 1,051
hold buffers.

The whole sign-off run on this layout ran for 62 minutes, most of them in
drc, and ended with ``SIGNOFF FAIL fxc_top: 26 passed; failed: equiv, rtl,
sdc, record``. Timing, routing, LVS, the static drop from the bumps and the
check of the tile's own run all passed:

.. code-block:: text

   pass setup/func/SS | 0.088161 ns (at least 0), u_tile_r1_c2/fres_out[8] to u_error_unit_r1.error_q[1]$_DFF_P_/D
   pass hold/func/FF | 0.008416 ns (at least 0), u_align_fifo.g_entry[9].entry_q[41]$_DFF_P_/QN to u_align_fifo.g_entry[57].entry_q[43]$_DFF_P_/SI
   pass port_skew/func/SS/clk | 0.021783 ns (at most 0.05), u_sample_input.port_data_q[38]$_DFF_P_/CLK at 0.3897, mean 0.4115; 0 of 386 port registers over
   pass drop/VDD | 1.5089 % (at most 2), 10.6 mV at u_tile_r3_c1 (197.004, 241.92)
   pass deck | ran 258 rules; markers in .../drc/violations.txt
   pass fxc_tile | build/signoff/fxc_tile/report.json says PASS

The four failures:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 14 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 14 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   fail macros: 16 of 1152 macro inputs differ from the synthesised netlist: u_tile_r3_c2/scan_in[1], ...
   error run: runs/signoff.csv has no row for fxc_top: run once with --record, and commit it

The scan pins' functional budget of exactly 0 ns outside, set in
``fxc_top_06``, is refused: the scan ports need a maximum above 0 in the
flow SDC and in the matching port entry. The 16 tile inputs that differ in
``equiv`` and ``rtl`` are the scan inputs of the first tile chain of each
top chain, which the stitching after placement moves from the ``scan_in``
port to the last flop of the top segment. ``[[inserted]]`` covers rewired
top ports only, and a run that listed ``u_tile_*/scan_in*`` there stopped at
once because it matches no port. The scan shift check passes all 17 chains
on the final netlist, so the chains themselves are sound. The scan budgets
were changed in the flow SDC next (``fxc_top_11``), and the other three
failures stand in ``signoff/pending``.

The flat clock check (``make check-flat-clock``) passes at every corner,
with 472.4 ps of block insertion and 62.1 ps of block skew at SS against
600 and 100 ps. The top's own registers span 59.0 ps there, which misses
the 35 ps that we aim for at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_top_09``
     - ``fxc_top_10``
   * - Tree skew bound (ps)
     - 35
     - 20
   * - Top register spread, SS / FF (ps)
     - 65.4 / 54.6
     - 59.4 / 47.6
   * - Setup WNS, SS / FF (ps)
     - +61.8 / +279.0
     - +88.2 / +276.8
   * - Hold WNS, SS / FF (ps)
     - +31.6 / +9.4
     - +33.3 / +8.4
   * - Hold buffers added by the ECO
     - 833
     - 1,051
   * - Global route overflow
     - 1
     - 0
   * - Router violations
     - 0
     - 0
   * - Static drop, VDD / VSS (% of 0.7 V)
     - not run
     - 1.51 / 1.20
   * - drc, non-stock markers
     - not run
     - 0 (233 of 1,161 windows)

The figures of ``fxc_top_10`` are sign-off's, those of ``fxc_top_09`` come
from the flow's own extraction and the flow SDC. The top's cells (without
the tiles and fill) cover 3,621 µm², and the die is 59.5% used.
