import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

# MODULE HEADER
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    raise SystemExit(f"no module {args.top} in {args.source}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in args.remove_port if name not in ports]
if missing:
    raise SystemExit(f"{args.source} has no port {' '.join(missing)}")
kept = [port for port in ports if port not in args.remove_port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# DECLARATIONS
# A removed output stays as a wire, so that the cells which drive it keep their net.
for name in args.remove_port:
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"wire\1" + name + ";", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {name} in {args.source}")

with open(args.target, "w") as target:
    target.write(text)
