Trial: clock layers and branch balance on global routes
========================================================

A trial on the clock tree database of run ``top_route_3`` (placement and
tree of the flow of commit 9cf24df), made by ``make top-clock-trial``
(``flow/scripts/top_clock_trial.tcl`` with ``clock_balance.tcl``) on 3
threads: a global route of the whole top with the clock on M5 to M7, then
parasitics from the global routes and rounds of delay cells on the clock
branches that lie early. The database is not kept.

Causes
------

The tree stage builds and balances the tree with clock wires taken as M5
wires (``set_wire_rc -clock -layer M5``), while the flow routes the clock
on M4 to M7. On the global routes of run ``top_route_3`` the top's
flip-flops spread over about 150 ps at SS, and balancing only the gated
branches against their mean (trial ``top_grt_4``) left them at 432.9 to
580.8 ps: the spread lies inside the branches as well as between them.

Steps
-----

``gates``: each clock gate's branch whose flip-flops' mean lies more than
10 ps ahead of the median of all of the top's flip-flops gets one
``BUFx2_ASAP7_75t_L`` at the gate's clock input, one a round, up to four
rounds. ``leaves``: then each net that clocks flip-flops and whose
flip-flops' mean lies more than 10 ps ahead of the 90th percentile gets one
cell ahead of its driver, up to four rounds. Each round is followed by an
incremental global route and new parasitics. In this trial the aim was
taken again at every round; it then rose with the delayed branches (from
492.8 to 514.3 ps over the four leaf rounds) and took the latest
flip-flops along. The script now takes the aim once a step.

Results
-------

Flip-flop clock arrivals at SS on the global routes (13,825 flip-flops),
from the trial's report ``build/rob_top/clock_trial/m5_m7_gates_leaves.txt``:

.. list-table::
   :header-rows: 1

   * - Point
     - Min
     - 1%
     - Median
     - 99%
     - Max
     - Delay cells
   * - Clock on M5 to M7, no balance
     - 395.4
     - 399.6
     - 460.4
     - 501.2
     - 515.8
     - 0
   * - After the gated branches (3 rounds)
     - 446.0
     - 449.9
     - 475.3
     - 516.6
     - 524.3
     - 22
   * - After the leaf nets (4 rounds)
     - 487.4
     - 501.1
     - 513.6
     - 527.9
     - 534.4
     - 2,110

The spread fell from 120.4 ps to 47.0 ps (1% to 99%: from 101.6 to
26.8 ps), for 2,110 delay cells and 53.2 ps more insertion delay at the
median. Of the 952 leaf nets, 705 were early in the first round and 368
in the last, when the aim had risen by 21.5 ps.

The bank clock pins are not balanced in the trial; the global-route stage
aims them at the flip-flops' mean less the bank's insertion delay after
this step.

Not measured here: hold and setup after repair, the clock power of the
delay cells, and the effect on the detailed route.

What follows
------------

The global-route stage now routes the clock on M5 to M7
(``MIN_CLK_ROUTING_LAYER``) and runs the two steps ahead of the bank clock
pins (``CLOCK_BALANCE`` and the settings beside it in
``flow/rob_top/config.mk``); its first run is ``top_grt_5``.
