Clean build 1: make bank-signoff and make signoff from a fresh checkout, to the top's ECO
=========================================================================================

A fresh clone of the repository with an empty build folder (``build`` a link
to an empty folder outside the clone), on cores 8 to 14 (``BANK_CPUS`` and
``TOP_CPUS`` 8-14, 7 threads), run under ``/usr/bin/time -v``. It is the
first start of the clean ``make signoff`` that closure needs; it is not
finished.

1. ``make bank-signoff`` at commit ce182d8: every stage of the bank from
   the RTL, its ECO, final stage, GDS, views and full sign-off.
2. The clone was then moved to commit c6be8ec and later to 14cacc3 (the
   bank's inputs are the same at all three; only top scripts, makefiles and
   documents changed), and ``make signoff`` started, which runs the bank's
   sign-off again with ``--record`` and goes on with the top.

Bank
----

``make bank-signoff``: 1 h 35 min 29 s wall clock, peak resident memory
23.9 GB (the ECO's detailed route)::

    SIGNOFF PASS rob_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The ECO's extracted timing equals run ``bank_route_4``'s (SS setup +15.2 ps
before the final stage's report; sign-off setup +13.0 ps and hold +8.0 ps,
``setup_slack_ns=0.013008``, ``hold_slack_ns=0.008032``). The sign-off of
``make signoff`` then read ``SIGNOFF PASS rob_bank: 26 passed``, with
``record`` not applicable since ``--record`` wrote its 23 figures, every one
equal to those already in ``runs/signoff.csv``. ``lock`` is not applicable
in a clone that has no locked copy beside it.

Top
---

Synthesis 66,527 cells and placement SS -47.2 ps (TNS -6,298.5 ps), both as
run 8 (record ``top_grt_8``). The tree stage: SS -45.4 ps, FF hold -4.8 ps;
the tree aimed the bank pins by the banks' mean latency (229.5 ps), where
run 8's tree, from an earlier commit, used the model's latest path.

The global-route stage in its two sessions (commit 14cacc3):

.. list-table::
   :header-rows: 1

   * - Step
     - Clean build 1
     - Run 8
   * - First global route, overflow
     - 249
     - 207
   * - Clock balance
     - 2,257 delay cells; 1% to 99% 479.8 to 509.0 ps (29.2 ps), latest
       522.2 ps
     - 2,337 delay cells; 484.1 to 531.1 ps (47.0 ps), latest 584.1 ps
   * - Bank clock pins
     - 8 delay buffers
     - 12 delay buffers
   * - First session (to the setup repair)
     - 1 h 21 min (16:00 to 17:21)
     - about 2 h 20 min
   * - Hold session before its repair (every net routed again)
     - SS setup -68.5 ps; FF hold -33.2 ps (TNS -4,054.2 ps)
     - -
   * - Hold repair
     - 1,447 endpoints; ended by itself at +4.164 ps (below the 5 ps
       margin, RSZ-0064); the session took 33 minutes
     - looped at one scan input; ended from outside
   * - After the stage's full global route (``route/timing_grt.txt``)
     - SS setup -101.3 ps (TNS -442.5 ps), FF hold -26.2 ps (TNS -120.5
       ps)
     - SS setup -104.5 ps (TNS -1,770.9 ps), FF hold -33.5 ps (TNS
       -1,339.9 ps)

The hold session ended by itself, so the 90-minute stop and the run
without the hold repair were not used. The worst setup path is a clock
gating check: ``bank_rst_n[0]`` through an AND3x1 that drives 27.6 fF with
a 435 ps slew into the enable of ``u_egress.g_entry[5].u_gate.u_icg``, whose
clock pin lies 290 ps ahead of the launching flip-flop.

Stopped
-------

The detailed route started at 17:55 beside run 8's detailed route. At
18:05 the two routes held 39.5 GB of the machine's 47 GB and were still
growing, so this build was stopped; its global-route database stays, and
``make signoff`` in the same folder goes on from the detailed route. The
make stopped after 2 h 20 min 50 s (the bank's sign-off again and the top
to the start of its route); ``time`` gives a peak of 6.0 GB, which covers
only the processes that ended before the stop, not the stopped route.

Detailed route
--------------

The route went on in the same folder at commit ad4fe83 (only records and
documents changed since 14cacc3), from 18:46: ``make top-signoff`` and then
``make -k checks`` (``/usr/bin/time -v``, cores 3 to 14, 12 threads). The
bank's sign-off was not run again. The detailed route ran all 40 passes in
3 h 11 min, peak 27.7 GB; violations after each pass::

    54,663  18,359  16,805  3,388  1,908  1,413  1,081  967  780  578
       510     364     242    252    231    164    137  138   80   45
        37      36      34     30     30     30     29   29   15   15
        14      14      10     10     10      7      7    7    7    5

The 5 left (2 shorts, 3 metal spacing, on M2 to M6) lie at x = 106.5 to
108.7 um, y = 131 to 169 um: the hub column of record ``top_hub_trial_1``,
as were the 409 after pass 10. Design area 78,036 um2, 64%.

ECO
---

On the route's extraction: SS setup -121.9 ps (TNS -4,250.4 ps), FF hold
-18.2 ps (TNS -180.3 ps); 606.0 ps the worst slew (``bankpin_in_132325494/A``).
After the threshold swaps and larger drivers: SS -39.0 ps (TNS -1,886.7 ps),
FF hold -18.2 ps, worst slew 485.0 ps.

The ECO's setup repair then swapped pins on 92 cells; its hold repair
found 192 endpoints short at FF and inserted 7 hold buffers and 3 delay
cells, after which no endpoint was short. 25,663 nets were released for the
detailed route, which started at about 22:15. Violations after its first 11
passes (12 threads)::

    61,117  11,321  7,875  3,376  2,208  1,730  1,388  1,215  977  942  648

Run ``top_route_6``'s ECO route, with 36,225 nets released, stood at 559
after pass 3 and 3 after pass 11; this one is slower, in the same hub
column.

Not run when this record was written (23:40): the end of the ECO's route, the swap and final stages, the top's sign-off and the project's checks; they go on in the same folder. The whole ``make
signoff`` is not at one commit.
