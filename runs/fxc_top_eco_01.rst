fxc_top_eco_01: release 1.1, STEP exponents below 3 refused by ECO
==================================================================

Release 1.1 makes a STEP with *s* of 0, 1 or 2 illegal (design review R16).
The change reaches the routed top of release 1.0 as an ECO: the RTL and
bench changes are patches in ``eco/``, the patched top is synthesized under
``build/fxc_top_eco`` as the reference, and ``flow/scripts/eco_step_range.tcl``
edits copies of release 1.0's final database, SDC and SPEF. The tile is not
touched.

The logic
---------

The parser decodes ``opcode`` from ``header_q[14:12]``, and opcode 0 is
illegal. We gate bit 12 as the decoder sees it, so that a STEP (001) whose
exponent is below 3 reads as 000. The flop ``header_q[12]``, its own hold
path and its scan output keep the flop's output. The script finds the
decoder's pins by tracing each load of the flop's QN to the registers it
reaches, and stops if one pin fed both the decoder and ``header_q[12]``.
Four pins on QN and two behind the inverter on QN move to the new nets:

.. code-block:: text

   exponent_low  = AOI211  ~((a1 & a0) | a2 | a3)            s < 3
   opcode_bit_n  = AO31    (nh13 & nh14 & exponent_low) | nh12
   opcode_bit    = INV     opcode_bit_n

Here ``nX`` is a flop's QN and ``aX`` the output of the inverter that
already sits on ``argument_q[X]``'s QN. The logic is combinational, so no
scan chain changes. Sign-off's equiv proves the ECO's netlist equal to the
synthesis of the patched RTL, register by register.

Two layouts
-----------

The first try read the argument flops' QN nets directly with an OA211 and
left the three gates at RVT, then LVT. Placed at the middle of all pins on
their nets, the OA211 sat about 65 um from the argument flops. The
decoder's path from ``argument_q`` to ``freeze_q`` missed setup at SS:

.. code-block:: text

   u_parser.argument_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    157.80
   u_parser.eco_exponent_low_gate/Y (OA211x2_ASAP7_75t_L)        94.48
   u_parser.eco_opcode_bit_n_gate/Y (AO31x2_ASAP7_75t_L)         48.50
   ...
   -24.24   slack (VIOLATED)

The second, which stands, takes the inverters already on those QN nets,
so the added load sits on strong drivers, uses an inverting AOI211, places
each gate at the middle of its own drivers and loads, and uses SLVT for the
three gates:

.. code-block:: text

   u_parser.argument_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    110.26
   _12082_/Y (INVx3_ASAP7_75t_R)                                 43.07
   u_parser.eco_exponent_low_gate/Y (AOI211x1_ASAP7_75t_SL)      32.00
   u_parser.eco_opcode_bit_n_gate/Y (AO31x2_ASAP7_75t_SL)        29.61
   ...
   78.74   slack (MET)

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Place (um)
   * - ``u_parser.eco_exponent_low_gate``
     - AOI211x1_ASAP7_75t_SL
     - (229.068, 10.530)
   * - ``u_parser.eco_opcode_bit_n_gate``
     - AO31x2_ASAP7_75t_SL
     - (226.098, 11.070)
   * - ``u_parser.eco_opcode_bit_gate``
     - INVx1_ASAP7_75t_SL
     - (226.800, 10.800)

They took the sites of four fill cells in the south strip beside the
parser (``FILLER_37_4242``, ``FILLER_39_4177``, ``FILLER_39_4199``,
``FILLER_38_4182``), and fill went back into the gaps beside them. Eleven
nets lost their wires and were routed again: the QN nets of
``header_q[14:12]``, the four inverter outputs of ``argument_q[3:0]``, the
inverter output of ``header_q[12]``, which lost its two decoder loads, and
the three new nets. The router ended with 0 violations. Sign-off's frozen
check, against release 1.0's final DEF:

.. code-block:: text

   cells_added 3, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11
   ports, pins, pin_order, outline, clock_tree, placement: 0 changes

The goals in ``signoff/fxc_top_eco.toml`` bound these four figures at
exactly what the change needs: 3 cells added, none removed or moved, 11
nets.

Timing through the decoder
--------------------------

From the ECO stage's own timing, on the flow's extraction (the worst over
the whole top was 72.0 ps setup at SS and 4.4 ps hold at FF before and
after):

.. list-table::
   :header-rows: 1

   * - Paths through the decoder's bit 12
     - Before
     - After
   * - setup at SS
     - 163.8 ps (``header_q[12]`` to ``freeze_q[2]``)
     - 78.7 ps (``argument_q[0]`` to ``freeze_q[2]``)
   * - hold at FF
     - 34.7 ps
     - 71.8 ps (``header_q[12]`` to ``response_header_q[14]``)

Sign-off
--------

The first full sign-off of the ECO top ran in the working repository and
wrote its figures to ``runs/signoff.csv`` (``--record``). Every check
passed but levels, which read a tile report left over from an earlier run
of the working build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
           4919 of 4919 registers' next states proved equal to the synthesised netlist
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS 0.081967 ns, u_tile_r0_c2/fres_out[8] to u_error_unit_r0.error_q[1]$_DFF_P_/D
           hold/func/FF 0.001871 ns, smp_data[15] to u_sample_input.port_data_q[15]$_DFF_P_/D
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   FAIL  levels       0 of 1 items passed
           fail fxc_tile: build/signoff/fxc_tile/report.json says FAIL

The same leftover report gave the tiles no power, so the power figure was
10.2 mW, the top's own cells alone. We signed off the tile again in the
working build and renewed the power, IR drop and levels figures with
``--only power,ir,levels --record``. The worst slacks of the whole top are
those of release 1.0 (+82.0 ps setup at SS, +1.9 ps hold at FF, on other
paths), and the cell area grew by 0.45 um² to 3,473.2 um².

Sign-off's sampled DRC ran on the ECO top with its default draw and with
seeds 1 and 2 (``make drc-windows-eco``). All three passed, and together
they covered 441 of the top's 1,161 windows, among them window (22, 1),
which holds the three new gates. The other 720 windows were not checked
on the ECO top.

The own checks of the ECO top (``make check-eco-top``) passed on the
flow's parasitics before the sign-off run: flat timing within 22.1 ps of
the views at SS, top skew 18.3 ps and tile hops 9.3 ps at SS, all 17
chains shifting, no unknown control output after reset on the patched RTL
and the netlist, SLVT share 5.6% at the top and 13.6% over the block, and
no shape in the keep-out.
