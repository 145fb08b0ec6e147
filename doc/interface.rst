=====================
gregale-fxc interface
=====================

``fxc_top`` has three streams on ``clk``: samples in from the equalizer,
cancelled samples out to the decoder and final decisions back from the
decoder. A packet stream on ``mgmt_clk`` connects it to the PHY's
management processor, which sets the step size and freeze of each tile and
reads coefficients and status. Scan, the two clocks and their resets make
up the rest. The latencies, the FIFO depth and the freeze timing behind
these ports are derived in the design plan (``doc/plan.rst``).


Block ports
===========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 16 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - 1.0 GHz core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - south
     - 250 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - management reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - input delay 450 ps
   * - ``smp_data``
     - in
     - 48
     - ``clk``
     - west
     - input delay 450 ps
   * - ``cs_valid``
     - out
     - 1
     - ``clk``
     - east
     - output delay 400 ps
   * - ``cs_data``
     - out
     - 48
     - ``clk``
     - east
     - output delay 400 ps
   * - ``fdec_valid``
     - in
     - 1
     - ``clk``
     - east
     - input delay 550 ps
   * - ``fdec_data``
     - in
     - 16
     - ``clk``
     - east
     - input delay 550 ps
   * - ``pkt_in_valid``
     - in
     - 1
     - ``mgmt_clk``
     - south
     - input delay 1.6 ns
   * - ``pkt_in_ready``
     - out
     - 1
     - ``mgmt_clk``
     - south
     - output delay 1.6 ns
   * - ``pkt_in_data``
     - in
     - 16
     - ``mgmt_clk``
     - south
     - input delay 1.6 ns
   * - ``pkt_out_valid``
     - out
     - 1
     - ``mgmt_clk``
     - south
     - output delay 1.6 ns
   * - ``pkt_out_ready``
     - in
     - 1
     - ``mgmt_clk``
     - south
     - input delay 1.6 ns
   * - ``pkt_out_data``
     - out
     - 16
     - ``mgmt_clk``
     - south
     - output delay 1.6 ns
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (0 to 15), ``mgmt_clk`` (16)
     - south
     - shift mode only
   * - ``scan_out``
     - out
     - 17
     - ``clk`` (0 to 15), ``mgmt_clk`` (16)
     - south
     - shift mode only

All vectors are one-dimensional. Pair *p* (A = 0 to D = 3) occupies bits
``[12p+11:12p]`` of ``smp_data`` and ``cs_data`` and bits ``[4p+3:4p]`` of
``fdec_data``. Samples are 12-bit two's complement, and a final decision is
the PAM16 index *u* (0 to 15) of level 2\ *u* − 15.

In shift mode both clocks run at 100 MHz. Scan chains are described in the
plan (Scan).


Timing at the ports
===================

Sample and decision streams
---------------------------

A sample or a final decision is transferred at a rising edge of ``clk`` at
which its valid is 1. These streams have no ready. The block takes all
samples and final decisions, and ``smp_valid`` and ``fdec_valid`` may
follow any pattern. At full rate they are high every cycle and at the
800 MBd line rate four cycles in five.

``cs_valid`` is high for one cycle for each sample taken, in the order the
samples were taken and at the fixed latency that the plan gives
(Latencies). While ``cs_valid`` is 0, ``cs_data`` holds its last value,
through a core reset as well.

The decoder must take every cancelled sample and return exactly one final
decision for each, in the same order. The decoder latency D is the number
of ``clk`` cycles from the edge at which the decoder takes a cancelled
sample to the edge at which ``fdec_valid`` delivers its final decision.
D may be 0, with the final decision at the edge at which the decoder takes
the cancelled sample, and goes up to its bound of 32 symbols, which is 32
cycles at full rate. The largest D that full-rate traffic can run at
without overflow is derived in the plan (Alignment FIFO).

Budgets and clock arrival
-------------------------

A budget in the port table is the time the outside logic takes from its
register's clock edge to our port, or from our port to its register.
It counts from the mean arrival of ``clk`` (or ``mgmt_clk``) at the
block's own registers, not from the edge at the ``clk`` pin. The chip's
clock tree must deliver the edge to the equalizer's, the decoder's and the
management processor's registers at that arrival, within their own skew.
Every register on a port path is within 5% of the period of the mean
(50 ps for ``clk``), which sign-off checks as port skew. Sign-off and the
flat clock script give the mean at each corner. On the layout of run
fxc_top_21 (release 2.0), sign-off gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 367.2 ps
     - 278.5 ps
     - 228.7 ps
   * - ``mgmt_clk``
     - 113.7 ps
     - 84.6 ps
     - 68.6 ps

