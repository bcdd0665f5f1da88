#!/usr/bin/env bash
# lint the RTL of one level as the design file lists it
set -euo pipefail
design="${1:-designs/rob_top.json}"
mapfile -t files < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$design")
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM --timing -Irtl \
  tb/models/*.v "${files[@]}" --top-module "$top"
echo "lint: $top clean"
