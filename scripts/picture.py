import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x14171c
INK = 0xf0f0f0

# The supply mesh covers two thirds of the die on each of M8 and M9, so it is drawn as a
# sparse stipple without frames, to leave the wiring below it visible.
MESH_M8 = """
    ***.....
    ........
    ....***.
    ........
"""
MESH_M9 = """
    ...*
    ...*
    ...*
    ....
    .*..
    .*..
    .*..
    ....
"""

# fill, frame, stipple (0 solid, 1 hollow, or a pattern), line width (-1 for no frame)
LAYER_STYLES = {
    "BOUNDARY": (0x2a2f37, 0x2a2f37, 0, 0),
    "M1": (0x353a42, 0x353a42, 0, 0),
    "M2": (0x404650, 0x404650, 0, 0),
    "M3": (0x7d7a45, 0x7d7a45, 0, 0),
    "M4": (0x9a73c4, 0x9a73c4, 0, 0),
    "M5": (0x3f8fe0, 0x3f8fe0, 0, 0),
    "M6": (0x36c47a, 0x36c47a, 0, 0),
    "M7": (0xffa22e, 0xffa22e, 0, 0),
    "M8": (0xff5ad2, 0xff5ad2, MESH_M8, -1),
    "M9": (0xf2f2f2, 0xf2f2f2, MESH_M9, -1),
}
MACRO_FILL = 0x060708
MACRO_FRAME = 0x9fe7ff
BLOCK_FRAME = 0xffffff

# marked cells are framed and marked nets drawn along their routes, wider than the wires
MARK_CELL = 0xff3d3d
MARK_NET = 0xfff04d
MARK_LINE_PIXELS = 3

# bitmap font of the layout view: size setting, character width and line height in pixels
FONTS = {"small": (2, 11, 18), "large": (4, 17, 28)}

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"{sys.argv[0]}: {message}")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            words = kind.group(1).split() if kind else ["CORE"]
            if size:
                macros[match.group(1)] = (words[0], float(size.group(1)), float(size.group(2)), tuple(words[1:]))
    if not macros:
        fail("no macro sizes in the LEF files")
    return macros


def def_name(token):
    return token.replace("\\", "")


def def_statements(handle, section):
    """Statements of one DEF section as token lists, up to its END line."""
    statement = []
    for line in handle:
        if line.startswith("END " + section):
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    fail(f"the DEF ends inside {section}")


