#!/usr/bin/env python3
import argparse
import collections
import re
import sys

REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|(\S+?))\]")


def commands(path):
    """The file's commands, with continued lines joined and spaces collapsed."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


# Every command that names a port: port delays with their clock and reference register, drivers,
# loads, case analysis and exceptions from or to ports.
def port_constraints(path):
    return collections.Counter(line for line in commands(path) if "get_ports" in line)


def summary(constraints):
    kinds = collections.Counter()
    references = collections.Counter()
    for line, count in constraints.items():
        kinds[line.split()[0]] += count
        for braced, bare in REFERENCE.findall(line):
            references[braced or bare] += count
    return kinds, references


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port constraints of two hand-off SDC files and fail on any difference.")
    parser.add_argument("base", help="hand-off SDC of the base revision")
    parser.add_argument("revision", help="hand-off SDC of the later revision")
    parser.add_argument("--show", type=int, default=10, help="differences printed on each side")
    args = parser.parse_args()

    base = port_constraints(args.base)
    revision = port_constraints(args.revision)
    if not base:
        print(f"FAIL {args.base}: no port constraints")
        return 1

    kinds, references = summary(base)
    print(f"base      {args.base}")
    print(f"revision  {args.revision}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:24} {count}")
    for pin, count in sorted(references.items()):
        print(f"  reference {pin} ({count} constraints)")

    missing = base - revision
    added = revision - base
    if not missing and not added:
        print(f"PASS {sum(base.values())} port constraints equal")
        return 0

    for label, lines in (("only in base", missing), ("only in revision", added)):
        shown = sorted(lines.elements())
        for line in shown[: args.show]:
            print(f"  {label}: {line}")
        if len(shown) > args.show:
            print(f"  {label}: {len(shown) - args.show} more")
    print(f"FAIL {sum(missing.values())} port constraints of the base missing or changed, "
          f"{sum(added.values())} new or changed in the revision")
    return 1


if __name__ == "__main__":
    sys.exit(main())
