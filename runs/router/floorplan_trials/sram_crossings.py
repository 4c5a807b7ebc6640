"""Global-route guides over the SRAMs of a trial.

For each SRAM, the number of nets whose Metal5 or TopMetal1 guides lie over
its body (more than 8 um in from the edges that run across the guide), and
for TopMetal1 over all SRAMs, how many 7.2 um columns hold 1, 2, 3 and 4 or
more nets. Reads macros.txt and route.guide from the trial folder.

usage: sram_crossings.py TRIAL_FOLDER
"""
import collections
import sys

INSET = 8000
GCELL = 7200


def main(folder):
    macros = []
    for line in open(f"{folder}/macros.txt"):
        name, orient, *box = line.split()
        macros.append((name, orient, *map(int, box)))
    if not macros:
        sys.exit("sram_crossings: no macros listed")
    nets_over = collections.defaultdict(set)
    columns = collections.Counter()
    net = None
    lines = 0
    for line in open(f"{folder}/route.guide"):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
            continue
        if len(fields) == 1:
            continue
        if len(fields) != 5:
            sys.exit(f"sram_crossings: unparsed guide line: {line.strip()}")
        lines += 1
        x1, y1, x2, y2 = map(int, fields[:4])
        layer = fields[4]
        for index, (name, orient, mx1, my1, mx2, my2) in enumerate(macros):
            if x1 < mx2 - INSET and x2 > mx1 + INSET and y1 < my2 - INSET and y2 > my1 + INSET:
                nets_over[(name, layer)].add(net)
            if layer == "TopMetal1" and x1 < mx2 and x2 > mx1 and y1 < my2 - INSET and y2 > my1 + INSET:
                for column in range(x1 // GCELL, (x2 - 1) // GCELL + 1):
                    columns[(index, column)] += 1
    if lines == 0:
        sys.exit("sram_crossings: no guides read")
    for name, orient, *_ in macros:
        print(f"{name} {orient}: nets over it on Metal5 {len(nets_over[(name, 'Metal5')])}, "
              f"on TopMetal1 {len(nets_over[(name, 'TopMetal1')])}")
    counts = collections.Counter(min(value, 4) for value in columns.values())
    print("TopMetal1 columns over SRAMs holding 1, 2, 3, 4+ nets:",
          ", ".join(str(counts[k]) for k in (1, 2, 3, 4)))


if __name__ == "__main__":
    main(sys.argv[1])
