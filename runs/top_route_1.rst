Top detailed route, first starts
================================

Stage ``top-route`` on the database of run ``top_grt_2``. All four starts
stopped in the router's first pass, the last with the top's pins on their
tracks (commit 8bc2311).

First start
-----------

About 20 minutes in, the router stopped on one net at the notch corner::

    Failed to find a path between pin req_data[9] and source aps:
    ( 648 479 0 ) (Idx) / ( 147609 216729 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net req_data[9] in worker of routeBox ( 143640 215460 ) ( 147630 219450 ).

The pin lies on M7 at the notch edge, and its hold buffer (HB4) stood in
the row just under it, with the notch's obstruction on every layer 0.135 um
above. The stage was changed to keep that row, and a strip of 1.08 um beside
the notch's west edge, free of cells before the route.

Second start
------------

The check of the legal placement then failed on the end caps and taps inside
the two strips, so the blockages are now taken away again before the fill.

Third start
-----------

The router stopped on seven nets, six of them ``dlv_`` pins on the south
edge and ``req_data[7]`` in the same worker at the notch as before::

    [ERROR DRT-0255] Maze Route cannot find path of net dlv_data[227] in worker of routeBox ( 135660 0 ) ( 139650 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net dlv_data[316] in worker of routeBox ( 143640 0 ) ( 147630 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net req_data[7] in worker of routeBox ( 143640 215460 ) ( 147630 219450 ).

So the cells under the notch were not the cause. The pins were: ``req_data[9]``
spans x 147.244 to 147.276 um, whose centre lies 20 nm off the M7 track at
147.280 um (tracks every 0.064 um from 0.016 um). ``place_pin`` keeps the
location it is given, and the pin rows stepped from an edge position that
was not on a track, which left 1,280 of the top's pins off their tracks.

Fourth start
------------

The floorplan now puts every pin on its layer's nearest track, and the route
stage moves the pins of a database floorplanned before that::

    route: 1280 pins moved onto their tracks

The router then passed the workers that had failed, and at 70% of its first
pass (20,292 violations) stopped on four nets of the register file
``u_cell_link_ram``::

    [ERROR DRT-0255] Maze Route cannot find path of net cell_link_rdata\[29\] in worker of routeBox ( 203490 183540 ) ( 207480 187530 ).
    [ERROR DRT-0255] Maze Route cannot find path of net cell_link_waddr\[1\] in worker of routeBox ( 203490 199500 ) ( 207480 203490 ).

The register files' pins are squares of 24 nm on their west edges, and the
floorplan had put the files on the site grid only, which left their pins 12
to 24 nm off the top's M4 tracks. Moving a placed file would also move its
supply stripes off the vias of the power grid, so the fix goes into the
floorplan: each file now moves by whole sites and rows until its pins lie on
the M4 tracks and under the M5 tracks, as the banks do. A floorplan with both
fixes has all 1,242 top pins on their tracks. The top is being built again
from that floorplan in a folder of its own, and had not reached its route
when this record was written.
