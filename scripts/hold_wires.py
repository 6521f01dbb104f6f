#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


class InputError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s]+')


def tokenize(text, comments=False):
    """Whitespace-separated tokens, quoted strings kept whole, LEF comments dropped."""
    tokens = []
    for line in text.splitlines():
        for token in TOKEN.findall(line):
            if comments and token.startswith("#"):
                break
            tokens.append(token)
    return tokens


def statements(tokens):
    """Tokens split at each semicolon."""
    found = []
    current = []
    for token in tokens:
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        found.append(current)
    return found


def block_end(tokens, start, name):
    """Index of the END NAME that closes a LEF block opened at start."""
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise InputError(f"LEF block {name} has no END {name}")


# TECHNOLOGY
class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.width = None
        self.spacing = None
        self.extension = None


class Via:
    def __init__(self, name):
        self.name = name
        self.layers = []
        self.rects = []  # (layer, unit, x1, y1, x2, y2) about the via's origin, unit "um" or "dbu"


class Rule:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.spacings = {}
        self.extensions = {}


class Technology:
    def __init__(self):
        self.layers = collections.OrderedDict()
        self.vias = {}
        self.rules = {}
        self.scale = None

    def routing(self):
        return [layer.name for layer in self.layers.values() if layer.kind == "ROUTING"]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a number")


def read_lef(technology, path):
    with open(path, encoding="latin-1") as stream:
        tokens = tokenize(stream.read(), comments=True)
    index = 0
    blocks = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "ARRAY"}
    ended = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"}
    while index < len(tokens):
        token = tokens[index]
        if token in blocks:
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if token == "LAYER":
                read_lef_layer(technology, name, body, path)
            elif token == "VIA":
                read_lef_via(technology, name, body, path)
            elif token == "NONDEFAULTRULE":
                read_lef_rule(technology, name, body, path)
            index = end + 2
        elif token in ended:
            end = block_end(tokens, index + 1, token)
            index = end + 2
        elif token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def read_lef_layer(technology, name, body, path):
    kind = None
    values = {}
    for statement in statements(body):
        if len(statement) >= 2 and statement[0] == "TYPE":
            kind = statement[1]
        elif len(statement) == 2 and statement[0] in ("WIDTH", "SPACING", "WIREEXTENSION"):
            values.setdefault(statement[0], number(statement[1], f"{path} layer {name}"))
    layer = technology.layers.get(name) or Layer(name, kind)
    layer.kind = kind or layer.kind
    layer.width = values.get("WIDTH", layer.width)
    layer.spacing = values.get("SPACING", layer.spacing)
    layer.extension = values.get("WIREEXTENSION", layer.extension)
    technology.layers[name] = layer


def read_lef_via(technology, name, body, path):
    via = Via(name)
    layer = None
    for statement in statements(body):
        if not statement:
            continue
        if statement[0].upper() == "DEFAULT" and len(statement) > 1:
            statement = statement[1:]
        if statement[0] == "LAYER":
            layer = statement[1]
            via.layers.append(layer)
        elif statement[0] == "RECT":
            values = [number(value, f"{path} via {name}") for value in statement[-4:]]
            via.rects.append((layer, "um", *values))
        elif statement[0] == "LAYERS":
            via.layers.extend(statement[1:4])
    technology.vias[name] = via


def read_lef_rule(technology, name, body, path):
    rule = technology.rules.get(name) or Rule(name)
    index = 0
    while index < len(body):
        if body[index] == "LAYER" and index + 1 < len(body):
            layer = body[index + 1]
            end = block_end(body, index + 2, layer)
            for statement in statements(body[index + 2:end]):
                if len(statement) == 2 and statement[0] == "WIDTH":
                    rule.widths[layer] = ("um", number(statement[1], f"{path} rule {name}"))
                elif len(statement) >= 2 and statement[0] == "SPACING":
                    rule.spacings[layer] = ("um", number(statement[1], f"{path} rule {name}"))
                elif len(statement) == 2 and statement[0] == "WIREEXTENSION":
                    rule.extensions[layer] = ("um", number(statement[1], f"{path} rule {name}"))
            index = end + 2
        elif body[index] in ("VIA", "SPACING"):
            index = block_end(body, index + 2, body[index + 1]) + 2 if body[index] == "VIA" else index + 1
        else:
            index += 1
    technology.rules[name] = rule


# DEF FILE
SECTIONS = {"NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "COMPONENTS", "PINS",
            "PINPROPERTIES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS"}


