# ============================================================================
# layout_picture.py : DEF reading and drawing for layout pictures
# ============================================================================
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay


class FormatError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name, kind, width, height, pins):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = pins


def read_lefs():
    platform = os.environ["PLATFORM_DIR"]
    libraries = sorted(glob.glob(platform + "/lef/asap7sc7p5t_*.lef"))
    memories = os.environ.get("PICTURE_LEFS", "").split()
    partitions = os.environ.get("BLOCK_LEFS", "").split()
    if not libraries:
        raise FormatError("no cell LEFs under %s/lef" % platform)

    macros = {}
    for path in libraries + memories + partitions:
        with open(path) as lef:
            text = lef.read()
        found = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
        if not found:
            raise FormatError("%s: no MACRO read" % path)
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise FormatError("%s: macro %s has no SIZE or CLASS" % (path, name))
            kind = kind.group(1).split()
            if path in partitions:
                kind = "partition"
            elif kind[0] == "BLOCK":
                kind = "memory"
            elif kind[-1] in ("SPACER", "WELLTAP"):
                kind = "fill"
            else:
                kind = "cell"
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if rect:
                    pins[pin] = db.DBox(*[float(value) for value in rect.groups()])
            macros[name] = Macro(name, kind, float(size.group(1)), float(size.group(2)), pins)
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# DEF orientation to klayout rotation or mirror, as in the klayout DEF reader
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


class Component:
    def __init__(self, name, macro, trans):
        self.name = name
        self.macro = macro
        self.trans = trans

    def box(self):
        return db.DBox(0, 0, self.macro.width, self.macro.height).transformed(self.trans)

    def pin_box(self, pin):
        return self.macro.pins[pin].transformed(self.trans)


class Design:
    def __init__(self, path, macros, with_nets=False):
        self.path = path
        with open(path) as source:
            text = source.read()

        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not (design and units and die):
            raise FormatError("%s: no DESIGN, UNITS or rectangular DIEAREA" % path)
        self.name = design.group(1)
        scale = 1.0 / int(units.group(1))
        self.die = db.DBox(*[int(value) * scale for value in die.groups()])

        # Components
        self.components = {}
        self.unplaced = 0
        body, count = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
            name, master, rest = match.groups()
            if master not in macros:
                raise FormatError("%s: no LEF macro %s for %s" % (path, master, name))
            macro = macros[master]
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if not place:
                self.unplaced += 1
                continue
            x, y = int(place.group(1)) * scale, int(place.group(2)) * scale
            if place.group(3) not in ORIENTATIONS:
                raise FormatError("%s: orientation %s of %s" % (path, place.group(3), name))
            rotation = db.DTrans(ORIENTATIONS[place.group(3)])
            shape = db.DBox(0, 0, macro.width, macro.height).transformed(rotation)
            trans = db.DTrans(db.DVector(x - shape.left, y - shape.bottom)) * rotation
            self.components[name] = Component(name, macro, trans)
        if len(self.components) + self.unplaced != count:
            raise FormatError("%s: %d components read, %d declared" % (
                path, len(self.components) + self.unplaced, count))

        # Pins
        self.pins = {}
        body, count = self.section(text, "PINS")
        read = 0
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
            read += 1
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if place:
                self.pins[match.group(1)] = db.DPoint(int(place.group(1)) * scale, int(place.group(2)) * scale)
        if read != count:
            raise FormatError("%s: %d pins read, %d declared" % (path, read, count))

        # Nets, connections only
        self.nets = {}
        self.pin_nets = {}
        if not with_nets:
            return
        body, count = self.section(text, "NETS")
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", body, re.M):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.nets[match.group(1)] = connections
            for connection in connections:
                self.pin_nets[connection] = match.group(1)
        if len(self.nets) != count:
            raise FormatError("%s: %d nets read, %d declared" % (path, len(self.nets), count))

    def section(self, text, keyword):
        match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (keyword, keyword), text, re.S | re.M)
        if not match:
            raise FormatError("%s: no %s section" % (self.path, keyword))
        return match.group(2), int(match.group(1))

    def of_kind(self, kind):
        return [item for item in self.components.values() if item.macro.kind == kind]


def read_blocks(macros):
    blocks = {}
    for path in os.environ.get("BLOCK_DEFS", "").split():
        design = Design(path, macros, with_nets=True)
        blocks[design.name] = design
    return blocks