def open_def(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")


def read_header(handle):
    """Reads up to COMPONENTS and returns the design name, the DEF units per um and the die box in um."""
    design, scale, die = None, None, None
    for line in handle:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(v) for v in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            break
    else:
        fail("the DEF has no COMPONENTS")
    if design is None or scale is None or die is None:
        fail("the DEF has no DESIGN, UNITS or DIEAREA")
    xs, ys = die[0::2], die[1::2]
    return design, scale, db.DBox(min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)


def read_components(handle, scale):
    """(name, master, x, y, orient) of each placed component, x and y in um."""
    components = []
    for tokens in def_statements(handle, "COMPONENTS"):
        if tokens[0] != "-":
            continue
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                components.append((def_name(tokens[1]), tokens[2], float(tokens[at + 2]) / scale,
                                   float(tokens[at + 3]) / scale, tokens[at + 5]))
                break
    return components


def component_box(component, macros):
    _, master, x, y, orient = component
    _, width, height, _ = macros[master]
    if orient in ORIENT_SWAPS:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def check_masters(components, macros):
    missing = sorted({c[1] for c in components} - set(macros))
    if missing:
        fail(f"masters without a LEF size: {' '.join(missing[:5])}")


def read_marks(path):
    """Names of the cells and nets to mark, from lines 'cell NAME' and 'net NAME'."""
    cells, nets = set(), set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read marks {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("cell", "net"):
            fail(f"{path}:{number}: expected 'cell NAME' or 'net NAME'")
        (cells if words[0] == "cell" else nets).add(words[1])
    if not cells and not nets:
        fail(f"{path} marks nothing")
    return cells, nets


def read_routes(handle, names, scale):
    """Centre lines, via points and patches in um of the regular wiring of the named nets."""
    for line in handle:
        if line.startswith("NETS"):
            break
    else:
        fail("the DEF has no NETS")
    lines, points, patches = {}, {}, {}
    for tokens in def_statements(handle, "NETS"):
        if tokens[0] != "-" or def_name(tokens[1]) not in names:
            continue
        name = def_name(tokens[1])
        lines[name], points[name], patches[name] = [], [], []
        at = 2
        while at < len(tokens):
            starts = tokens[at] == "NEW" or (tokens[at] in ("ROUTED", "FIXED", "COVER") and tokens[at - 1] == "+")
            if not starts:
                at += 1
                continue
            at += 2
            path = []
            while at < len(tokens) and tokens[at] not in ("NEW", "+", ";"):
                token = tokens[at]
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    at += 2
                elif token == "(":
                    end = tokens.index(")", at)
                    x, y = tokens[at + 1:at + 3]
                    last = path[-1] if path else (None, None)
                    path.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
                    at = end + 1
                elif token == "RECT":
                    x1, y1, x2, y2 = (float(v) / scale for v in tokens[at + 2:at + 6])
                    x, y = path[-1]
                    patches[name].append(db.DBox(x + x1, y + y1, x + x2, y + y2))
                    at += 7
                elif token == "VIRTUAL":
                    at += 5
                elif token == "TAPER":
                    at += 1
                else:
                    points[name].append(path[-1])
                    at += 1
            if len(path) > 1:
                lines[name].append(path)
    missing = sorted(names - set(lines))
    if missing:
        fail(f"marked nets not in the DEF: {' '.join(missing[:5])}")
    return lines, points, patches


def layer_numbers(lyp):
    numbers = {}
    try:
        text = open(lyp).read()
    except OSError as error:
        fail(f"cannot read layer map {lyp}: {error.strerror}")
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
        words = name.split()
        if len(words) >= 5 and words[4] == "drawing":
            layer, datatype = source.split("/")
            numbers[words[3]] = (int(layer), int(datatype))
    return numbers


def mark_generated(path, comment):
    """Adds a PNG text chunk that names the generator after the header chunk."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


class Picture:
    """Shapes on layers of their own over a layout, drawn in the order their styles were added.

    The frame is the die with a margin and legend rows below it, measured in pixels of an
    image of the given width, so that the bitmap text keeps its size at every scale."""

    def __init__(self, view, layout, cell, die, width, font, crop=False):
        self.view = view
        self.crop = crop
        self.legend_layers = []
        self.layout = layout
        self.cell = cell
        self.styles = []
        self.next_layer = 1000
        self.font_size, self.char_width, self.line_height = FONTS[font]
        self.margin = self.line_height
        self.scale = (width - 2 * self.margin) / die.width()
        self.width = width
        self.die = die
        self.legend_x = die.left
        self.legend_rows = 0
        self.ink = self.add_layer(INK, INK, 0)
        self.label_back = self.add_layer(BACKGROUND, BACKGROUND, 0)

    def legend_y(self):
        return self.die.bottom - (self.margin + (self.legend_rows - 0.5) * 1.5 * self.line_height) / self.scale

    def style(self, source, fill, frame, pattern, width=0):
        self.styles.append((source, fill, frame, pattern, width))

    def add_layer(self, fill, frame, pattern, width=0):
        self.next_layer += 1
        index = self.layout.layer(self.next_layer, 0)
        self.style(f"{self.next_layer}/0@1", fill, frame, pattern, width)
        return index

    def raise_layer(self, index):
        info = self.layout.get_info(index)
        source = f"{info.layer}/{info.datatype}@1"
        style = next(s for s in self.styles if s[0] == source)
        self.styles.remove(style)
        self.styles.append(style)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box.to_itype(self.layout.dbu))

    def text(self, string, x, y, centred):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.cell.shapes(self.ink).insert(text.to_itype(self.layout.dbu))

    def label(self, string, box):
        """Instance name in the middle of a box, on a patch of background."""
        half_width = (len(string) * self.char_width / 2 + self.char_width) / self.scale
        half_height = 0.7 * self.line_height / self.scale
        centre = box.center()
        self.box(self.label_back, db.DBox(centre.x - half_width, centre.y - half_height,
                                          centre.x + half_width, centre.y + half_height))
        self.text(string, centre.x, centre.y, True)

    def legend_entry(self, width):
        """Position of the next legend entry of the given width in um, on a new row where it would not fit."""
        if self.legend_rows == 0 or (self.legend_x > self.die.left and self.legend_x + width > self.die.right):
            self.legend_rows += 1
            self.legend_x = self.die.left
        x = self.legend_x
        self.legend_x += width
        return x, self.legend_y()

    def legend(self, name, fill, frame, pattern=0, width=0):
        layer = self.add_layer(fill, frame, pattern, width)
        self.legend_layers.append(layer)
        side = 0.8 * self.line_height / self.scale
        x, y = self.legend_entry(1.6 * side + (len(name) + 3) * self.char_width / self.scale)
        self.box(layer, db.DBox(x, y - side / 2, x + 1.6 * side, y + side / 2))
        self.text(name, x + 1.6 * side + self.char_width / self.scale, y, False)

    def note(self, string):
        self.legend_x = self.die.right
        x, y = self.legend_entry(self.die.width())
        self.text(string, x, y, False)

    def save(self, out, sources):
        margin = self.margin / self.scale
        bottom = self.die.bottom - margin - (self.legend_rows * 1.5 * self.line_height + self.margin / 2) / self.scale
        picture_frame = db.DBox(self.die.left - margin, bottom, self.die.right + margin, self.die.top + margin)
        # A cropped picture shows a part of the layout, which the margin and legend must hide.
        if self.crop:
            cover = self.add_layer(BACKGROUND, BACKGROUND, 0)
            outer = picture_frame.enlarged(margin, margin)
            for box in (db.DBox(outer.left, outer.bottom, outer.right, self.die.bottom),
                        db.DBox(outer.left, self.die.top, outer.right, outer.top),
                        db.DBox(outer.left, self.die.bottom, self.die.left, self.die.top),
                        db.DBox(self.die.right, self.die.bottom, outer.right, self.die.top)):
                self.box(cover, box)
            for layer in self.legend_layers:
                self.raise_layer(layer)
        # labels over everything
        self.raise_layer(self.label_back)
        self.raise_layer(self.ink)
        self.view.clear_layers()
        stipples = {}
        no_frame = self.view.add_line_style("none", 0, 8)
        for source, fill, frame, pattern, line_width in self.styles:
            properties = lay.LayerProperties()
            properties.source = source
            properties.fill_color = fill
            properties.frame_color = frame
            if isinstance(pattern, str):
                if pattern not in stipples:
                    stipples[pattern] = self.view.add_stipple(f"pattern{len(stipples)}", pattern.strip())
                pattern = stipples[pattern]
            properties.dither_pattern = pattern
            if line_width < 0:
                properties.line_style = no_frame
            else:
                properties.width = line_width
            self.view.insert_layer(self.view.end_layers(), properties)
        for key, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "true"),
                           ("text-color", f"#{INK:06x}"), ("default-font-size", str(self.font_size)),
                           ("apply-text-trans", "false"), ("cell-box-visible", "false")):
            self.view.set_config(key, value)
        self.view.max_hier()
        height = round(self.width * picture_frame.height() / picture_frame.width())
        self.view.save_image_with_options(out, self.width, height, 1, 1, 0, picture_frame, False)
        mark_generated(out, f"generated by {sys.argv[0]} from {' and '.join(sources)}")


def draw_blocks(picture, components, macros, labelled):
    """Black-box macros filled dark and framed, hardened blocks as labelled outlines."""
    fill = picture.add_layer(MACRO_FILL, MACRO_FILL, 0)
    frame = picture.add_layer(MACRO_FRAME, MACRO_FRAME, 1, 2)
    outline = picture.add_layer(BLOCK_FRAME, BLOCK_FRAME, 1, 2)
    drawn = set()
    for component in components:
        kind = macros[component[1]][0]
        if kind != "BLOCK":
            continue
        box = component_box(component, macros)
        if component[1] in labelled:
            picture.box(outline, box)
            picture.label(component[0], box)
        else:
            picture.box(fill, box)
            picture.box(frame, box)
        drawn.add(component[1])
    return fill, frame, outline, drawn


def mark_box(components, macros, cells, lines, points, patches):
    """Box around everything marked, in um."""
    box = db.DBox()
    for component in components:
        if component[0] in cells:
            box += component_box(component, macros)
    for name in lines:
        for path in lines[name]:
            for x, y in path:
                box += db.DPoint(x, y)
        for x, y in points[name]:
            box += db.DPoint(x, y)
        for patch in patches[name]:
            box += patch
    return box


def draw_marks(picture, components, macros, cells, lines, points, patches, whole):
    """Marked cells framed, marked nets along their routes, and in a picture of the whole die a
    frame around them, since they can be smaller than a pixel there."""
    line_width = MARK_LINE_PIXELS / picture.scale
    nets = picture.add_layer(MARK_NET, MARK_NET, 0)
    for name in lines:
        for path in lines[name]:
            picture.cell.shapes(nets).insert(db.DPath([db.DPoint(x, y) for x, y in path], line_width).to_itype(picture.layout.dbu))
        for x, y in points[name]:
            picture.box(nets, db.DBox(x, y, x, y).enlarged(line_width, line_width))
        for patch in patches[name]:
            picture.box(nets, patch)
    frames = picture.add_layer(MARK_CELL, MARK_CELL, 1, 2)
    found = 0
    for component in components:
        if component[0] in cells:
            picture.box(frames, component_box(component, macros))
            found += 1
    if found != len(cells):
        fail(f"{len(cells) - found} marked cells are not in the DEF")
    if whole:
        box = mark_box(components, macros, cells, lines, points, patches)
        side = 0.03 * max(picture.die.width(), picture.die.height())
        picture.box(frames, box.enlarged(max(0.0, (side - box.width()) / 2), max(0.0, (side - box.height()) / 2)))
    picture.legend(f"marked cells {len(cells)}", MARK_CELL, MARK_CELL, 1, 2)
    picture.legend(f"marked nets {len(lines)}", MARK_NET, MARK_NET)


def main():
    parser = argparse.ArgumentParser(description="layout picture of a routed level from its GDS")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("out")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="layer names, lowest first, e.g. BOUNDARY,M5,M6")
    parser.add_argument("--labelled", default="", help="masters drawn as labelled outlines, e.g. vpu_engine")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--font", choices=sorted(FONTS), default="large")
    parser.add_argument("--marks", help="file of lines 'cell NAME' and 'net NAME' to mark, e.g. an ECO's")
    parser.add_argument("--zoom", type=float, help="shows only the marked objects with this margin in um")
    args = parser.parse_args()
    if args.zoom is not None and not args.marks:
        fail("--zoom needs --marks")

    numbers = layer_numbers(args.lyp)
    names = args.layers.split(",")
    for name in names:
        if name not in numbers:
            fail(f"layer {name} is not in {args.lyp}")
        if name not in LAYER_STYLES:
            fail(f"no colour for layer {name}")
    labelled = set(args.labelled.split(",")) - {""}
    macros = read_lef_macros(args.lef)
    with open_def(args.def_file) as handle:
        design, scale, die = read_header(handle)
        components = read_components(handle, scale)
        if args.marks:
            marked_cells, marked_nets = read_marks(args.marks)
            routes = read_routes(handle, marked_nets, scale)
    check_masters(components, macros)

    view = lay.LayoutView()
    try:
        index = view.load_layout(args.gds, True)
    except RuntimeError as error:
        fail(f"cannot read GDS {args.gds}: {error}")
    layout = view.cellview(index).layout()
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"the GDS has the top cells {' '.join(tops) or 'none'}, the DEF is of {design}")
    top = layout.top_cell()
    outline = top.dbbox()
    if not (outline.inside(die.enlarged(1, 1)) and die.inside(outline.enlarged(1, 1))):
        fail(f"GDS outline {outline} does not match the DEF die {die}")

    window = die
    if args.zoom is not None:
        window = mark_box(components, macros, marked_cells, *routes).enlarged(args.zoom, args.zoom) & die
    picture = Picture(view, layout, top, window, args.width, args.font, args.zoom is not None)
    fill, frame, outline_layer, drawn = draw_blocks(picture, components, macros, labelled)
    # metal above the macros, their frames and the block outlines above the metal
    picture.raise_layer(fill)
    for name in names:
        layer, datatype = numbers[name]
        picture.style(f"{layer}/{datatype}@1", *LAYER_STYLES[name])
    picture.raise_layer(frame)
    picture.raise_layer(outline_layer)

    for name in names:
        fill_colour, frame_colour, pattern, _ = LAYER_STYLES[name]
        picture.legend("cell area" if name == "BOUNDARY" else name, fill_colour, frame_colour, pattern, 1)
    shown = {c[1] for c in components if c[1] in drawn and component_box(c, macros).overlaps(window)}
    if shown - labelled:
        picture.legend("macro", MACRO_FILL, MACRO_FRAME, 0, 1)
    sources = [args.gds, args.def_file]
    if args.marks:
        draw_marks(picture, components, macros, marked_cells, *routes, args.zoom is None)
        sources.append(args.marks)
    picture.save(args.out, sources)


if __name__ == "__main__":
    main()
