Top run 7d: ECO without the slew repair, threshold swaps on its extraction, full sign-off
========================================================================================

Run 7d's routed database (record ``top_route_5``: the route stage of commit
f49113e, 3 router violations) taken through the ECO stage and the new swap
stage of commit 34d0964, the final stage and GDS, the full sign-off of the
top in both modes (``signoff run signoff/rob_top.toml -j 12 --record``),
and the project's checks. Run 7n (the same route finished without an ECO,
record ``top_route_5``) is the comparison.

The ECO of commit 6570ef4
-------------------------

The ECO with the kit's hold buffers allowed for the hold repair only ran
once on run 7d's routed database (8 threads) and was not kept: 411
threshold swaps, 343 drivers of slew violations swapped, ``repair_design``
116 buffers in 384 nets, 979 hold buffers, 4 router violations. Its final
stage's report: hold met (+14.1 ps at SS, +0.8 ps at FF), setup -528.0 ps
at SS (TNS -8,603.7 ps) and -289.2 ps at FF. The worst path,
``u_egress.dlv_data[161]`` to its output port, runs through ``wire25643``,
a BUFx2 that ``repair_design`` inserted as a wire buffer behind a BUFx3
that drives 86.3 fF; the worst slew of that database is 1,980 ps.
``repair_design`` builds each net's buffering on its Steiner tree, and in
the ECO the nets that it makes have no parasitics (EST-0027), so it split
long nets with small buffers that only extraction showed slow.

The ECO of commit 34d0964
-------------------------

The stage no longer runs ``repair_design``. After the threshold swaps (411
cells on the paths within 10 ps of the setup margin, 37 undone for hold;
343 of 345 drivers of slew violations), each driver still over a limit
tries up to three larger cells of its function that the flow allows and
keeps the one with the lowest slew on its net, when that is at least 5%
lower and hold at FF keeps its 4 ps margin: 62 of 66 drivers took a larger
cell. The SS slew and capacitance report on the extracted route counted
451 violations before the swaps, 146 after them and 49 after the larger
cells. The setup repair only sizes and swaps (``-skip_buffering
-skip_gate_cloning -skip_buffer_removal``): 6 cells, 4 pin swaps. The hold
repair inserted 940 delay cells (one endpoint, ``u_egress.dlv_data[60]``,
left at -1.8 ps with too little setup slack for a cell of its own). 1,007
cells were placed (at most 7.4 um from where they stood; run 7d's first ECO:
57.3 um) and 36,225 nets released for the detailed route: 1 h 04 min at 12
threads, peak 30.8 GB, 36 passes: 55,753 violations after pass 0, 559
after pass 3, 3 after pass 11 and 1 from pass 14 on (whole stage 1 h 21
min).

The one violation left is an M2 spacing error of ``u_tracker.wr_data[442]``
to the notch's obstruction on its west edge (x = 141.359 um, y = 241.18 um),
the same edge as run 7n's three.

Its final stage's report (``final_eco3``, not kept): SS setup -41.3 ps (TNS
-82.3 ps), FF hold -3.0 ps. The worst path, ``u_egress.read_pointer[1]`` to
``u_egress.dlv_data[31]``, runs through two HB4xp67 delay cells of the
ECO's hold repair (125.7 and 127.1 ps at SS), which timed the nets that it
made without parasitics.

The swap stage
--------------

``flow/scripts/top_back_swap.tcl`` reads the ECO's database and its own
extraction (``top_extract_eco.tcl``, a session of its own), leaves
``scan_en`` free so that each check covers both modes, and swaps cells on
the paths within 10 ps of the setup margin at SS and FF to a faster
threshold, keeping a swap only while hold at FF keeps 4 ps; then it tries a
slower threshold on the data paths of hold misses where setup keeps 10 ps.
Nothing moves and nothing is routed again. On run 7d: 171 cells swapped
(149, 22), 14 undone for hold; both delay cells of the worst path went to
the L flavour. SS setup -41.3 ps to +2.6 ps. None of the 23 cells on hold
misses could take a slower flavour; FF hold stays at -3.0 ps (TNS -13.0 ps,
``u_egress.fifo_entry[3360]`` to ``u_egress.dlv_data[60]``). The first
start of the stage changed the case analysis of ``scan_en`` for each cell
tried, which times the whole top again each time; it was stopped after 20
minutes without a round done.

Final stage
-----------

The final stage read the swap stage's database (flow's report,
``final/timing.txt``): SS setup +2.6 ps, SS hold +14.2 ps, FF setup
+167.6 ps, FF hold -3.0 ps (TNS -13.0 ps), the same with ``scan_en`` free.
Design area 77,192 um2.

.. image:: images/rob_top_route_6.png

The picture (``flow/scripts/image.tcl`` on run 7d's final database, as
``make top-final-image`` runs it, scaled down): the four
banks, the register files of the hub between them, the notch in the
northeast, and the top's logic along the hub column and under the notch.

Sign-off
--------

