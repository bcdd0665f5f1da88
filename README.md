# Chilkoot-ROB

Chilkoot-ROB is the RDMA read reorder buffer of one 400G SmartNIC port, in ASAP7 at 1.0 GHz. It admits read requests from the transport engine against a shared pool of 1,024 cells by a per-QP dynamic threshold, writes out-of-order response beats into four SEC-DED protected banks, and delivers each QP's reads to host DMA in issue order. It is built as the top `rob_top` and the bank partition `rob_bank`, hardened once and placed four times.

No layout exists yet, so there is no layout picture.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.000 ns at SS, 0.63 V, 100 C | not measured | none |
| Sustained workload, one beat in and one out | at least 95% of cycles | not measured | none |
| Read latency, issue to `dlv_valid` | at most 9 cycles | not measured | none |
| Cells per bank | about 22,000 | not synthesized | none |
| Top cells of its own | about 16,000 | not synthesized | none |
| Bank start utilization | 54% | no floorplan | none |
| SLVT share | at most 32% | not measured | none |
| Clock skew through the hierarchy | at most 100 ps | not measured | none |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | not measured | none |

No figure in this table has been measured on any commit yet.

## Closed and open

Closed: nothing is signed off.

Present in this commit:
- the interface specification (`doc/interface.rst`)
- the design configurations (`designs/`), the sign-off configurations and the exact copies of the locked limits (`signoff/`)
- the bank staging shadow (`rtl/rob_bank_shadow.sv`) and the top free-index queue (`rtl/rob_fl_queue.sv`), each linted alone with Verilator and not simulated
- a draft Murphi model of the messages (`model/rob_messages.m`), which does not yet compile under rumur and has not been run

Open, each listed in `signoff/pending` where sign-off judges it:
- the remaining RTL units, the memory models and the top integration
- the testbench, the reference model and the directed cases
- the specification, the design review table and the model document
- the pipeline Murphi model and the `make model` target (`model/model.mk` does not exist, so `make model` fails)
- constraints, the flow through placement, the floorplan and scan check script, and the early sign-off runs in CI
- everything after placement: clock tree, routing, GDS, full sign-off, flat timing and the project's own scripts
- the locked planned sizes (`cells` = 44,000 for `rob_bank` and 32,000 for `rob_top`) are twice the specification's estimates of 22,000 per bank and 16,000 for the top's own cells; this stands as the row `cells_limit` in `signoff/pending`

## Test

    make test

This runs `signoff run --only lock,design,bench` on both levels. `.ci/run` calls the same target.

## Tools

The project needs the installed `signoff` command, which is the sign-off; only `SIGNOFF PASS` is signed off. It also needs Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, and rumur for `make model`.
