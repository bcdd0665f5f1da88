Top run 7d: detailed route, ECO, GDS and sign-off in parts
===========================================================

Run 7d carries the packed grant slots (synthesis of commit 11efa19), the
floorplan and grid of commit d831939 (run 6), the placement with every
second row kept free of cells around the notch's inner corner (commit
8b818b6, run 7a, record ``top_place_4``), run 7a's clock tree, and the
global-route stage with the branch balance of commit 753e4e9 and the full
global route at its end (record ``top_grt_6``). This record covers the
route stage of commit f49113e (11 threads), the final stage on the routed
database without the ECO (run 7n: ``make top-final
TOP_FINAL_SOURCE=.../route/5_2_route.odb``, 3 threads) and its sign-off in
parts, and the ECO stage (8 threads) with its own final stage and
sign-off.

Detailed route
--------------

The stage moved 141 port pins onto their tracks, cut 136 strap parts in 15
zones at the register files' pin edges and the notch (1,247 via and pad
shapes removed) and gave 578 cells at the notch corner a free site on each
side. The router's 40 passes took 1 h 21 min at 11 threads (peak 26.4 GB;
run ``top_route_4``: 2 h 33 min at 12 threads)::

    pass   0: 50,560 violations      (run top_route_4: 53,086)
    pass   1: 13,300                  (13,762)
    pass   3:    776                  (1,026)
    pass   5:     21
    pass  10:      6                  (104)
    pass  19:      3
    pass  40:      3                  (18)

Total wire length is 1,073,052 um with 1,102,859 vias. The three
violations left are M2 spacing errors between two signal nets
(``net13734`` twice, ``u_tracker.wr_data[432]`` once) and the notch's
obstruction on its west edge, at x = 141.36 um, y = 227.4 and 256.9 um.
Nothing is left at the notch's inner corner, where run ``top_route_4``
left 13 violations (7 shorts between signal nets): the corner's rows
thinned in placement leave the turning nets room.

Final stage without the ECO (run 7n)
------------------------------------

