#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Fillers, taps and macros are not counted, as in the stage reports.
SKIPPED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("BLOCK",)}


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and master:
                classes[master] = tuple(word for word in words[1:] if word != ";")
                master = None
    return classes


def read_components(path, classes):
    cells = {}
    with open(path) as source:
        inside = False
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if not inside or words[0] != "-":
                continue
            name, master = words[1], words[2]
            kind = classes.get(master, ("CORE",))
            if kind in SKIPPED_CLASSES:
                continue
            place = None
            for status in ("PLACED", "FIXED", "LOCKED", "FIRM"):
                if status in words:
                    at = words.index(status)
                    place = (words[at + 2], words[at + 3], words[at + 5])
            cells[name] = (master, place)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="cells added and moved, in percent of the base's")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    base = read_components(args.base, classes)
    eco = read_components(args.eco, classes)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    kept = [name for name in eco if name in base]
    moved = [name for name in kept if eco[name][1] != base[name][1]]
    resized = [name for name in kept if eco[name][0] != base[name][0]]
    share = 100.0 * (len(added) + len(moved)) / len(base)

    figures = [
        ("base_cells", len(base)),
        ("eco_cells", len(eco)),
        ("cells_added", len(added)),
        ("cells_moved", len(moved)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("changed_pct", f"{share:.2f}"),
        ("limit_pct", f"{args.limit_pct:.2f}"),
    ]
    for key, value in figures:
        print(f"{key:<22} {value}")
    for name in moved:
        print(f"moved  {name}  {' '.join(base[name][1])} -> {' '.join(eco[name][1])}")
    # The sign-off's frozen table of the revision lists these.
    for name in sorted(removed):
        print(f"removed  {name}")
    if share > args.limit_pct:
        sys.exit(f"FAIL {args.eco}: {share:.2f}% of the {len(base)} cells added or moved, over {args.limit_pct}%")
    print(f"PASS {share:.2f}% of the {len(base)} cells added or moved, within {args.limit_pct}%")


if __name__ == "__main__":
    main()
