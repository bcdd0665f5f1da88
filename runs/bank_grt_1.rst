Bank clock tree and first global route
======================================

Commits abc3a97 and later, ``make bank-cts`` and ``make bank-grt`` on the
placed bank of run ``bank_place_1``, and ``make bank-congestion`` on a clean
checkout of abc3a97. The global route does not converge, so the bank has no
routed database, GDS, views or full sign-off yet.

The clock tree is built from the project's settings with the clock on M4 and
M5. The stock tree left the four gated branches 21 to 35 ps ahead of the
free-running flip-flops (mean insertion 353.7 ps at SS); one BUFx4 ahead of
each clock gate brings every branch within 8 ps. The memories are clocked
50.6 ps ahead of the flip-flops.

.. list-table::
   :header-rows: 1

   * - After
     - SS setup WNS, TNS
     - SS hold
     - FF hold WNS, TNS
   * - Clock tree
     - +63.4 ps, 0
     - -47.0 ps (TNS -15.2 ns)
     - -42.5 ps, -26.0 ns
   * - Repair
     - +38.0 ps, 0
     - +10.0 ps
     - -5.8 ps, -10.9 ps (5 paths)

Repair added 4,267 hold buffers (port inputs timed from 0 ps, scan shift
paths and memory inputs), which took the bank from 55.5% to 59%.

The trial global route of the placed bank, with half of each layer's tracks
reserved, ends with overflow on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              160569        115684           72.05%            10 /  1 / 18033
    M3              211659        169346           80.01%             1 / 10 / 12502
    M4              162535         75565           46.49%             5 /  1 / 4583
    M5              154967         70806           45.69%             1 /  5 / 1680
    Total           689730        431401           62.55%            17 / 17 / 36798

The congestion map below is drawn by ``scripts/congestion_map.py`` from the
route's congestion report (overflow summed over 2 um squares, yellow low,
red high; 2,045 squares with overflow, peak 86). It was made by
``make bank-congestion`` on a clean checkout of commit d0b3bb2, which routes
the same placement as abc3a97 and gives the same 36,798 overflow.

.. image:: images/rob_bank_congestion.png

About 85% of the overflow lies over the macros, where the horizontal capacity
is zero: the fakeram views block M1 to M4 over the whole macro and M5 runs
only vertically, so the only horizontal passage is the band north of the
84 um columns, which narrows to 21.6 um above the free-list macro. About
1,000 to 1,300 nets (``read_data`` and the payload ``rdata`` buses) cross
each column, because the placer puts the read multiplexers behind the last
payload column and in the channels. Four trial floorplans on scratch copies
(rows east of the last column removed, the free-list macro moved, both, and a
25 um north band) left 8,709 to 19,629 overflow after five iterations.

The bank floorplan must change before routing: keep each macro's logic in its
facing channel or in the north band, put no rows behind the last column, keep
the north band clear of macros on the way to the pin corner, and judge each
variant by a trial global route. The scan chains are not stitched again after
placement, because the scan stage swaps and stitches in one pass.
