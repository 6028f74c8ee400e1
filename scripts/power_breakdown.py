#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_RATE = 2.7027e9                    # clk_core toggles per second in the workload
TOLERANCE_MW = 0.01
MACROS = {"fakeregfile_128x64", "bct_tile", "bct_fit"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
ICG = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(\d+)(p\d+)?[A-Za-z]*_ASAP7")

# UNITS BY REGISTER NAME
# The first pattern that matches a register, clock gate or synchronizer name gives its unit.
UNITS = {
    "bct_tile": [
        ("port registers", r"^(\w+_port|rst_n_port)\["),
        ("port registers", r"^\w+_port\$"),
        ("configuration registers", r"^(thresholds|step|reference_x|reference_y)\[|^u_config_gate\."),
        ("beat FIFO", r"^u_fifo\.|^ev_ready\$"),
        ("split", r"^u_split\."),
        ("bank queues", r"^g_bank\[\d+\]\.u_queue\."),
        ("accumulate", r"^g_bank\[\d+\]\.u_accumulate\."),
        ("stream", r"^u_stream\."),
        ("lanes", r"^g_lane\[\d+\]\.u_lane\."),
        ("zone shadow", r"^u_shadow\."),
        ("buffer role", r"^(accumulate_b|ctl_ready)\$"),
    ],
    "bct_fit": [
        ("input registers", r"^(arrival|arrived)\[|^(reset_n|ctl_idle)\$"),
        ("FIFOs", r"^g_fifo\[\d+\]\.u_fifo\."),
        ("score", r"^u_score\."),
        ("peak", r"^u_peak\."),
        ("center", r"^u_center\."),
        ("configuration", r"^(weight|step)\[|^u_config_gate\."),
    ],
    "bct": [
        ("ingress", r"^u_ingress\."),
        ("sequencer", r"^u_sequencer\."),
        ("result", r"^u_result\."),
        ("register block", r"^u_reg_(block|port)\."),
        ("shift", r"^u_shift\."),
        ("channel pipelines", r"^(g_channel\[\d+\]\.|u_(ctr|ready|permit|idle)_pipe\.)"),
        ("resets", r"^u_(core|reg)_reset_sync\.|^(logic|partition|fit)_rst_q\$|^tile_rst_q\["),
    ],
}
LEVEL_NAMES = {"bct_tile": "tile", "bct_fit": "fit", "bct": "top"}
SPARE_ROW = "spare cells"
TIE_ROW = "tie cells"
PHYSICAL_ROW = "fillers and taps"
TREE_ROW = "clock tree"
GATE_ROW = "clock gates"
FEED_ROW = "port feedthroughs"


def fail(message):
    raise SystemExit(f"FAIL {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


def read_tsv(path, columns):
    rows = []
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{line_number}: {len(fields)} fields, expected {len(columns)}: {line.strip()!r}")
            rows.append(fields)
    if not rows:
        fail(f"{path}: no rows")
    return rows


# SIGN-OFF RUN
def read_run(folder, dump):
    folder = Path(folder)
    dump = Path(dump)
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{folder / 'report.json'}: no figure {key}")
    top = report.get("top")
    if top not in UNITS:
        fail(f"{folder / 'report.json'}: top {top!r} is none of {sorted(UNITS)}")
    run = {"folder": folder, "top": top, "figures": {key: figures[key] for key in keys}}

    # INSTANCE POWER
    path = folder / "power" / "instances.tsv"
    instances = {}
    for name, cell, *values in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                              "total_w"]):
        internal, switching, leakage, total = (1000 * number(value, f"{path} {name}") for value in values)
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            fail(f"{path}: {name}: the parts do not add up to its total")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    run["instances"] = instances

    # SIGN-OFF GROUPS
    path = folder / "power" / "clocks.log"
    clock, sequential = set(), set()
    finished = False
    for line in need(path).open():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            (clock if fields[1] == "clock" else sequential).add(fields[2])
        elif len(fields) == 4 and fields[0] == "CLOCK":
            pass
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}: unparsed line {line.strip()!r}")
    if not finished:
        fail(f"{path}: the grouping script did not finish")
    for name in clock | sequential:
        if name not in instances:
            fail(f"{path}: {name} is not in the instance table")
    run["clock"] = clock
    run["sequential"] = sequential

    # ACTIVITY
    path = folder / "activity" / "activity.tcl"
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    tail = False
    for line_number, line in enumerate(need(path).open(), 1):
        line = line.rstrip("\n")
        if tail:
            continue
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), f"{path}:{line_number}"), number(match.group(3), f"{path}:{line_number}"))
        elif line.startswith("foreach "):
            tail = True
        else:
            fail(f"{path}:{line_number}: unparsed line {line!r}")
    if activity.get("clk_core", (0,))[0] != CLOCK_RATE:
        fail(f"{path}: clk_core toggles {activity.get('clk_core')}, expected {CLOCK_RATE:g} per second")
    run["activity"] = activity

    # CONNECTIVITY
    path = dump / "pins.tsv"
    pins = defaultdict(list)
    ports = {}
    for name, cell, pin, direction, net in read_tsv(path, ["instance", "cell", "pin", "direction", "net"]):
        if direction not in ("input", "output"):
            fail(f"{path}: {name}/{pin} has direction {direction}")
        if cell == "PORT":
            ports[name] = (direction, net)
            continue
        if name not in instances:
            fail(f"{path}: {name} is not in the instance table of {folder}")
        if instances[name]["cell"] != cell:
            fail(f"{path}: {name} is {cell}, and {instances[name]['cell']} in the instance table")
        pins[name].append((pin, direction, net))
    for name, row in instances.items():
        if name not in pins and not PHYSICAL.match(row["cell"]) and row["total"] != 0:
            fail(f"{path}: {name} ({row['cell']}) has power and no pins in the netlist")
    run["pins"] = pins
    run["ports"] = ports

    # SLOW-CORNER LEAKAGE
    path = dump / "leakage.tsv"
    slow = {}
    for name, cell, leakage in read_tsv(path, ["instance", "cell", "leakage_w"]):
        if name not in instances:
            fail(f"{path}: {name} is not in the instance table of {folder}")
        slow[name] = 1000 * number(leakage, f"{path} {name}")
    for name in pins:
        if name not in slow:
            fail(f"{path}: no leakage for {name}")
    run["slow"] = slow
    return run


