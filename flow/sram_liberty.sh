#!/usr/bin/env bash
# SRAM Liberty with a readable output load limit
#
# The kit's SRAM views give A_DOUT's max_capacitance as "6.4e-14" in a
# library whose unit is 1 pF, which the resizer reads as zero and stops on
# (RSZ-0169). The copy states the same 64 fF as 0.064 pF.
set -euo pipefail

source_lib=$1
target_lib=$2
mkdir -p "$(dirname "$target_lib")"
sed 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' "$source_lib" > "$target_lib.tmp"
count=$(grep -c 'max_capacitance : 0\.064' "$target_lib.tmp" || true)
if [[ $count -eq 0 ]]; then
  echo "sram_liberty.sh: no max_capacitance of 6.4e-14 in $source_lib" >&2
  rm -f "$target_lib.tmp"
  exit 1
fi
mv "$target_lib.tmp" "$target_lib"
echo "sram_liberty.sh: $target_lib ($count limits restated)"
