#!/usr/bin/env python3
"""Judges the spare groups of a placed or routed DEF and writes the hand-off spare list."""

import argparse
import math
import re
import sys

REACH_UM = {"engine": 15.0, "cluster": 35.0}
AREA_LIMIT = 0.02
MACRO_HALO_UM = 2.0

# least count of each kind in a group, and the masters that may stand for it
REQUIRED = {
    "nand2": 2, "nor2": 2, "inv": 2, "buf": 1, "aoi22": 1, "oai22": 1, "xor2": 1,
    "flop": 1, "tielo": 1,
}
KIND_MASTERS = {
    "nand2": r"NAND2x\d+_ASAP7_75t_(R|L|SL)",
    "nor2": r"NOR2x\d+_ASAP7_75t_(R|L|SL)",
    "inv": r"INVx\d+_ASAP7_75t_(R|L|SL)",
    "buf": r"BUFx\d+f?_ASAP7_75t_(R|L|SL)",
    "aoi22": r"AOI22x\d+_ASAP7_75t_(R|L|SL)",
    "oai22": r"OAI22x\d+_ASAP7_75t_(R|L|SL)",
    "xor2": r"XOR2x\d+_ASAP7_75t_(R|L|SL)",
    "flop": r"SDFHx\d_ASAP7_75t_(R|L|SL)",
    "tiehi": r"TIEHIx1_ASAP7_75t_(R|L|SL)",
    "tielo": r"TIELOx1_ASAP7_75t_(R|L|SL)",
}
SPARE_NAME = re.compile(r"^spare_g(\d+)_(" + "|".join(KIND_MASTERS) + r")(?:_(\d+))?$")

# sections the check reads, and those it passes over whole
READ_SECTIONS = {"COMPONENTS", "NETS"}
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES",
    "SPECIALNETS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES",
}
HEADER_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
    "GCELLGRID", "TECHNOLOGY", "HISTORY",
}


class Macro:
    def __init__(self, name):
        self.name = name
        self.class_name = ""
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(path, macros, problems):
    macro = None
    pin = None
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                continue
            if in_obstruction:
                if words == ["END"]:
                    in_obstruction = False
                continue
            if pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] in ("DIRECTION", "USE"):
                    macro.pins[pin][words[0]] = words[1]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.width is None:
                    problems.append(f"{path}:{number}: macro {macro.name} has no SIZE")
                macros[macro.name] = macro
                macro = None
            elif words[0] == "CLASS":
                macro.class_name = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
            elif words[0] == "OBS":
                in_obstruction = True
    if macro is not None:
        problems.append(f"{path}: macro {macro.name} has no END")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.rows = []
        self.nets = {}
        self.pin_nets = {}
        self.sections = set()
        self.problems = []


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")


def parse_component(text, design):
    match = COMPONENT.match(text)
    if not match:
        return False
    name, master, rest = match.groups()
    placed = PLACEMENT.search(rest)
    if placed:
        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
    elif re.search(r"\+\s*UNPLACED", rest) or "+" not in rest:
        status, x, y, orient = "UNPLACED", 0, 0, "N"
    else:
        return False
    design.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    return True


def parse_net(text, design):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        return False
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            return False
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    if index < len(words) and words[index] not in ("+", ";"):
        return False
    design.nets[name] = pins
    for instance, pin in pins:
        if instance == "PIN":
            design.pin_nets[pin] = name
    return True


