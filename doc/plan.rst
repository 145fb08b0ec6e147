=======================
gregale-fxc design plan
=======================

gregale-fxc cancels far-end crosstalk (FEXT) in one port of our quad-port
10GBASE-T PHY. It runs at 1.0 GHz on ASAP7, and the chip holds four of
them, one per port. The block sits between the equalizer and the decoder.
The equalizer hands us one 12-bit sample per pair and cycle. We subtract
from each pair an estimate of the crosstalk that the other three pairs put
on it and pass the cancelled samples to the decoder, which returns its
final decisions up to 32 symbols later. We use those final decisions to
adapt.

Each pair is a victim of the other three, so the block contains twelve
identical canceller tiles (``fxc_tile``), one for each victim and
aggressor. Each tile filters the decisions of its aggressor with ``TAPS``
coefficients. ``TAPS`` is a parameter of ``fxc_tile`` (16 to 24), set in
``fxc_pkg`` to 20, which spans 25 ns at the line rate. The top
(``fxc_top``) instantiates the tile with no parameter override and holds
what the tiles share: a slicer per pair that makes the tentative
decisions, the alignment of each victim sample with its final decision,
the output stage, the error units, the packet port through which the
management processor sets step sizes and freeze and reads coefficients,
and reset and scan.

The arrangement is that of "FEXT canceller for twisted-pair transmission",
Section II.C. A canceller synthesizes a replica of the crosstalk from the
aggressor's decisions and subtracts it from the victim's signal before the
decision is made. The three tiles of one victim adapt on a single common
error, as in the jointly adapted structure of Section III of the same
paper. Because the error reaches the tiles many cycles after the estimate
that caused it, the update is a delayed LMS. Delays sit in the error
feedback loop and the filters use the coefficients as they stand, in the
manner of the relaxed look-ahead pipelining of "A low-power VLSI design
methodology for high bit-rate data communications over UTP channel",
Section 3.3.

The ports, packets and registers are specified in the interface document
(``doc/interface.rst``). This plan covers the design behind them.


Number formats
==============

Samples are 12-bit two's complement. A decision is a PAM16 index *u* from
0 to 15, whose level is 2\ *u* − 15 and whose sample value is
64(2\ *u* − 15). Products and sums stay exact until the output stage and
the error unit, which round once, half up, and saturate to 12 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Quantity
     - Bits
     - Format
     - Definition
   * - sample *x*
     - 12
     - two's complement
     - from ``smp_data``
   * - slicer decision *u*
     - 4
     - index 0 to 15
     - ``u = clamp((x + 1024) >>> 7, 0, 15)``, with ``x + 1024`` in 13 bits
   * - coefficient *c*
     - 16
     - Q1.15
     - ``c = acc[31:16]``
   * - accumulator ``acc``
     - 32
     - *c* with 16 guard bits below it
     - reset to 0
   * - tap product
     - 20
     - sample LSB, 9 fraction bits
     - ``c_k * (2u_k - 15)``
   * - tile estimate
     - 25
     - sample LSB, 9 fraction bits
     - sum of the ``TAPS`` tap products
   * - residual chain
     - 27
     - 18 integer and 9 fraction bits
     - column 0 input ``x << 9``, each tile ``out = in - estimate``
   * - cancelled sample
     - 12
     - two's complement
     - ``cs = sat12((r + 256) >>> 9)``, *r* the column-2 ``tres_out``
   * - error *e*
     - 12
     - two's complement
     - ``e = sat12(((f + 256) >>> 9) - 64*(2u_v - 15))``
   * - update
     - 32
     - accumulator LSB
     - ``delta_k = (e * (2a_k - 15)) << (16 - s)``
   * - accumulate
     - 32
     -
     - ``acc_k <= sat32(acc_k + delta_k)``

The slicer picks the nearest level and a sample halfway between two levels
goes to the upper one. For example, *x* = 128 lies between 64 (*u* = 8)
and 192 (*u* = 9), and ``(128 + 1024) >>> 7`` = 9.

A tap product is at most 32768 × 15 = 491,520 in magnitude, under
2\ :sup:`19`, so it fits 20 bits. Since a level is 64 sample LSBs and the
coefficient has 15 fraction bits, the product is the estimate in sample
LSBs with 9 fraction bits. The FIR adds the products in groups of four
(at most 1,966,080, in 22 bits), registers the five group sums and adds
them into the estimate. Twenty taps sum to at most 9,830,400, above
2\ :sup:`23` and under 2\ :sup:`24`, so the estimate needs its 25 bits. A
chain carries the sample (at most 2\ :sup:`20` after the shift) less three
estimates, at most 30,539,776 in magnitude, under 2\ :sup:`25`. The chains
are 27 bits wide, which also covers 24 taps (36,438,016), so they need no
rounding or saturation inside the row at any ``TAPS``.

