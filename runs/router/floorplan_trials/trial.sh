#!/usr/bin/env bash
# Floorplan trial: a start with another SRAM placement, judged at global route
#
# usage: trial.sh MACROS_TCL [PDN_TCL] WORK
#   Builds a start as make router-start does, with the given SRAM placement
#   script (and power grid script) in place of the committed ones, in WORK,
#   then runs trial_grt.tcl, hpwl.tcl, read_loads.tcl and sram_crossings.py
#   on it. Nothing here feeds a make target.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
macros=$(realpath "$1")
pdn=$root/flow/pdn.tcl
if [[ $# -eq 3 ]]; then
  pdn=$(realpath "$2")
  shift
fi
work=$(realpath -m "$2")
mkdir -p "$work/trial"
cat > "$work/config.mk" <<MK
include $root/blocks/router/flow/config.mk
export MACRO_PLACEMENT_TCL = $macros
export PDN_TCL = $pdn
MK
"$root/flow/start.sh" "$work/config.mk" "$work" > "$work/start.log" 2>&1
db=$work/results/ihp-sg13g2/router/base/3_3_place_gp.odb
grep utilisation_pct "$work/reports/ihp-sg13g2/router/base/start.txt"
grep -E '^\s+[0-9]+ \|' "$work/logs/ihp-sg13g2/router/base/3_3_place_gp.log" | tail -1 \
  | awk '{print "placer_hpwl_um", $5}'
DB=$db openroad -exit -no_init "$here/hpwl.tcl" | grep '^hpwl_um'
DB=$db openroad -exit -no_init "$here/read_loads.tcl" | grep 'median distance'
DB=$db OUT=$work/trial FLOW_DIR=$root/flow openroad -exit -no_init "$here/trial_grt.tcl" \
  > "$work/trial/global_route.log" 2>&1
grep -A9 'Final congestion report' "$work/trial/global_route.log"
grep 'Total wirelength' "$work/trial/global_route.log" | tail -1
python3 "$here/sram_crossings.py" "$work/trial"
