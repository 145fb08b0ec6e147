fxc_top_11: the same flow again, and new scan budgets
=====================================================

Two reruns followed ``fxc_top_10``, neither of which changed the top's own
settings in substance. In the first, the tree's skew and slew bounds moved
from ``CTS_ARGS`` to ``CTS_BOUNDS``, which the tools include supplies with
the same values. The clock tree stage restarted from its content stamp, and
the tree came out as before (20 ps by the builder's count, the same latency
range and wire length). The repair after the tree and the ECO's hold
buffers did not: setup at SS ended at +29.6 ps instead of +88.2 ps. The
repairs are not repeatable from run to run at the same settings, so a
figure of one run stands for that run's layout only.

In the second, the flow SDC gave the scan chain ends 200 ps outside in
place of 0, which the ``sdc`` check had refused in ``fxc_top_10``. The new
SDC restarted the flow from synthesis. This is the layout in
``build/fxc_top/final``, and ``sdc`` passes on it with all 21 items.

Its ECO added 1,000 hold buffers, and one of them left two pins over the
slew limit at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_reset.u_rst_sync.stage1_q$_DFF_P_/SI 0.3767 ns (at most 0.32), hold38908/Y 0.3748 ns (at most 0.32)

The buffer drives the scan input of the reset synchronizer's first stage
over a long wire. We tried a design repair in the ECO after hold repair,
but on the routed top it buffered 867 nets and resized 277 cells, and setup
at SS fell to -182 ps on estimated wires, so it was taken out again. The two
pins stand in ``signoff/pending`` until the ECO sizes that driver alone.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``fxc_top_10``
     - ``fxc_top_11``, bounds moved
     - ``fxc_top_11``, new scan budgets
   * - Setup WNS, SS / FF (ps)
     - +88.2 / +276.8
     - +29.6 / +281.8
     - +108.6 / +290.3
   * - Hold WNS, SS / FF (ps)
     - +33.3 / +8.4
     - +28.4 / +8.1
     - +30.4 / +8.0
   * - Clock skew, top registers (ps)
     - 51.0
     - 47.1
     - 51.3
   * - Port skew at SS (ps)
     - 21.8
     - 23.6
     - 20.5
   * - Global route overflow
     - 0
     - 3
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Hold buffers added by the ECO
     - 1,051
     - 1,068
     - 1,000
   * - Checks run
     - all
     - timing, routing
     - timing, routing, constraints

drc, lvs, the power and drop checks, equivalence and the simulations ran on
the layout of ``fxc_top_10`` only, and were not repeated on the final one.