In the error, *f* is the column-2 ``fres_out`` of row *v* and *u*\ :sub:`v`
is the victim's own final decision for the same symbol. In the update,
*a*\ :sub:`k` is entry *k* of the tile's update line and *s* is the tile's
step exponent (0 to 15), so the step size is 2\ :sup:`−s` in coefficient
LSBs per sample LSB and level. The product ``e * (2a_k - 15)`` is at most
2048 × 15 = 30,720 in magnitude, and shifted by at most 16 it stays under
2\ :sup:`31`, so the update is exact. The accumulate saturates at
−2\ :sup:`31` and 2\ :sup:`31` − 1, which are the Q1.15 limits with the
guard bits below them. Since *s* is at most 15, bit 0 of every update is
0, so the RTL stores bits 31 to 1 of each accumulator and its positive
limit reads 2\ :sup:`31` − 2. The coefficient is the same either way.

The guard bits let small steps work. With *s* = 12, an error of 100 LSB on
an outer symbol (level 15) adds 100 × 15 × 16 = 24,000 to the accumulator,
about 0.37 of a coefficient LSB. Without the guard bits that update would
round to nothing, and no tap would move until the error passed 137 LSB.
The FIRs and readback use the upper 16 bits only.


The adaptation loop
===================

Each tile runs two FIRs over its one set of coefficients. The tentative FIR
works on the slicer's decisions for the aggressor and subtracts its
estimate from the tentative residual chain (``tres``), which becomes the
cancelled sample. The final FIR works on the decoder's final decisions and
subtracts from the final residual chain (``fres``). In the east, the error
unit of row *v* compares the final residual with the victim's final
decision and sends the error *e*\ :sub:`v` back to the west end of the row.
The error then passes through the three tiles of the row on the error chain
(``err``), and each tile updates all its taps. All three tiles of
a victim thus adapt on one common error.

An error must meet the decisions that produced it. The final line shifts on
its valid strobe while the rest of the pipeline runs free, so by the time
the error arrives the final line may have moved on. Each tile therefore
keeps a third line, the update line. The final decisions enter a
free-running delay of L = 8 stages with a valid bit, and the update line
shifts from the end of that delay. L is the time from the edge at which
the final line takes a decision (T) to the edge at which the tile's error
register takes the error of the same symbol (U = T + 8). When the error of
symbol *m* arrives, the update line holds *a*\ (*m*), *a*\ (*m* − 1), ...,
*a*\ (*m* − ``TAPS`` + 1) for any valid pattern, because the delay and the
loop both count cycles.

L is the same in all three columns. The top delays the decisions it feeds
to column *j* by *j* cycles, so column *j*'s final line shifts at F + 3 + *j*,
where F is the edge at which the final decision is taken at the port. The
error enters the row in the west and moves one column per cycle, so column
*j*'s error register loads at F + 11 + *j*. The difference is 8 in each
column, and the tile can be identical everywhere.

L is built into the hardened tile, so the top's error leg is fixed at two
registers (the error unit and one return register). One more register
would make tap *k* learn from *e*\ (*m*) *a*\ (*m* + 1 − *k*), and no tap
would converge. Spare cycles may go only into the sample path and into the
final decision distribution ahead of column 0's final line, where they move
the final line and the error together.

The final FIR forms the estimate behind an error from the coefficients as
they stand after F + 3 + *j*, and the update from that error lands at
F + 13 + *j*, ten edges later. At full rate the first final estimate to
include the update of symbol *m* is that of symbol *m* + 10, so the
adaptation delay is 10 symbols.

The step exponent decides whether the loop converges with that delay. One
update changes a victim's estimate by *e* Σ (2\ *a*\ :sub:`k` − 15)\ :sup:`2`
2\ :sup:`−(s + 9)` sample LSB, summed over the 60 taps of its three tiles.
For uniform PAM16 decisions, as in scrambled data, the mean of
(2\ *a* − 15)\ :sup:`2` is 85, so the gain of one update is about
5,100 × 2\ :sup:`−(s + 9)`, or 10 × 2\ :sup:`−s`. The gain grows with the
mean of (2\ *a* − 15)\ :sup:`2`, up to 225 for decisions at the outer
levels (26 × 2\ :sup:`−s`), and with the correlation of the decisions,
because a decision that repeats pushes the taps the same way at every
update. Without delay the loop would need a gain under 2, and with 10
symbols of delay it needs much less.

The integer model ``model/lms_stability.py`` runs the loop with the update
and the delays above: three aggressors of 20 decaying taps, true
decisions, 2 LSB of noise and a decoder latency of 16, from zero
coefficients. ``python3 model/lms_stability.py`` prints, for each case of
decisions and each *s*, the mean square residual at ``cs_data`` over the
last tenth of a run of 40,000 symbols. With uniform decisions the channel
puts 4,236 LSB\ :sup:`2` on the victim, and the model gives:

.. list-table::
   :header-rows: 1

   * - *s*
     - Gain of one update
     - Residual after convergence
   * - 0 to 2
     - 10 to 2.5
     - diverges, 2.1 to 2.9 × 10\ :sup:`6` LSB\ :sup:`2`
   * - 3
     - 1.25
     - converges, 18.2 LSB\ :sup:`2`
   * - 4
     - 0.62
     - 6.4 LSB\ :sup:`2`
   * - 5 to 9
     - 0.31 to 0.02
     - 5.1 to 4.3 LSB\ :sup:`2`

