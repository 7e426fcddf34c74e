import argparse
import fnmatch
import os
import re
import struct
import sys
import zlib

import numpy as np

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

WIDTH = 1200
MARGIN = 44
TITLE_BAND = 40
SOUTH_BAND = 44
LEGEND_BAND = 118

BACKGROUND = (255, 255, 255)
DIE_FILL = (238, 238, 238)
CORE_FILL = (255, 255, 255)
DIE_LINE = (0, 0, 0)
CORE_LINE = (120, 120, 120)
MACRO_FILL = (214, 219, 228)
MACRO_LINE = (30, 40, 62)
FENCE_LINE = (200, 0, 40)
GUIDE_LINE = (20, 60, 190)
TEXT = (20, 20, 20)

# Cell colours by the top-level instance, with numbered copies folded.
UNITS = [
    ("u_ingress", "ingress", (0, 150, 150)),
    ("u_bank_fifo", "bank queues", (60, 120, 230)),
    ("u_dir", "directory banks", (235, 120, 20)),
    ("u_clamp", "clamps", (170, 60, 200)),
    ("u_victim_queue", "victim queues", (40, 160, 40)),
    ("u_count_filter", "count filters", (200, 170, 0)),
    ("u_tracker", "tracker", (220, 60, 90)),
    ("u_egress", "egress", (140, 90, 40)),
    ("u_apb", "apb", (0, 190, 220)),
    (None, "sequencer, buffers", (130, 130, 130)),
]

# Pin groups by port name, in the order they are matched.
PIN_GROUPS = [
    ("fill", ["fill_*"], (0, 140, 140)),
    ("inv", ["inv_*"], (110, 40, 190)),
    ("eg", ["eg_*"], (30, 140, 30)),
    ("apb", ["apb_*"], (0, 150, 200)),
    ("pm", ["pm_*"], (170, 60, 200)),
    ("clk, rst_n", ["clk", "rst_n"], (210, 0, 0)),
    ("scan", ["scan_*", "test_mode"], (120, 90, 40)),
]

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def fail(message):
    print(f"placement picture: {message}", file=sys.stderr)
    sys.exit(1)


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read the LEF {path}: {getattr(error, 'strerror', None) or error}")
        found = 0
        name = None
        in_properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
                continue
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if name is None:
                if key in ("MACRO", "SITE") and len(words) == 2:
                    name, kind, cell_class, size = words[1], key, "", None
                elif key == "LAYER":
                    found += 1
                continue
            if key == "CLASS" and not cell_class:
                cell_class = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words == ["END", name]:
                if size is None:
                    fail(f"the LEF {path} gives no SIZE for {name}")
                (masters if kind == "MACRO" else sites)[name] = (size, cell_class)
                found += 1
                name = None
        if not found:
            fail(f"the LEF {path} holds no LAYER, SITE or MACRO")
    return masters, sites


# DEF
class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.regions = {}
        self.groups = {}
        self.unplaced = 0


def points(words):
    numbers = []
    for index, word in enumerate(words):
        if word == "(":
            numbers.append((int(words[index + 1]), int(words[index + 2])))
    return numbers


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        place = placement(words)
        if place is None:
            design.unplaced += 1
        else:
            design.components.append((words[1], words[2]) + place)
    elif section == "PINS":
        place = placement(words)
        if place is not None:
            design.pins.append((words[1],) + place)
    elif section == "REGIONS":
        corners = points(words)
        boxes = [corners[index] + corners[index + 1] for index in range(0, len(corners) - 1, 2)]
        kind = words[words.index("TYPE") + 1] if "TYPE" in words else "GUIDE"
        design.regions[words[1]] = (boxes, kind)
    elif section == "GROUPS":
        end = words.index("+") if "+" in words else len(words)
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        design.groups[words[1]] = (region, words[2:end])


