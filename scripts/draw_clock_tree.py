# ------------------------------------------------------------------------------
# draw_clock_tree.py : clock tree picture over the die outline
# ------------------------------------------------------------------------------
import csv
import re
import sys
from collections import Counter

import pya

# ---------------------------------------------------------------- colours
# Levels run from dark blue at the root to red at the leaves. A level past
# the end of the list takes its last colour.
LEVEL_COLOURS = [0x1B1B7A, 0x2F4FC6, 0x1C8FD6, 0x1FA896, 0x6DB33F, 0xD9A400, 0xF07A1A, 0xD62728, 0x8E1B5E]
OUTLINE       = 0x000000
MACRO         = 0xD4D4D4
MACRO_FRAME   = 0x8C8C8C
REGISTER_LINE = 0xA0A0A0
GATE          = 0x000000
PAD           = 0xE3120B
MEMORY        = 0xE7298A
ROOT          = 0x000000
OTHER_CLOCK   = 0x7B3294

# ---------------------------------------------------------------- sizes in um
# Lines thin out from the root down, so that the trunk stays in view under
# the many short branches of the leaves.
ROOT_WIDTH     = 1.0
WIDTH_STEP     = 0.1
TREE_WIDTH     = 0.3
REGISTER_WIDTH = 0.15
GATE_SIZE      = 1.8
PAD_SIZE       = 0.9
MEMORY_SIZE    = 1.8
ROOT_SIZE      = 6.0
CENTROID_SIZE  = 0.7

IMAGE_WIDTH  = 1200
OVERSAMPLING = 2
TEXT_HEIGHT  = 2.4
TITLE_HEIGHT = 3.4
LINE_PITCH   = 4.6

CLOCK = "clk"
KIND_ORDER = ["delay", "root", "top", "gate", "branch", "pad", "leaf", "memory", "register", "macro"]
KIND_TITLES = {"delay": "delay cells", "root": "root", "top": "top buffers", "gate": "gates",
               "branch": "branch buffers", "pad": "pads and delay buffers", "leaf": "leaf buffers", "memory": "memory buffers",
               "register": "registers", "macro": "SRAM pins"}


# ==============================================================================
# inputs
# ==============================================================================
def fail(message):
    # klayout -r drops the text of sys.exit, so it is printed first.
    print(f"draw_clock_tree: {message}", file=sys.stderr)
    sys.exit(1)


def read_tree(path):
    with open(path) as table:
        rows = list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))
    for row in rows:
        row["level"] = int(row["level"])
        row["count"] = int(row["count"])
        row["x"] = float(row["x_um"])
        row["y"] = float(row["y_um"])
    if not any(row["clock"] == CLOCK and row["kind"] == "register" for row in rows):
        fail(f"{path} holds no register of {CLOCK}")
    return rows


def read_macro_sizes(lef_paths):
    sizes = {}
    blocks = set()
    macro = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return {macro: sizes[macro] for macro in blocks if macro in sizes}


def read_die(path, macro_sizes):
    # Only the head of the DEF and its components are read.
    units = 1000
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (left, bottom), (right, top) = points
                    points = [(left, bottom), (left, top), (right, top), (right, bottom)]
                die = [(x / units, y / units) for x, y in points]
            elif words[0] == "COMPONENTS":
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    if len(words) > 2 and words[2] in macro_sizes and ("PLACED" in words or "FIXED" in words):
                        macros.append(macro_box(words, macro_sizes[words[2]], units))
                break
    if die is None:
        fail(f"{path} has no DIEAREA")
    if not macros:
        fail(f"{path} places no macro of the LEF files")
    return die, macros