With every decision at an outer level, chosen at random (a PAM2 training
pattern), only *s* of 5 and up converge (7.7 LSB\ :sup:`2` at 5), and at
*s* = 4 the residual grows to 6.2 × 10\ :sup:`5` LSB\ :sup:`2`. With the
three aggressors of a victim held at one outer level, only *s* of 8 and up
converge. Uniform decisions of which 10% are forced to the outer levels
still converge from *s* = 3 (37.5 LSB\ :sup:`2`).

So *s* must be at least 3, and for uniform decisions 5 or more keeps the
residual within about 1 dB of the 4 LSB\ :sup:`2` of noise. The reset
value 12 converges 16 times slower than 8, with a time constant of about
2\ :sup:`s + 9` / 85 symbols for each tap (25,000 symbols at *s* = 12).
The parser enforces the bound of 3. A STEP with *s* of 0 to 2 is illegal
and changes no tile (interface, Errors), so every tile runs with *s* from
3 to 15. Bench run ``convergence`` shows the residual crosstalk falling at
*s* = 8 on the RTL, and bench run ``step_range`` shows exponents 0 to 2
refused in traffic.


Tiles, rows and columns
=======================

Row *v* of the array is victim pair *v* (pairs A to D are 0 to 3), with row
0 at the south. Column *j* runs from 0 in the west to 2 in the east. The
tile in row *v* and column *j* cancels aggressor *p* = *j* if *j* < *v*
and *p* = *j* + 1 otherwise. It is tile number *t* = 3\ *v* + *j*, which
packets and scan use, and its instance is ``u_tile_r<v>_c<j>``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row (victim)
     - Column 0
     - Column 1
     - Column 2
   * - 3 (D)
     - tile 9, aggressor A
     - tile 10, aggressor B
     - tile 11, aggressor C
   * - 2 (C)
     - tile 6, aggressor A
     - tile 7, aggressor B
     - tile 8, aggressor D
   * - 1 (B)
     - tile 3, aggressor A
     - tile 4, aggressor C
     - tile 5, aggressor D
   * - 0 (A)
     - tile 0, aggressor B
     - tile 1, aggressor C
     - tile 2, aggressor D


Pipeline and latency
====================

A port register is stage 1. If it captures at edge X, stage *k* loads at
X + *k* − 1, and the latency of a path is the stage of its result
register. A sample taken at edge E therefore leaves the ``cs`` register at
E + 8, and the decoder takes it at E + 9, nine cycles after it was taken.

Sample path
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - Stage
     - Edge
     - Unit
     - Register
   * - 1
     - E
     - sample input
     - port registers ``s1_valid`` and ``s1_data``, all four pairs
   * - 2
     - E + 1
     - sample input
     - slicer registers (*u* and valid for each pair), which drive the
       column-0 ``tdec`` pins. Victim sample delay. Alignment FIFO write.
   * - 3
     - E + 2
     - column 0
     - tentative line. Skew register for column 1 in the top.
   * - 4
     - E + 3
     - column 0
     - tap products. Column 1 line. Skew register for column 2.
   * - 5
     - E + 4
     - column 0, sample input
     - estimate. ``tres_in`` launch register of the row (``x << 9`` and
       valid).
   * - 6
     - E + 5
     - column 0
     - ``tres_out``
   * - 7
     - E + 6
     - column 1
     - ``tres_out``
   * - 8
     - E + 7
     - column 2
     - ``tres_out``
   * - 9
     - E + 8
     - output stage
     - ``cs_valid`` and ``cs_data``. The data loads only when valid and
       holds otherwise.

Final decision path
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - Stage
     - Edge
     - Unit
     - Register
   * - 1
     - F
     - final decision input
     - port registers (valid and four decisions)
   * - 2
     - F + 1
     - final decision input
     - distribution register
   * - 3
     - F + 2
     - final decision input
     - distribution register, which drives the column-0 ``fdec`` pins and
       brings the pop strobe to the FIFO in the west
   * - 4
     - F + 3
     - column 0, alignment
     - final line. FIFO read (``rd_q`` takes the head and the pointer
       advances). Skew register for column 1.
   * - 5
     - F + 4
     - column 0, alignment
     - final products. FIFO data register. Column-1 final line. Skew
       register for column 2.
   * - 6
     - F + 5
     - column 0, alignment
     - final estimate. ``fres_in`` launch register (``x << 9`` and valid).
   * - 7 to 9
     - F + 6 to F + 8
     - columns 0 to 2
     - ``fres_out``
   * - 10
     - F + 9
     - error unit
     - *e*\ :sub:`v` and valid
   * - 11
     - F + 10
     - return register
     - at the west end of the row, drives column-0 ``err_in``
   * - 12 to 14
     - F + 11 to F + 13
     - columns 0 to 2
     - ``err_out``
   * - 15
     - F + 14
     - column 2
     - update products
   * - 16
     - F + 15
     - column 2
     - accumulate, the farthest update

The victim's final decision waits in the east from stage 1 to the error
unit at stage 10, where it meets the final residual of its symbol.

Edges by column
---------------

