=============
Design review
=============

The plan was reviewed before any design work, against the
requirements alone, by working concrete cases through it and recomputing
its budgets. Each finding came with a failing case, and the plan was
fixed as the table shows. The last column names the bench run or the
script that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The delay lines clear synchronously behind clock gates that their
       strobe enables. In reset all strobes are 0, so the gates stay shut
       and the clear never arrives. After a reset the lines hold unknown
       or old decisions, the first estimates and errors are wrong, and in
       four-state simulation all coefficients of the row become unknown.
     - high
     - The enable of each clock gate in front of a register that resets
       is its strobe OR the tile's reset.
     - The four-state X check after reset. Bench run ``core_reset``, checked
       against the model from the first symbol after the reset.
   * - R2
     - Each side of a packet FIFO was reset by its own domain only. A
       management reset in mid-packet left the core side with a stale
       read pointer, and it replayed 13 old words. A core reset with a
       response queued made the management side send 14 unrequested words.
       The port also went on taking words for 8 to 12 ns after ``rst_n``
       fell, into logic that was already in reset.
     - high
     - A reset handshake. Each domain's reset is synchronized into the
       other, the management side closes the port and acknowledges, and
       both sides of both FIFOs and the parser are reset and released
       together.
     - Bench runs ``mgmt_reset`` and ``core_reset``, each alone in
       mid-traffic with a packet in the first cycle the port allows after
       it, and with no word moving between the closing bound and the
       reopening. Bench run ``core_reset_slow`` repeats short core resets
       against a slow ``mgmt_clk``.
   * - R3
     - The alignment FIFO pairs samples and final decisions by count
       alone. After a core reset the decoder still returned decisions for
       symbols sent before it, or an overflow dropped a sample, and from
       then on each error paired the decision of symbol *m* with the
       sample of *m* + 16 (or *m* + 1) with no flag raised. A packet that
       resumed adaptation would adapt on unrelated data.
     - high
     - ``rst_n`` is the port's datapath reset and resets the decoder too,
       which returns one decision per cancelled sample, in order. Overflow
       or underflow sets a sticky status bit and stops all adaptation
       until the next core reset. No packet can restart it.
     - Bench runs ``overflow`` and ``underflow``: the status
       bit, the exact freeze edge, a FREEZE 0 that must not restart, and
       recovery after a core reset.
   * - R4
     - Twelve tiles of four chains make 48 tile chains, which fill 16 top
       chains of three and leave no port for the ``mgmt_clk`` chain that
       the plan keeps apart.
     - medium
     - ``scan_in`` and ``scan_out`` are 17 bits wide. Chain 16 holds the
       ``mgmt_clk`` flops alone.
     - Scan shift simulation through all 17 chains. The floorplan and
       scan check script (chain count, one clock per chain).
   * - R5
     - Rounded to the coefficient LSB, an update is zero while
       *e*\ ·\ *a* < 2\ :sup:`s−1`. At *s* = 12 a tap moves only for an
       error above 137 LSB on an outer symbol, so the useful small steps
       do not adapt and a tap that is 400 LSB off stays off.
     - high
     - Each accumulator carries 16 guard bits below the Q1.15 coefficient
       and saturates at the Q1.15 limits. The FIRs and readback use the
       upper 16 bits.
     - Bench run ``small_step`` (*s* = 12, a tap converging from a known
       offset, against the model) and bench run ``saturation``.
   * - R6
     - ``rdbk_tap`` had no width, so a single pin would address two of
       the 20 to 24 taps.
     - medium
     - ``rdbk_tap`` is 5 bits wide.
     - Bench run ``readback`` (all taps of all tiles).
   * - R7
     - Block skew and insertion counted through one declared tile
       latency hide the tile's internal spread. Tile registers 260 to
       340 ps behind a pin reached at 250 ps count as 550 ps, while the
       block's registers really span 460 to 590 ps, a skew of 130 ps
       against the limit of 100 ps.
     - high
     - Block skew and insertion are measured flat, with the tile netlists
       and parasitics under the top. The tile's Liberty views declare
       minimum and maximum latency. Targets are 50 ps inside a tile,
       35 ps for the top and 15 ps for the model.
     - The flat clock script (skew and insertion at each corner) and the
       declared-against-extracted latency script.
   * - R8
     - The tile outline was sized at 60% of the synthesized area, but
       scan, the clock tree, repair and taps add 8 to 24% on ASAP7. The
       routed tile would land at 64 to 74% and the frozen block outline
       would be wrong.
     - medium
     - The outline is the scan netlist's area times 1.2, divided by 0.6
       (about 105 × 52.5 µm for the tile, 432 × 267 µm for the block and
       11,000 µm² for the keep-out), checked at the first routed tile
       before the outline is frozen.
     - The routed-tile utilization script.
   * - R9
     - The update delay L is built into the hardened tile, but the plan
       let the top's error return become a wire or a register. One extra
       register makes tap *k* learn from *e*\ (*n*) *a*\ (*n* + 1 − *k*),
       so no tap converges, and the fix would mean hardening the tile
       again.
     - medium
     - The top's error leg is fixed at the error unit register and one
       return register, L follows from it, and the farthest update is at
       cycle 16. Spare cycles go only into the sample path and ahead of
       the final line.
     - Bench run ``workload``, checked against the model in each cycle,
       with ``update_latency_cycles`` at 16.
   * - R10
     - A 48-entry alignment FIFO holds 44 to 45 samples in steady
       full-rate traffic at 32 symbols of decoder latency, and 48 to 51
       once the spare cycles are used. Overflow would then stop adaptation
       in normal operation.
     - medium
     - The depth is derived in the plan (at least 53) and built as 64.
     - Bench run ``workload`` at full rate with the decoder at its bound
       of 32 symbols and no overflow. Bench run ``overflow``.

