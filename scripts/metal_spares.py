#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SPARE_PREFIX = "spare_"
SCAN_FLOP = re.compile(r"^SDFHx(\d+)_(ASAP7_75t_[A-Z]+)$")


def spare_masters(def_path):
    masters = Counter()
    section = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if section and words and words[0] == "-" and words[1].startswith(SPARE_PREFIX):
                masters[words[2]] += 1
    return masters


def library_cells(paths):
    cells = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cells.append(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the base's final layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cell libraries of synthesis")
    parser.add_argument("--masters", required=True, help="spare masters and their counts")
    parser.add_argument("--dont-use", required=True, help="every other cell, for synthesis")
    parser.add_argument("--keep", nargs="*", default=[],
                        help="patterns of cells that the change leaves alone but synthesis needs")
    args = parser.parse_args()

    masters = spare_masters(args.layout)
    if not masters:
        sys.exit(f"no cell named {SPARE_PREFIX}* in {args.layout}")
    Path(args.masters).write_text("".join(f"{master} {count}\n" for master, count in sorted(masters.items())))

    # A spare scan flop stands for the plain flop that synthesis maps to and the scan swap turns
    # into it, so that twin is the one flop left to synthesis.
    allowed = set(masters)
    for master in masters:
        match = SCAN_FLOP.match(master)
        if match:
            allowed.add(f"DFFHQNx{match.group(1)}_{match.group(2)}")
    cells = set(library_cells(args.liberty))
    allowed |= {cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.keep)}
    barred = sorted(cells - allowed)
    Path(args.dont_use).write_text(" ".join(barred) + "\n")
    print(f"spares: {sum(masters.values())} cells of {len(masters)} masters, {len(barred)} library cells barred")
    for master, count in sorted(masters.items()):
        print(f"  {master:<28} {count}")


if __name__ == "__main__":
    main()
