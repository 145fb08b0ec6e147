=============================
gregale-fxc integration notes
=============================

``fxc_top`` is the far-end crosstalk canceller of one port, and the chip
places it four times, once per port. Each copy sits between its port's
equalizer on the west and its decoder on the east, with the port's
management processor on the packet port in the south. The north-east corner
of each copy is left to the port's process and temperature monitor. The
block is one hard macro with one supply, two clocks and two resets. Inside
it, twelve copies of the hardened tile ``fxc_tile`` stand in four rows of
three, and the top's own logic fills a west column, a south strip and the
south part of an east column.

Release 2.0 is the block to integrate. Each tile has the planned 20 taps,
``cs_data`` holds its last value through a core reset, and both levels
were laid out again from the RTL, with power recovered by threshold swaps
in the tile and in the top. The block outline, the keep-out and the bump
sites are those fixed at the first RTL freeze. The tile is smaller, the
top's pins were placed again by the same rules and have moved, and the
clock tree is new, so a chip built on an older release must take the pin
positions, clock arrivals and supply figures below afresh. Sign-off passes
at both levels (SIGNOFF PASS in ``fxc_tile_14`` and ``fxc_top_21``).

Every figure here names the run or the make target that printed it.
``fxc_tile_14`` and ``fxc_top_21`` are the tile and top runs of one
``make signoff`` of release 2.0, and our own checks named below ran on the
same layouts. The older releases are tagged v1.0, v1.1 and v1.2. Chip
integration must take its figures from the release it builds on. Release
1.0 takes every *s* from 0 to 15, so software on it must keep *s* at 3 or
more.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Value
     - Run or source
   * - Outline
     - 428.81 × 267.84 µm (114,854 µm², 1.60:1)
     - ``fxc_top_21``, fixed at the first RTL freeze
   * - Origin
     - south-west corner of the outline, at (0, 0)
     - floorplan script
   * - Orientation
     - R0, with all twelve tiles in R0 inside it
     - ``fxc_top_21``
   * - Placement grid for the origin
     - multiples of 0.432 µm in x and 2.16 µm in y
     - floorplan rule
   * - Tiles
     - 96.12 × 48.06 µm each, lower-left corners at x = 55.296, 159.840
       and 264.384 µm and y = 49.680, 105.840, 162.000 and 218.160 µm,
       with channels of 8.10 to 8.42 µm between them
     - ``fxc_top_21``
   * - Keep-out
     - x = 368.77 to 428.81 µm, y = 88.56 to 267.84 µm
       (60.05 × 179.28 µm, 10,765 µm²)
     - ``fxc_top_21``, checked on the routed DEF and GDS
   * - Signal layers
     - M2 to M7 (M1 inside the cells only)
     - layout settings
   * - Supply layers
     - M8 and M9 mesh over the whole outline, the keep-out included
     - power grid script

The keep-out holds no cell of the block and no metal of the block on M1 to
M7. Only the block's M8 and M9 power straps pass over it, and seven of the
bump sites that the IR figures assume are centred above it (three VDD and
four VSS, see Power). Only that M8 and M9 power may pass over the
monitor, so the monitor and its wiring must stay on M7 and below, and no
other chip wiring may cross the keep-out. The block's own logic and
routing border the keep-out on its west and south sides, so the monitor's
wiring leaves through the north or east edge of the outline.

The block's side pins lie on its own M4 tracks and its south pins on its M5
tracks. They meet the chip's tracks when each copy's origin is on the grid
above (the least common multiple of the site or row and the M5 or M4 pitch)
and the chip's tracks start as the block's do. The same rule holds one
level down. The tile origins are on this grid, so the 138 M4 pins on the
west and east edges of every tile (``fxc_tile_14``) meet the top's M4
tracks, which an origin on the row grid alone would not ensure.

The block was signed off in R0, and every position here is for R0. A
mirrored copy carries its pin edges, keep-out and bump sites with it.


Pins
====

