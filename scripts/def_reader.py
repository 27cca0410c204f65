# ---------------------------------------------------------------
# def_reader.py  Outline, components and pins of a DEF file
# ---------------------------------------------------------------

import re
from fractions import Fraction

# Fill cells, which every placement removes and places again
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")

# Database orientations as DEF names them
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
DEF_ORIENTATIONS = set(ORIENTATIONS.values())


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def orientation(text):
    text = text.upper()
    text = ORIENTATIONS.get(text, text)
    if text not in DEF_ORIENTATIONS:
        raise ValueError(f"unknown orientation {text}")
    return text


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.die_area = None
        self.components = {}
        self.pins = {}

    def microns(self, value):
        return Fraction(int(value), self.dbu)


# Statements of a section, one token list each, ended by ';'
def statements(lines, end):
    tokens = []
    for line in lines:
        words = line.split()
        if not tokens and words[:2] == ["END", end]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    raise DefError(f"no END {end}")


# Component locations stay in database units, which keeps large files quick
def read_component(design, tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"unparsed component: {' '.join(tokens[:8])}")
    name, master = unescape(tokens[1]), tokens[2]
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            index = tokens.index(status)
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"unparsed placement of {name}")
            place = (status, int(tokens[index + 2]), int(tokens[index + 3]), orientation(tokens[index + 5]))
    design.components[name] = (master, place)


def read_points(design, tokens, index):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        points.append(tuple(design.microns(value) for value in tokens[index + 1:index + 3]))
        index += 4
    return points, index


# A pin is its ports, each a sorted tuple of shapes and a placement
def read_pin(design, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unparsed pin: {' '.join(tokens[:8])}")
    name = unescape(tokens[1])
    ports, shapes, place = [], [], None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if shapes or place:
                ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(design, tokens, index)
            shapes.append((keyword, layer, tuple(points)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(design, tokens, index)
            place = (keyword, points[0], orientation(tokens[index]))
            index += 1
    ports.append((tuple(sorted(shapes)), place))
    design.pins[name] = tuple(sorted(ports, key=repr))


def check_count(section, declared, items):
    if int(declared) != len(items):
        raise DefError(f"{section} declares {declared}, {len(items)} read")


# Only the header, COMPONENTS and PINS are read. A file that lacks one of
# them raises DefError.
def read_def(path):
    design = Design(path)
    seen = set()
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "DESIGN":
                    design.name = words[1]
                elif keyword == "UNITS":
                    design.dbu = int(words[3])
                elif keyword == "DIEAREA":
                    while words[-1] != ";":
                        words += next(lines).split()
                    design.die_area = tuple(read_points(design, words, 1)[0])
                elif keyword == "COMPONENTS":
                    for tokens in statements(lines, keyword):
                        read_component(design, tokens)
                    check_count(keyword, words[1], design.components)
                    seen.add(keyword)
                elif keyword == "PINS":
                    for tokens in statements(lines, keyword):
                        read_pin(design, tokens)
                    check_count(keyword, words[1], design.pins)
                    seen.add(keyword)
                if seen == {"COMPONENTS", "PINS"}:
                    break
    except (DefError, ValueError, TypeError, IndexError, StopIteration) as error:
        raise DefError(f"{path}: {error}")
    missing = [part for part, value in (("DESIGN", design.name), ("UNITS", design.dbu),
                                        ("DIEAREA", design.die_area)) if not value]
    missing += sorted({"COMPONENTS", "PINS"} - seen)
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    return design


def format_microns(value):
    return f"{float(value):.3f}"
