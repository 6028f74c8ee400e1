#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_bench import Netlist, declarations, read_chains, rtl_ports, write_cell_models, write_report

SPARE_SHIFTS = 64                       # bits compared at the output of the longest chain
SNAPSHOTS = 16                          # readings of every flop at the end of the shift


# Length and output parity of every chain, and the parity of every flop, with the inverters that
# the netlist has on the links.
def trace_level(netlist, chains):
    traced = {}
    for chain, members in sorted(chains.items()):
        parity = 0
        flops = []
        for order, domain, instance in members:
            if instance not in netlist.cells:
                raise SystemExit(f"FAIL chain {chain}: {instance} is not in the netlist")
            _, inversions = netlist.upstream(netlist.pin_net(instance, "SI"))
            parity ^= (inversions + 1) & 1
            flops.append((order, parity, instance))
        _, inversions = netlist.upstream(f"scan_out[{chain}]")
        traced[chain] = {
            "domain": members[0][1],
            "length": len(members),
            "parity": parity ^ (inversions & 1),
            "flops": flops,
        }
    return traced


# The chains behind each partition instance, from the partition's own netlist and chain list.
def partition_chains(specs):
    partitions = []
    traced = {}
    for spec in specs:
        instance, master, rtl, netlist_path, chain_path = spec.split(":")
        if (netlist_path, chain_path) not in traced:
            traced[netlist_path, chain_path] = trace_level(Netlist(netlist_path), read_chains(chain_path))
        partitions.append({
            "instance": instance,
            "master": master,
            "ports": rtl_ports(rtl, master),
            "chains": traced[netlist_path, chain_path],
        })
    return partitions


