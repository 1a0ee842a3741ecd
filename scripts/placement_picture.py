import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

from picture import (BLOCK_FRAME, FONTS, MACRO_FILL, MACRO_FRAME, Picture, check_masters, component_box, def_name,
                     fail, open_def, read_components, read_header, read_lef_macros)

PALETTE = [0x4e9bf0, 0xf5a623, 0xe8554e, 0x57c785, 0xb48cf2, 0xf2d34f, 0x4fd1d9, 0xf27eb5,
           0xa0785a, 0x9fb4c7, 0xc9e36b, 0xff8c5a]
CLOCK_COLOUR = 0xffffff
OTHER_COLOUR = 0x6e737b
DIE_FILL = 0x1e2229
BLOCK_FILL = 0x2a2f38

CLOCK_TREE = "clock tree"
OTHER = "other"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "DECAP"}

# The netlist is flat: only registers and a few named cells carry their unit in their names.
# The others take it from the cells they share nets with, leaving out wide nets (clock, reset,
# enables) that would join every unit, first above 16 cells, then above 64 for the rest.
LOCAL_FANOUT = 16
WIDE_FANOUT = 64


def read_nets(handle):
    """Instances on each net, from the connection list before the net's first '+'."""
    for line in handle:
        if line.startswith("NETS"):
            break
    else:
        fail("the DEF has no NETS")
    nets = []
    members = []
    connecting = False
    for line in handle:
        if line.startswith("END NETS"):
            if members:
                nets.append(members)
            return nets
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "-":
            if members:
                nets.append(members)
            members = []
            connecting = True
            tokens = tokens[2:]
        if not connecting:
            continue
        at = 0
        while at < len(tokens):
            token = tokens[at]
            if token in ("+", ";"):
                connecting = False
                break
            if token == "(" and at + 1 < len(tokens):
                if tokens[at + 1] != "PIN":
                    members.append(def_name(tokens[at + 1]))
                at += 4
            else:
                at += 1
    fail("the DEF ends inside NETS")


def unit_of(name):
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return CLOCK_TREE
    parts = re.split(r"[./]", name, maxsplit=1)
    if len(parts) == 1:
        return None
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def spread_units(labels, nets, cells, fanout):
    """Gives each unlabelled cell the most common unit among the cells it shares a net with,
    repeated outward from the labelled cells until nothing changes."""
    cell_nets = collections.defaultdict(list)
    for index, members in enumerate(nets):
        if len(members) <= fanout:
            for member in members:
                if member in cells:
                    cell_nets[member].append(index)
    changed = list(labels)
    while changed:
        candidates = set()
        for name in changed:
            for index in cell_nets[name]:
                candidates.update(m for m in nets[index] if m in cells and m not in labels)
        votes = {}
        for name in candidates:
            count = collections.Counter()
            for index in cell_nets[name]:
                for member in nets[index]:
                    unit = labels.get(member)
                    if unit and unit != CLOCK_TREE:
                        count[unit] += 1
            if count:
                top = max(count.values())
                votes[name] = min(unit for unit, number in count.items() if number == top)
        labels.update(votes)
        changed = list(votes)


def main():
    parser = argparse.ArgumentParser(description="placement of a level coloured by unit, from its DEF")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--labelled", default="", help="masters drawn as labelled outlines, e.g. vpu_engine")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--font", choices=sorted(FONTS), default="large")
    parser.add_argument("--minimum", type=int, default=20, help="fewest cells of a unit with a colour of its own")
    args = parser.parse_args()

    labelled = set(args.labelled.split(",")) - {""}
    macros = read_lef_macros(args.lef)
    with open_def(args.def_file) as handle:
        _, scale, die = read_header(handle)
        components = read_components(handle, scale)
        nets = read_nets(handle)
    check_masters(components, macros)
    if not nets:
        fail(f"no nets in {args.def_file}")

    cells = {}
    blocks = []
    for component in components:
        kind = macros[component[1]][0]
        if kind == "BLOCK":
            blocks.append(component)
        elif kind == "CORE" and not PHYSICAL_CLASSES & set(macros[component[1]][3]):
            cells[component[0]] = component
    if not cells:
        fail(f"no standard cells in {args.def_file}")

    labels = {name: unit for name in cells if (unit := unit_of(name))}
    named = len(labels)
    spread_units(labels, nets, cells, LOCAL_FANOUT)
    spread_units(labels, nets, cells, WIDE_FANOUT)
    counts = collections.Counter(labels.get(name, OTHER) for name in cells)
    for unit, number in list(counts.items()):
        if unit not in (CLOCK_TREE, OTHER) and number < args.minimum:
            counts[OTHER] += counts.pop(unit)
    units = [unit for unit, _ in counts.most_common() if unit not in (CLOCK_TREE, OTHER)]
    if len(units) > len(PALETTE):
        fail(f"{len(units)} units and only {len(PALETTE)} colours")
    colours = dict(zip(units, PALETTE))
    colours[CLOCK_TREE] = CLOCK_COLOUR
    colours[OTHER] = OTHER_COLOUR

    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("placement")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    picture = Picture(view, layout, top, die, args.width, args.font)
    die_layer = picture.add_layer(DIE_FILL, DIE_FILL, 0)
    picture.box(die_layer, die)
    block_fill = picture.add_layer(BLOCK_FILL, BLOCK_FILL, 0)
    macro_fill = picture.add_layer(MACRO_FILL, MACRO_FILL, 0)
    unit_layers = {unit: picture.add_layer(colours[unit], colours[unit], 0)
                   for unit in units + [OTHER, CLOCK_TREE] if counts[unit]}
    for name, component in cells.items():
        unit = labels.get(name, OTHER)
        picture.box(unit_layers[unit if unit in colours else OTHER], component_box(component, macros))
    macro_frame = picture.add_layer(MACRO_FRAME, MACRO_FRAME, 1, 2)
    block_frame = picture.add_layer(BLOCK_FRAME, BLOCK_FRAME, 1, 2)
    for component in blocks:
        box = component_box(component, macros)
        if component[1] in labelled:
            picture.box(block_fill, box)
            picture.box(block_frame, box)
            picture.label(component[0], box)
        else:
            picture.box(macro_fill, box)
            picture.box(macro_frame, box)

    for unit in units + [CLOCK_TREE, OTHER]:
        if counts[unit]:
            picture.legend(f"{unit} {counts[unit]:,}", colours[unit], colours[unit])
    if any(c[1] not in labelled for c in blocks):
        picture.legend("macro", MACRO_FILL, MACRO_FRAME, 0, 1)
    picture.note(f"{len(cells) - named:,} unnamed cells of {len(cells):,} take the unit of their neighbours")
    picture.save(args.out, [args.def_file])


if __name__ == "__main__":
    main()