class Entry:
    def __init__(self, section, first, lines):
        self.section = section
        self.first = first
        self.lines = lines
        self.tokens = tokenize("".join(lines))
        if len(self.tokens) < 3 or self.tokens[0] != "-" or self.tokens[-1] != ";":
            raise InputError(f"line {first + 1}: {section} entry is not '- NAME ... ;'")
        self.name = self.tokens[1]

    def text(self):
        return "".join(self.lines)


class Design:
    """A DEF kept line by line, with the entries of its sections found."""

    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as stream:
            self.lines = stream.readlines()
        self.sections = {}  # name -> (header line, end line)
        self.entries = {}  # section -> list of Entry
        self.units = None
        self.scan()

    def scan(self):
        section = None
        entry_start = None
        for line_number, line in enumerate(self.lines):
            tokens = TOKEN.findall(line)
            if entry_start is not None:
                if ";" in tokens[:-1]:
                    raise InputError(f"{self.path} line {line_number + 1}: a semicolon inside a line of an entry")
                if tokens and tokens[-1] == ";":
                    self.entries[section].append(Entry(section, entry_start, self.lines[entry_start:line_number + 1]))
                    entry_start = None
                continue
            if not tokens:
                continue
            if section is None:
                if tokens[0] in SECTIONS and len(tokens) >= 2:
                    section = tokens[0]
                    if section in self.sections:
                        raise InputError(f"{self.path}: section {section} appears twice")
                    self.sections[section] = [line_number, None]
                    self.entries[section] = []
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(tokens[3])
                continue
            if tokens[:2] == ["END", section]:
                self.sections[section][1] = line_number
                section = None
                continue
            if tokens[0] != "-":
                raise InputError(f"{self.path} line {line_number + 1}: expected an entry of {section}")
            if section not in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
                if tokens[-1] != ";":
                    entry_start = line_number
                continue
            if ";" in tokens[:-1]:
                raise InputError(f"{self.path} line {line_number + 1}: a semicolon inside a line of an entry")
            if tokens[-1] == ";":
                self.entries[section].append(Entry(section, line_number, self.lines[line_number:line_number + 1]))
            else:
                entry_start = line_number
        if section is not None or entry_start is not None:
            raise InputError(f"{self.path}: ends inside section {section}")
        if self.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS")

    def nets(self, section):
        found = collections.OrderedDict()
        for entry in self.entries.get(section, []):
            if entry.name in found:
                raise InputError(f"{self.path}: net {entry.name} appears twice in {section}")
            found[entry.name] = entry
        return found


def read_def_vias(technology, design):
    """Vias defined in the DEF, by layers, and by rectangles where they are given so."""
    for entry in design.entries.get("VIAS", []):
        via = Via(entry.name)
        tokens = entry.tokens[2:-1]
        index = 0
        while index < len(tokens):
            if tokens[index:index + 2] == ["+", "LAYERS"]:
                via.layers = tokens[index + 2:index + 5]
                index += 5
            elif tokens[index:index + 2] == ["+", "RECT"]:
                layer = tokens[index + 2]
                index += 3
                if tokens[index:index + 2] == ["+", "MASK"]:
                    index += 3
                if tokens[index] != "(" or tokens[index + 3:index + 5] != [")", "("] or tokens[index + 7] != ")":
                    raise InputError(f"{design.path}: via {entry.name} has a RECT that is not two points")
                values = [int(value) for value in tokens[index + 1:index + 3] + tokens[index + 5:index + 7]]
                via.rects.append((layer, "dbu", *values))
                if layer not in via.layers:
                    via.layers.append(layer)
                index += 8
            else:
                index += 1
        technology.vias[entry.name] = via


def read_def_rules(technology, design):
    for entry in design.entries.get("NONDEFAULTRULES", []):
        rule = Rule(entry.name)
        tokens = entry.tokens[2:-1]
        index = 0
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    key = tokens[index]
                    value = int(tokens[index + 1])
                    if key == "WIDTH":
                        rule.widths[layer] = ("dbu", value)
                    elif key == "SPACING":
                        rule.spacings[layer] = ("dbu", value)
                    elif key == "WIREEXT":
                        rule.extensions[layer] = ("dbu", value)
                    index += 2
            else:
                index += 1
        technology.rules[entry.name] = rule


def load_technology(lefs, design):
    technology = Technology()
    for path in lefs:
        read_lef(technology, path)
    read_def_vias(technology, design)
    read_def_rules(technology, design)
    technology.scale = design.units
    if not technology.routing():
        raise InputError("the LEF files give no routing layer")
    return technology


def dbu(technology, value):
    kind, amount = value
    return amount if kind == "dbu" else round(amount * technology.scale)


