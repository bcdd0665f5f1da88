Chilkoot-ROB integration
========================

Chilkoot-ROB is delivered as one hard block, ``rob_top``, which contains the
four instances of the bank partition ``rob_bank``. The SmartNIC places one
block for each of its two ports. The block has one clock, ``clk``, one reset,
``rst_n``, a scan interface, and the four channels whose behaviour is given in
:doc:`interface`. This document gives what the chip needs to place, connect,
clock, reset, power and test it. The files handed over are listed in
:doc:`release`.

Each measured figure below is given once, with the run that produced it, and
will change with later runs. Every timing figure rests on memory views that
exist for the typical corner only and is an estimate (see `Timing
assumptions`_). Coordinates are in um, in the block's own frame, with the
origin at the southwest corner of its bounding box.

Outline
-------

The block is an L. The die of its GDS and DEF is the bounding box, and the
notch, the northeast quarter of the box, is marked by a placement blockage
and by routing obstructions on every routing layer. The notch belongs to the
transport engine and holds no cell, wire or supply strap of the block, apart
from the edge shapes given below.

.. list-table:: Outline (run ``top_route_6``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box ``W x H``
     - 282.744 x 433.620 um, 122,603 um²
   * - Notch
     - From (141.372, 216.810) to (282.744, 433.620), 141.372 x 216.810 um
   * - Area of the L
     - 91,953 um²
   * - West arm
     - x 0 to 141.372, full height: ``u_bank0``, ``u_bank1``, ``u_bank2``
       from south to north
   * - South arm
     - y 0 to 216.810, full width: ``u_bank3`` in the southeast and the
       top's logic and register files below the notch

The specification (section Outline) holds the bounding box to this size.

The transport engine fills the notch and meets the block along the notch's
two edges: the south edge (y = 216.810, the north edge of the south arm) and
the west edge (x = 141.372, the east edge of the west arm). The request pins
and ``clk`` stand on the south edge and the grant pins on the west edge, all
within 18 um of the inner corner at (141.372, 216.810), so the transport
engine's ports for this block belong at the southwest corner of its area.
Along the notch's south edge the block's shapes reach up to 95 nm into the
notch on M3 and 90 nm on M2 and V2 (run ``top_route_6``). The routing
obstruction therefore starts half a row (0.135 um) above that edge, and the
transport engine keeps its shapes above that line. No shape of the block
reaches past it (run ``handoff_1``).

Orientation
~~~~~~~~~~~

The specification (section Pins) puts the response ingress on the west
edge, the delivery egress on the south edge, and the request, grant and
configuration channels on the inner edges facing the notch. A mirror keeps
the last group facing the notch, but moves at least one of the other two.

.. list-table:: Interfaces after each placement of the block
   :header-rows: 1
   :widths: 26 16 16 26 16

   * - Placement
     - ``rsp_``
     - ``dlv_``
     - ``req_``, ``gnt_``, ``clk``
     - Allowed
   * - R0
     - west
     - south
     - facing the notch (northeast)
     - yes
   * - MY, mirrored about the y axis
     - east
     - south
     - facing the notch (northwest)
     - no
   * - MX, mirrored about the x axis
     - west
     - north
     - facing the notch (southeast)
     - no
   * - R180
     - east
     - north
     - facing the notch (southwest)
     - no
   * - R90, R270, MXR90, MYR90
     - north or south
     - east or west
     - facing the notch
     - no

Both blocks are therefore placed R0, each with its transport engine in its
own notch. A quarter turn is excluded in any case, because it would turn the
block's rows across the chip's rows and leave every pin on a layer of the
wrong direction. A second port that needs its interfaces on other edges
needs a new pin plan and a new build of the top, not a mirrored copy of this
block.

The chip must not do any of the following.

* Mirror or turn either block.
* Place cells or route wires of its own anywhere in the L. The block routes
  its signals on M1 to M7 over the whole L, banks and channels included, and
  carries its supply mesh on M8 and M9.
* Let the transport engine's cells or wires cross the notch's edges.
* Feed the block from fewer or other bumps than those of `Power`_ without a
  new IR analysis.
* Drive an input with less than a BUFx4 or load an output with more than
  4 fF (see `Timing assumptions`_).
* Raise ``scan_en`` in functional operation (see `Scan`_).

Pins
----

Every pin is a rectangle on the die edge. Coordinates are pin centres
(run ``top_route_6``). Pitches on M6 and M7 are whole tracks of 0.064 um.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 16 26 7 19 7 10 15

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Pitch
     - Span
   * - Request
     - ``req_valid``, ``req_kind``, ``req_qp``, ``req_len``, ``req_addr``,
       ``req_data`` in, ``req_ready`` out
     - 69
     - notch south edge, east from the inner corner
     - M7
     - 0.256 um
     - x 141.904 to 159.312
   * - Grant
     - ``gnt_valid``, ``gnt_status``, ``gnt_tag``, ``gnt_qp``,
       ``gnt_data`` out, ``gnt_ready`` in
     - 53
     - notch west edge, north from the inner corner
     - M6
     - 0.256 um
     - y 217.040 to 230.352
   * - Clock
     - ``clk``
     - 1
     - notch south edge
     - M7
     -
     - x 141.648
   * - Response ingress
     - ``rsp_valid``, ``rsp_tag``, ``rsp_offset``, ``rsp_data`` in,
       ``rsp_ready`` out
     - 534
     - west
     - M6
     - 0.128 um
     - y 114.384 to 182.608
   * - Delivery egress
     - ``dlv_valid``, ``dlv_tag``, ``dlv_qp``, ``dlv_offset``,
       ``dlv_last``, ``dlv_bytes``, ``dlv_error``, ``dlv_data`` out,
       ``dlv_ready`` in
     - 551
     - south
     - M7
     - 0.128 um
     - x 106.192 to 176.592
   * - Reset
     - ``rst_n``
     - 1
     - east, south arm
     - M6
     -
     - y 212.752
   * - Scan
     - ``scan_en``
     - 1
     - east, south arm
     - M6
     -
     - y 130.064
   * - Scan
     - ``scan_in[7:0]``
     - 8
     - south
     - M7
     - 0.128 um
     - x 2.064 to 2.960
   * - Scan
     - ``scan_in[9:8]``, ``scan_in[11:10]``
     - 4
     - west
     - M6
     - 0.128 um
     - y 101.648 to 101.776, y 197.392 to 197.520
   * - Scan
     - ``scan_in[13:12]``
     - 2
     - north, west arm
     - M7
     - 0.128 um
     - x 128.144 to 128.272
   * - Scan
     - ``scan_in[15:14]``
     - 2
     - south
     - M7
     - 0.128 um
     - x 178.576 to 178.704
   * - Scan
     - ``scan_out[15:0]``
     - 16
     - east, south arm
     - M6
     - 0.128 um
     - y 212.880 to 214.800
   * - Supply
     - ``VDD``, ``VSS``
     - mesh
     - over the L
     - M8, M9
     - 10 um
     - whole L

The response pins are centred on the hub channel between ``u_bank0`` and
``u_bank1`` and the delivery pins on the hub channel between ``u_bank0`` and
``u_bank3``. Both buses run over ``u_bank0`` in the top's M6 and M7 wiring to
the hub.

Bank pins
~~~~~~~~~

The bank's ports face the top only and are given here for reference. One pin
plan serves the four instances. All pins stand in the bank's northeast corner,
and the mirrors (``u_bank0`` R0, ``u_bank1`` and ``u_bank2`` MX, ``u_bank3``
MY) turn that corner toward the hub.

.. list-table:: Bank pins, in the unmirrored bank (run ``bank_route_4``)
   :header-rows: 1
   :widths: 14 40 10 8 12 16

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
     - Span
   * - North
     - ``wr_data`` and ``rd_data`` bits of the west and middle macro
       channels, ``wr_valid``, ``wr_index``, ``wr_overflow``,
       ``rd_valid``, ``rd_index``, ``fl_valid``, ``fl_index``,
       ``fl_credit``, ``rst_n``, ``scan_en``, ``scan_out``
     - 760
     - M5
     - 0.048 um
     - x 63.900 to 114.012
   * - East
     - ``wr_data`` and ``rd_data`` bits of ``u_payload3``, ``clk``,
       ``scan_in``
     - 429
     - M4
     - 0.048 um
     - y 87.132 to 117.756

The bank is 127.764 x 124.470 um, and its supply pins are its M5 straps.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's port
registers (see `Clock`_). An input delay is the time that the chip takes
outside the block, from that edge to the pin. An output delay is the time
that the chip needs from the pin to its capturing register, setup included.
Every minimum delay is 0, so the block covers the hold of its own inputs. In
mode ``shift`` the functional ports keep the same delays against the 10 ns
period.

.. list-table:: Top port delays
   :header-rows: 1
   :widths: 44 10 16 16 14

   * - Ports
     - Dir
     - ``func``
     - ``shift``
     - Minimum
   * - ``req_valid``, ``req_kind``, ``req_qp``, ``req_len``, ``req_addr``,
       ``req_data``
     - in
     - 400 ps
     - 400 ps
     - 0
   * - ``req_ready``
     - out
     - 400 ps
     - 400 ps
     - 0
   * - ``gnt_valid``, ``gnt_status``, ``gnt_tag``, ``gnt_qp``, ``gnt_data``
     - out
     - 400 ps
     - 400 ps
     - 0
   * - ``gnt_ready``
     - in
     - 400 ps
     - 400 ps
     - 0
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_offset``, ``rsp_data``
     - in
     - 500 ps
     - 500 ps
     - 0
   * - ``rsp_ready``
     - out
     - 500 ps
     - 500 ps
     - 0
   * - ``dlv_valid``, ``dlv_tag``, ``dlv_qp``, ``dlv_offset``, ``dlv_last``,
       ``dlv_bytes``, ``dlv_error``, ``dlv_data``
     - out
     - 450 ps
     - 450 ps
     - 0
   * - ``dlv_ready``
     - in
     - 450 ps
     - 450 ps
     - 0
   * - ``scan_en``, ``scan_in``
     - in
     - 300 ps
     - 5,000 ps
     - 0
   * - ``scan_out``
     - out
     - 300 ps
     - 5,000 ps
     - 0
   * - ``rst_n``
     - in
     - at most 500 ps to the first synchronizer stage, no hold check
     - the same
     -

Every port is registered at its first or last flip-flop, except the two
ready inputs ``gnt_ready`` and ``dlv_ready``, which decide in the same cycle
whether the output register of their channel loads. Neither reaches a clock
gate enable. The handshake outputs ``req_ready``, ``gnt_valid``,
``rsp_ready`` and ``dlv_valid`` each pass one AND gate between their
register and the pin, whose other input is the reset register
``core_rst_n``.

Bank budgets
~~~~~~~~~~~~

The bank's own constraints give every bank port group (write, read, free
list, reset and scan) 60% of the period outside the bank, 600 ps in mode
``func`` and 6,000 ps in mode ``shift``, with a minimum of 0, counted from
the mean clock arrival at the bank's port registers. The specification
(section Clocking and modes) sets these as the starting budgets, which are
refined from the placed top until one bank abstract meets them at all four
instances. That table of budgets by port is being reworked, and the routed
top does not yet meet them (row ``port-budgets``). The chip sees none
of these ports.

