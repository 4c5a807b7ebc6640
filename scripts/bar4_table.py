#!/usr/bin/env python3
"""Bar 4 comparison table"""

import argparse
import collections
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

EPILOG = """
Each folder is a sign-off output folder. The baseline, the run and every seed
rerun must hold report.json with the slack, routing and placement checks,
routing/violations.txt, and the slack_figures.txt files that
flow/signoff_figures.sh writes (slack_figures.txt and, for each functional
corner, slack_figures.txt.func.CORNER.setup and .hold). The DRC deck's markers
are read from drc/*.lyrdb beside a report.json that holds the drc check. By
default they come from the baseline's and the run's own folders. Give
--drc-baseline and --drc-run where sign-off ran the deck in a folder of its
own. A seed rerun without the drc check is left out of the DRC band, and the
table says so.

The table has one row for each figure and corner, with the baseline, the band,
the run and a verdict. At each functional corner it compares setup and hold:
failing endpoints, TNS and WNS. Setup counts every max-delay check that
flow/signoff_sta.tcl lists, recovery included. It also compares the router's
checker count, the DRC deck's count by rule and cell_area_um2. The band of a
figure is its largest spread over the baseline and the seed reruns, and with
no --band it is zero. The reversed stock chains are no seed rerun and are not
given to --band. A violation figure fails where the run is worse than the
baseline by more than the band. The area fails above 1.02 times the
baseline's. Where the baseline's WNS is at least zero the run's must be too. A
WNS of zero or more is printed beside the baseline's as info and is never a
violation.

Routing and DRC markers are matched one to one, nearest first, by rule (with
its layer for the router's checker) and location. Two markers match when their
centres lie less than half a routing track apart in x and in y, on the tracks
of the flow (0.48 by 0.42 um on Metal1 to Metal5 and the layers below, 3.28 um
on TopMetal1 and TopVia1, whose tracks the flow remakes before global routing,
4.0 um on TopMetal2 and TopVia2). A marker on the next track is therefore
another marker. A DRC rule is placed on a layer by its name (TM1 and TV1, TM2
and TV2, the rest on the thin metals). Every marker of the run that matches
none of the baseline's is a new violation and fails the bar, whatever the
counts.

Exit status: 0 when bar 4 is met, 1 when it is not, 2 when an input is
missing or unreadable, holds a line that cannot be parsed, or disagrees with
the rest of its folder (the listings with slack_figures.txt, slack_figures.txt
with report.json, violations.txt with the router's count, the lyrdb markers
with the drc check's count by rule). Sign-off leaves out the markers that lie
inside a black box alone, so a deck with such markers stops the table with
status 2 rather than count them. On status 2 the --out file holds only the
reason.

example:
  scripts/bar4_table.py --baseline build/signoff/router-baseline \\
      --band build/signoff/router-stock_seed2 build/signoff/router-stock_seed3 \\
      --run build/signoff/router-escan_reorder --out build/signoff/router-bar4.rst
"""

MODE = "func"
AREA_LIMIT = 1.02
EPSILON = 1e-6

# Track pitches in x and y, as flow/make_tracks.tcl sets them
PITCH_UM = {"thin": (0.48, 0.42), "TopMetal1": (3.28, 3.28), "TopMetal2": (4.0, 4.0)}

Marker = collections.namedtuple("Marker", "rule cell x y tolerance text")


class InputError(Exception):
    pass


def progress(message):
    print(f"bar4_table: {message}", file=sys.stderr, flush=True)


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path} cannot be read: {error}") from None


def unparsed(path, number, line):
    return InputError(f"{path}:{number}: cannot parse '{line}'")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        raise InputError(f"{folder} is no folder")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path} has no figures or checks")
    return report


def has_check(report, name):
    return name in report["checks"] and name not in report.get("not_run", [])


def figure(report, name, folder):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{folder}/report.json has no figure {name}")
    return value


def read_listing(path, side):
    pattern = r"(-?\d+\.\d+) \S+ \S+" if side == "setup" else \
        r"(?:scan_link|port|functional_input|other) (-?\d+\.\d+) \S+ \S+"
    slacks = []
    for number, line in enumerate(read_lines(path), 1):
        found = re.fullmatch(pattern, line)
        if not found:
            raise unparsed(path, number, line)
        slacks.append(float(found.group(1)))
    return slacks


