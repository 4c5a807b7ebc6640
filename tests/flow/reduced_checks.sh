#!/bin/bash
# Reduced router checks after the flow

cd "$(dirname "$0")/../.." || exit 1
results=build/router_reduced/results/ihp-sg13g2/router_reduced/escan
reports=build/router_reduced/reports/ihp-sg13g2/router_reduced/escan
out=build/router_reduced/checks
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
slow="$lib/sg13g2_stdcell_slow_1p08V_125C.lib"
fast="$lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
typical="$lib/sg13g2_stdcell_typ_1p20V_25C.lib"
spec=blocks/router/constraints/chains_reduced.tcl
scandef=$reports/escan_stitch/stitch.scandef
# Take the reorder's SCANDEF where the variant ran reorder after the tree
if [ -f $reports/escan_reorder/reorder.scandef ]; then
  scandef=$reports/escan_reorder/reorder.scandef
fi
max_length=$(awk '$1 == "max_length" {print $2}' $spec)
rm -rf $out
mkdir -p $out
passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1: see $3"
    tail -5 "$3"
    failed=$((failed + 1))
  fi
}

# Check the inputs are there
for file in $results/6_final.odb $results/6_final.v $scandef $spec; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Trace the chains against the SCANDEF
echo "reduced_checks: chains taken from $scandef"
echo "reduced_checks: escan check on the routed database"
bin/escan check -db $results/6_final.odb -spec $spec -scandef $scandef \
  -slow_liberty "$slow" -fast_liberty "$fast" -out $out/check > $out/check.log 2>&1
result escan_check $? $out/check.log

# Shift every chain in zero-delay simulation
echo "reduced_checks: shift testbench on the routed netlist"
python3 scripts/shift_bench.py --scandef $scandef --netlist $results/6_final.v --top mesh_router \
  --scan-in scan_in --scan-out scan_out --scan-enable scan_en --test-mode test_mode \
  --test-clock test_clk --max-length "$max_length" --liberty "$typical" \
  --out $out/shift --run > $out/shift.log 2>&1
status=$?
grep -qx "SHIFT PASS" $out/shift.log || status=1
grep -q "SHIFT FAIL" $out/shift.log && status=1
result shift_bench $status $out/shift.log

# Measure the routed scan wirelength
echo "reduced_checks: routed scan wirelength"
openroad -python -no_splash -exit scripts/scan_wirelength.py --db $results/6_final.odb \
  --scandef $scandef --liberty "$typical" --json $out/wirelength.json \
  --report $out/wirelength.rpt > $out/wirelength.log 2>&1
status=$?
[ -s $out/wirelength.json ] || status=1
result scan_wirelength $status $out/wirelength.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