.. list-table::
   :header-rows: 1

   * - Column
     - ``tdec`` pin driven
     - tentative line
     - ``tres_out``
     - final line
     - ``fres_out``
     - ``err_out``
     - accumulate
   * - 0
     - E + 1
     - E + 2
     - E + 5
     - F + 3
     - F + 6
     - F + 11
     - F + 13
   * - 1
     - E + 2
     - E + 3
     - E + 6
     - F + 4
     - F + 7
     - F + 12
     - F + 14
   * - 2
     - E + 3
     - E + 4
     - E + 7
     - F + 5
     - F + 8
     - F + 13
     - F + 15

In each column the products load one edge after the line and use the
coefficients as they stand after the line's edge.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
     - Limit
   * - sample at ``smp_data`` to cancelled sample at ``cs_data``
     - 9 cycles
     - 13
   * - final decision at ``fdec_data`` to the accumulate of the farthest
       tile
     - 16 cycles
     - 17
   * - final line to error register inside a tile (L)
     - 8 cycles
     - fixed
   * - accumulate at edge A in column *j* to the ``cs`` register that
       first uses the new coefficient
     - A + 6 − *j*
     -

The coefficient-to-output figure follows from the table above. The
tentative products at A + 1 use the new coefficient, the estimate loads at
A + 2, the chain carries it from column *j* to column 2 (``tres_out`` at
A + 3 to A + 5 − *j*) and the output register loads at A + 6 − *j*.

For example, a final decision taken at edge 100 makes the three tiles of
its row accumulate at edges 113, 114 and 115. All three changes first reach
the ``cs`` register at edge 119, and the decoder takes that sample at edge
120. The 20 cycles measured at the ports are the update latency of 16 plus
the 4 edges from the column-2 accumulate to the output register.


Valid strobes
=============

At full rate ``smp_valid`` and ``fdec_valid`` are high every cycle. At the
800 MBd line rate they are high four cycles in five. The line rate is
carried by the strobes, not by a divided clock, so all datapath registers
run on ``clk``.

The delay lines (tentative, final and update) and the accumulators must
hold their contents between strobes. They sit behind clock gates
(``fxc_clock_gate``) whose enable is the strobe or the tile's registered
reset. The reset term is there because these registers clear
synchronously, and a gate held closed by a low strobe during reset would
block the clear. Everything else runs free and carries a valid
bit: products, estimates, chains, the update delay, the error chain and the
top's skew and launch registers. Only valid bits, control, configuration,
status, pointers, lines and accumulators are reset. Flops have synchronous
resets only, because ASAP7's scan flops have no asynchronous reset.


Alignment FIFO
==============

The final path needs each victim's sample again, so the west column keeps
the samples until their final decisions return. One FIFO of 64 entries of
48 bits (all four pairs) is built from flops. It is written at E + 1 with
``s1_data`` when ``s1_valid`` is 1, and popped at F + 3 when the stage-3
final valid is 1. The head then passes through the FIFO data register to
the ``fres_in`` launch register. The counting rules at the limits are part
of the interface.

Each entry has one clock gate per row, for the twelve bits of that row's
pair, so 256 gates in all. The bits of a pair are read beside its row, so
an entry's 48 flops spread over the four rows, about 200 µm. With one gate
for all 48 (up to ``fxc_top_16``) the gated nets were that long, the clock
tree builder misjudged them, and the top's registers came out 57.7 ps
apart at SS against our 35 ps. Each gate is also placed at the centre of
its twelve flops before the tree is built.

Occupancy at full rate follows from the two tables. Let D be the decoder
latency in cycles, from the edge at which the decoder takes a cancelled
sample to the edge at which we take its final decision.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
     - Example, D = 32
   * - sample taken at the port
     - E
     - E
   * - written into the FIFO
     - E + 1
     - E + 1
   * - cancelled sample taken by the decoder
     - E + 9
     - E + 9
   * - final decision taken at the port
     - E + 9 + D
     - E + 41
   * - popped
     - E + 12 + D
     - E + 44

A sample stays D + 11 edges, and at full rate one sample is written per
edge, so the FIFO holds D + 11 entries before each edge in steady traffic.
At the decoder's bound of 32 symbols that is 43 entries. With all spare
cycles used (four in the sample path, one in the distribution) it would
be 48.

We size for the longest pipeline the latency limits allow, counting whole
stages and taking the pop as late as the ``fres_in`` launch register, so
that the read point can move without a new FIFO. That is 13 stages of
sample path, 32 symbols in the decoder, 7 stages from the final decision
port to the launch register with the spare distribution cycle, and the
write stage, which makes 13 + 32 + 7 + 1 = 53 entries. We build 64,
which keeps the pointers plain binary counters. At full rate the first
write is refused when D + 11 reaches 64, that is at a decoder latency of
53 cycles or more.


Status and freeze
=================

An overflow (a sample that finds the FIFO full) or an underflow (a final
decision that finds it empty) breaks the pairing of samples and decisions
for all four pairs. Either sets a sticky status bit at edge S, which is
E + 1 of the refused sample or F + 3 of the unmatched decision. We call
their OR *broken*.