Clock
-----

``clk`` is the only clock, 1.000 ns in mode ``func`` and 10.000 ns in mode
``shift``. The block has no divided or generated clock. The top builds its
tree from the pin and feeds the clock pin of each bank from a branch of its
own, and each bank builds its own tree behind its pin. The bank clock pins
are aimed so that the banks' flip-flops and the top's are clocked together.
``clk`` may be stopped, high or low, between any two edges in mode ``func``,
and the block keeps its state.

.. list-table:: Clock arrival from the ``clk`` pin (run ``top_route_6``)
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - SS
     - FF
   * - Mean at the 1,398 port registers
     - 457.8 ps
     - 282.0 ps
   * - Port skew, the worst port register from that mean
     - 59.1 ps
     - 64.4 ps
   * - Top flip-flops (13,825), lowest, mean, highest
     - 446.5, 492.5, 558.4 ps
     - 271.6, 302.4, 373.6 ps
   * - Bank flip-flops (2,989 in each bank), lowest to highest over the four
     - 451.7 to 496.8 ps
     - 262.5 to 322.4 ps
   * - Bank clock pins
     - 235.3 to 237.0 ps
     - 131.2 to 144.8 ps
   * - Bank insertion, from its pin to the mean of its flip-flops
     - 229.5 to 229.6 ps
     - 144.2 ps
   * - Skew through the hierarchy
     - 106.7 ps
     - 111.1 ps

