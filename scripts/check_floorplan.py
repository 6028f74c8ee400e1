#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

MIRRORED_X = {"FN", "S"}                 # DEF names of MY and R180


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def unescape(name):
    return name.replace("\\", "")


# SETTINGS

def read_setup(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_package(path):
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(path).read_text()):
        values[match.group(1)] = int(match.group(2))
    return values


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        supply = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                supply = False
            elif words[0] == "USE" and pin:
                supply = words[1].rstrip(";") in {"POWER", "GROUND"}
            elif words[0] == "RECT" and pin and not supply:
                masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF names; FN is MY and S is R180
MIRRORED_X = {"FN", "S"}                 # DEF names of MY and R180


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def unescape(name):
    return name.replace("\\", "")


# SETTINGS

def read_setup(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_package(path):
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(path).read_text()):
        values[match.group(1)] = int(match.group(2))
    return values


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pin_x": []}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "RECT" and masters[name]["class"] == "BLOCK":
                masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif name and words[0] == "OBS":
                name = name if masters[name]["class"] != "BLOCK" else name
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF

def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        component = {"master": match.group(2), "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][unescape(match.group(1))] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "special": "+ SPECIAL" in entry,
            "layer": layer.group(1) if layer else "",
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        design["nets"][unescape(match.group(1))] = terms

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1)))
    return design


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(0.0, width) * max(0.0, height)


# CHECKS

class Checks:
    def __init__(self):
        self.failures = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            self.failures += 1


def check_utilization(checks, design, masters, floorplan, target):
    for label, layout in (("floorplan", floorplan), ("placed", design)):
        if layout is None:
            continue
        area = 0.0
        for component in layout["components"].values():
            master = masters.get(component["master"])
            if master:
                area += master["width"] * master["height"]
        die = layout["die"]
        core = (die[2] - die[0]) * (die[3] - die[1])
        percent = 100.0 * area / core
        if label == "floorplan":
            checks.judge("utilization/floorplan", abs(percent - 100.0 * target) <= 1.0,
                         f"{percent:.1f}% against {100.0 * target:.0f}% within 1 point")
        else:
            checks.judge("utilization/placed", percent >= 100.0 * target - 1.0,
                         f"{percent:.1f}% (cells, taps and SRAMs over the core)")


def find_srams(design, masters, settings):
    pattern = re.compile(settings["sram_name_pattern"].replace(r"\M", r"\b"))
    srams = {}
    for name, component in design["components"].items():
        if component["master"] != settings["sram_master"]:
            continue
        match = pattern.search(name)
        if match:
            srams[(int(match.group(1)), match.group(2))] = (name, component)
    return srams


def pins_face_east(component, master):
    centre = sum(master["pin_x"]) / max(1, len(master["pin_x"]))
    east_in_r0 = centre > master["width"] / 2
    return east_in_r0 != (component["orient"] in MIRRORED_X)


def check_macros(checks, design, masters, settings):
    srams = find_srams(design, masters, settings)
    checks.judge("macros/found", len(srams) == 8, f"{len(srams)} of 8 SRAMs named by bank and buffer")
    if len(srams) != 8:
        return srams
    master = masters[settings["sram_master"]]
    bottom = min(row[1] for row in design["rows"]) if design["rows"] else design["die"][1]
    channel = float(settings["accumulate_channel"])
    plain_limit = 10.0
    for bank in range(4):
        a_name, a = srams[(bank, "a")]
        b_name, b = srams[(bank, "b")]
        facing = pins_face_east(a, master) and not pins_face_east(b, master) and a["x"] < b["x"]
        checks.judge(f"macros/pair{bank}/orient", facing and a["orient"] == "FN" and b["orient"] == "N",
                     f"A {a['orient']}, B {b['orient']}, pins facing across the channel: {facing}")
        gap = b["x"] - (a["x"] + master["width"])
        checks.judge(f"macros/pair{bank}/channel", abs(gap - channel) <= 0.5, f"{gap:.2f} um against {channel} um")
        on_edge = abs(a["y"] - design["die"][1]) < 0.01 and abs(b["y"] - design["die"][1]) < 0.01
        checks.judge(f"macros/pair{bank}/edge", on_edge, f"south edge at {a['y']:.2f} and {b['y']:.2f} um")
        if bank < 3:
            next_a = srams[(bank + 1, "a")][1]
            plain = next_a["x"] - (b["x"] + master["width"])
            checks.judge(f"macros/plain{bank}", 0.0 <= plain <= plain_limit, f"{plain:.2f} um, at most {plain_limit} um")
    fixed = sum(1 for _, component in srams.values() if component["status"] == "FIXED")
    checks.judge("macros/fixed", fixed == 8, f"{fixed} of 8 SRAMs fixed")
    return srams


