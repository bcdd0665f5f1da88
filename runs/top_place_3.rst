Top placement with the routed bank
==================================

``make top-bank-views top-place top-image`` on commit db229c0, with the scan
output cleanup described below applied afterwards. The top
reads the views of the routed bank of run ``bank_route_2`` (127.764 x
124.470 um, SS, TT and FF models each written in a session of its own), which
``top-bank-views`` now copies from the bank's final views whenever they
exist. The egress change of commit df02e57 keeps ``dlv_ready`` off the
clock-gate enables.

Outline
-------

The floorplan sizes the hub channels from the abstract's pin counts as in run
``top_place_2``. The routed bank has 760 pins on its north edge and 428 on its
east edge, so the horizontal hub channel grows and the vertical one shrinks::

    hub channels 26.676 um (x) and 47.520 um (y), plain channel 11.880 um (y)
    outline W x H 282.744 x 433.620 um, notch from (141.372, 216.810)
    top cells 68723, flip-flops 13825, cell area 10025.8 um2
    top utilization 40.3% of the L outside the banks

.. image:: images/rob_top_place_3.png

Placement
---------

Routability-driven placement took 16 routability iterations, 28 minutes on
8 threads, and ended at a design area of 75,601 um2::

    worst slack max -17.11
    tns max -62.59
    worst slack min 11.01

The worst path runs from the ingress beat tag register into the address of
``u_tag_rec_ram``, which lies 60 um east of the hub.

Scan outputs
------------

The top's scan shift simulation found seven of the eight top chains broken
in a netlist written from this placement. Timing-driven placement had
buffered the old link from each first-order chain end to its ``scan_out``
port and named the last net after the port. The restitch then moved the port
to the new chain end, and the old net kept the port's name, so the netlist
had two drivers on ``scan_out[1]`` to ``scan_out[7]``. ``top_restitch.tcl``
now removes the buffers that drive nothing once the port has moved and
renames what is left. The database of this run was placed before that fix,
so the same cleanup was applied to it afterwards (14 buffers removed, seven
nets renamed). ``make scan-sim-top`` then passes on all 16 chains (eight top
chains of 1,722 to 1,729 flip-flops and two chains of 1,494 and 1,495 in each
bank), and ``make scan-sim-top-bad`` fails on all 16.

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_place_2``
     - This run
   * - Bank outline
     - 117.072 x 135.810 um (placed)
     - 127.764 x 124.470 um (routed)
   * - Outline W x H
     - 271.512 x 457.380 um
     - 282.744 x 433.620 um
   * - Hub channels (x, y)
     - 36.774, 37.260 um
     - 26.676, 47.520 um
   * - Top cells (synthesis)
     - 67,712
     - 68,723
   * - Utilization of the L outside the banks
     - 38.3% at floorplan
     - 40.3% at floorplan
   * - WNS, TNS (ideal clocks)
     - +33.6 ps, 0
     - -17.1 ps, -62.6 ps

Not run on this placement: the trial global route of ``make top-congestion``.
