#!/usr/bin/env bash
# early sign-off of one level on its placed database or synthesized netlist
set -uo pipefail
config="$1"
input="$2"
[ -f "$input" ] || { echo "early: missing $input"; exit 1; }
name=$(basename "$config" .toml)
mkdir -p build/ci
log="build/ci/early_$name.log"
signoff run "$config" --early "$input" >"$log" 2>&1
rc=$?
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|fail ' "$log"
[ "$rc" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
