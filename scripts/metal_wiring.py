#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")


# DEF SECTIONS
def split_def(path):
    # The file as the lines before NETS, each net's entry in order, and the lines after.
    head, nets, tail = [], [], []
    part = head
    entry = None
    with open(path) as source:
        for line in source:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if line.lstrip().startswith("- "):
                    entry = [line]
                    nets.append(entry)
                else:
                    entry.append(line)
                continue
            part.append(line)
    return head, nets, tail


def net_name(entry):
    return entry[0].split()[1]


def wiring(entry):
    # The entry from its first '+' on, where wiring and properties follow the connections.
    text = "".join(entry)
    start = text.find(" + ")
    return text[start:].split() if start >= 0 else []


def special_nets(path):
    nets = {}
    section = False
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if section:
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = []
                nets[current].append(line.strip())
    return nets


# WIDTHS
def layer_widths(tech_lef, def_units):
    widths = {}
    layer = None
    scale = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * def_units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def rule_widths(head, def_units):
    # Widths by layer of each non-default rule that the DEF defines.
    rules = {}
    rule = None
    inside = False
    for line in head:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if inside:
            words = line.split()
            if words and words[0] == "-":
                rule = words[1]
                rules[rule] = {}
            for index, word in enumerate(words):
                if word == "LAYER":
                    rules[rule][words[index + 1]] = int(words[words.index("WIDTH", index) + 1])
    return rules


# HELD NETS
# A net's regular wiring becomes special wiring of the same shapes: each segment as a rectangle with
# its ends extended by half its width (or by the extension that a point gives), each patch as a
# rectangle and each via as a special via at its point.
def special_shapes(entry, widths, rules):
    tokens = TOKEN.findall(" ".join(wiring(entry)))
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = rules.get(tokens[tokens.index("NONDEFAULTRULE") + 1])
    shapes = []
    index = 0
    layer = None
    point = None
    width = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            width = (rule or {}).get(layer, widths[layer])
            point = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if point is not None:
                shapes.append(("RECT", layer, segment(point, (x, y, extension), width)))
            point = (x, y, extension)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            shapes.append(("RECT", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            index = close + 1
            continue
        if token == "VIRTUAL":
            point = None
            index += 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token in ("+", ";", "USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE", "SOURCE", "TIMING", "WEIGHT",
                     "PROPERTY", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                     "PATTERN", "ESTCAP"):
            if token in ("+", ";"):
                layer = None
            index += 1
            continue
        if layer is not None and point is not None and re.match(r"^[A-Za-z]", token):
            shapes.append(("VIA", layer, (point[0], point[1], token)))
        index += 1
    return shapes


def segment(start, end, width):
    half = width // 2
    x1, y1, e1 = start
    x2, y2, e2 = end
    if y1 == y2:
        low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
        return (low, y1 - half, high, y1 + half)
    low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
    return (x1 - half, low, x1 + half, high)


def special_entry(entry, shapes):
    connections = "".join(entry)
    connections = connections[:connections.find(" + ")] if " + " in connections else connections.rstrip(" ;\n")
    use = "CLOCK" if "USE CLOCK" in "".join(entry) else "SIGNAL"
    lines = [connections.rstrip() + f" + USE {use}\n"]
    for kind, layer, shape in shapes:
        if kind == "RECT":
            lines.append(f"      + RECT {layer} ( {shape[0]} {shape[1]} ) ( {shape[2]} {shape[3]} )\n")
        else:
            lines.append(f"      + ROUTED {layer} 0 ( {shape[0]} {shape[1]} ) {shape[2]}\n")
    lines.append("      ;\n")
    return lines


def hold(args):
    changed = set(Path(args.nets).read_text().split())
    head, nets, tail = split_def(args.patched)
    units = int(next(line.split()[3] for line in head if line.startswith("UNITS DISTANCE")))
    widths = layer_widths(args.tech_lef, units)
    rules = rule_widths(head, units)

    routed = []
    held = []
    for entry in nets:
        if net_name(entry) in changed or not any(word in ("ROUTED", "FIXED", "COVER") for word in wiring(entry)):
            routed.append(entry)
        else:
            held.append(special_entry(entry, special_shapes(entry, widths, rules)))

    # The held nets join the special nets section, whose count grows by theirs.
    out = []
    added = False
    for line in head[:-1]:
        if line.startswith("SPECIALNETS"):
            line = f"SPECIALNETS {int(line.split()[1]) + len(held)} ;\n"
        if line.startswith("END SPECIALNETS") and not added:
            out += [text for entry in held for text in entry]
            added = True
        out.append(line)
    if not added:
        sys.exit("the DEF has no special nets section")
    out.append(f"NETS {len(routed)} ;\n")
    out += [text for entry in routed for text in entry]
    out += tail
    Path(args.out).write_text("".join(out))
    print(f"held {len(held)} nets as special wiring, {len(routed)} left to the router, "
          f"{len(changed)} of them changed")


# SPLICE
def splice(args):
    changed = set(Path(args.nets).read_text().split())
    routed = {net_name(entry): entry for entry in split_def(args.routed)[1] if net_name(entry) in changed}
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"the routed DEF lacks changed nets: {' '.join(missing[:10])}")
    head, nets, tail = split_def(args.patched)
    out = head + [text for entry in nets for text in (routed.get(net_name(entry)) or entry)] + tail
    Path(args.out).write_text("".join(out))
    print(f"spliced the wiring of {len(routed)} nets")


# COMPARISON
def compare(args):
    changed = set(Path(args.nets).read_text().split())
    base = {net_name(entry): wiring(entry) for entry in split_def(args.base)[1]}
    metal = {net_name(entry): wiring(entry) for entry in split_def(args.metal)[1]}
    rerouted = sorted(name for name in metal if name in base and metal[name] != base[name])
    added = sorted(set(metal) - set(base))
    removed = sorted(set(base) - set(metal))
    stray = sorted(name for name in rerouted + added + removed if name not in changed)
    base_special = special_nets(args.base)
    metal_special = special_nets(args.metal)
    special = sorted(name for name in set(base_special) | set(metal_special)
                     if base_special.get(name) != metal_special.get(name))

    lines = [
        f"{'nets_base':<26} {len(base)}",
        f"{'nets_metal':<26} {len(metal)}",
        f"{'nets_changed_by_patch':<26} {len(changed)}",
        f"{'nets_rerouted':<26} {len(rerouted)}",
        f"{'nets_added':<26} {len(added)}",
        f"{'nets_removed':<26} {len(removed)}",
        f"{'nets_rewired_outside':<26} {len(stray)}",
        f"{'special_nets_changed':<26} {len(special)}",
        "",
    ]
    lines += [f"rerouted  {name}" for name in rerouted]
    lines += [f"added     {name}" for name in added]
    lines += [f"removed   {name}" for name in removed]
    lines += [f"outside   {name}" for name in stray]
    lines += [f"special   {name}" for name in special]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if stray or special:
        sys.exit("wiring changed outside the nets of the patch")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="make every net but the changed ones special wiring")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True, help="the changed nets, one a line")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="take the changed nets' wiring from the routed DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="wiring of every net, base against metal")
    command.add_argument("--base", required=True)
    command.add_argument("--metal", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