def read_def(path):
    design = Design()
    section = None
    section_count = 0
    parsed = 0
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if words[0] in READ_SECTIONS | SKIPPED_SECTIONS and len(words) >= 1:
                    section = words[0]
                    design.sections.add(section)
                    section_count = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    parsed = 0
                    statement = []
                elif words[0] in HEADER_STATEMENTS and text.endswith(";"):
                    if words[0] == "UNITS" and len(words) >= 4:
                        design.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        design.die = [int(value) for value in re.findall(r"-?\d+", text)]
                    elif words[0] == "ROW":
                        row = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text)
                        if not row:
                            design.problems.append(f"line {number}: {text[:80]}")
                            continue
                        design.rows.append(tuple(int(value) if value.lstrip("-").isdigit() else value
                                                 for value in row.groups()))
                    design.sections.add(words[0])
                elif words[:2] == ["END", "DESIGN"]:
                    design.sections.add("END DESIGN")
                else:
                    design.problems.append(f"line {number}: {text[:80]}")
                continue
            if words[:2] == ["END", section]:
                if statement:
                    design.problems.append(f"line {number}: statement in {section} left open")
                if section in READ_SECTIONS and section_count is not None and parsed != section_count:
                    design.problems.append(f"{section} declares {section_count} entries, {parsed} read")
                section = None
                continue
            if section not in READ_SECTIONS:
                continue
            if not statement and not text.startswith("-"):
                design.problems.append(f"line {number}: {text[:80]}")
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            handler = parse_component if section == "COMPONENTS" else parse_net
            if handler(whole, design):
                parsed += 1
            else:
                design.problems.append(f"line {number}: {whole[:80]}")
    if section is not None:
        design.problems.append(f"section {section} has no END")
    return design


