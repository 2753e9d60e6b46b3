#!/usr/bin/env bash
# Scan shift run

# Usage: tb/scan/scan_shift.sh WORK TOP CHAINS HARNESS "MODELS" NETLIST...
# The first netlist holds TOP. Exits 0 only on a pass.
set -uo pipefail

work=$1
top=$2
chains=$3
harness=$4
models=$5
shift 5
netlists=("$@")

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the netlists
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
done
rm -rf "$work"
mkdir -p "$work"

# Trace the chains
echo "scan_shift: tracing the chains of $top"
trace_args=()
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
python3 scripts/scan_chains.py "${trace_args[@]}" --top "$top" --chains "$chains" \
  --out "$work/chains.txt" --order "$work/order.txt" || fail "the chains of $top could not be traced"

# Compile the bench
echo "scan_shift: compiling $top with Icarus"
start=$SECONDS
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" -o "$work/scan_shift.vvp" \
  $models "${netlists[@]}" "$harness" tb/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
  grep -v ': sorry:' "$work/build.log" | head -20
  fail "Icarus could not compile $top"
}
echo "scan_shift: compiled in $((SECONDS - start)) s"

# Shift from the unknown power-up state
start=$SECONDS
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" +no_write_hold_check 2>&1 | tee "$work/run.log"
echo "scan_shift: ran in $((SECONDS - start)) s"
grep -q '^SCAN SHIFT PASS' "$work/run.log"