class DefReader:
    def __init__(self):
        self.design = Design()
        self.section = None
        self.skipping = None
        self.statement = []
        self.ended = False

    def line(self, text):
        if self.skipping:
            if text.startswith("END ") and text.split()[1] == self.skipping:
                self.skipping = None
            return
        words = text.split()
        if not words:
            return
        if self.section:
            self.section_line(words)
            return
        design = self.design
        key = words[0]
        if key == "UNITS" and len(words) > 3:
            design.dbu = float(words[3])
        elif key == "DIEAREA":
            corners = points(words)
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            count_x, count_y, step_x = (int(words[7]), int(words[9]), int(words[11])) if "DO" in words else (1, 1, 0)
            design.rows.append((words[2], int(words[3]), int(words[4]), count_x, count_y, step_x))
        elif key in ("COMPONENTS", "PINS", "REGIONS", "GROUPS"):
            self.section = key
        elif key == "PROPERTYDEFINITIONS" or (len(words) >= 2 and words[1].isdigit()):
            self.skipping = key
        elif words[:2] == ["END", "DESIGN"]:
            self.ended = True

    def section_line(self, words):
        if words[0] == "END" and not self.statement:
            self.section = None
            return
        self.statement.extend(words)
        if words[-1].endswith(";"):
            self.statement[-1] = self.statement[-1].rstrip(";")
            parse_statement(self.design, self.section, [word for word in self.statement if word])
            self.statement = []


def read_def(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error.strerror}")
    reader = DefReader()
    with handle:
        for number, line in enumerate(handle, 1):
            try:
                reader.line(line)
            except (ValueError, IndexError):
                fail(f"the DEF {path} cannot be read at line {number}: {line.strip()[:80]}")
    design = reader.design
    if design.dbu is None or design.die is None:
        fail(f"the DEF {path} has no UNITS or DIEAREA, so it is not a layout")
    if not reader.ended:
        fail(f"the DEF {path} stops before END DESIGN")
    if not design.components:
        fail(f"the DEF {path} holds no placed component")
    return design


# UNITS AND NAMES
def unit_index(name):
    top = re.sub(r"_\d+$", "", name.split(".")[0])
    for index, (prefix, _, _) in enumerate(UNITS):
        if prefix == top:
            return index
    return len(UNITS) - 1


def short_macro_name(name):
    match = re.search(r"u_bank_(\d+)\.u_(\w+?)_sram", name)
    if match:
        return f"bank {match.group(1)} {match.group(2)}"
    match = re.search(r"u_victim_queue_(\d+)\.u_rf_(\w+?)\.", name)
    if match:
        return f"queue {match.group(1)} {match.group(2)}"
    return re.sub(r"\.u_macro$", "", name).replace("u_", "").replace(".", " ")