# NET ENTRIES
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class Net:
    """One NETS or SPECIALNETS entry: its connections, options and wiring tokens."""

    def __init__(self, entry):
        self.entry = entry
        self.name = entry.name
        self.connections = []
        self.options = []  # lists of tokens, each starting after '+'
        self.wiring = []  # lists of tokens, each starting with the wiring type
        tokens = entry.tokens[2:-1]
        index = 0
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] == "(":
                end = tokens.index(")", index)
                self.connections.append(tuple(tokens[index + 1:end]))
                index = end + 1
            else:
                raise InputError(f"net {self.name}: unexpected '{tokens[index]}' among its connections")
        special = entry.section == "SPECIALNETS"
        kinds = SPECIAL_WIRING if special else WIRING
        while index < len(tokens):
            if tokens[index] != "+":
                raise InputError(f"net {self.name}: expected '+' at '{tokens[index]}'")
            start = index + 1
            index = start + 1
            while index < len(tokens):
                if tokens[index] == "+":
                    follower = tokens[index + 1] if index + 1 < len(tokens) else ""
                    inner = tokens[start] in kinds or tokens[start] in ("RECT", "POLYGON")
                    if not (special and inner and follower in ("SHAPE", "STYLE", "MASK")):
                        break
                    index += 2
                    continue
                index += 1
            part = tokens[start:index]
            if part[0] in kinds:
                self.wiring.append(part)
            else:
                self.options.append(part)

    def option(self, key):
        for part in self.options:
            if part[0] == key:
                return part[1] if len(part) > 1 else ""
        return None


def coordinate(text, previous, where):
    if text == "*":
        if previous is None:
            raise InputError(f"{where}: '*' with no previous point")
        return previous
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a coordinate")


def read_point(tokens, index, last, where):
    """A point ( x y [ext] ) at index; returns the point, its extension and the next index."""
    if tokens[index] != "(":
        raise InputError(f"{where}: expected '(' at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: point ( {' '.join(values)} ) is not ( x y [ext] )")
    x = coordinate(values[0], last[0] if last else None, where)
    y = coordinate(values[1], last[1] if last else None, where)
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


