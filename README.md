# Chilkoot-ROB

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port, in ASAP7 at 1.0 GHz. It admits read requests from the transport engine against a shared pool of 1,024 cells by a per-QP dynamic threshold, writes out-of-order response beats into four SEC-DED protected banks, and delivers each QP's reads to host DMA in issue order. It is built as the top `rob_top` and the bank partition `rob_bank`, hardened once and placed four times.

![rob_bank after global placement](runs/images/rob_bank_place.png)

The picture is the bank after global placement (run `bank_place_1`). The design is not signed off.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained workload, one beat in and one out | at least 95% of cycles | 99.90% at `STAGE_DEPTH` 3 (`both_beats_pct`) | bench `test=workload`, 2511a47 |
| Read latency, issue to `dlv_valid` | at most 9 cycles | 6 cycles by construction, asserted in `rob_egress` (no violation in any bench run) | bench, 2511a47 |
| Clock, bank | 1.000 ns at SS, 0.63 V, 100 C | WNS +109.0 ps after global placement, ideal clocks | `bank_place_1`, 2511a47 |
| Clock, top | 1.000 ns at SS | not placed yet | none |
| Cells per bank | about 22,000 (locked size 44,000) | 9,995 after synthesis | `bank_place_1`, 2511a47 |
| Top cells of its own | about 16,000 (locked size 32,000) | 69,499 after synthesis | `top_synth_1`, 2511a47 |
| Bank start utilization | 54% | 54.0% at start, 55.5% placed | `bank_place_1`, 2511a47 |
| SLVT share | at most 32% | not measured on a placed top | none |
| Clock skew through the hierarchy | at most 100 ps | no clock tree yet | none |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | not measured | none |

Timing figures rest on typical-only SRAM views and are estimates.

## Closed and open

Closed: nothing is signed off.

Done and checked in CI (`make ci`):
- the RTL of every unit at full size (`rtl/`), lint-clean
- the top-level testbench (`tb/rob_tb.sv`, nine runs), which passes on the RTL at both levels; directed cases from the reference model `model/rob_ref.py` in `tests/cases/`
- mutants at both levels, below their bars (listed in `signoff/pending`)
- rob_bank through synthesis, floorplan, scan stitching, power grid and global placement, held to the floorplan and scan targets by `scripts/check_floorplan.tcl`
- early sign-off of the placed bank and of the synthesized top (sdc, constrained, exceptions), both passing

Outside CI:
- `make model` runs the message and QP pipeline models under rumur; both pass (see `doc/models.rst`)
- `make rate-depth2` runs the sustained workload at `STAGE_DEPTH` 2

Open, each in `signoff/pending` where sign-off judges it:
- mutant survivors at both levels, which need sharper bench checks
- the top floorplan, placement and placed timing; the top's cell count is more than four times the plan's estimate and over the locked size, and its cells need nearly all of the L beside the banks
- everything after placement: clock tree, routing, GDS, full sign-off, flat timing and the project's own scripts for skew, IR drop, scan shift and the four-state reset simulation
- the locked planned sizes (`cells` = 44,000 for `rob_bank` and 32,000 for `rob_top`) are twice the specification's estimates of 22,000 per bank and 16,000 for the top's own cells; this stands as the row `cells_limit`
- one QP streaming one-cell reads reaches one read in six cycles, against the plan's expectation of about one in four

## Documents

- `doc/specification.rst`: units, pipeline, memories, rules, latency and floorplan
- `doc/interface.rst`: ports, registers, statuses and the outcome wherever requests meet
- `doc/design_review.rst`: the review table
- `doc/models.rst`: the Murphi models
- `runs/`: the table of flow runs and their records

## Test

    make test

This runs the function checks of both levels (`signoff run --only lock,design,bench,mutants`), the bank flow through global placement with its floorplan check, and the early sign-off of both levels. `.ci/run` calls the same target.

## Tools

The project needs the installed `signoff` command, which is the sign-off; only `SIGNOFF PASS` is signed off. It also needs Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and rumur for `make model`.
