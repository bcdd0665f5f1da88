Clean build 4: both levels of the current RTL from a fresh checkout
===================================================================

A new machine with an empty build folder. A clone of main in a folder of
its own, at commit 80dbc0f and moved to commit 72d4acf while its bank ran
(only the bench, the documents and the top's tree stage changed between
them), runs ``/var/cache/chilkoot-clean/full.sh`` outside the repository:
``make bank-signoff`` (8 threads on cores 0 to 7, as in clean build 2),
``make top-bank-views``, ``make top-signoff TOP_CPUS=1-14 THREADS=14`` and
``make -k checks``, each under ``/usr/bin/time -v``. The RTL is that of
commit 3fbe3fd. The top's tree stage runs without the tree builder's own
obstruction avoidance (record ``top_cts_5``), and its global-route stage
with the final leaf rounds of record ``top_clock_trial_4``.

Bank
----

``make bank-signoff``: 59 min 43 s wall clock, peak resident memory
11.6 GB::

    SIGNOFF PASS rob_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off setup at SS +17.1 ps (``setup_slack_ns=0.017136``) and hold
+6.7 ps (``hold_slack_ns=0.006725``), the same as clean build 2 at 8
threads; power 37.46 mW (37.47 mW in clean build 2). ``runs/signoff.csv``
holds this run's figures for ``rob_bank``.

Top
---

``make top-signoff`` started at 17:50 with synthesis; the tree stage ended
at 18:17 and the global-route stage at 20:22 (2 h 05 min at 14 threads;
clean build 3 took about 3 h at 12). Each stage of the top below is from
that run.

.. list-table::
   :header-rows: 1

   * - Step
     - Clean build 4 (72d4acf)
     - Clean build 3 (f5defa2)
   * - Tree stage, SS setup and hold (``cts/timing.txt``)
     - +1.4 ps, hold +4.9 ps SS, -4.0 ps FF (TNS -8.5 ps)
     - +2.3 ps, hold +1.5 ps SS, -4.7 ps FF
   * - First global route, overflow
     - 457 (8 min 43 s)
     - 489
   * - Timing on the first global routes, before the balance and repair
     - SS setup -178.4 ps (TNS -7,293.1 ps), FF hold -38.8 ps
     - -
   * - Clock balance (``route/clock_balance_grt.txt``)
     - 1,735 delay cells; 1% to 99% 477.9 to 502.4 ps, earliest 476.8,
       latest 519.7 ps (before it 433.4 to 508.4, earliest 418.9)
     - 1,808 delay cells; 477.0 to 510.5 ps, earliest 405.4, latest
       532.8 ps
   * - Bank pin buffers
     - 2,346 on inputs, 821 on outputs
     - 2,346 on inputs, 821 on outputs
   * - Setup repair of the first session
     - to +2.0 ps on the incremental routes (``repair_design``: 1,491
       buffers on 697 nets)
     - from -135.0 ps to +9.4 ps
   * - Hold session before its repair (every net routed again)
     - SS setup -47.2 ps (``u_tag_rec_ram`` read enable); FF hold -25.8 ps
       (TNS -3,263.1 ps)
     - SS setup -71.6 ps; FF hold -23.3 ps
   * - Hold repair
     - 1,140 endpoints, ended at +2.8 ps (below the 5 ps margin, RSZ-0064)
     - 1,335 endpoints, ended at -3.1 ps
   * - Global route of the hold session, overflow
     - 677 (7 min 37 s)
     - -
   * - Final leaf rounds (``route/clock_balance_final.txt``)
     - 877 delay cells; 1% to 99% 458.3 to 515.6 ps before, 495.2 to
       517.5 ps after; earliest 455.8 to 487.9 ps, latest 521.8 to 529.2 ps
     - not in the flow
   * - End of the stage (``route/timing_grt.txt``)
     - SS setup -22.9 ps (TNS -274.1 ps; ``u_admit.s2_forward_word`` into
       ``u_admit.u_qp_ram``); hold -15.9 ps SS, -10.3 ps FF (TNS
       -225.1 ps; ``u_egress.check_beat[508]`` into ``fifo_entry[1608]``)
     - SS setup -34.9 ps (TNS -34.9 ps); FF hold -10.2 ps (TNS -65.2 ps)
   * - Final congestion report (``route/congestion_final.rpt``)
     - 886 in 769 gcells, 613 of it vertical
     - 784 in 666 gcells

Where the stage's time went (the log's last line read once a minute by a
script outside the repository): first global route 9 min, clock balance
23 min, ``repair_design`` on global-route parasitics 26 min,
``repair_timing`` 14 min, then in the hold session the full global route
8 min, hold repair 13 min, setup and slew repair 4 min, the incremental
route after them 8 min, the final leaf rounds 10 min and the rest
(antennas, fill, reports) 6 min.

Clock drivers against their flip-flops (a script outside the repository
that compares each clock net's driver with its flip-flops' centroid): on
the tree database the farthest are upper nets of gated branches with one
flip-flop beside their buffers, 15.3 to 22.4 um; at the end of the stage,
where those flip-flops have a branch of their own, none is more than
5.8 um away (clean build 3: leaf buffers 62 to 75 um from their
flip-flops, record ``top_clock_trial_4``).

Design area 78,046 um2, 64%. Of the final overflow, 664 lie at x = 120 to
160 um, y = 200 to 240 um, around the notch's inner corner (x = 141.4 um,
y = 216.8 um), as in clean build 3, and 109 in the hub column at x = 100
to 120 um. Of the 1,070 nets in the corner's overflowing gcells, 576 are
the nets of buffers (the bank pin buffers and the stage's repair
buffers), 53 ``u_tracker.wr_data`` and 45 bank ``rd_data``: the write and
read data of the two west banks, whose pins face the 13 um channel
between them and the notch, funnel into the hub at that corner. The map
(``scripts/congestion_map.py`` on the final report) is
``runs/images/rob_top_congestion_5.png``.

