Top placement with the notch corner's rows thinned
==================================================

Two placements of the top on the same floorplan and power grid (commit
d831939: tap cells one row above and below the macros and three sites
beside them, the M8 VDD strap whole under the notch) and the same netlist
(commit 11efa19, the grant slots as a packed array), both judged by their
first global route:

- run 6, ``top_place.tcl`` of commit a926f0b, 4 threads; the same build went
  on through the tree and the global-route stage (below);
- run 7a, the placement stage of this commit with ``CORNER_THINNING = 14 20
  45 20 2`` (``flow/rob_top/config.mk``; ``thin_corner_rows`` in
  ``top_pin_edges.tcl``): every second row is kept free of cells from 14 um
  west to 20 um east and from 20 um south to 45 um north of the notch's inner
  corner, 120 row stretches; 4 threads.

The first global route of each placed database was run with the global-route
stage's layer adjustments and 12 extra iterations (clock net not yet built,
no repair), by a scratch script that is not part of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7a
   * - Design area after placement
     - 75,505 um2
     - 75,495 um2
   * - Placed setup at SS (``place/timing.txt``)
     - WNS -108.7 ps, TNS -6,743.5 ps
     - WNS -3.7 ps, TNS -3.7 ps
   * - Placed hold at SS
     - +9.7 ps
     - +9.8 ps
   * - First global route, total overflow
     - 882
     - 172
   * - of which in x 120 to 160, y 200 to 240 um
     - 762
     - 93
   * - Demand (usage)
     - 1,822,575 (28.95%)
     - 1,781,757 (28.30%)

Two other variants were placed beside run 7a: the same zone as one partial
blockage of 40% maximum density (``create_blockage -max_density 40``)
stopped in detailed placement (DPL-0036, cells that it could not legalise);
every second row in a smaller zone (14, 12, 30 and 12 um) overflowed 239
times and placed at WNS -26.7 ps. Neither is used.

Cause
-----

The cell area in the column between the banks' east edges and the notch
(x 128.2 to 141.4 um), counted in bands of 10 um of height from the placed
databases:

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - Run ``top_route_3``
     - Run 6
     - Run 7a
   * - 200 to 210
     - 43.1 um2
     - 59.9 um2
     - 26.7 um2
   * - 210 to 220
     - 64.4 um2
     - 51.1 um2
     - 24.7 um2
   * - 220 to 230
     - 59.2 um2
     - 49.6 um2
     - 19.1 um2
   * - 230 to 240
     - 38.0 um2
     - 56.7 um2
     - 9.1 um2
   * - 240 to 250
     - 6.1 um2
     - 52.1 um2
     - 8.3 um2
   * - 250 to 260
     - 5.6 um2
     - 36.0 um2
     - 5.8 um2

In run 6 the grant-side cells of ``u_admit`` sat 20 um further up the
column than in run ``top_route_3`` and the output stage of ``u_egress``
filled the column below the corner, so that the column was full from y 170
to 260 um. The nets from the hub to the upper banks (the write data goes
to all four banks) and to the notch's west port edge run up through that
column on M3, M5 and M6, and their overflow gathered around the corner.

Congestion maps of the two first routes (2 um squares, yellow to red by
overflow), run 6 and run 7a:

.. image:: images/rob_top_congestion_3.png
   :width: 45%

.. image:: images/rob_top_congestion_4.png
   :width: 45%

Placement of run 7a:

.. image:: images/rob_top_place_4.png

Run 6 after the tree and the global-route stage
-----------------------------------------------

Run 6 went on (commit a926f0b flow, 8 threads) through the tree and the
global-route stage, which is not carried further:

- first route with the tree and the clock on M5 to M7: 1,141 overflow (252 in
  run ``top_grt_5``), 700 of 807 congested squares in x 120 to 160 and y 205
  to 245 um, mostly vertical (M3 347, M5 250, M6 248);
- clock balance (``route/clock_balance_grt.txt``): flip-flops from 415.8 to
  551.2 ps at the start and 458.6 to 551.2 ps after it (1% to 99%: 463.4 to
  497.0 ps), 793 delay cells. The latest flip-flops hang off a leaf buffer of
  ``u_egress.out_clock`` whose input wire from its branch buffer (71 fF of
  load) took 199 ps, and the balance, which only delays early branches,
  cannot pull them in;
- the fallback for RSZ-0074 (commit aaf5bd9) fired once, routed every net
  again and repaired again, and the stage went on;
- after repair (``route/timing_grt.txt``): SS setup -118.3 ps (TNS
  -877.1 ps), FF hold -75.9 ps (TNS -6,047.7 ps), 27 hold buffers.

Run 7a after the tree, and its global-route stage in progress
-------------------------------------------------------------

Run 7a went on through the tree and into the global-route stage (flow of
commit 8b818b6, 8 threads); the stage had not ended when this record was
written, so its repaired timing is not here:

- tree stage (``cts/timing.txt``, placement parasitics): SS setup -56.3 ps
  (TNS -4,119.4 ps), FF hold -3.1 ps;
- first route with the tree and the clock on M5 to M7: 267 overflow (run 6:
  1,141; run ``top_grt_5``: 252);
- clock balance (``route/clock_balance_grt.txt``): flip-flops from 412.1 to
  508.0 ps at the start (1% to 99%: 416.4 to 494.0 ps); after the gated
  branches 411.7 to 508.0 ps; after the four leaf rounds 457.2 to 533.4 ps
  (1% to 99%: 463.6 to 529.7 ps), 1,151 delay cells. The leaf rounds raised
  the late end by 36 ps. Of the tree's 924 leaf nets (nets that clock
  flip-flops), 208 also drive a buffer or a clock gate; the balance judged
  such a net by its own flip-flops only, while a delay cell ahead of its
  driver delays all the flip-flops below it. The balance now counts every
  flip-flop below a branch and delays a branch only if its latest flip-flop
  is ahead of the aim as well (``clock_balance.tcl``); a trial of it on run
  7a's tree (``make top-clock-trial CLOCK_TRIAL=m5_m7_gates_leaves_2``) had
  not ended when this was written.