The port register figures are those of the sign-off's clocks check (345.4 ps
at TT). The SS flip-flop figures are those of ``make skew``. The FF
flip-flop figures were read from the same final netlists and parasitics with
the skew check's flat reading of both levels at FF, since the check itself
reports SS only. No memory lies on a clock path, so these figures do not rest
on the typical-only views.

The chip must balance against the mean arrival at the port registers, since
every port budget counts from it. The chip's registers that face the block's
ports are clocked at the arrival of its clock at ``clk`` plus that mean, so
the chip treats ``clk`` as a clock sink with that insertion delay at each
corner. A chip register clocked earlier or later takes the difference out of
the port budgets, on setup one way and on hold the other. The port registers
themselves spread about the mean by the port skew above, whose limit is 50 ps
(row ``rob_top:clocks``). The limit through the hierarchy, 100 ps, is the
block's own and concerns the chip only through the port skew.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``, and the chip may assert
and release it at any time. The block samples it in the two flip-flops of
``rob_reset_sync``, stretches the sampled release by eight cycles, and
registers the result into ``core_rst_n`` for the top's units and
``bank_rst_n[b]`` for each bank, in the same cycle. The banks are reset with
the top and never alone. Every flip-flop has a synchronous reset, because the
ASAP7 scan flip-flops have no asynchronous one, so assertion and release both
take effect on clock edges and ``clk`` must run while ``rst_n`` is low. Any
low level that a rising edge samples resets the whole block, so ``rst_n``
must be free of glitches.

