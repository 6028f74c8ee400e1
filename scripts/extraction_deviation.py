#!/usr/bin/env python3
import argparse
import csv
import math
from pathlib import Path

# Corner of the sign-off's own run that holds each side's slacks.
SIGNOFF_CORNERS = {"max": "SS", "min": "FF"}
CHECKS = {"max": "setup", "min": "hold"}


def endpoint(name):
    return name.replace("\\", "")


def read_flow_slacks(path):
    slacks = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["parasitics"], row["side"])
            slacks.setdefault(key, {})[endpoint(row["endpoint"])] = float(row["slack_ps"])
    return slacks


def read_signoff_slacks(timing_dir, side):
    slacks = {}
    worst = None
    with open(Path(timing_dir) / SIGNOFF_CORNERS[side] / "sta.tsv") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                name = endpoint(fields[5])
                slack = float(fields[4]) * 1000.0
                slacks[name] = min(slack, slacks.get(name, math.inf))
            elif fields[0] == "worst" and fields[1] == side:
                worst = float(fields[2]) * 1000.0
    return slacks, worst


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1)))]


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks on the flow's and the sign-off's parasitics")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slacks", required=True, help="endpoint slacks of the flow's timer on both parasitics")
    parser.add_argument("--signoff-timing", required=True, help="the sign-off's timing/func folder")
    parser.add_argument("--worst", type=int, default=2000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flow_slacks = read_flow_slacks(arguments.slacks)
    lines = [f"level {arguments.level}, the {arguments.worst} worst endpoints of the flow's extraction, in ps"]
    header = ("check", "compared", "endpoints", "min", "p1", "p5", "median", "p95", "max")
    lines.append("{:<6} {:<26} {:>9} {:>7} {:>7} {:>7} {:>7} {:>7} {:>7}".format(*header))
    worst_lines = []

    for side, check in CHECKS.items():
        flow = flow_slacks[("flow", side)]
        signoff_spef = flow_slacks[("signoff", side)]
        signoff, signoff_worst = read_signoff_slacks(arguments.signoff_timing, side)
        chosen = sorted(flow, key=flow.get)[: arguments.worst]
        pairs = {
            "signoff spef - flow spef": [signoff_spef[name] - flow[name] for name in chosen if name in signoff_spef],
            "signoff run - signoff spef": [signoff[name] - signoff_spef[name] for name in chosen
                                           if name in signoff and name in signoff_spef],
            "signoff run - flow spef": [signoff[name] - flow[name] for name in chosen if name in signoff],
        }
        for compared, values in pairs.items():
            if not values:
                lines.append(f"{check:<6} {compared:<26} {0:>9}")
                continue
            figures = (min(values), percentile(values, 0.01), percentile(values, 0.05), percentile(values, 0.5),
                       percentile(values, 0.95), max(values))
            lines.append("{:<6} {:<26} {:>9} ".format(check, compared, len(values))
                         + " ".join(f"{value:>7.2f}" for value in figures))
        worst_lines.append(f"{check:<6} worst: flow spef {min(flow.values()):.2f}, signoff spef "
                           f"{min(signoff_spef.values()):.2f}, signoff run {signoff_worst:.2f} "
                           f"({len(flow)} endpoints, {len(signoff)} in the sign-off's run)")

    text = "\n".join(lines + worst_lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