Each tile has a freeze register in the top that takes the tile's freeze
configuration OR *broken*. It loads at S + 1, the distribution register
drives the tile's ``cfg_freeze`` pin at S + 2 and the tile's ``freeze_q``
loads at S + 3. Accumulates at edges up to S + 3 still happen, and those
at S + 4 and later are blocked in all twelve tiles. A FREEZE packet takes
the same path from its configuration register, so it blocks accumulates from
four edges after the register is written.

The symbols that were mispaired all reach their accumulates after S + 3,
so no wrong update is made. Both bits clear only on a core reset, and no
packet can resume adaptation on a broken pairing. ``rst_n`` is the port's
datapath reset, which also resets the equalizer and the decoder, so a core
reset restores the pairing, given a decoder that keeps to the rule in the
interface (Sample and decision streams).


Reset
=====

Each clock domain has its own reset, active low and asserted
asynchronously. Each is synchronized in its domain by ``fxc_sync`` (two
flops), and the flops behind it reset synchronously.

The core reset runs through a pipeline of registers. The synchronizer
output ``rst_core`` feeds ``rst_a`` in the south strip, which feeds the
``rst_b`` copies (one per row near the tiles, and one each for the west
and east columns). The row copies drive the tiles' ``rst`` pins, and inside
the tile the reset is registered once more as ``rst_q``. The port valid
registers are reset by ``rst_b``, four registers behind ``rst_n``, which
sets the edges at which the ports stop and resume taking transfers
(interface, Reset at the ports).
The tiles leave reset one edge after the ports, before the first sample
reaches them.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - all valid bits, the three lines and the update delay's valid bits,
       the accumulators (all coefficients 0), the alignment FIFO (empty),
       status overflow and underflow, the configuration registers (their
       defaults in all tiles), and the packet path through the handshake
       below
     - pipeline data registers, which run free and are ignored until valid
   * - ``mgmt_rst_n``
     - the packet path through the handshake below: both sides of both
       packet FIFOs, the parser, status malformed and illegal
     - the datapath, coefficients, configuration, status overflow and
       underflow

Packet path handshake
---------------------

A reset of either domain resets both sides of both packet FIFOs and the
parser together, so that neither side is left with a stale view of the
other's pointer. No port takes a transfer while the logic behind it is in
reset. The handshake runs as follows.

1. A core reset (``rst_a``) sets ``core_request`` in the ``clk`` domain,
   which stays set until ``close_c`` comes back. A core reset can be as
   short as one ``mgmt_clk`` cycle, which the synchronizer could miss.
   The request is also held for at least 32 ``clk`` cycles after the
   reset, so that the management side sees it even when the reset falls
   late in an earlier handshake, whose close is still high.
2. ``request_m`` is the synchronized management reset OR ``core_request``
   synchronized into ``mgmt_clk``.
3. While ``request_m``, ``close_m`` or ``ack_m`` is 1, the port is closed,
   with ``pkt_in_ready`` and ``pkt_out_valid`` held at 0.
4. ``request_m`` sets ``close_m``, which stays set until ``ack_m`` has been
   1 for one ``mgmt_clk`` cycle. A management reset holds ``close_m`` for
   as long as it lasts. A core request sets it only while ``ack_m`` is 0,
   because an acknowledge still high from an earlier handshake would let
   the new close drop at once. A request that arrives while ``close_m`` is
   still 1 holds it, and so takes over that handshake. ``close_m`` is synchronized to ``clk`` as
   ``close_c``, which holds the core side of both FIFOs in reset. The
   parser is held in reset by ``close_c`` or ``core_request``. ``ack_c`` is
   a register of ``close_c``, synchronized back to ``mgmt_clk`` as
   ``ack_m``, which holds the management side of both FIFOs in reset.
5. On release, ``request_m`` falls and then ``close_m``, once the
   management side has been in reset for a cycle. Then ``close_c`` falls
   (the core side runs and sees the management pointers at 0), and then
   ``ack_c`` and ``ack_m`` (the management side runs). The port opens when
   ``request_m``, ``close_m`` and ``ack_m`` are all 0.

The datapath reset does not wait for this handshake. Configuration
registers are core-domain registers and are not reset by ``mgmt_rst_n``.
What the processor sees while the port closes and opens is given in the
interface.


Partitions and floorplan
========================

The tile is the only hardened partition. It is placed twelve times, all in
R0, with no per-instance edits and no position input. The top's logic
is placed flat in three regions around the array.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Region
   * - sample input, slicers, skew registers
     - ``fxc_sample_input``, ``fxc_slicer``
     - west column
   * - alignment FIFO
     - ``fxc_align_fifo``
     - west column
   * - final decision input and distribution
     - ``fxc_final_input``
     - east column, south part
   * - output stage
     - ``fxc_output_stage``
     - east column, south part
   * - error units (return registers at the west end of each row)
     - ``fxc_error_unit``
     - east column, south part
   * - packet port and parser
     - ``fxc_packet_port``, ``fxc_parser``, ``fxc_async_fifo``
     - south strip
   * - reset and scan ports
     - ``fxc_reset``, ``fxc_sync``
     - south strip

Tile outline
------------

