Top run 8: the gated ports, the new notch edge, small clock leaves and bank pin buffers
=======================================================================================

Run 8 takes the top from synthesis of commit 06c545b (``rsp_ready`` and
``dlv_valid`` gated with the reset) through floorplan, scan, grid, placement
and clock tree, and into the global-route stage of commits b482500, 1baa364
and 065adfc, with run 7d's bank (``bank_route_4``). Stages up to the tree ran
on 2 threads and the global-route stage on 8. This record covers what had
run when it was written; the run continues in ``build/run8`` (detailed route
next).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7d (records ``top_place_4``, ``top_grt_6``)
     - Run 8
   * - Synthesis
     - 69,029 cells
     - 66,527 cells
   * - Floorplan
     - notch obstruction at x = 141.372 um on every layer
     - on M3, M5 and M7 from 141.300, 141.312 and 141.248 um; top start
       utilization 40.0%
   * - Placement, setup at SS
     - -3.7 ps (TNS -3.7 ps)
     - -47.2 ps (TNS -6,298.5 ps); global placement diverged and went
       back to an overflow of 0.174 (run 7a: 0.153)
   * - Tree stage, after repair
     - SS -56.3 ps, FF hold -3.1 ps; largest leaf 29 flip-flops
     - SS -35.4 ps (TNS -1,407.9 ps), FF hold -4.7 ps; largest leaf 12
   * - Bank pin buffers
     - none
     - 2,333 inputs and 883 outputs, BUFx4 on both
   * - First global route, overflow
     - 267
     - 207
   * - Before repair at global route
     - not in the record
     - SS setup -132.9 ps, FF hold -58.1 ps (TNS -16,226.9 ps)
   * - Clock balance on global routes
     - 1,342 delay cells, flip-flops 1% to 99% over 30.2 ps
     - 2,337 delay cells, 484.1 to 531.1 ps (47.0 ps), latest 584.1 ps
   * - ``repair_design`` on global routes
     - not in the record
     - 610 slew violations, 1,347 buffers in 601 nets, 320 cells resized
   * - ``repair_timing``, setup at SS with a 10 ps margin
     - -28.8 ps after the stage (TNS -151.3 ps)
     - +3.8 ps (101 buffers, 273 cells resized, 207 of them to another
       threshold); 956 endpoints then short of hold at FF
   * - Bank clock pins
     - aimed 225.7 ps (model's latest path 248.4 ps), 5 delay buffers
     - aimed 267.8 ps (mean latency 229.5 ps), 12 delay buffers, all
       within 12.3 ps of the aim

The smaller leaves (1,216 branches against 924) take nearly twice the delay
cells, and the balance leaves a wider spread than run 7d's. The bank pins now
sit 42 ps later than in run 7d, so the banks' flip-flops are aimed at the
top's mean instead of 27 ps ahead of it.

The hold repair that did not end
--------------------------------

The first start of the stage's hold repair (commit 065adfc) fixed 954 of the
956 endpoints by its 520th iteration and then went on without gain at one
scan input until the session ended at iteration 930::

    Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
          310 |       0 |       ... | ... |  -4.480 |  -407.6 | u_egress.fifo_entry[3262]$_DFF_P_/SI
          520 |       0 |       ... | ... |  -4.480 |   -8.143 | u_egress.fifo_entry[3262]$_DFF_P_/SI
          930 |       0 |       101 | ... |  -4.480 |   -8.143 | u_egress.fifo_entry[3262]$_DFF_P_/SI

The scan input of ``u_egress.fifo_entry[3262]`` is driven straight by the
``QN`` of ``u_egress.fifo_entry[3263]`` (three loads), and no buffer stayed
on that net. The stage started again from the tree with
``-max_iterations 600`` (commit ce182d8) and met the same loop: the option
did not end it, and on run 8's tree neither ``-max_iterations 7`` nor
``-max_passes 7`` stopped the repair after seven iterations
(``build/exp9/holdcap_*.log``). At iteration 950 of the second start the
loop was ended from outside: a debugger stopped the session where the
repair had just measured its worst slack (-4.480 ps) and set that figure
above the margin, so that the repair's own loop test ended it, and the
stage went on from there as its script says. The repair added about 1,000
cells (83,911 before ``repair_design``, 86,293 after the second setup
repair). The flow no longer depends on that: the hold repair now runs in a
session of its own that the makefile stops after 90 minutes and runs again
without the hold repair (commit 14cacc3); run 8 itself was not made that
way.

End of the stage
----------------

After the hold repair, the second setup repair (45 endpoints, +5.8 ps) and
``repair_design`` (41 slew violations, 62 buffers in 41 nets), the stage's
full global route and its report (``route/timing_grt.txt``)::

    ss func: setup wns -104.5 ps, tns -1770.9 ps, hold wns -14.9 ps, tns -22.4 ps
    ff func: setup wns 158.6 ps, tns 0.0 ps, hold wns -33.5 ps, tns -1339.9 ps

The worst setup path runs from the input ``rsp_offset[7]`` through two
HB4xp67 hold cells of the tree stage (170.9 and 191.2 ps at SS) into
``u_ingress.port_offset[7]``, whose clock arrives at 435.7 ps against the
input's reference clock pin at 498.1 ps: a port register 62 ps ahead of the mean took
those cells for its input hold, and the full route added the rest. The
next are ``rsp_offset[0]`` (-67.8 ps), ``rsp_offset[11]`` (-31.6 ps) and
``dlv_ready`` into ``dlv_data`` (-27.6 ps). The incremental routes of the
repairs had shown +5.8 ps. 11 pins are over the slew limit (worst 465.8 ps
at ``wire30211/A``), and 203 gcell edges overflow after the full route
(207 after the first). Design area 78,006 um2, 86,355 cells before fill.

The detailed route started from this database at 15:42 (8 threads), with
setup not nearly met; the ECO and swap stages are to take the rest (in run
``top_route_6`` they took -41.3 ps to +2.6 ps).

Detailed route, while it ran
----------------------------

Violations after each of the first 14 passes (8 threads, from 15:42)::

    54,676  18,110  16,846  3,332  1,611  1,172  834  643  526  522  409  234  193  132

Run 7d's route stood at 559 after pass 3. The router's report after pass 10
(``route_drc.rpt-10.rpt``, 409 violations: 174 end-of-line keep-out, 91
shorts, 75 metal spacing, 38 end-of-line spacing, 22 cut spacing) puts all
of them at x = 100 to 120 um, y = 120 to 180 um, in the hub below the
register files. The overflow of the stage's full global route lies there
too (100 of its 156 gcell entries), and the nets that the congestion report
names there are bank-pin buffer nets, ``u_tracker.wr_data`` and
``u_egress.cross_select``: the bank-pin buffers of this run crowd the hub
where the write data and the egress crossbar already run.

Not run when this record was written: the end of the detailed route, the
ECO, the swap and final stages, sign-off and the project's checks.