def check_keepouts(checks, design, masters, settings, srams):
    if len(srams) != 8:
        return
    master = masters[settings["sram_master"]]
    halo = float(settings["macro_halo"])
    limit = float(settings["accumulate_density"])
    boxes = {key: footprint(component, master) for key, (_, component) in srams.items()}
    cells = []
    for name, component in design["components"].items():
        cell = masters.get(component["master"])
        if cell is None or cell["class"] == "BLOCK":
            continue
        cells.append((name, footprint(component, cell), cell["class"]))

    intruders = 0
    for box in boxes.values():
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders += sum(1 for _, cell, _ in cells if overlap(cell, halo_box) > 1e-6)
    checks.judge("keepouts/halo", intruders == 0, f"{intruders} cells within {halo} um of an SRAM")

    for bank in range(4):
        a, b = boxes[(bank, "a")], boxes[(bank, "b")]
        region = (a[2] + halo, a[1], b[0] - halo, a[3] + halo)
        area = (region[2] - region[0]) * (region[3] - region[1])
        used = sum(overlap(cell, region) for _, cell, _ in cells)
        density = 100.0 * used / area
        checks.judge(f"keepouts/accumulate{bank}", density < 60.0,
                     f"{density:.1f}% (set {limit:.0f}%, at most 60% for the ECO)")
        if bank < 3:
            next_a = boxes[(bank + 1, "a")]
            plain = (b[2], b[1], next_a[0], b[3])
            inside = sum(1 for _, cell, _ in cells if overlap(cell, plain) > 1e-6)
            checks.judge(f"keepouts/plain{bank}", inside == 0, f"{inside} cells in the plain channel")