def display_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
class Node:
    def __init__(self, name, level, kind, point, driver):
        self.name = name
        self.level = level
        self.kind = kind
        self.point = point
        self.driver = driver


def trace(design, clock):
    # Buffers and inverters pass the clock from A to Y, clock gates from
    # CLK to GCLK. Every other load is a sink.
    root = design.pin_nets.get(("PIN", clock))
    if root is None or clock not in design.pins:
        raise FormatError("%s: no placed port %s on a net" % (design.path, clock))
    nodes = {}
    sinks = []
    frontier = [(root, None, 0)]
    while frontier:
        net, driver, level = frontier.pop()
        origin = design.pins[clock] if driver is None else nodes[driver].point
        for name, pin in design.nets[net]:
            if name == "PIN" or name == driver:
                continue
            item = design.components[name]
            master = item.macro.name
            if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                passes = "Y"
                kind = "buffer"
            elif master.startswith("ICG") and pin == "CLK":
                passes = "GCLK"
                kind = "gate"
            else:
                passes = None
                kind = {"partition": "partition", "memory": "memory"}.get(item.macro.kind, "sink")
            if passes is None:
                point = item.pin_box(pin).center() if pin in item.macro.pins else item.box().center()
                sinks.append(Node(name, level, kind, point, origin))
                continue
            if name in nodes:
                raise FormatError("%s: %s is reached twice from %s" % (design.path, name, clock))
            nodes[name] = Node(name, level + 1, kind, item.box().center(), origin)
            output = design.pin_nets.get((name, passes))
            if output is not None:
                frontier.append((output, name, level + 1))
    return nodes, sinks


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
# The image is drawn with oversampling 2 at resolution 1/3, which scales
# klayout's bitmap font by 1.5. These are that font's measures in pixels.
CHAR_WIDTH = 11.5
TEXT_DESCENT = 3
TEXT_ASCENT = 21

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = {}
        self.order = []
        self.scale = 1.0

    def shapes(self, key, fill, frame=None, hollow=False, width=1):
        if key not in self.styles:
            index = self.layout.layer(len(self.order) + 1, 0)
            self.styles[key] = (index, fill, fill if frame is None else frame, hollow, width)
            self.order.append(key)
        return self.cell.shapes(self.styles[key][0])

    def px(self, pixels):
        return pixels * self.scale

    def text_width(self, string):
        return self.px(CHAR_WIDTH * len(string))

    def text(self, string, x, y, background=None):
        # x, y is the lower left corner of the text's visible box
        if background is not None:
            box = db.DBox(x - self.px(3), y - self.px(2), x + self.text_width(string) + self.px(3),
                          y + self.px(TEXT_ASCENT - TEXT_DESCENT + 1))
            self.shapes("label_%x" % background, background).insert(box)
        anchor = db.DVector(x, y - self.px(TEXT_DESCENT))
        self.shapes("text", 0xffffff).insert(db.DText(string, db.DTrans(anchor)))

    def line(self, key, color, points, width_px):
        path = db.DPath([db.DPoint(*point) for point in points], self.px(width_px))
        self.shapes(key, color).insert(path)

    def save(self, path, box, width, height):
        def layer_rank(key):
            ranks = (("cells_", 0), ("clock_cells", 1), ("macros", 2), ("label_", 4), ("text", 5))
            return next((rank for prefix, rank in ranks if key.startswith(prefix)), 3)

        self.order.sort(key=layer_rank)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for key in self.order:
            index, fill, frame, hollow, width_px = self.styles[key]
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % self.layout.get_info(index).layer
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width_px
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 1.0 / 3, box, False)


# ----------------------------------------------------------------------------
# Page layout
# ----------------------------------------------------------------------------
class Legend:
    def __init__(self):
        self.sections = []

    def section(self, title):
        self.sections.append((title, []))

    def entry(self, label, color=None, hollow=False, marker=None):
        self.sections[-1][1].append((label, color, hollow, marker))


ROW = 22
SWATCH = 16


def scale_bar_length(width):
    length = 1.0
    for decade in (1, 10, 100, 1000):
        for step in (1, 2, 5):
            if step * decade <= width * 0.16:
                length = step * decade
    return length