A new layout moves these figures, so chip integration must take them
from the release it builds on.

For example, ``cs_data`` has an output delay of 400 ps, so the block has
1000 − 400 = 600 ps from the mean edge at its output registers to the pin,
and the decoder has 400 ps from the pin to its register, which takes its
edge at the same mean arrival. Counted from the ``clk`` pin instead, the
block's insertion delay would come out of the decoder's share.

Packet stream
-------------

A word is transferred at a rising edge of ``mgmt_clk`` at which valid and
ready are both 1. The sender keeps valid and data steady until the word is
taken. ``pkt_in_ready`` may fall at any time. The block keeps
``pkt_out_valid`` and ``pkt_out_data`` steady until the word is taken,
except that a reset closes the port (see below).

Reset at the ports
------------------

Edges are counted from the first edge at which a reset is sampled. Edge
a0 is the first ``clk`` edge that samples ``rst_n`` low and t0 the first
that samples it high again. Edge m0 is the first ``mgmt_clk`` edge that
samples ``mgmt_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - ``clk`` ports
     - Packet port
   * - ``rst_n`` falls
     - ``smp_valid`` and ``fdec_valid`` are ignored at edges from a0 + 4
       on. Samples and final decisions still in the pipeline are lost.
       ``cs_valid`` loads 0 at edge a0 + 4 at the latest and stays 0 until
       samples taken after the reset come out.
     - No word is transferred at or after the fourth ``mgmt_clk`` edge
       that follows ``clk`` edge a0 + 3.
   * - ``rst_n`` rises
     - Strobes are taken at edges from t0 + 4 on and ignored before. The
       first sample can be offered at edge t0 + 4.
     - The port reopens when the handshake (plan, Reset) has completed.
   * - ``mgmt_rst_n`` falls
     - No effect.
     - No word is transferred at ``mgmt_clk`` edge m0 + 4 or later. The
       parser takes no request from 3 ``mgmt_clk`` cycles plus 4 ``clk``
       cycles after m0. A STEP or FREEZE that it took before then can
       still take effect.
   * - ``mgmt_rst_n`` rises
     - No effect.
     - The port reopens when the handshake has completed.

The port reopens at most 40 ``clk`` cycles plus 10 ``mgmt_clk`` cycles
after the later of the two resets ends, since the release crosses the
clock domains twice. The 32-cycle hold of a core request (plan, Reset) is
inside that bound. The first word is taken at the first ``mgmt_clk`` edge
at which ``pkt_in_valid`` and ``pkt_in_ready`` are both 1, so a word
offered in the first cycle after a reset waits with its valid held.

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``mgmt_rst_n``
for at least 4 ``mgmt_clk`` cycles.

A core reset alone can cut a packet in either direction, because the
management processor is not reset with the core and sees only
``pkt_in_ready`` and ``pkt_out_valid`` at 0. Each case resolves by bit 15
(Packets):

- When the port closed between a request's header and its argument, the
  argument is the first word after the port reopens. The parser drops it
  and sets status bit malformed, and the next header starts a new request.
- When the port closed inside a response, the words not yet taken are
  flushed. The processor sees the next header before the response is
  complete and drops the response.
- Requests still in the pkt_in FIFO are flushed. The parser is held in
  reset from ``clk`` edge a0 + 4 until both FIFOs have been reset, and the
  configuration registers from edge a0 + 3 until edge t0 + 2, so a request
  from before the reset never changes the configuration after it. This
  holds for the shortest ``rst_n`` too, since the request to close the
  port is held until the close comes back.


Packets
=======

Every request is a header word followed by one argument word. A response
is a header followed by one or two data words. Only a header has bit 15
set, in both directions, so bit 15 frames every packet.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15
     - 1, marks a header
   * - 14:12
     - opcode
   * - 11:8
     - tile number 0 to 11, or 15 for all tiles
   * - 7:0
     - tag, returned in the response