Checks that held: the latency budgets (9 of 13 and 16 of 17 cycles), L
equal in all columns under any valid pattern, the 20-, 25- and 27-bit
widths, the slicer, rounding and update sign, the one-cycle hops (the
error return of about 520 µm at about 0.4 ns at SS, the routes around the
keep-out and the 27-bit neighbour hop), the pin counts and pitch on each
tile edge, the layer assignments, the clock trunk (about 200 ps against
250 ps), the cell counts and the SLVT share. The IR split of 1% in the
tile and 2% in the top could not be shown to fail, but a first estimate of
1.4 to 2.1% for the top keeps it on the list of risks.

A second reading of the plan, again by working cases through it, found
four more cases, and a bench sweep of two resets in a row found R15. R11
and R14 held only against the wording of the plan, since the design
already defined the update in integers and counted the budgets from the registers' mean clock arrival, but neither rule was
stated where the case looked for it. R12 held against the design on the
response side. R13 did not hold, because the design already held the
parser in reset from the first cycles of a core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R11
     - Read as 2\ :sup:`−s` · *e* · *a* added to a Q1.15 coefficient, the
       update moves the estimate by about 10 times the error even at
       *s* = 15, so the loop diverges at every step size, and a model
       written from the same formula agrees bit for bit.
     - high
     - The update is defined in integers on the 32-bit accumulator, which
       gives a gain of about 10 × 2\ :sup:`−s` for the 60 taps of a victim
       with uniform decisions. The plan now derives which *s* converge
       with the 10-symbol loop delay (3 and above for uniform decisions, 5
       and above at the outer levels, 8 and above with the aggressors held
       at one level).
     - ``model/lms_stability.py``. Bench run ``convergence``, in which the
       residual crosstalk must fall by 20 dB at *s* = 8.
   * - R12
     - A core reset alone can cut a packet while the management processor
       runs on. A late argument word is taken for a header, and a response
       cut after its header makes the processor take the next header for
       the coefficient, which uses all 16 bits.
     - high
     - On requests bit 15 already marked the header, so the parser drops
       the late argument as malformed. Responses now follow the same rule,
       with the coefficient sent as two bytes behind its header, so the
       processor finds a cut response at the next header.
     - Bench run ``reset_mid_packet``, with a core reset after each word
       of a request and of a response.
   * - R13
     - A request waiting in the pkt_in FIFO is executed between the end of
       a short core reset and the parser's own reset by the handshake, and
       the configuration keeps a value that the reset should have cleared.
     - high
     - None needed. The core's request to close the port is held until
       the close returns, and it holds the parser in reset from the fourth
       ``clk`` edge of the reset until the FIFOs have been reset. The
       configuration registers are cleared over the same edges.
     - Bench run ``reset_pending_step``, with a four-cycle core reset at
       several ``mgmt_clk`` phases and a STEP and a FREEZE queued.
   * - R14
     - The port budgets name no reference edge. Counted from the ``clk``
       pin, an insertion delay of 550 ps leaves 25 ps for the output
       register of ``cs_data`` and times ``fdec_data`` against a capture
       edge that the decoder never sees.
     - medium
     - The constraints count every budget from the mean clock arrival at
       the block's own registers, which sign-off checks, and the interface
       now says so and gives that arrival for chip-level clock balancing.
     - Sign-off timing and port-skew checks of the top. The flat clock
       script prints the mean arrival at each corner.
   * - R15
     - Two core resets of the shortest length, the second falling 14 to
       19 ``clk`` cycles after the first rises (or a core reset 0 to 3
       cycles after a management reset). The second request is cleared by
       the close of the first handshake, which is still high, before the
       management side has seen it, and a stale acknowledge lets a new
       close drop at once. The port stays open past the second reset's
       closing bound, and a late acknowledge resets the management side
       after the core side has run, so old requests and responses are
       replayed.
     - high
     - The core request is held for at least 32 ``clk`` cycles after the
       reset, and the management side raises the close for a core request
       only once the last acknowledge has fallen (RTL change after
       freeze, ``runs/rtl_freeze.rst``).
     - Bench run ``reset_pair``, which sweeps the spacing of two resets
       from 0 to 40 cycles in all four orders.
   * - R16
     - Release 1.0 takes a STEP with *s* of 0 to 2, to one tile or to all
       tiles, and leaves the bound of the plan (*s* of 3 or more) to
       software. One such request makes the loop of every tile it
       addresses diverge until the coefficients sit at their limits, and
       the processor gets no sign of it.
     - medium
     - The parser refuses it (since release 1.1). The request is
       illegal, no step changes, no response is sent and status bit
       illegal sets.
     - Bench run ``step_range`` (sign-off runs ``fxc_tile_14`` and
       ``fxc_top_21``), with *s* = 0, 1 and 2 to one tile and to all
       tiles in traffic, then *s* = 3 and 15 taken.


