Trial: the tree builder without its own obstruction avoidance
=============================================================

A fresh checkout of commit 80dbc0f on a new machine: ``make bank-place``,
``make top-bank-views`` (views of the placed bank, one session a corner) and
``make top-cts`` at 4 threads. On that placement, a copy of the tree
stage's script outside the repository ran the stage up to its tree database
(``cts/4_1_tree.odb``: tree, bank and register-file clock buffers, legal
placement) twice at one thread, once as committed and once with
``-no_obstruction_aware`` added to ``clock_tree_synthesis``. Figures are at
SS with placement parasitics and the clock estimated as M5 wires, as the
stage times it, before its setup and hold repair. The bank views are of
the placed bank, so the bank clock pins' figures are not those of a routed
bank.

Cause
-----

With the stage as committed, 99 leaf nets (every clock input on them a
flip-flop) have their buffer more than 15 um from their flip-flops'
centroid, 44 more than 30 um. Most of these buffers stand on one line at
y = 170.6 to 172.5 um, just below the west bank ``u_bank1`` (south edge at
y = 172.5 um), from x = 132 to 245 um, while their flip-flops lie in the
13 um channel between that bank and the notch (x = 128 to 141 um, y = 220
to 300 um) or below the notch (y = 208 to 215 um). The farthest, the
one-flip-flop net ``clknet_5_5_0_clk_regs``, is 134 um long. Legalizing
those buffers at their centroids moved no cell more than 3.8 um, so room
was there: the tree builder itself put them on that line, by its avoidance
of macros and blockages. Moving the leaf buffers of the finished tree to
their centroids took the flip-flop clock pins over 60 ps from 95 to 11, but
left the long wires on the upper nets (worst 239.8 ps), so that was not
taken.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (tree database, SS)
     - As committed
     - ``-no_obstruction_aware``
   * - Leaf buffers more than 15 um / 30 um from their flip-flops
     - 99 / 44
     - 0 / 0
   * - Flip-flop clock arrival: earliest, 1%, median, 99%, latest
     - 491.6, 526.4, 555.1, 598.5, 625.7 ps
     - 505.5, 530.7, 558.6, 587.2, 592.4 ps
   * - Register and clock-gate clock pins over 60 ps of slew
     - 99 (4 of them bank pins)
     - 9 (4 of them bank pins)
   * - Worst flip-flop clock slew
     - 165.7 ps (``u_egress.check_beat[201]``)
     - 170.3 ps (the same flip-flop, on an upper tree net)
   * - Largest move by the legalizer after the tree
     - 11.3 um
     - 13.5 um

The bank pins' slew (404.6 to 430.2 ps) is that of the bank wires before
the stage's repair, the same in both. The flip-flops hanging on upper tree
nets, the worst of the rest, get a branch of their own in the global-route
stage's balance.

Taken: ``-no_obstruction_aware`` in ``flow/scripts/top_back_cts.tcl``. Not
run here: the rest of the tree stage with it and any later stage; the
top's full build of this commit carries it (record ``clean_build_4``).