.. list-table:: Ports around a reset, in rising edges of ``clk``
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Ports
   * - 0, the first that samples ``rst_n`` low
     - Every port works as before
   * - 3, ``core_rst_n`` falls
     - ``req_ready``, ``rsp_ready``, ``gnt_valid`` and ``dlv_valid`` low,
       since each is gated with the reset
   * - 11 after the first edge that samples ``rst_n`` high, ``core_rst_n``
       rises
     - End of reset, at least 9 cycles after edge 3 for any low pulse that
       an edge samples
   * - 1 after the end of reset
     - ``rsp_ready`` high. No tag is open, so beats are dropped and counted
       in DROPPED
   * - 129 after the end of reset
     - ``req_ready`` high, once the QP table has been initialized
       (128 cycles)

``gnt_valid`` and ``dlv_valid`` stay low after reset until there is a
response or a beat to send. No port takes a transfer after edge 3 until the
end of reset. The chip treats every request, read and beat outstanding at
edge 0 as lost, including the transfers that complete at edges 1 to 3.

After reset ``CTRL.armed`` (configuration address 0x330, bit 0) is 0, and
every read gets DEFER_DISARMED while configuration requests are served. The
transport engine writes 1 to it once it forwards no beat of a read granted
before the reset, because such a beat would otherwise be taken as data of a
new read that holds the same tag. Bit 31 of INJECT, also read as armed,
belongs to the error injection and is unrelated.

Power
-----

The block's supply pins are the straps of its mesh on M8 (horizontal) and
M9 (vertical), which covers the whole L, banks included. The straps are
2.0 um wide, and each layer has one VDD and one VSS strap, 1.6 um apart, every
10 um. Stacked vias take the mesh down to the M5 straps of the top's rows,
in pairs every 2.16 um, and to the M5 straps of each bank, whose own grid
stops at M5.

The IR analysis feeds the mesh from supply bumps of 16 um on a 50 um pitch
for each rail, with the VSS grid offset by half a pitch in both directions.
No bump whose pad reaches into the notch is used. Each bump feeds the two M9
straps of its rail under its pad, at three points along each, and the
analysis takes these points as ideal sources (the power sources of the top's
sign-off configuration).