def read_timing(folder, report):
    """{(corner, side): {endpoints, tns, wns}} for the functional mode"""
    if not has_check(report, "slack"):
        raise InputError(f"{folder}/report.json has no slack check")
    totals = os.path.join(folder, "slack_figures.txt")
    lines = {}
    classes = collections.Counter()
    for number, line in enumerate(read_lines(totals), 1):
        slack = re.fullmatch(r"(\w+) (\S+) (setup|hold) wns_ns (-?\d+\.\d+) tns_ns (-?\d+\.\d+)", line)
        hold = re.fullmatch(r"(\w+) (\S+) hold_class \w+ endpoints (\d+) tns_ns -?\d+\.\d+", line)
        if slack:
            mode, corner, side, wns, tns = slack.groups()
            if mode == MODE and (corner, side) in lines:
                raise InputError(f"{totals}:{number}: a second {mode} {side} line at {corner}")
            if mode == MODE:
                lines[corner, side] = (float(wns), float(tns))
        elif hold:
            if hold.group(1) == MODE:
                classes[hold.group(2)] += int(hold.group(3))
        else:
            raise unparsed(totals, number, line)
    corners = list(dict.fromkeys(corner for corner, _ in lines))
    if not corners:
        raise InputError(f"{totals} has no {MODE} mode")

    # Check the listings against the totals and the report
    timing = {}
    for corner in corners:
        for side in ("setup", "hold"):
            if (corner, side) not in lines:
                raise InputError(f"{totals} has no {MODE} {side} line at {corner}")
            wns, tns = lines[corner, side]
            listing = f"{totals}.{MODE}.{corner}.{side}"
            slacks = read_listing(listing, side)
            failing = [slack for slack in slacks if slack < 0]
            rounding = 0.0005 + 0.00005 * len(slacks) + EPSILON
            if abs(sum(slacks) - tns) > rounding:
                raise InputError(f"{listing} adds up to {sum(slacks):.4f} ns, but {totals} gives TNS {tns:.3f} ns")
            if (wns < 0) != bool(failing) or failing and abs(min(failing) - wns) > 0.0006:
                raise InputError(f"{listing} has its worst slack at {min(slacks, default=0):.4f} ns, "
                                 f"but {totals} gives WNS {wns:.3f} ns")
            if side == "hold" and classes[corner] != len(slacks):
                raise InputError(f"{listing} lists {len(slacks)} endpoints, but the hold classes "
                                 f"of {totals} count {classes[corner]}")
            worst = figure(report, f"{side}_slack_{MODE}_{corner}_ns", folder)
            if abs(worst - wns) > 0.0006:
                raise InputError(f"{totals} gives {side} WNS {wns:.3f} ns at {corner}, but report.json gives "
                                 f"{worst:.6f} ns; run flow/signoff_figures.sh on this folder again")
            timing[corner, side] = {"endpoints": len(failing), "tns": tns, "wns": worst}
    return timing


def pitch(layer):
    top = re.match(r"(?:TopMetal|TopVia|TM|TV)([12])(?!\d)", layer)
    return PITCH_UM[f"TopMetal{top.group(1)}"] if top else PITCH_UM["thin"]


def read_routing(folder, report):
    if not has_check(report, "routing"):
        raise InputError(f"{folder}/report.json has no routing check")
    count = figure(report, "router_violations", folder)
    path = os.path.join(folder, "routing", "violations.txt")
    markers = []
    for number, line in enumerate(read_lines(path), 1):
        found = re.fullmatch(r"([^/:]+)/(\w+): (.*)at (-?\d+\.\d+) (-?\d+\.\d+) um", line)
        if not found:
            raise unparsed(path, number, line)
        rule, layer, _, x, y = found.groups()
        step_x, step_y = pitch(layer)
        markers.append(Marker(f"{rule}/{layer}", "", float(x), float(y), (step_x / 2, step_y / 2),
                              f"routing {rule}/{layer} at ({float(x):.3f}, {float(y):.3f}) um"))
    if len(markers) != count:
        raise InputError(f"{path} holds {len(markers)} markers, but report.json counts {count}")
    return markers


def read_lyrdb(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path} cannot be read: {error}") from None
    top = root.findtext("top-cell")
    if root.tag != "report-database" or not top or root.find("items") is None:
        raise InputError(f"{path} is no KLayout report database")
    markers = set()
    for number, item in enumerate(root.iterfind("items/item"), 1):
        rule = (item.findtext("category") or "").strip("'\"")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)
        if not rule or not points:
            raise InputError(f"{path}: item {number} has no rule or no shape: '{shapes[:80]}'")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        cell = (item.findtext("cell") or top).split(":")[0]
        markers.add((rule, cell, min(xs), min(ys), max(xs), max(ys)))
    return markers


