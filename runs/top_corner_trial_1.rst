Notch corner: the channel beside the notch kept free of the placer's cells
==========================================================================

A trial on clean build 4's databases (record ``clean_build_4``, commit
72d4acf), in a build folder of its own, on one core and one thread beside
that build's detailed route. Its pdn and placed databases and its bank
views were copied into the trial's folder, which the trial's make was
told to take as built (the target and scripts of commit ede8b0c)::

    make top-keepout-trial BUILD_DIR=<trial>/mk TOP_CPUS=0 THREADS=1 \
      -o <trial>/mk/rob_top/place/3_place.odb \
      KEEPOUT_TRIAL_BOXES="128.196 172.53 141.372 250.02" \
      KEEPOUT_TRIAL_RELEASE=1 KEEPOUT_TRIAL_DISPLACEMENT="60 60"

The box is the channel between ``u_bank1``'s east edge (x = 128.196 um)
and the notch's west edge (x = 141.372 um), from ``u_bank1``'s south edge
(y = 172.53 um) to 33 um above the notch's inner corner (y = 216.8 um).
The trial places the top again with that box as a placement blockage
(``top_place.tcl`` as in the flow, with the first legalization's reach
raised to 60 um in x and y), removes the blockage, and then gives both
placements, the one of clean build 4 and the trial's, the global-route
stage's bank pin buffers and a global route with the stage's layers and
adjustments; the clocks, which have no tree yet, and the supplies are left
out (``flow/scripts/top_place_grt_trial.tcl``).

Why
---

Clean build 4's final global route leaves 664 of its 886 overflow at x =
120 to 160 um, y = 200 to 240 um, and of the 1,070 nets in those gcells 450
have every cell in this channel (record ``clean_build_4``). On its placed
database the box holds 1,939 cells (275.1 um2) ahead of any bank pin buffer:
the placer draws the logic of the west banks' write and read data towards
their pins on ``u_bank1``'s east edge, and its wires then add to the bank
wires that pass the channel to the hub.

Two first tries failed at the legalization, and are not in the trial's
make: the box up to the die's north edge (``u_bank2``'s east edge as well)
left 115 cells that the global placement had put over the banks or in the
box with no free site within the legalizer's reach (DPL-0036); the box as
above left 5 inverters over ``u_bank1`` at x = 103 to 111 um, y = 208 to
216 um, 17 to 25 um from the box. A reach of 60 um placed them.

Result
------

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow (sum over gcells)
     - Where (gcells by 5 um column)
     - Bank pin buffers
     - Placed timing, SS, func
   * - clean build 4 as built
     - 318 in 271 gcells
     - x = 135 to 140 um 73, 140 to 145 um 58, 130 to 135 um 51, 125 to
       130 um 48
     - 2,346 on inputs, 820 on outputs
     - WNS -69.4 ps, TNS -584.7 ps
   * - the channel kept free of the placer's cells
     - 22 in 21 gcells
     - x = 105 to 110 um 13 (the hub column), 0 to 5 um 6
     - 2,354 on inputs, 896 on outputs
     - WNS -80.9 ps, TNS -2,657.3 ps

The maps (``scripts/congestion_map.py`` on the two reports, no outline
drawn): ``runs/images/rob_top_corner_trial_base.png`` and
``runs/images/rob_top_corner_trial_keepout.png``. The corner's cluster
goes away and so do the squares along the channel further south; what is
left are single squares, a short run in the hub column and squares at the
die's west edge.

Cells by box, centres counted, fixed cells and macros aside (a script
outside the repository on both placed databases):

.. list-table::
   :header-rows: 1

   * - Box (x0, y0, x1, y1 in um)
     - Clean build 4
     - Trial
   * - the channel (128.196, 172.53, 141.372, 250.02)
     - 1,939 cells, 275.1 um2
     - 0
   * - east of it below the notch (141.372, 172.53, 170, 216.8)
     - 2,767 cells, 400.6 um2
     - 2,577 cells, 376.1 um2
   * - the hub junction (100, 126.63, 160, 172.53)
     - 8,371 cells, 1,296.1 um2
     - 8,269 cells, 1,247.8 um2
   * - the channel above the box (128.196, 250.02, 141.372, 433.08)
     - 556 cells, 43.0 um2
     - 566 cells, 60.0 um2

The cells leave the channel without crowding the boxes beside it, unlike
the hub column's trial (record ``top_hub_trial_1``), where the cells pushed
out of one column crowded the junction next to it and the overflow rose
from 119 to 530. The placed timing is worse: the worst path stays in
``u_order`` (``pick_tag[1]`` to ``pick_tag[3]``, -80.9 ps against -69.4 ps)
and TNS rises from -584.7 to -2,657.3 ps, 198 endpoints short.

The trial's placement fails the placement's final check only on the 410
row-end and tap cells that the floorplan put inside the box before the
blockage, as in the hub column's trial; it reads the unchecked database.

The tree stage
--------------

The trial's placed database, with the keep-out's blockage removed (a
script outside the repository), then went through the flow's tree stage
in a third build folder of the trial, one thread on core 0, 1 h 07 min::

    make top-cts BUILD_DIR=<trial>/mk2 TOP_CPUS=0 THREADS=1 \
      -o <trial>/mk2/rob_top/place/3_place.odb

The stage's report (``cts/timing.txt``) against clean build 4's:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - SS setup
     - FF hold
     - Hold buffers
     - Design area
   * - clean build 4 (14 threads)
     - +1.4 ps
     - -4.0 ps (TNS -8.5 ps)
     - 8,094
     - 76,938 um2
   * - the trial's placement (1 thread)
     - +9.5 ps
     - +0.1 ps
     - 7,157
     - 76,859 um2

The tree stage's repair takes back what the placement lost: the trial's
tree database meets setup at SS and hold at FF, which clean build 4's did
not. The thread counts differ, so the two repairs are not the same run of
the same program; the figures compare stages, not settings.

The global-route stage
----------------------

The stage then started on the trial's tree database, one thread on core
0, beside clean build 4's ECO::

    make top-grt BUILD_DIR=<trial>/mk2 TOP_CPUS=0 THREADS=1 \
      -o <trial>/mk2/rob_top/place/3_place.odb -o <trial>/mk2/rob_top/cts/4_cts.odb

It placed 3,250 bank pin buffers (clean build 4: 3,167), and its first
global route, with the clock tree, left an overflow of 115 (M6 76, M2 14,
M4 14, M3 6, M5 3, M7 2), where clean build 4's first route of the same
stage left 457. The stage was in its setup repair on the global routes
(SS -21.1 ps) when the session's end stopped it; the rest of the stage,
its final overflow and timing, did not run.

Not run
-------

The rest of the global-route stage on the trial's tree database, so the
stage's final overflow after its clock balance, repair buffers and hold
cells, and the stage's timing, are not known; nor a detailed route. The
keep-out is not in the flow: the build of record ``clean_build_4`` is on
the placement without it, and taking it into the flow means a new top
from its placement on (about 8 hours to a routed sign-off).
