#!/usr/bin/env bash
# Slack totals and shift hold classes of a sign-off run
#
# usage: signoff_figures.sh SIGNOFF_OUT FIGURES
#   Times func and shift at the slow and fast corners from sign-off's own
#   database, parasitics and constraints, and writes one line per figure.
set -euo pipefail

out=$1
figures=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rm -f "$figures" "$figures".*
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    echo "signoff_figures: $mode at $corner"
    test -f "$out/timing/$mode/$corner/sta.tcl" || { echo "signoff_figures: no sign-off timing for $mode at $corner in $out" >&2; exit 1; }
    SIGNOFF_OUT=$out SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner SIGNOFF_MODE_VARS= \
      SIGNOFF_FIGURES=$figures openroad -exit -no_init "$root/flow/signoff_sta.tcl" > "$figures.$mode.$corner.log" 2>&1 \
      || { echo "signoff_figures: timing failed, see $figures.$mode.$corner.log" >&2; exit 1; }
  done
done
cat "$figures"
