#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_bench import declarations, rtl_ports, write_cell_models, write_report


def pairs(items, what):
    table = {}
    for item in items:
        if "=" not in item:
            raise SystemExit(f"FAIL {what} {item}: expected NAME=VALUE")
        name, value = item.split("=", 1)
        table[name] = value
    return table


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    periods = pairs(args.clock, "clock")
    resets = pairs(args.reset, "reset")

    # CONTROL OUTPUTS
    # NAME=CLOCK, or NAME=CLOCK/VALID for an output that may be unknown while VALID is low.
    outputs = []
    for name, value in pairs(args.output, "output").items():
        clock, _, valid = value.partition("/")
        outputs.append((name, clock, valid))
    clocks = sorted({clock for _, clock, _ in outputs} | set(resets.values()))
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        raise SystemExit(f"FAIL no period for {' '.join(missing)}")
    released = {clock: [reset for reset, reset_clock in resets.items() if reset_clock == clock] for clock in clocks}
    for name, clock, _ in outputs:
        if not released[clock]:
            raise SystemExit(f"FAIL output {name}: no reset on {clock}")

    ports = rtl_ports(args.rtl, args.level)
    names = {name for _, _, name in ports}
    for name in list(resets) + [name for name, _, _ in outputs] + clocks:
        if name not in names:
            raise SystemExit(f"FAIL {args.level} has no port {name}")
    values = {name: "'0" for direction, _, name in ports if direction == "input"}
    for reset in resets:
        values[reset] = "1'b0"

    watched = [clock for clock in clocks if any(output_clock == clock for _, output_clock, _ in outputs)]
    lines = [
        f"  localparam int OUTPUTS = {len(outputs)};",
        f"  localparam int WATCHES = {len(watched)};",
        f"  localparam int RESET_CYCLES = {args.reset_cycles};",
        f"  localparam int START_CYCLE = {args.start};",
        f"  localparam int WINDOW_CYCLES = {args.window};",
        "  string output_name [OUTPUTS] = '{" + ", ".join(f'"{name}"' for name, _, _ in outputs) + "};",
        "  string output_clock [OUTPUTS] = '{" + ", ".join(f'"{clock}"' for _, clock, _ in outputs) + "};",
        "  bit output_qualified [OUTPUTS] = '{" + ", ".join("1" if valid else "0" for _, _, valid in outputs) + "};",
        "",
        declarations(ports, values),
        "",
        f"  {args.level} dut (.*);",
        "",
    ]

    # CLOCKS AND RESETS
    # Every reset is held for RESET_CYCLES rising edges of its clock from time 0 and released at the
    # next falling edge. The outputs are sampled at every falling edge from the release on, so the
    # sample of cycle n is what a receiver takes at the n+1th rising edge after the release.
    for clock in clocks:
        half = float(periods[clock]) / 2
        lines.append(f"  always #({half:.4f}) {clock} = ~{clock};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  bit released_{clock};")
        if not released[clock]:
            continue
        lines += [
            "  initial begin",
            f"    repeat (RESET_CYCLES) @(posedge {clock});",
            f"    @(negedge {clock});",
        ]
        lines += [f"    {reset} = 1'b1;" for reset in released[clock]]
        lines += [f"    released_{clock} = 1'b1;", "  end", ""]

    # WATCHES
    for clock in watched:
        lines += [
            "  initial begin",
            f"    wait (released_{clock});",
            "    for (int cycle = 0; cycle < START_CYCLE + WINDOW_CYCLES; cycle++) begin",
            f"      if (cycle > 0) @(negedge {clock});",
            "      if (cycle >= START_CYCLE) begin",
        ]
        for index, (name, output_clock, valid) in enumerate(outputs):
            if output_clock != clock:
                continue
            if valid:
                lines.append(f"        if ({valid} === 1'b1) sample({index}, cycle, {name});")
            else:
                lines.append(f"        sample({index}, cycle, {name});")
        lines += ["      end", "    end", "    watches_done++;", "  end", ""]
    (out / "xcheck_bench.svh").write_text("\n".join(lines) + "\n")

    template = Path(args.template).read_text()
    include = f'`include "{(out / "xcheck_bench.svh").resolve()}"'
    (out / "reset_xcheck_tb.sv").write_text(template.replace('`include "xcheck_bench.svh"', include))

    sources = [str(path) for path in write_cell_models(args.cell_models, out / "models")]
    sources = [args.package] + [source for source in args.source if source != args.package] + sources
    (out / "bench.f").write_text("\n".join(sources + [str(out / "reset_xcheck_tb.sv")]) + "\n")
    print(f"reset check bench: {len(outputs)} outputs, resets {' '.join(resets)}, "
          f"cycles {args.start} to {args.start + args.window - 1} after release")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("bench")
    generate.add_argument("--level", required=True)
    generate.add_argument("--rtl", required=True, help="RTL file with the level's port list")
    generate.add_argument("--package", required=True)
    generate.add_argument("--source", action="append", default=[], help="design or model file")
    generate.add_argument("--template", required=True)
    generate.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    generate.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    generate.add_argument("--reset", action="append", default=[], help="NAME=CLOCK, low active")
    generate.add_argument("--output", action="append", default=[], help="NAME=CLOCK[/VALID]")
    generate.add_argument("--reset-cycles", type=int, required=True)
    generate.add_argument("--start", type=int, required=True, help="first checked cycle after release")
    generate.add_argument("--window", type=int, required=True, help="checked cycles")
    generate.add_argument("--out", required=True)

    summary = commands.add_parser("report")
    summary.add_argument("--level", required=True)
    summary.add_argument("--view", required=True, help="rtl, or the netlist's path")
    summary.add_argument("--log", required=True)
    summary.add_argument("--report", required=True)
    summary.add_argument("--status", type=int, required=True, help="the simulator's exit status")

    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return write_report(f"reset check {args.level}", f"design {args.view}", args.log, args.report, "xcheck:",
                        args.status)


if __name__ == "__main__":
    sys.exit(main())