# UNIT OF A NAMED REGISTER
def register_unit(top, name):
    for unit, pattern in UNITS[top]:
        if re.search(pattern, name):
            return unit
    return None


def classify(run):
    top = run["top"]
    kinds = {}
    units = {}
    for name, row in run["instances"].items():
        cell = row["cell"]
        if cell in MACROS:
            kinds[name] = "macro"
        elif name.startswith("spare_"):
            kinds[name] = "spare"
            units[name] = SPARE_ROW
        elif PHYSICAL.match(cell):
            kinds[name] = "physical"
            units[name] = PHYSICAL_ROW
        elif TIE.match(cell):
            kinds[name] = "tie"
            units[name] = TIE_ROW
        elif ICG.match(cell):
            unit = register_unit(top, name)
            if unit is None:
                fail(f"{top}: clock gate {name} belongs to no unit")
            kinds[name] = "gate"
            units[name] = unit
        elif name in run["clock"]:
            kinds[name] = "tree"
        elif name in run["sequential"]:
            unit = register_unit(top, name)
            if unit is None:
                fail(f"{top}: register {name} ({cell}) belongs to no unit")
            kinds[name] = "register"
            units[name] = unit
        else:
            kinds[name] = "logic"
    run["kinds"] = kinds
    run["units"] = units


