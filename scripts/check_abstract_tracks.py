#!/usr/bin/env python3
"""Reserved routing tracks in a hand-off abstract."""
import argparse
import bisect
import re
import sys


class CheckError(Exception):
    pass


def microns(text, where):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text}")


# LEF

def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            tokens.extend((token, number) for token in line.split())
    return tokens


def read_lef(path):
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens):
            token, number = tokens[position]
            position += 1
            if token == ";":
                return words, number
            words.append(token)
        raise CheckError(f"{path}: statement without ';' at the end of the file")

    def geometry(end_word, shapes):
        nonlocal position
        layer = None
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: missing END of {end_word}")
            token, number = tokens[position]
            if token == "END":
                position += 1
                return
            words, number = statement()
            if words[0] == "LAYER" and (len(words) == 2 or (len(words) == 4 and words[2] in ("SPACING", "DESIGNRULEWIDTH"))):
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: cannot read RECT {' '.join(words[1:])}")
                x_min, y_min, x_max, y_max = (microns(value, f"{path}:{number}") for value in values)
                shapes.setdefault(layer, []).append((min(x_min, x_max), min(y_min, y_max), max(x_min, x_max), max(y_min, y_max)))
            else:
                raise CheckError(f"{path}:{number}: cannot read in {end_word}: {' '.join(words)}")

    macros = {}
    while position < len(tokens):
        token, number = tokens[position]
        if token == "MACRO":
            position += 1
            name = tokens[position][0]
            position += 1
            macro = {"size": None, "origin": (0, 0), "obstructions": {}, "pins": {}}
            while True:
                if position >= len(tokens):
                    raise CheckError(f"{path}: missing END {name}")
                token, number = tokens[position]
                if token == "END":
                    if position + 1 >= len(tokens) or tokens[position + 1][0] != name:
                        raise CheckError(f"{path}:{number}: END without {name}")
                    position += 2
                    break
                if token == "PIN":
                    pin = tokens[position + 1][0]
                    position += 2
                    while True:
                        token, number = tokens[position]
                        if token == "END":
                            if tokens[position + 1][0] != pin:
                                raise CheckError(f"{path}:{number}: END without {pin}")
                            position += 2
                            break
                        if token == "PORT":
                            position += 1
                            geometry(f"PIN {pin}", macro["pins"])
                            continue
                        words, number = statement()
                        if words[0] not in ("DIRECTION", "USE", "SHAPE") and not words[0].startswith("ANTENNA"):
                            raise CheckError(f"{path}:{number}: cannot read in PIN {pin}: {' '.join(words)}")
                    continue
                if token == "OBS":
                    position += 1
                    geometry("OBS", macro["obstructions"])
                    continue
                words, number = statement()
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (microns(words[1], f"{path}:{number}"), microns(words[3], f"{path}:{number}"))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (microns(words[1], f"{path}:{number}"), microns(words[2], f"{path}:{number}"))
                elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                    pass
                else:
                    raise CheckError(f"{path}:{number}: cannot read in MACRO {name}: {' '.join(words)}")
            macros[name] = macro
        elif token == "UNITS":
            while tokens[position][0] != "END":
                position += 1
            if tokens[position + 1][0] != "UNITS":
                raise CheckError(f"{path}:{number}: UNITS without END UNITS")
            position += 2
        elif token == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
        else:
            words, number = statement()
            if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                raise CheckError(f"{path}:{number}: cannot read: {' '.join(words)}")
    return macros


def read_tech(path, layer_names):
    rules = {}
    layer = None
    with open(path) as tech:
        for line in tech:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer in layer_names and len(words) == 3 and words[0] in ("WIDTH", "SPACING", "DIRECTION") and words[2] == ";":
                rules.setdefault(layer, {}).setdefault(words[0], words[1])
    for name in layer_names:
        rule = rules.get(name, {})
        if not all(key in rule for key in ("WIDTH", "SPACING", "DIRECTION")):
            raise CheckError(f"{path}: no WIDTH, SPACING and DIRECTION for {name}")
        rule["width"] = microns(rule["WIDTH"], path)
        rule["spacing"] = microns(rule["SPACING"], path)
        rule["horizontal"] = rule["DIRECTION"] == "HORIZONTAL"
    return rules


