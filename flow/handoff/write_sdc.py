#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")


def read_arrivals(paths):
    arrivals = {}
    procedures = set()
    for corner, path in zip(CORNERS, paths):
        with open(path) as record:
            for line in record:
                fields = line.split()
                if fields and fields[0] == "procedures":
                    procedures.update(fields[1:])
                elif len(fields) == 3 and fields[0] == "arrival":
                    arrivals.setdefault(fields[1], {})[corner] = fields[2]
                elif fields:
                    sys.exit(f"{path}: cannot read: {line.rstrip()}")
    for clock, values in arrivals.items():
        if set(values) != set(CORNERS):
            sys.exit(f"{clock}: arrivals for {sorted(values)} only")
    if not procedures:
        sys.exit("the arrival records name no procedure of the constraints")
    return arrivals, procedures


def split_value(text):
    """The first word of a Tcl command tail: a bracketed command, a braced word or a plain one."""
    text = text.lstrip()
    if text[:1] in "[{":
        closing = {"[": "]", "{": "}"}[text[0]]
        depth = 0
        for index, character in enumerate(text):
            if character in "[{":
                depth += 1
            elif character in "]}":
                depth -= 1
            if depth == 0:
                if character != closing:
                    break
                return text[:index + 1], text[index + 1:]
        sys.exit(f"unbalanced value: {text}")
    word = text.split(None, 1)
    return word[0], (word[1] if len(word) > 1 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--arrivals", nargs=3, required=True, metavar=CORNERS)
    parser.add_argument("--block-cells", nargs="*", default=[],
                        help="library cells inside the block, whose constraints stay with its timing views")
    parser.add_argument("--origin", required=True, help="the run that resolved the arrivals")
    args = parser.parse_args()

    arrivals, procedures = read_arrivals(args.arrivals)
    lines = open(args.sdc).read().splitlines()
    references = {}
    body = []
    dropped = []
    pending_comments = []

    for number, line in enumerate(lines, 1):
        where = f"{args.sdc}:{number}"
        stripped = line.strip()
        if stripped.startswith("#"):
            pending_comments.append(line)
            continue

        if re.fullmatch(r"source\s+\S+", stripped):
            dropped.append(f"the sourced procedures ({stripped.split()[1]})")
            body.extend(pending_comments)
            pending_comments = []
            continue

        match = re.fullmatch(r"set\s+(\w+)\s+\[(\w+)\s+(\w+)\]", stripped)
        if match and match.group(2) in procedures:
            name, procedure, clock = match.groups()
            if clock not in arrivals:
                sys.exit(f"{where}: no arrival of {clock}")
            references[name] = clock
            table = " ".join(f"{corner} {arrivals[clock][corner]}" for corner in CORNERS)
            body.extend(pending_comments)
            pending_comments = []
            body.append(f"# mean arrival of {clock} at the block's registers in ps, at the corner chosen above")
            body.append(f"set {clock}_arrival [dict get {{{table}}} $::handoff_corner]")
            continue

        match = re.fullmatch(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(.*)", stripped)
        if match:
            command, name, bound, rest = match.groups()
            if name not in references:
                sys.exit(f"{where}: ${name} is no resolved clock reference")
            clock = references[name]
            value, ports = split_value(rest)
            inner = re.fullmatch(r"\[expr\s+\{(.*)\}\]", value)
            budget = inner.group(1) if inner else value
            # An input's budget counts from the registers' arrival, so the arrival is added; an
            # output's is taken off it.
            sign = "+" if command == "set_input_delay" else "-"
            body.extend(pending_comments)
            pending_comments = []
            body.append(f"{command} -clock {clock} {bound} [expr {{{budget} {sign} ${clock}_arrival}}] {ports.strip()}")
            continue

        cells = re.search(r"\[get_lib_cells\s+\*/(\S+)\]", stripped)
        if cells and cells.group(1) in args.block_cells:
            # comments that lead only into dropped lines go with them
            dropped.append(f"{stripped}")
            pending_comments = []
            continue

        body.extend(pending_comments)
        pending_comments = []
        body.append(line)
    body.extend(pending_comments)

    text = re.sub(r"\n{3,}", "\n\n", "\n".join(body))
    for procedure in procedures:
        if re.search(rf"\b{procedure}\b", text):
            sys.exit(f"{args.sdc}: {procedure} is still called after the rewrite")
    if re.search(r"^\s*source\b", text, re.MULTILINE):
        sys.exit(f"{args.sdc}: still sources a file")
    if not references:
        sys.exit(f"{args.sdc}: no clock reference to resolve")

    header = [
        f"# hand-off constraints, written by flow/handoff/write_sdc.py from {args.sdc}",
        f"# resolved at write time from {args.origin}:",
        "#   the clock reference of every port budget is the mean arrival of its clock at the",
        "#   block's registers, taken at each corner from the routed layout and its extraction",
        f"#   ({', '.join(f'{clock}: ' + ', '.join(f'{corner} {values[corner]} ps' for corner in CORNERS) for clock, values in sorted(arrivals.items()))});",
        "#   input budgets add the arrival and output budgets take it off, so that they count",
        "#   from the block's clock port; read with propagated clocks, which take in the clock",
        "#   tree that the block's Liberty views carry",
    ]
    for item in dropped:
        header.append(f"# left out: {item}")
    if args.block_cells:
        header.append("#   derates on library cells inside the block reach only paths within it, which its")
        header.append("#   Liberty views stand for, and an integration session has no such cells")
    header += [
        "",
        "# corner of the clock arrivals (slow, typical or fast), set before this file is read",
        "if {![info exists ::handoff_corner]} {",
        "    set ::handoff_corner slow",
        "}",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header) + text + "\n")


if __name__ == "__main__":
    main()
