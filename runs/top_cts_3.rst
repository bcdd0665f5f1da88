Top placed again on the tracks, and its clock tree
==================================================

``make top-final`` from the floorplan of commit 18486f6, in a build folder of
its own, with the views of the signed-off bank of run ``bank_route_3`` and
the netlist of run ``top_place_3``. The floorplan puts every top pin on its
layer's nearest track and the register files on the top's M4 and M5 tracks
(run ``top_route_1``). This record covers placement and the clock tree; the
later stages were still running when it was written.

Floorplan and placement
-----------------------

The outline and the banks are those of run ``top_place_3``. The register
files moved by up to 1.6 um, onto rows that are multiples of 2.16 um and
columns on the M5 tracks::

    u_admit.u_qp_ram.u_macro         R0   (157.680, 181.440) to (166.040, 215.040)
    u_cell_link_ram.u_macro          R0   (206.064, 181.440) to (214.424, 215.040)

All 1,242 pins of the floorplan lie on their tracks. The 78 scan ports that
the scan stage adds are not yet snapped, and the route stage moves them.
Placement ended at a design area of 75,456 um2, with WNS -16.7 ps, TNS
-47.8 ps and hold +9.8 ps on ideal clocks.

Clock tree
----------

The bank model's insertion delay is 266.2 ps (253.2 ps in run
``top_cts_2``)::

    tree root delayed by 1 buffers: flip-flops at 433.9 ps
    u_bank0/clk: 155.6 ps, aim 167.7 ps
    u_bank1/clk: 168.9 ps, aim 167.7 ps
    u_bank2/clk: 158.6 ps, aim 167.7 ps
    u_bank3/clk: 152.8 ps, aim 167.7 ps

The gated branches lie within 15 ps of the free-running flip-flops, and the
register files 3 to 14 ps behind their aim of 45 ps ahead.

.. list-table::
   :header-rows: 1

   * - After repair
     - SS setup WNS, TNS
     - SS hold WNS
     - FF hold WNS, TNS
     - Hold buffers
   * - ``top_cts_2``
     - -64.4 ps, -2,751.8 ps
     - +10.9 ps
     - +0.2 ps
     - 7,046
   * - This run
     - +14.6 ps, 0
     - +13.4 ps
     - -1.9 ps, -1.9 ps
     - 7,109

The worst setup paths now run from ``dlv_ready`` into the ``dlv_data``
output register (+14.6 ps), and hold repair left no buffer on the stem of
``gnt_ready``. Design area is 76,796 um2.