def macro_box(words, size, units):
    status = next(word for word in ("PLACED", "FIXED") if word in words)
    at = words.index(status)
    x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
    width, height = size
    if words[at + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ==============================================================================
# drawing
# ==============================================================================
def text_region(string, height, x, y, align="left"):
    # The kit font has capitals only. The height is that of a capital.
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string.upper(), 1.0, height / (0.7 * generator.dheight() / 0.8))
    box = region.bbox()
    region.move({"left": 0, "center": -box.width() // 2, "right": -box.width()}[align], -box.height() // 2)
    return region.moved(x, y)


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("clock_tree")
        self.styles = []

    def um(self, value):
        return round(value / self.layout.dbu)

    def point(self, x, y):
        return pya.Point(self.um(x), self.um(y))

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, 1 if hollow else 0, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def line(self, shapes, start, end, width):
        shapes.insert(pya.Path([self.point(*start), self.point(*end)], self.um(width)))

    def square(self, shapes, x, y, size):
        half = size / 2
        shapes.insert(pya.Box(self.um(x - half), self.um(y - half), self.um(x + half), self.um(y + half)))

    def diamond(self, shapes, x, y, size):
        half = size / 2
        shapes.insert(pya.Polygon([self.point(x - half, y), self.point(x, y + half),
                                   self.point(x + half, y), self.point(x, y - half)]))

    def text(self, shapes, string, height, x, y, align="left"):
        shapes.insert(text_region(string, self.um(height), self.um(x), self.um(y), align))

    def save(self, path, box):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        for number, fill, frame, pattern, width in self.styles:
            style = pya.LayerPropertiesNode()
            style.source = f"{number}/0"
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = pattern
            style.width = width
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        height = round(IMAGE_WIDTH * box.height() / box.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, OVERSAMPLING, 0,
                                     box.to_dtype(self.layout.dbu), False)
        print(f"draw_clock_tree: wrote {path} ({IMAGE_WIDTH} x {height} px)")


def level_colour(level):
    return LEVEL_COLOURS[min(level, len(LEVEL_COLOURS)) - 1]


def level_width(level):
    return max(TREE_WIDTH, ROOT_WIDTH - WIDTH_STEP * (level - 1))


def legend_corner(die):
    # The legend goes into the notch of an L-shaped outline, or else to the
    # right of the die.
    right = max(x for x, _ in die)
    top = max(y for _, y in die)
    top_right = max(x for x, y in die if y == top)
    return (top_right if top_right < right else right) + 6.0, top - 3.0


def summary(rows, clock):
    counts = Counter()
    levels = []
    for row in rows:
        if row["clock"] == clock and row["kind"] != "port":
            counts[row["kind"]] += row["count"]
            levels.append(row["level"])
    return counts, min(levels), max(levels)


# ==============================================================================
# picture
# ==============================================================================
def draw(rows, die, macros, title, path):
    picture = Picture()
    um = picture.um
    places = {(row["clock"], row["name"]): (row["x"], row["y"]) for row in rows if row["kind"] != "register"}
    tree = [row for row in rows if row["clock"] == CLOCK]
    others = [row for row in rows if row["clock"] != CLOCK]
    depth = max(row["level"] for row in tree)

    # outline and macros
    macro_shapes = picture.layer(MACRO, MACRO_FRAME, width=1)
    for box in macros:
        macro_shapes.insert(pya.Box(*(um(value) for value in box)))
    outline = picture.layer(0xFFFFFF, OUTLINE, hollow=True, width=2)
    outline.insert(pya.Polygon([picture.point(x, y) for x, y in die]))

    # registers, then the tree from the leaves up
    register_lines = picture.layer(REGISTER_LINE)
    centroids = picture.layer(REGISTER_LINE)
    for row in tree:
        if row["kind"] == "register":
            picture.line(register_lines, places[(CLOCK, row["driver"])], (row["x"], row["y"]), REGISTER_WIDTH)
            picture.square(centroids, row["x"], row["y"], CENTROID_SIZE)

    levels = {level: picture.layer(level_colour(level)) for level in range(depth, 0, -1)}
    memory_lines = picture.layer(MEMORY)
    for row in tree:
        if row["kind"] in ("register", "port"):
            continue
        start = places[(CLOCK, row["driver"])]
        if row["kind"] == "macro":
            picture.line(memory_lines, start, (row["x"], row["y"]), TREE_WIDTH)
        else:
            picture.line(levels[row["level"]], start, (row["x"], row["y"]), level_width(row["level"]))

    other_lines = picture.layer(OTHER_CLOCK)
    for row in others:
        if row["kind"] != "port":
            driver = places.get((row["clock"], row["driver"]), (row["x"], row["y"]))
            picture.line(other_lines, driver, (row["x"], row["y"]), REGISTER_WIDTH if row["kind"] == "register"
                         else TREE_WIDTH)

    # markers
    pads = picture.layer(PAD)
    gates = picture.layer(GATE)
    memories = picture.layer(MEMORY, 0x000000)
    roots = picture.layer(0xFFFFFF, ROOT, width=3)
    for row in tree:
        if row["kind"] == "pad":
            picture.square(pads, row["x"], row["y"], PAD_SIZE)
        elif row["kind"] == "gate":
            picture.square(gates, row["x"], row["y"], GATE_SIZE)
        elif row["kind"] == "memory":
            picture.square(memories, row["x"], row["y"], MEMORY_SIZE)
        elif row["kind"] == "root":
            picture.diamond(roots, row["x"], row["y"], ROOT_SIZE)

    # title
    labels = picture.layer(0x000000)
    counts, low, high = summary(rows, CLOCK)
    left, top = min(x for x, _ in die), max(y for _, y in die)
    picture.text(labels, f"{title} clock tree, {CLOCK} levels {low} to {high}", TITLE_HEIGHT, left, top + 19.0)
    kinds = [f"{counts[kind]} {KIND_TITLES[kind]}" for kind in KIND_ORDER if counts[kind]]
    picture.text(labels, ", ".join(kinds[:5]), TEXT_HEIGHT, left, top + 13.5)
    picture.text(labels, ", ".join(kinds[5:]), TEXT_HEIGHT, left, top + 9.0)
    line_y = top + 4.5
    other_clocks = sorted({row["clock"] for row in others})
    for clock in other_clocks:
        other_counts, _, _ = summary(rows, clock)
        cells = ", ".join(f"{other_counts[kind]} {KIND_TITLES[kind]}" for kind in KIND_ORDER if other_counts[kind])
        picture.text(labels, f"{clock}: {cells}", TEXT_HEIGHT, left, line_y)
        line_y -= 4.5

    # legend
    x, y = legend_corner(die)
    picture.text(labels, f"{CLOCK} level", TITLE_HEIGHT, x, y)
    y -= 7.0
    for level in range(1, depth + 1):
        picture.line(levels[level], (x, y), (x + 5.0, y), max(level_width(level), 0.6))
        picture.text(labels, f"level {level}", TEXT_HEIGHT, x + 8.0, y)
        y -= LINE_PITCH
    y -= 1.0
    entries = [
        ("root buffer", lambda y: picture.diamond(roots, x + 2.5, y, 3.6)),
        ("clock gate", lambda y: picture.square(gates, x + 2.5, y, GATE_SIZE)),
        ("pad or delay buffer", lambda y: picture.square(pads, x + 2.5, y, PAD_SIZE * 1.5)),
        ("memory buffer to SRAM", lambda y: picture.line(memory_lines, (x, y), (x + 5.0, y), TREE_WIDTH * 2)),
        ("leaf to registers", lambda y: picture.line(register_lines, (x, y), (x + 5.0, y), REGISTER_WIDTH * 2)),
        ("SRAM", lambda y: macro_shapes.insert(pya.Box(um(x), um(y - 1.6), um(x + 5.0), um(y + 1.6)))),
    ]
    if other_clocks:
        entries.insert(-1, (" and ".join(other_clocks) + " tree",
                            lambda y: picture.line(other_lines, (x, y), (x + 5.0, y), TREE_WIDTH * 2)))
    for label, mark in entries:
        mark(y)
        picture.text(labels, label, TEXT_HEIGHT, x + 8.0, y)
        y -= LINE_PITCH
    y -= 1.0
    for box in (pya.Box(um(x), um(y - 0.3), um(x + 20), um(y + 0.3)), pya.Box(um(x), um(y - 1), um(x + 0.3), um(y + 1)),
                pya.Box(um(x + 19.7), um(y - 1), um(x + 20), um(y + 1))):
        labels.insert(box)
    picture.text(labels, "20 um", TEXT_HEIGHT, x + 24.0, y)

    picture.save(path, picture.top.bbox().enlarged(um(3)))
    return counts, low, high


# ==============================================================================
# main
# ==============================================================================
given = globals()
missing = [name for name in ("tree_file", "def_file", "lef_files", "title", "image_out") if not given.get(name)]
if missing:
    fail(f"give {', '.join(missing)} with -rd")
tree_rows = read_tree(given["tree_file"])
die_outline, macro_boxes = read_die(given["def_file"], read_macro_sizes(given["lef_files"].split()))
kind_counts, first, last = draw(tree_rows, die_outline, macro_boxes, given["title"], given["image_out"])
print(f"  {given['title']}: {CLOCK} levels {first} to {last}, "
      + ", ".join(f"{kind} {kind_counts[kind]}" for kind in KIND_ORDER if kind_counts[kind]))