The block has 190 signal pins, each 0.2 µm deep at the outline, as placed
in ``fxc_top_21`` and written to the hand-off abstract. Samples enter on
the west edge on M4, with each pair's twelve bits facing the row of its
victim tiles and ``smp_valid`` between rows 1 and 2 (49 pins). The east
edge carries the decoder interface on M4, with pin centres from
y = 2.65 µm to 85.93 µm, 2.6 µm below the keep-out. From the bottom come
``fdec_data``, ``fdec_valid``, ``cs_valid`` and ``cs_data`` (66 pins). The
south edge is on M5, with ``clk`` at its middle, ``scan_en`` and ``rst_n``
just west of it, the scan chain ends (``scan_in`` then ``scan_out``)
further west, and the packet port with ``mgmt_clk`` and ``mgmt_rst_n`` to
the east (75 pins). Within a vector, bit 0 is at the south end of a side
edge and at the west end of the south edge. The supply pins are the bump
sites on M9 in the block's DEF and the whole M8 and M9 straps in its
abstract (see Power). The ports themselves are described in the interface
(Block ports).

The table below is generated from the block's abstract and gives the layer
and position of every pin.

.. include:: pins.rst


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Clock
     - Functional
     - Shift
     - Feeds
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the twelve tiles, the datapath, the parser, the configuration and
       the core side of the packet FIFOs
   * - ``mgmt_clk``
     - 250 MHz
     - 100 MHz
     - the management side of the two packet FIFOs and its part of the
       reset handshake

The two clocks are asynchronous and need no relation of phase or
frequency. Either clock can stop and start again outside a reset, and no
word, sample or decision is lost. Every crossing passes two-flop
synchronizers (Gray-coded FIFO pointers and the reset handshake), and the
constraints treat the clocks as unrelated. Both carry 25 ps of setup and
8 ps of hold uncertainty. Sign-off drives each clock pin from a
``BUFx2_ASAP7_75t_L``, and a weaker driver at the pin would make the
arrivals below later.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the edge at the clock pin. These are the arrivals,
counted from the pin:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Mean arrival of ``clk``
     - 367.2 ps
     - 278.5 ps
     - 228.7 ps
     - ``fxc_top_21``
   * - Mean arrival of ``mgmt_clk``
     - 113.7 ps
     - 84.6 ps
     - 68.6 ps
     - ``fxc_top_21``
   * - Block skew on ``clk``, flat, all 27,259 registers
     - 36.9 ps
     - 29.1 ps
     - 29.2 ps
     - ``make check-flat-clock``
   * - Latest ``clk`` arrival at a register, flat
     - 411.8 ps
     - 311.8 ps
     - 258.6 ps
     - ``make check-flat-clock``
   * - Spread of the top's own ``clk`` registers, flat
     - 34.6 ps
     - 26.1 ps
     - 25.1 ps
     - ``make check-flat-clock``
   * - Largest difference in mean arrival between neighbouring tiles, flat
     - 9.4 ps
     - 8.0 ps
     - 8.3 ps
     - ``make check-flat-clock``
   * - Port skew on ``clk``, registers on port paths against the mean
     - 16.5 ps
     - 13.3 ps
     - 12.0 ps
     - ``fxc_top_21``, sign-off's bar 50 ps

The flat figures are those of our flat clock check on the layout of
``fxc_top_21``, with sign-off's parasitics.

The chip's clock tree must deliver ``clk`` to the equalizer's and the
decoder's registers at the edge at our ``clk`` pin plus the mean arrival
(367.2 ps later at SS, 278.5 ps at TT and 228.7 ps at FF), and
``mgmt_clk`` to the management processor's registers in the same way. The
offset has to hold at every corner, so the chip's tree to those registers
should follow the block's insertion over corners. Any difference between
an outside register's edge and the mean comes out of that port's outside
budget. For setup, an outside register that launches late or captures
early loses that much of its budget. For hold, one that launches early or
captures late must cover the difference with minimum delay of its own,
because every minimum delay at the ports is 0 ps.

These arrivals move with every new layout of the block, so chip timing
must take them from the release it builds on.


Port budgets
============

An input budget is the time outside the block from the outside register's
edge to our pin. An output budget is the time outside from our pin to the
outside register, its setup included. Both count from the mean arrival
above. Sign-off drives every input from a ``BUFx2_ASAP7_75t_L`` and loads
every output with 5 fF, so the chip's drivers must be no weaker and its
loads no heavier. In functional mode the constraints set:

