Trial: branch balance that counts every flip-flop below a branch
================================================================

``make top-clock-trial CLOCK_TRIAL=m5_m7_gates_leaves_2`` on the tree
database of run 7a (placement with the notch corner's rows thinned, record
``top_place_4``), with ``clock_balance.tcl`` of commit 753e4e9, on 4
threads: a global route of the whole top with the clock on M5 to M7,
parasitics from the global routes, then up to four rounds of delay cells
(``BUFx2_ASAP7_75t_L``) on the early gated branches against the median and
up to four on the early leaf nets against the 90th percentile, each round
followed by an incremental global route. The database is not kept.

What changed
------------

A branch now counts every flip-flop that a delay cell ahead of it would
delay, also those below the buffers and clock gates that a leaf net drives
besides its own flip-flops (208 of run 7a's 924 leaf nets do), and it is
delayed only if its flip-flops' mean lies more than 10 ps ahead of the aim
and its latest flip-flop is ahead of the aim as well.

Results
-------

Flip-flop clock arrivals at SS on the global routes (13,825 flip-flops),
from the trial's report ``clock_trial/m5_m7_gates_leaves_2.txt``, beside
the balance of run 7a's global-route stage, which ran the earlier test on
the same tree (``route/clock_balance_grt.txt``; its first route differed,
so the two start lines differ):

.. list-table::
   :header-rows: 1

   * - Point
     - This trial: min / 1% / median / 99% / max (ps)
     - Run 7a's stage, earlier test
   * - Start
     - 411.2 / 416.1 / 446.9 / 504.8 / 517.2
     - 412.1 / 416.4 / 445.3 / 494.0 / 508.0
   * - After the gated branches
     - 413.5 / 421.5 / 449.2 / 504.8 / 517.2 (1 round, 3 branches)
     - 411.7 / 422.9 / 454.7 / 493.9 / 508.0 (3 rounds)
   * - After the leaf nets
     - 432.9 / 462.3 / 472.4 / 504.8 / 517.2 (4 rounds: 726, 468, 65
       and 5 nets)
     - 457.2 / 463.6 / 475.4 / 529.7 / 533.4 (4 rounds: 694, 381, 62
       and 7 nets)
   * - Delay cells
     - 1,267
     - 1,151

With the new test the late end no longer moves: the 99th percentile and
the maximum stay at their start values, and the 1% to 99% spread falls
from 88.7 to 42.5 ps (66.1 ps at the end of the stage's balance). The
minimum stays at 432.9 ps: a branch whose latest flip-flop lies beyond the
aim is no longer delayed, whatever its mean. The bank clock pins end at
174.1 to 209.5 ps.

Not run: the global-route stage with this balance, and any repair after it.
