#!/usr/bin/env python3
"""Short excerpt of a sign-off folder's report.json: one line a check, with
every item that did not pass. Fails on a missing or unreadable report."""
import json
import sys


def main(folder):
    with open(f"{folder}/report.json") as handle:
        report = json.load(handle)
    lines = []
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        lines.append(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed, "
                     f"{check.get('seconds', 0):.1f} s")
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item['text']}")
    not_run = report.get("not_run", [])
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}"
                 + (f" (not run: {', '.join(not_run)})" if not_run else ""))
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_excerpt.py FOLDER")
    main(sys.argv[1])
