# ------------------------------------------------------------------------------
# draw_layout.py : placement and routing pictures from a DEF
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

import pya

# ---------------------------------------------------------------- units
# Label, colour and instance name pattern, matched without the DEF's escapes.
UNITS = [
    ("ingest",     0x4E79A7, r"u_ingest\."),
    ("lane 0",     0x59A14F, r"g_lane\[0\]\.u_lane\."),
    ("lane 1",     0xEDC948, r"g_lane\[1\]\.u_lane\."),
    ("lane 2",     0xB07AA1, r"g_lane\[2\]\.u_lane\."),
    ("lane 3",     0xFF9DA7, r"g_lane\[3\]\.u_lane\."),
    ("rounder",    0xF28E2B, r"u_round\."),
    ("compare",    0xE15759, r"u_compare\."),
    ("retirement", 0x76B7B2, r"u_retire\."),
    ("registers",  0x9C755F, r"u_(regs|cfg_port)\."),
    ("spare cells", 0xFF00FF, r"spare_"),
]
CLOCK_TREE = ("clock tree", 0x4A4A4A, r"clkbuf_")
OTHER      = ("other",      0xC4C4C4, None)

# Clock gates are drawn over the cells, enlarged so that each stays visible.
CLOCK_GATE = ("clock gate", 0x000000, r"^ICG")
LOCKUP     = ("lockup latch", 0xFFD700, r"^DLL")
GATE_MARK  = 1.2

# ---------------------------------------------------------------- macros and pins
MACRO_TITLES = [
    (r"g_lane\[(\d)\]\.u_lane\.u_queue\..*", r"queue \1"),
    (r"u_compare\.u_log\..*",                "log"),
    (r"u_ingest\.u_issue_table\..*",         "issue table"),
    (r"u_retire\.u_retire_table\..*",        "retire table"),
]
PIN_GROUPS = ["issue_", "ret_", "vrd_", "cfg_", "scan_", "clk", "rst_n"]
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# ---------------------------------------------------------------- routing
# Drawn from the lowest layer up, so the long upper wires stay in view.
ROUTING_LAYERS = [
    ("M2", 0xA0CBE8),
    ("M3", 0x8CD17D),
    ("M4", 0xF1CE63),
    ("M5", 0xFF9D9A),
    ("M6", 0xB07AA1),
    ("M7", 0x1F3A93),
]

# ---------------------------------------------------------------- drawing
# Nets above this fanout are resets, scan enables and the like. They join
# every unit and say nothing about where a cell belongs.
MAX_FANOUT = 24

IMAGE_WIDTH  = 1400
OVERSAMPLING = 1
TEXT_HEIGHT  = 2.8
TITLE_HEIGHT = 3.6

ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M135, "FE": pya.Trans.M45}


# ==============================================================================
# inputs
# ==============================================================================
def fail(message):
    # klayout -r drops the text of sys.exit and returns 0 for it.
    print(f"draw_layout: {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    # Under klayout -zz -r the inputs come as -rd globals.
    given = globals()
    if "def_file" in given:
        return (given["def_file"], given.get("lef_files", "").split(),
                given.get("placement_out"), given.get("routed_out"))
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--placement")
    parser.add_argument("--routed")
    options = parser.parse_args()
    return options.def_file, options.lef, options.placement, options.routed


def read_lef_masters(lef_paths):
    masters = {}
    macro = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return masters


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement).split()
            statement = []


def read_def(path):
    design = {"components": [], "pins": [], "nets": [], "units": 1000}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (left, bottom), (right, top) = points
                    points = [(left, bottom), (left, top), (right, top), (right, bottom)]
                design["die"] = pya.Polygon([pya.Point(x, y) for x, y in points])
            elif words[0] in ("COMPONENTS", "PINS"):
                body = []
                for line in lines:
                    if line.startswith("END " + words[0]):
                        break
                    body.append(line)
                read = read_component if words[0] == "COMPONENTS" else read_pin
                for statement in statements(body):
                    read(statement, design)
            elif words[0] == "NETS":
                read_net_connections(lines, design)
    if "die" not in design:
        fail(f"{path} has no DIEAREA")
    return design


def placement(words):
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_component(words, design):
    placed = placement(words)
    if placed:
        x, y, orient = placed
        design["components"].append({"name": words[1], "master": words[2], "x": x, "y": y, "orient": orient})


def read_pin(words, design):
    placed = placement(words)
    if not placed or "POWER" in words or "GROUND" in words:
        return
    x, y, orient = placed
    at = words.index("LAYER")
    shape = pya.Box(*(int(words[at + offset]) for offset in (3, 4, 7, 8)))
    design["pins"].append({"name": words[1], "box": shape.transformed(pya.Trans(ORIENTATIONS[orient], x, y))})


