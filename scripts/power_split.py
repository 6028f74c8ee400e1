#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

SRAM = "fakeregfile_128x64"
SRAM_MW = 1.2                            # the specification's power of an active SRAM


def fail(message):
    raise SystemExit(f"FAIL {message}")


def read_run(folder):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        fail(f"{folder}: no report.json")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: no figure {key} (the power check did not run)")

    # MACRO MASTERS
    # The sign-off compares every macro's LEF, so its items name each master.
    macro_check = report.get("checks", {}).get("macros")
    if macro_check is None:
        fail(f"{report_path}: no macros check to find the SRAMs and partitions in")
    items = macro_check.get("items", [])
    masters = {item["name"].split("/", 1)[1] for item in items if item.get("name", "").startswith("lef/")}

    # MACRO INSTANCES
    table_path = Path(folder) / "power" / "instances.tsv"
    if masters and not table_path.is_file():
        fail(f"{folder}: no power/instances.tsv to count the macros in")
    counts = dict.fromkeys(masters, 0)
    liberty_mw = 0.0
    if masters:
        with table_path.open() as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"] in counts:
                    counts[row["cell"]] += 1
                    liberty_mw += 1000 * float(row["total_w"])

    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    return {
        "name": report.get("name", str(folder)),
        "top": report.get("top"),
        "total": total,
        "macros": macros,
        "cells": total - macros,
        "counts": counts,
        "liberty": liberty_mw,
    }


def split(folder, partitions):
    run = read_run(folder)
    if SRAM in run["counts"] and len(run["counts"]) > 1:
        fail(f"{run['name']}: SRAMs and partitions share the macro figure, which cannot be split")
    cells = run["cells"]
    srams = 0
    sram_power = 0.0
    lines = []
    for master, count in sorted(run["counts"].items()):
        if master == SRAM:
            srams += count
            sram_power = run["macros"]
            continue
        if master not in partitions:
            fail(f"{run['name']}: {count} instances of {master}, but no --partition run for it")
        below = split(partitions[master], partitions)
        cells += count * below["cells"]
        srams += count * below["srams"]
        sram_power += count * below["sram_power"]
        lines.append(f"  cells in {count} {master} ({below['name']}): {count * below['cells']:.2f} mW")
    return {**run, "cells": cells, "own": run["cells"], "srams": srams,
            "sram_power": sram_power, "lines": lines}


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run, and under the specification's convention")
    parser.add_argument("run", help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--partition", action="append", default=[],
                        help="sign-off folder of a partition placed in this level, for its cells and SRAMs")
    parser.add_argument("--active", type=int,
                        help="active SRAMs in the workload; default: every SRAM found")
    args = parser.parse_args()

    partitions = {}
    for folder in args.partition:
        partitions[read_run(folder)["top"]] = folder
    level = split(args.run, partitions)
    active = level["srams"] if args.active is None else args.active
    if active > level["srams"]:
        fail(f"{level['name']}: {active} active SRAMs, but only {level['srams']} are placed")

    # SPLIT
    macro_names = ", ".join(f"{count} {master}" for master, count in sorted(level["counts"].items()))
    print(f"level {level['name']}")
    print(f"sign-off figure: {level['total']:.2f} mW")
    print(f"macro share: {level['macros']:.2f} mW ({macro_names or 'no macros'})")
    if level["macros"]:
        print(f"  Liberty power of the macros: {level['liberty']:.2f} mW, "
              f"added by the configuration: {level['macros'] - level['liberty']:.2f} mW")
    print(f"  SRAM power under the sign-off: {level['sram_power']:.2f} mW")
    print(f"cells' share: {level['own']:.2f} mW")
    for line in level["lines"]:
        print(line)
    if level["lines"]:
        print(f"  cells in all: {level['cells']:.2f} mW")
    convention = level["cells"] + SRAM_MW * active
    print(f"specification's convention: {convention:.2f} mW "
          f"(cells and {active} active SRAMs at {SRAM_MW} mW, of {level['srams']} placed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