def pin_group(name):
    for index, (_, patterns, _) in enumerate(PIN_GROUPS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.pixels = np.empty((height, width, 3), dtype=np.float32)
        self.pixels[:] = BACKGROUND
        self.height = height
        self.width = width

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        x0, x1 = sorted((int(round(x0)), int(round(x1))))
        y0, y1 = sorted((int(round(y0)), int(round(y1))))
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        if x1 <= x0 or y1 <= y0:
            return
        area = self.pixels[y0:y1, x0:x1]
        area *= 1 - alpha
        area += alpha * np.array(colour, dtype=np.float32)

    def outline(self, x0, y0, x1, y1, colour, line=1, dash=None):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        for a, b, fixed, horizontal in ((x0, x1, y0, True), (x0, x1, y1 - line, True),
                                        (y0, y1, x0, False), (y0, y1, x1 - line, False)):
            for start, stop in self.dashes(a, b, dash):
                if horizontal:
                    self.fill(start, fixed, stop, fixed + line, colour)
                else:
                    self.fill(fixed, start, fixed + line, stop, colour)

    @staticmethod
    def dashes(start, stop, dash):
        if dash is None:
            return [(start, stop)]
        on, off = dash
        pieces = []
        position = start
        while position < stop:
            pieces.append((position, min(position + on, stop)))
            position += on + off
        return pieces

    def paint(self, mask, x, y, colour, alpha=1.0):
        height, width = mask.shape
        x, y = int(round(x)), int(round(y))
        left, top = max(x, 0), max(y, 0)
        right, bottom = min(x + width, self.width), min(y + height, self.height)
        if right <= left or bottom <= top:
            return
        cover = alpha * mask[top - y:bottom - y, left - x:right - x, None]
        area = self.pixels[top:bottom, left:right]
        area *= 1 - cover
        area += cover * np.array(colour, dtype=np.float32)

    def text(self, string, x, y, size, colour, anchor="left", rotate=False, halo=0):
        mask = text_mask(string, size)
        if rotate:
            mask = np.rot90(mask)
        height, width = mask.shape
        if anchor == "centre":
            x, y = x - width / 2, y - height / 2
        else:
            y = y - height / 2
        if halo:
            grown = np.pad(mask, halo)
            spread = grown.copy()
            for dy in range(-halo, halo + 1):
                for dx in range(-halo, halo + 1):
                    spread = np.maximum(spread, np.roll(np.roll(grown, dy, 0), dx, 1))
            self.paint(np.minimum(spread * 1.5, 1.0), x - halo, y - halo, BACKGROUND, 0.9)
        self.paint(mask, x, y, colour)
        return width, height

    def png(self, path):
        rgb = np.clip(np.rint(self.pixels), 0, 255).astype(np.uint8)
        rows = rgb.reshape(self.height, -1)
        up = rows.copy()
        up[1:] = rows[1:] - rows[:-1]
        best = None
        for kind, data in ((0, rows), (2, up)):
            raw = np.hstack([np.full((self.height, 1), kind, np.uint8), data]).tobytes()
            packed = zlib.compress(raw, 9)
            if best is None or len(packed) < len(best):
                best = packed

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"IDAT", best))
            out.write(chunk(b"IEND", b""))


# TEXT
# KLayout's stroke font is turned into polygons and rasterized with the
# area of each pixel, which gives smooth edges. It has capitals only.
text_cache = {}


