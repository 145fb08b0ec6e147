fxc_top_12: whole sign-off run on the final layout
=================================================

The layout of ``fxc_top_11`` (scan chain ends with 200 ps outside) was run
through every sign-off check, with ``--record`` so that the top's figures
entered ``runs/signoff.csv``. It took 77 minutes, 62 of them in drc.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 233 of the die's 1161 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row fxc_top:record: remove the row
   SIGNOFF FAIL fxc_top (not signed off): 26 passed; failed: record; open: equiv, rtl, electrical

Every check but ``record`` passed or failed only on a row of
``signoff/pending``. ``record`` failed on its own pending row, which the
same run made unnecessary by writing the figures, and the row was removed.
With it gone the open items are those of ``signoff/pending``: the 16 tile
scan inputs that stitching rewires (``equiv``, ``rtl``) and two pins over
the slew limit behind one ECO hold buffer (``electrical``). The run was not
repeated, so no whole run with the final pending list has been seen.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fxc_top_10``
     - ``fxc_top_12``
   * - Setup WNS at SS (ps)
     - +88.2
     - +108.6
   * - Hold WNS at FF (ps)
     - +8.4
     - +8.0
   * - Cell area (µm²)
     - 3,621.2
     - 3,681.7
   * - Power of the workload (mW)
     - 157.2
     - 157.0
   * - Failed or open checks
     - equiv, rtl, sdc, record
     - equiv, rtl, electrical (open), record

The mutants check passed, with two control survivors in the packet-path
reset handshake (``port_open`` in the request FIFO's write enable and the
close held until the acknowledge).
