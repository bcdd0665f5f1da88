Swap stage with port-register clocks and slower launching flip-flops
=====================================================================

The swap stage of this commit (``flow/scripts/top_back_swap.tcl``) on run
7d's ECO database and its extraction (``5_3_eco.odb``, ``5_3_eco.spef``, as
in run ``top_route_6``), in a build folder of its own
(``build/exp9/swap7d``), one thread. It adds two steps to the stage of run
``top_route_6``: faster clock cells above late port registers before the
setup swaps (``flow/scripts/port_clock_swap.tcl``, record
``top_clock_trial_3``), and after the swaps a slower flavour for the
flip-flops that launch the hold paths still within the 4 ps margin at FF
(``flow/scripts/hold_flop_swap.tcl``).

Cause
-----

After the threshold swaps every hold miss at FF ran from a flip-flop's
``QN`` straight into the scan input of the next flip-flop of its chain
(five endpoints, mode ``shift`` paths with ``scan_en`` free)::

    -2.98 ps  u_egress.check_beat[327]/QN -> u_egress.fifo_entry[4102]/SI
    -2.38 ps  u_egress.fifo_entry[2497]/QN -> u_egress.fifo_entry[4149]/SI
    -2.27 ps  u_egress.check_beat[382]/QN -> u_egress.fifo_entry[4155]/SI
    -0.97 ps  u_egress.fifo_entry[2420]/QN -> u_egress.fifo_entry[4068]/SI
    -0.05 ps  u_egress.fifo_entry[846]/QN -> u_egress.fifo_entry[4146]/SI

Such a path has no cell between the two flip-flops, so the swaps of run
``top_route_6`` (which leave flip-flops alone) could not slow it: "8 cells on
hold misses, 0 swapped to a slower threshold".

Fix and result
--------------

A flip-flop that launches a hold path within the margin takes the next
slower flavour (L to R), kept only where hold through it gains, setup through
it keeps 10 ps, and setup and hold into its data and scan inputs keep their
margins or lose nothing. A first trial that took only the misses (hold
below 0 ps) swapped the five launching flip-flops (-3.0 to -0.0 ps became
+6.1 to +10.0 ps) and left FF hold at 0.0 ps. With the 4 ps margin::

    round 0: 76 flip-flops launch hold paths within 4.0 ps, 74 swapped to a slower threshold
    round 1: 2 flip-flops launch hold paths within 4.0 ps, 0 swapped to a slower threshold

.. list-table::
   :header-rows: 1

   * - Stage report (``swap/timing_after.txt``)
     - Run ``top_route_6``
     - This trial
   * - SS setup, func
     - +2.6 ps
     - +2.6 ps
   * - FF hold, func and ``scan_en`` free
     - -3.0 ps (TNS -13.0 ps)
     - +1.0 ps (TNS 0)
   * - Latest port register from the mean (the stage's measure)
     - +58.9 ps
     - +40.9 ps
   * - Cells swapped
     - 171 faster
     - 10 clock cells to SL, 230 faster, 74 flip-flops slower

Not run: a detailed route (nothing moves, so none is needed), the final
stage and sign-off on this database. The database is run 7d's, whose RTL
predates commit 06c545b, so it cannot be signed off; run 8 takes the same
stage.