Surviving mutant of the tile
============================

Sign-off's mutant check in ``fxc_tile_14`` leaves two survivors in the
tile. The first (94) is argued below. The second (22) holds the lowest
stored bit of tap 0's accumulator at 0. Only the smallest step, *s* = 15,
puts updates into that bit, and no bench run used it, so bench run
``step_15`` now adapts every tile at *s* = 15 on random samples for 6,000
cycles and reads tile 0 back. On a copy of the RTL with the mutant,
``cs_data`` leaves the model at cycle 1550 (``make check-step-15-bad``).

The first drops the reset
of ``step_valid`` in ``fxc_coef_update``, the valid bit of the update
products, so that the register loads ``err_valid`` (the tile's
``err_out_valid``) at every edge, in reset as well. Under every sequence
that the interface allows, the mutant changes nothing. Sign-off's proof
can't show that, because it drives the tile's ``rst`` pin freely, and a
one-cycle pulse there does expose the mutant.

``step_valid`` has one reader, ``accumulate_enable``, which opens the
accumulators' clock gates together with ``rst_q``. Let E1 be the first
edge at which ``rst_q`` is 1 and E2 the edge after it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Design
     - Mutant
   * - E1
     - ``step_valid``, ``err_out_valid`` and every ``acc`` load 0.
     - ``step_valid`` loads the ``err_out_valid`` of the cycle before
       E1, which can be 1. ``err_out_valid`` and every ``acc`` load 0.
   * - E2, ``rst_q`` still 1
     - As at E1.
     - ``step_valid`` loads ``err_out_valid``, which is 0 since E1. The
       gates are open for ``rst_q`` whatever ``step_valid`` holds, and
       the reset branch of ``acc`` comes first, so every ``acc`` loads 0.

From E2 on both hold the same state, so they agree at every later edge.
With ``scan_en`` at 1 the gates are open anyway and ``step_valid`` is not
read at all. The mutant therefore shows only when ``rst_q`` is 1 at E1
alone, which takes a pulse of one cycle on the tile's ``rst``.

The top drives that pin from ``rst_b_row``, two registers behind the
synchronizer output ``rst_core``, with no logic that could shorten a
pulse. ``rst_n`` must stay low for at least 4 ``clk`` cycles, so
``rst_core`` stays high for at least four edges, or three when the
synchronizer's first flop settles late as ``rst_n`` falls, and the tile's
``rst`` and ``rst_q`` follow with the same length. The shortest reset in
the bench gives four edges. A test could only reach the mutant with a
reset shorter than the interface allows, so none is written, and the
mutant stays on this list as a survivor.


Surviving mutants of the top
============================

Sign-off's mutant check in ``fxc_top_21`` leaves two survivors in the
packet port. One (95) lets the age counter of a core request run on past
31, so that the request can be held up to 32 cycles longer before the
port reopens. The other (107) lets the request FIFO take a word while the
port is closed. That word reaches the parser only when a synchronizer
settles late, which sign-off's bench does not model. The synchronizer
jitter run refuses a copy of the RTL with it on every seed
(``make check-sync-jitter-bad``), now that the request it must see dropped
is a STEP to a legal step. 95 has no test yet.

