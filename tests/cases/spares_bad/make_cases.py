#!/usr/bin/env python3
"""Bad copies of a placed DEF with spare groups, one fault each, beside an unchanged copy."""

import argparse
import os
import re


def component_lines(lines):
    for index, line in enumerate(lines):
        match = re.match(r"^\s*- (spare_g(\d+)_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;$", line)
        if match:
            yield index, match


def set_count(lines, section, delta):
    for index, line in enumerate(lines):
        match = re.match(rf"^{section} (\d+) ;$", line.strip())
        if match:
            lines[index] = f"{section} {int(match.group(1)) + delta} ;\n"
            return
    raise SystemExit(f"no {section} header")


def drop_pin(lines, instance, pin):
    pattern = re.compile(rf" ?\( {re.escape(instance)} {re.escape(pin)} \)")
    for index, line in enumerate(lines):
        if pattern.search(line):
            lines[index] = pattern.sub("", line)
            return
    raise SystemExit(f"no pin {instance} {pin} in a net")


def missing_cell(lines, groups):
    group = sorted(groups)[len(groups) // 6]
    name = f"spare_g{group:02d}_xor2_0"
    lines[:] = [line for line in lines if not re.match(rf"^\s*- {name} ", line)]
    set_count(lines, "COMPONENTS", -1)
    drop_pin(lines, name, "A")
    drop_pin(lines, name, "B")
    return f"g{group:02d}: xor2 0 of 1"


def moved_group(lines, groups):
    # the group nearest the core's lower left corner moves beside the one farthest from it
    corner = min(groups, key=lambda group: sum(groups[group]))
    far = max(groups, key=lambda group: sum(groups[group]))
    dx = groups[far][0] - groups[corner][0]
    dy = groups[far][1] - groups[corner][1] + 540
    for index, match in list(component_lines(lines)):
        if int(match.group(2)) == corner:
            x, y = int(match.group(4)) + dx, int(match.group(5)) + dy
            lines[index] = f"    - {match.group(1)} {match.group(3)} + FIXED ( {x} {y} ) {match.group(6)} ;\n"
    return f"spare_g{corner:02d} to spare_g{far:02d}"


def output_connected(lines, groups):
    group = sorted(groups)[len(groups) // 3]
    name = f"spare_g{group:02d}_nand2_0"
    in_nets = False
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;$", line.strip()):
            in_nets = True
        elif in_nets and re.match(r"^\s*- (?!spare_)\S+ \(", line):
            lines[index] = line.replace(" (", f" ( {name} Y ) (", 1)
            return f"{name}/Y"
    raise SystemExit("no net to connect an output to")


def input_open(lines, groups):
    group = sorted(groups)[len(groups) // 2]
    name = f"spare_g{group:02d}_nor2_1"
    drop_pin(lines, name, "B")
    return f"{name}/B"


def overlap(lines, groups):
    # the first inverter of a group is moved onto the NAND2 beside it
    group = sorted(groups)[2 * len(groups) // 3]
    matches = {match.group(1): (index, match) for index, match in component_lines(lines)}
    index, inverter = matches[f"spare_g{group:02d}_inv_0"]
    _, nand = matches[f"spare_g{group:02d}_nand2_1"]
    lines[index] = f"    - {inverter.group(1)} {inverter.group(3)} + FIXED ( {nand.group(4)} {nand.group(5)} ) {nand.group(6)} ;\n"
    return f"{inverter.group(1)} onto spare_g{group:02d}_nand2_1"


def unfixed(lines, groups):
    group = sorted(groups)[5 * len(groups) // 6]
    name = f"spare_g{group:02d}_buf_0"
    for index, match in component_lines(lines):
        if match.group(1) == name:
            lines[index] = lines[index].replace("+ FIXED", "+ PLACED")
            return name
    raise SystemExit(f"no component {name}")


def missing_section(lines, groups):
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line.strip()))
    end = next(index for index, line in enumerate(lines) if line.strip() == "END NETS")
    del lines[start:end + 1]
    return "NETS"


def unparsed_line(lines, groups):
    start = next(index for index, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;$", line.strip()))
    lines.insert(start + 1, "    spare_g00_nand2_0 NAND2x1_ASAP7_75t_R ;\n")
    return f"line {start + 2}"


CASES = {
    "missing_cell": missing_cell,
    "moved_group": moved_group,
    "output_connected": output_connected,
    "input_open": input_open,
    "overlap": overlap,
    "unfixed": unfixed,
    "missing_section": missing_section,
    "unparsed_line": unparsed_line,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.def_path) as source:
        original = source.readlines()

    # lower left corner of each group, in DEF units
    groups = {}
    for _, match in component_lines(original):
        group = int(match.group(2))
        x, y = int(match.group(4)), int(match.group(5))
        low = groups.get(group, (x, y))
        groups[group] = (min(low[0], x), min(low[1], y))
    if len(groups) < 6:
        raise SystemExit(f"{args.def_path} holds {len(groups)} spare groups, the cases need 6")

    for name, fault in [("good", None)] + list(CASES.items()):
        lines = list(original)
        detail = fault(lines, groups) if fault else "unchanged"
        os.makedirs(os.path.join(args.out, name), exist_ok=True)
        with open(os.path.join(args.out, name, "design.def"), "w") as copy:
            copy.writelines(lines)
        print(f"{name}: {detail}")


if __name__ == "__main__":
    main()