Run 7n is a build folder whose stages up to the route are run 7d's; its
final stage read run 7d's routed database, extracted it, and wrote the
netlist, SPEF and GDS (with the signed-off bank's GDS merged). The flow's
report on its parasitics (``final/timing.txt``): SS setup -37.5 ps (TNS
-713.6 ps), SS hold -45.5 ps, FF hold -44.7 ps (TNS -5,172.1 ps); the
power report at SS reads 125 mW for the top's own cells and register
files. Design area 77,093 um2.

.. image:: images/rob_top_route_5.png

The picture (``make top-final-image`` on run 7n, scaled down): the four
banks, the register files of the hub between them, the notch in the
northeast, and the top's logic along the hub column and under the notch.

Sign-off checks on this database
--------------------------------

``signoff run signoff/rob_top.toml --only ...`` on run 7n's final
database, netlist and GDS, in three parts, each with an output folder of
its own (``--only drc``; ``--only logic,timing``; ``--only
layout,lvs,gatesim,levels,lock``), 3, 2 and 2 cores. The function checks
(bench, coverage, mutants) are not in these parts; they run in CI on the
same RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, structure, equiv, crossings, rtl, lvs, gatesim (24 of 24),
       corners, parasitics, sdc, constrained, exceptions, placement, grid,
       macros, power (234.85 mW with the banks)
     - pass. rtl passes with the packed grant slots (commit 11efa19), and
       lvs with no short left, so both pending rows are removed; until they
       were, sign-off failed each for a pending row with nothing under it
   * - size
     - open: 63,169 cells, buffers and ties aside, against at most 48,000
   * - slack
     - open: setup -37.5 ps at SS (47 of 30,756 endpoints, TNS -679.6 ps;
       ``u_egress.cross_code[546]`` to ``u_egress.check_beat[512]``),
       output setup -15.7 ps (``dlv_data[41]``, 2 endpoints); hold
       -45.5 ps at SS (40 endpoints), -40.9 ps at TT (108) and -44.7 ps at
       FF (335), on scan inputs between ``u_egress.fifo_entry`` flip-flops
       of two clock gates (``g_entry[4]`` to ``g_entry[3]``, the path of
       the global route's worst hold); the same in both modes
   * - electrical
     - open: 451 pins over the 320 ps slew limit at SS, 68 at TT, 67 at FF;
       worst 652.5 ps at SS on ``_077072_/A``, the end of ``u_bank0``'s
       ``rd_data[396]`` in the hub
   * - clocks
     - open: port skew 55.3 ps at SS, 59.7 ps at TT, 62.3 ps at FF against
       50 ps (``u_egress.dlv_data[4]``; 45, 62 and 74 of 1,398 port
       registers over); clock slew 106.9 ps at TT against 60 ps at
       ``u_admit.gnt_data[14]`` (95 of 13,825 clock pins over)
   * - routing
     - open: the router's 3 M2 spacing errors at the notch's west edge; no
       supply short (run ``top_route_4``: 16 followpin rails into the
       macros, gone with the rows kept off the macros' edges)
   * - ir
     - open: VDD 2.88% (20.2 mV at the supply pin of ``u_tag_rec_ram``)
       against 2.5%; VSS passes
   * - levels
     - fail in the layout part: the bank's sign-off report was older than a
       change of ``rtl/rob_admit.sv`` (the packed grant slots, a unit of the
       top). The bank's sign-off was run again in full with ``--record`` on
       the same bank build (SIGNOFF PASS, 27 checks), and ``--only levels``
       then passes
   * - drc (256 of the die's 1,276 windows, in 78 minutes on 3 cores)
     - pass: no marker in a judged rule; sign-off notes 220,380 markers in
       18 rules that stock blocks break too, which it does not judge

The slew misses
---------------

The worst slew pins lie at the ends of ``u_bank0``'s ``rd_data`` outputs,
two-pin nets from the bank's pin edge at x = 128.2 um up the hub column to a
NAND2 96 to 114 um away. Their global routes (run 7d's ``5_1_grt.odb``)
run through M5 to M7 with guides of about 390 um in all, four times the
span, around the congested column. On the same database with placement
parasitics the pin reads 144 ps instead of 610 ps, and ``repair_design``,
which builds each net's buffering from its Steiner tree, sees nothing to
repair. Two global-route variants on run 7d's database, not kept:

- ``global_route -resistance_aware``: SS setup -24.4 ps, FF hold -28.0 ps,
  84 slew pins, the same four worst pins (625 ps);
- ``repair_design -max_wire_length 60`` ahead of a full global route: 6,273
  buffers in 3,336 nets, 9,962 overflow, SS setup -102.2 ps.

The broadcast nets of ``u_tracker.wr_data`` have the same cause: one INVx4
drives the same pin of all four banks (95 fF); flat timing's worst setup
path (-268 ps) ends at ``u_bank2`` behind 1,133 ps of slew on such a net.
Two trials on the global-route stage's database before its full route
(``route/5_1_grt_stage.odb``), each with a scratch script, not kept:

- a BUFx4f at each bank's pins of the 580 nets that reach more than one
  bank (``insert_buffer`` at the pins' centre, 2,308 buffers), detailed
  placement, full global route: 333 overflow, SS setup -43.8 ps, FF hold
  -37.2 ps, 518 slew pins, 461 of them at the new buffers' inputs (up to
  1,044 ps), since the one INVx4 still drives the whole stem;
- the same with ``repair_design`` on placement parasitics after the
  insertion (576 slew violations found, 1,312 buffers in 576 nets): 819
  overflow, SS setup -44.5 ps (``u_egress.read_pointer`` to
  ``u_egress.dlv_data``), FF hold -15.7 ps, 59 slew pins (81 after the
  stage's full route), the worst 601.7 ps on a ``u_bank0`` ``rd_data``
  net.

Splitting the broadcast nets at the banks clears their slew, at the cost of
overflow; the bank outputs into the hub are not touched by it.

The project's checks on this database
-------------------------------------

``make flat-timing port-budgets skew slvt utilization latency-netlist`` and
the top's scan shift simulation, with ``build/rob_top`` holding run 7n's
synthesis and final stage; ``scripts/ir_sum.py`` with the top's figure
from the layout part above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - fail: setup -268 ps at SS (TNS -3.226 ns), hold -45 ps at SS and
       -41 ps at FF; 1,577 drivers without parasitics
   * - flat timing, shift
     - fail: hold -9 ps at FF (setup +281 ps, hold at SS +7 ps)
   * - port budgets
     - fail: setup -0.463, -0.407, -0.562, -0.320 ns and hold -0.436,
       -0.427, -0.464, -0.432 ns at ``u_bank0`` to ``u_bank3``; 8 pins
       not reached
   * - skew through the hierarchy
     - fail: 103.5 ps against 100 ps (top flip-flops 448.3 to 555.4 ps;
       bank clock pins 235.4 to 239.5 ps with 229.5 ps of insertion)
   * - SLVT share
     - pass: 13.7% in the bank, 4.8% in the top
   * - utilization and channels
     - fail: bank start 54.0%; channels 45.900 and 26.352 um at the hub,
       11.610 um between ``u_bank1`` and ``u_bank2``
   * - read latency on the final netlists
     - pass: 6 cycles on all 10 beats
   * - IR sum
     - fail: 3.244% (bank 0.361%, top 2.883%) against 3%
   * - scan shift through the 16 chains
     - pass: 16 chains (eight of the top's, two in each bank; 1,494 to
       1,729 flip-flops), no bit mismatched

The ECO
-------

The ECO stage (``make top-eco``, 8 threads) on run 7d's routed database:
extraction, then threshold swaps on the paths within 10 ps of the setup
margin (411 cells, 37 swaps undone for hold), 343 of 345 drivers of slew
violations swapped to a faster threshold, hold -45.5 ps before repair, 980
hold buffers, 1,123 cells placed (at most 57.3 um from where they stood),
and 36,097 nets released for its detailed route, which starts with its
global route of 2,139 nets. Its ``repair_design`` found 392 slew
violations and inserted 116 buffers in 384 nets (22 cells resized); it, the
setup repair and the hold repair each warned that no parasitics were
estimated (EST-0027: wire-load models for the nets that they change). The first start was
killed by the machine's memory in the first pass of its detailed route
(26 GB, beside sign-off's layout part); it was started again on its own
(peak 28.2 GB). Its detailed route took 1 h 39 min at 8 threads and left 3
violations (61,026 after the first pass, 5 from the 8th to the 17th, 3 from
the 18th): M2 spacing errors of ``u_tracker.wr_data[313]`` (twice) and
``[442]`` to the notch's obstruction on its west edge.

The final stage on the ECO's database (flow's report, ``final/timing.txt``):
hold passes (+14.1 ps at SS, +1.8 ps at FF), but setup falls to -858.1 ps at
SS (TNS -13,913.9 ps) and -191.0 ps at FF. The worst path runs from
``u_egress.dlv_data[154]`` to its output port through ``wire25644``, an
HB1xp67 that bears a slew repair's wire-buffer name and drives 66 fF with
1,594 ps of slew; the cell is not in run 7n's netlist. The ECO allowed the
kit's hold buffers before its slew and setup repairs, which ran without
parasitics; the commit that adds this paragraph allows them only for the
hold repair. The ECO's database is not signed off and not used.
