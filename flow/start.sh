#!/usr/bin/env bash
# Frozen start: ORFS from synthesis to global placement, and its record
#
# usage: start.sh CONFIG WORK_HOME
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

config=$1
work_home=$2
root=$(cd "$(dirname "$0")/.." && pwd)
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$config"
      "WORK_HOME=$work_home" FLOW_VARIANT=base)
results_dir=$("${orfs[@]}" print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
reports_dir=$("${orfs[@]}" print-REPORTS_DIR | sed -n 's/^REPORTS_DIR: //p')

# Build from scratch, since hooks and constraints are no make dependencies
echo "start: clearing ${results_dir%/results/*}/{results,logs,reports,objects} of the base variant"
for kind in results logs reports objects; do
  rm -rf "${results_dir/\/results\//\/$kind\/}"
done
"${orfs[@]}" 3_3_place_gp

# Record the start
echo "start: recording"
"${orfs[@]}" run RUN_SCRIPT="$root/flow/start_record.tcl" RUN_LOG_NAME_STEM=3_3_record
def_hash=$(sha256sum < "$results_dir/3_3_place_gp.def" | cut -d' ' -f1)
{
  echo "def_sha256 $def_hash"
  echo "sources_commit $(git -C "$root" rev-parse HEAD)"
  echo "sources_clean $(git -C "$root" status --porcelain -- blocks flow designs | wc -l | awk '{print ($1 == 0) ? "yes" : "no"}')"
  echo "openroad $(openroad -version 2>/dev/null | head -1)"
  echo "yosys $(yosys -V 2>/dev/null | head -1)"
  for name in CORE_AREA DIE_AREA PLACE_DENSITY MACRO_PLACE_HALO ABC_CLOCK_PERIOD_IN_PS \
      VERILOG_TOP_PARAMS CORNERS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN OR_SEED; do
    echo "setting $name $("${orfs[@]}" "print-$name" | sed -n "s/^$name: //p")"
  done
} >> "$reports_dir/start.txt"
cat "$reports_dir/start.txt"
