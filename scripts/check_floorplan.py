#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

MIRRORED_X = {"FN", "S"}                 # DEF names of MY and R180
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
CHANNEL_LIMIT = 10.0                     # plain channels between partitions, um
EXPECTED_CHAINS = {"bct_tile": "TILE_SCAN_CHAINS", "bct_fit": "FIT_SCAN_CHAINS", "bct": "OWN_SCAN_CHAINS"}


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
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pin_x": [], "pin_y": []}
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
                masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF

def polygon_area(points):
    twice = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2.0


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA((?: \( \S+ \S+ \))+) ;", text).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (\S+) (\S+) \)", corners)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    design["outline"] = points
    design["die"] = [min(xs), min(ys), max(xs), max(ys)]
    design["core_area"] = polygon_area(points)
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


def notch_corner(design):
    left, bottom, right, top = design["die"]
    for x, y in design["outline"]:
        if x not in (left, right) and y not in (bottom, top):
            return x, y
    return None


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(0.0, width) * max(0.0, height)


def cell_area(layout, masters):
    area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master:
            area += master["width"] * master["height"]
    return area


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
        percent = 100.0 * cell_area(layout, masters) / layout["core_area"]
        if label == "floorplan":
            checks.judge("utilization/floorplan", abs(percent - 100.0 * target) <= 1.0,
                         f"{percent:.1f}% against {100.0 * target:.0f}% within 1 point")
        else:
            checks.judge("utilization/placed", percent >= 100.0 * target - 1.0,
                         f"{percent:.1f}% (cells, taps and SRAMs over the core)")


def check_outline(checks, design, masters, settings):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    ratio = float(settings["aspect_ratio"])
    checks.judge("outline/aspect", abs(height / width - ratio) <= 0.01 * ratio,
                 f"{width:.3f} x {height:.3f} um, height over width {height / width:.4f} against {ratio}")
    corner = notch_corner(design)
    expected = (left + width / 2, bottom + height / 2)
    near = corner is not None and abs(corner[0] - expected[0]) <= 0.1 and abs(corner[1] - expected[1]) <= 0.3
    checks.judge("outline/notch", len(design["outline"]) == 6 and near,
                 f"{len(design['outline'])} corners, inner corner at {corner}, north-east quarter at "
                 f"({expected[0]:.3f}, {expected[1]:.3f})")
    percent = 100.0 * cell_area(design, masters) / design["core_area"]
    checks.judge("utilization/placed", percent <= 100.0,
                 f"{percent:.1f}% (cells, taps and partitions over the L-shaped core of "
                 f"{design['core_area']:.1f} um2)")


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
    channel = float(settings["accumulate_channel"])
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
            checks.judge(f"macros/plain{bank}", 0.0 <= plain <= CHANNEL_LIMIT,
                         f"{plain:.2f} um, at most {CHANNEL_LIMIT} um")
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


# The pin edge of a partition is the side where its signal pins lie, after its orientation.
def pin_edge(component, master):
    centre_y = sum(master["pin_y"]) / max(1, len(master["pin_y"]))
    north_in_r0 = centre_y > master["height"] / 2
    flipped = component["orient"] in {"FS", "S"}
    return "north" if north_in_r0 != flipped else "south"


