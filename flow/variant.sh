#!/usr/bin/env bash
# Stitched variant of a frozen start
#
# usage: variant.sh CONFIG WORK_HOME VARIANT FROM_VARIANT FROM_STAGE
#   FROM_STAGE stitch  copy the start's results up to global placement, stitch
#                      by STITCH_MODE and run ORFS from resizing to the end
#   FROM_STAGE route   copy FROM_VARIANT's results up to global routing and run
#                      ORFS from detailed routing to the end
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

config=$1
work_home=$2
variant=$3
from_variant=$4
from_stage=$5
root=$(cd "$(dirname "$0")/.." && pwd)
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" "DESIGN_CONFIG=$config"
      "WORK_HOME=$work_home" "FLOW_VARIANT=$variant")

results_of() {
  "${orfs[@]}" "FLOW_VARIANT=$1" print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p'
}
source_dir=$(results_of "$from_variant")
target_dir=$(results_of "$variant")
log_dir=$("${orfs[@]}" print-LOG_DIR | sed -n 's/^LOG_DIR: //p')

# Start from a clean variant
echo "variant $variant: from $from_variant at $from_stage"
for kind in results logs reports objects; do
  rm -rf "${target_dir/\/results\//\/$kind\/}"
done
mkdir -p "$target_dir" "$log_dir"

case $from_stage in
  stitch)
    test -f "$source_dir/3_3_place_gp.odb" || { echo "variant.sh: no frozen start in $source_dir" >&2; exit 1; }
    cp -p "$source_dir"/1_* "$source_dir"/2_* "$source_dir"/3_1_* "$source_dir"/3_2_* \
      "$source_dir"/3_3_place_gp.odb "$source_dir"/clock_period.txt "$target_dir"/
    echo "variant $variant: stitching ($STITCH_MODE)"
    "${orfs[@]}" run RUN_SCRIPT="$root/flow/stitch.tcl" RUN_LOG_NAME_STEM=3_3_stitch
    test -f "$target_dir/3_3_place_gp.stitched.odb" || { echo "variant.sh: stitch wrote no database" >&2; exit 1; }
    mv "$target_dir/3_3_place_gp.stitched.odb" "$target_dir/3_3_place_gp.odb"
    steps=(do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
           do-5_1_grt)
    ;;
  route)
    test -f "$source_dir/5_1_grt.odb" || { echo "variant.sh: no global route in $source_dir" >&2; exit 1; }
    cp -p "$source_dir"/[1234]_* "$source_dir"/5_1_grt.* "$source_dir"/clock_period.txt "$target_dir"/
    steps=()
    ;;
  *)
    echo "variant.sh: unknown stage $from_stage" >&2
    exit 2
    ;;
esac

# Run the rest of the stock flow
steps+=(do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
        do-6_final.sdc do-6_report do-gds)
for step in "${steps[@]}"; do
  echo "variant $variant: $step"
  "${orfs[@]}" "$step"
done
"${orfs[@]}" elapsed

# Record cells, area and chain lengths
"${orfs[@]}" run RUN_SCRIPT="$root/flow/figures.tcl" RUN_LOG_NAME_STEM=6_figures
echo "variant $variant: done"
