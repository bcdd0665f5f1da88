Top detailed route, first starts
================================

Stage ``top-route`` on the database of run ``top_grt_2``. Three starts
stopped in the router's first pass, and the fourth, with the pins on their
tracks (commit 8bc2311), was still running when this record was written.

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

The router then passed the workers that had failed. Its first pass reported
16,312 violations at 60%, and its later passes had not ended when this record
was written.
