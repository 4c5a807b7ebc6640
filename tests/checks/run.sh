#!/bin/sh
# Measurement script checks

cd "$(dirname "$0")/../.." || exit 1
mkdir -p build/checks
log=build/checks/run.log
: > "$log"
passed=0
failed=0

# Count a missing tool as a failure
for tool in python3 openroad verilator yosys; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL tool_$tool: not on the PATH"
    failed=$((failed + 1))
  fi
done

# Run each check script and count its results
for script in check_readers.py check_shift_bench.py check_scan_wirelength.py check_bar4_table.py \
    check_scan_hold_compare.py check_reset_crossings.py; do
  echo "run.sh: $script"
  output=$(python3 "tests/checks/$script" 2>&1)
  status=$?
  printf '%s\n' "$output" >> "$log"
  printf '%s\n' "$output" | grep -E '^(PASS|FAIL) '
  good=$(printf '%s\n' "$output" | grep -c '^PASS ')
  bad=$(printf '%s\n' "$output" | grep -c '^FAIL ')
  if [ "$status" -ne 0 ] && [ "$bad" -eq 0 ]; then
    echo "FAIL $script: exit status $status with no failed check, see $log"
    bad=1
  fi
  passed=$((passed + good))
  failed=$((failed + bad))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