def read_drc(folder):
    report = read_report(folder)
    if not has_check(report, "drc"):
        raise InputError(f"{folder}/report.json has no drc check")
    count = figure(report, "drc_violations", folder)
    files = sorted(glob.glob(os.path.join(folder, "drc", "*.lyrdb")))
    if not files:
        raise InputError(f"{folder}/drc holds no lyrdb file")
    boxes = set()
    for path in files:
        boxes |= read_lyrdb(path)

    # Check the markers against sign-off's count by rule
    counted = {}
    for item in report["checks"]["drc"].get("items", []):
        if item.get("name", "").startswith("rule/"):
            found = re.match(r"(\d+) of ", item.get("text", ""))
            if not found:
                raise InputError(f"{folder}/report.json: cannot parse drc item '{item.get('text', '')[:80]}'")
            counted[item["name"][len("rule/"):]] = int(found.group(1))
    markers = [Marker(rule, cell, (left + right) / 2, (bottom + top) / 2,
                      tuple(step / 2 for step in pitch(rule)),
                      f"DRC {rule} at ({(left + right) / 2:.3f}, {(bottom + top) / 2:.3f}) um in {cell}")
               for rule, cell, left, bottom, right, top in sorted(boxes)]
    by_rule = dict(collections.Counter(marker.rule for marker in markers))
    if by_rule != counted or len(markers) != count:
        raise InputError(f"{folder}/drc holds {len(markers)} markers, by rule {sorted(by_rule.items())}, "
                         f"but its drc check counts {count}, by rule {sorted(counted.items())}")
    return markers


def new_markers(baseline, run):
    """Markers of the run that no baseline marker accounts for"""
    pairs = []
    for at, mine in enumerate(run):
        for index, theirs in enumerate(baseline):
            if mine.rule != theirs.rule or mine.cell != theirs.cell:
                continue
            distance = max(abs(mine.x - theirs.x) / mine.tolerance[0], abs(mine.y - theirs.y) / mine.tolerance[1])
            if distance < 1:
                pairs.append((distance, at, index))
    matched, used = set(), set()
    for _, at, index in sorted(pairs):
        if at not in matched and index not in used:
            matched.add(at)
            used.add(index)
    return [marker for at, marker in enumerate(run) if at not in matched]


def spread(values):
    return max(values) - min(values)


def read_all(args):
    runs = {}
    for role, folder in [("baseline", args.baseline), ("run", args.run)] + [("band", f) for f in args.band]:
        progress(f"reading {folder}")
        report = read_report(folder)
        if not has_check(report, "placement"):
            raise InputError(f"{folder}/report.json has no placement check")
        data = {"folder": folder, "top": report.get("top"),
                "timing": read_timing(folder, report),
                "routing": read_routing(folder, report),
                "area": figure(report, "cell_area_um2", folder)}
        drc_folder = {"baseline": args.drc_baseline, "run": args.drc_run}.get(role) or folder
        if role != "band" or has_check(report, "drc"):
            progress(f"reading DRC markers of {drc_folder}")
            data["drc"] = read_drc(drc_folder)
        runs.setdefault(role, []).append(data)
    baseline, run, band = runs["baseline"][0], runs["run"][0], runs.get("band", [])
    for other in [run] + band:
        if other["top"] != baseline["top"]:
            raise InputError(f"{other['folder']} is of {other['top']}, the baseline of {baseline['top']}")
        if set(other["timing"]) != set(baseline["timing"]):
            raise InputError(f"{other['folder']} has other corners than the baseline")
    return baseline, run, band


