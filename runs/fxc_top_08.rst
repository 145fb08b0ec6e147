fxc_top_08: repair after global routing buffers the nets over the tiles
=======================================================================

With the tiles on the top's tracks (``fxc_top_07``), the run went through
global and detailed routing. The clock tree was built with a 35 ps skew
bound, and the repair after it left setup at +17.4 ps and hold at +10 ps on
placement estimates, with 2,500 hold buffers, most of them on scan paths.

The stock repair after global routing then took the design apart. Its
design repair found 2,527 nets into or over the tiles that it wanted to
have sharper edges for crosstalk, which none of our limits asks for, and
4,907 nets that met their limits too narrowly. It inserted 12,724 buffers
in 10,503 nets, which left an overflow of 7,750, and its timing repair then
resized 33,597 cells. The worst path afterwards ran from the clock pin of
``u_tile_r2_c2`` to ``u_parser.response_word_q[0]``, with -662 ps.

Global routing recovered to an overflow of 1, and detailed routing finished
with no violations, but the extracted setup slack at SS was -582 ps, on the
readback word into the parser and on the final residual into
``u_tile_r2_c2``. The run was stopped in the ECO stage.

We left the repair after global routing out (``SKIP_INCREMENTAL_REPAIR``)
and let the ECO stage repair setup and hold on the extracted wires of the
routed top instead. Run ``fxc_top_09`` shows the result.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair after global route
     - Buffers added there
     - Overflow after it
     - Routed WNS at SS (ps)
     - Routed TNS (ps)
   * - ``fxc_top_08``
     - stock
     - 12,724
     - 7,750, then 1
     - -582.3
     - -70,400
   * - ``fxc_top_09``
     - none
     - 0
     - 0
     - +61.8
     - 0