.. list-table::
   :header-rows: 1
   :widths: 38 12 8 12 30

   * - Ports
     - Clock
     - Dir
     - Outside, max / min
     - Notes
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - in
     - 450 / 0 ps
     - from the equalizer
   * - ``cs_valid``, ``cs_data``
     - ``clk``
     - out
     - 400 / 0 ps
     - to the adjacent decoder
   * - ``fdec_valid``, ``fdec_data``
     - ``clk``
     - in
     - 550 / 0 ps
     - from the far side of the decoder
   * - ``pkt_in_valid``, ``pkt_in_data``, ``pkt_out_ready``
     - ``mgmt_clk``
     - in
     - 1,600 / 0 ps
     -
   * - ``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_data``
     - ``mgmt_clk``
     - out
     - 1,600 / 0 ps
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - in, out
     - 200 / 0 ps
     - only to keep the paths timed, nothing moves at speed
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``mgmt_clk``
     - in, out
     - 200 / 0 ps
     - as above
   * - ``scan_en``
     - ``clk``
     - in
     - 0 / 0 ps
     - held at 0 in this mode
   * - ``rst_n``, ``mgmt_rst_n``
     - none
     - in
     - 1,000 ps inside, no hold
     - asynchronous, each into its own synchronizer

In shift mode every pin gets 3 ns outside each way (30% of the 10 ns
period), against the mean arrival of its own clock.


Constraint files
================

The hand-off holds one SDC for each level and mode
(``fxc_tile/fxc_tile_func.sdc``, ``fxc_tile/fxc_tile_shift.sdc``,
``fxc_top/fxc_top_func.sdc`` and ``fxc_top/fxc_top_shift.sdc``), in ps and
fF. Each one stands alone: it sources no file, and the project's own
constraint files are written into it.

In the project's SDCs every budget takes its clock from a procedure of the
sign-off command. Once the clock tree is built, that procedure names the
register whose clock arrival is nearest the mean at every corner, and the
budget counts from that register's clock pin (``-reference_pin``). Before
the tree it names the clock alone. ``make handoff`` reads the project's SDC
in the timer on the handed-off netlist, tile views and parasitics, at SS, TT
and FF in one session, and writes the register that the procedure picked
into the hand-off SDC, with the mean arrivals in a comment above it. The
budget lines are left as they are. In the top's functional SDC, for example:

.. code-block:: tcl

   set core [list -clock clk -reference_pin [get_pins {u_parser.response_header_q[8]$_DFFE_PP_/CLK}]]
   set_input_delay {*}$core -max 450 $sample_inputs

With propagated clocks a budget then counts from that register's clock
arrival, so the chip's own tree up to our ``clk`` pin is included. With
ideal clocks the reference pin adds nothing, as in the project's SDC before
the tree. A timer that does not take ``-reference_pin`` must add the mean
arrival of the clock (Clocks) to every budget, corner by corner.

Sign-off times each corner in a session of its own and picks the nearest
register at each corner, where the hand-off names one register for all
three. On the layouts of ``fxc_tile_14`` and ``fxc_top_21`` every reference
register is within 0.25 ps of the mean at all three corners (each SDC's
comment gives its own figure, from 0.03 ps to 0.25 ps), so the budgets
differ from sign-off's by 0.5 ps at most.

Two checks hold the hand-off SDCs to the project's:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Sessions
     - Passes when
   * - ``make handoff``
     - the project's SDC, then the hand-off SDC, each in a session of its
       own at SS, TT and FF, with propagated clocks and the hand-off's
       parasitics
     - the constraints as the timer holds them (``write_sdc``) and the
       worst setup and hold slack at every port and corner are identical
   * - ``make check-handoff``
     - the hand-off SDC in a copy of the folder, with every file read
       confined to the copy, and the project's SDC in a session of its
       own, both at SS with ideal clocks
     - no read leaves the copy or misses a file, and every port delay,
       every other constraint and the worst slack at every port are those
       of the project's SDC