def read_net_connections(lines, design):
    # Only the connection list ahead of the first option is read. The
    # routing that follows it is left to the layout reader.
    connecting = False
    for line in lines:
        if line.startswith("END NETS"):
            return
        text = line.lstrip()
        if text.startswith("- "):
            design["nets"].append([])
            connecting = True
        if connecting:
            head = re.split(r"[+;]", text, maxsplit=1)
            design["nets"][-1].extend(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head[0]))
            connecting = len(head) == 1


# ==============================================================================
# unit of each cell
# ==============================================================================
def plain(name):
    return name.replace("\\", "")


def named_unit(name):
    for label, _, pattern in UNITS + [CLOCK_TREE]:
        if re.match(pattern, name):
            return label
    return None


def assign_units(cells, nets):
    # Synthesis flattens the hierarchy, and only registers, clock gates, ties
    # and macros keep their unit in the name. Every other cell takes the unit
    # that most of its neighbours hold, spreading out from the named cells one
    # step at a time.
    unit = {}
    for name in cells:
        found = named_unit(plain(name))
        if found:
            unit[name] = found

    neighbours = defaultdict(list)
    for members in nets:
        inside = [name for name in members if name in cells]
        if 1 < len(inside) <= MAX_FANOUT:
            for name in inside:
                neighbours[name].extend(other for other in inside if other != name)

    pending = set(cells) - set(unit)
    while pending:
        chosen = {}
        for name in pending:
            votes = Counter(unit[other] for other in neighbours[name]
                            if other in unit and unit[other] != CLOCK_TREE[0])
            if votes:
                chosen[name] = max(sorted(votes), key=votes.get)
        if not chosen:
            break
        unit.update(chosen)
        pending -= set(chosen)
    return unit


# ==============================================================================
# drawing
# ==============================================================================
def cell_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return pya.Box(x, y, x + round(width * units), y + round(height * units))


def macro_title(name):
    name = plain(name)
    for pattern, title in MACRO_TITLES:
        if re.fullmatch(pattern, name):
            return re.sub(pattern, title, name)
    return name


def text_region(string, height, x, y, align="left", vertical=False):
    # The kit font has capitals only. The height is that of a capital.
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string.upper(), 1.0, height / (0.7 * generator.dheight() / 0.8))
    box = region.bbox()
    region.move({"left": 0, "center": -box.width() // 2, "right": -box.width()}[align], -box.height() // 2)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    return region.moved(x, y)


class Picture:
    def __init__(self, units):
        self.units = units
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def um(self, value):
        return round(value * self.units)

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, 1 if hollow else 0, width))
        return self.top.shapes(self.layout.layer(number, 0))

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
        print(f"draw_layout: wrote {path} ({IMAGE_WIDTH} x {height} px)")