The tile is sized for 60% utilization once routed, with a 2:1 outline.
Scan, the clock tree, repair and taps add 8 to 24% to the synthesized area
on ASAP7. We start from the scan netlist, which already counts the scan
flops, and allow 1.2 for the rest, so the outline is the scan netlist's
area times 1.2, divided by 0.6. The first estimate is 25,000 cells at
about 0.11 µm² each.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - scan netlist, 25,000 × 0.11 µm²
     - 2,750 µm²
   * - routed cell area, × 1.2
     - 3,300 µm²
   * - outline at 60%, ÷ 0.6
     - 5,500 µm²
   * - 2:1 outline, rounded up
     - 105 × 52.5 µm (5,512.5 µm²)

The factor of 1.2 is a middle value. If the clock tree, repair and taps
added 24%, the routed tile would land at 62%, so the routed tile is
measured before the outline is frozen at RTL freeze.

Block outline
-------------

The block is four rows by three columns of tiles with plain channels of
8 µm between them (the limit is 10 µm). A west column of 25 µm holds the
sample input and alignment of each row beside its row. A south strip of
25 µm holds the packet port, parser, reset and scan, and feeds row 0. An
east column of 60 µm holds the final decision input, output stage and
error units in its south part, and the keep-out for the port's process and
temperature monitor above them.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Total
   * - width
     - 25 + 8 + 105 + 8 + 105 + 8 + 105 + 8 + 60
     - 432 µm
   * - height
     - 25 + 8 + 4 × 52.5 + 3 × 8
     - 267 µm

The block is 432 × 267 µm (115,344 µm²), with an aspect ratio of 1.62.
With the origin at the south-west corner, the tiles' lower-left corners
are at x = 33, 146 and 259 µm for columns 0 to 2 and at y = 33, 93.5, 154
and 214.5 µm for rows 0 to 3.

The keep-out is about two tile outlines, 2 × 5,512.5 = 11,025 µm². Across
the 60 µm of the east column it is 183.75 µm tall, from y = 83.25 µm to
the north edge, and no cells and no routing on M1 to M7 may enter it.
Above the south strip, the east column is 242 µm tall, so the keep-out
alone would need 45.6 µm of width. We take 60 µm to leave the east units
a region of 60 × 58.25 µm (3,495 µm²) below it. The rows beside the
keep-out reach the east units around its west side, through the channel
between column 2 and the east column, and the final decisions reach the
upper rows the same way.

The channels carry routing and repeaters only. The busiest is the one west
of the keep-out, which can carry the residual outputs of rows 1 to 3 (56
signals each) down and their final decisions (15 signals a row) up, about
210 signals in all. At 8 µm it has about 500 vertical tracks on M3, M5
and M7 before power straps.

The top's cells (15,000 planned) need about 3,300 µm² at the same
factors, against 20,345 µm² in the three regions (6,050 in the west
column, 10,800 in the south strip and 3,495 in the east). The strips are
set by wiring and pins rather than cell area. The largest single unit is
the alignment FIFO, whose 3,072 scan flops (0.36 µm² each) come to about
2,200 µm² at the same factors, inside the 6,050 µm² of the west column.

Pins
----

The tile's residual and error chains enter on the west edge and leave on
the east edge on M4, with bit *i* of each output at the same y as bit *i*
of the matching input, so neighbours in a row line up across the channel.
Decisions, configuration, readback, scan, reset and clock are on M5 on the
south edge, with the clock pin at the middle. That is 69 pins on each
52.5 µm side edge and 47 on the 105 µm south edge. The tile routes on M1
to M5.

The block's pins are on the edges that the interface lists: samples on the
west edge facing the rows they feed, cancelled samples and final
decisions on the east edge below the keep-out, and the packet port, scan,
clocks and resets on the south edge with ``clk`` at the middle. That is 49
pins on the west edge, 66 on the east edge and 75 on the south edge. West
and east pins use a horizontal layer (M4 or M6) and south pins a vertical
one (M5 or M7), on the track grid. The top routes signals up to M7 and
crosses the tiles on M6 and M7. M1 is used inside the cells only, so
signal routing starts at M2.


Clocks
======

``clk`` enters at the middle of the south edge and feeds the twelve tile
clock pins and the top's registers. The farthest tile pin (row 3,
column 0) is 345 µm away in Manhattan distance, and a first estimate of
the trunk is about 200 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Our target
   * - tile insertion delay
     - 350 ps
     -
   * - tile skew
     - 80 ps
     - 50 ps
   * - block insertion delay, flat
     - 600 ps
     - top 250 ps + tile 350 ps
   * - block skew, flat
     - 100 ps
     - tile 50 + top 35 + model 15 ps

Block skew and insertion are measured flat, to all registers in the tiles
and the top, because a tile's internal spread adds to the spread of the
top's tree at the tile pins. Counting through one declared tile latency
would hide it. So we aim at 50 ps inside a tile, 35 ps across the top's
tree to the tile pins and its registers, and keep 15 ps for the error
of the tile's timing model. Each Liberty view of the tile (SS, TT, FF)
declares the tile's minimum and maximum clock latency, which must agree
with the extracted figures within 15 ps.

