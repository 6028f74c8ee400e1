#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_bench import rtl_ports  # noqa: E402

SUFFIX = "_reference"
WRAPPER = "bct"
CANDIDATE = "bct_candidate"
PARTITIONS = {"bct_tile": [f"u_tile{index}" for index in range(4)], "bct_fit": ["u_fit"]}


def fail(message):
    raise SystemExit(f"FAIL {message}")


def git_text(revision, path):
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git show {revision}:{path}: {result.stderr.strip()}")
    return result.stdout


# REFERENCE RTL
# Every module and the package of the reference revision take a suffix, so that both revisions
# elaborate side by side.
def reference_sources(revision, out):
    design = json.loads(git_text(revision, "designs/bct.json"))
    texts = {path: git_text(revision, path) for path in design["files"]}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "bct" not in names or "bct_tile" not in names:
        fail(f"{revision}: no bct or bct_tile module in its RTL")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    paths = []
    for path, text in texts.items():
        target = out / "reference" / Path(path).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
        paths.append(target)
    return paths


def candidate_sources(files, out):
    paths = []
    for path in files:
        text = Path(path).read_text()
        if Path(path).name == "bct.sv":
            text, count = re.subn(r"^module\s+bct\b", f"module {CANDIDATE}", text, flags=re.M)
            if count != 1:
                fail(f"{path}: no module bct to rename")
            target = out / "candidate" / "bct.sv"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            paths.append(target)
        else:
            paths.append(Path(path))
    return paths


# WRAPPER
# The testbench drives the wrapper as its design. The candidate drives the outputs, and every output
# of the top and of each partition instance is compared with the reference on each falling edge of
# clk_core, X and Z included.
def wrapper(top_ports, partition_ports):
    lines = [f"module {WRAPPER}", "  import bct_pkg::*;", "("]
    lines.append(",\n".join(f"  {direction} logic {width} {name}" for direction, width, name in top_ports))
    lines.append(");")
    lines.append("")
    outputs = [(width, name) for direction, width, name in top_ports if direction == "output"]
    for width, name in outputs:
        lines.append(f"  wire {width} reference_{name};")
    lines.append("")
    lines.append(f"  {CANDIDATE} u_candidate (.*);")
    lines.append("")
    connections = []
    for direction, width, name in top_ports:
        signal = f"reference_{name}" if direction == "output" else name
        connections.append(f"    .{name} ({signal})")
    lines.append(f"  bct{SUFFIX} u_reference (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    compares = [(name, name, f"reference_{name}") for width, name in outputs]
    for module, instances in partition_ports.items():
        for instance in instances[1]:
            for direction, width, name in instances[0]:
                if direction == "output":
                    compares.append((f"{instance}.{name}", f"u_candidate.{instance}.{name}",
                                     f"u_reference.{instance}.{name}"))
    lines.append("  int mismatches = 0;")
    lines.append("  longint compared = 0;")
    lines.append("")
    lines.append("  always @(negedge clk_core) begin")
    lines.append("    compared <= compared + 1;")
    for label, candidate, reference in compares:
        lines.append(f"    if ({candidate} !== {reference}) begin")
        lines.append("      mismatches = mismatches + 1;")
        lines.append("      if (mismatches <= 20)")
        lines.append(f'        $display("LOCKSTEP MISMATCH %0t {label} candidate %h reference %h", $time, '
                     f"{candidate}, {reference});")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append(f'    $display("LOCKSTEP %0d mismatches in %0d cycles, {len(compares)} signals", '
                 "mismatches, compared);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="git revision of the reference RTL")
    parser.add_argument("--rtl", nargs="+", required=True, help="the candidate RTL, package first")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    top_ports = rtl_ports(next(path for path in arguments.rtl if Path(path).name == "bct.sv"), "bct")
    partition_ports = {}
    for module, instances in PARTITIONS.items():
        path = next(path for path in arguments.rtl if Path(path).name == f"{module}.sv")
        partition_ports[module] = (rtl_ports(path, module), instances)

    sources = reference_sources(arguments.reference, out) + candidate_sources(arguments.rtl, out)
    (out / "wrapper.sv").write_text(wrapper(top_ports, partition_ports))
    files = [str(path) for path in sources] + arguments.models + [str(out / "wrapper.sv"), arguments.bench]
    (out / "bench.f").write_text("\n".join(files) + "\n")
    print(f"lockstep: {len(sources)} sources, reference {arguments.reference}, list {out / 'bench.f'}")


if __name__ == "__main__":
    main()