An earlier draw, with seed 1 on release 1.0, left three other survivors in
the top. None of them can be told from the design at the
ports under any sequence that the interface allows, so we argue them here
and write no test. Every bench run passes with each of them, and we put
each one into a copy of the RTL by hand to check the argument.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mutant
     - Why no bench run catches it
   * - ``CLK`` of the clock gate of alignment FIFO entry 41, row 2
       (``u_align_fifo.g_entry[41].g_row[2].u_gate``), inverted
     - The gate's latch then opens while ``clk`` is high, and the gated
       clock rises at the falling edge. The entry's enable comes from
       ``port_valid_q``, ``write_pointer_q`` and ``count_q`` and its data
       from ``port_data_q``, which all change at rising edges only, so
       ``row_q`` takes the same word half a cycle before the write edge W
       and agrees with the design from W on. Only a read at W itself can
       differ. ``head_q`` loads ``storage[read_pointer_q]`` at every edge,
       and the read pointer is on the entry being written only when the
       FIFO is empty or full. A full FIFO refuses the write. An empty one
       uses ``head_q`` only when a pop reaches it at W, and that pop
       underflows, so the symbol carries undefined data and adaptation
       stops from W + 4, well before its accumulates at W + 10 to W + 12.
       The final decision of a sample taken at E pops its entry at
       E + 12 + D or later, at least 11 edges after the write at E + 1.
       In shift mode the gate is open at every edge, but the FIFO holds
       no defined word after shift mode until a core reset has passed and
       each entry has been written again. We drove the FIFO alone as the
       top drives it, against a copy with the mutant. With each pop 12 to
       60 cycles behind its write, the valid words of row 2 agree over
       20,000 cycles, and with stray pops they differ only after an
       underflow.
   * - Reset of ``distribution_valid_q`` in row 3, column 0 of the final
       decision input dropped (``rst_b_east`` stuck at 0 as its reset
       condition)
     - This chain brings the final decision strobe to tile 9 in two
       stages. Let R1 be the first edge at which the final decision input
       takes ``rst_b_east`` as 1. At R1 ``port_valid_q`` loads 0, and in
       the mutant stage 0 takes the strobe that ``port_valid_q`` held
       while stage 1 takes stage 0. At R2 stage 1 takes that strobe, and
       at R3 it loads 0, so the chain agrees with the design from R3 on.
       The tile's ``rst`` is ``rst_b_row``, which loads at the same edges
       as ``rst_b_east``, and the tile registers it once more, so
       ``rst_q`` is 1 from R2 until one edge after the final decision
       input leaves reset. The strobes that stage 1 shows at R2 and R3
       are read under reset, where the final line and the update delay's
       valid bits clear whatever the strobe. Two edges of
       ``rst_b_east`` are enough, and the shortest ``rst_n`` of four
       cycles gives four, because the synchronizer and the two reset
       registers only delay it. A chain of 2 + *j* stages in column *j*
       needs 2 + *j* edges, so column 2 needs all four. We keep the reset
       in every chain because a synchronizer that settles late can
       shorten the internal reset to three edges. On a copy of the RTL
       with the mutant, a one-cycle ``rst_n`` in the bench leaves a stale
       decision in tile 9 and ``cs_data`` differs from the model, while
       resets of two, three and four cycles pass.
   * - ``opcode == OP_READ_COEF`` stuck at 1 where ``rdbk_tap_q`` loads
       in the parser
     - The mutant loads ``rdbk_tap_q`` from ``argument_q`` in the EXECUTE
       of every legal request. ``rdbk_tap_q`` drives only the tiles'
       ``rdbk_tap`` pins, where ``tap_q`` takes it and ``rdbk_coef`` loads
       from ``tap_q``. ``rdbk_coef`` reaches only ``selected_coef``, which
       the parser takes into ``response_word_q`` when ``wait_count_q``
       reaches 2 in READ_WAIT. READ_WAIT follows only the EXECUTE of a
       legal READ_COEF, which loads its own tap into ``rdbk_tap_q`` at
       edge X in the design and the mutant alike. ``tap_q`` loads it at
       X + 1, ``rdbk_coef`` at X + 2 and ``response_word_q`` at X + 3.
       ``request_ready`` is 0 from EXECUTE until the last response word
       is written, so no other request executes in between. The extra
       loads only move the readback multiplexers while nothing reads
       them.
