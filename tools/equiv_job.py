import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("job")
args = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mapping(items):
    pairs = (item.split("=") for item in items)
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


# The checker refuses inputs in its working folder and paths through a link, so the inputs are named
# from the folder of the job and the libraries by their resolved paths.
folder = os.path.dirname(os.path.realpath(args.job))
golden = os.path.relpath(os.path.realpath(args.golden), folder)
candidate = os.path.relpath(os.path.realpath(args.candidate), folder)
hints = os.path.relpath(os.path.realpath(args.hints), folder)
boxes = golden + ".boxes"
libraries = [os.path.realpath(lib) for lib in args.lib]

lines = [
    "input_paths:",
    f"  - {quoted([golden, boxes])}",
    f"  - {quoted([candidate, boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock_gates: as_cells",
    f"clock: {quoted(args.clock)}",
    f"reset: {mapping(args.reset)}",
    f"reset_cycles: {args.reset_cycles}",
    f"constants: {mapping(args.constant)}",
    f"hints: {quoted([hints])}",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: equiv.log",
]

# Glitches and crossings between asynchronous clocks are left to the crossing check.
if len(args.clock) > 1:
    lines.append("control_rule: off")

with open(args.job, "w") as job:
    job.write("\n".join(lines) + "\n")