``signoff run signoff/rob_top.toml -j 12 --record`` on run 7d's final
database, netlist, SPEF and GDS, in full and in both modes, 12 cores,
37 minutes: ``SIGNOFF OPEN`` (not signed off), 23 checks pass, every one
that fails is on the pending list; the run's figures are in
``runs/signoff.csv``. A first full run on the ECO's final database before
the swap stage was stopped after 25 checks, when the swap stage's result
came in; it is not recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, bench, structure, design, grid, crossings, equiv,
       coverage, gatesim (24 of 24), macros, parasitics, corners, power
       (234.96 mW with the banks), mutants, lvs, rtl, exceptions,
       constrained, sdc, drc (256 of 1,276 windows), levels, goals
     - pass
   * - frozen, rebuilt, antenna, faults, record
     - not applicable (sign-off's reasons: nothing frozen, no rebuilt view,
       no antenna rules in the kit, no fault listed, figures written)
   * - slack
     - open: setup passes (+2.6 ps at SS; run 7n: -37.5 ps); hold -3.0 ps
       at FF in both modes (``u_egress.check_beat[327]`` to the scan input
       of ``u_egress.fifo_entry[4102]``; 8 of 30,755 endpoints, -13.0 ps in
       all; run 7n: -44.7 ps on 335)
   * - electrical
     - open: 86 pins over the 320 ps slew limit at SS, 43 at TT, 49 at FF,
       in both modes (run 7n: 451, 68, 67); worst 638.5 ps at SS on
       ``_077072_/A``, the end of ``u_bank0``'s ``rd_data[396]`` in the
       hub, which no cell of the top drives
   * - clocks
     - open: port skew 59.1 ps at SS, 62.3 ps at TT and 64.4 ps at FF
       against 50 ps (``u_egress.dlv_data[4]``; 61, 74 and 74 of 1,398 port
       registers over); clock slew 107.2 ps at TT against 60 ps at
       ``u_admit.gnt_data[14]`` (101 of 13,825 clock pins over)
   * - routing
     - open: the router's one M2 spacing error at the notch's west edge
   * - ir
     - open: VDD 2.88% (20.2 mV at the supply pin of ``u_tag_rec_ram``)
       against 2.5%; VSS passes
   * - size
     - open: 63,169 cells, buffers and ties aside, against at most 48,000

The project's checks
--------------------

``make flat-timing port-budgets skew slvt utilization latency-netlist`` (3
cores) and the top's scan shift simulation, with ``build/rob_top`` holding
run 7d's final stage; ``scripts/ir_sum.py`` on the sign-off report above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - fail: setup -285 ps at SS (TNS -3.155 ns; run 7n: -268 ps), hold
       +14 ps at SS and -4 ps at FF (TNS -0.015 ns); 1,577 drivers without
       parasitics, none of whose nets reaches a load (dummy clock loads,
       buffers left without loads, unused inputs and register file
       outputs)
   * - flat timing, shift
     - fail: hold -1 ps at FF (setup +279 ps, hold at SS +14 ps)
   * - port budgets
     - fail: setup -0.460, -0.408, -0.554, -0.321 ns and hold -0.431,
       -0.427, -0.461, -0.430 ns at ``u_bank0`` to ``u_bank3``; 8 pins not
       reached
   * - skew through the hierarchy
     - fail: 106.7 ps against 100 ps (top flip-flops 446.5 to 558.4 ps;
       bank clock pins 235.3 to 237.0 ps with 229.5 ps of insertion)
   * - SLVT share
     - pass: 13.7% in the bank, 5.0% in the top
   * - utilization and channels
     - fail: bank start 54.0%; channels 45.900 and 26.352 um at the hub,
       11.610 um between ``u_bank1`` and ``u_bank2``
   * - read latency on the final netlists
     - pass: 6 cycles on all 10 beats
   * - IR sum
     - fail: 3.245% (bank 0.361%, top 2.883%) against 3%
   * - scan shift through the 16 chains
     - pass: 16 chains, no bit mismatched

What is left
------------

- The slew misses: ``u_bank0``'s ``rd_data`` nets into the hub are driven
  by the bank's own outputs, so no swap or size in the top reaches them;
  their routes run about four times their span through the hub column
  (record ``top_route_5``). The broadcast ``u_tracker.wr_data`` nets (one
  INVx4 to the same pin of four banks) set flat timing's worst setup path
  at ``u_bank2`` (-285 ps) and the port budgets.
- Hold at FF: 8 endpoints short by at most 3.0 ps, the worst at a scan
  input in ``u_egress``. After its hold repair the ECO found 11 endpoints
  short of its 4 ps margin and gave none a delay cell of its own, since
  each had less than 80 ps of setup slack; in the swap stage none of the
  23 cells on the paths of hold misses could take a slower threshold.
- The ECO's hold repair and its larger drivers still time the nets that
  they make without parasitics; the swap stage on the extraction takes
  back what that costs, here 43.9 ps of worst setup slack at SS.
