#!/usr/bin/env bash
# build the bench at another staging depth and run the sustained workload
set -euo pipefail
depth="${1:?staging depth}"
out="build/bench_depth$depth"
mapfile -t files < <(python3 -c 'import json; d=json.load(open("designs/rob_top.json")); print("\n".join(d["files"]+d["bench"]["files"]))')
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Irtl +define+ROB_STAGE_DEPTH="$depth" \
  --top-module rob_tb -Mdir "$out/obj" tb/models/*.v "${files[@]}" >"$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/Vrob_tb" +test=workload +period_ns=1 | tee "$out/run.log" | grep -E 'FIGURE|BENCH'
grep -v "^- " "$out/run.log" | tail -n 1 | grep -q "^BENCH PASS"