def compare(baseline, run, band):
    """Rows of (figure, corner, baseline, band, run, verdict)"""
    rows = []
    seeds = [baseline] + band

    def judge(name, corner, worse_if, digits, pick):
        base, mine = pick(baseline), pick(run)
        width = spread([pick(each) for each in seeds if pick(each) is not None])
        worse = mine - base if worse_if == "higher" else base - mine
        verdict = "fail" if worse > width + EPSILON else "pass"
        rows.append((name, corner, f"{base:.{digits}f}", f"{width:.{digits}f}", f"{mine:.{digits}f}", verdict))

    # Compare timing at each corner
    for corner, side in sorted(baseline["timing"], key=lambda key: key[1] != "setup"):
        def pick(each, key=None, corner=corner, side=side):
            return each["timing"][corner, side][key]
        judge(f"{side} failing endpoints", corner, "higher", 0,
              lambda each: pick(each, "endpoints"))
        judge(f"{side} TNS ns", corner, "lower", 3, lambda each: pick(each, "tns"))
        base, mine = pick(baseline, "wns"), pick(run, "wns")
        width = spread([pick(each, "wns") for each in seeds])
        if mine >= 0:
            verdict = "info"
        elif base >= 0:
            verdict = "fail, baseline meets"
        else:
            verdict = "fail" if base - mine > width + EPSILON else "pass"
        rows.append((f"{side} WNS ns", corner, f"{base:.3f}", f"{width:.3f}", f"{mine:.3f}", verdict))

    # Compare the router's checker
    judge("router checker count", "all", "higher", 0, lambda each: len(each["routing"]))
    routing_new = new_markers(baseline["routing"], run["routing"])
    rows.append(("router new markers", "all", "", "", str(len(routing_new)), "fail" if routing_new else "pass"))

    # Compare the DRC deck by rule
    rules = sorted({marker.rule for marker in baseline["drc"] + run["drc"]})
    for rule in rules:
        judge(f"DRC {rule} count", "all", "higher", 0,
              lambda each, rule=rule: None if "drc" not in each else
              sum(marker.rule == rule for marker in each["drc"]))
    if not rules:
        rows.append(("DRC count, every rule", "all", "0", "0", "0", "pass"))
    drc_new = new_markers(baseline["drc"], run["drc"])
    rows.append(("DRC new markers", "all", "", "", str(len(drc_new)), "fail" if drc_new else "pass"))

    # Compare the cell area
    growth = run["area"] / baseline["area"] - 1
    rows.append(("cell_area_um2", "all", f"{baseline['area']:.1f}", f"limit +{AREA_LIMIT - 1:.0%}",
                 f"{run['area']:.1f} ({growth:+.2%})",
                 "fail" if run["area"] > baseline["area"] * AREA_LIMIT + EPSILON else "pass"))
    return rows, routing_new + drc_new


def render(rows, header):
    head = ("figure", "corner", "baseline", "band", "run", "verdict")
    widths = [max(len(row[column]) for row in rows + [head]) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = header + ["", rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--baseline", required=True, metavar="DIR", help="the baseline's sign-off folder")
    parser.add_argument("--run", required=True, metavar="DIR", help="the tool's run's sign-off folder")
    parser.add_argument("--band", nargs="+", action="extend", default=[], metavar="DIR",
                        help="sign-off folders of the baseline's seed reruns, which set the band")
    parser.add_argument("--drc-baseline", metavar="DIR", help="the folder of the baseline's DRC deck, if apart")
    parser.add_argument("--drc-run", metavar="DIR", help="the folder of the run's DRC deck, if apart")
    parser.add_argument("--out", metavar="FILE", help="also write the table to FILE")
    args = parser.parse_args()

    try:
        baseline, run, band = read_all(args)
    except InputError as error:
        message = f"bar 4: cannot run: {error}"
        print(message)
        if args.out:
            try:
                with open(args.out, "w", encoding="utf-8") as handle:
                    handle.write(message + "\n")
            except OSError:
                pass
        return 2

    # Build the table and the verdict
    rows, found = compare(baseline, run, band)
    names = [os.path.basename(os.path.normpath(each["folder"])) for each in band]
    header = [f"Bar 4, {os.path.basename(os.path.normpath(args.run))} against "
              f"{os.path.basename(os.path.normpath(args.baseline))}",
              f"Band: largest spread over the baseline and {len(band)} seed rerun{'' if len(band) == 1 else 's'}"
              + (f" ({', '.join(names)})" if names else "")]
    lacking = [name for name, each in zip(names, band) if "drc" not in each]
    if lacking:
        header.append(f"The DRC band leaves out {', '.join(lacking)}, with no drc check.")
    lines = render(rows, header)
    if found:
        lines += ["", "New markers, which the baseline lacks:"] + [f"  {marker.text}" for marker in found]
    failing = [f"{row[0]} {row[1]}" if row[1] != "all" else row[0] for row in rows if row[5].startswith("fail")]
    lines += ["", "bar 4: " + (f"not met: {'; '.join(failing)}" if failing else "met")]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        try:
            with open(args.out, "w", encoding="utf-8") as handle:
                handle.write(text)
        except OSError as error:
            print(f"bar4_table: {args.out} cannot be written: {error}", file=sys.stderr)
            return 2
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
