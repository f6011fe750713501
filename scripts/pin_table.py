#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py : pin table of the routed DEF, by edge
# ------------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys
import textwrap


class TableError(Exception):
    pass


# ==============================================================================
# DEF reading
# ==============================================================================
def statements(lines):
    tokens = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            # A section's END line has no semicolon of its own.
            if tokens == ["END"]:
                yield ["END", token]
                tokens = []
            elif token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def transform(x, y, orient):
    # Pin shapes are given relative to the pin's placement point.
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orient]


# Shapes of one pin in absolute DEF units, as (layer, box)
def pin_ports(tokens):
    ports = [{"shapes": [], "at": None}]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None})
                index += 2
                continue
            if keyword == "LAYER":
                layer = tokens[index + 2]
                opening = tokens.index("(", index)
                numbers = [int(value) for value in tokens[opening:opening + 8] if value not in "()"]
                ports[-1]["shapes"].append((layer, numbers))
                index = opening + 8
                continue
            if keyword == "POLYGON":
                layer = tokens[index + 2]
                cursor = index + 3
                points = []
                while cursor < len(tokens) and tokens[cursor] != "+":
                    if tokens[cursor] == "(":
                        points.append((int(tokens[cursor + 1]), int(tokens[cursor + 2])))
                        cursor += 4
                    else:
                        cursor += 1
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                ports[-1]["shapes"].append((layer, [min(xs), min(ys), max(xs), max(ys)]))
                index = cursor
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                index += 7
                continue
        index += 1

    shapes = []
    for port in ports:
        if port["at"] is None:
            if port["shapes"]:
                raise TableError("pin %s has shapes but no placement" % tokens[1])
            continue
        origin_x, origin_y, orient = port["at"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            ax, ay = transform(x1, y1, orient)
            bx, by = transform(x2, y2, orient)
            shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                   origin_x + max(ax, bx), origin_y + max(ay, by))))
    return shapes


def field(tokens, name, default=None):
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] == name and index + 2 < len(tokens):
            return tokens[index + 2]
    return default


def read_def(path):
    units = None
    die = None
    pins = None
    in_pins = False
    ended = False
    with open(path) as source:
        for tokens in statements(source):
            if not tokens:
                continue
            if in_pins:
                if tokens == ["END", "PINS"]:
                    ended = True
                    break
                if tokens[0] == "-":
                    pins.append({
                        "name": tokens[1],
                        "direction": field(tokens, "DIRECTION", "INPUT"),
                        "use": field(tokens, "USE", "SIGNAL"),
                        "shapes": pin_ports(tokens),
                    })
                continue
            if tokens[0] == "UNITS":
                units = int(tokens[-1])
            elif tokens[0] == "DIEAREA":
                die = [(int(tokens[i + 1]), int(tokens[i + 2]))
                       for i in range(len(tokens)) if tokens[i] == "("]
            elif tokens[0] == "PINS":
                pins = []
                in_pins = True
    if units is None:
        raise TableError("no UNITS DISTANCE statement")
    if not die:
        raise TableError("no DIEAREA statement")
    if pins is None:
        raise TableError("no PINS section")
    if not ended:
        raise TableError("PINS section has no END PINS")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, die, pins


# ==============================================================================
# LEF supply pins
# ==============================================================================
def read_lef_supplies(path, units):
    supplies = []
    pin = None
    use = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin, use, layer, shapes = words[1], "SIGNAL", None, []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and layer:
                values = [round(float(value) * units) for value in words[-4:]]
                shapes.append((layer, tuple(values)))
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                if use in ("POWER", "GROUND"):
                    supplies.append({"name": pin, "direction": "INOUT", "use": use, "shapes": shapes})
                pin = None
    return supplies