def check_partitions(checks, design, masters, settings):
    south_names = settings["tile_names"].split()
    names = south_names + [settings["north_tile"], settings["fit_name"]]
    found = {name: design["components"].get(name) for name in names}
    missing = [name for name, component in found.items() if component is None]
    checks.judge("partitions/found", not missing, f"{len(names) - len(missing)} of {len(names)} partitions"
                 + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return
    boxes = {name: footprint(component, masters[component["master"]]) for name, component in found.items()}
    fixed = sum(1 for component in found.values() if component["status"] == "FIXED")
    checks.judge("partitions/fixed", fixed == len(names), f"{fixed} of {len(names)} partitions fixed")

    for name in south_names:
        component = found[name]
        edge = pin_edge(component, masters[component["master"]])
        checks.judge(f"partitions/{name}", component["orient"] == DEF_ORIENT["R0"] and edge == "north",
                     f"{component['orient']} at ({component['x']:.3f}, {component['y']:.3f}), pin edge {edge}")
    rows = {round(boxes[name][1], 2) for name in south_names}
    checks.judge("partitions/south_row", len(rows) == 1, f"south tiles on y {', '.join(map(str, sorted(rows)))}")
    for west, east in zip(south_names, south_names[1:]):
        gap = boxes[east][0] - boxes[west][2]
        checks.judge(f"channels/{west}-{east}", 0.0 <= gap <= CHANNEL_LIMIT,
                     f"{gap:.3f} um, at most {CHANNEL_LIMIT} um")

    north = settings["north_tile"]
    component = found[north]
    edge = pin_edge(component, masters[component["master"]])
    west_most = min(boxes[name][0] for name in south_names)
    checks.judge(f"partitions/{north}", component["orient"] == DEF_ORIENT["MX"] and edge == "south"
                 and abs(boxes[north][0] - west_most) < 0.1,
                 f"{component['orient']} at ({component['x']:.3f}, {component['y']:.3f}), pin edge {edge}")
    central = boxes[north][1] - max(boxes[name][3] for name in south_names)
    checks.judge("channels/central", 0.0 <= central <= CHANNEL_LIMIT,
                 f"{central:.3f} um between the south tiles and {north}, at most {CHANNEL_LIMIT} um")

    fit = settings["fit_name"]
    gap = boxes[fit][0] - boxes[north][2]
    corner = notch_corner(design)
    inside = corner is not None and boxes[fit][2] <= corner[0] and boxes[fit][1] >= corner[1] - 0.1
    checks.judge(f"partitions/{fit}", found[fit]["orient"] == "N" and 0.0 <= gap <= CHANNEL_LIMIT
                 and inside, f"{found[fit]['orient']}, {gap:.3f} um east of {north}, west of and above the "
                 f"notch's inner corner: {inside}")


def expected_side(name, sides):
    for pattern, side in sides:
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
            return side
    return None


def check_pins(checks, design, settings):
    words = settings.get("pin_sides", f"* {settings.get('pin_edge', '')}").split()
    sides = list(zip(words[0::2], words[1::2]))
    left, bottom, right, top = design["die"]
    corner = notch_corner(design)
    vertical = settings["pin_layer_vertical"]
    horizontal = settings["pin_layer_horizontal"]

    def on_side(pin, side):
        x, y = pin["x"], pin["y"]
        if x is None:
            return False
        if side == "top":
            return abs(y - top) <= 0.1 and pin["layer"] == vertical
        if side == "bottom":
            return abs(y - bottom) <= 0.1 and pin["layer"] == vertical
        if side == "left":
            return abs(x - left) <= 0.1 and pin["layer"] == horizontal
        if side == "right":
            return abs(x - right) <= 0.1 and pin["layer"] == horizontal
        if side == "notch" and corner:
            up_edge = abs(x - corner[0]) <= 0.1 and y >= corner[1] and pin["layer"] == horizontal
            along_edge = abs(y - corner[1]) <= 0.1 and x >= corner[0] and pin["layer"] == vertical
            return up_edge or along_edge
        return False

    counts = Counter()
    wrong = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = expected_side(name, sides)
        counts[side] += 1
        if side is None or not on_side(pin, side):
            wrong[side].append(name)
    for side in sorted(counts, key=str):
        bad = wrong[side]
        layer = vertical if side in {"top", "bottom"} else horizontal if side in {"left", "right"} else \
            f"{horizontal} and {vertical}"
        checks.judge(f"pins/{side}", not bad, f"{counts[side] - len(bad)} of {counts[side]} signal pins on the "
                     f"{side} edge in {layer}" + (f", not {', '.join(bad[:3])}" if bad else ""))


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
    supply_top = limits.get("routing", {}).get("top_supply_layer", top)
    checks.judge("layers/grid", all(layer_number(layer) <= layer_number(supply_top)
                                    for layer in design["special_layers"]),
                 f"grid on {', '.join(sorted(design['special_layers'], key=layer_number))} within M1-{supply_top}")


def check_chains(checks, design, settings, package, chain_file):
    chains = defaultdict(list)
    domains = defaultdict(set)
    for line in Path(chain_file).read_text().splitlines()[1:]:
        chain, order, domain, instance = line.split()
        chains[int(chain)].append((int(order), unescape(instance)))
        domains[int(chain)].add(domain)
    expected = package.get(EXPECTED_CHAINS.get(settings["design"], ""))
    expected = expected or len([pin for pin in design["pins"] if pin.startswith("scan_in[")])
    checks.judge("chains/count", len(chains) == expected, f"{len(chains)} chains, {expected} expected")

    limit = int(settings["scan_max_flops"])
    longest = max((len(members) for members in chains.values()), default=0)
    checks.judge("chains/length", longest <= limit, f"longest {longest} flops, at most {limit}")
    checks.judge("chains/domains", all(len(names) == 1 for names in domains.values()), "one clock domain a chain")
    if "scan_domains" in settings:
        words = settings["scan_domains"].split()
        wanted = {domain: int(count) for domain, count in zip(words[0::2], words[1::2])}
        found = Counter(next(iter(names)) for names in domains.values() if len(names) == 1)
        checks.judge("chains/split", dict(found) == wanted,
                     ", ".join(f"{count} on {domain}" for domain, count in sorted(found.items()))
                     + f", {', '.join(f'{count} on {domain}' for domain, count in sorted(wanted.items()))} expected")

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
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                break
            inversions += master.startswith(("INV", "CKINV"))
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
    if "utilization" in settings:
        check_utilization(checks, design, masters, floorplan, float(settings["utilization"]))
    else:
        check_outline(checks, design, masters, settings)
    if "sram_master" in settings:
        srams = check_macros(checks, design, masters, settings)
        check_keepouts(checks, design, masters, settings, srams)
    if "tile_master" in settings:
        check_partitions(checks, design, masters, settings)
    check_pins(checks, design, settings)
    check_layers(checks, design, settings, limits)
    check_chains(checks, design, settings, package, args.chains)
    print(f"{checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
