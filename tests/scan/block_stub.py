#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[\d+:\d+\])?\s*(\w+)\s*,?\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("source", help="Verilog file of the block, with an ANSI port list")
parser.add_argument("module")
parser.add_argument("out")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
header = re.search(rf"^module\s+{args.module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"error: no module {args.module} in {args.source}")

ports = []
for line in header.group(1).splitlines():
    if not line.strip() or line.strip().startswith("//"):
        continue
    match = PORT.match(line)
    if not match:
        sys.exit(f"error: unparsed port line in {args.source}: {line.strip()}")
    ports.append(match.groups())

# The block is a hard macro at this level: its outputs are left unknown, so nothing that
# the testbench checks can depend on them.
with open(args.out, "w") as out:
    out.write(f"// written by tests/scan/block_stub.py from {args.source}\n")
    out.write(f"module {args.module} (\n")
    out.write(",\n".join(" ".join(filter(None, ["   ", direction, "wire", width, name])) for direction, width, name in ports))
    out.write("\n);\n")
    for direction, width, name in ports:
        if direction == "output":
            out.write(f"    assign {name} = 'x;\n")
    out.write("endmodule\n")