While the hand-off SDC is read, ``source``, ``open``, ``cd`` and the
``read_`` commands refuse a path outside the copy or a file that does not
exist, and ``exec``, ``load`` and ``package require`` of a package not yet
loaded are refused outright. Both checks are seen to fail:
``make check-handoff-sdc-bad`` gives the read-back a copy whose top
functional SDC sources a missing file, and ``make check-handoff-budget-bad``
gives the first check a tile SDC whose budgets count from the clock pin.
On the layouts of release 2.0 both checks passed for all four SDCs
(``make handoff`` in the sign-off run). The two bad cases were not run
on this release.


Equalizer and decoder
=====================

The sample and decision streams have no ready, so the block relies on its
neighbours for the pairing of samples with final decisions. The rules are
those of the interface (Sample and decision streams) and of the design plan
(Status and freeze):

- The equalizer offers all four pairs together, one 12-bit sample per pair
  at each ``clk`` edge at which ``smp_valid`` is 1. Any valid pattern is
  allowed, full rate or the 4-in-5 pattern of the 800 MBd line rate.
- The decoder takes every cancelled sample. ``cs_valid`` is high for one
  cycle per sample taken, 9 cycles after the sample (bench run
  ``workload`` in sign-off, ``fxc_top_21``), and that latency is fixed.
- The decoder returns exactly one final decision per cancelled sample, in
  the order of the samples.
- Each final decision comes back at most 32 symbols after the decoder took
  its cancelled sample, which is 32 cycles at full rate. At full rate the
  alignment FIFO keeps pairing up to a decoder latency of 52 cycles and
  refuses its first sample from 53 (design plan, Alignment FIFO).
- The equalizer and the decoder are reset by ``rst_n`` with the block, so
  no decision for a sample from before a core reset reaches the block
  after it (design review, R3).

When the pairing breaks, by a sample that finds the FIFO full or a
decision that finds it empty, the block sets a sticky status bit and stops
adaptation in all twelve tiles until the next core reset. Cancelled samples
keep flowing with the coefficients they had.


Resets
======

Each domain has its own reset, and either can be used alone. The chip may
assert and release them at any time and in any order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n``
     - ``mgmt_rst_n``
   * - Resets
     - the datapath, coefficients (to 0), configuration (*s* = 12, freeze
       0), all status bits, the alignment FIFO and, through the handshake,
       the packet path
     - the packet path through the handshake, status bits malformed and
       illegal
   * - Leaves alone
     - pipeline data registers, which are ignored until valid
     - the datapath, coefficients, configuration, status bits overflow and
       underflow
   * - Shortest
     - 4 ``clk`` cycles
     - 4 ``mgmt_clk`` cycles
   * - During
     - ``smp_valid`` and ``fdec_valid`` are ignored and ``cs_valid`` is 0.
       The packet port closes (``pkt_in_ready`` and ``pkt_out_valid`` at 0).
     - The packet port closes. The datapath runs on.
   * - After
     - Samples and decisions are taken again a few edges after release,
       and the packet port reopens when the handshake has completed.
     - The packet port reopens when the handshake has completed.
   * - Lost
     - samples and decisions in flight, queued requests and responses
     - queued requests and responses

No port takes a transfer while the logic behind it is in reset. The exact
edges at which each port stops and resumes are given in the interface
(Reset at the ports). Bench runs ``core_reset``, ``core_reset_slow`` and
``mgmt_reset`` test each reset alone in mid-traffic, with an access in the
first cycle that each port allows afterwards, and ``reset_pair`` applies
two resets 0 to 40 cycles apart in all four orders. A core reset holds
its request to close the port for at least 32 ``clk`` cycles after it
ends, so the port reopens about 55 ``clk`` cycles after a shortest core
reset ends. A reset that begins just as an earlier handshake completes
can see the port reopen for a few ``mgmt_clk`` cycles before it closes
again, which the interface allows; words taken then are flushed.

