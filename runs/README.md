# Runs

Each run is made by `make ci` on a clean checkout of the commit named. Timing is
from OpenROAD at the SS corner in mode `func` with ideal clocks and wires
estimated from placement. The SRAM views are typical only, so every figure
that rests on them is an estimate.

| Run | Level | Commit | Stage reached | WNS | TNS | Hold | Overflow | DRC | Area |
|---|---|---|---|---|---|---|---|---|---|
| [bank_place_1](bank_place_1.rst) | rob_bank | 2511a47 | global placement | +109.0 ps | 0 | +10.7 ps | not routed | not run | 8,523 um2 placed, die 117.072 x 135.810 um |
| [top_synth_1](top_synth_1.rst) | rob_top | 2511a47 | synthesis | not timed | not timed | not timed | not routed | not run | 10,397 um2 (cells and register files) |
| [top_place_1](top_place_1.rst) | rob_top | abc3a97 | global placement | -39.0 ps | -69.8 ps | +17.7 ps | not routed | not run | 69,416 cells, 70.3% of the L outside the banks |
| [bank_grt_1](bank_grt_1.rst) | rob_bank | abc3a97 | global route, not converged | +38.0 ps after repair | 0 | +10.0 ps SS, -5.8 ps FF | 36,798 | not run | 59% after hold repair |
| [bank_floorplan_2](bank_floorplan_2.rst) | rob_bank | 092f966 | global placement and trial global route | -11.6 ps | -22.8 ps | +11.7 ps | 0 in the trial route | not run | 54.0% start, die 127.764 x 124.470 um |
| [top_place_2](top_place_2.rst) | rob_top | 06f42e3 | global placement | +33.6 ps | 0 | +9.9 ps | not routed | not run | 67,712 cells, 38.3% of the L outside the banks |
| [top_cts_1](top_cts_1.rst) | rob_top | 06f42e3 | clock tree and repair | -99.9 ps | -809.9 ps | +0.7 ps SS, -25.4 ps FF | not routed | not run | 46.7%, 19,510 hold buffers |
| [top_grt_1](top_grt_1.rst) | rob_top | 06f42e3 | trial global route, not converged | not timed | not timed | not timed | 4,014 after 3 iterations | not run | as top_cts_1 |
| [bank_route_1](bank_route_1.rst) | rob_bank | 210c91f | routed, GDS, views, full sign-off (FAIL: slack, ir, record) | -6.3 ps (sign-off, SS) | -6.3 ps | +1.1 ps FF | 0 | 0 | 14,498 cells, 58.0%, die 127.764 x 124.470 um |
| [bank_route_2](bank_route_2.rst) | rob_bank | 6673ea9 | routed, ECO, GDS, views, full sign-off (FAIL: electrical only) | +5.0 ps (sign-off, SS) | 0 | +0.5 ps FF | 0 | 0 | 14,558 cells, 58.0%, IR 0.36% |
| [top_place_3](top_place_3.rst) | rob_top | db229c0 | global placement, with the routed bank | -17.1 ps | -62.6 ps | +11.0 ps | not routed | not run | 68,723 cells, 40.3% of the L outside the banks |
| [top_cts_2](top_cts_2.rst) | rob_top | db229c0 | clock tree and repair | -64.4 ps | -2,751.8 ps | +10.9 ps SS, +0.2 ps FF | not routed | not run | 76,925 um2, 7,046 hold buffers |
| [bank_route_3](bank_route_3.rst) | rob_bank | 870d6a2 | routed, buffering ECO, GDS, views, full sign-off (PASS) | +17.1 ps (sign-off, SS) | 0 | +6.7 ps FF | 0 | 0 | 14,912 cells, 58.2%, IR 0.361% |
| [top_grt_2](top_grt_2.rst) | rob_top | 7e3c176 | global route, repair and fill | -63.4 ps | -63.4 ps | +10.0 ps SS, -6.1 ps FF | 44 after the first route | not run | 77,047 um2 |
| [top_route_1](top_route_1.rst) | rob_top | 8bc2311 | detailed route, stopped at DRT-0255 in the first pass | not timed | not timed | not timed | 44 (global) | 20,292 at 70% of the first pass | as top_grt_2 |
| [top_cts_3](top_cts_3.rst) | rob_top | 18486f6 | placement on the tracks, clock tree and repair | +14.6 ps | 0 | +13.4 ps SS, -1.9 ps FF | not routed | not run | 76,796 um2, 7,109 hold buffers |
| [top_grt_3](top_grt_3.rst) | rob_top | 18486f6 | global route, repair and fill; detailed route stopped at 91 to 139 violations | +5.8 ps | 0 | +18.6 ps SS, +0.6 ps FF | 29 after the first route | 102 at the 30th iteration (strap ends at pin edges) | 76,913 um2, 63% |
| [top_route_2](top_route_2.rst) | rob_top | 09f8e5b | detailed route, extraction, GDS; sign-off checks in parts | -30.4 ps (SS, extracted) | -82.6 ps | +16.3 ps SS, -7.3 ps FF | 29 (global) | 39 router violations | 62,882 cells (sign-off count), 724 slew violations |
| [top_eco_1](top_eco_1.rst) | rob_top | b63803f | ECO on the routed top: swaps, slew and hold repair; detailed route killed for memory | +11.6 ps before routing | 0 | -7.3 ps FF before the hold buffers | - | 40,156 after the first pass | 240 hold and 126 slew buffers |
| [top_ir_trial_1](top_ir_trial_1.rst) | rob_top | c1a736e | trial of power grids on the placed top, OpenROAD's IR analysis | - | - | - | - | - | worst drop 46.3/57.3 mV as built, 15.2/12.3 mV with denser M5 and mesh |
| [bank_route_4](bank_route_4.rst) | rob_bank | d3c815f | every stage from RTL on a new machine, ECO route started again after DRT-1231, full sign-off (PASS) | +13.0 ps (sign-off, SS) | 0 | +8.0 ps FF | 0 | 0 | 14,879 cells, 58%, IR 0.361% |
| [top_grt_4](top_grt_4.rst) | rob_top | 9cf24df | trial: gated branches balanced on global routes (not routed) | -1.6 ps | -2.6 ps | -52.8 ps FF (TNS -129.7 ps) | 145 (first route) | not run | 22 delay buffers on gated branches |
| [top_ir_trial_2](top_ir_trial_2.rst) | rob_top | 5f687f2 | OpenROAD IR analysis of the new grid on the placed top of top_route_3 | - | - | - | - | - | worst 15.5/17.7 mV VDD/VSS as built (46.3/57.3 on the old grid) |
| [top_clock_trial_1](top_clock_trial_1.rst) | rob_top | 0622f93 | trial: clock on M5 to M7, delay cells on gated branches then leaf nets (not routed) | not timed | not timed | not timed | - | not run | flip-flop spread at SS 120.4 to 47.0 ps, 2,110 delay cells |
| [top_route_4](top_route_4.rst) | rob_top | 15e23e5 | detailed route on the new grid (on top_route_3's global route), extraction, GDS without ECO; sign-off in parts | -57.6 ps (sign-off, SS) | -6,775 ps | -21.8 ps FF | 145 (global) | 18 router violations; sampled drc (256 windows) passes | IR 2.90% VDD / 2.09% VSS, 422 slew violations |
| [top_grt_5](top_grt_5.rst) | rob_top | 0622f93 | global route with the clock on M5 to M7 and its branches balanced, on top_route_3's tree; stopped at RSZ-0074 in the last repair | not read | not read | +2.1 ps after hold repair (7 buffers) | 252 (first route) | not run | 1,263 clock delay cells, spread 109.0 to 57.8 ps |
| [top_place_4](top_place_4.rst) | rob_top | 8b818b6 | placement with every second row kept free around the notch's inner corner (run 7a), first global route | -3.7 ps | -3.7 ps | +9.8 ps SS | 172 (first route; run 6's placement 882) | not run | 75,495 um2 |
| [top_clock_trial_2](top_clock_trial_2.rst) | rob_top | 753e4e9 | trial: branch balance that counts every flip-flop below a branch, on run 7a's tree (not routed) | not timed | not timed | not timed | - | not run | flip-flop 1%-99% spread 88.7 to 42.5 ps, 1,267 delay cells |
| [top_grt_6](top_grt_6.rst) | rob_top | f49113e | global-route stage of run 7d with the new balance, ended by a full global route | -28.8 ps | -151.3 ps | -31.3 ps FF | 267 (first route) | not run | 77,093 um2, 1,342 clock delay cells, 1%-99% spread 30.2 ps |
| [top_route_5](top_route_5.rst) | rob_top | f49113e | detailed route of run 7d, GDS without ECO (run 7n); sign-off in parts | -37.5 ps (sign-off, SS) | -679.6 ps | -44.7 ps FF | 267 (first global route) | 3 router violations; sampled drc (256 windows) passes | IR 2.88%, 63,169 cells |
| [top_route_6](top_route_6.rst) | rob_top | 34d0964 | ECO without slew buffers, threshold swaps on its extraction, GDS; full sign-off, SIGNOFF OPEN (size, routing, ir, slack, clocks, electrical) | +2.6 ps (sign-off, SS) | 0 | -3.0 ps FF (8 endpoints) | - (ECO) | 1 router violation; sampled drc (256 windows) passes | IR 2.88%, 63,169 cells, 86 slew pins at SS |
| [top_port_budgets_1](top_port_budgets_1.rst) | rob_top | fa745e3 | port budgets check with the rising clock edge as reference, on run top_route_6 | -0.095 ns (budget setup) | - | -0.056 ns (budget hold) | - | - | as top_route_6 |
| [handoff_1](handoff_1.rst) | both | c809113 | hand-off views (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC func/shift) of top_route_6 (34d0964) and bank_route_4 (d3c815f); make handoff-check passes | +2.6 ps top, +13.0 ps bank (SS, from the views) | - | +14.2 ps top, +19.5 ps bank (SS) | - | - | views 768 MB top, 146 MB bank |
| [top_grt_7](top_grt_7.rst) | rob_top | b482500 | trial: buffers at the bank pins on run 7d's tree, first global route and repair_design (not routed) | +126.6 ps through bank wr_data (SS, global routes) | - | - | 271 (first route) | not run | 2,348 input and 874 output buffers |
| [top_cts_4](top_cts_4.rst) | rob_top | 1baa364 | trial: tree stage with leaves of at most 12 flip-flops within 20 um, on run 7a's placement | -52.8 ps | -3,892.2 ps | +0.6 ps FF | not routed | not run | 1,196 leaves, at most 12 flip-flops |
| [top_ir_trial_3](top_ir_trial_3.rst) | rob_top | 18867d0 | OpenROAD IR analysis of grid variants on run 7a's placement | - | - | - | - | - | VDD worst 12.3 mV as rebuilt, 12.3 with the mesh every 7.5 um, 11.8 with M5 pairs every 1.08 um |
| [top_route_7](top_route_7.rst) | rob_top | 217d687 | hold stage on run 7d with the route restarted in a fresh session, final stage; not kept | -17.9 ps (flow, SS) | -68.7 ps | -3.6 ps FF (1 endpoint) | - (ECO) | 2 router violations | 8 hold cells, 1,874 nets rerouted |
| [bank_route_5](bank_route_5.rst) | rob_bank | 583dd41 | ECO with the shared threshold swaps on run bank_route_4's route, ECO timing on its own extraction, GDS, views, full sign-off (PASS) | +13.0 ps (sign-off, SS) | 0 | +8.0 ps FF | 0 | 0 | 14,873 placed cells, 58.2%, IR 0.361%, final database equal to bank_route_4's |
| [top_grt_8](top_grt_8.rst) | rob_top | 065adfc, ce182d8 | run 8 from synthesis through the global-route stage; its hold repair looped at one scan input and was ended from outside at iteration 950 | -104.5 ps (after the full global route) | -1,770.9 ps | -33.5 ps FF | 207 (first route), 203 (final) | not run | 86,355 cells before fill, 78,006 um2; 2,337 clock delay cells |
| [top_clock_trial_3](top_clock_trial_3.rst) | rob_top | f976ba6 | trial on run 7d: late port registers traced to one 147 um leaf net of u_egress's output clock; SL clock cells above them in the swap stage | +2.6 ps after the swap stage (extracted) | 0 | -3.0 ps FF | - | not run | latest port register +58.9 to +40.9 ps, 10 clock cells |
| [top_swap_trial_1](top_swap_trial_1.rst) | rob_top | 64d2368 | trial: swap stage with port-register clock swaps and slower launching flip-flops, on run 7d's ECO database | +2.6 ps (extracted) | 0 | +1.0 ps FF | - | not run | 10 clock cells, 230 faster cells, 74 slower flip-flops; latest port register +40.9 ps |
| [clean_build_1](clean_build_1.rst) | both | ce182d8 (bank), 14cacc3 (top) | fresh checkout: bank to SIGNOFF PASS (1 h 35 min, 23.9 GB); top through its global-route stage and, at ad4fe83, its detailed route (40 passes, 5 violations in the hub column) into the ECO's route | bank +13.0 ps (sign-off); top -101.3 ps (global routes) | top -442.5 ps | bank +8.0 ps; top -26.2 ps FF | top 249 (first route) | bank 0; top 5 router violations after the detailed route | top clock balance 29.2 ps 1%-99% |
| [top_hub_trial_1](top_hub_trial_1.rst) | rob_top | dbdbcee, 2e3439b; 14cacc3 (flat) | trial: run 8's grt-stage database routed globally again with the hub's repair buffers as they stand, padded or moved; flat timing on the clean build's global routes | flat -94 ps (global routes, SS) | flat -383 ps | flat -20 ps FF | 188 as it stands, 264 padded, 321 moved; at placement 119, 530 with the column kept free | not run | 110 BUFx16f wire buffers and 301 pins per bank edge in x 100-115 um |
| [clean_build_2](clean_build_2.rst) | both | 764bb02 (bank), e9b7211 and 8cd033b (top) | fresh checkout on a new machine: bank to SIGNOFF PASS (1 h 17 min, 8 threads); top of the new RTL from synthesis through its global-route stage (3 h 22 min) | bank +17.1 ps (sign-off); top -115.1 ps (global routes), flat -107 ps | top -1,646.2 ps | bank +6.7 ps; top -17.5 ps FF | top 257 (first route), 255 (final) | bank 0; top not routed | top 68,247 cells after synthesis, 78,042 um2, 1,965 clock delay cells |
| [clean_build_3](clean_build_3.rst) | rob_top | f5defa2 | the current RTL from synthesis through the global-route stage (3 h 28 min from the placement at 12 threads); detailed route started | -34.9 ps (global routes), flat -22 ps | -34.9 ps | -10.2 ps FF, flat -12 ps FF | 489 (first route), 784 (final, at the notch's inner corner) | not routed when recorded | 68,482 cells after synthesis, 77,942 um2; 1,808 clock delay cells |
| [top_clock_trial_4](top_clock_trial_4.rst) | rob_top | f5defa2 (scripts outside the repository) | trial: the clock balance on clean build 2's databases, routed again from scratch; clock arrivals at the end of clean build 3's stage | - | - | - | - | not run | flip-flops' 1% arrival 492.5 ps after the balance, 417.9 ps on the first session's database |
| [top_cts_5](top_cts_5.rst) | rob_top | 80dbc0f (stage script copied outside the repository) | trial: the tree stage up to its tree database, with and without the tree builder's own obstruction avoidance, on a placement with views of the placed bank | - | - | - | - | not run | leaf buffers over 15 um from their flip-flops 99 to 0; clock pins over 60 ps at SS 99 to 9 |
| [clean_build_4](clean_build_4.rst) | both | 80dbc0f and 72d4acf | fresh checkout on a new machine: bank to SIGNOFF PASS (59 min 43 s, 8 threads); top of the current RTL from synthesis through its global-route stage (2 h 32 min at 14 threads); detailed route again from the stage's start, 40 passes, 12 violations; ECO to +0.8 ps SS before its detailed route, which the session's end stopped | bank +17.1 ps (sign-off); top -22.9 ps (global routes), flat -10 ps; -42.3 ps on the route's extraction | top -274.1 ps | bank +6.7 ps; top -10.3 ps FF, flat -16 ps SS | top 457 (first route), 886 (final, 664 at the notch's inner corner) | bank 0; top 12 router violations after the detailed route, 11 at the notch's inner corner | top 78,046 um2; 1,735 + 877 clock delay cells |
| [top_corner_trial_1](top_corner_trial_1.rst) | rob_top | 72d4acf (databases), ede8b0c (make) | trial: clean build 4's top placed again with the channel beside the notch, x 128.2-141.4 um, y 172.5-250.0 um, kept free of the placer's cells, bank pin buffers after it, global route without clocks; the tree stage on it | -80.9 ps (placed), -69.4 ps as built; tree stage +9.5 ps, +1.4 ps as built | -2,657.3 ps, -584.7 ps as built | tree stage +0.1 ps FF, -4.0 ps as built | 22 with the channel kept free, 318 as built; the global-route stage's first route 115, 457 as built (stage stopped in its setup repair) | not run | 1,939 cells out of the channel |
