Top global route of run 7d: branch balance that counts every flip-flop, and a full route at the end
=================================================================================================

Run 7d is the global-route stage of the top on the tree database of run 7a
(placement with every second row kept free of cells around the notch's inner
corner, record ``top_place_4``; netlist, floorplan and grid of run 6), in a
build folder of its own, 8 threads pinned to 8 cores. It ran in two parts:

1. ``top_back_grt.tcl`` of commit 1f80cf6 (``clock_balance.tcl`` of commit
   753e4e9, which counts every flip-flop below a branch), which ended with an
   incremental global route after its last repair, then fill. Its database is
   kept as ``route/5_1_grt_stage.odb`` and its report as
   ``route/timing_grt_stage.txt``.
2. On that database, with its fill taken out: ``detailed_placement`` (no cell
   moved: delta HPWL 0%) and ``top_back_grt_finish.tcl``, the stage's new
   ending (a full global route, the antenna check, fill, the report). This
   is what the stage of the commit that adds this record runs after its last
   repair; placement and netlist are those of part 1.

First route with the tree
-------------------------

267 overflow after 12 extra iterations (M6 141, M3 53, M5 26, M7 25, M4
13, M2 9), 1,233,452 um of wire, 9 min 7 s. Before the balance and any
repair (``route/timing_grt_before_repair.txt``): SS setup -107.4 ps (TNS
-8,200.3 ps), FF hold -34.0 ps (TNS -7,125.4 ps).

Clock balance
-------------

``route/clock_balance_grt.txt`` (flip-flop clock arrivals at SS on the
global routes, 13,825 flip-flops, ps):

.. list-table::
   :header-rows: 1

   * - Point
     - Min / 1% / median / 99% / max
   * - Start
     - 412.1 / 416.4 / 445.3 / 494.0 / 508.0
   * - After the gated branches (2 rounds, 1 branch each)
     - 412.1 / 418.5 / 447.3 / 494.0 / 508.0
   * - After the leaf nets (4 rounds: 733, 501, 102 and 4 nets)
     - 431.8 / 462.5 / 474.4 / 492.7 / 508.0

1,342 delay cells; the 1% to 99% spread is 30.2 ps (run 7a's stage with the
earlier test: 463.6 to 529.7 ps, 66.1 ps). The bank clock pins were aimed at
225.7 ps and ended at 226.0 to 241.2 ps after 5 delay buffers
(``route/clock_grt.txt``).

Repairs
-------

From the stage's log: slew and capacitance (649 slew violations, 441 cells
resized, 126 buffers), setup (293 endpoints; 137 buffers, 230 cells resized,
191 of them to a faster threshold), hold (1,163 endpoints; the repair ended
with RSZ-0064, not every hold check within its margin), setup again (21
endpoints), and the last slew repair, which stopped at RSZ-0074 (net
``_019400_``); every net was routed again from the start and the repair
ran once more (385 slew violations, 74 cells resized, 69 buffers). Design
area 77,093 um2.

Timing at the end
-----------------

.. list-table::
   :header-rows: 1

   * - Report
     - SS setup
     - SS hold
     - FF hold
   * - Part 1: stage's report after its last incremental route
       (``timing_grt_stage.txt``)
     - -106.0 ps, TNS -2,100.2 ps
     - -20.2 ps, TNS -68.6 ps
     - -21.1 ps, TNS -832.3 ps
   * - Part 2: after the full global route (``timing_grt.txt``)
     - -28.8 ps, TNS -151.3 ps
     - -38.2 ps, TNS -854.2 ps
     - -31.3 ps, TNS -1,117.4 ps

The full route's congestion report lists 182 gcell edges with overflow (209
in all; the first route's report: 163 edges, 197), the worst of them at x
142 um, y 222 um (``u_tracker.wr_data`` nets at the notch's inner corner).
The worst setup path runs from ``u_admit.free_cells[5]`` to
``u_order.picked_flag[75]`` through 26 cells (951 ps of data path). The
worst hold path at FF runs between ``u_egress.fifo_entry`` flip-flops of two
clock gates (``g_entry[4]`` to ``g_entry[3]``, -31.3 ps), where the
capturing leaf buffer's output wire takes 39.7 ps; the full route re-routed
the clock nets too, which moved the arrivals that the stage's hold repair
had worked on. The report's slew section lists 81 pins over the 320 ps
limit (35 in part 1's report), the worst three at 609.9, 590.5 and
566.7 ps. Slew and hold misses are left to the ECO on the routed database.

Result: the full route at the end of the stage is kept (commit of this
record): setup at SS improves from -106.0 to -28.8 ps on the same placement
and netlist. Run 7d goes on to detailed routing.
