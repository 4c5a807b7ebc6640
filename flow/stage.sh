#!/usr/bin/env bash
# Stage runner keyed on input content
#
# usage: stage.sh STAMP OUTPUT -- INPUT... -- COMMAND...
#   Runs COMMAND unless OUTPUT exists and STAMP holds the digest of the
#   inputs' paths and content, of COMMAND and of STAGE_KEY. Dates are not
#   looked at.
set -euo pipefail

stamp=$1
output=$2
shift 2
if [[ ${1:-} != -- ]]; then
  echo "stage.sh: expected -- after STAMP OUTPUT" >&2
  exit 2
fi
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -lt 2 ]]; then
  echo "stage.sh: no command after the inputs" >&2
  exit 2
fi
shift

# Digest the inputs
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage.sh: missing input $input" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input" >> "$listing"
done
printf 'command %s\nkey %s\n' "$*" "${STAGE_KEY:-}" >> "$listing"
digest=$(sha256sum < "$listing" | cut -d' ' -f1)

# Wait for a run of the same stage that is under way
mkdir -p "$(dirname "$stamp")"
exec 9> "$stamp.lock"
flock 9

# Skip an unchanged stage
if [[ -e $output && -f $stamp && $(head -1 "$stamp") == "$digest" ]]; then
  echo "stage.sh: $output is up to date ($digest)"
  exit 0
fi

echo "stage.sh: building $output"
rm -f "$stamp"
"$@"
if [[ ! -e $output ]]; then
  echo "stage.sh: $* made no $output" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
{ echo "$digest"; cat "$listing"; } > "$stamp"
echo "stage.sh: $output done ($digest)"
