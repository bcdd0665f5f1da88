# Chilkoot-ROB

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port, in ASAP7 at 1.0 GHz. It admits read requests from the transport engine against a shared pool of 1,024 cells by a per-QP dynamic threshold, writes out-of-order response beats into four SEC-DED protected banks, and delivers each QP's reads to host DMA in issue order. It is built as the top `rob_top` and the bank partition `rob_bank`, hardened once and placed four times.

![rob_top routed](runs/images/rob_top_route_6.png)

The picture is the routed top of run `top_route_6` (commit 34d0964): the L with the transport engine's notch in the northeast, three banks in the west arm and one in the south arm, and the top's logic in the hub channels and below the notch. The bank partition is signed off (SIGNOFF PASS, latest in record `clean_build_4`). The top is **not signed off**. Its RTL changed at commits 4c695db, e9b7211 and 3fbe3fd (the tag record port is delivery's in each pick cycle, and the reset is kept out of the clock-gate enables and the units' decisions, with separate reset registers), so the routed top of run `top_route_6` and its sign-off (SIGNOFF OPEN) are of the earlier RTL. The current RTL (commit 3fbe3fd) has been taken from a fresh checkout of commit 72d4acf through the bank's sign-off and the top's global-route stage (record `clean_build_4`: SS setup -22.9 ps and FF hold -10.3 ps at the stage's end); its detailed route ran 40 passes and left 12 violations, 11 of them at the notch's inner corner, and the ECO on the route's extraction took SS setup from -42.3 ps to +0.8 ps and FF hold from -10.7 ps to no endpoint short with 68 hold buffers, ahead of its own detailed route; its ECO's detailed route of 27,198 nets was at 99 violations after 20 passes when the session's end stopped it. No top of the current RTL has a final database or a sign-off yet. Each check that fails stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named. The top's layout figures are from run `top_route_6` (commit 34d0964, the RTL before commit 4c695db) unless another run is named. The bench figures are of the current RTL (commit 3fbe3fd). Timing figures rest on typical-only SRAM views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained workload, one beat in and one out | at least 95% of cycles | 99.66% at `STAGE_DEPTH` 2 and at 3 (`both_beats_pct`) | bench `test=workload` at both depths, 3fbe3fd |
| Delivery while beats arrive on `rsp_` | one read unlinked every two cycles | 100 beats on `dlv_` in 100 cycles behind first beats of two-cell reads, the 96-beat backlog out in 96 cycles behind beats of skipped offsets, 51 reads in 100 cycles behind first beats of one-cell reads | bench `test=rate` at both depths, 3fbe3fd |
| Read latency, issue to `dlv_valid` | at most 9 cycles | 6 cycles, asserted in `rob_egress`, and on all 10 beats of a gate-level simulation of the final netlists (`make latency-netlist`) | bench, 06c545b; `top_route_6` |
| Clock, bank | 1.000 ns at SS; hold at SS and FF | sign-off setup +17.1 ps at SS, hold +6.7 ps, both modes (8 threads, the same in clean builds 2 and 4; +13.0 and +8.0 ps at 7 threads in run `bank_route_4`) | `clean_build_4`, 72d4acf |
| Clock, top | 1.000 ns at SS; hold at SS and FF | sign-off setup +2.6 ps at SS, hold -3.0 ps at FF (8 endpoints) | `top_route_6` |
| Flat setup and hold across both levels | met at SS and FF | routed: func setup -285 ps at SS (broadcast `wr_data` to four banks), hold -4 ps at FF. Global routes of the current RTL: func setup -10 ps at SS (`u_deliver.walk_slot` into the tracker's fetch clock-gate enable), hold -16 ps at SS and -9 ps at FF in func, -7 ps at FF in shift, no reset path among the worst (`make flat-timing-grt`; -107 ps on the fetch gate's tag-flag path for the RTL of e9b7211 in `clean_build_2`) | `top_route_6`; `clean_build_4`, 72d4acf |
| Bank port budgets at four instances | one set met at every instance | setup -0.095 ns, hold -0.056 ns against 60% budgets | `top_port_budgets_1`, fa745e3 |
| Cells | bank about 10,000, top about 64,000 (limits 20,000 and 128,000) | bank 9,989 after synthesis, 14,879 routed; top 69,029 after synthesis, 63,169 buffers and ties aside (sign-off's size check passes) | `bank_route_4`; `top_route_6` |
| Outline and channels | an L within 282.75 x 433.63 um; plain channel at most 12 um; hub channels by the specification's rule | 282.744 x 433.620 um; hub channels 45.900 and 26.352 um (rules 47.520 and 26.676); plain channel 11.610 um; bank start utilization 54.0%, top 40.4% (`make utilization` passes) | `top_route_6`, d1852e4 |
| SLVT share | at most 32% | bank 13.7%, top 5.0% (`make slvt`) | `bank_route_4`; `top_route_6` |
| Clock skew | at most 100 ps through the hierarchy; port skew 50 ps | 106.7 ps through the hierarchy (`make skew`); port skew 59.1 ps at SS (61 of 1,398 port registers over); bank 43.9 ps | `top_route_6`; `bank_route_4` |
| Static IR drop | at most 3% per rail (top 2.6%, bank 0.4%) | bank 0.361% VDD; top 2.88% VDD, VSS within its share; sum 3.245% (`make ir-sum`) | `bank_route_4`; `top_route_6` |
| Electrical | Liberty's and the SDC's limits | bank passes (worst slew 300.8 ps of 320); top 86 pins over the slew limit at SS | `bank_route_4`; `top_route_6` |
| DRC, LVS, routing | clean | bank clean; top 1 router violation (M2 at the notch's west edge), DRC on 256 of 1,276 windows passes | `bank_route_4`; `top_route_6` |
| Coverage | 90% of lines and branches | top 99.81% and 99.51%, bank 98.3% and 97.1% | sign-off function checks, fc303bd (top) and 46500d1 (bank) |
| Mutants caught | 26 of 30, 14 of 20 in control | bank 30 and 20; top 29 and 19 | sign-off function checks, 46500d1 (bank), fc303bd (top) |

## Signed off and open

Signed off: `rob_bank` (`make bank-signoff` from a fresh checkout at commit 72d4acf: SIGNOFF PASS, 26 checks, 59 min 43 s at 8 threads, record `clean_build_4`; before it records `clean_build_2` at 764bb02 and run `bank_route_4`). The bank's RTL and flow are the same at the current commit.

Not signed off: `rob_top` and the flat run. The latest full sign-off of the top is that of run `top_route_6`, on the RTL before commit 4c695db: SIGNOFF OPEN (23 checks pass; slack, clocks, electrical, routing and ir fail), and the project's checks fail on flat timing, port budgets, skew and the IR sum. The current RTL reaches the top's ECO (record `clean_build_4`, commit 72d4acf); its ECO's detailed route of 27,198 nets was at 99 violations after 20 passes when the session's end stopped it, and its swap, hold and final stages, sign-off and checks have not run. From a fresh checkout the whole build takes about 10 hours: in clean build 4 the bank's sign-off 1 hour, the top to the end of its global-route stage 2.5 hours, its detailed route 2 h 39 min, and the ECO with its route about 3 hours, then the final stages, the sign-off and the checks. It needs a build folder that lasts that long. Each miss is a row in `signoff/pending`, keyed on the items of its check that it names, so that any other item fails; rows for the setup miss at SS and the hub column's route violations come from the clean build of record `clean_build_1`, short of a sign-off.

Open, in order:

1. The top of the current RTL (record `clean_build_4`): the end of the ECO, the swap, hold and final stages, full sign-off, the project's checks and flat timing on the routed database, and this README's figures from that result.
2. The global route's overflow (below): in the hub column in clean builds 1 and 2, at the notch's inner corner in clean builds 3 and 4 (886 at the end of clean build 4's stage, 664 of it at the corner). It limits the detailed route and its ECO. A trial placement that keeps the channel beside the notch free of the placer's cells takes a global route of the placement (no clock tree) from 318 to 22, at a placed TNS of -2,657.3 ps against -584.7 ps, and the tree stage on that placement ends at SS setup +9.5 ps and FF hold +0.1 ps against +1.4 ps and -4.0 ps and the global-route stage's first route on it leaves 115 against 457 (record `top_corner_trial_1`); it is not in the flow, and the rest of its global-route stage has not run.
3. The clock: the tree stage now places the leaf buffers beside their flip-flops (record `top_cts_5`; at the end of clean build 4's global-route stage no clock net's driver lies more than 5.8 um from its flip-flops' centroid), and the final leaf rounds ran in clean build 4's stage (1% to 99% of the flip-flops 495.2 to 517.5 ps, 877 delay cells); whether the clock slew and port skew rows of `signoff/pending` close is known only after a routed sign-off.
4. Every row of `signoff/pending`; IR on VDD stays open after three attempts.
5. One clean `make signoff` at one commit, then release 1.0 (`doc/release.rst` is a draft that rests on run `top_route_6`).

What the flow now does about them, each judged short of a detailed route unless stated. Run 8 (record `top_grt_8`) carries them from synthesis of commit 06c545b through its global-route stage (SS setup -104.5 ps and FF hold -33.5 ps after the stage's full global route, 203 gcell edges over); its detailed route was stopped at the end of a session. The clean build (record `clean_build_1`) carries the same changes through its detailed route: 5 violations after 40 passes, all at x 106 to 109 um in the hub; on the route's extraction its ECO's swaps took SS setup from -121.9 to -39.0 ps. No top with these changes has a final database or a sign-off yet.

- Bank pins: a buffer beside every bank input whose net reaches another bank or a far driver, and every bank output whose net spans more than 30 um, ahead of the first global route (`flow/scripts/top_bank_buffers.tcl`, record `top_grt_7`).
- Clock leaves of at most 12 flip-flops within 20 um (record `top_cts_4`), and the tree builder without its own obstruction avoidance, which had put 99 leaf buffers more than 15 um from their flip-flops (record `top_cts_5`); the clock plan is in the specification, section Clock plan.
- Clock balance at the end of the global-route stage: two more leaf rounds after the stage's last full global route, and the flip-flops of an upper clock net taken as a branch of their own (commit 1a66b66). On clean build 3's stage database they took the earliest flip-flop from 398.3 to 444.0 ps and the latest from 531.4 to 522.3 ps with setup and hold no worse (record `top_clock_trial_4`). In clean build 4's stage they added 877 delay cells and took the earliest flip-flop from 455.8 to 487.9 ps and the latest from 521.8 to 529.2 ps (record `clean_build_4`).
- Port registers: the swap stage gives the leaf buffer and the cell above each port register more than 40 ps behind the port registers' mean the SL flavour, on the ECO's extraction, before the setup swaps. The late registers are `dlv_data` registers at the west end of one long leaf net of `u_egress`'s output clock, and only extraction shows them late. On run 7d's ECO database the latest port register went from +58.9 to +40.9 ps of the mean with 10 cells, and setup came back to +2.6 ps through the swaps (record `top_clock_trial_3`); no top with it is routed and signed off yet.
- Hold at FF: the hold misses left after the swaps run from a flip-flop straight into the next scan input, with no cell between them. The swap stage now gives the launching flip-flop of each hold path within 4 ps the next slower flavour where setup keeps its margin; on run 7d's ECO database FF hold went from -3.0 to +1.0 ps with setup unchanged at +2.6 ps (record `top_swap_trial_1`).
- The global-route stage's hold repair runs in a session of its own, which the makefile stops after 90 minutes (`GRT_HOLD_MINUTES`) and then runs again without the hold repair. In run 8 the repair fixed all but two endpoints by iteration 520 and then looped at one scan input, and no option of the command ended the loop (record `top_grt_8`).
- Early port registers take the next slower flavour on the same clock cells in the swap stage (record `top_clock_trial_3`).
- The notch obstruction covers the vertical tracks within two pitches of its west edge (commit 06c545b), against the M2 spacing errors there.
- The ECO and hold stages restart a stopped detailed route in a fresh session; the hold stage's route then converged to 2 violations, but its buffers cost setup, so the final stays on the swap stage's database (record `top_route_7`).
- The global route's overflow and run 8's route violations lie in one column of the hub channel, x 104 to 111 um, where the banks' densest pin rows face each other (301 pins on each edge in x 100 to 115 um), the stage's `repair_design` puts 110 BUFx16f wire buffers on the write bits for `u_bank3`, and the clock root stands. Padding or moving those buffers raised the overflow from 188 to 264 and 321, and keeping the column free of cells at placement raised it from 119 to 530 (record `top_hub_trial_1`): the overflow follows the nets that cross the junction, and nothing of it is in the flow. Flat timing on the global routes of both clean builds has no `wr_data` path among the worst: the bank pin buffers took the broadcast write path out of the worst paths, so the write path's microarchitecture stays. Clean build 2's final global route leaves 162 of its 255 overflow in this column (record `clean_build_2`). Clean build 3's leaves 784, 674 of it at x 120 to 150 um, mostly vertical at y 200 to 240 um around the notch's inner corner, on the write data and bank read data, and 67 in the hub column (record `clean_build_3`). Clean build 4's leaves 886, 664 of it at x 120 to 160 um, y 200 to 240 um, where the write and read data of the two west banks, whose pins face the 13 um channel beside the notch, funnel into the hub, and 109 in the hub column (record `clean_build_4`, map `runs/images/rob_top_congestion_5.png`).
- The top's VDD drop lies below the mesh, around the register files (record `top_ir_trial_3`); it is not yet fixed.
- The port-budgets check took the falling clock edge as its reference and is fixed (record `top_port_budgets_1`).
- The threshold-swap loop is one file (`flow/scripts/vt_swap.tcl`) for the bank's ECO, the top's ECO and the top's swap stage; the bank taken through its ECO again with it gave the same database and SIGNOFF PASS (run `bank_route_5`). Every ECO stage is judged on its own extraction before the final stage (`make bank-eco-timing`, `make top-hold-timing`).

Other open items and known limits:

- The reads of one QP leave at most one every 6 cycles (`rate_one_qp_64b_read_cycles`): the unlink waits two cycles for the read's QP and cell count from the tag record, passes three pipeline stages, and the successor is offered after two more registers. It is not a requirement. The data path is full only when the QPs with ready reads bring at least six cells in six cycles. One QP with reads of six cells or more fills it, and so do three QPs with reads of two cells.
- Surviving mutants of the top are unreachable, shown by two invariants bound into `rob_order` and `rob_admit` that no bench run breaks (`make invariants`, `make invariants-bad`): a freed tag's `delivered_flag` is read only for a held tag, and an unlink in stage 2 is always decided. A third, bound into `rob_top`, holds that the tracker and delivery never read the tag record in the same cycle; it fires in 12 of 13 bench runs against a tracker that ignores delivery's pick (`make invariants-yield-bad`). The dead staged entry drained as live is caught by `test=staging`, and the bank's `output_load` survivor by the bank's port bench.
- The write-hold check of `test=staging` accepts a first beat's wait for a delivery pick, at most two cycles in a row and no more in all than the reads done ahead of it. In the staging bursts a read of the bank explains most low cycles, so the test also runs record-wait bursts: first beats into one bank while delivery picks reads with no cell in that bank, so that every low cycle must be a tag record wait. A tracker that holds a first beat three cycles after every fourth pick (a copy of the RTL outside the repository) passes the staging bursts and fails the record-wait bursts on the limit of two in a row; one that holds it two cycles after every pick fails the staging bursts on the count. Ahead of the bursts the check also runs on two recorded traces: two waits in a row pass and three fail.
- The four-state reset simulation reads a netlist that Yosys flattens from the RTL, since Icarus cannot read some of the RTL directly; it also runs on the final netlists (`make reset-xsim-netlist`).

## Build and test

    make test

runs the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`), the bank flow through global placement with its floorplan check and scan shift simulation, the four-state reset simulation, the top synthesis, the early sign-off of both levels, and the reset-tree check of the synthesized top (`make reset-tree`: five separate reset registers, no clock-gate enable behind any of them, each handshake output one gate of its register and `core_rst_n`; `make reset-tree-bad` must fail), in about 14 minutes on three cores. `.ci/run` calls the same target.

    make signoff

rebuilds both levels to GDS, ECOs included, and runs sign-off and the project's checks (`make checks`: flat timing, port budgets, skew, SLVT, utilization, IR sum, latency on the final netlists, scan shift through every chain, each with a `-bad` target that must fail). Each level's sign-off runs with `--record` and adds its row to `runs/signoff.csv` (`SIGNOFF_RECORD=` leaves it out). It takes many hours. The stages start again when the content of an input changes, not its date (MD5 stamps under `build/stamps`). Single stages: `make top-place top-cts top-grt top-route top-eco top-swap top-hold top-final` and `make bank-final bank-views bank-signoff`.

    make handoff
    make handoff-check

writes the views of both levels into `build/handoff/rob_bank/` and `build/handoff/rob_top/` from each level's final database: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF of each corner and the SDC of modes `func` and `shift`. It never starts a stage of the flow. `make handoff-check` opens each view in the tool that consumes it and fails when one is missing or does not load (run `handoff_1`).

## Documents

- `doc/specification.rst`: units, pipeline, memories, rules, latency, floorplan, clock plan and test plan
- `doc/interface.rst`: ports, registers, statuses and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: release 1.0 and what stays open
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models
- `runs/`: the table of flow runs and their records

## Tools

The project needs the installed `signoff` command, which is the sign-off; only `SIGNOFF PASS` is signed off. It also needs Verilator, Yosys, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, KLayout's Python module, and rumur for `make model`.
