Top global route
================

Stage ``top-grt`` on the clock tree database of run ``top_cts_2``, with the
settings of commit 7e3c176.

Layer reserves
--------------

The flow's first start, with reserves of 0.5 on M2, 0.4 on M3, 0.3 on M4 and
M5 and 0.15 on M6 and M7, was stopped after 15 of its 50 extra iterations,
since each took several minutes. A trial route of the same database with
three extra iterations read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              441482        190271           43.10%             3 /  0 / 229
    M3              711893        388408           54.56%             1 /  4 / 498
    M6             1146549        208023           18.14%             4 /  0 / 518
    Total          5503278       1812884           32.94%            13 / 10 / 2267

The overflow lay in 609 squares of 2 um with a peak of 22, at three places:
the strip between ``u_bank1`` and the notch above the inner corner, the bank
pin rows in the horizontal hub channel, and a row of M6 over ``u_bank0`` and
``u_bank3`` at the height of their east pins. Usage was a third of the
resources, so the reserves rather than the wires set the limit. With
reserves near the platform's 0.25 (M2 0.3, M3 0.25, M4 and M5 0.2, M6 and M7
0.1) a trial left 79 overflow after ten iterations.

The stage's second start spent an hour in the incremental routes after
repair. Each round of extra iterations that ended with overflow took the
tree's double-spacing rule off one more gated branch and started again. The
rule is now taken off every clock net up front, and every global route stops
after 12 extra iterations and keeps what is left for the detailed router.

Result
------

The first route ended with 44 overflow (M5 17, M6 24 at most on one edge,
peak 5 tracks). Repair then ran at SS and FF with the global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - After
     - SS setup WNS, TNS
     - SS hold WNS
     - FF hold WNS, TNS
   * - Clock tree (``top_cts_2``)
     - -64.4 ps, -2,751.8 ps
     - +10.9 ps
     - +0.2 ps
   * - Global route, before repair
     - -118.7 ps, -6,947.5 ps
     - -87.8 ps
     - -86.5 ps, -28,586.5 ps
   * - Global route, after repair and fill
     - -63.4 ps, -63.4 ps
     - +10.0 ps
     - -6.1 ps, -16.1 ps

The one setup miss left is ``rsp_offset[6]``, whose input buffer drives
53 fF to its port register with a slew of 345 ps after the last legalization.
The FF hold misses are scan shift paths into ``u_egress.fifo_entry``. The
setup misses of ``gnt_ready`` through the hold buffer on its stem were
repaired. Design area is 77,047 um2, and 109,489 filler cells were placed.
The overflow after the incremental routes of the repair was not printed by
the router.
