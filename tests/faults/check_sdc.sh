#!/bin/bash
# Constraint check on the reduced router

cd "$(dirname "$0")/../.." || exit 1
build=${ESCAN_MAIN_BUILD:-build}
database=$build/router_reduced/results/ihp-sg13g2/router_reduced/escan/3_place.odb
reference=$build/early_reference/report.json
for file in "$database" "$reference"; do
  if [ ! -f "$file" ]; then
    echo "check_sdc: missing $file"
    exit 2
  fi
done

# Judge both modes' constraints before routing
echo "check_sdc: signoff --early on $database"
signoff run signoff/router.toml --early "$database" --out build/early > build/early.log 2>&1
tail -2 build/early.log
if [ ! -f build/early/report.json ]; then
  echo "check_sdc: signoff wrote no report"
  exit 1
fi

# Fail on any item that fails here and passes in the committed tree, and
# on any change in what the constraints time or except, as the record check
# of a whole signoff run would
python3 - "$reference" build/early/report.json <<'PYTHON'
import json
import sys


def failing(path):
    report = json.load(open(path))
    names = set()
    for check, body in report["checks"].items():
        if body.get("status") in ("fail", "error"):
            names.add(check)
        for item in body.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                names.add(f"{check}:{item['name']}")
    return names


def figures(path):
    report = json.load(open(path))
    values = {}
    for check, body in report["checks"].items():
        for name, figure in body.get("figures", {}).items():
            values[f"{check}:{name}"] = figure.get("value")
    return values


new = failing(sys.argv[2]) - failing(sys.argv[1])
for name in sorted(new):
    print(f"check_sdc: newly failing {name}")
reference_figures = figures(sys.argv[1])
changed = []
for name, value in sorted(figures(sys.argv[2]).items()):
    if reference_figures.get(name) != value:
        changed.append(name)
        print(f"check_sdc: {name} is {value}, {reference_figures.get(name)} in the committed tree")
sys.exit(1 if new or changed else 0)
PYTHON
