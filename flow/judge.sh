#!/bin/bash
# Scan checks of a routed router variant
#
# usage: judge.sh VARIANT SCANDEF OUT
#   Traces the chains against the SCANDEF, shifts them in zero-delay
#   simulation of the final netlist and measures the routed scan wirelength.
#   A check that runs and fails is a result: it is kept in OUT/summary.txt
#   with a last line JUDGE PASS or JUDGE FAIL, and the script succeeds. It
#   fails when an input is missing or a check gives no verdict.

variant=$1
scandef=$2
out=$3
cd "$(dirname "$0")/.." || exit 1
results=build/router/results/ihp-sg13g2/router/$variant
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
slow="$lib/sg13g2_stdcell_slow_1p08V_125C.lib"
fast="$lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
typical="$lib/sg13g2_stdcell_typ_1p20V_25C.lib"
spec=blocks/router/constraints/chains.tcl
max_length=$(awk '$1 == "max_length" {print $2}' $spec)
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
broken=0

# A check without a verdict ran into trouble, which is no result
result() {
  if [ "$2" -eq 2 ]; then
    echo "ERROR $1 gave no verdict: see $3" | tee -a "$out/summary.txt"
    tail -5 "$3"
    broken=$((broken + 1))
  elif [ "$2" -eq 0 ]; then
    echo "PASS $1" | tee -a "$out/summary.txt"
    passed=$((passed + 1))
  else
    echo "FAIL $1: see $3" | tee -a "$out/summary.txt"
    tail -5 "$3"
    failed=$((failed + 1))
  fi
}

# Check the inputs are there
for file in $results/6_final.odb $results/6_final.v "$scandef" $spec; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file" | tee -a "$out/summary.txt"
    exit 1
  fi
done
sha256sum $results/6_final.odb $results/6_final.v "$scandef" > "$out/inputs.sha256"

# Trace the chains against the SCANDEF
echo "judge: escan check on $variant"
bin/escan check -db $results/6_final.odb -spec $spec -scandef "$scandef" \
  -slow_liberty "$slow" -fast_liberty "$fast" -out "$out/check" > "$out/check.log" 2>&1
if grep -qx "CHECK PASS" "$out/check.log"; then
  status=0
elif grep -q "^CHECK FAIL: " "$out/check.log"; then
  status=1
else
  status=2
fi
result escan_check $status "$out/check.log"

# Shift every chain in zero-delay simulation
echo "judge: shift testbench on the routed netlist of $variant"
python3 scripts/shift_bench.py --scandef "$scandef" --netlist $results/6_final.v --top mesh_router \
  --scan-in scan_in --scan-out scan_out --scan-enable scan_en --test-mode test_mode \
  --test-clock test_clk --max-length "$max_length" --liberty "$typical" \
  --out "$out/shift" --run > "$out/shift.log" 2>&1
code=$?
# Only the simulation's own verdict counts as a result
if grep -qx "SHIFT PASS" "$out/shift.log" && [ "$code" -eq 0 ]; then
  status=0
elif grep -qE "^SHIFT FAIL: .* \([0-9]+ errors\)$" "$out/shift.log"; then
  status=1
else
  status=2
fi
result shift_bench $status "$out/shift.log"

# Measure the routed scan wirelength
echo "judge: routed scan wirelength of $variant"
openroad -python -no_splash -exit scripts/scan_wirelength.py --db $results/6_final.odb \
  --scandef "$scandef" --liberty "$typical" --json "$out/wirelength.json" \
  --report "$out/wirelength.rpt" > "$out/wirelength.log" 2>&1
status=$?
[ -s "$out/wirelength.json" ] || status=2
[ "$status" -ne 0 ] && status=2
result scan_wirelength $status "$out/wirelength.log"

echo "$passed passed, $failed failed, $broken without a verdict" | tee -a "$out/summary.txt"
if [ "$broken" -ne 0 ]; then
  exit 1
elif [ "$failed" -eq 0 ]; then
  echo "JUDGE PASS" | tee -a "$out/summary.txt"
else
  echo "JUDGE FAIL" | tee -a "$out/summary.txt"
fi
