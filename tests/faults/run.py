#!/usr/bin/env python3
# Planted fault runner

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each check runs in the faulty copy and must fail there
CHECKS = {
    "unit": ["tclsh", "tests/run_unit.tcl"],
    "sdc": ["bash", "tests/faults/check_sdc.sh"],
    "bench": ["make", "--no-print-directory", "router-bench"],
}


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"faults: bad row in {path}: {line.strip()}")
            rows.append(dict(zip(["id", "group", "file", "operator", "line", "faulty", "check", "note"], fields)))
    return rows


def copy_tree(target):
    # Copy the tracked files, as a clean checkout holds them
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    shutil.rmtree(target, ignore_errors=True)
    for name in listing.decode().split("\0"):
        if not name:
            continue
        source = os.path.join(ROOT, name)
        if not os.path.isfile(source):
            continue
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination)
    os.makedirs(os.path.join(target, "build"), exist_ok=True)


def plant(target, row):
    path = os.path.join(target, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line == row["line"]]
    if not matches:
        return f"line not found in {row['file']}: {row['line'].strip()}"
    lines[matches[0]] = row["faulty"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def main():
    parser = argparse.ArgumentParser(description="Plant each fault in a copy and run its check")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests/faults/faults.tsv"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/faults"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    rows = read_table(args.table)
    caught = 0
    missed = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["check"] not in CHECKS:
            missed.append(f"{row['id']}: unknown check {row['check']}")
            print(f"fault {row['id']}: unknown check {row['check']}", flush=True)
            continue
        target = os.path.join(args.work, row["id"])
        copy_tree(target)
        problem = plant(target, row)
        if problem:
            missed.append(f"{row['id']}: {problem}")
            print(f"fault {row['id']}: NOT PLANTED, {problem}", flush=True)
            continue
        print(f"fault {row['id']}: {row['file']} ({row['operator']}), running {row['check']}", flush=True)
        started = time.time()
        log_path = os.path.join(args.work, f"{row['id']}.log")
        environment = dict(os.environ, ESCAN_MAIN_BUILD=os.path.join(ROOT, "build"))
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(CHECKS[row["check"]], cwd=target, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout, env=environment)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.time() - started
        if status is None:
            missed.append(f"{row['id']}: check timed out")
            print(f"fault {row['id']}: TIMED OUT after {seconds:.0f} s", flush=True)
        elif status == 0:
            missed.append(f"{row['id']}: check passed with the fault planted")
            print(f"fault {row['id']}: MISSED, {row['check']} passed ({seconds:.0f} s)", flush=True)
        else:
            caught += 1
            print(f"fault {row['id']}: caught, {row['check']} failed with status {status} ({seconds:.0f} s)",
                  flush=True)
            shutil.rmtree(target, ignore_errors=True)

    for line in missed:
        print(f"missed {line}")
    print(f"faults: {caught} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
