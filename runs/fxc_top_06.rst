fxc_top_06: scan pin budgets at the top
=======================================

The top was placed with the views of the routed tile (``fxc_top_05``). Setup
at SS missed by 162.5 ps, with 1,448 ps in total. The failing endpoints were
the tiles' ``scan_en`` pins, up to 163 ps short, and ``scan_out[3]`` at 79
ps. With those out of reach, repair stopped early and left the readback path
into the parser at -131 ps and the row 3 error unit at -54 ps.

The flow's SDC timed the scan pins at the functional clock with 200 ps of
budget outside. That was an arbitrary figure: the scan pins switch only in
shift mode at 100 MHz, and they are timed in the functional clock only so
that the flow buffers ``scan_en`` to all twelve tiles and repairs hold on
the shift paths. The tile's own model needs about 253 ps from its
``scan_en`` pin to its flops, so 200 ps outside left too little for the
route from the south edge to row 3. We gave the scan pins no time outside
(``constraints/fxc_top_flow.sdc`` and the matching port entry in
``signoff/fxc_top.toml``). No exception was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan pin budget
     - WNS at SS (ps)
     - TNS (ps)
   * - ``fxc_top_05``
     - 200 ps
     - -162.5
     - -1448
   * - ``fxc_top_06``
     - 0 ps
     - +1.9
     - 0

The worst path is now the readback word into the parser's response
register, which gathers all twelve tiles' ``rdbk_coef`` through a 12 to 1
multiplexer in the south strip (1.9 ps). The error units follow at 68 ps
and the reset into row 1 at 57 ps.

.. code-block:: text

   u_parser.response_word_q[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  943.5  941.6    1.9 (MET)
   u_tile_r1_c2/rst (fxc_tile)                                   845.4  788.7   56.6 (MET)
   u_error_unit_r2.error_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     950.7  882.8   67.9 (MET)

Other figures of this run: the die is 428.27 x 264.87 µm (1.62:1), the
keep-out is 60.05 x 179.28 µm (two tile outlines), the fences are used to
43.8% (west), 9.0% (south) and 3.9% (east), 1,467 repeaters and 72 ties sit
in the channels and no register, the SLVT share of the top's 15,333 cells
is 6.8%, and the 17 chains hold 288 top flops each ahead of three tile
chains (289 on chain 15) with 304 ``mgmt_clk`` flops on chain 16. The
floorplan and scan check passes all 33 of its items. The static IR estimate
(each tile at 15 mW, activity 0.2, supply from bumps every 50 µm) is 1.11%
against the top's 2%. The readback path has little margin left for the
clock tree, so it may need a register per row. Hold was not checked, since
no clock tree was built.
