#!/usr/bin/env bash
# scan shift simulation of the top netlist through its own chains and the bank chains
# exit 0: every chain shifts with its reported length, 1: a chain failed, 2: the check could not run
set -uo pipefail

wrong_length=0
expect_fail=0
while [ $# -gt 0 ]; do
  case "$1" in
    --wrong-length)
      wrong_length=1
      shift
      ;;
    --expect-fail)
      expect_fail=1
      shift
      ;;
    *)
      echo "usage: $0 [--wrong-length] [--expect-fail]" >&2
      exit 2
      ;;
  esac
done

cannot_run() {
  echo "scan_shift_top: cannot run: $*"
  echo "SCAN_SHIFT FAIL"
  exit 2
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"

# latest top database, and the chain reports of its scan and placement stages
build="${BUILD_DIR:-build}"
top_dir="${TOP_DIR:-$build/rob_top}"
database=""
for stage in final/6_final.odb route/5_2_route.odb cts/4_cts.odb place/3_place.odb; do
  if [ -f "$top_dir/$stage" ]; then
    database="$top_dir/$stage"
    break
  fi
done
[ -n "$database" ] || cannot_run "no placed database under $top_dir"
top_report="$top_dir/place/chains.txt"
scan_report="$top_dir/scan/chains.txt"
bank_netlist="${BANK_NETLIST:-$build/rob_bank/views/rob_bank.v}"
bank_report="${BANK_CHAINS:-$build/rob_bank/place/chains.txt}"
bench=tb/rob_scan_shift_top_tb.sv
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v"
        tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
        tb/models/fakeregfile_128x64.v)
for file in "$top_report" "$scan_report" "$bank_netlist" "$bank_report" "$bench" scripts/scan_chains_top.py "${models[@]}"; do
  [ -f "$file" ] || cannot_run "missing $file"
done
echo "scan_shift_top: $database"

out="${SCAN_SHIFT_DIR:-build/scan_top}/shift"
[ "$wrong_length" -eq 1 ] && out="${SCAN_SHIFT_DIR:-build/scan_top}/wrong_length"
rm -rf "$out"
mkdir -p "$out"

# top netlist
# write_verilog names a net after itself, so a net left with the name of a
# port it no longer drives becomes a second driver of that port.
cat >"$out/netlist.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
foreach port [\$block getBTerms] {
  set net [\$block findNet [\$port getName]]
  if {\$net ne "NULL" && \$net ne [\$port getNet]} {
    puts "scan_shift_top: net [\$net getName] is off its port and drives it in the netlist"
  }
}
write_verilog $out/rob_top.v
puts "scan_shift_top: netlist written"
EOF
openroad -no_init -no_splash -threads 1 -exit "$out/netlist.tcl" >"$out/openroad.log" 2>&1 \
  || { tail -n 5 "$out/openroad.log"; cannot_run "netlist not written"; }
grep '^scan_shift_top:' "$out/openroad.log"
grep -q 'netlist written' "$out/openroad.log" || cannot_run "netlist not written"

# chains traced through both netlists against the reports
python3 scripts/scan_chains_top.py --top-netlist "$out/rob_top.v" --top-report "$top_report" \
  --scan-report "$scan_report" --bank-netlist "$bank_netlist" --bank-report "$bank_report" \
  --out "$out/chains.txt"
traced=$?
[ "$traced" -le 1 ] || cannot_run "chains not traced"
[ -s "$out/chains.txt" ] || cannot_run "no chain lengths"

mapfile -t chains <"$out/chains.txt"
[ "${#chains[@]}" -eq 16 ] || cannot_run "the bench drives 16 chains, the reports have ${#chains[@]}"
plusargs=()
for line in "${chains[@]}"; do
  read -r chain length inversions <<<"$line"
  [ "$wrong_length" -eq 1 ] && length=$((length + 1))
  plusargs+=("+length$chain=$length" "+inverted$chain=$((length + inversions))")
done

# the kit ships its cell models in one threshold flavour, and the function
# does not depend on it, so every cell is simulated as its R twin
for netlist in "$out/rob_top.v" "$bank_netlist"; do
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL|SRAM) /\1_R /' "$netlist"
done >"$out/netlist_sim.v"

iverilog -g2012 -s rob_scan_shift_top_tb -o "$out/sim.vvp" "$out/netlist_sim.v" "${models[@]}" "$bench" \
  >"$out/iverilog.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/iverilog.log" | tail -n 20; cannot_run "icarus build failed"; }

timeout 3600 vvp -n "$out/sim.vvp" "${plusargs[@]}" >"$out/sim.log" 2>&1
status=$?
grep -E '^(chain|FIGURE|SCAN_SHIFT)' "$out/sim.log"
[ "$status" -eq 0 ] || cannot_run "simulation ended with status $status"

verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1)
failing=$(sed -n 's/^FIGURE scan_shift_top_failing_chains \([0-9]*\)$/\1/p' "$out/sim.log")
[ -n "$failing" ] || cannot_run "no count of failing chains in $out/sim.log"
case "$verdict" in
  "SCAN_SHIFT PASS")
    result=$traced
    ;;
  "SCAN_SHIFT FAIL")
    result=1
    ;;
  *)
    cannot_run "no verdict in $out/sim.log"
    ;;
esac

# every chain one flip-flop too long must fail, each on its own
if [ "$expect_fail" -eq 1 ]; then
  if [ "$verdict" = "SCAN_SHIFT FAIL" ] && [ "$failing" -eq "${#chains[@]}" ]; then
    echo "scan_shift_top: all ${#chains[@]} chains failed with a wrong length, as expected"
    exit 0
  fi
  echo "scan_shift_top: $((${#chains[@]} - failing)) chains passed with a wrong length"
  exit 1
fi
[ "$result" -eq 0 ] && echo "SCAN_SHIFT_TOP PASS" || echo "SCAN_SHIFT_TOP FAIL"
exit "$result"
