#!/usr/bin/env python3
"""Verdicts and failures of a sign-off report"""

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: signoff_excerpt.py REPORT_JSON")
with open(sys.argv[1]) as source:
    report = json.load(source)

# One line for each check, then its items that did not pass
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{check['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed, {check.get('seconds')} s")
    for item in items:
        if item["status"] != "pass":
            print(f"        {item['status']} {item['name']}: {item['text'][:300]}")
print(f"SIGNOFF {report['verdict'].upper()} {report['name']}")