def draw_macros(picture, design, masters, fill=None):
    # Without a fill the outline is hollow, and each title sits on a white
    # plate so that wiring over the macro does not run through it.
    outlines = picture.layer(0xFFFFFF if fill is None else fill, 0x000000, hollow=fill is None, width=2)
    plates = picture.layer(0xFFFFFF)
    labels = picture.layer(0x000000)
    for component in design["components"]:
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        box = cell_box(component, masters, design["units"])
        outlines.insert(box)
        title = macro_title(component["name"])
        vertical = box.height() > box.width()
        length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        height = min(picture.um(4.0), round(0.85 * length / (0.86 * len(title))), across // 2)
        text = text_region(title, height, box.center().x, box.center().y, "center", vertical)
        if fill is None:
            plates.insert(text.bbox().enlarged(height // 2))
        labels.insert(text)
    return outlines


def legend_corner(picture, die):
    # The legend goes into the notch of an L-shaped outline, or else to the
    # right of the die.
    bounds = die.bbox()
    top_right = max(point.x for point in die.each_point_hull() if point.y == bounds.top)
    if top_right < bounds.right:
        return pya.Point(top_right + picture.um(8), bounds.top - picture.um(3))
    return pya.Point(bounds.right + picture.um(8), bounds.top - picture.um(3))


def draw_legend(picture, corner, title, entries):
    labels = picture.layer(0x000000)
    um = picture.um
    x, y = corner.x, corner.y
    labels.insert(text_region(title, um(TITLE_HEIGHT), x, y))
    y -= um(9)
    for label, shapes, kind in entries:
        if kind == "pin":
            shapes.insert(pya.Box(x + um(2), y - um(1.9), x + um(3), y + um(1.9)))
        else:
            shapes.insert(pya.Box(x, y - um(1.9), x + um(5), y + um(1.9)))
        labels.insert(text_region(label, um(TEXT_HEIGHT), x + um(8), y))
        y -= um(5.6)
    y -= um(2.4)
    labels.insert(pya.Box(x, y - um(0.3), x + um(20), y + um(0.3)))
    labels.insert(pya.Box(x, y - um(1), x + um(0.3), y + um(1)))
    labels.insert(pya.Box(x + um(19.7), y - um(1), x + um(20), y + um(1)))
    labels.insert(text_region("20 um", um(TEXT_HEIGHT), x + um(24), y))


# ==============================================================================
# placement picture
# ==============================================================================
def draw_placement(design, masters, path):
    picture = Picture(design["units"])
    um = picture.um
    die = design["die"]

    logic = {}
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "CORE" and not PHYSICAL_MASTERS.match(component["master"]):
            logic[component["name"]] = component
    if not logic:
        fail("no placed standard cells in the DEF")
    units = assign_units(logic, design["nets"])

    # cells by unit
    order = [OTHER, CLOCK_TREE] + UNITS
    cells = {label: picture.layer(colour) for label, colour, _ in order}
    counts = Counter()
    for name, component in logic.items():
        label = units.get(name, OTHER[0])
        counts[label] += 1
        cells[label].insert(cell_box(component, masters, design["units"]))
    picture.layer(0xFFFFFF, 0x000000, hollow=True, width=2).insert(die)
    macros = draw_macros(picture, design, masters, 0xF2F2F2)

    marked = {}
    for label, colour, pattern in (CLOCK_GATE, LOCKUP):
        marked[label] = picture.layer(colour)
        for name, component in logic.items():
            if re.match(pattern, component["master"]):
                counts[label] += 1
                marked[label].insert(cell_box(component, masters, design["units"]).enlarged(um(GATE_MARK)))

    # pins by group
    marks = picture.layer(0x000000)
    labels = picture.layer(0x000000)
    sides = defaultdict(list)
    for pin in design["pins"]:
        group = next((prefix for prefix in PIN_GROUPS if pin["name"].startswith(prefix)), pin["name"])
        centre = pin["box"].center()
        side = pin_side(centre, die)
        sides[side].append((centre, group))
        marks.insert(pin_mark(picture, centre, side))
    for side, pins in sides.items():
        draw_pin_side(picture, side, pins, marks, labels)

    # A unit that the design does not hold, such as a lane above its lane
    # count, stays out of the legend.
    unit_labels = {label for label, _, _ in UNITS}
    entries = [(label, cells[label], "fill") for label, _, _ in reversed(order)
               if counts[label] or label not in unit_labels]
    entries += [(CLOCK_GATE[0], marked[CLOCK_GATE[0]], "fill"), (LOCKUP[0], marked[LOCKUP[0]], "fill"),
                ("macro", macros, "fill"), ("pin", marks, "pin")]
    draw_legend(picture, legend_corner(picture, die), "fpc placement", entries)

    picture.save(path, picture.top.bbox().enlarged(um(3)))
    for label, _, _ in order + [CLOCK_GATE, LOCKUP]:
        print(f"  {label:<12} {counts[label]:>6} cells")


def pin_side(point, die):
    edge = min(die.each_edge(), key=lambda edge: edge.euclidian_distance(point))
    length = max(abs(edge.dx()), abs(edge.dy()))
    outward = pya.Vector(round(edge.dy() / length), -round(edge.dx() / length))
    middle = pya.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    if die.inside(middle + outward * 100):
        outward = -outward
    return (outward.x, outward.y)


def pin_mark(picture, point, side):
    # Marks stand outside the edge so that the cells do not hide them.
    length, half = picture.um(2.4), picture.um(0.3)
    dx, dy = side
    if dx:
        x = point.x if dx > 0 else point.x - length
        return pya.Box(x, point.y - half, x + length, point.y + half)
    y = point.y if dy > 0 else point.y - length
    return pya.Box(point.x - half, y, point.x + half, y + length)


def pin_runs(picture, side, pins):
    # A run is a stretch of one group's pins along an edge, with no pin of
    # another group between them.
    along = (lambda point: point.y) if side[0] else (lambda point: point.x)
    runs = []
    for centre, group in sorted(pins, key=lambda pin: along(pin[0])):
        if runs and runs[-1][0] == group and along(centre) - along(runs[-1][1][-1]) < picture.um(12):
            runs[-1][1].append(centre)
        else:
            runs.append((group, [centre]))
    return [(group, along(points[0]), along(points[-1])) for group, points in runs]


def spread(ideals, widths, gap):
    # Labels keep their order along the edge and move apart no more than
    # they must. Each block of touching labels is centred on its runs.
    def layout(block):
        offsets = [0]
        for first, second in zip(block, block[1:]):
            offsets.append(offsets[-1] + (widths[first] + widths[second]) / 2 + gap)
        start = sum(ideals[index] - offset for index, offset in zip(block, offsets)) / len(block)
        return [start + offset for offset in offsets]

    blocks = [[index] for index in range(len(ideals))]
    merged = True
    while merged:
        merged = False
        for number in range(len(blocks) - 1):
            left, right = blocks[number], blocks[number + 1]
            if layout(left)[-1] + widths[left[-1]] / 2 + gap > layout(right)[0] - widths[right[0]] / 2:
                blocks[number] = left + blocks.pop(number + 1)
                merged = True
                break
    positions = {}
    for block in blocks:
        positions.update(zip(block, layout(block)))
    return [round(positions[index]) for index in range(len(ideals))]


def draw_pin_side(picture, side, pins, marks, labels):
    um = picture.um
    dx, dy = side
    height, thick = um(TEXT_HEIGHT), um(0.25)
    runs = pin_runs(picture, side, pins)
    edge = pins[0][0].x if dx else pins[0][0].y
    outward = dx or dy
    bracket = edge + outward * um(3.4)

    def segment(start, end, near, far):
        inner, outer = sorted((bracket + outward * near, bracket + outward * far))
        low, high = min(start, end), max(start, end)
        if dx:
            return pya.Box(inner - thick // 2, low - thick // 2, outer + thick // 2, high + thick // 2)
        return pya.Box(low - thick // 2, inner - thick // 2, high + thick // 2, outer + thick // 2)

    texts = [text_region(group, height, 0, 0) for group, _, _ in runs]
    widths = [text.bbox().height() if dx else text.bbox().width() for text in texts]
    ideals = [(low + high) // 2 for _, low, high in runs]
    places = spread(ideals, widths, um(1.0 if dx else 3.0))

    for (group, low, high), ideal, place in zip(runs, ideals, places):
        marks.insert(segment(low - um(0.5), high + um(0.5), 0, 0))
        if abs(place - ideal) > um(0.5):
            marks.insert(segment(ideal, ideal, 0, um(1.2)))
            marks.insert(segment(ideal, place, um(1.2), um(1.2)))
            marks.insert(segment(place, place, um(1.2), um(2.2)))
        if dx:
            labels.insert(text_region(group, height, bracket + dx * um(2.8), place, "left" if dx > 0 else "right"))
        else:
            labels.insert(text_region(group, height, place, bracket + dy * (um(2.8) + height // 2), "center"))


# ==============================================================================
# routed picture
# ==============================================================================
def draw_routed(design, masters, def_path, lef_paths, path):
    # Everything is read as the reader's defaults have it, because turning
    # parts off floods the log with warnings. The supply wiring is kept on a
    # datatype of its own and left out.
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 1.0 / design["units"]
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.special_routing_datatype = config.routing_datatype + 100
    routed = pya.Layout()
    routed.read(def_path, options)
    source = routed.top_cell()
    routing = {}
    for index in routed.layer_indexes():
        info = routed.get_info(index)
        if info.datatype == config.routing_datatype:
            routing[info.name] = index

    picture = Picture(design["units"])
    um = picture.um
    die = design["die"]
    wires = {}
    for name, colour in ROUTING_LAYERS:
        wires[name] = picture.layer(colour)
        if name not in routing or source.shapes(routing[name]).is_empty():
            fail(f"no {name} routing in {def_path}")
        wires[name].insert(source.shapes(routing[name]))
    picture.layer(0xFFFFFF, 0x000000, hollow=True, width=2).insert(die)
    macros = draw_macros(picture, design, masters)

    entries = [(name, wires[name], "fill") for name, _ in reversed(ROUTING_LAYERS)]
    entries.append(("macro", macros, "fill"))
    draw_legend(picture, legend_corner(picture, die), "signal routing", entries)
    picture.save(path, picture.top.bbox().enlarged(um(3)))


# ==============================================================================
# main
# ==============================================================================
def_path, lef_paths, placement_out, routed_out = arguments()
if not lef_paths or not (placement_out or routed_out):
    fail("give a DEF, its LEF files and at least one output picture")
masters = read_lef_masters(lef_paths)
design = read_def(def_path)
unknown = sorted({component["master"] for component in design["components"]} - set(masters))
if unknown:
    fail(f"no LEF for {', '.join(unknown[:5])}")
if placement_out:
    draw_placement(design, masters, placement_out)
if routed_out:
    draw_routed(design, masters, def_path, lef_paths, routed_out)
