# Chilkoot-ROB

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port, in ASAP7 at 1.0 GHz. It admits read requests from the transport engine against a shared pool of 1,024 cells by a per-QP dynamic threshold, writes out-of-order response beats into four SEC-DED protected banks, and delivers each QP's reads to host DMA in issue order. It is built as the top `rob_top` and the bank partition `rob_bank`, hardened once and placed four times.

![rob_top after global placement](runs/images/rob_top_place.png)

The picture is the top after global placement (run `top_place_1`): the L with the transport engine's notch at the northeast, the four banks, and the top's cells in the top region and the channels. The design is not signed off.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained workload, one beat in and one out | at least 95% of cycles | 99.90% at `STAGE_DEPTH` 3 (`both_beats_pct`) | bench `test=workload`, abc3a97 |
| Sustained workload at `STAGE_DEPTH` 2 | at least 95% of cycles | 99.91% | `make rate-depth2`, cec9733 |
| Read latency, issue to `dlv_valid` | at most 9 cycles | 6 cycles by construction, asserted in `rob_egress` (no violation in any bench run) | bench, abc3a97 |
| Clock, bank | 1.000 ns at SS, 0.63 V, 100 C | WNS +109.0 ps after global placement, ideal clocks | `bank_place_1`, 2511a47 |
| Clock, top | 1.000 ns at SS | WNS -39.0 ps, TNS -69.8 ps after global placement, ideal clocks | `top_place_1`, abc3a97 |
| Cells per bank | about 22,000 (locked size 44,000) | 9,995 after synthesis | `bank_place_1`, 2511a47 |
| Top cells of its own | about 16,000 (locked size 32,000) | 69,416 after synthesis | `top_place_1`, abc3a97 |
| Bank start utilization | 54% | 54.0% at start, 55.5% placed | `bank_place_1`, 2511a47 |
| Outline | an L, notch a quarter | 246.672 x 432.000 um, notch a true quarter; the top's cells fill 70.3% of the L outside the banks | `top_place_1`, abc3a97 |
| SLVT share | at most 32% | 16.6% in the placed bank; top not measured | `bank_place_1`, 2511a47 |
| Clock skew through the hierarchy | at most 100 ps | no clock tree yet | none |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | not measured | none |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 19, bank 29 and 19 | CI, abc3a97 |

Timing figures rest on typical-only SRAM views and are estimates.

## Closed and open

Closed: nothing is signed off.

Done and checked in CI (`make ci`):
- the RTL of every unit at full size (`rtl/`), lint-clean
- the top-level testbench (`tb/rob_tb.sv`, twelve runs, about 3 s together), which passes on the RTL at both levels; directed cases from the reference model `model/rob_ref.py` in `tests/cases/`
- mutants at both levels, above their bars
- rob_bank through synthesis, floorplan, scan stitching, power grid and global placement, held to the floorplan and scan targets by `scripts/check_floorplan.tcl`
- a scan shift simulation through both chains of the placed bank (`make scan-sim`) and a four-state reset simulation in Icarus (`make reset-xsim`), each with a bad-input target that must fail
- rob_top through synthesis with the bank's abstract and model, and the early sign-off of the placed bank and of the synthesized top (sdc, constrained, exceptions), both passing

Outside CI:
- `make top-place` takes the top through floorplan, scan, power grid and global placement (run `top_place_1`)
- `make bank-cts` builds the bank's clock tree and repairs setup and hold (run `bank_grt_1`); `make bank-congestion` and `make top-congestion` report the congestion regions of a trial global route
- `make model` runs the message and QP pipeline models under rumur; both pass (see `doc/models.rst`)
- `make rate-depth2` runs the sustained workload at `STAGE_DEPTH` 2

Open, each in `signoff/pending` where sign-off judges it:
- the top's placed timing misses by 39 ps on the ingress skid select into the encoders, and two slew violations remain
- the top's cell count (69,416) is more than four times the plan's estimate and over the locked size; its cells fill 70% of the L beside the banks, so the outline holds only if the count falls
- the bank's trial global route ends with 36,798 overflow, most of it over the macro columns, whose views block M1 to M4 (run `bank_grt_1`); the bank floorplan must change before routing, so there is no routed database, GDS, views or full sign-off at either level
- the bench fails on the synthesized bank netlist in a full sign-off run ("bank read data does not match the issued read"); not yet analysed
- flat timing and the project's own scripts for skew, IR drop, channel widths and the latency on the final netlist wait for routed databases
- the locked planned sizes (`cells` = 44,000 for `rob_bank` and 32,000 for `rob_top`) are twice the specification's estimates of 22,000 per bank and 16,000 for the top's own cells; this stands as the row `cells_limit`
- one QP streaming one-cell reads reaches one read in six cycles, against the plan's expectation of about one in four
- surviving mutants: in the bank, a dead staged entry drained as live survives because reusing an index while its dead entry waits is not reached from the ports; in the top, a write hold that fires without a read costs a bubble but no data, and `unlink_done` stuck high changes nothing after reset
- the four-state reset simulation runs on a netlist that Yosys flattens from the RTL, because Icarus cannot read some of the RTL (struct patterns, properties) directly

## Documents

- `doc/specification.rst`: units, pipeline, memories, rules, latency and floorplan
- `doc/interface.rst`: ports, registers, statuses and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models
- `runs/`: the table of flow runs and their records

## Test

    make test

This runs the function checks of both levels (`signoff run --only lock,design,bench,mutants`), the bank flow through global placement with its floorplan check and scan shift simulation, the four-state reset simulation, the top synthesis, and the early sign-off of both levels, in about 8 minutes. `.ci/run` calls the same target.

## Tools

The project needs the installed `signoff` command, which is the sign-off; only `SIGNOFF PASS` is signed off. It also needs Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and rumur for `make model`.
