Clean build 3: the top of the current RTL through its global-route stage
========================================================================

The clone of record ``clean_build_2``, on the same machine with its build
folder kept, moved to commit f5defa2: the RTL of commit 3fbe3fd, with only
records and the README changed since. ``make top-grt`` started from
synthesis; the placement was cut short at the end of a session and the
same command then went on from the placement on cores 3 to 14 at 12
threads (the MD5 stamps kept the synthesis, floorplan, scan and power grid
stages). The bank is that of clean build 2 (SIGNOFF PASS at commit
764bb02); its inputs are the same at f5defa2.

``make top-grt`` from the placement took 3 h 27 min 56 s, peak 4.3 GB.
``make top-signoff`` then started the detailed route on cores 1 to 14 at
14 threads.

Synthesis and reset tree
------------------------

Synthesis gives 68,482 cells (68,247 in clean build 2). ``make
reset-tree``'s script passes on the synthesized netlist and on the
stage's netlist (``route/5_1_grt.v``). On the synthesized netlist
``core_rst_n`` has 2,399 loads and each ``bank_rst_n`` register one, the
bank's pin; on the stage's netlist each bank reset has two, its bank pin
buffer among them. The stage's netlist::

    FIGURE reset_loads_bank_rst_n_3 2
    NOTE req_ready: NOR2x1_ASAP7_75t_R of u_config.accepting$_SDFF_PN0_ and core_rst_n$_DFF_P_
    NOTE gnt_valid: NOR2x1_ASAP7_75t_R of u_admit.slot_valid[0]$_SDFF_PN0_ and core_rst_n$_DFF_P_
    NOTE rsp_ready: NOR2x1_ASAP7_75t_R of core_rst_n$_DFF_P_ and u_ingress.ready_reg$_DFF_P_
    NOTE dlv_valid: NOR2x1_ASAP7_75t_R of u_egress.out_valid$_SDFFE_PN0P_ and core_rst_n$_DFF_P_
    FIGURE reset_tree_misses 0
    RESET_TREE PASS

Placement to the end of the global-route stage
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean build 3 (f5defa2)
     - Clean build 2 (e9b7211)
   * - Placement, SS setup (ideal clocks)
     - -69.4 ps (TNS -584.7 ps), ``u_order.pick_valid`` into
       ``u_order.pick_tag``
     - -7.3 ps (TNS -36.8 ps)
   * - Clock tree stage, SS setup and hold
     - +2.3 ps, hold +1.5 ps SS, -4.7 ps FF
     - -44.5 ps, hold +6.3 ps SS, +0.5 ps FF
   * - First global route, overflow
     - 489
     - 257
   * - Clock balance
     - 1,808 delay cells; 1% to 99% 477.0 to 510.5 ps, earliest 405.4,
       latest 532.8 ps
     - 1,965 delay cells; 492.5 to 529.2 ps, earliest 426.2, latest
       543.9 ps
   * - Bank pin buffers
     - 2,346 on inputs, 821 on outputs
     - 2,335 and 857
   * - Setup repair of the first session
     - from -135.0 ps to +9.4 ps on the incremental routes
     - from -112.7 to -28.7 ps
   * - Hold session before its repair (every net routed again)
     - SS setup -71.6 ps (``u_ingress.beat_tag[1]`` into the read address
       of ``u_tag_rec_ram``); FF hold -23.3 ps (TNS -4,285.5 ps)
     - SS setup -73.5 ps; FF hold -43.7 ps
   * - Hold repair
     - 1,335 endpoints, ended at -3.1 ps by itself
     - 1,338 endpoints
   * - After the stage's full global route (``route/timing_grt.txt``)
     - SS setup -34.9 ps (TNS -34.9 ps, one endpoint); FF hold -10.2 ps
       (TNS -65.2 ps)
     - SS setup -115.1 ps (TNS -1,646.2 ps); FF hold -17.5 ps
   * - Final global route, overflow
     - 784 in 666 gcells
     - 255 in 175 gcells

Design area 77,942 um2, 64%. The worst setup path at the end of the stage runs from
``u_egress.align_bank[5]`` through a buffer tree of fanouts 36 and 32 into
``u_egress.cross_code[359]``. The tracker's fetch clock gate, the worst
endpoint of clean build 2 at -115.1 ps, stood at -4.7 ps before the hold
session's repairs and is not among the failing paths at the end.

The overflow has moved. Of the 784, 674 lie at x = 120 to 150 um and 591
of those are vertical, mostly at y = 200 to 240 um, the inner corner of
the notch, on the write data from ``u_tracker.wr_data`` and on bank
``rd_data`` nets. The hub column of record ``top_hub_trial_1``, x = 105
to 115 um, holds 67 (162 in clean build 2).

The stage's report lists slew misses on scan enable pins in ``u_egress``,
up to 570.6 ps at ``u_egress.u_out_gate.u_icg/SE``, against 320 ps.

Flat timing on the global routes
--------------------------------

``make flat-timing-grt`` with clean build 2's final bank netlist and SPEF
at the four instances::

    FIGURE flat_unannotated_drivers_with_loads 0
    FIGURE flat_setup_wns_func_ss_ns -0.022
    FIGURE flat_hold_wns_func_ss_ns -0.003
    FIGURE flat_hold_wns_func_ff_ns -0.012
    worst setup paths at ss in func:
        -0.022 ns  u_egress.align_bank[5]$_DFF_P_/QN -> u_egress.cross_code[359]$_DFF_P_/D
         0.002 ns  scan_in[10] -> u_bank1/u_free_list.fresh_count[3]$_SDFFE_PN0P_/SI
         0.016 ns  u_deliver.walk_slot$_SDFFE_PN0P_/QN -> u_ingress.u_skid_gate.u_icg/ENA
    FIGURE flat_setup_wns_shift_ss_ns 0.367
    FIGURE flat_hold_wns_shift_ff_ns -0.012
    FLAT_TIMING FAIL

Clean build 2 gave -107 ps at SS on ``u_ingress.beat_tag[0]`` into the
tracker's fetch clock gate, and clean build 1 -94 ps on ``bank_rst_n[0]``
into an egress clock-gate enable; neither path is among the worst now.
The hold misses at FF are scan paths into ``u_admit.slot`` and
``u_egress.fifo_entry``.

Clock arrivals at the end of the stage
--------------------------------------

On the stage's database and its global-route SPEF at SS (a script outside
the repository that lists the flip-flops' clock arrivals), 13,793 of the
13,828 flip-flops lie between 460 and 529 ps. The 8 earliest, 397.0 to
447.9 ps, hang on upper nets of their trees
(``clknet_2_2__leaf_u_egress.g_entry[6].u_gate.gated_clk`` and others
of that kind, and ``clknet_5_12__leaf_clk_regs``) beside the buffers of
the leaves below them. The balance's leaf step counts every flip-flop
below such a net as one branch, and since some of them are late it never
delays the net. The latest, ``u_admit`` registers, hang on leaf nets of 74
and 79 um, with 199 ps of clock slew at SS. Record ``top_clock_trial_4``
has more on the balance.

Not run
-------

The detailed route (started at 14:40; 232 violations after its ninth pass
at 16:25) ended with the session, and the next session ran on a new
machine, so this build folder and its route are gone. The ECO, swap, hold
and final stages, the top's sign-off and ``make -k checks`` never ran on
this build; record ``clean_build_4`` starts again from a fresh checkout.