def cell_box(component, macro, units):
    width = macro.width * units
    height = macro.height * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(REACH_UM))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--list", help="write the spare list (instance, cell, x and y in um) here")
    args = parser.parse_args()
    report = Report()

    macros = {}
    lef_problems = []
    for path in args.lef:
        try:
            read_lef(path, macros, lef_problems)
        except OSError as error:
            lef_problems.append(str(error))
    try:
        design = read_def(args.def_path)
    except (OSError, ValueError) as error:
        report.result(False, "parse", f"{args.def_path} can't be read: {error}")
        print(f"check_spares {args.level}: {report.passed} passed, {report.failed} failed")
        return 1

    # parse
    missing = [name for name in ("UNITS", "DIEAREA", "COMPONENTS", "NETS", "END DESIGN") if name not in design.sections]
    unknown = sorted({component["master"] for component in design.components.values()} - set(macros))
    problems = lef_problems + [f"no {name}" for name in missing] + design.problems
    problems += [f"no LEF for master {name}" for name in unknown]
    report.result(not problems, "parse",
                  f"{len(design.components)} components, {len(design.nets)} nets, {len(macros)} masters"
                  + (f"; {len(problems)} problems: {'; '.join(problems[:5])}" if problems else ""))
    if problems:
        print(f"check_spares {args.level}: {report.passed} passed, {report.failed} failed")
        return 1
    units = design.units

    # names
    spares = {name: component for name, component in design.components.items() if name.startswith("spare_")}
    groups = {}
    bad_names = []
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            bad_names.append(f"{name} (name)")
            continue
        group, kind = int(match.group(1)), match.group(2)
        if not re.fullmatch(KIND_MASTERS[kind], component["master"]):
            bad_names.append(f"{name} is {component['master']}")
            continue
        if re.search(r"x1p|xp", component["master"]):
            bad_names.append(f"{name} is {component['master']}, a master kept out of synthesis")
            continue
        component["group"] = group
        component["kind"] = kind
        groups.setdefault(group, []).append(name)
    report.result(bool(spares) and not bad_names, "names",
                  f"{len(spares)} instances named spare_*, {len(bad_names)} wrong {bad_names[:5]}")

    # groups and kinds
    totals = {}
    incomplete = []
    for group, members in sorted(groups.items()):
        counts = {}
        for name in members:
            kind = spares[name]["kind"]
            counts[kind] = counts.get(kind, 0) + 1
            totals[kind] = totals.get(kind, 0) + 1
        short = [f"{kind} {counts.get(kind, 0)} of {least}" for kind, least in REQUIRED.items() if counts.get(kind, 0) < least]
        if short:
            incomplete.append(f"g{group:02d}: {', '.join(short)}")
    kinds = ", ".join(f"{kind} {totals.get(kind, 0)}" for kind in KIND_MASTERS)
    report.result(bool(groups) and not incomplete, "groups",
                  f"{len(groups)} groups, {len(spares)} cells ({kinds}); {len(incomplete)} incomplete {incomplete[:5]}")

    # fixed
    loose = [name for name, component in spares.items() if component["status"] != "FIXED"]
    report.result(bool(spares) and not loose, "fixed", f"{len(spares) - len(loose)} of {len(spares)} FIXED, not fixed: {loose[:5]}")

    # legality: on a row site in the row's orientation, clear of other cells and of macro halos
    rows_at = {}
    for x, y, orient, count, step in design.rows:
        rows_at.setdefault(y, []).append((x, orient, count, step))
    cells_at = {}
    blocks = []
    for name, component in design.components.items():
        if component["status"] == "UNPLACED":
            continue
        macro = macros[component["master"]]
        box = cell_box(component, macro, units)
        if macro.class_name.startswith("BLOCK"):
            halo = MACRO_HALO_UM * units
            blocks.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        else:
            cells_at.setdefault(component["y"], []).append((name, box))
    illegal = []
    for name, component in sorted(spares.items()):
        box = cell_box(component, macros[component["master"]], units)
        on_site = [row for row in rows_at.get(component["y"], [])
                   if (component["x"] - row[0]) % row[3] == 0 and row[0] <= component["x"]
                   and box[2] <= row[0] + row[2] * row[3]]
        if not on_site:
            illegal.append(f"{name} on no row site")
        elif on_site[0][1] != component["orient"]:
            illegal.append(f"{name} {component['orient']} on a {on_site[0][1]} row")
        for other, other_box in cells_at.get(component["y"], []):
            if other != name and box[0] < other_box[2] and other_box[0] < box[2]:
                illegal.append(f"{name} overlaps {other}")
        for other, other_box in blocks:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                illegal.append(f"{name} within {MACRO_HALO_UM} um of {other}")
    report.result(bool(spares) and not illegal, "legal",
                  f"{len(spares) - len({fault.split()[0] for fault in illegal})} of {len(spares)} on a row site in its "
                  f"orientation, clear of cells and halos; {len(illegal)} faults {illegal[:5]}")

    # connections
    pin_net = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        return macros[design.components[instance]["master"]].pins.get(pin, {}).get("DIRECTION", "INPUT")

    def tie_kind(net):
        kinds = set()
        drivers = 0
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                drivers += 1
            elif direction(instance, pin) == "OUTPUT":
                drivers += 1
                component = spares.get(instance)
                if component is not None and component.get("kind") in ("tiehi", "tielo"):
                    kinds.add((component["group"], component["kind"]))
        return kinds if drivers == 1 and len(kinds) == 1 else set()

    untied = []
    connected = []
    for name, component in sorted(spares.items()):
        if "kind" not in component or component["kind"] in ("tiehi", "tielo", "flop"):
            continue
        macro = macros[component["master"]]
        for pin, properties in sorted(macro.pins.items()):
            if properties["USE"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if properties["DIRECTION"] == "OUTPUT":
                if net is not None:
                    connected.append(f"{name}/{pin} on {net}")
            else:
                tie = tie_kind(net) if net else set()
                if not tie or next(iter(tie))[0] != component["group"]:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
    report.result(not untied, "inputs_tied", f"{len(untied)} gate inputs not held by a tie cell of their group {untied[:5]}")
    report.result(not connected, "outputs_open", f"{len(connected)} gate outputs on a net {connected[:5]}")

    # The clock and scan enable are traced back through buffers and inverters to their port.
    def root(net, depth=0):
        while net is not None and depth < 64:
            ports = [pin for instance, pin in design.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            drivers = [(instance, pin) for instance, pin in design.nets.get(net, [])
                       if instance != "PIN" and direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            master = design.components[drivers[0][0]]["master"]
            if not re.match(r"(BUF|INV|HB|CKINV)", master):
                return None
            net = pin_net.get((drivers[0][0], "A"))
            depth += 1
        return None

    def reaches_scan(net, depth=0):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                return True
            if instance == "PIN":
                continue
            master = design.components[instance]["master"]
            if pin == "SI" and master.startswith("SDFH"):
                return True
            if depth < 16 and direction(instance, pin) == "INPUT" and re.match(r"(BUF|INV|HB)", master):
                for output in ("Y",):
                    if (instance, output) in pin_net and reaches_scan(pin_net[(instance, output)], depth + 1):
                        return True
        return False

    flop_faults = []
    flops = [name for name, component in spares.items() if component.get("kind") == "flop"]
    for name in sorted(flops):
        group = spares[name]["group"]
        if root(pin_net.get((name, "CLK"))) != "clk":
            flop_faults.append(f"{name}/CLK not on clk")
        if root(pin_net.get((name, "SE"))) != "scan_en":
            flop_faults.append(f"{name}/SE not on scan_en")
        if tie_kind(pin_net.get((name, "D"))) != {(group, "tielo")}:
            flop_faults.append(f"{name}/D not on its group's TIELO")
        scan_in = pin_net.get((name, "SI"))
        if scan_in is None or not any(instance == "PIN" or direction(instance, pin) == "OUTPUT"
                                      for instance, pin in design.nets.get(scan_in, []) if (instance, pin) != (name, "SI")):
            flop_faults.append(f"{name}/SI not driven")
        if pin_net.get((name, "QN")) is None or not reaches_scan(pin_net[(name, "QN")]):
            flop_faults.append(f"{name}/QN on no chain")
    report.result(bool(flops) and not flop_faults, "flops",
                  f"{len(flops)} spare flops, CLK on clk, SE on scan_en, D low, SI and QN on a chain; "
                  f"{len(flop_faults)} faults {flop_faults[:5]}")

    # reach
    centres = []
    for group, members in sorted(groups.items()):
        boxes = [cell_box(spares[name], macros[spares[name]["master"]], units) for name in members]
        centres.append((group, (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / units,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / units))
    farthest = (0.0, "none", 0.0, 0.0)
    cell_area = 0.0
    cell_count = 0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if name in spares or component["status"] == "UNPLACED":
            continue
        if not macro.class_name.startswith("CORE") or macro.class_name in ("CORE WELLTAP", "CORE SPACER"):
            continue
        cell_count += 1
        cell_area += macro.width * macro.height
        x0, y0, x1, y1 = cell_box(component, macro, units)
        x = (x0 + x1) / 2 / units
        y = (y0 + y1) / 2 / units
        nearest = min((math.hypot(x - cx, y - cy) for _, cx, cy in centres), default=math.inf)
        if nearest > farthest[0]:
            farthest = (nearest, name, x, y)
    reach = REACH_UM[args.level]
    report.result(bool(centres) and cell_count > 0 and farthest[0] <= reach, "reach",
                  f"{cell_count} placed cells, farthest {farthest[0]:.2f} um from a group centre "
                  f"({farthest[1]} at {farthest[2]:.2f} {farthest[3]:.2f}), limit {reach:.0f} um")

    # area
    spare_area = sum(macros[component["master"]].width * macros[component["master"]].height for component in spares.values())
    share = spare_area / cell_area if cell_area else math.inf
    report.result(cell_area > 0 and bool(spares) and share <= AREA_LIMIT, "area",
                  f"spares {spare_area:.2f} um2 ({spare_area / max(len(groups), 1):.4f} a group), "
                  f"{share * 100:.2f}% of {cell_area:.1f} um2 of standard cells, limit {AREA_LIMIT * 100:.0f}%")

    if args.list:
        with open(args.list, "w") as listing:
            listing.write(f"# written by scripts/check_spares.py from {args.def_path}\n")
            listing.write("# instance cell x_um y_um orient\n")
            for name in sorted(spares):
                component = spares[name]
                listing.write(f"{name} {component['master']} {component['x'] / units:.3f} "
                              f"{component['y'] / units:.3f} {component['orient']}\n")
        print(f"spare list: {len(spares)} instances in {args.list}")

    print(f"check_spares {args.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
