#!/usr/bin/env python3
import argparse
import re
import sys


def components(def_path, master):
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                placed.append((match.group(1), int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0,
                               match.group(4)))
    return placed


def lef_macro(lef_path, macro, layer, pins):
    size = None
    rects = []
    current_pin = None
    current_layer = None
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current_pin = words[1]
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and current_pin in pins and current_layer == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == current_pin:
                current_pin = None
    if size is None:
        raise ValueError("macro %s not found in %s" % (macro, lef_path))
    return size, rects


def place(rect, x, y, orientation, width, height):
    x0, y0, x1, y1 = rect
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise ValueError("orientation %s is not handled" % orientation)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-size", required=True, help="WIDTH,HEIGHT in um")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pins", default="VDD,VSS")
    arguments = parser.parse_args()

    block_width, block_height = (float(value) for value in arguments.block_size.split(","))
    (macro_width, macro_height), pin_rects = lef_macro(arguments.macro_lef, arguments.macro, arguments.layer,
                                                       set(arguments.pins.split(",")))
    if not pin_rects:
        print("nested pins: FAIL: no %s pin on %s in %s" % (arguments.pins, arguments.layer, arguments.macro))
        return 1
    blocks = components(arguments.top_def, arguments.block)
    macros = components(arguments.block_def, arguments.macro)
    if not blocks or not macros:
        print("nested pins: FAIL: %d %s in the top, %d %s in the block" % (len(blocks), arguments.block, len(macros),
                                                                          arguments.macro))
        return 1

    # every pin of every nested macro in the top's coordinates
    shapes = []
    for _, block_x, block_y, block_orientation in blocks:
        for _, macro_x, macro_y, macro_orientation in macros:
            for rect in pin_rects:
                in_block = place(rect, macro_x, macro_y, macro_orientation, macro_width, macro_height)
                shapes.append(place(in_block, block_x, block_y, block_orientation, block_width, block_height))

    markers = []
    with open(arguments.violations) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != arguments.rule:
                continue
            if len(words) != 5:
                print("nested pins: FAIL: line %d of %s is not read: %s" % (number, arguments.violations, line.strip()))
                return 1
            markers.append(tuple(float(value) for value in words[1:5]))
    if not markers:
        print("nested pins: FAIL: no %s marker in %s" % (arguments.rule, arguments.violations))
        return 1

    margin = 0.0005
    off_pin = []
    for x0, y0, x1, y1 in markers:
        on_pin = any(left - margin <= min(x0, x1) and max(x0, x1) <= right + margin and
                     bottom - margin <= min(y0, y1) and max(y0, y1) <= top + margin
                     for left, bottom, right, top in shapes)
        if not on_pin:
            off_pin.append((x0, y0, x1, y1))
    if off_pin:
        print("nested pins: FAIL: %d of %d %s markers lie off every %s pin of %s, first at %s" %
              (len(off_pin), len(markers), arguments.rule, arguments.macro, arguments.block, off_pin[0]))
        return 1
    print("nested pins: PASS: %d of %d %s markers lie on %s pins of the %d %s macros in %d %s instances" %
          (len(markers), len(markers), arguments.rule, arguments.layer, len(macros) * len(blocks), arguments.macro,
           len(blocks), arguments.block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