``clk`` must run while ``mgmt_rst_n`` is asserted and until the packet
port has reopened. Every flop resets synchronously behind its domain's
two-flop synchronizer, and the handshake that closes and reopens the
packet port crosses both domains. A core reset can be asserted while
``mgmt_clk`` is stopped. The datapath then resets as usual, and the packet
port closes and reopens through the handshake once ``mgmt_clk`` runs. At
power-up the packet port needs one reset, of either domain, asserted while
``mgmt_clk`` runs.


Scan
====

Every flop is on a chain, and there are 17 chains. Chains 0 to 15 run on
``clk``. Chain *c* passes tile chains 3\ *c*, 3\ *c* + 1 and 3\ *c* + 2
(tile chain *n* is chain *n* mod 4 of tile *n* div 4) and then a segment of
the top's ``clk`` flops in front of ``scan_out[c]``. Chain 16 runs on
``mgmt_clk`` and holds the ``mgmt_clk`` flops alone, so no chain crosses
the clock domains. The full order of tile chains is in the design plan
(Scan).

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 17 17

   * - Chains
     - Clock
     - Contents, from ``scan_in``
     - Flops
     - Inverts
   * - 0 to 15
     - ``clk``
     - three tile chains, then a top segment
     - 1,703 to 1,705
     - chains 0, 1, 4, 6, 7, 8, 13, 14 and 15
   * - 16
     - ``mgmt_clk``
     - all ``mgmt_clk`` flops
     - 304
     - no

Each tile chain holds 471 or 472 flops (1,887 per tile), and the top's
4,615 ``clk`` flops are shared among the sixteen segments by place, 288 or
289 to each. An inverting chain gives the complement of the pattern shifted
in. The chain table that ``make check-scan-shift`` traces from the final
netlists of ``fxc_tile_14`` and ``fxc_top_21`` gives the length and
inversion of each chain and the tile chains it passes.

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every clock
gate is then open through its test-enable pin and every flop takes its
scan input. The constraints give every pin 3 ns outside each way, and the
scan shift check passed through all 17 chains on the final netlists
(``make check-scan-shift``, ``fxc_top_21``). The chip's test controller
must:

- shift at 100 MHz or slower on both clocks, which may come from one source
  or two,
- change ``scan_en`` only while both clocks are stopped, and let it settle
  for one shift period before the next edge, because both sign-off modes
  hold ``scan_en`` constant and no transition of it is timed,
- hold ``scan_en`` at 0 in functional mode,
- shift chain 16 with padding, since it is far shorter than the others,
- capture with ``scan_en`` at 0 no faster than the functional clocks. A
  capture is timed only as functional mode, and paths between the two
  clocks are synchronized and not timed, so patterns must not rely on a
  capture across them.


Power
=====

The block has one supply (VDD and VSS). Its static drop was computed with
the supply entering only at the bump sites on its M9 straps. The mesh is:

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 22 40

   * - Layer
     - Direction
     - Width
     - Pitch
     - Positions
   * - M9
     - vertical
     - 1.6 µm
     - VDD and VSS pair every 10 µm
     - VDD centred at x = 15.2 + 10\ *k* µm, VSS at x = 20.2 + 10\ *k* µm
   * - M8
     - horizontal
     - 1.6 µm
     - VDD and VSS pair every 10 µm
     - across the whole outline

M6 and M7 straps (0.544 µm every 5.4 µm) bring the mesh down to the
tiles' M5 supply pins and the top's rows, outside the keep-out. The bump
sites are fixed by the floorplan, which fails unless they match the feed
points in ``signoff/fxc_top.shared.toml``:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Net
     - Sites
     - x (µm)
     - y (µm)
   * - VDD
     - 45
     - 15.2 + 50\ *i*, *i* = 0 to 8
     - 21.42 + 50\ *j*, *j* = 0 to 4
   * - VSS
     - 40
     - 40.2 + 50\ *i*, *i* = 0 to 7
     - 46.42 + 50\ *j*, *j* = 0 to 4

Each site is a 16 µm pad centred on an M9 strap of its net. Sign-off
feeds each pad at four points 4 µm apart along its strap, and nowhere
else, so the static drop below holds for this feed only. The chip must put a
bump of the right net at every site of every copy, measured from that
copy's origin, or feed the straps more densely. A different bump map needs
new feed points in ``signoff/fxc_top.shared.toml`` and the drop computed again.

