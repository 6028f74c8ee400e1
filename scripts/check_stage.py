#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OVERFLOW_LIMIT = 0.10                    # the placer's final density overflow
SLVT_LIMIT = 32.0                        # percent of cells at each level


def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(\w+)\s+(.*\S)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def read_pending(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# The project's own keys carry no colon, so that the sign-off leaves them alone: LEVEL_stage_CHECK.
def listed(pending, level, check):
    return f"{level}_stage_{check}" in pending


def number(figures, key, path):
    if key not in figures:
        raise SystemExit(f"FAIL {path}: no figure {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise SystemExit(f"FAIL {path}: figure {key} is not a number: {figures[key]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--wns-limit", type=float, default=0.0,
                        help="least WNS in ps; placement is held to the 5% target, routing to 0")
    args = parser.parse_args()

    figures = {}
    for report in args.report:
        figures.update(read_report(report))
    args.report = " ".join(args.report)
    pending = read_pending(args.pending)
    failures = []
    notes = []

    # SLACK
    wns = number(figures, "wns_ps", args.report)
    if wns < args.wns_limit:
        if listed(pending, args.level, "slack"):
            notes.append(f"WNS {wns} ps, listed in {args.pending}")
        else:
            failures.append(f"negative slack: WNS {wns} ps")

    # EVERY MODE AND CORNER
    for key in sorted(figures):
        if re.fullmatch(r"(setup|hold)_wns_\w+_ps", key):
            slack = number(figures, key, args.report)
            if slack < 0:
                if listed(pending, args.level, "slack"):
                    notes.append(f"{key} {slack} ps, listed in {args.pending}")
                else:
                    failures.append(f"negative slack: {key} {slack} ps")

    # ROUTER
    if "router_markers" in figures:
        markers = number(figures, "router_markers", args.report)
        if markers > 0:
            if listed(pending, args.level, "routing"):
                notes.append(f"{markers:.0f} router markers, listed in {args.pending}")
            else:
                failures.append(f"{markers:.0f} router markers")

    # ROUTABILITY
    if "routes_clean" in figures and figures["routes_clean"] != "1":
        if listed(pending, args.level, "routing"):
            notes.append(f"congestion listed in {args.pending}")
        else:
            failures.append(f"congestion: {figures.get('congestion', 'no forecast')}")
    for key in ("placement_overflow",):
        if key in figures:
            overflow = number(figures, key, args.report)
            if overflow > OVERFLOW_LIMIT:
                failures.append(f"{key} {overflow} over {OVERFLOW_LIMIT}")

    # THRESHOLD VOLTAGES
    slvt = number(figures, "slvt_pct", args.report)
    if slvt > SLVT_LIMIT:
        failures.append(f"SLVT share {slvt}% over {SLVT_LIMIT}%")

    for note in notes:
        print(f"NOTE {args.level}: {note}")
    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {args.level}: {figures.get('stage', args.report)} WNS {wns} ps, SLVT {slvt}%")


if __name__ == "__main__":
    main()