The same nets by where their cells stand (a script outside the repository
on the stage's database): 450 of the 1,070 have every cell in the channel
(x = 128.2 to 141.4 um, y above 172.5 um), 370 join the channel to the hub
and 350 touch a bank pin buffer. Beside the west bank below the notch
(y = 172.5 to 216.8 um) the channel holds 309 bank pin buffers, more
than 1,100 cells whose names carry no unit (239 XNOR2 among them), 115
BUFx16 and 232 cells of ``u_egress`` and ``u_admit``; from y = 216.8
to 260 um it holds 163 BUFx16 and 89 BUFx2 wire buffers and 90 cells of
``u_admit``. Not tried: keeping logic other than the pin buffers out of
the channel (a trial that kept the hub column free of cells raised the
overflow there, record ``top_hub_trial_1``).

Flat timing on the global routes
--------------------------------

``make flat-timing-grt`` on the stage's netlist and SPEF with this build's
final bank netlist and SPEF at the four instances::

    FIGURE flat_unannotated_drivers_with_loads 0
    FIGURE flat_setup_wns_func_ss_ns -0.010
    FIGURE flat_hold_wns_func_ss_ns -0.016
    FIGURE flat_hold_wns_func_ff_ns -0.009
    worst setup paths at ss in func:
        -0.010 ns  u_deliver.walk_slot$_SDFFE_PN0P_/QN -> u_tracker.u_fetch_gate.u_icg/ENA
        -0.009 ns  u_admit.s2_forward_word$_DFFE_PN_/QN -> u_admit.u_qp_ram.u_macro/wdata_in[51]
    worst hold paths at ss in func:
        -0.016 ns  u_ingress.beat_offset[3]$_DFF_P_/QN -> g_bank[1].u_fl_queue.entry[1][3]$_DFFE_PP_/SI
    FIGURE flat_setup_wns_shift_ss_ns 0.375
    FIGURE flat_hold_wns_shift_ff_ns -0.007
    FLAT_TIMING FAIL

Clean build 3 gave func setup -22 ps at SS and hold -12 ps at FF. The hold
misses are scan paths with no cell between one flip-flop and the next
scan input, which the swap stage takes on after the ECO.

Detailed route
--------------

The first start, at 20:22 at 14 threads, was stopped with the build at
about 22:20, 100 violations after 14 passes and 224 after 18 (the
machine's memory in use read 23 to 28 GB). The folder was kept, and the
same script went on at 22:23 in the same clone at the same commit: the
bank's sign-off was skipped and ``make top-signoff`` started the route
stage again from the global-route stage's database. Its first 18 passes
gave the same counts as the first start's. The router ran its 40 passes
in 2 h 38 min 46 s (peak 29.0 GB); violations after each pass::

    43,748  16,932  14,725  2,534  1,350  866  625  570  480  453
       335     207     204    100     95   86   85  224   63   43
        40      39      39     39     39   52   52   23   23   17
        17      17      14     77     77   14   14   14   14   12

The report after pass 10 held 335: 209 in the hub column (x = 100 to 120
um, y = 120 to 180 um) and 113 below the notch's inner corner (x = 120 to
160 um, y = 200 to 240 um); 111 end-of-line keep-outs, 94 shorts, 66 metal
spacing, on M2 to M4 mostly. The 12 left after pass 40
(``route/route_drc.rpt``): 11 at the notch's inner corner, x = 141.2 to
142.6 um, y = 216.7 to 221.2 um (8 shorts on M2, M3 and M5, one of them
against ``u_bank2``'s clock net, and spacing and end-of-line errors on M3),
and one M2 spacing error at ``u_bank3``'s west edge (154.5, 85.0 um). The
route stage ended at 01:06.

ECO
---

The extraction (a session of its own) ended at 01:08. On it, the ECO's
first report (``eco/timing_before.txt``): SS setup -42.3 ps (TNS -604.8
ps), FF hold -10.7 ps (TNS -243.1 ps), SS hold -5.5 ps; 496 lines of slew
and capacitance violations at SS. The threshold swaps took 542 cells to a
faster flavour in four rounds (1 undone for hold) and 105 of 106 drivers of
slew or capacitance violations; 55 of the 63 drivers still over a limit
took a larger cell. After them (``eco/timing_after.txt``) SS setup -23.2
ps (TNS -51.4 ps), 267 lines of electrical violations. The setup repair,
sizes and pin swaps only, took SS setup to +0.8 ps (52 cells, 20 pin
swaps); the hold repair inserted 68 hold buffers, after which no endpoint
was short at FF. The 11 nets of the route's violations and every signal
net within 2 um of a new or moved cell, 27,198 in all, lost their wires,
and the detailed route started again at 01:33. Violations after each
of its first 20 passes (14 threads; the last at 03:58)::

    56,189  10,795  7,366  2,499  1,569  1,184  877  658  425  373
       230     168    158    157    156    131  130  430  128   99

It converges more slowly than run ``top_route_6``'s ECO route (36,225 nets,
3 violations after pass 11) and about as slowly as clean build 1's (648
after pass 11).

Not run
-------

The ECO's detailed route did not end: the session's end stopped it after
pass 19, so the ECO's database was not written, and the swap, hold and
final stages, the top's sign-off and ``make -k checks`` did not run. The
folder is kept where the machine is; ``make top-signoff`` in it starts the
ECO stage again from the route's extraction, whose stamps hold.
