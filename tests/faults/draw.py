#!/usr/bin/env python3
# Planted fault draw

import argparse
import glob
import os
import random
import re
import sys

OPERATORS = ["relational", "arithmetic", "constant", "negate", "delete", "edge"]

RELATIONAL = [("<=", ">"), (">=", "<"), ("==", "!="), ("!=", "=="), ("<", ">="), (">", "<=")]


def apply_operator(operator, line):
    # Return the faulty line, or None where the operator does not fit
    code = line.rstrip("\n")
    if operator == "relational":
        for old, new in RELATIONAL:
            match = re.search(r"(?<![<>=!-])" + re.escape(old) + r"(?![<>=])", code)
            if match:
                return code[:match.start()] + new + code[match.end():]
        return None
    if operator == "arithmetic":
        match = re.search(r"(?<=[\w)\]}]) ([+-]) (?=[\w$(\[{])", code)
        if not match:
            return None
        sign = "-" if match.group(1) == "+" else "+"
        return code[:match.start(1)] + sign + code[match.end(1):]
    if operator == "constant":
        match = re.search(r"(?<![\w.$\[-])(\d+)(?![\w.])", code)
        if not match:
            return None
        value = int(match.group(1)) + 1
        return code[:match.start()] + str(value) + code[match.end():]
    if operator == "negate":
        match = re.search(r"\b(if|while) \{(.*)\} \{\s*$", code)
        if not match or not match.group(2):
            return None
        return code[:match.start(2)] + "!(" + match.group(2) + ")" + code[match.end(2):]
    if operator == "delete":
        stripped = code.strip()
        if not stripped or stripped in ("}", "{") or stripped.endswith("{") or stripped.endswith("\\"):
            return None
        if stripped.startswith(("proc ", "namespace ", "}", "else", "return")):
            return None
        return ""
    if operator == "edge":
        for old, new in (("rise", "fall"), ("fall", "rise")):
            if old in code:
                return code.replace(old, new, 1)
        return None
    raise ValueError(operator)


def eligible(line):
    stripped = line.strip()
    return bool(stripped) and not stripped.startswith("#")


def draw(files, count, generator, taken):
    rows = []
    candidates = []
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if eligible(line):
                    candidates.append((path, number, line.rstrip("\n")))
    generator.shuffle(candidates)
    for path, number, line in candidates:
        if len(rows) == count:
            break
        if (path, line.strip()) in taken:
            continue
        operators = OPERATORS[:]
        generator.shuffle(operators)
        for operator in operators:
            faulty = apply_operator(operator, line)
            if faulty is not None and faulty != line:
                rows.append((path, number, operator, line, faulty))
                taken.add((path, line.strip()))
                break
    return rows


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults into the fault table")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--group", action="append", required=True,
                        help="NAME:COUNT:CHECK:GLOB[,GLOB...]")
    parser.add_argument("--table", default="tests/faults/faults.tsv")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    existing = []
    taken = set()
    if os.path.exists(args.table):
        with open(args.table) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                existing.append(fields)
                taken.add((fields[2], fields[4].strip()))
    next_id = len(existing) + 1

    # Draw each group and append its rows
    added = []
    for group in args.group:
        name, count, check, patterns = group.split(":", 3)
        files = sorted({path for pattern in patterns.split(",") for path in glob.glob(pattern)})
        if not files:
            sys.exit(f"draw: group {name} matches no file")
        for path, number, operator, line, faulty in draw(files, int(count), generator, taken):
            added.append([f"F{next_id:02d}", name, path, operator, line, faulty, check,
                          f"seed {args.seed}, drawn at line {number}"])
            next_id += 1

    new_file = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new_file:
            handle.write("# Planted faults, drawn by tests/faults/draw.py; rows are only ever added\n")
            handle.write("# id\tgroup\tfile\toperator\tline\tfaulty line\tcheck\tnote\n")
        for row in added:
            handle.write("\t".join(row) + "\n")
            print(f"drew {row[0]}: {row[2]} {row[3]}")


if __name__ == "__main__":
    main()
