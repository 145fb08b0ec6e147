fxc_top_13: first layout with the tile chains ahead of the top segments
=======================================================================

The top was laid out again from synthesis with the new chain order
(tile chains 3c to 3c + 2, then the top's ``clk`` segment, then
``scan_out[c]``), the new READ_COEF response and the ECO with the flow's
dont-use list. The flow took about 7 minutes, the tile included. Sign-off
ran without the bench, coverage, mutant, DRC and LVS checks.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mgmt_rst_n
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed

The equivalence and RTL checks passed, which the old order never did. Two
new faults showed up:

- The net from each chain's last tile ``scan_out`` pin kept the name of the
  port it used to feed (``scan_out[0]`` and so on), while the port moved to
  the segment. A netlist written from the layout reads that name as a
  second driver of the port. The stitching now renames the net
  (``scan_tiles_out_0`` and so on).
- Setup repair after the clock tree removed the input buffer of
  ``mgmt_rst_n`` (767 buffers were removed in that step). The buffers next
  to the ports are now held with dont_touch for that repair.

A second layout from placement with both fixes had the buffer back on
``mgmt_rst_n`` and no net named after a port. Sign-off's structure,
equivalence, RTL, electrical, slack, crossings, placement, corners and grid
checks then passed, and the run was stopped before the rest, since the
whole run from a clean checkout came next (``fxc_top_14``).

.. list-table::
   :header-rows: 1

   * - Check
     - first layout
     - with both fixes
   * - structure
     - 16 nets with two drivers
     - pass
   * - electrical
     - ``mgmt_rst_n`` unbuffered
     - pass, no slew or capacitance miss
   * - equiv, rtl
     - pass
     - pass