# track definitions

def read_def(path, master=None):
    """Die, track grids and, for a master, its placed copies, from a DEF's head and COMPONENTS."""
    die = None
    tracks = {}
    copies = []
    units = None
    in_components = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
                if units != 1000:
                    raise CheckError(f"{path}:{number}: DEF units {units}, the check reads 1000")
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    raise CheckError(f"{path}:{number}: cannot read DIEAREA")
                die = tuple(int(value) for value in numbers)
            elif words[0] == "TRACKS":
                if len(words) != 10 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise CheckError(f"{path}:{number}: cannot read TRACKS")
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), (start, count, step))
            elif words[0] == "COMPONENTS":
                in_components = True
                if master is None:
                    break
            elif in_components and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) >= 3 and words[2] == master:
                match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot read the placement of {words[1]}")
                copies.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if master is not None and not copies:
        raise CheckError(f"{path}: no placed copy of {master}")
    return die, tracks, copies


def read_rules(path):
    """Reserved layer, direction, track count and positions of a yield rules report."""
    summary = None
    positions = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or not words[0].startswith("reserved_track"):
                continue
            if words[0] == "reserved_tracks" and len(words) == 8 and words[4] == "of" and words[6] == "pitch_um":
                summary = (words[1], words[2], int(words[3]), int(words[5]))
            elif words[0] == "reserved_track" and len(words) == 3:
                positions.append((words[1], microns(words[2], f"{path}:{number}")))
            else:
                raise CheckError(f"{path}:{number}: cannot read: {line.rstrip()}")
    if summary is None:
        raise CheckError(f"{path}: no reserved_tracks line")
    layer, direction, reserved_count, track_count = summary
    if any(name != layer for name, _ in positions) or len(positions) != reserved_count:
        raise CheckError(f"{path}: the reserved_track lines do not match the reserved_tracks line")
    return layer, direction, track_count, [position for _, position in positions]


def level_grid(def_path, rules_path, tech_path):
    """Every track of the reserved layer, as (position, reserved), with the layer's rule."""
    die, tracks, _ = read_def(def_path)
    layer, direction, track_count, reserved = read_rules(rules_path)
    rule = read_tech(tech_path, [layer])[layer]
    if (direction == "horizontal") != rule["horizontal"]:
        raise CheckError(f"{rules_path}: {layer} is {direction}, the technology says otherwise")
    axis = "Y" if rule["horizontal"] else "X"
    if (layer, axis) not in tracks:
        raise CheckError(f"{def_path}: no TRACKS {axis} for {layer}")
    start, count, step = tracks[(layer, axis)]
    if count != track_count:
        raise CheckError(f"{rules_path}: {track_count} tracks, the DEF has {count}")
    grid = [start + index * step for index in range(count)]
    expected = grid[3::4]
    if reserved != expected:
        raise CheckError(f"{rules_path}: the reserved tracks are not every fourth {layer} track of the DEF from the fourth on")
    reserved_set = set(reserved)
    return die, layer, rule, [(position, position in reserved_set) for position in grid]


