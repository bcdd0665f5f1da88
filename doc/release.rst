Chilkoot-ROB release 1.0 (draft)
================================

Release 1.0 hands over Chilkoot-ROB, the RDMA read reorder buffer of one
400G SmartNIC port, in ASAP7 at 1.0 GHz, as the top ``rob_top`` with four
instances of the bank partition ``rob_bank``. How the chip places, clocks,
resets, powers and tests it is given in :doc:`integration`.

The design is not signed off. The bank partition passes its sign-off, but
the top does not: its full sign-off reads SIGNOFF OPEN, with hold at FF,
electrical limits, clock skew and slew, one routing error and the static IR
drop outside their limits, and the project's flat timing, bank port budgets,
skew through the hierarchy and IR sum checks fail on the routed top. Each
miss is listed under `Open items`_. The release is made from the best routed
database of each level. Every timing figure rests on memory views of the
typical corner only and is an estimate.

Basis
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Commit
     - fa745e3
   * - Top database
     - Run ``top_route_6``: the detailed route of run 7d (commit f49113e),
       its ECO and the threshold swaps on the ECO's own extraction
       (commit 34d0964), the final stage and GDS. Full sign-off in both
       modes: SIGNOFF OPEN, 23 checks pass
   * - Bank database
     - Run ``bank_route_4``: every stage from the RTL with the flow of
       commit d3c815f. Full sign-off: SIGNOFF PASS, 27 checks
   * - Sustained workload
     - 99.91% of cycles with one beat in and one out against at least 95%,
       at ``STAGE_DEPTH`` 3 (the bench of the sign-off of run
       ``top_route_6``) and 2 (``make rate-depth2``)

The top's run was made stage by stage, as its records give it. ``make
signoff``, which rebuilds both levels from a clean checkout, has not yet run
the top to the end.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - RTL
     - ``rtl/``: the SystemVerilog of both levels, one module per file,
       with the memories, clock gates and reset synchronizer behind wrappers
   * - Testbench
     - ``tb/``: the self-checking top-level testbench with its runs, the
       latency, reset and scan shift benches, and the models of the memory
       macros and the clock gate
   * - Test cases
     - ``tests/cases/``: the directed cases that the reference model
       ``model/rob_ref.py`` writes, and the bad inputs of the project's checks
   * - Protocol models
     - ``model/``: the Murphi message and QP pipeline models (``make model``)
   * - Constraints
     - ``constraints/``: the SDC of each level in modes ``func`` and
       ``shift``
   * - Flow
     - ``Makefile`` and ``flow/``: synthesis settings, floorplan, pins, scan,
       power grid, placement, clock tree, routing, ECO, final stage and bank
       views of both levels, and the hand-off views
   * - Checks
     - ``scripts/``: the project's own checks, each with a target that must
       fail on a bad input
   * - Sign-off
     - ``signoff/``: the sign-off configuration and limits of each level,
       and the list of open misses
   * - Documents
     - ``doc/``: specification, interface, integration, design review,
       protocol models and these notes, with ``README.md``
   * - Run records
     - ``runs/``: the table of runs and a record of each run that decided
       something

No database, DEF, GDS, SPEF, netlist or log is committed. The flow writes
them under ``build/``, and the views below are taken from there.

.. list-table:: Views, in ``build/handoff/rob_top/`` and ``build/handoff/rob_bank/``
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - ``rob_top``
     - ``rob_bank``
   * - GDS
     - ``rob_top.gds``, with the bank's layout merged
     - ``rob_bank.gds``
   * - LEF abstract
     - ``rob_top.lef``
     - ``rob_bank.lef``
   * - Liberty, SS, TT and FF
     - ``rob_top_ss.lib``, ``rob_top_tt.lib``, ``rob_top_ff.lib``
     - ``rob_bank_ss.lib``, ``rob_bank_tt.lib``, ``rob_bank_ff.lib``
   * - Netlist
     - ``rob_top.v``
     - ``rob_bank.v``
   * - SPEF, SS, TT and FF
     - ``rob_top_ss.spef``, ``rob_top_tt.spef``, ``rob_top_ff.spef``
     - ``rob_bank_ss.spef``, ``rob_bank_tt.spef``, ``rob_bank_ff.spef``
   * - SDC, modes ``func`` and ``shift``
     - ``rob_top_func.sdc``, ``rob_top_shift.sdc``
     - ``rob_bank_func.sdc``, ``rob_bank_shift.sdc``
   * - Database, DEF
     - ``build/rob_top/final/6_final.odb``, ``6_final.def``
     - ``build/rob_bank/final/6_final.odb``, ``6_final.def``

``make handoff`` writes the views from the final databases of runs
``top_route_6`` and ``bank_route_4``, and ``make handoff-check`` opens every
view in the tool that consumes it (run ``handoff_1``). The memory macros have
no layout of their own in either GDS. The bank's abstract, models and netlist
are the ones that the top was routed and timed with.

Open items
----------