# CONNECTIVITY RULE
# A cell goes to the units of the registers that its output cone reaches first, weighted by the sink
# pins on the way. Where the cone reaches only ports, macros or nothing, the cell goes backward to
# the registers that feed it. What neither reaches is a port feedthrough.
def attribute(run):
    kinds, units, pins = run["kinds"], run["units"], run["pins"]
    drivers = {}
    sinks = defaultdict(list)
    for name, connections in pins.items():
        for pin, direction, net in connections:
            if net == "-":
                continue
            if direction == "output":
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    for port, (direction, net) in run["ports"].items():
        if direction == "input":
            drivers[net] = None
        else:
            sinks[net].append((None, port))
    run["drivers"] = drivers
    run["sinks"] = sinks

    through = {"logic"}
    forward = {}
    backward = {}

    def walk(start, memo, step, endpoint):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            neighbours = step(name)
            if not expanded:
                memo_pending = [other for other in neighbours if other is not None and kinds.get(other) in through
                                and other not in memo]
                stack.append((name, True))
                for other in memo_pending:
                    stack.append((other, False))
                continue
            total = defaultdict(float)
            count = 0
            for other in neighbours:
                count += 1
                if other is not None and kinds.get(other) in through:
                    share = memo.get(other, {})
                else:
                    share = endpoint(other)
                for unit, weight in share.items():
                    total[unit] += weight
            memo[name] = {unit: weight / count for unit, weight in total.items()} if count else {}

    def fanout(name):
        return [sink for pin, direction, net in pins[name] if direction == "output"
                for sink, _ in sinks.get(net, [])]

    def fanin(name):
        result = []
        for pin, direction, net in pins[name]:
            if direction == "input" and net != "-" and net in drivers:
                driver = drivers[net]
                if driver is not None and kinds.get(driver) == "tie":
                    continue
                result.append(driver)
        return result

    def register_end(other):
        if other is not None and kinds.get(other) in ("register", "gate"):
            return {units[other]: 1.0}
        return {None: 1.0}

    logic = [name for name, kind in kinds.items() if kind == "logic"]
    for name in logic:
        walk(name, forward, fanout, register_end)
    for name in logic:
        walk(name, backward, fanin, register_end)

    shares = {}
    how = {}
    for name in logic:
        for rule, memo in (("forward", forward), ("backward", backward)):
            share = {unit: weight for unit, weight in memo[name].items() if unit is not None and weight > 0}
            if share:
                scale = sum(share.values())
                shares[name] = {unit: weight / scale for unit, weight in share.items()}
                how[name] = rule if len(share) == 1 else "split"
                break
        else:
            shares[name] = {FEED_ROW: 1.0}
            how[name] = "guessed"
    run["shares"] = shares
    run["how"] = how

    # Tree buffers are shared out in the same way between the clock pins that they reach.
    through = {"tree"}
    tree = {}
    for name, kind in kinds.items():
        if kind == "tree":
            walk(name, tree, fanout, lambda other: {units.get(other, run["instances"].get(other, {}).get("cell"))
                                                    if other is not None else None: 1.0})
    run["tree_shares"] = tree