The static IR limit of 3% per rail is split between the levels, since
their drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 18 18

   * - Level
     - Limit
     - Measured
     - Run
     - Fed from
   * - tile grid (M1 to M5)
     - 1%
     - 0.207% (VDD), 0.234% (VSS)
     - ``fxc_tile_14``
     - its M5 supply pins
   * - top grid (M1 to M9)
     - 2%
     - 1.315% (VDD), 0.944% (VSS)
     - ``fxc_top_21``
     - the bump sites above
   * - sum
     - 3%
     - 1.522% (VDD), 1.177% (VSS)
     -
     -

Both levels are static, at the typical
corner (TT, 0.70 V) and at the power of the workload below. The chip's own
drop up to the bumps is not in them. The top's figure takes each tile as a
block at its own power figure, so it rests on the tile's abstract.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Power figure, release 2.0
     - VDD
     - VSS
     - Run
   * - block, twelve tiles included, TT, workload
     - 127.83 mW, 182.6 mA
     - 182.6 mA returned
     - ``fxc_top_21``
   * - each tile in the same workload
     - 9.729 mW
     -
     - ``fxc_tile_14``
   * - the top's own cells in the same workload
     - 11.083 mW
     -
     - ``make power-report`` on ``fxc_top_21``
   * - leakage of the block at SS (0.63 V, 100 °C) on the same activity
     - 1.95 mW, 3.10 mA
     - 3.10 mA returned
     - ``make power-report`` on both runs

The block has one supply, so VSS returns the VDD current. The currents
are the power over 0.70 V (TT) and 0.63 V (SS). The top's own share and the
leakage at SS come from our own power report on sign-off's parasitics
(sign-off reports power at TT only), made for the tile and then for the
top:

.. code-block:: sh

   make power-report POWER_LEVEL=fxc_tile POWER_RUN=fxc_tile
   make power-report POWER_LEVEL=fxc_top POWER_RUN=fxc_top POWER_TILE_RUN=fxc_tile POWER_TILE_VIEWS=build/fxc_tile/views

The report counts every tile at the tile's own figure, as sign-off does,
so the block is 12 × 9.729 mW + 11.083 mW = 127.83 mW at TT.

The power is that of the final netlist with extracted parasitics at the
typical corner, ``clk`` at 1.0 GHz and ``mgmt_clk`` at 250 MHz, with the
activity of bench run ``workload``. That run has all four pairs at one
symbol per cycle, adaptation on and the decoder at its bound of 32
symbols. The tile's figure comes from its own run, and all twelve tiles
are counted at it, which makes their share an estimate. Glitches are not
counted, and no other corner, temperature or traffic pattern was run. The
layout flow checks the placed top with its own estimate (each tile at
15 mW, activity 0.2), which is not the figure above.


Configuration software
======================

The packet formats, the opcodes, the status word and the outcome of
requests that meet are specified in the interface (Packets, Status word
and Where requests meet) and are not repeated here. The block does not
enforce the rules below, so software must keep them.

The step exponent *s* sets the step size 2\ :sup:`−s`. The block refuses
*s* of 0 to 2 as illegal requests, so software chooses from 3 to 15. For
uniform decisions, as in scrambled data, the integer model of the loop
gives (design plan, The adaptation loop):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - *s*
     - Loop
     - Residual at ``cs_data`` (model, noise 4 LSB\ :sup:`2`)
   * - 0 to 2
     - diverges
     - 2.1 to 2.9 × 10\ :sup:`6` LSB\ :sup:`2`
   * - 3
     - converges
     - 18.2 LSB\ :sup:`2`
   * - 4
     - converges
     - 6.4 LSB\ :sup:`2`
   * - 5 and up
     - converges, within about 1 dB of the noise
     - 5.1 LSB\ :sup:`2` at 5 to 4.3 LSB\ :sup:`2` at 9

Use *s* of 5 or more while the decisions are at the outer levels (PAM2),
and 8 or more where an aggressor can hold one level for many symbols.

