Clean build 2: the bank to sign-off and the top of the new RTL to its global route
==================================================================================

A fresh clone of the repository on a new machine with an empty build folder
(``build`` a link to an empty folder outside the clone), run under
``/usr/bin/time -v``.

1. ``make bank-signoff`` at commit 764bb02, on cores 7 to 14 at 8 threads
   (``BANK_CPUS=7-14 BANK_THREADS=8``): every stage of the bank from the RTL
   to its full sign-off with ``--record``.
2. The clone was then moved to commit e9b7211 and, before its global-route
   stage started, to 8cd033b (only the stage's end, which now also writes
   its netlist and the global routes' parasitics, the makefiles and
   ``signoff/pending`` changed). ``make top-grt`` ran on cores 7 to 14 at
   8 threads: the top from synthesis of the new RTL through its
   global-route stage. The bank's inputs are the same at all three commits.

Bank
----

``make bank-signoff``: 1 h 16 min 40 s wall clock, peak resident memory
11.5 GB::

    SIGNOFF PASS rob_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean build 2 (8 threads)
     - Clean build 1 and run ``bank_route_4`` (7 threads)
   * - Sign-off setup at SS
     - +17.1 ps (``setup_slack_ns=0.017136``)
     - +13.0 ps
   * - Sign-off hold
     - +6.7 ps (``hold_slack_ns=0.006725``)
     - +8.0 ps
   * - Power
     - 37.47 mW
     - 37.50 mW
   * - Wire length
     - 220,037 um
     - 220,760 um
   * - IR drop, VDD and VSS
     - 0.361% and 0.333%
     - 0.361%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The flow's results repeat exactly only at a fixed thread count, and this
build ran at 8 threads where the earlier ones ran at 7, so its figures
differ. ``--record`` wrote its figures to ``runs/signoff.csv``.

Top: RTL and synthesis
----------------------

The RTL of commits 4c695db and e9b7211 changes two things (specification,
sections Tracker, Delivery and Reset):

* The tracker reads the tag record only for an abort or a beat of offset 0
  of an open tag that has not started, in the cycle it takes it, and holds
  such an op in the cycle of a delivery pick, which reads the record
  itself. Before, every beat of an open tag that had not started read the
  record, delivery read it only in a cycle without such a read, and its
  retry had no bound.
* The units decide from their registers, and only the four handshake
  outputs are ANDed with ``core_rst_n``. ``core_rst_n``,
  ``bank_rst_n[0..3]`` and the ingress pair ``ready_reg`` and
  ``port_open`` carry keep attributes.

``make reset-tree`` on the synthesized top (``scripts/reset_tree.py``)::

    FIGURE reset_loads_core_rst_n 2401
    FIGURE reset_loads_bank_rst_n_0 1
    NOTE dlv_valid: NOR2x1_ASAP7_75t_R of u_egress.out_valid$_SDFFE_PN0P_ and core_rst_n$_DFF_P_
    FIGURE reset_tree_misses 0
    RESET_TREE PASS

The same script on the synthesis of commit 764bb02, the RTL before the
change, finds one reset flip-flop for the top and all four banks and the
copy ``port_open`` merged with ``ready_reg``::

    MISS core_rst_n: 0 flip-flops, expected 1
    MISS u_ingress.ready_reg: 0 flip-flops, expected 1
    MISS bank_rst_n[0] reaches 9 clock gate enables, first u_egress.g_entry[3].u_gate.u_icg/ENA
    MISS bank_rst_n[0] drives the reset pins of ['u_bank0', 'u_bank1', 'u_bank2', 'u_bank3'], expected ['u_bank0']
    RESET_TREE FAIL 11 misses

Synthesis gives 68,247 cells (66,527 at commit 764bb02, with the same area
to three figures); ABC maps the reset and the new terms with more
inverters and NAND gates and fewer AND and AO gates.

Top: placement and clock tree
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean build 2
     - Clean build 1
   * - Placement, SS setup (ideal clocks)
     - -7.3 ps (TNS -36.8 ps), ``dlv_ready`` into ``u_egress.dlv_data``
     - -47.2 ps (TNS -6,298.5 ps)
   * - Clock tree stage, SS setup and hold
     - -44.5 ps (TNS -1,323.8 ps), hold +6.3 ps SS, +0.5 ps FF
     - -45.4 ps, hold -4.8 ps FF
   * - First global route, overflow
     - 257
     - 249
   * - Clock balance
     - 1,965 delay cells; 1% to 99% 492.5 to 529.2 ps (36.7 ps), latest
       543.9 ps
     - 2,257 delay cells; 479.8 to 509.0 ps (29.2 ps), latest 522.2 ps
   * - Bank pin buffers
     - 2,335 on inputs, 857 on outputs
     - the same rule
   * - Setup repair on the global routes, worst endpoint
     - from -112.7 to -28.7 ps, at ``u_ingress.u_skid_gate.u_icg`` and
       ``u_tracker.u_write_gate.u_icg`` enables
     - \-
   * - Hold session before its repair (every net routed again)
     - SS setup -73.5 ps (TNS -422.5 ps, ``u_egress.fifo_count[0]`` into
       the enable of ``u_egress.g_entry[1].u_gate.u_icg``); FF hold
       -43.7 ps (TNS -3,875.7 ps)
     - SS setup -68.5 ps; FF hold -33.2 ps (TNS -4,054.2 ps)
   * - Hold repair
     - 1,338 endpoints
     - 1,447 endpoints