# CLOCK PINS
# A register's clock-pin power is its master's energy per clock cycle, read off the registers of that
# master whose data, scan and output pins never toggle in the workload, times its own clock rate.
def clock_pins(run):
    activity = run["activity"]
    energies = defaultdict(list)
    rates = {}
    for name, kind in run["kinds"].items():
        if kind != "register":
            continue
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            fail(f"{run['top']}: no activity on {name}.CLK")
        rates[name] = clock[0]
        data = [activity.get(f"{name}.{pin}", (None,))[0] for pin, direction, _ in run["pins"][name] if pin != "CLK"]
        if None in data:
            fail(f"{run['top']}: {name} has a pin without activity")
        if clock[0] > 0 and not any(data):
            energies[run["instances"][name]["cell"]].append(run["instances"][name]["internal"] / (clock[0] / 2))
    # A master without an idle register takes the least energy seen on any of its registers, which
    # bounds its clock-pin energy from above.
    least = defaultdict(list)
    for name, rate in rates.items():
        if rate > 0:
            least[run["instances"][name]["cell"]].append(run["instances"][name]["internal"] / (rate / 2))
    estimates = {}
    bounded = 0
    for name, rate in rates.items():
        cell = run["instances"][name]["cell"]
        if cell in energies:
            energy = statistics.median(energies[cell])
        elif cell in least:
            energy = min(least[cell])
            bounded += 1
        else:
            fail(f"{run['top']}: {name} ({cell}) is never clocked, so no clock-pin energy can be read for it")
        estimates[name] = min(energy * rate / 2, run["instances"][name]["internal"])
    spread = {}
    for cell, values in energies.items():
        middle = statistics.median(values)
        spread[cell] = (len(values), min(values) / middle - 1, max(values) / middle - 1)
    run["clock_pin_bounded"] = bounded
    run["clock_pin"] = estimates
    run["clock_rate"] = rates
    run["clock_pin_spread"] = spread


# GATES AND THE REGISTERS BEHIND THEM
def gating(run):
    kinds, pins, drivers = run["kinds"], run["pins"], run["drivers"]
    behind = {}
    for name, kind in kinds.items():
        if kind != "register":
            continue
        net = next((net for pin, _, net in pins[name] if pin == "CLK"), None)
        gate = None
        seen = 0
        while net in drivers and drivers[net] is not None and seen < 100:
            driver = drivers[net]
            if kinds.get(driver) == "gate":
                gate = driver
                break
            if kinds.get(driver) != "tree":
                break
            net = next((net for pin, direction, net in pins[driver] if direction == "input"), None)
            seen += 1
        behind[name] = gate
    run["behind"] = behind


def check(label, value, expected):
    if abs(value - expected) > TOLERANCE_MW:
        fail(f"{label}: {value:.4f} mW here, {expected:.4f} mW in the sign-off report")


