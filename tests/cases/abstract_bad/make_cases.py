#!/usr/bin/env python3
"""Cases of check-abstract-tracks-selftest, written into this folder. Each bad abstract differs
in one fault from a good one, which flow/handoff/open_tracks.py makes."""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
PITCH = 64
WIDTH = 32
SPACING = 32


def write(name, text):
    with open(os.path.join(HERE, name), "w") as out:
        if not name.startswith("work."):
            out.write("# written by tests/cases/abstract_bad/make_cases.py\n")
        out.write(text)


def um(value):
    return f"{value / 1000:.3f}"


def grid(start, count):
    return [start + index * PITCH for index in range(count)]


def def_head(design, die, tracks, components=()):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for axis, start, count, layer in tracks:
        lines.append(f"TRACKS {axis} {start} DO {count} STEP {PITCH} LAYER {layer} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orientation in components:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def rules_report(level, layer, direction, positions):
    reserved = positions[3::4]
    lines = [f"level {level}", f"reserved_tracks {layer} {direction} {len(reserved)} of {len(positions)} pitch_um {um(PITCH)}"]
    lines += [f"reserved_track {layer} {um(position)}" for position in reserved]
    return "\n".join(lines) + "\n"


def bloated_lef(macro, die, layers, pin_layer):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {macro}", f"  FOREIGN {macro} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(die[0])} BY {um(die[1])} ;", "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;",
             "    PORT", f"      LAYER {pin_layer} ;", f"        RECT  0.4 0 0.424 0.084 ;", "    END", "  END clk", "  OBS"]
    for layer in layers:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {um(die[0])} {um(die[1])} ;"]
    lines += ["  END", f"END {macro}", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def open_tracks(bloated, tracks, out):
    write("work.lef", bloated)
    write("work.tracks", tracks)
    subprocess.run([sys.executable, os.path.join(ROOT, "flow", "handoff", "open_tracks.py"),
                    os.path.join(HERE, "work.lef"), os.path.join(HERE, "work.tracks"), os.path.join(HERE, out)], check=True)
    os.remove(os.path.join(HERE, "work.lef"))
    os.remove(os.path.join(HERE, "work.tracks"))
    with open(os.path.join(HERE, out)) as good:
        text = good.read()
    write(out, text)
    return text


def add_obstruction(text, layer, rect):
    marker = f"    LAYER {layer} DESIGNRULEWIDTH"
    start = text.index(marker)
    end = text.index("\n", start)
    return text[:end + 1] + "     RECT  " + " ".join(um(value) for value in rect) + " ;\n" + text[end + 1:]


def replace_rect(text, old, new_rects):
    line = "     RECT  " + " ".join(um(value) for value in old) + " ;\n"
    if line not in text:
        raise SystemExit(f"no rectangle {line.strip()} to replace")
    return text.replace(line, "".join("     RECT  " + " ".join(um(value) for value in rect) + " ;\n" for rect in new_rects), 1)


def main():
    # block: 4.000 x 4.096 um, M6 horizontal from y = 0.016
    block_die = (4000, 4096)
    block_tracks = grid(16, 64)
    block_reserved = block_tracks[3::4]
    write("block.def", def_head("block", block_die, [("Y", 16, 64, "M6")]))
    write("block.rules", rules_report("block", "M6", "horizontal", block_tracks))
    tracks = [f"layer M6 horizontal width {um(WIDTH)} spacing {um(SPACING)}"]
    tracks += [f"track M6 horizontal {um(position)} 0.000 {um(block_die[0])} open block" for position in block_reserved]
    block_good = open_tracks(bloated_lef("block", block_die, ["M1", "M5", "M6"], "M5"), "\n".join(tracks) + "\n", "block_good.lef")
    reach = WIDTH // 2 + SPACING

    # a reserved track closed along its whole length
    closed = block_reserved[5]
    write("block_reserved_closed.lef", add_obstruction(block_good, "M6", (0, closed - reach, block_die[0], closed + reach)))
    # a reserved track closed over a short stretch only
    write("block_reserved_part.lef", add_obstruction(block_good, "M6", (1800, closed - WIDTH // 2, 2000, closed + WIDTH // 2)))
    # a pin shape on a reserved track
    write("block_reserved_pin.lef", block_good.replace("        RECT  0.4 0 0.424 0.084 ;",
                                                        f"        RECT  0.4 0 0.424 0.084 ;\n      LAYER M6 ;\n        RECT  3.000 {um(closed - WIDTH // 2)} 3.100 {um(closed + WIDTH // 2)} ;"))
    # a track between two reserved ones left open over 0.2 um
    low, high = block_reserved[2] + reach, block_reserved[3] - reach
    middle = block_tracks[block_tracks.index(block_reserved[2]) + 2]
    write("block_other_open.lef", replace_rect(block_good, (0, low, block_die[0], high), [
        (0, low, block_die[0], middle - WIDTH // 2),
        (0, middle + WIDTH // 2, block_die[0], high),
        (0, middle - WIDTH // 2, 1000, middle + WIDTH // 2),
        (1200, middle - WIDTH // 2, block_die[0], middle + WIDTH // 2)]))
    # a shape that the check cannot read
    write("block_unreadable.lef", block_good.replace("    LAYER M1 ;\n", "    LAYER M1 ;\n     POLYGON 0 0 1 0 1 1 0 1 ;\n", 1))

    # top: 10.000 x 10.368 um, M7 vertical and M6 horizontal from 0.016, block copies at
    # (1.000, 1.000) upright and (5.000, 5.248) mirrored, both off the top's M6 grid
    top_die = (10000, 10368)
    copies = [("u_block0", 1000, 1000, "N"), ("u_block1", 5000, 5248, "FS")]
    write("top.def", def_head("top", top_die, [("X", 16, 156, "M7"), ("Y", 16, 162, "M6")],
                              [(name, "block", x, y, orientation) for name, x, y, orientation in copies]))
    m7_tracks = grid(16, 156)
    write("top.rules", rules_report("top", "M7", "vertical", m7_tracks))
    tracks = [f"layer M6 horizontal width {um(WIDTH)} spacing {um(SPACING)}",
              f"layer M7 vertical width {um(WIDTH)} spacing {um(SPACING)}"]
    tracks += [f"track M7 vertical {um(position)} 0.000 {um(top_die[1])} open top" for position in m7_tracks[3::4]]
    for name, x, y, orientation in copies:
        for index, position in enumerate(block_reserved):
            moved = y + position if orientation == "N" else y + block_die[1] - position
            state = "open"
            if name == "u_block1" and index == 4:
                state = "closed u_block1 {net n1 (M6 6.000 0.000 6.100 0.000)}"
            line = f"track M6 horizontal {um(moved)} {um(x)} {um(x + block_die[0])} {state}"
            tracks.append(line if state != "open" else line + f" {name}")
    top_good = open_tracks(bloated_lef("top", top_die, ["M1", "M6", "M7"], "M5"), "\n".join(tracks) + "\n", "top_good.lef")
    write("top.tracks", "\n".join(tracks) + "\n")

    # a reserved M7 track closed
    m7 = m7_tracks[3::4][10]
    write("top_own_closed.lef", add_obstruction(top_good, "M7", (m7 - reach, 2000, m7 + reach, 2100)))
    # a block track over the upright copy closed, which the track list names open
    moved = copies[0][2] + block_reserved[7]
    write("top_block_closed.lef", add_obstruction(top_good, "M6", (1500, moved - WIDTH // 2, 1600, moved + WIDTH // 2)))
    # the top's M6 grid left open beside the blocks
    write("top_grid_open.lef", top_good.replace("    LAYER M6 DESIGNRULEWIDTH 0.032 ;\n     RECT  0.000 0.000 10.000 ",
                                                "    LAYER M6 DESIGNRULEWIDTH 0.032 ;\n     RECT  0.200 0.000 10.000 ", 1))


if __name__ == "__main__":
    main()