.. list-table:: Supply bumps assumed over the block
   :header-rows: 1
   :widths: 12 12 46 30

   * - Rail
     - Bumps
     - Centres (i, j = 0, 1, ...)
     - Feed points on M9
   * - VDD
     - 39
     - x = 12.5 + 50i, y = 12.5 + 50j
     - 234
   * - VSS
     - 28
     - x = 37.5 + 50i, y = 37.5 + 50j
     - 168

The static drop limit of 3% of 0.70 V is shared between the levels, because
their drops add: 2.6% for the top's grid and 0.4% inside a bank. The bumps
are ideal in the analysis, so the drop of the chip's bumps and package is not
part of the 3%.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1
   :widths: 16 18 30 18 18

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``rob_top``
     - 2.6%, 18.2 mV
     - 2.88%, 20.2 mV at the supply pin of ``u_tag_rec_ram``
     - 2.29%, 16.0 mV
     - ``top_route_6``
   * - ``rob_bank``
     - 0.4%, 2.8 mV
     - 0.361%
     - 0.333%
     - ``bank_route_4``
   * - Sum
     - 3%
     - 3.245%
     - 2.62%
     - both

The IR drop and the power rest on the macro powers that the specification
gives (section Power) and on the activity of the sustained workload, and are
estimates. The block draws 235 mW at TT on that workload, each bank counted
at the 37.5 mW of its own sign-off (run ``top_route_6``).

Scan
----

Every flip-flop is a mux-D scan flip-flop (SDFH). The block shifts in mode
``shift``: ``scan_en`` high and ``clk`` at 10 ns (100 MHz). Capture is timed
in mode ``func``. ``scan_en`` is held constant by case analysis in both
modes, so its change between shift and capture is not timed and must settle
while ``clk`` is stopped or slow.

.. list-table:: Scan chains (run ``top_route_6``)
   :header-rows: 1
   :widths: 26 24 16 34

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Flip-flops
     - Place
   * - 0 to 6
     - top chains 0 to 6
     - 1,729 each
     - top
   * - 7
     - top chain 7
     - 1,722
     - top
   * - 8, 10, 12, 14
     - chain 0 of ``u_bank0`` to ``u_bank3``
     - 1,495 each
     - bank
   * - 9, 11, 13, 15
     - chain 1 of ``u_bank0`` to ``u_bank3``
     - 1,494 each
     - bank

The longest chain takes 1,729 shift cycles, 17.3 us at 100 MHz. Each
``scan_out`` comes straight from the last flip-flop of its chain, or from
the bank's own ``scan_out`` pin, with no lock-up latch. The top's chains
follow a serpentine over bands of rows on the placed top. The scan shift
simulation of all 16 chains on the final netlists passes (``make
scan-sim-top``, run ``top_route_6``).

The wide registers with an enable are clocked through integrated clock
gates (ICGx1_ASAP7_75t_R, in ``rob_clock_gate``) whose test enable is
``scan_en``. With ``scan_en`` high every gate is open and every flip-flop
takes its scan input, so ``scan_en`` must be 0 in functional operation.

Timing assumptions
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Corners
     - Setup at SS (0.63 V, 100 C), hold at SS and at FF (0.77 V, 0 C),
       and TT for power and clock slew
   * - On-chip variation
     - 5%: derates of 0.95 early and 1.05 late
   * - Uncertainty
     - 30 ps setup, 10 ps hold, both modes
   * - Memory macros
     - Typical view only, so their cell delays are derated by 0.90 and 1.10
       instead. They are fakeregfile_128x64 in the top and fakeram_256x128,
       fakeram_256x64 and fakeregfile_64x64 in the bank
   * - Bank in the top
     - Liberty models written from the routed bank, one for each corner,
       derated by 0.90 and 1.10 like the memories
   * - Input drive
     - BUFx4_ASAP7_75t_R on every input, ``clk`` included
   * - Output load
     - 4 fF on every output, about a register pin and 50 um of wire

The transport engine, host DMA and the test controller must drive the block
at least as strongly as a BUFx4 and load each output with at most 4 fF. The
memory views of every corner are the typical one, so every slack, every
budget figure and every timing miss among the open items rests on them and is
an estimate.

Views
-----

The views are listed in :doc:`release`. The top's GDS, abstract and models
describe the whole block, its four banks included. Its netlist and SPEF hold
each bank as an instance of ``rob_bank``, so timing them needs the bank's
models as well.

