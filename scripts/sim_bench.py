import re
from pathlib import Path

VT_FLAVORS = ("R", "L", "SL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
INVERTER_MASTER = re.compile(r"^(CK)?INV")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


# RTL PORTS
# Widths are kept as written, so a testbench that imports the package declares the same vectors
# for the RTL and for its netlist.
def rtl_ports(path, module):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"FAIL {path}: no module {module}")
    header = match.group(1)
    header = header[header.rfind("(") + 1:]
    ports = []
    for direction, width, name in re.findall(
            r"\b(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header):
        ports.append((direction, re.sub(r"\s+", "", width), name))
    if not ports:
        raise SystemExit(f"FAIL {path}: no ports in {module}")
    return ports


def declarations(ports, values):
    lines = []
    for direction, width, name in ports:
        vector = f"{width} " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in values:
            lines.append(f"  logic {vector}{name} = {values[name]};")
        else:
            lines.append(f"  logic {vector}{name};")
    return "\n".join(lines)


# NETLIST
# The router's flat netlist: one cell or partition per statement, pins connected by name.
class Netlist:
    def __init__(self, path, partition_outputs=None):
        self.cells = {}
        self.drivers = {}
        partition_outputs = partition_outputs or {}
        text = Path(path).read_text()
        body = text[text.find(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if match:
                    target = self.net(match.group(1))
                    self.cells[f"assign {target}"] = ("assign", {"A": [self.net(match.group(2))]})
                    self.drivers[target] = (f"assign {target}", "Y", 0)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            master, name, body_text = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body_text):
                pins[pin] = self.nets(expression)
            self.cells[name] = (master, pins)
            outputs = partition_outputs.get(master)
            for pin, nets in pins.items():
                if outputs is not None and pin not in outputs:
                    continue
                if outputs is None and pin not in OUTPUT_PINS:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    self.drivers[net] = (name, pin, bit)

    # Escaped names are kept without their backslash, as the chain list gives them.
    @staticmethod
    def net(expression):
        return expression.strip().lstrip("\\")

    def nets(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [self.net(part) for part in expression[1:-1].split(",")]
        return [self.net(expression)] if expression else []

    def pin_net(self, cell, pin, bit=None):
        nets = self.cells[cell][1].get(pin, [])
        if bit is None:
            return nets[0] if nets else None
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None

    # Walk back from a net through buffers and inverters to the net that drives the path.
    def upstream(self, net):
        inversions = 0
        while net in self.drivers:
            cell = self.drivers[net][0]
            master = self.cells[cell][0]
            base = CELL_SUFFIX.sub("", master)
            if master == "assign" or BUFFER_MASTER.match(base):
                net = self.pin_net(cell, "A")
            elif INVERTER_MASTER.match(base):
                inversions += 1
                net = self.pin_net(cell, "A")
            else:
                break
        return net, inversions


# CHAIN LIST
def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 4:
            continue
        chain, order, domain, instance = fields
        chains.setdefault(int(chain), []).append((int(order), domain, instance.replace("\\", "")))
    for chain, members in chains.items():
        members.sort()
        if [order for order, _, _ in members] != list(range(len(members))):
            raise SystemExit(f"FAIL {path}: chain {chain} has gaps in its order")
    return chains


# CELL MODELS
# The kit's models are copied for every threshold flavour, with a 10 ps step on each flop and latch
# output. Without delays, whether a flop behind a deeper clock branch takes its neighbour's old or new
# value would rest on the simulator's order of evaluation, so every flop output now changes after all
# clock edges of the same instant.
def write_cell_models(kit_dir, out_dir):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit_dir) / "empty.v"]
    for flavor in VT_FLAVORS:
        for source in sources:
            text = source.read_text()
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
            text = text.replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavor};")
            text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}(")
            if "_SEQ_" in source.name:
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
            target = out_dir / f"{source.stem}_{flavor}.v"
            target.write_text(text)
            written.append(target)
    return written


# SIMULATION LOG
# The benches print their findings on lines that start with the bench's own prefix.
def bench_lines(log_path, prefix):
    path = Path(log_path)
    if not path.exists():
        return []
    return [line.strip() for line in path.read_text(errors="replace").splitlines()
            if line.strip().startswith(prefix)]


# REPORT
# A run that printed no verdict failed, whatever the reason, and so does a run in which the
# simulator stopped with an error of its own, such as a failed assertion of the design.
def write_report(title, subject, log_path, report_path, prefix, status):
    lines = bench_lines(log_path, prefix)
    passed = any(line.startswith(f"{prefix} PASS") for line in lines)
    verdict = "PASS" if passed and status == 0 else "FAIL"
    text = [f"{title} {verdict}", subject.strip()]
    if passed and status != 0:
        text.append(f"The bench passed, but the simulator ended with status {status}: see the log.")
    text.append("")
    text += lines if lines else [f"{prefix} no verdict from the bench"]
    text += ["", f"log {log_path}"]
    Path(report_path).parent.mkdir(parents=True, exist_ok=True)
    Path(report_path).write_text("\n".join(text) + "\n")
    shown = [line for line in lines if not line.endswith((" errors 0", "never unknown", "stayed low"))]
    print("\n".join(text[:3 if passed and status != 0 else 1] + shown[:40]))
    return 0 if verdict == "PASS" else 1
