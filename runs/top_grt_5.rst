Top global route with the clock on M5 to M7 and its branches balanced (stopped)
================================================================================

The global-route stage of commit 0622f93 (``top_back_grt.tcl`` with
``clock_balance.tcl``) on the tree database of run ``top_route_3``
(placement and tree of the flow of commit 9cf24df), in a build folder of its
own, 4 threads. The stage stopped before writing its database.

A first start, with a region of reduced capacity around the notch's inner
corner as well, was stopped after its first route (1,698 overflow, see run
``top_route_4``); the region was taken out and the stage started again.

First route
-----------

With the clock on M5 to M7, the first route ended with 252 overflow after
12 extra iterations (145 in run ``top_route_3``, clock on M4 to M7). Timing
on its parasitics, before the clock balance and any repair
(``route/timing_grt_before_repair.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - This run
     - Run ``top_route_3``
   * - SS setup
     - -130.2 ps, TNS -7,725.5 ps
     - -151.9 ps, TNS -9,050.7 ps
   * - FF hold
     - -45.5 ps, TNS -4,730.4 ps
     - -45.7 ps, TNS -8,728.4 ps

Clock balance
-------------

``route/clock_balance_grt.txt``, the aims taken once a step:

.. list-table::
   :header-rows: 1

   * - Point
     - Min
     - 1%
     - Median
     - 99%
     - Max
   * - Start
     - 392.7
     - 396.9
     - 439.5
     - 481.9
     - 501.7
   * - After the gated branches (2 rounds; 10 and 2 branches)
     - 401.4
     - 410.9
     - 449.9
     - 487.3
     - 500.9
   * - After the leaf nets (4 rounds; 722, 421, 94 and 14 nets)
     - 456.2
     - 460.3
     - 470.4
     - 486.1
     - 514.0

1,263 delay cells took the spread from 109.0 to 57.8 ps (1% to 99%: from
85.0 to 25.8 ps), with 30.9 ps more at the median. Against the trial
``top_clock_trial_1``, whose aim rose every round, this took 847 fewer
cells and added 30.9 ps at the median against 53.2 ps. The bank clock pins then took five
delay buffers and came within 9.3 ps of their aim of 222.0 ps (the
flip-flops' mean of 470.4 ps less the bank's insertion delay).

Repair
------

repair_design found 636 slew violations (441 cells resized, 133 buffers);
setup repair worked on 191 endpoints. Hold repair then started from 1,842
endpoints short, worst -40.1 ps and a sum of -7,487 ps over the corners,
and ended at +2.1 ps with 7 hold buffers kept (``RSZ-0064``: not all within
the 5 ps margin). Run ``top_route_3`` had needed 724 hold buffers and still
missed by 45.0 ps at FF. A second setup repair found 118 endpoints.

The stage then stopped in the repair_design after the second incremental
route, with ``RSZ-0074``: the global route of net ``_019624_`` reached 11 of
its 15 pins. The hold repair had warned (``GRT-0304``) that it could not
restore the routing of another net from its guides. The stage now routes
every net again and repeats the repair when that error comes; the database
of this run is not kept, and the run is not routed.