# ==============================================================================
# edges of the outline
# ==============================================================================
# Edges of the outline, named by the side they face
def outline_edges(die):
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]))
    clockwise = area < 0
    xs = [point[0] for point in die]
    ys = [point[1] for point in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if x1 == x2 and y1 != y2:
            upward = y2 > y1
            facing = "west" if upward == clockwise else "east"
            on_box = x1 in (box[0], box[2])
        elif y1 == y2 and x1 != x2:
            eastward = x2 > x1
            facing = "south" if eastward != clockwise else "north"
            on_box = y1 in (box[1], box[3])
        else:
            raise TableError("DIEAREA is not rectilinear at (%d %d)" % (x1, y1))
        name = facing if on_box else "notch " + facing
        edges.append({"name": name, "start": (x1, y1), "end": (x2, y2), "vertical": x1 == x2})
    return edges


def edge_of(box, edges):
    x1, y1, x2, y2 = box
    for edge in edges:
        (ex1, ey1), (ex2, ey2) = edge["start"], edge["end"]
        if edge["vertical"]:
            if x1 <= ex1 <= x2 and y1 < max(ey1, ey2) and y2 > min(ey1, ey2):
                return edge
        elif y1 <= ey1 <= y2 and x1 < max(ex1, ex2) and x2 > min(ex1, ex2):
            return edge
    return None


# ==============================================================================
# table text
# ==============================================================================
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value, units):
    return "%.3f" % (value / units)


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append("%d" % start if start == previous else "%d:%d" % (start, previous))
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ORDER = ["west", "south", "east", "north", "notch north", "notch east", "notch south", "notch west"]


def signal_rows(pins, edges, units):
    groups = {}
    for pin in pins:
        if not pin["shapes"]:
            raise TableError("pin %s has no shape" % pin["name"])
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = [box for _, box in pin["shapes"]]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        edge = edge_of(box, edges)
        if edge is None:
            raise TableError("pin %s at (%s, %s) lies on no edge of the die"
                             % (pin["name"], um(box[0], units), um(box[1], units)))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        position = centre[1] if edge["vertical"] else centre[0]
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (edge["name"], base, " ".join(layers), pin["direction"])
        groups.setdefault(key, []).append((position, centre, bit))

    rows = []
    scrambled = False
    for (edge, base, layers, direction), members in groups.items():
        members.sort()
        bits = [bit for _, _, bit in members if bit is not None]
        if bits not in (sorted(bits), sorted(bits, reverse=True)):
            scrambled = True
        first, last = members[0], members[-1]
        name = "%s[%s]" % (base, bit_ranges(bits)) if bits else base
        if len(members) == 1:
            position = um(first[0], units)
            centre = "%s, %s" % (um(first[1][0], units), um(first[1][1], units))
        else:
            position = "%s to %s" % (um(first[0], units), um(last[0], units))
            centre = "%s, %s to %s, %s" % (um(first[1][0], units), um(first[1][1], units),
                                           um(last[1][0], units), um(last[1][1], units))
        rank = ORDER.index(edge) if edge in ORDER else len(ORDER)
        rows.append(((rank, first[0]), [edge, "``%s``" % name, DIRECTIONS.get(direction, direction.lower()),
                                        layers, str(len(members)), position, centre]))
    rows.sort(key=lambda row: row[0])
    return [row for _, row in rows], scrambled


def supply_rows(supplies, edges, units):
    rows = []
    for pin in sorted(supplies, key=lambda pin: (pin["use"] != "POWER", pin["name"])):
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer, key=lambda name: [int(part) if part.isdigit() else part
                                                         for part in re.split(r"(\d+)", name)],
                            reverse=True):
            straps = []
            short = []
            for box in by_layer[layer]:
                width, height = box[2] - box[0], box[3] - box[1]
                (straps if max(width, height) >= 10 * units else short).append(box)

            # Consecutive straps of one size and extent at one pitch make a run.
            straps.sort(key=lambda box: (box[0], box[1]))
            runs = []
            for box in straps:
                if runs:
                    run = runs[-1]
                    last = run[-1]
                    same = (box[2] - box[0], box[1], box[3]) == (last[2] - last[0], last[1], last[3])
                    pitch = box[0] - last[0]
                    if same and (len(run) == 1 or pitch == last[0] - run[-2][0]):
                        run.append(box)
                        continue
                runs.append([box])
            for run in runs:
                first, last = run[0], run[-1]
                vertical = (first[3] - first[1]) > (first[2] - first[0])
                if vertical:
                    width = first[2] - first[0]
                    centres = "x %s to %s" % (um((first[0] + first[2]) / 2, units), um((last[0] + last[2]) / 2, units))
                    extent = "y %s to %s" % (um(first[1], units), um(first[3], units))
                    pitch = um(run[1][0] - run[0][0], units) if len(run) > 1 else ""
                else:
                    width = first[3] - first[1]
                    centres = "y %s to %s" % (um((first[1] + first[3]) / 2, units), um((last[1] + last[3]) / 2, units))
                    extent = "x %s to %s" % (um(first[0], units), um(first[2], units))
                    pitch = um(run[1][1] - run[0][1], units) if len(run) > 1 else ""
                if len(run) == 1:
                    centres = centres.split(" to ")[0]
                rows.append([pin["name"], layer, "%d straps" % len(run), um(width, units), centres, pitch, extent])

            if short:
                sides = sorted({edge_of(box, edges)["name"] if edge_of(box, edges) else "inside" for box in short},
                               key=lambda name: ORDER.index(name) if name in ORDER else len(ORDER))
                sizes = sorted({(box[2] - box[0], box[3] - box[1]) for box in short})
                size = ", ".join("%s x %s" % (um(w, units), um(h, units)) for w, h in sizes)
                rows.append([pin["name"], layer, "%d shapes" % len(short), size,
                             "on the %s edge%s" % (" and ".join(sides), "s" if len(sides) > 1 else ""), "", ""])
    return rows