def segment_box(start, end, width, extension_start, extension_end, where):
    """Rectangle of a path segment of the given width, each end extended."""
    if width % 2:
        raise InputError(f"{where}: odd width {width} puts the wire's edge off the grid")
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            x1, x2 = x2, x1
            extension_start, extension_end = extension_end, extension_start
        return (x1 - extension_start, y1 - half, x2 + extension_end, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            y1, y2 = y2, y1
            extension_start, extension_end = extension_end, extension_start
        return (x1 - half, y1 - extension_start, x1 + half, y2 + extension_end)
    if start == end:
        if extension_start != extension_end:
            raise InputError(f"{where}: a segment of no length with two extensions has no direction")
        return (x1 - extension_start, y1 - half, x1 + extension_start, y1 + half) if extension_start == half \
            else None
    raise InputError(f"{where}: diagonal segment {start} to {end}")


class Shapes:
    """What a net's wiring draws: rectangles by layer and mask, and vias by name and place."""

    def __init__(self):
        self.rects = collections.Counter()  # (layer, mask, xl, yl, xh, yh)
        self.vias = collections.Counter()  # (name, mask, x, y, orient, array)
        self.origins = []  # (kind, key, rule state) for keep-outs

    def __eq__(self, other):
        return self.rects == other.rects and self.vias == other.vias

    def count(self):
        return sum(self.rects.values()) + sum(self.vias.values())

    def difference(self, other):
        """A few of the shapes that one side has and the other lacks."""
        lines = []
        for label, mine, theirs in (("rectangle", self.rects, other.rects), ("via", self.vias, other.vias)):
            for key in sorted(set(mine) | set(theirs)):
                if mine[key] != theirs[key]:
                    lines.append(f"{label} {' '.join(str(value) for value in key)}: {mine[key]} against {theirs[key]}")
        return lines


def via_layers(technology, name, where):
    via = technology.vias.get(name)
    if via is None:
        raise InputError(f"{where}: via {name} is defined neither in the LEF nor in the DEF")
    routing = [layer for layer in via.layers if technology.layers.get(layer) and
               technology.layers[layer].kind == "ROUTING"]
    if len(routing) != 2:
        raise InputError(f"{where}: via {name} does not join two routing layers")
    return routing


def layer_width(technology, layer, rule, where):
    if rule is not None:
        if rule not in technology.rules:
            raise InputError(f"{where}: non-default rule {rule} is not defined")
        value = technology.rules[rule].widths.get(layer)
        if value is not None:
            return dbu(technology, value)
    lef = technology.layers.get(layer)
    if lef is None or lef.width is None:
        raise InputError(f"{where}: layer {layer} has no width in the LEF")
    return round(lef.width * technology.scale)


def layer_extension(technology, layer, rule, width, where):
    """Half the width. A rule's or layer's own extension is refused where it differs, because the
    readers of a DEF don't agree on it."""
    values = []
    if rule is not None and technology.rules[rule].extensions.get(layer) is not None:
        values.append(dbu(technology, technology.rules[rule].extensions[layer]))
    lef = technology.layers.get(layer)
    if lef is not None and lef.extension is not None:
        values.append(round(lef.extension * technology.scale))
    for value in values:
        if value != width // 2:
            raise InputError(f"{where}: wire extension {value} on {layer} is not half the width {width}")
    return width // 2


def regular_shapes(technology, net):
    """Shapes of a regular net's wiring, with the width and end extension of each segment."""
    shapes = Shapes()
    for part in net.options:
        if part[0] in ("SUBNET", "VPIN"):
            raise InputError(f"net {net.name}: {part[0]} is not translated")
    net_rule = net.option("NONDEFAULTRULE")
    for part in net.wiring:
        if part[0] == "NOSHIELD":
            raise InputError(f"net {net.name}: NOSHIELD wiring is not translated")
        tokens = part[1:]
        index = 0
        while index < len(tokens):
            where = f"net {net.name}"
            if index > 0:
                if tokens[index] != "NEW":
                    raise InputError(f"{where}: expected NEW at '{tokens[index]}'")
                index += 1
            layer = tokens[index]
            index += 1
            rule = net_rule
            if tokens[index] == "TAPER":
                rule = None
                index += 1
            elif tokens[index] == "TAPERRULE":
                rule = tokens[index + 1]
                index += 2
            if tokens[index] == "STYLE":
                raise InputError(f"{where}: STYLE wiring is not translated")
            last, extension, index = read_point(tokens, index, None, where)
            drawn = False
            while index < len(tokens) and tokens[index] != "NEW":
                mask = 0
                if tokens[index] == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                width = layer_width(technology, layer, rule, where)
                default = layer_extension(technology, layer, rule, width, where)
                if tokens[index] == "(":
                    point, next_extension, index = read_point(tokens, index, last, where)
                    box = segment_box(last, point, width,
                                      default if extension is None else extension,
                                      default if next_extension is None else next_extension, where)
                    if box is None:
                        raise InputError(f"{where}: a segment of no length at {point} is not translated")
                    shapes.rects[(layer, str(mask), *box)] += 1
                    shapes.origins.append(("rect", (layer, str(mask), *box), rule))
                    last, extension = point, next_extension
                    drawn = True
                elif tokens[index] == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise InputError(f"{where}: RECT is not RECT ( dx1 dy1 dx2 dy2 )")
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    box = (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                           last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                    shapes.rects[(layer, str(mask), *box)] += 1
                    shapes.origins.append(("rect", (layer, str(mask), *box), rule))
                    index += 7
                    drawn = True
                elif tokens[index] == "VIRTUAL":
                    if mask:
                        raise InputError(f"{where}: MASK before VIRTUAL")
                    last, extension, index = read_point(tokens, index + 1, last, where)
                else:
                    name = tokens[index]
                    index += 1
                    orient = "N"
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = tokens[index]
                        index += 1
                    bottom, top = via_layers(technology, name, where)
                    if layer not in (bottom, top):
                        raise InputError(f"{where}: via {name} at {last} does not touch layer {layer}")
                    key = (name, str(mask), last[0], last[1], orient, "")
                    shapes.vias[key] += 1
                    shapes.origins.append(("via", key, rule))
                    layer = top if layer == bottom else bottom
                    extension = None
                    drawn = True
            if not drawn:
                raise InputError(f"{where}: a wiring statement on {layer} at {last} draws nothing")
    return shapes


def special_shapes(technology, net):
    """Shapes of a special net's wiring. A special path ends flush with its points."""
    shapes = Shapes()
    where = f"special net {net.name}"
    for part in net.wiring:
        tokens = part[2:] if part[0] == "SHIELD" else part[1:]
        index = 0
        while index < len(tokens):
            if index > 0:
                if tokens[index] != "NEW":
                    raise InputError(f"{where}: expected NEW at '{tokens[index]}'")
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+":
                if tokens[index + 1] == "STYLE":
                    raise InputError(f"{where}: STYLE wiring is not translated")
                index += 3
            last, extension, index = read_point(tokens, index, None, where)
            while index < len(tokens) and tokens[index] != "NEW":
                mask = 0
                if tokens[index] == "MASK":
                    mask = tokens[index + 1]
                    index += 2
                if tokens[index] == "(":
                    point, next_extension, index = read_point(tokens, index, last, where)
                    box = segment_box(last, point, width, extension or 0, next_extension or 0, where)
                    if box is None:
                        raise InputError(f"{where}: a segment of no length at {point} is not translated")
                    shapes.rects[(layer, str(mask), *box)] += 1
                    last, extension = point, next_extension
                else:
                    name = tokens[index]
                    index += 1
                    array = ""
                    if index < len(tokens) and tokens[index] == "DO":
                        array = " ".join(tokens[index:index + 7])
                        index += 7
                    shapes.vias[(name, str(mask), last[0], last[1], "N", array)] += 1
    for part in net.options:
        if part[0] == "RECT":
            mask = 0
            values = part[2:]
            if values[:2] == ["+", "MASK"]:
                mask = values[2]
                values = values[3:]
            x1, y1, x2, y2 = (int(value) for value in values[1:3] + values[5:7])
            shapes.rects[(part[1], str(mask), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
        elif part[0] == "POLYGON":
            shapes.rects[(part[1], "polygon", " ".join(part[2:]), 0, 0, 0)] += 1
        elif part[0] == "VIA":
            name = part[1]
            values = part[2:]
            orient = "N"
            if values and values[0] != "(":
                orient = values[0]
                values = values[1:]
            for start in range(0, len(values), 4):
                x, y = int(values[start + 1]), int(values[start + 2])
                shapes.vias[(name, "0", x, y, orient, "")] += 1
    return shapes


def net_shapes(technology, net):
    if net.entry.section == "SPECIALNETS":
        return special_shapes(technology, net)
    return regular_shapes(technology, net)


# SPECIAL WIRING
def special_statement(layer, mask, box):
    """A flush-ended special path that covers exactly the rectangle."""
    _, _, xl, yl, xh, yh = box
    width_x, width_y = xh - xl, yh - yl
    choices = []
    if width_y % 2 == 0:
        choices.append((width_x < width_y, "horizontal"))
    if width_x % 2 == 0:
        choices.append((width_y < width_x, "vertical"))
    if not choices or width_x <= 0 or width_y <= 0:
        raise InputError(f"rectangle {' '.join(str(value) for value in box[2:])} on {layer} has two odd sides "
                         "and can't be drawn as special wiring")
    direction = sorted(choices)[0][1]
    masked = f"MASK {mask} " if mask != "0" else ""
    if direction == "horizontal":
        y = (yl + yh) // 2
        return f"{layer} {width_y} ( {xl} {y} ) {masked}( {xh} {y} )"
    x = (xl + xh) // 2
    return f"{layer} {width_x} ( {x} {yl} ) {masked}( {x} {yh} )"


def special_via(technology, key):
    name, mask, x, y, orient, _ = key
    if orient != "N":
        raise InputError(f"via {name} at ({x} {y}) has orientation {orient}, which special wiring can't hold")
    bottom, _ = via_layers(technology, name, f"via {name}")
    masked = f"MASK {mask} " if mask != "0" else ""
    return f"{bottom} 0 ( {x} {y} ) {masked}{name}"


def special_entry(technology, net, shapes):
    connections = [f"( {' '.join(connection)} )" for connection in net.connections]
    lines = [f"    - {net.name}"]
    for start in range(0, len(connections), 8):
        lines.append("      " + " ".join(connections[start:start + 8]))
    use = net.option("USE")
    if use:
        lines[-1] += f" + USE {use}"
    try:
        wiring = [special_statement(key[0], key[1], key) for key in sorted(shapes.rects.elements())]
        wiring += [special_via(technology, key) for key in sorted(shapes.vias.elements())]
    except InputError as error:
        raise InputError(f"net {net.name}: {error}")
    for index, statement in enumerate(wiring):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement)
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


# KEEP-OUTS
def via_boxes(technology, name, x, y, where):
    via = technology.vias[name]
    if not via.rects:
        raise InputError(f"{where}: via {name} has no rectangles to keep other nets away from")
    boxes = []
    for layer, kind, x1, y1, x2, y2 in via.rects:
        values = [round(value * technology.scale) if kind == "um" else value for value in (x1, y1, x2, y2)]
        boxes.append((layer, x + min(values[0], values[2]), y + min(values[1], values[3]),
                      x + max(values[0], values[2]), y + max(values[1], values[3])))
    return boxes


def keep_outs(technology, net, shapes):
    """Blockages that give a held net its rule's wider spacing on the layers where the rule asks for it."""
    rule_name = net.option("NONDEFAULTRULE")
    if rule_name is None:
        return []
    rule = technology.rules.get(rule_name)
    if rule is None:
        raise InputError(f"net {net.name}: non-default rule {rule_name} is not defined")
    margins = {}
    for layer, value in rule.spacings.items():
        lef = technology.layers.get(layer)
        if lef is None or lef.spacing is None:
            raise InputError(f"net {net.name}: layer {layer} of rule {rule_name} has no spacing in the LEF")
        margin = dbu(technology, value) - round(lef.spacing * technology.scale)
        if margin > 0:
            margins[layer] = margin
    boxes = []
    for kind, key, rule_in_force in shapes.origins:
        if rule_in_force != rule_name:
            continue
        if kind == "rect":
            candidates = [(key[0], *key[2:])]
        else:
            candidates = via_boxes(technology, key[0], key[2], key[3], f"net {net.name}")
        for layer, xl, yl, xh, yh in candidates:
            margin = margins.get(layer)
            if margin:
                boxes.append((layer, xl - margin, yl - margin, xh + margin, yh + margin))
    return boxes


# MODES
def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not names:
        raise InputError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise InputError(f"{path} names a net twice")
    return names


def section_lines(section, entries, count):
    """A section's header, entries and end, or nothing where it has no entries."""
    if not entries:
        return []
    return [f"{section} {count} ;\n"] + entries + [f"END {section}\n"]


def hold(arguments):
    design = Design(arguments.design)
    technology = load_technology(arguments.lef, design)
    changed = set(read_names(arguments.changed))
    nets = design.nets("NETS")
    specials = design.nets("SPECIALNETS")
    missing = sorted(name for name in changed if name not in nets)
    if missing:
        raise InputError(f"changed nets not in NETS of {arguments.design}: {' '.join(missing[:10])}")

    held_text = []
    changed_text = []
    blockages = []
    counts = collections.Counter()
    for name, entry in nets.items():
        net = Net(entry)
        if name in specials:
            raise InputError(f"net {name} is both in NETS and in SPECIALNETS")
        if name in changed:
            if any(part[0] in ("SUBNET", "VPIN") for part in net.options):
                raise InputError(f"changed net {name}: SUBNET and VPIN are not handled")
            kept = [f"( {' '.join(connection)} )" for connection in net.connections]
            kept += ["+ " + " ".join(part) for part in net.options]
            changed_text.append(f"    - {name} {' '.join(kept)} ;\n")
            counts["changed"] += 1
            counts["changed with wiring"] += bool(net.wiring)
            continue
        shapes = regular_shapes(technology, net)
        if not net.wiring:
            counts["held without wiring"] += 1
        held_text.append(special_entry(technology, net, shapes))
        blockages.extend(keep_outs(technology, net, shapes))
        counts["held"] += 1
        counts["shapes"] += shapes.count()

    # The scratch DEF is the input up to its sections of nets, blockages
    # added, the power nets as they are with the held nets behind them, and
    # the changed nets alone in NETS.
    special_start, special_end = design.sections.get("SPECIALNETS", (None, None))
    net_start, net_end = design.sections["NETS"]
    blockage_start, blockage_end = design.sections.get("BLOCKAGES", (None, None))
    old_blockages = [entry.text() for entry in design.entries.get("BLOCKAGES", [])]
    new_blockages = [f"    - LAYER {layer} RECT ( {xl} {yl} ) ( {xh} {yh} ) ;\n"
                     for layer, xl, yl, xh, yh in blockages]
    old_specials = [entry.text() for entry in design.entries.get("SPECIALNETS", [])]
    skipped = set()
    for start, end in ((special_start, special_end), (net_start, net_end), (blockage_start, blockage_end)):
        if start is not None:
            skipped.update(range(start, end + 1))
    first = min(start for start in (special_start, net_start, blockage_start) if start is not None)
    head = [line for line_number, line in enumerate(design.lines[:first]) if line_number not in skipped]
    tail = [line for line_number, line in enumerate(design.lines[first:], first) if line_number not in skipped]
    body = (section_lines("BLOCKAGES", old_blockages + new_blockages,
                          len(old_blockages) + len(new_blockages)) +
            section_lines("SPECIALNETS", old_specials + held_text, len(old_specials) + len(held_text)) +
            section_lines("NETS", changed_text, len(changed_text)))
    partial = arguments.output + ".partial"
    with open(partial, "w", encoding="latin-1", newline="") as stream:
        stream.writelines(head + body + tail)

    # The scratch DEF is read back, and each held net must draw there what
    # its regular wiring drew.
    scratch = Design(partial)
    scratch_technology = load_technology(arguments.lef, scratch)
    scratch_specials = scratch.nets("SPECIALNETS")
    for name, entry in nets.items():
        if name in changed:
            continue
        expected = regular_shapes(technology, Net(entry))
        found = special_shapes(scratch_technology, Net(scratch_specials[name]))
        if expected != found:
            os.remove(partial)
            raise InputError(f"held net {name} draws other shapes as special wiring: "
                             + "; ".join(expected.difference(found)[:4]))
    os.replace(partial, arguments.output)
    print(f"hold: {counts['held']} nets held as special wiring ({counts['shapes']} shapes, "
          f"{counts['held without wiring']} without wiring), {counts['changed']} changed nets left to route "
          f"({counts['changed with wiring']} had wiring, removed), {len(new_blockages)} spacing keep-outs; "
          f"wrote {arguments.output}")


def connections_and_options(net):
    options = sorted(" ".join(part) for part in net.options)
    return sorted(net.connections), options


def splice(arguments):
    patched = Design(arguments.design)
    scratch = Design(arguments.scratch)
    routed = Design(arguments.routed)
    technology = load_technology(arguments.lef, patched)
    routed_technology = load_technology(arguments.lef, routed)
    patched_nets = patched.nets("NETS")
    scratch_specials = scratch.nets("SPECIALNETS")
    routed_specials = routed.nets("SPECIALNETS")
    changed = list(scratch.nets("NETS"))
    routed_nets = routed.nets("NETS")
    faults = []

    # Held nets and the power nets: the router must have left every special
    # net as the scratch DEF gave it, and each held net must draw what its
    # regular wiring draws in the patched DEF.
    scratch_technology = load_technology(arguments.lef, scratch)
    for name, entry in scratch_specials.items():
        if name not in routed_specials:
            faults.append(f"special net {name} is missing from the routed DEF")
            continue
        before = special_shapes(scratch_technology, Net(entry))
        after = special_shapes(routed_technology, Net(routed_specials[name]))
        if before != after:
            faults.append(f"held net {name} was changed by the router: " + "; ".join(before.difference(after)[:4]))
        if name in patched_nets:
            regular = regular_shapes(technology, Net(patched_nets[name]))
            if regular != after:
                faults.append(f"held net {name} differs from its wiring in the patched DEF: "
                              + "; ".join(regular.difference(after)[:4]))
    for name in routed_specials:
        if name not in scratch_specials:
            faults.append(f"the routed DEF has a special net {name} that the scratch DEF lacks")
    held = set(scratch_specials) & set(patched_nets)
    unaccounted = set(patched_nets) - held - set(changed)
    if unaccounted:
        faults.append(f"{len(unaccounted)} nets of the patched DEF are neither held nor changed, such as "
                      + " ".join(sorted(unaccounted)[:5]))

    # Changed nets: routed, with the connections and options of the patched DEF.
    replacement = {}
    for name in changed:
        if name not in patched_nets:
            faults.append(f"changed net {name} is not in NETS of the patched DEF")
            continue
        entry = routed_nets.get(name)
        if entry is None:
            faults.append(f"changed net {name} is missing from the routed DEF")
            continue
        net = Net(entry)
        if not net.wiring:
            faults.append(f"changed net {name} has no routing in the routed DEF")
            continue
        shapes = regular_shapes(routed_technology, net)
        for key in shapes.vias:
            if key[0] not in technology.vias:
                faults.append(f"changed net {name} uses via {key[0]}, which the patched DEF does not define")
        if connections_and_options(net) != connections_and_options(Net(patched_nets[name])):
            faults.append(f"changed net {name} has other connections or options in the routed DEF")
        replacement[name] = entry.lines
    for name in routed_nets:
        if name not in changed:
            faults.append(f"the routed DEF has a regular net {name} that the scratch DEF did not route")
    if faults:
        for fault in faults[:20]:
            print(f"splice: {fault}")
        raise InputError(f"{len(faults)} faults; nothing written")

    lines = list(patched.lines)
    for name in sorted(replacement, key=lambda name: patched_nets[name].first, reverse=True):
        entry = patched_nets[name]
        lines[entry.first:entry.first + len(entry.lines)] = replacement[name]
    with open(arguments.output, "w", encoding="latin-1", newline="") as stream:
        stream.writelines(lines)
    print(f"splice: {len(replacement)} changed nets routed and spliced, {len(held)} held nets and "
          f"{len(scratch_specials) - len(held)} power nets unchanged by the router; wrote {arguments.output}")


def other_lines(design):
    """Lines outside the entries of NETS and SPECIALNETS."""
    inside = set()
    for section in ("NETS", "SPECIALNETS"):
        for entry in design.entries.get(section, []):
            inside.update(range(entry.first, entry.first + len(entry.lines)))
    return [line for line_number, line in enumerate(design.lines) if line_number not in inside]


def compare(arguments):
    first = Design(arguments.first)
    second = Design(arguments.second)
    expected = set(read_names(arguments.nets)) if arguments.nets else set()
    technologies = None
    if arguments.lef:
        technologies = (load_technology(arguments.lef, first), load_technology(arguments.lef, second))
    unexpected = 0

    # A net that the change adds alters the NETS count line alone, which is
    # compared with the added listed nets taken off.
    nets_first = {**first.nets("SPECIALNETS"), **first.nets("NETS")}
    nets_second = {**second.nets("SPECIALNETS"), **second.nets("NETS")}
    added = sorted(name for name in set(nets_second) - set(nets_first) if name in expected)
    lines_first, lines_second = other_lines(first), other_lines(second)
    if added:
        count_line = re.compile(r"^NETS (\d+) ;")
        adjusted = []
        for line in lines_second:
            match = count_line.match(line)
            adjusted.append(f"NETS {int(match.group(1)) - len(added)} ;{line[match.end():]}" if match else line)
        lines_second = adjusted
    if lines_first == lines_second:
        print(f"compare: the {len(lines_first)} lines outside the nets' entries are identical"
              + (f", the NETS count aside, which counts {len(added)} added nets" if added else ""))
    else:
        unexpected += 1
        index = next((index for index, (a, b) in enumerate(zip(lines_first, lines_second)) if a != b),
                     min(len(lines_first), len(lines_second)))
        print(f"compare: lines outside the nets' entries differ ({len(lines_first)} against {len(lines_second)}),"
              f" first at: {(lines_first[index] if index < len(lines_first) else '<end>').strip()[:100]}")

    for name in sorted(set(nets_first) ^ set(nets_second)):
        side = arguments.first if name in nets_first else arguments.second
        if name in added:
            print(f"  added (changed): {name}")
            continue
        print(f"compare: net {name} is only in {side}")
        unexpected += 1
    same_text = 0
    same_shapes = []
    differ = []
    for name in sorted(set(nets_first) & set(nets_second)):
        a, b = nets_first[name], nets_second[name]
        if a.text() == b.text():
            same_text += 1
            continue
        if technologies is None:
            differ.append((name, "text differs"))
            continue
        shapes_a = net_shapes(technologies[0], Net(a))
        shapes_b = net_shapes(technologies[1], Net(b))
        if shapes_a == shapes_b:
            same_shapes.append(name)
        else:
            differ.append((name, "; ".join(shapes_a.difference(shapes_b)[:2])))
    print(f"compare: {same_text} nets byte-equal, {len(same_shapes)} with the same shapes in other text, "
          f"{len(differ)} with other wiring")
    for name in same_shapes:
        label = "changed" if name in expected else "UNEXPECTED"
        print(f"  same shapes, other text ({label}): {name}")
        unexpected += name not in expected
    for name, detail in differ:
        label = "changed" if name in expected else "UNEXPECTED"
        print(f"  other wiring ({label}): {name}: {detail}")
        unexpected += name not in expected
    for name in sorted(expected - set(name for name, _ in differ) - set(same_shapes) - set(added)):
        print(f"  listed but unchanged: {name}")
    if unexpected:
        raise InputError(f"{unexpected} differences outside the listed nets")
    print("compare: only listed nets differ")


def main():
    parser = argparse.ArgumentParser(
        description="Hold the wiring of unchanged nets as special wiring for an ECO route, and splice the route back.")
    modes = parser.add_subparsers(dest="mode", required=True)

    mode = modes.add_parser("hold", help="write the scratch DEF, with every unchanged net special")
    mode.add_argument("design", help="patched DEF")
    mode.add_argument("--changed", required=True, help="file of changed net names, one a line")
    mode.add_argument("--lef", action="append", required=True, help="technology LEF (repeatable)")
    mode.add_argument("--output", required=True, help="scratch DEF to write")

    mode = modes.add_parser("splice", help="put the changed nets' routes into the patched DEF")
    mode.add_argument("design", help="patched DEF")
    mode.add_argument("--scratch", required=True, help="scratch DEF that hold wrote")
    mode.add_argument("--routed", required=True, help="scratch DEF after the route")
    mode.add_argument("--lef", action="append", required=True, help="technology LEF (repeatable)")
    mode.add_argument("--output", required=True, help="spliced DEF to write")

    mode = modes.add_parser("compare", help="tell which nets' wiring differs between two DEFs")
    mode.add_argument("first")
    mode.add_argument("second")
    mode.add_argument("--nets", help="file of the nets that may differ")
    mode.add_argument("--lef", action="append", help="technology LEF, to compare shapes where the text differs")

    arguments = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "compare": compare}[arguments.mode](arguments)
    except (InputError, OSError) as error:
        print(f"{arguments.mode}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