def text_mask(string, size):
    key = (string, size)
    if key in text_cache:
        return text_cache[key]
    generator = kdb.TextGenerator.default_generator()
    cell = 800
    pixel = 40
    region = generator.text(string.upper(), 0.001, 1.0, False, 0.012)
    region = region.transformed(kdb.ICplxTrans(size * pixel / cell))
    box = region.bbox()
    columns = max(1, -(-box.right // pixel) + 2)
    rows = size + 2
    origin = kdb.Point(-pixel, -(size * pixel) // 8 - pixel)
    step = kdb.Vector(pixel, pixel)
    area = np.array(region.rasterize(origin, step, step, columns, rows), dtype=np.float32)
    mask = np.flipud(area / (pixel * pixel))
    text_cache[key] = mask
    return mask


def box_blur(values, radius):
    for axis in (0, 1):
        padded = np.concatenate([np.zeros_like(values.take([0], axis=axis))] * (radius + 1) + [values]
                                + [np.zeros_like(values.take([0], axis=axis))] * radius, axis=axis)
        total = np.cumsum(padded, axis=axis)
        size = values.shape[axis]
        upper = total.take(range(2 * radius + 1, 2 * radius + 1 + size), axis=axis)
        lower = total.take(range(0, size), axis=axis)
        values = (upper - lower) / (2 * radius + 1)
    return values


class Frame:
    def __init__(self, die):
        self.die = die
        x0, y0, x1, y1 = die
        self.scale = (WIDTH - 2 * MARGIN) / (x1 - x0)
        self.width = int(np.ceil((x1 - x0) * self.scale))
        self.height = int(np.ceil((y1 - y0) * self.scale))

    def x(self, x):
        return MARGIN + (x - self.die[0]) * self.scale

    def y(self, y):
        return TITLE_BAND + (self.die[3] - y) * self.scale

    def box(self, box):
        x0, y0, x1, y1 = box
        return self.x(x0), self.y(y1), self.x(x1), self.y(y0)


# INSTANCES
def sort_instances(design, masters):
    dbu = design.dbu
    macros = []
    cells = []
    physical = 0
    for name, master, x, y, orient in design.components:
        (width, height), cell_class = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = x / dbu, y / dbu
        if cell_class.startswith(("BLOCK", "RING")):
            macros.append((name, (x, y, x + width, y + height)))
        elif cell_class.startswith(PHYSICAL_CLASSES):
            physical += 1
        else:
            cells.append((x + width / 2, y + height / 2, width * height, unit_index(name)))
    return macros, np.array(cells, dtype=np.float64).reshape(-1, 4), physical


# Every cell adds its area at its centre. Two blurs over about 2 um turn the
# sums into a utilization without the stripes of the rows.
def draw_density(canvas, frame, cells):
    die_x0, _, _, die_y1 = frame.die
    scale = frame.scale
    columns = np.clip(((cells[:, 0] - die_x0) * scale).astype(int), 0, frame.width - 1)
    rows = np.clip(((die_y1 - cells[:, 1]) * scale).astype(int), 0, frame.height - 1)
    flat = rows * frame.width + columns
    areas = cells[:, 2]
    units = cells[:, 3].astype(int)
    palette = np.array([colour for _, _, colour in UNITS], dtype=np.float64)
    pixels = frame.width * frame.height
    radius = max(1, int(round(scale)))

    def smooth(weights):
        grid = np.bincount(flat, weights, pixels).reshape(frame.height, frame.width)
        return box_blur(box_blur(grid, radius), radius)

    total = smooth(areas)
    shade = np.stack([smooth(areas * palette[units, channel]) for channel in range(3)], axis=2)
    colour = shade / np.maximum(total, 1e-12)[:, :, None]
    utilization = total * scale * scale
    alpha = (0.55 * np.clip(utilization / 0.7, 0.0, 1.0))[:, :, None]
    left, top = int(round(frame.x(die_x0))), int(round(frame.y(die_y1)))
    area = canvas.pixels[top:top + frame.height, left:left + frame.width]
    area[:] = area * (1 - alpha) + colour * alpha


# REGIONS
def group_members(design):
    members = {}
    names = None
    for region, patterns in design.groups.values():
        exact = {pattern for pattern in patterns if "*" not in pattern and "?" not in pattern}
        found = set(exact)
        for pattern in patterns:
            if pattern not in exact:
                names = names or [name for name, *_ in design.components]
                found.update(fnmatch.filter(names, pattern))
        members.setdefault(region, set()).update(found)
    return members


def draw_regions(canvas, frame, regions, members, supplies):
    for name, boxes, fence in sorted(regions, key=lambda region: region[2]):
        for box in boxes:
            if fence:
                canvas.outline(*frame.box(box), FENCE_LINE, 3)
            else:
                canvas.outline(*frame.box(box), GUIDE_LINE, 2, dash=(10, 5))

    # Each label sits in the lower left of its first box, where the fence's
    # strip under the bank macros and the guides' bands leave room for it.
    for name, boxes, fence in regions:
        x0, _, _, y1 = frame.box(boxes[0])
        count = len(members.get(name, ()))
        if fence:
            supply = f", {supplies[name]}" if name in supplies else ""
            label = f"{name} fence{supply}, {count} cells"
        else:
            label = f"{name} guide, {count} cells"
        canvas.text(label, x0 + 8, y1 - 13, 14, FENCE_LINE if fence else GUIDE_LINE, halo=2)


def draw_macros(canvas, frame, macros):
    size = 15
    for name, box in macros:
        x0, y0, x1, y1 = frame.box(box)
        canvas.fill(x0, y0, x1, y1, MACRO_FILL)
        canvas.outline(x0, y0, x1, y1, MACRO_LINE, 2)
        label = short_macro_name(name)
        words = label.split()
        lines = [" ".join(words[:2]), " ".join(words[2:])] if len(words) > 2 else [label]
        widest = max(text_mask(line, size).shape[1] for line in lines)
        if widest <= x1 - x0 - 6:
            for number, line in enumerate(lines):
                offset = (number - (len(lines) - 1) / 2) * (size + 4)
                canvas.text(line, (x0 + x1) / 2, (y0 + y1) / 2 + offset, size, MACRO_LINE, anchor="centre")
        else:
            canvas.text(label, (x0 + x1) / 2, (y0 + y1) / 2, size, MACRO_LINE, anchor="centre", rotate=True)


# PINS
def pin_sides(design):
    die_x0, die_y0, die_x1, die_y1 = (value / design.dbu for value in design.die)
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, x, y, _ in design.pins:
        x, y = x / design.dbu, y / design.dbu
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        sides[side].append((x, y, pin_group(name)))
    return sides


def draw_pins(canvas, frame, sides):
    die_x0, die_y0, die_x1, die_y1 = frame.die
    tick = 9
    for side, pins in sides.items():
        for x, y, group in pins:
            colour = PIN_GROUPS[group][2] if group is not None else TEXT
            if side == "west":
                canvas.fill(frame.x(die_x0) - tick, frame.y(y) - 1, frame.x(die_x0), frame.y(y) + 1, colour)
            elif side == "east":
                canvas.fill(frame.x(die_x1), frame.y(y) - 1, frame.x(die_x1) + tick, frame.y(y) + 1, colour)
            elif side == "south":
                canvas.fill(frame.x(x) - 1, frame.y(die_y0), frame.x(x) + 1, frame.y(die_y0) + tick, colour)
            else:
                canvas.fill(frame.x(x) - 1, frame.y(die_y1) - tick, frame.x(x) + 1, frame.y(die_y1), colour)

    # West and east labels run along the edge at the middle of their pins.
    # The south groups are interleaved along the edge, so they are listed
    # in one line in their colours.
    for side in ("west", "east"):
        edge = frame.x(die_x0) - tick - 12 if side == "west" else frame.x(die_x1) + tick + 12
        for index, (label, _, colour) in enumerate(PIN_GROUPS):
            positions = [y for _, y, group in sides[side] if group == index]
            if not positions:
                continue
            text = f"{label}_* {len(positions)} pins"
            length = text_mask(text, 14).shape[1]
            middle = frame.y((min(positions) + max(positions)) / 2)
            middle = min(max(middle, frame.y(die_y1) + length / 2), frame.y(die_y0) - length / 2)
            canvas.text(text, edge, middle, 14, colour, anchor="centre", rotate=True)

    x = MARGIN
    y = frame.y(die_y0) + tick + 16
    width, _ = canvas.text("south:", x, y, 14, TEXT)
    x += width + 10
    counts = {}
    for _, _, group in sides["south"]:
        counts[group] = counts.get(group, 0) + 1
    for index, (label, _, colour) in enumerate(PIN_GROUPS):
        if index in counts:
            text = f"{label} {counts[index]}" if "," in label else f"{label}_* {counts[index]}"
            width, _ = canvas.text(text, x, y, 14, colour)
            x += width + 22
    if sides["north"]:
        canvas.text(f"north: {len(sides['north'])} pins", x, y, 14, TEXT)


# LEGEND
def draw_legend(canvas, frame):
    top = frame.y(frame.die[1]) + SOUTH_BAND + 6
    column = (WIDTH - 2 * MARGIN) / 5
    entries = [(label, "cells", colour) for _, label, colour in UNITS]
    entries += [("macro", "macro", None), ("region fence", "fence", None),
                ("placement guide", "guide", None), ("die, core", "die", None)]
    for index, (label, kind, colour) in enumerate(entries):
        x = MARGIN + (index % 5) * column
        y = top + (index // 5) * 26 + 10
        if kind == "cells":
            canvas.fill(x, y - 8, x + 28, y + 8, colour, 0.6)
        elif kind == "macro":
            canvas.fill(x, y - 8, x + 28, y + 8, MACRO_FILL)
            canvas.outline(x, y - 8, x + 28, y + 8, MACRO_LINE, 2)
        elif kind == "fence":
            canvas.outline(x, y - 8, x + 28, y + 8, FENCE_LINE, 3)
        elif kind == "guide":
            canvas.outline(x, y - 8, x + 28, y + 8, GUIDE_LINE, 2, dash=(6, 3))
        else:
            canvas.fill(x, y - 8, x + 28, y + 8, DIE_FILL)
            canvas.fill(x + 5, y - 4, x + 28, y + 8, CORE_FILL)
            canvas.outline(x, y - 8, x + 28, y + 8, DIE_LINE, 2)
            canvas.outline(x + 5, y - 4, x + 28, y + 8, CORE_LINE, 1)
        canvas.text(label, x + 36, y, 13, TEXT)
    note = "shade: unit colour, strength follows utilization. pins: ticks outside the die edge"
    canvas.text(note, MARGIN, top + 3 * 26 + 10, 13, TEXT)

    # Scale bar
    bar = 50.0
    left = MARGIN + 4 * column
    right = left + bar * frame.scale
    y = top + 3 * 26 + 10
    canvas.fill(left, y, right, y + 4, TEXT)
    for position in (left, (left + right) / 2, right):
        canvas.fill(position - 1, y - 6, position + 1, y + 4, TEXT)
    canvas.text(f"{bar:.0f} um", (left + right) / 2, y - 16, 13, TEXT, anchor="centre")


# CHANGE ORDER MARKS
# Each cell of the change order's table is marked by a ring: added, swapped
# and reconnected cells where the DEF places them, removed ones where the
# start DEF had them. A row that names no placed instance stops the picture, so that a
# table of another layout is never drawn as if it matched.
MARK_COLOURS = {"added": (215, 0, 0), "swapped": (0, 70, 220), "reconnected": (0, 150, 60), "removed": (0, 0, 0)}


def read_marks(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the change order's table {path}: {error.strerror}")
    rows = []
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["change", "instance", "cell"]:
        fail(f"the change order's table {path} lacks the header change, instance, cell")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or not fields[1]:
            fail(f"the change order's table {path} cannot be read at line {number}: {line[:80]}")
        rows.append((fields[0], fields[1], fields[2]))
    return rows


def draw_ring(canvas, x, y, radius, colour, line=2):
    for step in range(72):
        angle = step * np.pi / 36
        px, py = x + radius * np.cos(angle), y + radius * np.sin(angle)
        canvas.fill(px - line / 2, py - line / 2, px + line / 2, py + line / 2, colour)


def draw_marks(canvas, frame, design, args):
    dbu = design.dbu
    places = {name: (x / dbu, y / dbu) for name, _, x, y, _ in design.components}
    start = None
    counts = {}
    for change, instance, cell in read_marks(args.mark):
        if change not in MARK_COLOURS:
            continue
        if change == "removed":
            if start is None:
                if not args.mark_start_def:
                    fail("the table lists removed cells and no --mark-start-def gives where they stood")
                start_design = read_def(args.mark_start_def)
                start = {name: (x / start_design.dbu, y / start_design.dbu)
                         for name, _, x, y, _ in start_design.components}
            where = start.get(instance)
            if instance in places:
                fail(f"the removed cell {instance} is still placed in {args.def_file}")
        else:
            where = places.get(instance)
        if where is None:
            fail(f"the {change} cell {instance} of the change order's table is placed in no DEF given")
        x, y = frame.x(where[0]), frame.y(where[1])
        draw_ring(canvas, x, y, 7, MARK_COLOURS[change])
        counts[change] = counts.get(change, 0) + 1
    if not counts:
        fail(f"the change order's table {args.mark} marks no cell")
    top = frame.y(frame.die[1]) + SOUTH_BAND + 6 + 3 * 26 + 36
    x = MARGIN
    for change in ("added", "swapped", "reconnected", "removed"):
        if change in counts:
            draw_ring(canvas, x + 8, top, 7, MARK_COLOURS[change])
            canvas.text(f"{change} by the change order: {counts[change]}", x + 22, top, 13, TEXT)
            x += 390
    return counts


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a DEF with its macros, fence, guides and pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--supply", action="append", default=[], metavar="REGION=NET",
                        help="supply net written beside a fence")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--mark", help="table of a change order (change, instance, cell): its added and "
                        "swapped cells are marked where the DEF places them")
    parser.add_argument("--mark-start-def", help="the change order's start DEF, where its removed cells stood")
    parser.add_argument("--title", help="title in place of the default one")
    args = parser.parse_args()

    # Inputs
    if kdb is None:
        fail("the klayout Python module is needed for the lettering")
    if not args.lef:
        fail("no LEF given")
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({master for _, master, *_ in design.components if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters of the DEF are in none of the LEFs, such as {', '.join(unknown[:3])}")
    supplies = dict(pair.split("=", 1) for pair in args.supply)

    # Outline
    dbu = design.dbu
    die = tuple(value / dbu for value in design.die)
    core = None
    for site, x, y, count_x, count_y, step_x in design.rows:
        if site not in sites:
            fail(f"the row site {site} is in none of the LEFs")
        (site_width, site_height), _ = sites[site]
        box = (x / dbu, y / dbu, x / dbu + count_x * max(step_x / dbu, site_width), y / dbu + count_y * site_height)
        core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3]))
    frame = Frame(die)
    mark_band = 30 if args.mark else 0
    canvas = Canvas(WIDTH, TITLE_BAND + frame.height + SOUTH_BAND + LEGEND_BAND + mark_band)
    canvas.fill(*frame.box(die), DIE_FILL)
    if core:
        canvas.fill(*frame.box(core), CORE_FILL)

    # Drawing
    macros, cells, physical = sort_instances(design, masters)
    draw_density(canvas, frame, cells)
    canvas.outline(*frame.box(die), DIE_LINE, 2)
    if core:
        canvas.outline(*frame.box(core), CORE_LINE, 1, dash=(6, 4))
    regions = [(name, [tuple(value / dbu for value in box) for box in boxes], kind == "FENCE")
               for name, (boxes, kind) in design.regions.items()]
    members = group_members(design)
    draw_regions(canvas, frame, regions, members, supplies)
    draw_macros(canvas, frame, macros)
    sides = pin_sides(design)
    draw_pins(canvas, frame, sides)
    draw_legend(canvas, frame)
    marked = draw_marks(canvas, frame, design, args) if args.mark else None
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    title = f"dia placement from {os.path.basename(args.def_file)}, die {die_width:.1f} x {die_height:.1f} um"
    if args.title:
        title = args.title
    canvas.text(title, MARGIN, TITLE_BAND / 2, 18, TEXT)

    # Output
    # The picture is written beside its final name and moved there whole, so
    # a failed run leaves no picture behind.
    directory = os.path.dirname(os.path.abspath(args.out))
    if not os.path.isdir(directory):
        fail(f"the folder {directory} of the picture does not exist")
    partial = args.out + ".partial"
    try:
        canvas.png(partial)
        os.replace(partial, args.out)
    except OSError as error:
        fail(f"cannot write {args.out}: {error.strerror}")

    # Summary
    print(f"placement picture: {args.def_file}, die {die_width:.3f} x {die_height:.3f} um, "
          f"{frame.scale:.2f} pixels per um")
    print(f"placement picture: {len(cells)} cells drawn, {physical} physical cells left out, "
          f"{design.unplaced} unplaced, {len(macros)} macros")
    places = {name: (x / dbu, y / dbu) for name, _, x, y, _ in design.components}
    for name, boxes, fence in regions:
        group = members.get(name, set())
        outside = 0
        for member in group:
            x, y = places.get(member, (None, None))
            if x is None or not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                outside += 1
        print(f"placement picture: {'fence' if fence else 'guide'} {name}, {len(boxes)} boxes, "
              f"{len(group)} cells in its group, {outside} with the origin outside")
    for side, pins in sides.items():
        if pins:
            print(f"placement picture: {len(pins)} pins {side}")
    if marked:
        for change, count in marked.items():
            print(f"placement picture: {count} {change} cells marked")
    print(f"placement picture: {args.out}, {canvas.width} x {canvas.height} pixels, "
          f"{os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()