The first session of the global-route stage ran from about 07:55 to 09:45
at 8 threads. The worst setup path before the hold repair is a clock-gating
check of the egress FIFO's write enable, whose clock gate is clocked early
in the tree; no path from a reset register is among the worst.

Top: end of the global-route stage
----------------------------------

The hold repair ended by itself, so the 90-minute stop was not used. The
setup repair that follows it ended at +1.3 ps on the incremental routes.
``make top-grt`` took 3 h 21 min 45 s from synthesis, peak 4.0 GB. Design
area 78,042 um2, 64%.

After the stage's full global route (``route/timing_grt.txt``)::

    ss func: setup wns -115.1 ps, tns -1646.2 ps, hold wns 3.5 ps, tns 0.0 ps
    ff func: setup wns 163.6 ps, tns 0.0 ps, hold wns -17.5 ps, tns -1570.1 ps

Clean build 1 at the same point: SS -101.3 ps (TNS -442.5 ps), FF hold
-26.2 ps. The final global route leaves 255 of overflow in 175 gcells, 162
of it at x = 105 to 115 um (the hub column of record ``top_hub_trial_1``)
and 51 at x = 155 to 160 um, the west edge of ``u_bank3``.

The worst path is new: ``u_ingress.beat_tag[0]`` through the 256-way
select of the tag flags (``record_beat``), the tracker's ``beat_ready`` and
``beat_take`` into the enable of ``u_tracker.u_fetch_gate.u_icg``, a clock
gate clocked about 300 ps ahead of the launching flip-flop, with its last
net 42 fF and 433 ps of slew::

    u_ingress.beat_tag[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   549.0
    place8425/Y (BUFx10_ASAP7_75t_SL)                      1095.2
    u_tracker.u_fetch_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)   1239.7
    slack (VIOLATED)                                       -115.1

Commit 3fbe3fd takes the tag flags out of that path: in a pick cycle the
tracker holds any beat of offset 0, not only the first beat of an open read
that has not started (interface, section Response beats). This build is of
the RTL before it; no layout of that commit has been made.

``scripts/reset_tree.py`` on the stage's netlist (``route/5_1_grt.v``)
passes as on the synthesized one: 2,400 loads behind ``core_rst_n``, none a
clock-gate enable, and each handshake output a NOR2 of its register and
``core_rst_n``.

Flat timing on the global routes
--------------------------------

``make flat-timing-grt`` (``scripts/flat_timing.sh`` on the stage's netlist
and its global-route SPEF, with this build's final bank netlist and SPEF at
the four instances)::

    FIGURE flat_unannotated_drivers_with_loads 0
    FIGURE flat_setup_wns_func_ss_ns -0.107
    FIGURE flat_setup_tns_func_ss_ns -8.878
    FIGURE flat_hold_wns_func_ss_ns 0.003
    FIGURE flat_hold_wns_func_ff_ns -0.017
    worst setup paths at ss in func:
        -0.107 ns  u_ingress.beat_tag[0]$_DFF_P_/QN -> u_tracker.u_fetch_gate.u_icg/ENA
        -0.057 ns  req_len[12] -> u_config.entry[0][123]$_DFFE_PP_/D
        -0.056 ns  req_len[9] -> u_config.entry[0][120]$_DFFE_PP_/D

In mode ``shift``: setup +367 ps at SS, hold +9 ps at SS and -17 ps at FF
(scan paths inside ``u_egress``).

On the clean build 1's global routes the same check gave -94 ps at
``bank_rst_n[0]$_DFF_P_/QN -> u_egress.g_entry[5].u_gate.u_icg/ENA``
(record ``top_hub_trial_1``). No path from a reset register is among the
worst now.

Not run
-------

The top's detailed route, ECO, swap and final stages, its sign-off and the
project's checks on a routed database (``make -k checks``), and any layout
of commit 3fbe3fd. They continue in the same folder with ``make
top-signoff``, which starts at the detailed route for this RTL, or from
synthesis once the clone is moved to 3fbe3fd.
