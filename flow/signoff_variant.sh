#!/usr/bin/env bash
# Sign-off of one routed variant
#
# usage: signoff_variant.sh OUT VARIANT WORK CHECKS
#   Runs signoff on WORK's VARIANT into OUT, then the slack totals and hold
#   classes. A verdict of FAIL is a result: it is kept in OUT/verdict.txt and
#   the script succeeds. It fails when sign-off gives no verdict or no
#   report, or when the figures cannot be taken.
set -uo pipefail

out=$1
variant=$2
work=$3
checks=$4
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

echo "signoff_variant: $variant of $work, $checks"
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# At most SIGNOFF_SLOTS sign-offs run at once (default 2): each takes about
# 10 GB while the DRC deck runs, and under make -j6 full, sign-offs beside
# detailed routing ran this 47 GB machine out of memory. A slot is a lock
# file under build/locks, held until this script ends.
slots=${SIGNOFF_SLOTS:-2}
mkdir -p build/locks
while :; do
  for ((slot = 1; slot <= slots; slot++)); do
    exec {lock}>"build/locks/signoff.$slot"
    if flock -n "$lock"; then
      break 2
    fi
    exec {lock}>&-
  done
  sleep 30
done
echo "signoff_variant: $variant holds sign-off slot $slot of $slots"
# Runs stitched by the tool have lockup latches, which their configuration allows
config=signoff/router.toml
if [[ $variant == escan* ]]; then
  config=signoff/router_escan.toml
fi
signoff run "$config" --only "$checks" --out "$out" -D variant="$variant" -D work="$work" \
  2>&1 | tee "$log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)' "$log" | tail -1)
if [[ -z $verdict || ! -f $out/report.json ]]; then
  echo "signoff_variant: no verdict or no report for $variant" >&2
  exit 1
fi
echo "$verdict" > "$out/verdict.txt"
flow/signoff_figures.sh "$out" "$out/slack_figures.txt" || exit 1
echo "signoff_variant: $variant: $verdict"