Each item is a row of ``signoff/pending``, keyed as given. The figures are
those of run ``top_route_6``, with the bank of run ``bank_route_4``, and are
estimates where they are timing.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Row
     - Figure
     - Cause
   * - ``rob_top:slack``
     - Hold -3.0 ps at FF in both modes on 8 of 30,755 endpoints (-13.0 ps
       in all), the worst from ``u_egress.check_beat[327]`` to the scan
       input of ``u_egress.fifo_entry[4102]``. Setup passes at +2.6 ps at
       SS
     - The ECO gave none of these endpoints a delay cell of its own, since
       each had less than 80 ps of setup slack, and none of the 23 cells on
       their paths could take a slower threshold in the swap stage. The hold
       stage (``make top-hold``), which puts a cell on each pin, did not
       converge in its detailed route (4,352 violations from pass 7 to
       pass 25), so the final stage keeps the swaps' database. Every miss
       runs from a flip-flop straight into the next scan input; the swap
       stage now gives the launching flip-flop a slower flavour, which took
       run 7d's FF hold to +1.0 ps (record ``top_swap_trial_1``), not yet on
       a signed-off database
   * - ``rob_top:electrical``
     - 86 pins over the 320 ps slew limit at SS, 43 at TT and 49 at FF, the
       worst 638.5 ps at the end of ``u_bank0``'s ``rd_data[396]``. No pin is
       over its capacitance limit
     - The worst nets are bank outputs, driven by the bank's own output
       cells, whose routes to the hub run about four times their span
       through the hub column, so no swap or size in the top reaches them
   * - ``rob_top:clocks``
     - Port skew 59.1 ps at SS, 62.3 ps at TT and 64.4 ps at FF against
       50 ps (61 of 1,398 port registers over at SS, the worst
       ``u_egress.dlv_data[4]``). Clock slew 107.2 ps at TT against 60 ps
       at ``u_admit.gnt_data[14]`` (101 clock pins over)
     - The late registers are ``dlv_data`` registers at the far end of a
       147 um leaf net of the egress output clock, which extraction puts
       about 46 ps later than the global routes did, so the balance on
       global routes could not see them. The swap stage now swaps the clock
       cells above late and early port registers to another flavour (latest
       +58.9 to +40.9 ps on run 7d, record ``top_clock_trial_3``). The
       worst clock slew came from a leaf of 15 flip-flops up the hub
       column; leaves are now held to 12 flip-flops within 20 um (record
       ``top_cts_4``). Neither is on a signed-off database yet
   * - ``rob_top:routing``
     - 1 M2 spacing error between ``u_tracker.wr_data[442]`` and the notch's
       obstruction on its west edge, at x = 141.359 um (3 before the ECO,
       run ``top_route_5``)
     - The broadcast write data nets of ``u_tracker`` crowd the notch's
       west edge near its inner corner, where the global route had its
       worst overflow (x 142 um, y 222 um, run ``top_grt_6``), and the
       detailed route kept one wire against the obstruction after 36 passes
   * - ``rob_top:ir``
     - VDD 2.88% (20.2 mV at the supply pin of ``u_tag_rec_ram``) against
       2.6%. VSS passes
     - The worst point lies in the register files under the notch. The two
       VDD bumps that would stand nearest it, at y = 212.5 um, are left out
       because their pads reach into the notch. The grid of commit d831939,
       with a whole M8 VDD strap under the notch's edge, kept the figure at
       2.88% (runs ``top_route_5`` and ``top_route_6``). No further
       diagnosis is recorded
   * - ``flat-timing``
     - Setup -285 ps at SS in mode ``func`` on ``u_bank2``'s ``wr_data``.
       Hold -4 ps at FF in ``func`` and -1 ps at FF in ``shift``. 1,577
       drivers without parasitics, none of whose nets reaches a load
     - One inverter drives the same ``wr_data`` pin of all four banks, and
       ``u_bank2``, at the tip of the west arm, is its farthest load
   * - ``port-budgets``
     - Setup -0.095 ns (``u_bank2``'s ``wr_data[89]``) and hold -0.056 ns
       (``u_bank3``'s ``wr_overflow``) against the bank's starting budgets
       of 60% of the period (run ``top_port_budgets_1``, on the database of
       run ``top_route_6``, at SS only)
     - The setup misses are the write data, which one inverter drives to
       all four banks, and the bank reset. The hold misses are bank outputs
       whose top register is clocked later than the bank's port registers
       (the top's flip-flops 446.5 to 558.4 ps at SS, the banks' port
       registers 394 to 425 ps). The table of bank budgets by port is being
       reworked
   * - ``skew``
     - 106.7 ps through the hierarchy at SS against 100 ps (the top's
       flip-flops 446.5 to 558.4 ps, ``u_bank1``'s 451.7 to 495.1 ps)
     - The routed top's flip-flops spread over 112 ps and the banks' over
       about 43 ps, so the latest top flip-flops against the earliest bank
       flip-flops set the figure. Its cause is that of ``rob_top:clocks``
   * - ``ir-sum``
     - 3.245% on VDD (top 2.88%, bank 0.361%) against 3%
       (``scripts/ir_sum.py``)
     - The top's drop, as ``rob_top:ir``