- Prefer *s* of 5 or more. The reset value 12 is safe but slow, with a time
  constant of about 25,000 symbols per tap. At *s* = 8 the residual
  crosstalk fell by 34.7 dB over ten windows of 1,000 cycles (bench run
  ``convergence`` in sign-off, ``fxc_top_21``).
- Write the configuration again after every core reset. A core reset
  returns every tile to *s* = 12, freeze 0 and zero coefficients, and the
  configuration registers cannot be read back, so software keeps its own
  copy. STEP and FREEZE have no response, and one sent around a core reset
  can be lost without a trace.
- Read coefficients with the tile frozen when the exact value matters.
  READ_COEF returns the value after some accumulate edge. For an exact
  value, send FREEZE, then READ_STATUS, and send READ_COEF once the status
  response has arrived (interface, Where requests meet). FREEZE 0 resumes
  adaptation.
- Start a response at every word with bit 15 set, drop a response whose
  words stop before the next header, and discard the words that arrive
  from the start of a reset until the port reopens (interface, Reset at
  the ports).
- Read status bit 4 (frozen by pairing) now and then. Once it is set,
  adaptation stays stopped in all tiles, and only a core reset restarts it.


Known limits and open items
===========================

Sign-off passes at both levels of release 2.0 (``fxc_tile_14`` and
``fxc_top_21``). This list is what its checks cannot see, what no test
within the bench's budget reaches, or what was left unchecked.

.. list-table::
   :header-rows: 1
   :widths: 42 40 18

   * - Item
     - Meaning for the chip
     - Run
   * - Sign-off's DRC deck runs on a sample of 10 µm windows at the top,
       and at the tile too. No other seeds were run on release 2.0's
       layouts.
     - The chip's DRC over the merged GDS must cover the windows of the
       top and of the tile that sign-off did not check.
     - ``fxc_top_21``, ``fxc_tile_14``
   * - Mutant survivor 107 in the packet port: ``port_open`` stuck at 1 in
       the request FIFO's write enable. Sign-off's mutant check still
       passes, at 90% of the control mutants. The word taken while the
       port is closed reaches the parser only when a synchronizer settles
       late, which sign-off's bench does not model. Our synchronizer
       jitter run refuses a copy of the RTL with this fault on every seed.
     - None for the layout, which has the gate. Only the jitter run tells
       this logic from the faulty copy.
     - ``fxc_top_21``, ``make check-sync-jitter-bad``
   * - Mutant survivor 95 in the packet port: the 32-cycle request counter
       wraps instead of stopping. The request is then cleared up to 31
       cycles later.
     - The port reopens up to 31 ``clk`` cycles later after a core reset,
       which no bound in the interface excludes.
     - ``fxc_top_21``
   * - In the tile, a lost reset of the update product's valid bit, and
       bit 1 of tap 0's accumulator stuck at 0.
     - The first changes nothing under any reset the interface allows
       (design review). The second moves a coefficient by less than its
       last bit, which the loop corrects.
     - ``fxc_tile_14``
   * - Inputs of a tile that carry one signal (the chains' sign bits) can
       switch together, which moves hold on those pins by up to 37.5 ps at
       SS. The tile's timing views cannot show it. A third flat run
       checks that no met path is missed.
     - Chip timing that uses the tile's views instead of the flat netlist
       will not see it.
     - ``make check-flat-timing`` on ``fxc_top_21``
   * - Power and IR drop were run at the typical corner on one workload
       only.
     - The chip's power budget needs its own margin for other corners and
       traffic.
     - ``fxc_top_21``
   * - Some of the top's VSS shapes on M1, M2, M3 and M5 reach up to 23 nm
       past the north edge of the outline, and the block's abstract ends
       its obstructions there.
     - Only a block abutting the north edge would see it.
     - ``make handoff`` on ``fxc_top_21``
   * - The hand-off SDCs name one reference register for each clock at all
       three corners, where sign-off picks the nearest at each corner
       (Constraint files).
     - The budgets differ from sign-off's by 0.5 ps at most. A timer
       without ``-reference_pin`` needs the mean arrivals added by hand.
     - ``fxc_top_21``, ``fxc_tile_14``