# ==============================================================================
# main
# ==============================================================================
def main():
    parser = argparse.ArgumentParser(description="Pin table of a routed DEF as reStructuredText.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--lef", help="abstract whose supply pins stand in when the DEF has none")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_file)
        edges = outline_edges(die)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        supply_source = "the routed DEF"
        if not supplies and arguments.lef:
            supplies = read_lef_supplies(arguments.lef, units)
            supply_source = "the abstract (%s)" % os.path.basename(arguments.lef)
        if not signals:
            raise TableError("PINS section holds no signal pin")
        if not supplies:
            raise TableError("no supply pin in the DEF%s" % (" or the LEF" if arguments.lef else ", and no LEF given"))
        rows, scrambled = signal_rows(signals, edges, units)
        power_rows = supply_rows(supplies, edges, units)
    except (OSError, TableError, ValueError, IndexError, KeyError) as error:
        print("pin_table: %s: %s" % (arguments.def_file, error), file=sys.stderr)
        return 1

    with open(arguments.def_file, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()

    used = {row[0] for row in rows}
    names = sorted({edge["name"] for edge in edges}, key=lambda name: ORDER.index(name) if name in ORDER else len(ORDER))
    empty = [name for name in names if name not in used]
    xs = [point[0] for point in die]
    ys = [point[1] for point in die]
    corners = ", ".join("(%s, %s)" % (um(x, units), um(y, units)) for x, y in die)
    notches = ["%s = %s um (%s)" % ("x" if edge["vertical"] else "y",
                                    um(edge["start"][0] if edge["vertical"] else edge["start"][1], units), edge["name"])
               for edge in edges if edge["name"].startswith("notch")]

    lead = ("The signal pins are listed by edge in the following table. The die outline has the corners %s um, "
            "and its bounding box is %s x %s um." % (corners, um(max(xs) - min(xs), units), um(max(ys) - min(ys), units)))
    if notches:
        lead += " The notch edges lie at %s." % " and ".join(notches)
    lead += (" A position is the pin's centre along its edge, measured from the south-west corner, and a bus is "
             "given as one row, from its first to its last bit along the edge.")
    if scrambled:
        lead += " The bits of a bus are not in bit order along the edge, and the abstract gives each one."
    if empty:
        listed = ", ".join(empty[:-1]) + " and " + empty[-1] if len(empty) > 1 else empty[0]
        lead += " The %s %s carry no signal pin." % (listed, "edges" if len(empty) > 1 else "edge")

    text = [
        ".. ---------------------------------------------------------------------------",
        ".. pin_table.rst : generated from the routed DEF by scripts/pin_table.py",
        ".. ---------------------------------------------------------------------------",
        ".. Do not edit by hand. Regenerate with make pin-table DEF=<routed DEF>.",
        ".. Source: %s, sha256 %s" % (os.path.basename(arguments.def_file), digest),
        "",
    ]
    text += textwrap.wrap(lead, 80)
    text.append("")
    text += table(["Edge", "Pins", "Dir", "Layer", "Count", "Position (um)", "Centres x, y (um)"], rows)
    text.append("")
    text += textwrap.wrap("The supply pins of %s are listed in the following table. Straps of one width and "
                          "extent at one pitch are given as one row, and shapes shorter than 10 um are counted "
                          "by net and layer." % supply_source, 80)
    text.append("")
    text += table(["Net", "Layer", "Shapes", "Width or size (um)", "Centres (um)", "Pitch (um)", "Extent (um)"],
                  power_rows)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    temporary = arguments.output + ".new"
    with open(temporary, "w") as output:
        output.write("\n".join(text) + "\n")
    os.replace(temporary, arguments.output)
    print("pin_table: %d signal pins in %d rows, %d supply pins, written to %s"
          % (len(signals), len(rows), len(supplies), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
