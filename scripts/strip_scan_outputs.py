#!/usr/bin/env python3
# A copy of a netlist without its scan_out port, for a proof in functional mode. Assigns to
# the port are dropped, and a cell pin that drives one of its bits drives a dangling wire.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]
header, removed = re.subn(r",\s*scan_out\s*\)", ")", header)
if not removed:
    header, removed = re.subn(r"\bscan_out\s*,\s*", "", header)
if removed != 1:
    sys.exit(f"{source}: scan_out not found once in the port list")

body, removed = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;\s*\n", "", body, flags=re.M)
if removed != 1:
    sys.exit(f"{source}: no single declaration of scan_out")
body = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=[^;]*;\s*\n", "", body, flags=re.M)

dangling = []


def rename(match):
    wire = f"scan_tail_{match.group(1)}"
    dangling.append(wire)
    return f"({wire})"


body = re.sub(r"\(\s*scan_out\[(\d+)\]\s*\)", rename, body)
if re.search(r"\bscan_out\b", body):
    sys.exit(f"{source}: scan_out is still used")
declarations = "".join(f"\n  wire {wire};" for wire in dangling)
open(target, "w").write(header + declarations + body)