def level_tables(run):
    top, instances, kinds, units = run["top"], run["instances"], run["kinds"], run["units"]
    figures = run["figures"]
    level = LEVEL_NAMES[top]
    order = [unit for unit, _ in UNITS[top]]
    order = list(dict.fromkeys(order)) + [FEED_ROW, TREE_ROW, GATE_ROW, SPARE_ROW, TIE_ROW, PHYSICAL_ROW]
    parts = ("internal", "switching", "leakage", "total")

    # CELL POWER BY UNIT
    rows = defaultdict(lambda: dict.fromkeys(parts, 0.0))
    registers = defaultdict(lambda: dict.fromkeys(parts + ("count", "clock_pin"), 0.0))
    how = defaultdict(float)
    groups = defaultdict(float)
    for name, row in instances.items():
        kind = kinds[name]
        if kind == "macro":
            continue
        if kind == "tree":
            share = {TREE_ROW: 1.0}
        elif kind == "gate":
            share = {GATE_ROW: 1.0}
        elif kind == "logic":
            share = run["shares"][name]
            how[run["how"][name]] += row["total"]
        else:
            share = {units[name]: 1.0}
        for unit, weight in share.items():
            for part in parts:
                rows[unit][part] += weight * row[part]
        if kind == "register":
            for part in parts:
                registers[units[name]][part] += row[part]
            registers[units[name]]["count"] += 1
            registers[units[name]]["clock_pin"] += run["clock_pin"][name]
        group = "clock" if name in run["clock"] else "sequential" if name in run["sequential"] else "combinational"
        groups[group] += row["total"]
    cells = sum(row["total"] for row in rows.values())
    check(f"{top} cells", cells, figures["power_mw"] - figures["macro_power_mw"])
    for group in ("clock", "sequential", "combinational"):
        check(f"{top} {group} group", groups[group], figures[f"{group}_power_mw"])
    for unit in rows:
        if unit not in order:
            fail(f"{top}: unit {unit} has no place in the table")

    out = []
    out.append(heading(f"Cell power of the {level} ({top})"))
    table = [["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]]
    for unit in order:
        if unit in rows:
            row = rows[unit]
            table.append([unit, f"{row['internal']:.3f}", f"{row['switching']:.3f}", f"{row['leakage']:.4f}",
                          f"{row['total']:.3f}", percent(row["total"], cells)])
    total = {part: sum(row[part] for row in rows.values()) for part in parts}
    table.append(["cells in all", f"{total['internal']:.3f}", f"{total['switching']:.3f}",
                  f"{total['leakage']:.4f}", f"{total['total']:.3f}", "100.0 %"])
    out.append(list_table(table))
    logic = sum(how.values())
    out.append(f"Of the {logic:.3f} mW of combinational cells, the forward rule gave "
               f"{percent(how['forward'], logic)} to one unit, {percent(how['split'], logic)} was split between "
               f"units, {percent(how['backward'], logic)} went backward to one unit and "
               f"{percent(how['guessed'], logic)} reached no register either way.\n")

    # CLOCK NETWORK
    out.append(heading(f"Clock network of the {level}"))
    table = [["Part", "Cells", "Power (mW)", "Share of cells' power"]]
    tree = [name for name, kind in kinds.items() if kind == "tree"]
    leaves = [name for name in tree if "leaf" in name]
    for label, names in (("tree buffers, leaf", leaves), ("tree buffers, above the leaves",
                                                          [name for name in tree if name not in leaves])):
        power = sum(instances[name]["total"] for name in names)
        table.append([label, str(len(names)), f"{power:.3f}", percent(power, cells)])
    gates = [name for name, kind in kinds.items() if kind == "gate"]
    for unit in order:
        names = [name for name in gates if units[name] == unit]
        if names:
            power = sum(instances[name]["total"] for name in names)
            table.append([f"clock gates, {unit}", str(len(names)), f"{power:.3f}", percent(power, cells)])
    pin_power = defaultdict(float)
    pin_count = defaultdict(int)
    for name, kind in kinds.items():
        if kind == "register":
            pin_power[units[name]] += run["clock_pin"][name]
            pin_count[units[name]] += 1
    for unit in order:
        if unit in pin_power:
            table.append([f"register clock pins, {unit}", str(pin_count[unit]), f"{pin_power[unit]:.3f}",
                          percent(pin_power[unit], cells)])
    network = sum(instances[name]["total"] for name in tree + gates)
    check(f"{top} clock group", network, figures["clock_power_mw"])
    table.append(["tree and gates (the sign-off's clock group)", str(len(tree) + len(gates)), f"{network:.3f}",
                  percent(network, cells)])
    table.append(["register clock pins in all", str(sum(pin_count.values())), f"{sum(pin_power.values()):.3f}",
                  percent(sum(pin_power.values()), cells)])
    out.append(list_table(table))
    spread = run["clock_pin_spread"]
    low = min(values[1] for values in spread.values())
    high = max(values[2] for values in spread.values())
    idle = sum(values[0] for values in spread.values())
    out.append(f"The clock-pin energy was read from {idle} idle registers of {len(spread)} masters. Against each "
               f"master's median, single registers lay from {100 * low:+.1f} % to {100 * high:+.1f} %. "
               f"{run['clock_pin_bounded']} registers of masters without an idle register took the least energy "
               f"seen on their master, an upper bound.\n")

    # TREE BY UNIT
    table = [["Clock sinks of", "Leaf buffers' power (mW)", "All tree buffers' power (mW)"]]
    by_unit = defaultdict(lambda: [0.0, 0.0])
    for name in tree:
        for unit, weight in run["tree_shares"][name].items():
            by_unit[unit if unit in order else str(unit)][1] += weight * instances[name]["total"]
            if name in leaves:
                by_unit[unit if unit in order else str(unit)][0] += weight * instances[name]["total"]
    for unit in order + sorted(set(by_unit) - set(order)):
        if unit in by_unit:
            table.append([unit, f"{by_unit[unit][0]:.3f}", f"{by_unit[unit][1]:.3f}"])
    out.append(list_table(table))

    # LEAF BUFFERS
    sinks = run["sinks"]
    table = [["Tree buffer master", "Leaf buffers", "Upper buffers", "Sinks per leaf (mean)",
              "Sinks per leaf (range)", "Power (mW)"]]
    masters = defaultdict(list)
    for name in tree:
        masters[instances[name]["cell"]].append(name)
    for cell in sorted(masters):
        names = masters[cell]
        leaf = [name for name in names if name in leaves]
        counts = [sum(len(sinks.get(net, [])) for pin, direction, net in run["pins"][name] if direction == "output")
                  for name in leaf]
        power = sum(instances[name]["total"] for name in names)
        table.append([cell, str(len(leaf)), str(len(names) - len(leaf)),
                      f"{statistics.mean(counts):.1f}" if counts else "",
                      f"{min(counts)} to {max(counts)}" if counts else "", f"{power:.3f}"])
    out.append(list_table(table))

    # GATING AS BUILT
    out.append(heading(f"Clock gating of the {level}"))
    table = [["Unit", "Registers", "Behind a gate", "Share"]]
    for unit in order:
        names = [name for name, kind in kinds.items() if kind == "register" and units[name] == unit]
        if names:
            gated = sum(1 for name in names if run["behind"][name])
            table.append([unit, str(len(names)), str(gated), percent(gated, len(names))])
    out.append(list_table(table))
    table = [["Clock gate", "Unit", "ENA duty", "GCLK over CLK", "Registers"]]
    driven = defaultdict(int)
    for name, gate in run["behind"].items():
        if gate:
            driven[gate] += 1
    activity = run["activity"]
    for name in sorted(gates, key=natural):
        enable = activity.get(f"{name}.ENA")
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if enable is None or clock is None or gated is None:
            fail(f"{top}: no activity on the pins of {name}")
        ratio = gated[0] / clock[0] if clock[0] else 0.0
        table.append([f"``{name}``", units[name], f"{enable[1]:.4f}", f"{ratio:.4f}", str(driven[name])])
    out.append(list_table(table))

    # HELD REGISTERS ON A FREE CLOCK
    table = [["Unit", "Registers on a free clock", "Of them held (Q below 1e-3 per cycle)",
              "Their power (mW)", "Their clock pins (mW)"]]
    cycle = CLOCK_RATE / 2
    for unit in order:
        names = [name for name, kind in kinds.items() if kind == "register" and units[name] == unit
                 and run["clock_rate"][name] >= CLOCK_RATE * 0.999]
        if not names:
            continue
        held = [name for name in names if output_rate(run, name) < 1e-3 * cycle]
        table.append([unit, str(len(names)), str(len(held)), f"{sum(instances[n]['total'] for n in held):.3f}",
                      f"{sum(run['clock_pin'][n] for n in held):.3f}"])
    out.append(heading(f"Held registers on a free clock, {level}"))
    out.append(list_table(table))

    # LEAKAGE BY VT
    out.append(heading(f"Leakage of the {level} by threshold voltage"))
    table = [["Cells", "Instances", "TT (mW)", "TT share", "SS 100 C (mW)", "SS share"]]
    flavours = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in instances.items():
        kind = kinds[name]
        if kind == "physical":
            continue
        if row["cell"] == "fakeregfile_128x64":
            key = "SRAMs (typical-only model)"
        elif kind == "macro":
            continue
        else:
            match = VT.search(row["cell"])
            if not match:
                fail(f"{top}: no threshold voltage in the master {row['cell']}")
            key = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)]
        if name not in run["slow"]:
            fail(f"{top}: no slow-corner leakage for {name}")
        flavours[key][0] += 1
        flavours[key][1] += row["leakage"]
        flavours[key][2] += run["slow"][name]
    cell_keys = [key for key in ("RVT", "LVT", "SLVT") if key in flavours]
    typical = sum(flavours[key][1] for key in cell_keys)
    slow = sum(flavours[key][2] for key in cell_keys)
    for key in cell_keys:
        count, tt, ss = flavours[key]
        table.append([key, str(count), f"{tt:.4f}", percent(tt, typical), f"{ss:.3f}", percent(ss, slow)])
    table.append(["cells in all", str(sum(flavours[key][0] for key in cell_keys)), f"{typical:.4f}", "100.0 %",
                  f"{slow:.3f}", "100.0 %"])
    if "SRAMs (typical-only model)" in flavours:
        count, tt, ss = flavours["SRAMs (typical-only model)"]
        table.append(["SRAMs (typical-only model)", str(count), f"{tt:.4f}", "", f"{ss:.4f}", ""])
    check(f"{top} cell leakage", typical, sum(row["leakage"] for name, row in instances.items()
                                               if kinds[name] != "macro"))
    out.append(list_table(table))

    # REGISTERS BY UNIT
    out.append(heading(f"Registers of the {level}"))
    table = [["Unit", "Registers", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
              "Clock pins (mW)"]]
    for unit in order:
        if unit in registers:
            row = registers[unit]
            table.append([unit, str(int(row["count"])), f"{row['internal']:.3f}", f"{row['switching']:.3f}",
                          f"{row['leakage']:.4f}", f"{row['total']:.3f}", f"{row['clock_pin']:.3f}"])
    count = int(sum(row["count"] for row in registers.values()))
    table.append(["registers in all", str(count), *(f"{sum(row[part] for row in registers.values()):.3f}"
                                                    for part in ("internal", "switching")),
                  f"{sum(row['leakage'] for row in registers.values()):.4f}",
                  f"{sum(row['total'] for row in registers.values()):.3f}",
                  f"{sum(row['clock_pin'] for row in registers.values()):.3f}"])
    out.append(list_table(table))

    # DRIVE STRENGTH
    out.append(heading(f"Drive strength of the {level}"))
    table = [["Drive", "Cells", "Power (mW)", "Share of cells' power"]]
    drives = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if kinds[name] in ("macro", "physical"):
            continue
        match = DRIVE.search(row["cell"])
        drive = int(match.group(1)) if match else 1
        key = "x1 and below" if drive <= 1 else f"x{drive}"
        drives[key][0] += 1
        drives[key][1] += row["total"]
    for key in sorted(drives, key=lambda text: (text != "x1 and below", natural(text))):
        table.append([key, str(drives[key][0]), f"{drives[key][1]:.3f}", percent(drives[key][1], cells)])
    out.append(list_table(table))
    return "\n".join(out)


def output_rate(run, name):
    rates = [run["activity"].get(f"{name}.{pin}", (0.0,))[0] for pin, direction, _ in run["pins"][name]
             if direction == "output"]
    return max(rates) if rates else 0.0


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def percent(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "0.0 %"


def heading(text):
    return f"{text}\n{'~' * len(text)}\n"


def list_table(rows):
    # A simple table keeps one line a row, which matters for the long gate lists.
    cells = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:])
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of the sign-off runs of every level")
    parser.add_argument("--run", action="append", required=True, help="sign-off output folder of a level")
    parser.add_argument("--dump", action="append", required=True,
                        help="folder with the pins and slow-corner leakage of the same level, in --run order")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    if len(args.run) != len(args.dump):
        fail(f"{len(args.run)} runs and {len(args.dump)} dumps")

    sections = []
    for folder, dump in zip(args.run, args.dump):
        run = read_run(folder, dump)
        classify(run)
        attribute(run)
        clock_pins(run)
        gating(run)
        sections.append(level_tables(run))
    Path(args.out).write_text("\n".join(sections))
    print(f"PASS power breakdown of {len(sections)} levels written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
