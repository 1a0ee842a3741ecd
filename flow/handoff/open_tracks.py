#!/usr/bin/env python3
import argparse
import os
import re
import sys


def read_tracks(path):
    layers = {}
    bands = {}
    with open(path) as tracks:
        for number, line in enumerate(tracks, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "layer" and len(fields) == 7:
                layers[fields[1]] = {
                    "direction": fields[2],
                    "width": round(float(fields[4]) * 1000),
                    "spacing": round(float(fields[6]) * 1000),
                }
            elif fields[0] == "track" and len(fields) >= 8:
                layer, direction, position, start, end, state = fields[1:7]
                if layers.get(layer, {}).get("direction") != direction:
                    sys.exit(f"{path}:{number}: track on {layer} {direction} before its layer line")
                if state not in ("open", "closed"):
                    sys.exit(f"{path}:{number}: unknown state {state}")
                if state == "open":
                    bands.setdefault(layer, []).append(
                        (round(float(position) * 1000), round(float(start) * 1000), round(float(end) * 1000)))
            else:
                sys.exit(f"{path}:{number}: cannot read: {line.rstrip()}")
    return layers, bands


def obstructed(size_along, size_across, bands):
    """Rectangles as (along_min, across_min, along_max, across_max) that cover the block
    but for the bands, each given as (across_min, across_max, along_min, along_max)."""
    edges = sorted({0, size_across} | {edge for band in bands for edge in band[:2]})
    rects = []
    previous = None
    for low, high in zip(edges, edges[1:]):
        if high <= low:
            continue
        open_spans = sorted((band[2], band[3]) for band in bands if band[0] <= low and band[1] >= high)
        closed = []
        cursor = 0
        for start, end in open_spans:
            if start > cursor:
                closed.append((cursor, start))
            cursor = max(cursor, end)
        if cursor < size_along:
            closed.append((cursor, size_along))
        # slabs with the same closed spans are joined into one rectangle each
        if previous and previous[2] == closed and previous[1] == low:
            previous[1] = high
        else:
            previous = [low, high, closed]
            rects.append(previous)
    return [(start, low, end, high) for low, high, closed in rects for start, end in closed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("tracks")
    parser.add_argument("out")
    args = parser.parse_args()

    layers, bands = read_tracks(args.tracks)
    lines = open(args.lef).read().splitlines()

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
    if size is None:
        sys.exit(f"{args.lef}: no SIZE")
    if not any(re.match(r"\s*FOREIGN\s+\S+\s+0\s+0\s*;", line) for line in lines):
        sys.exit(f"{args.lef}: the macro's origin is not 0 0")
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        sys.exit(f"{args.lef}: no OBS section")

    # the reserved layers' obstructions are drawn anew, the other layers are kept
    kept = []
    skipping = False
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            skipping = match.group(1) in layers
        elif not re.match(r"\s*RECT\s", line):
            sys.exit(f"{args.lef}: unexpected line in OBS: {line}")
        if not skipping:
            kept.append(line)

    drawn = []
    for layer, rule in sorted(layers.items()):
        half = rule["width"] // 2 + rule["spacing"]
        horizontal = rule["direction"] == "horizontal"
        along, across = size if horizontal else (size[1], size[0])
        layer_bands = [(max(0, position - half), min(across, position + half), max(0, start), min(along, end))
                       for position, start, end in bands.get(layer, [])]
        # The obstruction counts as a wire of the least width, so a wire on an open track
        # needs only the least spacing from it and not the wide-metal spacing.
        drawn.append(f"    LAYER {layer} DESIGNRULEWIDTH {rule['width'] / 1000:.3f} ;")
        for along_min, across_min, along_max, across_max in obstructed(along, across, layer_bands):
            if horizontal:
                box = (along_min, across_min, along_max, across_max)
            else:
                box = (across_min, along_min, across_max, along_max)
            drawn.append("     RECT  " + " ".join(f"{value / 1000:.3f}" for value in box) + " ;")

    header = [f"# reserved tracks opened by flow/handoff/open_tracks.py from {os.path.basename(args.tracks)}"]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines[:start + 1] + kept + drawn + lines[end:]) + "\n")


if __name__ == "__main__":
    main()
