"""Writes a copy of a macro's Liberty file without its clock-to-output arcs, for the idle power
analysis alone. The timer's activity propagation follows no such arc, so it never reaches a
macro output and drops the output's annotation. Without the arc each output starts the
propagation with its own annotation. The copy must never be used for timing."""

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"power macro lib: unbalanced group at offset {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.library) as file:
        text = file.read()
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text[match.start():end]):
            kept.append(text[position:match.start()])
            position = end
            removed += 1
    kept.append(text[position:])
    if removed == 0:
        sys.exit(f"power macro lib: {arguments.library} has no clock-to-output arc")
    with open(arguments.out, "w") as file:
        file.write(f"/* written by scripts/power_macro_lib.py from {arguments.library} */\n")
        file.write("".join(kept))
    print(f"{arguments.out}: {removed} clock-to-output arcs left out")


if __name__ == "__main__":
    main()