def read_track_list(path):
    listed = []
    with open(path) as tracks:
        for number, line in enumerate(tracks, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "layer":
                continue
            if fields[0] != "track" or len(fields) < 8 or fields[6] not in ("open", "closed"):
                raise CheckError(f"{path}:{number}: cannot read: {line.rstrip()}")
            listed.append({
                "layer": fields[1], "position": microns(fields[3], f"{path}:{number}"),
                "start": microns(fields[4], f"{path}:{number}"), "end": microns(fields[5], f"{path}:{number}"),
                "state": fields[6], "source": fields[7],
            })
    return listed


# geometry

def transform_track(position, horizontal, size, origin, orientation):
    """A block's track position in the level's coordinates, with the span it covers."""
    width, height = size
    x, y = origin
    if orientation not in ("N", "S", "FN", "FS"):
        raise CheckError(f"orientation {orientation} turns the tracks, the check reads N, S, FN and FS")
    if horizontal:
        flipped = orientation in ("S", "FS")
        return (y + height - position if flipped else y + position), (x, x + width)
    flipped = orientation in ("S", "FN")
    return (x + width - position if flipped else x + position), (y, y + height)


class Layer:
    """Obstructions and pins of one layer as (along_min, across_min, along_max, across_max)."""

    def __init__(self, obstructions, pins, horizontal):
        def turn(rect):
            x_min, y_min, x_max, y_max = rect
            return (x_min, y_min, x_max, y_max) if horizontal else (y_min, x_min, y_max, x_max)
        self.obstructions = sorted(turn(rect) for rect in obstructions)
        self.pins = [turn(rect) for rect in pins]
        self.by_across = sorted(self.obstructions + self.pins, key=lambda rect: rect[1])
        self.across_starts = [rect[1] for rect in self.by_across]
        self.widest = max((rect[3] - rect[1] for rect in self.by_across), default=0)

    def near(self, across_min, across_max):
        first = bisect.bisect_left(self.across_starts, across_min - self.widest)
        last = bisect.bisect_right(self.across_starts, across_max)
        return self.by_across[first:last]

    def is_open(self, position, reach, start, end):
        low, high = position - reach, position + reach
        for rect in self.near(low, high):
            if rect[0] < end and rect[2] > start and rect[1] < high and rect[3] > low:
                return False
        return True

    def uncovered(self, position, half_width, spans):
        """Parts of the spans where no obstruction covers a wire on the track across its width."""
        low, high = position - half_width, position + half_width
        pins = set(self.pins)
        rects = [rect for rect in self.near(low, high) if rect not in pins and rect[1] < high and rect[3] > low]
        gaps = []
        for start, end in spans:
            edges = sorted({start, end} | {edge for rect in rects for edge in (rect[0], rect[2]) if start < edge < end})
            for left, right in zip(edges, edges[1:]):
                cover = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
                reached = low
                for across_min, across_max in cover:
                    if across_min > reached:
                        break
                    reached = max(reached, across_max)
                if reached < high:
                    if gaps and gaps[-1][1] == left:
                        gaps[-1] = (gaps[-1][0], right)
                    else:
                        gaps.append((left, right))
        return gaps


def subtract(spans, cut):
    result = []
    for start, end in spans:
        if cut[1] <= start or cut[0] >= end:
            result.append((start, end))
            continue
        if cut[0] > start:
            result.append((start, cut[0]))
        if cut[1] < end:
            result.append((cut[1], end))
    return result


# checks

def check_level(args):
    failures = []
    die, layer_name, rule, grid = level_grid(args.def_file, args.rules, args.tech)
    macros = read_lef(args.lef)
    if args.macro not in macros:
        raise CheckError(f"{args.lef}: no MACRO {args.macro}")
    macro = macros[args.macro]
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size or macro["origin"] != (0, 0) or die[:2] != (0, 0):
        raise CheckError(f"{args.lef}: SIZE {macro['size']} and ORIGIN {macro['origin']} do not match the die {die}")

    layers = {layer_name: rule}
    if args.block_def:
        block_die, block_layer, block_rule, block_grid = level_grid(args.block_def, args.block_rules, args.tech)
        _, _, copies = read_def(args.def_file, args.block_master)
        block_size = (block_die[2] - block_die[0], block_die[3] - block_die[1])
        if block_layer not in layers:
            layers[block_layer] = block_rule
        listed = read_track_list(args.tracks)

    report = []
    for name, layer_rule in sorted(layers.items()):
        horizontal = layer_rule["horizontal"]
        if name not in macro["obstructions"]:
            raise CheckError(f"{args.lef}: no {name} obstruction in {args.macro}")
        geometry = Layer(macro["obstructions"][name], macro["pins"].get(name, []), horizontal)
        half_width = layer_rule["width"] // 2
        reach = half_width + layer_rule["spacing"]
        along = size[0] if horizontal else size[1]
        # A track is open when no obstruction or pin comes within the spacing of a wire of
        # the least width on it, and obstructed when obstructions cover such a wire whole.
        must_open = []
        must_close = []

        if name == layer_name:
            for position, reserved in grid:
                if reserved:
                    must_open.append((position, 0, along, f"reserved {name} track {position / 1000:.3f}"))
                else:
                    must_close.append((position, [(0, along)], f"{name} track {position / 1000:.3f}"))

        if args.block_def and name == block_layer:
            if block_rule["horizontal"] != horizontal:
                raise CheckError(f"{name} runs across at the two levels")
            listed_here = {}
            for entry in listed:
                if entry["layer"] == name and entry["source"] != args.macro:
                    listed_here[(entry["source"], entry["position"], entry["start"], entry["end"])] = entry["state"]
            block_open = []
            for instance, x, y, orientation in copies:
                for position, reserved in block_grid:
                    moved, (start, end) = transform_track(position, horizontal, block_size, (x, y), orientation)
                    what = f"{instance} {name} track {moved / 1000:.3f}"
                    if not reserved:
                        must_close.append((moved, [(start, end)], what))
                        continue
                    state = listed_here.pop((instance, moved, start, end), None)
                    if state is None:
                        raise CheckError(f"{args.tracks}: no entry for reserved {what} over {start / 1000:.3f} to {end / 1000:.3f}")
                    if state == "open":
                        must_open.append((moved, start, end, f"reserved {what}"))
                        block_open.append((moved, start, end))
                    else:
                        must_close.append((moved, [(start, end)], f"reserved {what}, named closed by the level's metal"))
            if listed_here:
                entry = next(iter(listed_here))
                raise CheckError(f"{args.tracks}: {entry[0]} {name} track {entry[1] / 1000:.3f} is no reserved track of {args.block_master}")

            # The level's grid runs under the blocks' open tracks off its pitch: where an
            # open track's keep-clear strip overlaps one of its wires, that part stays open.
            if name != layer_name:
                die_tracks = read_def(args.def_file)[1]
                axis = "Y" if horizontal else "X"
                if (name, axis) not in die_tracks:
                    raise CheckError(f"{args.def_file}: no TRACKS {axis} for {name}")
                start, count, step = die_tracks[(name, axis)]
                opened = sorted((position - reach, position + reach, start_span, end_span)
                                for position, start_span, end_span in block_open)
                lows = [item[0] for item in opened]
                for index in range(count):
                    position = start + index * step
                    spans = [(0, along)]
                    first = bisect.bisect_left(lows, position - half_width - 2 * reach)
                    for low, high, start_span, end_span in opened[first:]:
                        if low >= position + half_width:
                            break
                        if high > position - half_width:
                            spans = subtract(spans, (start_span, end_span))
                    if spans:
                        must_close.append((position, spans, f"{name} track {position / 1000:.3f}"))

        for position, start, end, what in must_open:
            if not geometry.is_open(position, reach, start, end):
                failures.append(f"{what} is not open from {start / 1000:.3f} to {end / 1000:.3f}")
        for position, spans, what in must_close:
            gaps = geometry.uncovered(position, half_width, spans)
            if gaps:
                failures.append(f"{what} is not obstructed from {gaps[0][0] / 1000:.3f} to {gaps[0][1] / 1000:.3f}"
                                + (f" and in {len(gaps) - 1} more places" if len(gaps) > 1 else ""))
        report.append(f"{name}: {len(must_open)} reserved tracks open, {len(must_close)} other tracks obstructed")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--rules", required=True, help="the level's yield rules report")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--block-master", help="hardened block placed in the level")
    parser.add_argument("--block-def", help="the block's routed DEF")
    parser.add_argument("--block-rules", help="the block's yield rules report")
    parser.add_argument("--tracks", help="the level's track list, naming tracks that its metal closes")
    args = parser.parse_args()
    block_args = (args.block_master, args.block_def, args.block_rules, args.tracks)
    if any(block_args) and not all(block_args):
        parser.error("--block-master, --block-def, --block-rules and --tracks go together")

    try:
        report, failures = check_level(args)
    except (CheckError, OSError) as error:
        print(f"FAIL {args.macro}: {error}")
        return 1
    for line in report:
        print(f"{args.macro} {line}")
    for failure in failures[:20]:
        print(f"FAIL {args.macro}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {args.macro}: {len(failures) - 20} more")
    if failures:
        return 1
    print(f"PASS {args.macro}: reserved tracks open, every other track obstructed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
