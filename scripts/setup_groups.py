#!/usr/bin/env python3
"""Failing setup endpoints by register group"""

import argparse
import collections
import re
import sys


def group_of(endpoint):
    name = endpoint.rsplit("/", 1)[0]
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"g_entry\[\d+\]", "g_entry[*]", name)


def read_listing(path):
    slack = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"setup_groups: {path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                slack[fields[2]] = float(fields[0])
            except ValueError:
                sys.exit(f"setup_groups: {path}:{number}: cannot parse '{line.rstrip()}'")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "LISTING"),
                        required=True,
                        help="a label and a setup listing written by flow/signoff_figures.sh")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    # Count and total each group in each run
    runs = []
    for label, path in args.run:
        print(f"setup_groups: reading {label} from {path}", file=sys.stderr)
        slack = read_listing(path)
        count = collections.Counter()
        total = collections.defaultdict(float)
        for endpoint, value in slack.items():
            count[group_of(endpoint)] += 1
            total[group_of(endpoint)] += value
        runs.append((label, slack, count, total))

    # Print the groups, largest first
    groups = set()
    for _, _, count, _ in runs:
        groups |= set(count)
    ordered = sorted(groups, key=lambda group: (-max(run[2][group] for run in runs), group))
    header = f"{'group':<44}" + "".join(f"{label:>20}" for label, *_ in runs)
    print(header)
    print(f"{'':<44}" + "".join(f"{'endpoints':>11}{'TNS ns':>9}" for _ in runs))
    for group in ordered[:args.rows]:
        cells = "".join(f"{count[group]:>11}{total[group]:>9.1f}" for _, _, count, total in runs)
        print(f"{group:<44}{cells}")
    rest = ordered[args.rows:]
    cells = "".join(f"{sum(count[g] for g in rest):>11}{sum(total[g] for g in rest):>9.1f}"
                    for _, _, count, total in runs)
    print(f"{'other groups (' + str(len(rest)) + ')':<44}{cells}")
    cells = "".join(f"{len(slack):>11}{sum(slack.values()):>9.1f}" for _, slack, _, _ in runs)
    print(f"{'all':<44}{cells}")


if __name__ == "__main__":
    main()
