#!/usr/bin/env bash
# Short excerpts of the router's full-size results, for the records
#
# usage: release_excerpts.sh BUILD OUT
#   Writes into OUT, from the build folder BUILD of a make full run: each
#   sign-off folder's verdict lines (scripts/signoff_excerpt.py) and slack
#   totals, each judge's summary and routed scan wirelength, the noise band,
#   the interleaved order's outcome, the bar 4 table, the wire budget, and
#   the detailed-routing and reorder times from the flow logs. Fails when
#   any of these is missing.
set -euo pipefail
build=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
status=0
need() {
  if [[ ! -s $1 ]]; then
    echo "release_excerpts: missing $1" >&2
    status=1
    return 1
  fi
}
for folder in "$build"/signoff/router-*/; do
  name=$(basename "$folder")
  name=${name#router-}
  need "$folder/report.json" || continue
  python3 "$root/scripts/signoff_excerpt.py" "$folder" > "$out/signoff_$name.txt"
  if need "$folder/slack_figures.txt"; then
    cp "$folder/slack_figures.txt" "$out/slack_$name.txt"
  fi
done
for folder in "$build"/judge/router-*/; do
  name=$(basename "$folder")
  name=${name#router-}
  need "$folder/summary.txt" && cp "$folder/summary.txt" "$out/judge_$name.txt"
  need "$folder/wirelength.json" && cp "$folder/wirelength.json" "$out/wirelength_$name.json"
done
need "$build/judge/router-escan_interleave.outcome" \
  && cp "$build/judge/router-escan_interleave.outcome" "$out/interleave_outcome.txt"
need "$build/eval/wire_budget/budget.txt" && cp "$build/eval/wire_budget/budget.txt" "$out/wire_budget.txt"
need "$build/eval/wire_budget/budget.tsv" && cp "$build/eval/wire_budget/budget.tsv" "$out/wire_budget.tsv"
need "$build/eval/wire_budget/groups.txt" && cp "$build/eval/wire_budget/groups.txt" "$out/wire_budget_groups.txt"
need "$build/signoff/router-band.txt" && cp "$build/signoff/router-band.txt" "$out/band.txt"
need "$build/signoff/router-band-reverse.txt" && cp "$build/signoff/router-band-reverse.txt" "$out/band_reverse.txt"
need "$build/signoff/router-bar4.rst" && cp "$build/signoff/router-bar4.rst" "$out/bar4.rst"
# Detailed-routing and reorder times
{
  for log in "$build"/router/logs/ihp-sg13g2/router/*/5_2_route.log \
      "$build"/router_period/*/logs/ihp-sg13g2/router/*/5_2_route.log; do
    [[ -f $log ]] || continue
    printf '%s %s\n' "${log#$build/}" "$(grep -h 'Elapsed time' "$log" | tail -1)"
  done
  for log in "$build"/router/logs/ihp-sg13g2/router/*/4_1_cts.log; do
    grep -h '^\[escan\] reorder: .* s$\|^\[escan\] .*seconds\|repair_clock_sinks: [0-9]' "$log" \
      | sed "s|^|${log#$build/}: |" || true
  done
  for report in "$build"/router/reports/ihp-sg13g2/router/*/escan_*/*.rpt; do
    case $report in
      */stitch.rpt|*/reorder.rpt) ;;
      *) continue ;;
    esac
    echo "${report#$build/}:"
    sed -n '/^Run time/,/^$/p' "$report"
  done
  for log in "$build"/router/logs/ihp-sg13g2/router/*/5_1_grt.log; do
    grep -h 'post_global_route:' "$log" | sed "s|^|${log#$build/}: |" || true
  done
} > "$out/times.txt"
exit $status