.. list-table:: Views of ``rob_top`` (run ``handoff_1``)
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - LEF
     - Class BLOCK, with the bounding box as its size, 282.744 x 433.620 um,
       and 1,242 signal pins. Every layer that the block uses (M1 to M9, the
       threshold implants and Pad) is obstructed over the L in two rectangles,
       and the notch is left free above y = 216.945 and east of x = 141.372.
       ``make handoff-check`` finds every metal shape of the GDS under the
       obstruction of its layer. The supply pins ``VDD`` and ``VSS`` are the
       M8 and M9 straps of the mesh. The kit's technology LEF has no overlap
       layer, so the L cannot be given as the macro's outline, and a placer
       that reads only the size would report the transport engine in the
       notch as an overlap.
   * - Liberty
     - One model for each corner, written from the constraints of mode
       ``func`` in a session with that corner alone loaded. The cell is
       ``rob_top`` in the library ``rob_top_ss``, ``rob_top_tt`` or
       ``rob_top_ff``. The inputs have setup and hold arcs, the outputs
       clock-to-output arcs, and ``clk`` carries the block's clock insertion
       as clock tree path arcs. ``rst_n`` has a setup arc only. ``scan_en``,
       which is constant in mode ``func``, has no arc, and neither have the
       configuration bits that are ignored on a write or read as 0
       (``req_data[31:17]``, ``req_data[15:10]`` and ``gnt_data[30:27]``).
       ``VDD`` and ``VSS`` appear as inputs without arcs. The models are
       written without the driving cell on ``clk``, because
       ``write_timing_model`` would count it into every arc.
   * - Netlist
     - The final netlist, with the fill, decap and tap cells, and the four
       banks as instances of ``rob_bank``.
   * - SPEF
     - One extraction, copied under the name of each corner, because the kit
       has one set of extraction rules.
   * - SDC
     - The constraints of each mode as sign-off reads them on the final
       layout, after the SS parasitics, written out with every port delay
       counted from the clock pin of one reference register, which stands
       for the mean clock arrival at the port registers. Sign-off picks the
       reference again at each corner, so at FF it can fall on another
       register. The files have not been checked at FF. Read with the
       netlist, the SS SPEF and the bank's SS model, the ``func`` file gives
       sign-off's setup slack of +2.6 ps at SS.

Every clock-to-output arc of a model includes the clock arrival of the
register that the port budgets count from. The models are written as the
bank's own views are, with the constraints read ahead of the parasitics, so
that the bank's models are the ones that the top was built with. Read the
other way round, as sign-off reads them and as the SDC above was written, the
mean arrival picks another register, and every clock-to-output arc is 8.5 to
12.9 ps later in the top's SS model (9.7 to 13.5 ps in the bank's). The
setup, hold and clock tree arcs stay as they are. Which of the two orders
flat timing would confirm has not been checked.

Open items
----------

The block is not signed off. Each open item stands as a row of
``signoff/pending`` with its figure, and :doc:`release` lists them with their
causes. The table gives what each means at the chip.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Row
     - At the chip
   * - ``rob_top:clocks``
     - The port registers spread about their mean by more than the 50 ps
       that the port budgets allow for, and the clock slew at TT exceeds its
       limit inside the block.
   * - ``rob_top:ir``
     - The top's drop exceeds its 2.6% share.
   * - ``rob_top:slack``
     - Hold at FF misses on a few internal endpoints, none at a port.
   * - ``rob_top:electrical``
     - Slew over the limit on internal nets, the worst on bank outputs in
       the hub.
   * - ``rob_top:routing``
     - One spacing error of the router at the notch's west edge, inside the
       L.
   * - ``flat-timing``
     - Flat timing of both levels misses setup at SS on the write data to the
       banks and hold at FF, so the block is not yet shown to run at 1.0 GHz.
   * - ``port-budgets``
     - The top misses the bank's port budgets. Internal to the block.
   * - ``skew``
     - The skew through the hierarchy exceeds 100 ps. Internal to the block.
   * - ``ir-sum``
     - The drops of both levels add up to more than 3% with the bumps above.