An argument word has bit 15 at 0 and carries the operand in bits 14:0.
Operand bits that an opcode does not use are ignored. The tile number is
*t* = 3\ *v* + *j* for the tile in row *v* and column *j* (plan, Tiles,
rows and columns).

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 6 16 14 34 30

   * - Op
     - Name
     - Operand
     - Action
     - Response
   * - 1
     - STEP
     - [3:0] *s*
     - sets the step exponent of the tile, or of all tiles for tile 15,
       to *s* of 3 to 15
     - none
   * - 2
     - FREEZE
     - [0] *f*
     - sets the freeze of the tile, or of all tiles for tile 15
     - none
   * - 3
     - READ_COEF
     - [4:0] tap
     - reads one coefficient of tile 0 to 11
     - ``{1'b1, 3'd3, tile, tag}``, then ``{8'd0, coef[15:8]}`` and
       ``{8'd0, coef[7:0]}`` of the Q1.15 coefficient
   * - 4
     - READ_STATUS
     - ignored
     - reads the status word
     - ``{1'b1, 3'd4, 4'd0, tag}``, then the status word
   * - 5
     - CLEAR_STATUS
     - ignored
     - clears status bits malformed and illegal
     - none
   * - 0, 6, 7
     - illegal
     -
     - none
     - none

A coefficient uses all 16 bits, so it leaves as two bytes, high byte
first, and no data word can be taken for a header. The processor starts a
response at each word with bit 15 set. A response whose words stop before
the next header was cut by a reset (see below) and is dropped.

Some examples, in hexadecimal:

- STEP *s* = 10 to tile 5 with tag 0x2A is ``952A 000A``.
- FREEZE of all tiles with tag 0x01 is ``AF01 0001``.
- READ_COEF of tap 19 of tile 11 with tag 0x07 is ``BB07 0013``. With a
  coefficient of −64 (``FFC0``) its response is ``BB07 00FF 00C0``.
- READ_STATUS with tag 0x10 is ``C010 0000``, and its response is ``C010``
  followed by the status word.

Errors
------

A request is illegal when its opcode is 0, 6 or 7, its tile number is 12
to 14, it is a STEP with *s* of 0, 1 or 2, it is a READ_COEF to tile 15, or
it is a READ_COEF of a tap at or above ``TAPS`` (20), so taps 0 to 19 can
be read. It has no action and no response, and it sets status bit illegal.
A refused STEP leaves the step exponent of every tile as it was, for one
tile and for tile 15 alike.

The adaptation loop diverges for *s* below 3 (plan, The adaptation loop),
so the parser refuses those exponents. Whether a larger *s* converges
depends on the decisions (plan, The adaptation loop). For example,
``9B01 0002`` (STEP *s* = 2 to tile 11) is illegal, while ``9B01 7FF3``
sets *s* = 3, because operand bits 14:4 are ignored.

A word that breaks the framing is malformed. An argument word where a
header is expected is dropped. A header where an argument is expected
makes the parser drop the pending header and start a new request with the
new one. Either case sets status bit malformed.

Order and flow
--------------

The parser runs on ``clk`` and serves one request at a time, in arrival
order. It takes a request once its argument word has crossed the pkt_in
FIFO (16 words) and the previous request has been served. A request that
has a response holds the parser until every word of the response is in
the pkt_out FIFO (16 words). While it waits, the parser reads nothing more
from pkt_in, so that FIFO fills and ``pkt_in_ready`` falls. Nothing is
lost or reordered. When the parser is idle, the header of a response is
presented at most 10 ``clk`` cycles plus 4 ``mgmt_clk`` cycles after the
argument of its request is transferred.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 30

   * - Bit
     - Name
     - Set by
     - Cleared by
   * - 0
     - overflow
     - a sample that finds the alignment FIFO full
     - core reset only
   * - 1
     - underflow
     - a final decision that finds the alignment FIFO empty
     - core reset only
   * - 2
     - malformed
     - a word that breaks the framing
     - CLEAR_STATUS, reset of either domain
   * - 3
     - illegal
     - an illegal request
     - CLEAR_STATUS, reset of either domain
   * - 4
     - frozen by pairing
     - bit 0 OR bit 1
     - follows bits 0 and 1
   * - 15:5
     - 0
     -
     -

Bit 4 set means adaptation is stopped in all tiles and no packet can
restart it. Only a core reset does.


Configuration registers
=======================

The configuration registers are ``clk``-domain registers in the top, one
pair per tile. They are written by packets and cannot be read back.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset value
     - Written by
     - Reset by
   * - step exponent *s*
     - 4
     - 12
     - STEP
     - core reset only
   * - freeze
     - 1
     - 0
     - FREEZE
     - core reset only

A tile adapts only while its freeze register is 0 and status bit 4 is 0.
Its step size is 2\ :sup:`−s` (plan, Number formats).


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - READ_COEF while the tile adapts
     - The value is the coefficient after some accumulate edge between the
       parser taking the request and writing its response. Which edge is
       not specified. The value is exact when no accumulate can happen in
       that tile over that interval. That holds when the parser took a
       FREEZE of the tile at least 8 ``clk`` cycles before it takes the
       READ_COEF, and after a broken pairing has stopped adaptation (plan,
       Status and freeze). A processor that needs an exact value sends
       FREEZE and then READ_STATUS, and sends READ_COEF after the status
       response has arrived.
   * - READ_STATUS while a status bit changes
     - The word is the status at one edge between the parser taking the
       request and writing its response.
   * - STEP or FREEZE while the tile adapts
     - The new value takes effect at one ``clk`` edge, at most 8 cycles
       after the parser takes the request. The accumulate at that edge and
       every later one use the new value, and every earlier one the old
       value. Which symbol is the first to see the new value is not
       specified. The three tiles of a row update from one error on
       consecutive edges (columns 0 to 2), so a change can fall between
       them.
   * - Broadcast and single-tile writes in sequence
     - Requests execute in order, and a broadcast writes all twelve
       registers at one edge. A broadcast followed by a write to tile *t*
       leaves tile *t* with the second value and the others with the
       first. A write to tile *t* followed by a broadcast leaves all tiles
       with the broadcast value. STEP and FREEZE requests take effect in
       the order in which the parser takes them, whatever their kinds and
       tiles.
   * - Packets during a core reset
     - The port closes within the bound above and reopens after the
       handshake. Words taken before it closed whose request has not been
       served, and responses not yet sent, are lost. A response can be cut
       after its header. The configuration returns to its reset values, so
       earlier STEP and FREEZE requests are undone. The processor discards
       the words it receives from the start of the reset until the port
       reopens.
   * - Packets during a management reset
     - The same losses as for a core reset, with the bound above. The
       datapath runs on unaffected. Configuration, coefficients and status
       bits 0 and 1 are kept, and bits 2 and 3 are cleared.
   * - A final decision with the alignment FIFO empty
     - Status bit underflow sets at the edge of the read (S = F + 3 in the
       plan's terms). The read pointer does not move and the final path
       carries the symbol as valid with undefined data. Adaptation stops in
       all tiles from S + 4 (plan, Status and freeze), so that data
       reaches no coefficient. ``cs_data`` is not affected.
   * - A sample with the alignment FIFO full
     - The sample is not written, and status bit overflow sets at the edge
       of the write (S = E + 1). Its cancelled sample still comes out.
       Adaptation stops in all tiles from S + 4.
   * - FIFO write and read at the same edge
     - With *n* the count before the edge, a write is taken if *n* < 64 and
       a read is served if *n* > 0. A same-edge read does not make room
       for the write and a same-edge write does not fill the read. At
       *n* = 64 the write is refused (overflow) and the read is served, so
       the count becomes 63. At *n* = 0 the read underflows and the write
       is taken, so the count becomes 1. Between the limits both happen.
   * - READ_COEF pending while ``pkt_out_ready`` is low
     - The response words enter the pkt_out FIFO as room appears, and the
       parser takes no further request until both are in. Later requests,
       STEP and FREEZE among them, wait behind it, and ``pkt_in_ready``
       falls once the pkt_in FIFO is full. The value follows the first
       case.
   * - FREEZE and the pairing freeze together
     - Both stop adaptation and neither overrides the other. FREEZE 0 does
       not restart a tile while status bit 4 is set, and FREEZE 1 changes
       nothing visible then. After a core reset both are clear, and all
       tiles adapt again from zero coefficients with *s* = 12.
   * - CLEAR_STATUS and a new malformed or illegal request
     - The parser handles words in arrival order, so the later one wins. A
       malformed or illegal request after the CLEAR_STATUS leaves its bit
       set.


Tile ports
==========

``fxc_tile`` is hardened once and placed twelve times. It has no position
input, and its ``TAPS`` parameter is the same in all instances. All
outputs come straight from registers. Each input reaches a register
through at most one 27-bit subtractor (``tres_in`` and ``fres_in``) or
through no logic at all.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 18 42

   * - Port
     - Dir
     - Width
     - Edge, layer
     - Notes
   * - ``tres_in``, ``fres_in``
     - in
     - 27
     - west, M4
     - residual chains, 9 fraction bits
   * - ``tres_in_valid``, ``fres_in_valid``
     - in
     - 1
     - west, M4
     -
   * - ``err_in``
     - in
     - 12
     - west, M4
     - common error of the row
   * - ``err_in_valid``
     - in
     - 1
     - west, M4
     -
   * - ``tres_out``, ``fres_out``
     - out
     - 27
     - east, M4
     - each bit at the same y as the matching input bit
   * - ``tres_out_valid``, ``fres_out_valid``
     - out
     - 1
     - east, M4
     -
   * - ``err_out``
     - out
     - 12
     - east, M4
     -
   * - ``err_out_valid``
     - out
     - 1
     - east, M4
     -
   * - ``tdec_valid``, ``fdec_valid``
     - in
     - 1
     - south, M5
     - shift the tentative and final lines
   * - ``tdec_data``, ``fdec_data``
     - in
     - 4
     - south, M5
     - aggressor decision index
   * - ``cfg_mu``
     - in
     - 4
     - south, M5
     - step exponent *s*
   * - ``cfg_freeze``
     - in
     - 1
     - south, M5
     - 1 stops accumulates
   * - ``rdbk_tap``
     - in
     - 5
     - south, M5
     - tap to read
   * - ``rdbk_coef``
     - out
     - 16
     - south, M5
     - coefficient of that tap, 0 for a tap at or above ``TAPS``
   * - ``clk``
     - in
     - 1
     - south, M5, middle
     -
   * - ``rst``
     - in
     - 1
     - south, M5
     - active high, synchronous, from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - south, M5
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south, M5
     - four chains, stitched in layout

Tile timing
-----------

T is the edge at which the tile takes ``tdec_valid`` = 1. The final path
works the same way, with T the edge at which it takes ``fdec_valid`` = 1
and with ``fdec_data``, ``fres_in`` and ``fres_out``. U is the edge at
which it takes ``err_in_valid`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - T
     - The line shifts, so entry 0 takes the decision and entry *k*
       takes entry *k* − 1. On the final path, ``fdec_valid`` and
       ``fdec_data`` also enter the update delay, which samples them at
       every edge.
   * - T + 1
     - Tap products load, using the coefficients as they stand after T.
   * - T + 2
     - The estimate loads.
   * - T + 3
     - ``tres_out`` takes ``tres_in`` less the estimate and
       ``tres_out_valid`` takes ``tres_in_valid``. The top presents
       ``tres_in`` for this edge.
   * - T + 8
     - On the final path, the update line shifts from the last stage of
       the delay when that stage is valid.
   * - U
     - ``err_out`` takes ``err_in`` and ``err_out_valid`` takes
       ``err_in_valid``.
   * - U + 1
     - Update products load from ``err_out``, the update line as it
       stands after U and the registered step.
   * - U + 2
     - Each accumulator takes its update when the products are valid and
       the registered freeze is 0.

The top delivers the error of a symbol at U = T + 8, where T is the final
line's edge for that symbol, so the update line holds that symbol's
decision in entry 0 when the error arrives.

``cfg_mu``, ``cfg_freeze`` and ``rdbk_tap`` are registered at each edge
with no reset. ``rdbk_coef`` loads from the registered tap at each edge,
so it shows a new tap two edges after ``rdbk_tap`` changes.

``rst`` is registered once inside the tile (``rst_q``). While ``rst_q`` is
1, each edge clears the three lines (every entry to index 0, level −15),
the update delay's valid bits, the products' valid bit, ``tres_out_valid``,
``fres_out_valid``, ``err_out_valid`` and the accumulators. The clock gates of the lines and
the accumulators open for ``rst_q`` as well as for their strobes. Pipeline
data registers are not reset.
