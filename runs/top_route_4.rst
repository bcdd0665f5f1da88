Top detailed route on the new grid, extraction, GDS and sign-off in parts
==========================================================================

Stage ``top-route`` of commit 15e23e5 on the global-route database of run
``top_route_3`` (placement, tree and global route of the flow of commit
9cf24df: the grid of commit 12de19b, with M5 straps in pairs every
2.16 um), then the final stage on the routed database without an ECO
(``make top-final TOP_FINAL_SOURCE=.../route/5_2_route.odb``), GDS, and
sign-off's checks in three parts. 12 threads for the route, 8 for the
final stage.

Detailed route
--------------

Run ``top_route_3`` had routed the same database with the route stage of
commit 9cf24df until it was stopped at its 30th pass: 70 violations were
left, nearly all within 6 um of the notch's inner corner (x = 141.4 um,
y = 216.9 um). There the notch's west edge carries 53 ports on M6 and its
bottom edge 69 on M7 and the clock; the VDD strap of the M5 pair beside the
west edge stood 0.15 um from the M6 ports, and a 2.5 um window under the
corner was 91% full of cells (port and hold buffers) against 50 to 70%
around it. Global routing had overflowed in the gcells at the corner.

The route stage of commit 15e23e5 adds two things ahead of the router:

- the M5 straps and their via stacks are cut in an L-shaped zone 1.0 um
  deep along both port edges of the notch, from 0.2 um beyond the last
  port to the corner (``notch_port_zones`` in
  ``flow/scripts/top_pin_edges.tcl``);
- the 1,160 cells within 8 um under the notch's bottom edge (from 6 um
  west of the corner to 18 um east of it) and within 6 um west of its west
  edge get one free site on each side while the rows are legalised
  (total displacement 926.7 um, at most 8.5 um).

The stage moved 142 port pins onto their tracks, cut 136 strap parts in 15
zones and removed 1,740 via and pad shapes on them; both supplies stayed in
one piece. The router ran its 40 passes in 2 h 33 min at 12 threads
(peak 27.7 GB)::

    pass   0: 53,086 violations      (run top_route_3: 53,606)
    pass   1: 13,762                  (13,860)
    pass   3:  1,026
    pass  10:    104                  (187)
    pass  20:     29                  (66)
    pass  30:     19                  (70)
    pass  40:     18

Total wire length is 1,051,952 um with 1,088,007 vias. Of the 18
violations left, 13 lie within 1.5 um of the notch's inner corner (7 shorts
between signal nets on M2 to M4, the rest spacing and end-of-line rules)
and 5 are M2 spacing errors to the notch's obstruction along its west edge.
The corner is eased, not cured: the nets between the hub column west of the
notch and the rows under it still take their turn at the corner.

A region of reduced capacity around the corner in the global router (half
of each layer's tracks within 6 um of the corner, by
``set_global_routing_region_adjustment``) was tried in the global-route
stage on the tree database and dropped: the router then reported 2.3 times
the resources on every layer, and its first route ended with 1,698 overflow,
against 252 without the region, both with the clock on M5 to M7 (the first
start of run ``top_grt_5``, stopped, and its second start).

Layout
------

.. image:: images/rob_top_route_4.png

The routed top without its supply nets (``make top-final-image``, reduced
with ``convert -resize 600x600 -colors 64``).

Final timing
------------