``mgmt_clk`` feeds only the management side of the two packet FIFOs and
its part of the reset handshake, all in the south strip. There are two
modes: ``func`` and ``shift`` (``scan_en`` = 1, both clocks at 100 MHz).


Power grid
==========

The tile has M1 rails and stripes up to M5, and its M5 stripes are its
supply pins. The top has an M8/M9 mesh and M6/M7 straps that connect
down to the tiles' M5 pins and to the top's standard-cell rows. No supply
metal below M8 enters the keep-out. M8 and M9 may cross it.

The static IR limit of 3% per rail is split between the levels, because
their drops add. The tile gets 1% and the top 2%. The top's drop is
computed with the supply entering only at the chip's bumps, taken as one
VDD and one VSS site every 50 µm on M9, and not from the straps. A first
estimate puts the top at 1.4 to 2.1%, so the top's grid is a risk to
watch.


Scan
====

All flops are on scan chains. The tile has four balanced chains
(``scan_in[k]`` to ``scan_out[k]``), stitched by location after a first
placement. In the
tile's RTL ``scan_out`` is 0 and ``scan_in`` is unread until stitching.

The top has 17 chains. Chains 0 to 15 each start with three tile chains
and end with a segment of the top's ``clk`` flops. Tile chain *n* (0 to
47) is chain *n* mod 4 of tile *n* div 4, and top chain *c* takes tile
chains 3\ *c*, 3\ *c* + 1 and 3\ *c* + 2. Chain 16 holds the
``mgmt_clk`` flops alone, so no chain crosses clock domains. The top's RTL
already connects each ``scan_in[c]`` through its three tile chains to
``scan_out[c]`` and ties ``scan_out[16]`` to 0.

The top segments are inserted in layout, after a first placement, in
front of the ``scan_out`` ports. Each one takes its input from the last
tile chain's ``scan_out`` pin and drives the ``scan_out`` port, so the
tile pins keep the nets of the RTL and only the drivers of the
``scan_out`` ports change. The 4,615 ``clk`` flops of the top are shared
out in runs of 288 or 289, by their place round the tile array, and each
run starts near its tile pin and ends as near to its port on the south
edge as the run allows. Chain 16 runs from ``scan_in[16]`` through all
``mgmt_clk`` flops to ``scan_out[16]``.

In the table, *t*.\ *k* means chain *k* of tile *t*. Every chain from 0
to 15 then ends with its top segment.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Tile chains, in order
     - Top chain
     - Tile chains, in order
   * - 0
     - 0.0, 0.1, 0.2
     - 8
     - 6.0, 6.1, 6.2
   * - 1
     - 0.3, 1.0, 1.1
     - 9
     - 6.3, 7.0, 7.1
   * - 2
     - 1.2, 1.3, 2.0
     - 10
     - 7.2, 7.3, 8.0
   * - 3
     - 2.1, 2.2, 2.3
     - 11
     - 8.1, 8.2, 8.3
   * - 4
     - 3.0, 3.1, 3.2
     - 12
     - 9.0, 9.1, 9.2
   * - 5
     - 3.3, 4.0, 4.1
     - 13
     - 9.3, 10.0, 10.1
   * - 6
     - 4.2, 4.3, 5.0
     - 14
     - 10.2, 10.3, 11.0
   * - 7
     - 5.1, 5.2, 5.3
     - 15
     - 11.1, 11.2, 11.3

Clock gates take ``scan_en`` on their SE pin, so they are open while
shifting. No chain ends on the first stage of a synchronizer, because that
flop samples an asynchronous signal and its captured value would reach
``scan_out`` with no cycle to settle.


Implementation
==============

Synthesis maps to LVT first, with RVT and SLVT where timing needs them.
SLVT stays at most 32% of cells in the tile, in the top and over the whole
block.

The tile is placed, routed and characterised first. Its abstract (LEF) and
its Liberty views at SS, TT and FF, each with the declared clock latency, are
what the top uses. The top's sign-off timing runs on those models, and a
script of ours compares it with flat timing (the tile netlists and
parasitics under the top). The two must agree within 25 ps on each
boundary path at each corner.

The sign-off command does not judge a hierarchy's clock, the tile models
against the tile, utilization or the Vt mix, so short scripts of ours
measure them:

- the flat timing comparison above,
- the flat clock script (block insertion delay and skew at each corner),
- the declared-against-extracted latency script (SS, TT and FF),
- the routed-tile utilization script,
- the SLVT share at each level and over the block,
- the floorplan and scan check script, which holds the placed design and
  the flow's settings to the outline, regions, keep-out, pin sides and
  layers, macro orientation, scan chains and routing layers.

The scan shift simulation through all chains and a short four-state
simulation, in which no control output is unknown after reset, complete the
set.


Verification
============