class Page:
    def __init__(self, canvas, die, image_width=1600):
        self.canvas = canvas
        self.die = die
        self.width = image_width
        self.margin = 20
        self.wide = die.width() / die.height() >= 1.6
        if self.wide:
            canvas.scale = die.width() / (image_width - 2 * self.margin)
        else:
            available = image_width - 3 * self.margin - 420
            canvas.scale = max(die.width() / available, die.height() / 1000.0)

    def finish(self, title, notes, legend, path, label_rows=0):
        canvas = self.canvas
        die = self.die
        scale = canvas.scale
        margin = self.margin
        title_band = 40 + ROW * len(notes)
        die_height_px = die.height() / scale

        # Legend columns of at most rows entries, the heading of a section
        # running over its columns
        rows = 7 if self.wide else 60
        sections = []
        for heading, entries in legend.sections:
            chunks = [entries[start:start + rows] for start in range(0, len(entries), rows)] or [[]]
            widths = [36 + max([0] + [SWATCH + 8 + len(entry[0]) * CHAR_WIDTH for entry in chunk])
                      for chunk in chunks]
            widths[-1] = max(widths[-1], 36 + len(heading) * CHAR_WIDTH - sum(widths[:-1]))
            sections.append((heading, chunks, widths))

        if self.wide:
            lines = [[]]
            for section in sections:
                used = sum(sum(other[2]) for other in lines[-1])
                if lines[-1] and used + sum(section[2]) > self.width - 2 * margin:
                    lines.append([])
                lines[-1].append(section)
            line_heights = [ROW * (1 + max(len(chunk) for section in line for chunk in section[1])) + 10
                            for line in lines]
            height = margin + title_band + die_height_px + label_rows * ROW + 44 + sum(line_heights) + margin
        else:
            legend_height = sum(ROW * (2 + len(section[1][0])) for section in sections)
            height = margin + title_band + max(die_height_px + label_rows * ROW + 44, legend_height) + margin
            legend_width = max(sum(section[2]) for section in sections)
            text_width = max(len(line) for line in [title] + list(notes)) * CHAR_WIDTH
            self.width = int(round(max(3 * margin + die.width() / scale + legend_width, 2 * margin + text_width)))
        height = int(round(height))

        # Page box in um, the die at its own coordinates
        left = die.left - margin * scale
        top = die.top + (title_band + margin) * scale
        page = db.DBox(left, top - height * scale, left + self.width * scale, top)

        canvas.text(title, die.left, die.top + (title_band - 26) * scale)
        for number, note in enumerate(notes):
            canvas.text(note, die.left, die.top + (title_band - 26 - ROW * (number + 1)) * scale)

        # Scale bar under the die
        length = scale_bar_length(die.width())
        bar_top = die.bottom - (label_rows * ROW + 18) * scale
        bar = canvas.shapes("scale_bar", 0x000000)
        bar.insert(db.DBox(die.left, bar_top - 5 * scale, die.left + length, bar_top))
        for x in (die.left, die.left + length / 2, die.left + length):
            bar.insert(db.DBox(x - scale, bar_top - 12 * scale, x + scale, bar_top + 2 * scale))
        canvas.text("%g um" % length, die.left + length + 10 * scale, bar_top - 14 * scale)

        # Legend
        def draw_section(x, y, section):
            heading, chunks, widths = section
            canvas.text(heading, x, y)
            for chunk, width in zip(chunks, widths):
                for number, (label, color, hollow, marker) in enumerate(chunk):
                    row_y = y - ROW * (number + 1) * scale
                    swatch = db.DBox(x, row_y, x + SWATCH * scale, row_y + SWATCH * scale)
                    if marker is not None:
                        marker(swatch)
                    elif color is not None:
                        canvas.shapes("legend_%x_%d" % (color, hollow), color, 0x000000 if hollow else color,
                                      hollow=hollow, width=2 if hollow else 1).insert(swatch)
                    canvas.text(label, x + (SWATCH + 8) * scale, row_y)
                x += width * scale

        if self.wide:
            y = bar_top - 46 * scale
            for line, line_height in zip(lines, line_heights):
                x = die.left
                for section in line:
                    draw_section(x, y, section)
                    x += sum(section[2]) * scale
                y -= line_height * scale
        else:
            x = die.right + 2 * margin * scale
            y = die.top - ROW * scale
            for section in sections:
                draw_section(x, y, section)
                y -= ROW * (2 + len(section[1][0])) * scale

        canvas.save(path, page, self.width, height)