Extracted, each corner reading the SPEF under its own name
(``build/rob_top/final/timing.txt``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - SS, func and with ``scan_en`` free
     - -57.6 ps, -6,784.7 ps
     - -0.5 ps
   * - FF, func and with ``scan_en`` free
     - +141.0 ps
     - -23.8 ps, -273.9 ps

The worst setup paths start at input ports (``req_valid`` into
``u_config.entry``, ``dlv_ready`` into ``u_egress.dlv_data``): the input
delay counts from the mean clock arrival (465.8 ps here), two HB4 hold
cells on ``req_valid`` add 236 ps, and the capturing register's clock
arrives 36 ps before that mean. The worst hold miss is ``gnt_ready`` into
``u_admit.slot_valid[1]`` (-23.8 ps at FF). Both come from the spread of
the top's clock arrivals, which trial ``top_clock_trial_1`` addresses. The
flow's power report at SS reads 137 mW.

Sign-off checks on this database
--------------------------------

``signoff run signoff/rob_top.toml --only ...`` on this run's final
database, netlist and GDS, in three parts, each with an output folder of
its own (``--only drc``; ``--only logic,timing``; ``--only
layout,lvs,gatesim,levels,lock``). The function checks (bench, coverage,
mutants) are not in these parts; they run in CI on the same RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, structure, equiv, crossings, gatesim (24 of 24), corners,
       parasitics, sdc, constrained, exceptions, placement, grid, macros,
       power (234.12 mW with the banks), levels
     - pass
   * - size
     - open: 62,882 cells, buffers and ties aside, against at most 48,000
   * - rtl
     - open: the same 94 registers of ``u_admit.slot`` as in run
       ``top_route_2`` (synthesis names the four RTL entries as two
       vectors); 13 register-file inputs undecided
   * - slack
     - open: setup -57.6 ps at SS (413 endpoints, TNS -6.775 ns), hold
       -21.8 ps at FF (80 endpoints, ``gnt_ready`` into
       ``u_admit.slot_valid[1]``), -1.0 ps at SS and -13.5 ps at TT on that
       one endpoint; the same in both modes
   * - electrical
     - open: 422 pins over the slew limit at SS (worst 465.5 ps against
       320 ps), 35 at TT and 72 at FF (the scan enable pins of
       ``u_egress.fifo_entry``); no capacitance violation
   * - clocks
     - open: port skew 54.8 ps at SS (58.4 at TT, 60.6 at FF) against
       50 ps on one port register, ``u_egress.dlv_data[198]``, and a clock
       slew of 200.7 ps at TT on the same register: its leaf net
       ``clknet_leaf_61_clk_regs`` is one of the router's shorts at the
       notch corner
   * - lvs
     - open: 6 shorts between signal nets, the router's shorts at the notch
       corner (one of them a clock leaf net)
   * - ir
     - open: VDD 2.90% (20.3 mV at the pin of ``u_tag_rec_ram``) against
       2.5%; VSS passes at 2.09% (14.6 mV, at ``u_bank3``)
   * - drc (256 of the die's 1,276 windows, in 61 minutes)
     - pass: no marker in a judged rule; the V6 spacing and M6 width markers
       of run ``top_route_2`` (35,958 and 612, in the grid's via stacks) are
       gone with the new stacks, and so are the 10 M4.AUX.3 markers at the
       register file's pin edge. Sign-off notes 216,329 markers in 18 rules
       that stock blocks break too, which it does not judge. The row
       ``rob_top:drc`` is removed from the pending list

Static IR drop
--------------

The voltage files of the ir check (195,987 cell supply pins on each net)
give these drops, against 13.8 and 17.9 mV at the median and 49.6 and
62.9 mV worst on the old grid (run ``top_route_2``):

.. list-table::
   :header-rows: 1

   * - Net
     - Median
     - 99th percentile
     - Worst
     - Pins over 17.5 mV (2.5%)
   * - VDD
     - 2.8 mV
     - 15.9 mV
     - 20.3 mV, the supply pin of ``u_tag_rec_ram``
     - 480
   * - VSS
     - 2.9 mV
     - 7.3 mV
     - 14.6 mV, at ``u_bank3``
     - 0

The 480 VDD pins over 17.5 mV lie in the band between the register files'
top edges (y = 215.0 um) and the notch's bottom edge (216.9 um) and in the
rows under it, x = 150 to 210 um, most of them between ``u_admit.u_qp_ram``
and ``u_tag_rec_ram``; the register files' own supply pins drop 8 to
20 mV. The nearest M8 VDD strap runs at y = 205.4 to 207.4 um: the strap
pitch of 10 um puts the next one (y = 215.4 um) into the notch, where it
stops at x = 140.4 um, so this band is fed from 10 um away. OpenROAD's
analysis of the same grid on the placed top (run ``top_ir_trial_2``) had
its worst points in the hub column instead. The sum with the bank's
0.361% is 3.26% against 3%.

The routing check also found 16 shorts between the supplies and the
obstructions of the banks and register files on M2, at their top or bottom
edges (for ``u_bank0`` at x = 64.579 um, y = 126.626 um). The rows above and
below the macros start on the macros' edges, so the M1 and M2 followpin
rail of that row boundary (18 nm wide, centred on the edge) reaches 9 nm
into each macro; the rail at y = 126.63 um runs across the whole die over
``u_bank0`` and ``u_bank3``. The floorplan is the same as in run
``top_route_2``, whose sign-off parts did not include the routing check.
The rows next to the macros need cutting back in the floorplan stage.

The project's checks on this database
-------------------------------------

``make flat-timing port-budgets skew slvt utilization latency-netlist
scan-sim-top`` on this run's final folder with the signed-off bank (run ``bank_route_4``),
and ``scripts/ir_sum.py`` on the report of the sign-off part that ran ir:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both final netlists and SPEFs
     - fail: func setup -343 ps at SS (TNS -7.09 ns), from
       ``u_tracker.wr_data[154]`` into ``u_bank2``'s port register; hold
       -10 ps at SS and -35 ps at FF; shift hold -16 ps at FF; 1,583
       drivers without annotated parasitics (not studied)
   * - bank port budgets at the four instances
     - fail: setup -0.476 ns (``u_bank0``), hold -0.464 ns (``u_bank2``)
   * - clock skew through the hierarchy
     - fail: 106.3 ps against 100 ps (161.0 ps in run ``top_route_2``);
       the top's flip-flops at 405.9 to 532.6 ps, the banks' at 426.4 to
       476.6 ps, with the banks' clock pins at 209.9 to 216.8 ps
   * - SLVT share
     - pass: 13.7% in the bank, 6.2% in the top
   * - utilization and channels
     - fail on the two hub channels (45.900 and 26.352 um); the bank's start
       utilization is 54.0%
   * - read latency on the final netlists
     - pass: 6 cycles, on all 10 beats
   * - IR sum
     - fail: 2.899% (top) and 0.361% (bank), 3.261% against 3%
   * - scan shift through all 16 chains (``make scan-sim-top``)
     - pass: no chain fails
