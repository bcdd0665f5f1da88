Hub junction: where the global route overflows, and flat timing on global routes
==================================================================================

Trials on run 8's databases and on the clean build's, in build folders of
their own. The first reads run 8's global-route stage database
(``build/run8/rob_top/route/5_1_grt.odb``, record ``top_grt_8``) and routes
it globally again three ways (``make top-hub-trial``, commit dbdbcee, one
thread). The second places run 8's top again with the hub column kept free
of cells and routes both placements globally (``make top-keepout-trial``,
commit 2e3439b, three threads). The third times both levels flat on the
global routes of the clean build's top (record ``clean_build_1``, commit
14cacc3) with the clean build's routed bank.

Where the overflow lies
-----------------------

Run 8's detailed route put all of its violations after pass 10 at x = 100 to
120 um (record ``top_grt_8``); 408 of the 409 in its report after pass 10
(``route_drc.rpt-10.rpt``) lie at x = 104 to 111 um, on M2 to M5. The stage's
final congestion report of the clean build has the same shape: of its 143
gcells over capacity (116 of them horizontal), 88 lie at x = 107 to 111.5
um, 83 of those horizontal and between y = 127 and 172 um, the height of
the hub channel between ``u_bank0`` and ``u_bank1``; 28 more lie at x = 124
to 129 um, mostly in the vertical channel.

Three things stand in that column, read from run 8's databases
(``build/exp10``, not committed):

- The banks' pin rows. ``u_bank0``'s top edge and ``u_bank1``'s bottom edge
  carry their ``rd_data`` and ``wr_data`` pins between x = 60 and 115 um, and
  the densest 15 um of each, x = 100 to 115 um, hold 301 pins (104, 104 and
  93 by 5 um). Every one of them enters the channel there and turns east.
- Repair buffers of the global-route stage. Between x = 104 and 111 um and
  y = 124 and 175 um stand 110 ``wire`` buffers, all BUFx16f, and none before
  the stage (one in the tree stage's database). Each sits on a write bit
  from the ``u_tracker.wr_data`` registers at x = 52 to 63 um to the bank
  pin buffer of ``u_bank3`` at x = 199 to 213 um, 145 um east, about where
  ``repair_design`` splits that wire; since every such bit runs the same
  way, the splits share one column. 1,197 ``wire`` buffers stand in the
  top, the densest 5 um squares at the junction and in the vertical
  channel.
- The clock: the root buffer ``clkbuf_0_clk`` at (107.8, 127.2) um and ten
  BUFx24 leaf and branch buffers of the same window.

Cell area without fill and taps in the channel's 10 um tiles at x = 100 to
120 um, y = 130 to 170 um, rose from 54 to 67% after placement to 57 to 76%
after the tree and 74 to 93% after the global-route stage (run 7d's
global-route stage: 43 to 84%).

Trials
------

``make top-hub-trial BUILD_DIR=.../build/run8 TOP_CPUS=0 THREADS=1``, the
stage's routing layers and adjustments, fill removed, 12 congestion
iterations, on the 2,044 ``wire`` and ``load_slew`` buffers of the stage:

.. list-table::
   :header-rows: 1

   * - Mode
     - Change
     - Overflow (sum over gcells)
     - Gcells over, x = 105 to 110 um
   * - base
     - none
     - 188 in 144 gcells
     - 75
   * - pad
     - 4 sites of padding either side of every repair buffer, legalized
     - 264 in 211 gcells
     - 120
   * - spread
     - the buffers in x = 95 to 130 um, y = 125 to 175 um moved by -12 to
       +12 um along x in turn, legalized
     - 321 in 230 gcells (614 buffers moved)
     - 132

A third trial keeps the column free of cells from the start
(``make top-keepout-trial BUILD_DIR=.../build/run8 TOP_CPUS=0-2 THREADS=3``,
commit 2e3439b): a placement blockage over x = 98 to 116 um, y = 127.2
to 172 um in run 8's pdn database, ``top_place.tcl`` again, and then on both
placements the stage's bank pin buffers and a global route with the
stage's layers and adjustments, the 19 nets of more than 500 pins (the
clocks, which have no tree yet, and the supplies) left out. The placement's
final check fails on 84 tap cells inside the blockage, so the trial reads
its unchecked database:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow (sum over gcells)
     - Where
   * - run 8 as built
     - 119 in 108 gcells
     - x = 105 to 110 um 27, x = 125 to 130 um 26, x = 120 to 125 um 15
   * - column kept free of cells
     - 530 in 437 gcells
     - x = 125 to 145 um 372 (the vertical channel)

The cells pushed out of the column crowd the junction east of it, and the
overflow more than quadruples.

None of the three steps lowers the overflow: the legalizer pushes the cells around the
moved buffers into the same channel, and the column at x = 105 to 110 um
stays, since the banks' pin rows end there, or moves into the vertical
channel. None is taken into the flow: the overflow follows the nets that
cross the junction, not the cells that stand in it.
What the figures leave as causes to work on are the pins' positions on the
bank's edge (fixed while the bank stays signed off) and the number of cells
that the stage adds there: a route of the write bits for ``u_bank3`` that
leaves the hub channel east of the bank pin rows, or the write registers
closer to the junction.

Flat timing on global routes
----------------------------

``scripts/flat_timing.sh`` with ``MODES=func`` on the clean build's top
netlist and global-route parasitics, written from its stage database by
``estimate_parasitics -global_routing -spef_file``, and the clean build's
final bank netlist and SPEF at the four instances::

    FIGURE flat_setup_wns_func_ss_ns -0.094
    FIGURE flat_setup_tns_func_ss_ns -0.383
    FIGURE flat_hold_wns_func_ss_ns -0.006
    FIGURE flat_hold_wns_func_ff_ns -0.020
    worst setup paths at ss in func:
        -0.094 ns  bank_rst_n[0]$_DFF_P_/QN -> u_egress.g_entry[5].u_gate.u_icg/ENA
        -0.065 ns  scan_in[10] -> u_bank1/u_free_list.fresh_count[3]$_SDFFE_PN0P_/SI
        -0.026 ns  u_ingress.beat_tag[5]$_DFF_P_/QN -> u_tag_rec_ram.u_macro/raddr_in[5]

The write data broadcast, at -285.1 ps on the routed top of run
``top_route_6``, is no longer among the worst paths: behind the bank pin
buffers and the stage's repair, no ``wr_data`` path is in the report. The
worst path is the top's own clock-gating check (the stage's own report:
-101.3 ps), the next an input of the scan chains into ``u_bank1``. No
change of the write path's microarchitecture is made on these figures; the
routed figure comes from the clean build's final stage.

Not run: a detailed route of either trial, and flat timing in mode
``shift`` or on extracted parasitics.
