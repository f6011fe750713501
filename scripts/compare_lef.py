#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py : full or signal pin equality of two abstracts
# ------------------------------------------------------------------------------
import os
import sys

TOLERANCE = 0.0005

# Coordinates lie on a 0.001 um grid, so the tolerance only absorbs how a
# writer prints them. The small extra term keeps float noise from failing
# values that differ by exactly the tolerance.
LIMIT = TOLERANCE + 1e-9


class LefError(Exception):
    pass


# ==============================================================================
# LEF reading
# ==============================================================================
def tokens(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            for token in line.split():
                if token.startswith("#"):
                    break
                if token.endswith(";") and token != ";":
                    yield token[:-1], number
                    yield ";", number
                else:
                    yield token, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0
        self.pending = None

    def fail(self, message, line=None):
        raise LefError("line %d: %s" % (line or self.line, message))

    def next(self, context):
        if self.pending is not None:
            token, self.line = self.pending
            self.pending = None
            return token
        for token, self.line in self.stream:
            return token
        raise LefError("line %d: end of file inside %s, the file is cut short" % (self.line, context))

    def peek(self, context):
        if self.pending is None:
            token = self.next(context)
            self.pending = (token, self.line)
        return self.pending[0]

    def statement(self, context):
        words = []
        while True:
            token = self.next(context)
            if token == ";":
                return words
            words.append(token)

    def number(self, token):
        try:
            return float(token)
        except ValueError:
            self.fail("'%s' is not a number" % token)


def read_geometry(reader, context):
    """LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    shapes = []
    layer = None
    while True:
        keyword = reader.next(context)
        line = reader.line
        if keyword == "END":
            return shapes
        words = reader.statement(context)
        if keyword == "LAYER":
            if len(words) != 1:
                reader.fail("LAYER %s not understood, only a layer name is" % " ".join(words), line)
            layer = words[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            reader.fail("%s statement in %s not understood" % (keyword, context), line)
        if layer is None:
            reader.fail("%s before any LAYER in %s" % (keyword, context), line)
        mask = None
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                reader.fail("MASK without a number", line)
            mask = words[1]
            words = words[2:]
        values = [reader.number(word) for word in words]
        if keyword == "RECT":
            if len(values) != 4:
                reader.fail("RECT needs 4 numbers, not %d" % len(values), line)
            x1, y1, x2, y2 = values
            values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        elif len(values) < 6 or len(values) % 2:
            reader.fail("POLYGON needs 3 or more points, given %d numbers" % len(values), line)
        shapes.append({"layer": layer, "kind": keyword, "mask": mask,
                       "values": values, "text": " ".join(words)})


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": 0, "shapes": []}
    context = "PIN " + name
    while True:
        keyword = reader.next(context)
        line = reader.line
        if keyword == "END":
            closing = reader.next(context)
            if closing != name:
                reader.fail("PIN %s closed by END %s" % (name, closing))
            return pin
        if keyword == "PORT":
            pin["ports"] += 1
            pin["shapes"] += read_geometry(reader, "PORT of " + context)
        elif keyword in ("DIRECTION", "USE", "SHAPE"):
            words = reader.statement(context)
            if pin[keyword] is not None:
                reader.fail("second %s in %s" % (keyword, context), line)
            pin[keyword] = " ".join(words)
        else:
            reader.fail("%s statement in %s not understood" % (keyword, context), line)


# Outline statements are kept whole, and their numbers compared within the
# tolerance. Symmetry names may come in any order.
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def read_macro(reader, name):
    macro = {"name": name, "outline": {}, "pins": {}, "obstructions": []}
    context = "MACRO " + name
    while True:
        keyword = reader.next(context)
        line = reader.line
        if keyword == "END":
            closing = reader.next(context)
            if closing != name:
                reader.fail("MACRO %s closed by END %s" % (name, closing))
            return macro
        if keyword == "PIN":
            pin_name = reader.next(context)
            if pin_name in macro["pins"]:
                reader.fail("PIN %s given twice" % pin_name)
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            macro["obstructions"] += read_geometry(reader, "OBS of " + context)
        elif keyword in OUTLINE:
            words = reader.statement(context)
            if keyword == "SYMMETRY":
                words = sorted(words)
            macro["outline"].setdefault(keyword, []).append(words)
        else:
            reader.fail("%s statement in %s not understood" % (keyword, context), line)


def read_lef(path):
    if not os.path.isfile(path):
        raise LefError("no such file")
    if os.path.getsize(path) == 0:
        raise LefError("empty file")
    reader = Reader(path)
    macros = []
    while True:
        try:
            keyword = reader.peek("the file")
        except LefError:
            break
        reader.next("the file")
        line = reader.line
        if keyword == "MACRO":
            macros.append(read_macro(reader, reader.next("MACRO")))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                if reader.next(keyword) == "END" and reader.next(keyword) == keyword:
                    break
        elif keyword == "END":
            closing = reader.next("END")
            if closing != "LIBRARY":
                reader.fail("END %s outside a MACRO" % closing)
            break
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement(keyword)
        else:
            reader.fail("%s statement outside a MACRO not understood" % keyword, line)
    if not macros:
        raise LefError("no MACRO in the file")
    if len(macros) > 1:
        raise LefError("%d MACROs in the file, an abstract holds one" % len(macros))
    return macros[0]


# ==============================================================================
# comparison
# ==============================================================================
def same_words(first, second):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        try:
            if abs(float(one) - float(other)) > LIMIT:
                return False
        except ValueError:
            if one != other:
                return False
    return True


def same_shape(first, second):
    return (first["layer"] == second["layer"] and first["kind"] == second["kind"]
            and first["mask"] == second["mask"]
            and len(first["values"]) == len(second["values"])
            and all(abs(one - other) <= LIMIT for one, other in zip(first["values"], second["values"])))


def label(shape):
    kind = "shape" if shape["kind"] == "RECT" else "polygon"
    return "%s %s %s" % (shape["layer"], kind, shape["text"])


def unmatched_shapes(reference, candidate):
    """Shapes of each list that find no partner in the other, in any order."""
    left = list(candidate)
    only_reference = []
    for shape in reference:
        for index, other in enumerate(left):
            if same_shape(shape, other):
                del left[index]
                break
        else:
            only_reference.append(shape)
    return only_reference, left


def compare_name(reference, candidate):
    if reference["name"] == candidate["name"]:
        return []
    return ["macro: %s in reference, %s in candidate" % (reference["name"], candidate["name"])]


def compare_outline(reference, candidate, keywords):
    failures = []
    for keyword in keywords:
        first = reference["outline"].get(keyword, [])
        second = candidate["outline"].get(keyword, [])
        if len(first) == len(second) and all(same_words(one, other) for one, other in zip(first, second)):
            continue
        shown = [", ".join(" ".join(words) for words in given) or "none" for given in (first, second)]
        failures.append("%s: %s in reference, %s in candidate" % (keyword.lower(), shown[0], shown[1]))
    return failures


def compare_kind(name, first, second):
    failures = []
    for keyword in ("DIRECTION", "USE", "SHAPE"):
        if first[keyword] != second[keyword]:
            failures.append("pin %s: %s %s in reference, %s in candidate"
                            % (name, keyword.lower(), first[keyword] or "none", second[keyword] or "none"))
    return failures


def compare_pin(name, first, second):
    failures = compare_kind(name, first, second)
    if first["ports"] != second["ports"]:
        failures.append("pin %s: %d ports in reference, %d in candidate" % (name, first["ports"], second["ports"]))
    only_reference, only_candidate = unmatched_shapes(first["shapes"], second["shapes"])
    for shape in only_reference:
        failures.append("pin %s: %s only in reference" % (name, label(shape)))
    for shape in only_candidate:
        failures.append("pin %s: %s only in candidate" % (name, label(shape)))
    return failures


def compare(reference, candidate):
    # outline
    failures = compare_name(reference, candidate)
    failures += compare_outline(reference, candidate, OUTLINE)

    # pins
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        first = reference["pins"].get(name)
        second = candidate["pins"].get(name)
        if second is None:
            failures.append("pin %s: only in reference" % name)
            continue
        if first is None:
            failures.append("pin %s: only in candidate" % name)
            continue
        failures += compare_pin(name, first, second)

    # obstructions
    only_reference, only_candidate = unmatched_shapes(reference["obstructions"], candidate["obstructions"])
    for shape in only_reference:
        failures.append("obstruction: %s only in reference" % label(shape))
    for shape in only_candidate:
        failures.append("obstruction: %s only in candidate" % label(shape))
    return failures


# ==============================================================================
# signal pin comparison
# ==============================================================================
SUPPLY = ("POWER", "GROUND")


def is_supply(pin):
    return (pin["USE"] or "").upper() in SUPPLY


def size_words(macro):
    """Width and height of the one SIZE statement as written, or None."""
    given = macro["outline"].get("SIZE", [])
    if len(given) != 1 or len(given[0]) != 3 or given[0][1] != "BY":
        return None
    try:
        float(given[0][0])
        float(given[0][2])
    except ValueError:
        return None
    return given[0][0], given[0][2]


class Tally:
    def __init__(self):
        self.reference = 0
        self.candidate = 0
        self.unmatched = 0

    def add(self, first, second):
        only_reference, only_candidate = unmatched_shapes(first, second)
        self.reference += len(first)
        self.candidate += len(second)
        self.unmatched += len(only_reference) + len(only_candidate)

    def summary(self, title):
        if not self.unmatched:
            return None
        return "%s %d shapes against %d (%d unmatched)" % (title, self.candidate, self.reference, self.unmatched)


def compare_signal_pins(reference, candidate):
    """Failures, the differences a wider derivative may show, signal pin count."""
    expected = []

    # outline except the width
    failures = compare_name(reference, candidate)
    failures += compare_outline(reference, candidate, [keyword for keyword in OUTLINE if keyword != "SIZE"])
    first_size = size_words(reference)
    second_size = size_words(candidate)
    if first_size is None or second_size is None:
        failures += compare_outline(reference, candidate, ["SIZE"])
    else:
        if abs(float(first_size[1]) - float(second_size[1])) > LIMIT:
            failures.append("height: %s in reference, %s in candidate" % (first_size[1], second_size[1]))
        if abs(float(first_size[0]) - float(second_size[0])) > LIMIT:
            expected.append("width %s against %s" % (second_size[0], first_size[0]))

    # pins
    # A pin is a signal when either file gives it a USE other than POWER or
    # GROUND, so a signal turned into a supply still fails.
    signals = 0
    supply = Tally()
    ports = [0, 0]
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        first = reference["pins"].get(name)
        second = candidate["pins"].get(name)
        if second is None:
            failures.append("pin %s: only in reference" % name)
        elif first is None:
            failures.append("pin %s: only in candidate" % name)
        elif is_supply(first) and is_supply(second):
            failures += compare_kind(name, first, second)
            supply.add(first["shapes"], second["shapes"])
            ports[0] += first["ports"]
            ports[1] += second["ports"]
        else:
            signals += 1
            failures += compare_pin(name, first, second)

    # supply straps and obstructions
    if ports[0] != ports[1]:
        expected.append("supply pins %d ports against %d" % (ports[1], ports[0]))
    obstructions = Tally()
    obstructions.add(reference["obstructions"], candidate["obstructions"])
    expected += [summary for summary in (supply.summary("supply pins"), obstructions.summary("obstructions"))
                 if summary]
    return failures, expected, signals


# ==============================================================================
# main
# ==============================================================================
def main():
    arguments = sys.argv[1:]
    signal_pins = arguments[:1] == ["--signal-pins"]
    if signal_pins:
        arguments = arguments[1:]
    tag = "lef-compare-pins" if signal_pins else "lef-compare"
    if len(arguments) != 2:
        print("FAIL %s: usage: compare_lef.py [--signal-pins] REFERENCE.lef CANDIDATE.lef" % tag)
        return 2

    abstracts = []
    for path in arguments:
        try:
            abstracts.append(read_lef(path))
        except (LefError, OSError, UnicodeDecodeError) as error:
            print("FAIL %s: %s: %s" % (tag, path, error))
            return 2

    if signal_pins:
        failures, expected, signals = compare_signal_pins(*abstracts)
    else:
        failures = compare(*abstracts)
    for failure in failures:
        print("FAIL " + failure)
    if signal_pins:
        if expected:
            print("NOTE %s: differs as expected: %s" % (tag, "; ".join(expected)))
        else:
            print("NOTE %s: width, supply pins and obstructions equal too" % tag)
    if failures:
        print("%s: %d difference%s" % (tag, len(failures), "" if len(failures) == 1 else "s"))
        return 1

    reference = abstracts[0]
    if signal_pins:
        print("PASS %s: macro, outline except the width, and %d signal pins equal" % (tag, signals))
    else:
        print("PASS lef-compare: outline, %d pins and %d obstruction shapes equal"
              % (len(reference["pins"]), len(reference["obstructions"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