# PARTITION STUBS
# One shift register a chain, of the chain's length and with its polarity. Every other output is
# tied low.
def stub_module(master, ports, chains):
    lines = [f"module {master}", "  import bct_pkg::*;", "("]
    header = []
    for direction, width, name in ports:
        vector = f" {width}" if width else ""
        header.append(f"  {direction} logic{vector} {name}")
    lines.append(",\n".join(header))
    lines.append(");")
    lines.append("")
    for direction, width, name in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    for chain, entry in sorted(chains.items()):
        length = entry["length"]
        domain = entry["domain"]
        extra = entry["parity"] ^ (length & 1)
        lines.append("")
        lines.append(f"  logic [{length - 1}:0] chain{chain};")
        lines.append(f"  always @(posedge {domain}) begin")
        lines.append(f"    chain{chain}[0] <= ~scan_in[{chain}];")
        if length > 1:
            lines.append(f"    for (int stage = 1; stage < {length}; stage++) chain{chain}[stage] <= ~chain{chain}[stage - 1];")
        lines.append("  end")
        lines.append(f"  assign scan_out[{chain}] = chain{chain}[{length - 1}] ^ 1'b{extra};")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    periods = dict(item.split("=") for item in args.clock)

    netlist_partitions = {}
    partitions = partition_chains(args.partition)
    for partition in partitions:
        netlist_partitions[partition["master"]] = {
            name for direction, _, name in partition["ports"] if direction == "output"}
    netlist = Netlist(args.netlist, netlist_partitions)
    own = trace_level(netlist, read_chains(args.chains))

    # CHAIN TABLE
    # The level's own chains come first on the scan ports, then every partition's chains in the
    # order given, as the top's RTL connects them.
    table = []
    for chain, entry in sorted(own.items()):
        table.append({"length": entry["length"], "parity": entry["parity"], "domain": entry["domain"]})
    if sorted(own) != list(range(len(own))):
        raise SystemExit(f"FAIL {args.chains}: chains are not numbered 0 to {len(own) - 1}")
    for partition in partitions:
        instance = partition["instance"]
        for chain, entry in sorted(partition["chains"].items()):
            port = len(table)
            _, inward = netlist.upstream(netlist.pin_net(instance, "scan_in", chain))
            _, outward = netlist.upstream(f"scan_out[{port}]")
            clock, _ = netlist.upstream(netlist.pin_net(instance, entry["domain"]))
            table.append({
                "length": entry["length"],
                "parity": (entry["parity"] + inward + outward) & 1,
                "domain": clock,
            })

    domains = sorted({entry["domain"] for entry in table})
    missing = [domain for domain in domains if domain not in periods]
    if missing:
        raise SystemExit(f"FAIL no shift period for {' '.join(missing)}")
    shifts = max(entry["length"] for entry in table) + SPARE_SHIFTS
    flops = sum(entry["length"] for entry in own.values())

    # GENERATED PART OF THE BENCH
    ports = rtl_ports(args.rtl, args.level)
    values = {name: "'0" for direction, _, name in ports if direction == "input"}
    values["scan_en"] = "1'b1"
    for name in ("rst_n", "rst_core_n", "rst_reg_n"):
        if name in values:
            values[name] = "1'b1"
    lines = [
        f"  localparam int CHAINS = {len(table)};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int FLOPS = {flops};",
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
        "  int chain_length [CHAINS] = '{" + ", ".join(str(entry["length"]) for entry in table) + "};",
        "  bit chain_parity [CHAINS] = '{" + ", ".join(str(entry["parity"]) for entry in table) + "};",
        "  string chain_clock [CHAINS] = '{" + ", ".join(f'"{entry["domain"]}"' for entry in table) + "};",
        "",
        declarations(ports, values),
        "",
        f"  {args.level} dut (.*);",
        "",
    ]
    for domain in domains:
        half = float(periods[domain]) / 2
        members = [str(index) for index, entry in enumerate(table) if entry["domain"] == domain]
        lines += [
            f"  task automatic shift_{domain}();",
            f"    int members [] = '{{{', '.join(members)}}};",
            "    for (int shift = 0; shift <= SHIFTS; shift++) begin",
            "      foreach (members[index]) step(members[index], shift);",
            f"      if (shift > SHIFTS - SNAPSHOTS) check_{domain}(shift);",
            "      if (shift == SHIFTS) break;",
            f"      #({half}) {domain} = 1'b1;",
            f"      #({half}) {domain} = 1'b0;",
            "    end",
            "  endtask",
            "",
        ]
    lines.append("  task automatic shift_all();")
    lines.append("    fork")
    for domain in domains:
        lines.append(f"      shift_{domain}();")
    lines.append("    join")
    lines.append("  endtask")
    lines.append("")
    for domain in domains:
        lines.append(f"  task automatic check_{domain}(int shift);")
        for chain, entry in sorted(own.items()):
            if entry["domain"] != domain:
                continue
            for order, parity, instance in entry["flops"]:
                lines.append(f'    check_flop({chain}, {order}, {parity}, dut.\\{instance} .QN, "{instance}", shift);')
        lines.append("  endtask")
        lines.append("")
    (out / "scan_bench.svh").write_text("\n".join(lines) + "\n")

    template = Path(args.template).read_text()
    include = f'`include "{(out / "scan_bench.svh").resolve()}"'
    (out / "scan_shift_tb.sv").write_text(template.replace('`include "scan_bench.svh"', include))

    sources = [str(path) for path in write_cell_models(args.cell_models, out / "models")]
    if partitions:
        stubs = [stub_module(partition["master"], partition["ports"], partition["chains"])
                 for partition in {p["master"]: p for p in partitions}.values()]
        (out / "partitions.sv").write_text("\n".join(stubs))
        sources.append(str(out / "partitions.sv"))
    sources = [args.package] + args.source + sources + [args.netlist, str(out / "scan_shift_tb.sv")]
    (out / "bench.f").write_text("\n".join(sources) + "\n")
    print(f"scan bench: {len(table)} chains, {flops} own flops, {shifts} shifts, clocks {' '.join(domains)}")


def report(args):
    return write_report(f"scan shift {args.level}", f"netlist {args.netlist}", args.log, args.report, "scan:",
                        args.status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("bench")
    generate.add_argument("--level", required=True)
    generate.add_argument("--rtl", required=True, help="RTL file with the level's port list")
    generate.add_argument("--package", required=True)
    generate.add_argument("--netlist", required=True)
    generate.add_argument("--chains", required=True)
    generate.add_argument("--template", required=True)
    generate.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    generate.add_argument("--source", action="append", default=[], help="further model, such as a macro's")
    generate.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    generate.add_argument("--partition", action="append", default=[],
                      help="INSTANCE:MODULE:RTL:NETLIST:CHAINS of a hardened partition")
    generate.add_argument("--out", required=True)

    summary = commands.add_parser("report")
    summary.add_argument("--level", required=True)
    summary.add_argument("--netlist", required=True)
    summary.add_argument("--log", required=True)
    summary.add_argument("--report", required=True)
    summary.add_argument("--status", type=int, required=True, help="the simulator's exit status")

    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
