# Chilkoot-ROB

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port, in ASAP7 at 1.0 GHz. It admits read requests from the transport engine against a shared pool of 1,024 cells by a per-QP dynamic threshold, writes out-of-order response beats into four SEC-DED protected banks, and delivers each QP's reads to host DMA in issue order. It is built as the top `rob_top` and the bank partition `rob_bank`, hardened once and placed four times.

![rob_bank routed](runs/images/rob_bank_final_4.png)

The picture is the routed bank (run `bank_route_4`): the six macros in one row along the south edge, the logic band above them, and the pins in the northeast corner. The bank partition is signed off; the top was routed to GDS in run `top_route_4` (before its ECO) and is not signed off.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained workload, one beat in and one out | at least 95% of cycles | 99.91% at `STAGE_DEPTH` 3 (`both_beats_pct`) | bench `test=workload` in the bank's sign-off, 210c91f |
| Sustained workload at `STAGE_DEPTH` 2 | at least 95% of cycles | 99.91% | `make rate-depth2`, cec9733 |
| Read latency, issue to `dlv_valid` | at most 9 cycles | 6 cycles, asserted in `rob_egress`; 6 cycles on all 10 beats in a gate-level simulation of the final netlists of the routed top and bank (`make latency-netlist`) | bench, 022e01a; `top_route_4`, 15e23e5 |
| Clock, bank | 1.000 ns at SS, 0.63 V, 100 C; hold at FF | routed, after the ECO: sign-off setup +13.0 ps at SS, hold +8.0 ps at FF, in both modes | `bank_route_4`, d3c815f |
| Clock, top | 1.000 ns at SS | +1.2 ps at SS and -45.0 ps hold at FF after global route and repair; routed and extracted, before its ECO: -57.6 ps at SS (413 endpoints, input-port paths behind hold cells) and -21.8 ps hold at FF (80 endpoints), the same in sign-off's slack check | `top_route_3`, 9cf24df; `top_route_4`, 15e23e5 |
| Cells per bank | about 22,000 (locked size 44,000) | 9,989 after synthesis, 14,879 routed with the tree and hold buffers | `bank_route_4`, d3c815f |
| Top cells of its own | about 16,000 (locked size 32,000) | 68,723 after synthesis; 62,882 buffers and ties aside in the routed top (sign-off's size check, at most 48,000) | `top_place_3`, db229c0; `top_route_4`, 15e23e5 |
| Bank start utilization | 54% | 54.0% (58.0% routed) | `bank_floorplan_2`, 092f966 |
| Outline | an L, notch a quarter; plain channels at most 12 um | 282.7 x 433.6 um with the routed bank; between the banks 45.9 um (`u_bank0` to `u_bank1`) and 26.4 um (`u_bank0` to `u_bank3`) at the hub, sized to carry the bank pins, and 11.6 um between `u_bank1` and `u_bank2` (`make utilization`, which fails on the two hub channels) | `top_place_3`, db229c0 |
| SLVT share | at most 32% | 13.7% in the signed-off bank, 6.2% in the routed top (`make slvt`) | `bank_route_4`, d3c815f; `top_route_4`, 15e23e5 |
| Clock skew | at most 100 ps through the hierarchy | 43.9 ps inside the bank (sign-off); on the routed top, sign-off's clocks check reads a port skew of 54.8 ps at SS against 50 ps on the one port register whose clock leaf net the router shorted; through the hierarchy 106.3 ps (`make skew`); the top's flip-flops spread over 120.4 ps at SS on global routes, 47.0 ps with the clock on M5 to M7 and delay cells on the early branches (trial) | `bank_route_4`, d3c815f; `top_route_4`, 15e23e5; `top_clock_trial_1`, 0622f93 |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | bank 0.361% (VDD) and 0.333% (VSS) with straps every 2.16 um; top 2.90% (VDD) and 2.09% (VSS) in sign-off's ir check on the routed top before its ECO, with M5 straps in pairs every 2.16 um and M8 and M9 straps every 10 um (7.1% and 9.0% on the old grid, run `top_route_2`); sum 3.26% | `bank_route_4`, d3c815f; `top_route_4`, 15e23e5 |
| Bank DRC and LVS | clean | DRC 0 violations; LVS passes (metal traced to the cells' pins, since the kit has no LVS deck) | `bank_route_4`, d3c815f |
| Bank electrical | Liberty's and the SDC's limits | pass; worst slew 300.8 ps against 320 ps, worst capacitance 17.87 fF against 23.04 fF | `bank_route_4`, d3c815f |
| Coverage | 90% of lines and branches | top 99.81% and 99.51% | CI, 022e01a; again on 11efa19 |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 and 19; top 29 and 19 | CI, 022e01a (bank); sign-off function checks of rob_top, df02e57 (top); both again in CI on 11efa19 |

Timing figures rest on typical-only SRAM views and are estimates.

## Closed and open

Closed: the bank partition `rob_bank` is signed off (`signoff run signoff/rob_bank.toml --record`: SIGNOFF PASS, 27 checks, run `bank_route_4`, built from the RTL with the flow of commit d3c815f, figures in `runs/signoff.csv`; run `bank_route_3` of commit 870d6a2 passed before it). The top is not signed off.

Done and checked in CI (`make ci`):
- the RTL of every unit at full size (`rtl/`), lint-clean; RTL freeze is declared as of commit df02e57, with one change since: the grant slots of `rob_admit` as a packed array, commit 11efa19, for sign-off's rtl check (see the specification, section RTL freeze)
- the top-level testbench (`tb/rob_tb.sv`, twelve runs), which passes on the RTL at both levels; directed cases from the reference model `model/rob_ref.py` in `tests/cases/`
- coverage and mutants at both levels, above their bars
- rob_bank through synthesis, floorplan, scan insertion, power grid and global placement, with the chains stitched again after placement, held to the floorplan and scan targets by `scripts/check_floorplan.tcl`
- a scan shift simulation through both chains of the placed bank (`make scan-sim`) and a four-state reset simulation in Icarus (`make reset-xsim`), each with a bad-input target that must fail
- rob_top through synthesis with the bank's abstract and models, and the early sign-off of the placed bank and of the synthesized top

Outside CI:
- `make bank-final bank-views bank-signoff` takes the bank from placement through clock tree, global and detailed route, the ECO (`make bank-eco`: threshold swaps, then hold and electrical buffers with a partial route), GDS and the SS, TT and FF views, each written in a session of its own, to its full sign-off (runs `bank_route_1` to `bank_route_4`)
- `make top-place top-cts top-grt top-route top-eco top-final` takes the top with the routed bank's views through placement, clock tree, global and detailed route, the ECO, extraction and GDS (runs `top_place_3`, `top_cts_3`, `top_grt_3`, `top_route_2`; the rebuild of runs `top_route_3` and `top_route_4` on the new grid, the latter finished without the ECO by `make top-final TOP_FINAL_SOURCE=build/rob_top/route/5_2_route.odb`); `make top-signoff` follows; `make top-clock-trial` tries clock layers and balance steps on the tree database
- a scan shift simulation through all 16 chains of the top, its own eight and two in each bank (`make scan-sim-top`), passes on the final netlist of run `top_route_4`, and `make scan-sim-top-bad` fails as it must
- the project's own checks in `flow/checks.mk` (`make checks`): flat timing, bank port budgets at the four instances, skew through the hierarchy, SLVT share, utilization and channels, the sum of the two levels' IR drop, the latency on a gate-level netlist and the top's scan shift, each with a `-bad` target that must fail; on the signed-off bank and the routed top of run `top_route_4`, SLVT is 13.7% and 6.2% and the latency 6 cycles
- `make model` runs the message and QP pipeline models under rumur; both pass (see `doc/models.rst`)
- the flow's stages start again when the content of one of their inputs changes, not its date: each input has an MD5 stamp under `build/stamps` that is rewritten only when the sum changes (`content` in `flow/flow.mk`); the project's checks in `flow/checks.mk` and `flow/scan_top.mk` are phony targets and run again on every call
- `make signoff` rebuilds both levels to GDS, takes the routed bank's views into the top, and runs sign-off and the checks; its top part has not run to the end

Open, each in `signoff/pending` where sign-off judges it:
- the top is routed on its new grid and has a GDS (run `top_route_4`, route stage of commit 15e23e5 on the global route of run `top_route_3`, final stage straight from the route without an ECO): the router left 18 violations after 40 passes, 13 of them within 1.5 um of the notch's inner corner, where the nets between the hub column and the rows under the notch turn beside the notch's ports (7 shorts between signal nets in the router's report, one of them on a clock leaf net), and 5 M2 spacing errors to the notch's obstruction; cutting the straps along the notch's port edges and spreading the corner's cells took the router from 70 violations at its 30th pass (run `top_route_3`) to 19; the ECO stage has not run on it
- sign-off in parts on that database (run `top_route_4`): lock, structure, equiv, crossings, gatesim (24 of 24), corners, parasitics, sdc, constrained, exceptions, placement, grid, macros, power and levels pass; open are size (62,882 against 48,000), rtl (the 94 registers of `u_admit.slot`, whose four RTL entries synthesis kept as two words of two entries; the slots are now a packed array, commit 11efa19, which the routed top does not carry yet), slack (setup -57.6 ps at SS on 413 endpoints, input-port paths behind hold cells into registers clocked 36 ps ahead of the mean; hold -21.8 ps at FF on 80), electrical (422 slew violations at SS, none of capacitance), clocks (one port register at 54.8 ps from the mean at SS against 50 ps, and 200.7 ps of clock slew on it, since its leaf net is one of the router's shorts), lvs (the 6 shorts at the notch corner), routing (the router's violations, and 16 shorts of M1 and M2 followpin rails that reach 9 nm into the banks and register files, since the rows start on the macros' edges) and ir; drc passes on its sample of 256 of the die's 1,276 windows (the grid's V6 spacing and M6 width markers of run `top_route_2` are gone), so its pending row is removed; the floorplan now keeps rows off the macros' edges and puts a whole M8 VDD strap under the notch (commit d831939, not yet routed)
- static IR drop of the top on the new grid (M5 straps in pairs every 2.16 um, M8 and M9 straps of 2.0 um every 10 um, run `top_route_4`): VDD 2.90% against 2.5% (20.3 mV at the supply pin of `u_tag_rec_ram`; 480 pins over 17.5 mV in the rows between the register files and the notch, 10 um from the nearest M8 VDD strap), VSS 2.09% passes; medians 2.8 and 2.9 mV, against 13.8 and 17.9 mV and 7.1% and 9.0% worst on the old grid; with the bank's 0.361% the sum is 3.26% against 3%
- the top's clock: its flip-flops spread over 120 ps at SS on global routes (the tree is built with M5 wire estimates); in the routed top 405.9 to 532.6 ps, and the skew through the hierarchy is 106.3 ps against 100 ps (161.0 ps in run `top_route_2`), which sets the hold misses on the port inputs, the setup misses behind their hold cells and the port budgets; with the clock on M5 to M7 and delay cells on the early gated branches and then on the early leaf nets, trial `top_clock_trial_1` brought the spread on global routes to 47.0 ps (2,110 delay cells); the global-route stage now does this (commit 0622f93): its first run on the tree of run `top_route_3` (`top_grt_5`) took the spread to 57.8 ps with 1,263 delay cells and repaired hold with 7 buffers (724 in run `top_route_3`), then stopped at RSZ-0074 in its last repair, after which the stage now routes every net again (commit aaf5bd9); the next full build of the top (run 6: the packed grant slots, the new floorplan and grid, this clock balance; record `top_place_4`) overflowed 1,141 times in its first global route, nearly all around the notch's inner corner, where its placement had filled the column between the banks and the notch, and ended its global-route stage at -118.3 ps SS setup and -75.9 ps FF hold; it is not routed. With every second row kept free of cells around the corner (commit 8b818b6, record `top_place_4`), the placement's first global route overflowed 172 times against 882 for run 6's placement, and placed setup improved from -108.7 to -3.7 ps at SS; the tree and global-route stages of that placement (run 7a) had not ended when this was written: its first route with the tree overflowed 267 times, and its clock balance raised the flip-flops' 99th percentile from 494.0 to 529.7 ps, since 208 of 924 leaf nets also drive a buffer or clock gate whose flip-flops the balance did not count; the balance now counts every flip-flop below a branch and delays a branch only if its latest flip-flop is ahead of the aim (commit 753e4e9): on run 7a's tree, trial `top_clock_trial_2` kept the 99th percentile and the maximum at their start values (504.8 and 517.2 ps) and took the 1% to 99% spread from 88.7 to 42.5 ps with 1,267 delay cells; the global-route stage has not yet run with it
- the ECO stages of both levels start their detailed route again after DRT-1231, with the wires of the named cell's neighbours freed (`flow/scripts/eco_route.tcl`); the bank built from the RTL on a new machine needed it once (run `bank_route_4`)
- the top's port inputs have a minimum delay of zero at the mean clock arrival, so every `rsp_` and `req_` input needs about 60 ps of hold delay at SS (7,046 hold buffers after the tree in run `top_cts_2`); `gnt_ready` and `dlv_ready`, the receivers' ready inputs, reach logic ahead of their first register
- the project's checks on the routed top before its ECO (run `top_route_4`): flat timing fails (func setup -343 ps at SS from `u_tracker.wr_data` into `u_bank2`'s port registers, hold -10 ps at SS and -35 ps at FF; shift hold -16 ps at FF), the bank port budgets fail by up to 0.476 ns of setup and 0.464 ns of hold, skew through the hierarchy is 106.3 ps against 100 ps, the IR sum is 3.26% against 3%, the hub channels fail; SLVT (13.7% in the bank, 6.2% in the top) and the read latency on the final netlists (6 cycles) pass
- the hub channels are 45.9 um and 26.4 um wide between the banks, sized from the bank pins they must carry, so `make utilization` fails; only the channel between `u_bank1` and `u_bank2` (11.6 um) is within 12 um
- the top's cell count (68,723 after synthesis, 62,882 buffers and ties aside in the routed top) is about four times the plan's estimate and over the locked size
- the locked planned sizes (`cells` = 44,000 for `rob_bank` and 32,000 for `rob_top`) are twice the specification's estimates of 22,000 per bank and 16,000 for the top's own cells; this stands as the row `cells_limit`
- one QP streaming one-cell reads reaches one read in six cycles, against the plan's expectation of about one in four
- surviving mutants, each equivalent by reading of the RTL: in the bank, `output_load` stuck high changes `rd_data` only in cycles without `rd_data_valid`, which the top never reads; in the top, `unlink_done` stuck high changes nothing after reset, and a constant inverted in the release of a delivered tag in `rob_order` leaves `delivered_flag` set on a free tag, which nothing reads before the next grant clears it
- the four-state reset simulation runs on a netlist that Yosys flattens from the RTL, because Icarus cannot read some of the RTL (struct patterns, properties) directly

## Documents

- `doc/specification.rst`: units, pipeline, memories, rules, latency and floorplan
- `doc/interface.rst`: ports, registers, statuses and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models
- `runs/`: the table of flow runs and their records

## Test

    make test

This runs the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the bank flow through global placement with its floorplan check and scan shift simulation, the four-state reset simulation, the top synthesis, and the early sign-off of both levels, in about 14 minutes on three cores. `.ci/run` calls the same target.

## Tools

The project needs the installed `signoff` command, which is the sign-off; only `SIGNOFF PASS` is signed off. It also needs Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and rumur for `make model`.