A SystemVerilog reference model (``model/fxc_model.sv``) is written from
this specification before the RTL and is bit-exact and cycle-exact at the
``clk`` ports. The packet side of the model is transaction-level, because
the moment a packet takes effect depends on the phase of ``mgmt_clk``. The
self-checking testbench (``tb/fxc_tb.sv``) instantiates ``fxc_top``,
checks all outputs against the model in each cycle and ends each run with a
pass or fail line. It is written from this specification independently
of the RTL. The tile is tested where it stands, through the top.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - all four pairs at one symbol per cycle with adaptation on, a FEXT
       channel modelled in the bench and a decoder returning the true symbols
       at its bound of 32 symbols, and prints the figures below
   * - ``line_rate``
     - the 4-in-5 pattern on ``smp_valid`` and ``fdec_valid``
   * - ``config``
     - FREEZE and STEP packets in mid-stream
   * - ``small_step``
     - *s* = 12, a tap converging from a known offset
   * - ``saturation``
     - coefficient, error and output saturation
   * - ``readback``
     - READ_COEF of all taps of all tiles with the tiles frozen, and
       READ_STATUS
   * - ``overflow``
     - decoder latency beyond the bound, status, freeze from the exact
       edge, no packet resumes, recovery by core reset
   * - ``underflow``
     - an extra final decision, with the same checks
   * - ``packets``
     - malformed and illegal requests, CLEAR_STATUS, back-pressure on
       ``pkt_out``, gaps on ``pkt_in``
   * - ``core_reset``
     - core reset alone in mid-traffic with a response pending, an access
       in the first cycle each port allows afterwards, and the port closed
       from its bound to reopening
   * - ``core_reset_slow``
     - four-cycle core resets at several phases of a slow ``mgmt_clk``
       (100 MHz), so that the handshake must hold the request until the
       management side has closed the port
   * - ``mgmt_reset``
     - management reset alone in mid-packet with the datapath running, and
       a packet in the first ``mgmt_clk`` cycle after it ends
   * - ``convergence``
     - every tile at *s* = 8 on the FEXT channel from zero coefficients.
       The residual at ``cs_data`` must fall by 20 dB over ten windows of
       1,000 cycles and end under 1 LSB\ :sup:`2`
   * - ``reset_mid_packet``
     - core resets after each word of a request and of a READ_COEF
       response, with the processor running on. The late argument is
       dropped as malformed and the cut response is dropped at the next
       header
   * - ``reset_pending_step``
     - STEP and FREEZE queued behind a stalled parser, then core resets of
       4 and 5 cycles at four ``mgmt_clk`` phases. The configuration must
       come out of each at its reset values

Sign-off takes at most twelve runs, so ``small_step`` and
``convergence``, ``overflow`` and ``underflow``, and ``reset_mid_packet``
and ``reset_pending_step`` run in pairs (``+test=overflow,underflow``).
Between the two, the bench applies a core reset of 6 cycles and returns
its own settings to their start, so each run keeps every check it has
alone. Each run also checks that ``cs_valid``, ``pkt_in_ready`` and
``pkt_out_valid`` stay known after reset. The workload prints three
figures measured at the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Limit
   * - ``symbols_per_kcycle`` (cancelled samples per pair per 1,000 cycles)
     - 1,000
     - at least 1,000
   * - ``latency_cycles``
     - 9
     - at most 13
   * - ``update_latency_cycles``
     - 16
     - at most 17

The update latency is measured as the port-to-port delay of the example in
Latencies less the 4 edges of coefficient-to-output.


Sizes from synthesis
====================

Synthesis at 20 taps gives the tile 16,788 cells and the top's own logic
10,685, well under the planned 25,000 and 15,000, so the planned sizes are
corrected to the synthesized ones (``build/LEVEL/synth/summary.txt`` of
``make synth-tile`` and ``make synth-top``). The tile is synthesized with
a price on power.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned estimate
     - Synthesized or measured
   * - tile cells
     - 25,000
     - 16,788 (1,887 flops, 23 clock gates)
   * - tile scan netlist area
     - 2,750 µm²
     - 2,493.2 µm²
   * - top-level cells
     - 15,000
     - 10,685 (4,919 flops, 256 clock gates)
   * - block cells
     - about 315,000
     - about 212,100 (12 × 16,788 + 10,685)
   * - tile outline
     - 105 × 52.5 µm
     - 96.12 × 48.06 µm
   * - block outline
     - 432 × 267 µm
     - 428.81 × 267.84 µm (1.60:1)
   * - keep-out
     - 60 × 183.75 µm
     - 60.05 × 179.28 µm

The tile outline uses a growth factor of 1.08 rather than 1.2, because
the first routed tile grew its cells and taps by only 6% over the scan
netlist. That gives 2,493.2 × 1.08 / 0.6 = 4,487.8 µm² and a die of
96.12 × 48.06 µm, snapped to the row and site grid.

The block outline and the keep-out were fixed at the first RTL freeze
and stay as they are, with the bump sites. The tile array is packed
against the east column and the north edge, with tile origins on a grid of
0.432 × 2.16 µm so that the tiles' M4 and M5 pins land on the top's
routing tracks. The channels are 8.26 to 8.42 µm between columns and
8.10 µm between rows. The west column and the south strip take the rest
of the die, 47.30 µm and 41.68 µm. The tiles' lower-left corners are at
x = 55.296, 159.840 and 264.384 µm and y = 49.680, 105.840, 162.000 and
218.160 µm.