def check_pins(checks, design, settings):
    die = design["die"]
    edge = settings["pin_edge"]
    coordinate = {"top": ("y", die[3]), "bottom": ("y", die[1]), "left": ("x", die[0]), "right": ("x", die[2])}[edge]
    layer = settings["pin_layer_vertical"] if edge in {"top", "bottom"} else settings["pin_layer_horizontal"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin[coordinate[0]] is None or abs(pin[coordinate[0]] - coordinate[1]) > 0.1 or pin["layer"] != layer:
            wrong.append(name)
    signal = sum(1 for pin in design["pins"].values() if not pin["special"])
    checks.judge("pins/edge", not wrong, f"{signal - len(wrong)} of {signal} signal pins on the {edge} edge in {layer}"
                 + (f", not {', '.join(wrong[:3])}" if wrong else ""))


def check_layers(checks, design, settings, limits):
    top = limits.get("routing", {}).get("top_layer", settings["top_signal_layer"])
    checks.judge("layers/setting", settings["top_signal_layer"] == top,
                 f"flow top layer {settings['top_signal_layer']}, specification {top}")
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        checks.judge(f"layers/{key}", layer_number(highest) <= layer_number(top), f"{settings[key]} within M1-{top}")
    pins = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    checks.judge("layers/pins", all(layer_number(layer) <= layer_number(top) for layer in pins),
                 f"signal pins on {', '.join(sorted(pins))}")
    supply = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    checks.judge("layers/supply_pins", supply == {settings["power_pin_layer"]},
                 f"supply pins on {', '.join(sorted(supply))}")
    checks.judge("layers/grid", all(layer_number(layer) <= layer_number(top) for layer in design["special_layers"]),
                 f"grid on {', '.join(sorted(design['special_layers'], key=layer_number))}")


def check_chains(checks, design, settings, package, chain_file):
    chains = defaultdict(list)
    domains = defaultdict(set)
    for line in Path(chain_file).read_text().splitlines()[1:]:
        chain, order, domain, instance = line.split()
        chains[int(chain)].append((int(order), unescape(instance)))
        domains[int(chain)].add(domain)
    expected = package.get("TILE_SCAN_CHAINS") if settings["design"] == "bct_tile" else None
    expected = expected or len([pin for pin in design["pins"] if pin.startswith("scan_in[")])
    checks.judge("chains/count", len(chains) == expected, f"{len(chains)} chains, {expected} expected")

    limit = int(settings["scan_max_flops"])
    longest = max((len(members) for members in chains.values()), default=0)
    checks.judge("chains/length", longest <= limit, f"longest {longest} flops, at most {limit}")
    checks.judge("chains/domains", all(len(names) == 1 for names in domains.values()), "one clock domain a chain")

    listed = [instance for members in chains.values() for _, instance in members]
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in design["components"].items()
                   if re.match(r"DFFH", component["master"])]
    checks.judge("chains/members", set(listed) == scan_flops and len(listed) == len(set(listed)),
                 f"{len(listed)} listed, {len(scan_flops)} scan flops in the layout")
    checks.judge("chains/replaced", not plain_flops, f"{len(plain_flops)} flops without scan")

    net_of = {}
    driver = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            if pin == "Y":
                driver[net] = instance

    # Repair may buffer a scan net, so a link is followed back through buffers and inverter pairs.
    def origin(net):
        inversions = 0
        while net in driver:
            master = design["components"].get(driver[net], {}).get("master", "")
            if not re.match(r"(BUF|HB|INV)", master):
                break
            inversions += master.startswith("INV")
            net = net_of.get((driver[net], "A"))
        return net, inversions % 2

    broken = 0
    patterns = settings.get("scan_not_last", "").split()
    ends_on_sync = 0
    for chain, members in chains.items():
        ordered = [instance for _, instance in sorted(members)]
        source = net_of.get(("PIN", f"scan_in[{chain}]"))
        for instance in ordered:
            if origin(net_of.get((instance, "SI"))) != (source, 0):
                broken += 1
            source = net_of.get((instance, "QN"))
        if origin(net_of.get(("PIN", f"scan_out[{chain}]"))) != (source, 0):
            broken += 1
        if ordered and any(re.fullmatch(pattern.replace("*", ".*"), ordered[-1]) for pattern in patterns):
            ends_on_sync += 1
    checks.judge("chains/stitched", broken == 0, f"{broken} broken links between scan_in, the flops and scan_out")
    checks.judge("chains/ends", ends_on_sync == 0, f"{ends_on_sync} chains end on a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--package", default="rtl/bct_pkg.sv")
    parser.add_argument("--limits")
    args = parser.parse_args()

    settings = read_setup(args.setup)
    masters = read_lef(args.lef)
    design = read_def(args.def_path)
    floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
    package = read_package(args.package)
    limits_path = Path(args.limits or f"signoff/{args.level}.limits.toml")
    limits = tomllib.loads(limits_path.read_text()) if limits_path.exists() else {}

    checks = Checks()
    check_utilization(checks, design, masters, floorplan, float(settings["utilization"]))
    srams = check_macros(checks, design, masters, settings)
    check_keepouts(checks, design, masters, settings, srams)
    check_pins(checks, design, settings)
    check_layers(checks, design, settings, limits)
    check_chains(checks, design, settings, package, args.chains)
    print(f"{checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
