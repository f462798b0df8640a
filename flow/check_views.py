import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unreadable(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    if path.stat().st_size == 0:
        raise Unreadable(f"{path}: empty")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Pin:
    def __init__(self, name, direction, supply=False):
        self.name = name
        self.direction = direction
        self.supply = supply
        self.shapes = set()  # (layer, xl, yl, xh, yh), die's lower left at 0 0

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})

    def sides(self, width, height):
        found = set()
        for _, xl, yl, xh, yh in self.shapes:
            if xl <= 0:
                found.add("west")
            if xh >= width:
                found.add("east")
            if yl <= 0:
                found.add("south")
            if yh >= height:
                found.add("north")
        return sorted(found) or ["inside"]


class Layout:
    def __init__(self, source):
        self.source = source
        self.width = None
        self.height = None
        self.pins = {}


# DEF

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def def_statements(lines, first):
    """Statements ended by ';' as (line number, words), from the line after first to END PINS."""
    words = []
    start = None
    for number, line in enumerate(lines[first + 1:], first + 2):
        stripped = line.split("#", 1)[0].strip()
        if stripped == "END PINS":
            if words:
                raise Unreadable(f"line {start}: statement without ';' before END PINS")
            return
        for word in stripped.split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            elif word.endswith(";"):
                words.append(word[:-1])
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    raise Unreadable("no END PINS")


def def_point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError
    return int(words[at + 1]), int(words[at + 2])


def parse_def_pin(number, words):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"line {number}: not a pin: {' '.join(words[:6])}")
    name = words[1]
    direction = "input"
    use = "SIGNAL"
    ports = []  # [shapes, placement]
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unreadable(f"line {number}: pin {name}: unexpected '{words[at]}'")
        key = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        try:
            if key == "NET":
                at += 1
            elif key == "SPECIAL":
                pass
            elif key == "DIRECTION":
                direction = words[at].lower()
                at += 1
            elif key == "USE":
                use = words[at]
                at += 1
            elif key == "PORT":
                ports.append([[], None])
            elif key == "LAYER":
                if not ports:
                    ports.append([[], None])
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                lower = def_point(words, at)
                upper = def_point(words, at + 4)
                at += 8
                ports[-1][0].append((layer, lower, upper))
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append([[], None])
                ports[-1][1] = (def_point(words, at), words[at + 4])
                at += 5
            else:
                raise Unreadable(f"line {number}: pin {name}: '+ {key}' is not read by this check")
        except (IndexError, ValueError):
            raise Unreadable(f"line {number}: pin {name}: cannot read '+ {key}'")
    if direction not in ("input", "output", "inout", "feedthru"):
        raise Unreadable(f"line {number}: pin {name}: direction {direction}")
    return name, direction, use in SUPPLY_USES, ports


def read_def(path):
    lines = read_text(path).splitlines()
    layout = Layout(Path(path).name)
    design = None
    units = None
    die = None
    number = 0
    while number < len(lines):
        words = lines[number].split("#", 1)[0].split()
        number += 1
        if not words:
            continue
        keyword = words[0]
        if keyword == "PINS":
            break
        if keyword in DEF_SECTIONS:
            end = f"END {keyword}"
            while number < len(lines) and lines[number].strip() != end:
                number += 1
            if number == len(lines):
                raise Unreadable(f"{path}: no {end}")
            number += 1
        elif keyword in DEF_STATEMENTS:
            statement = words
            while statement[-1] != ";" and not statement[-1].endswith(";") and number < len(lines):
                statement += lines[number].split("#", 1)[0].split()
                number += 1
            if keyword == "DESIGN":
                design = statement[1]
            elif keyword == "UNITS":
                units = int(statement[3])
            elif keyword == "DIEAREA":
                try:
                    points = [def_point(statement, at) for at in range(1, len(statement) - 1, 4)]
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: cannot read DIEAREA")
                xs = {x for x, _ in points}
                ys = {y for _, y in points}
                if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                    raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
                die = (min(xs), min(ys), max(xs), max(ys))
        else:
            raise Unreadable(f"{path}:{number}: '{keyword}' is not read by this check")
    else:
        raise Unreadable(f"{path}: no PINS section")
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: DESIGN, UNITS or DIEAREA missing ahead of PINS")

    try:
        count = int(lines[number - 1].split()[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: cannot read the PINS count")
    layout.design = design
    layout.units = units
    layout.width = die[2] - die[0]
    layout.height = die[3] - die[1]
    try:
        for line, words in def_statements(lines, number - 1):
            name, direction, supply, ports = parse_def_pin(line, words)
            if name in layout.pins:
                raise Unreadable(f"line {line}: pin {name} given twice")
            pin = Pin(name, direction, supply)
            for shapes, placement in ports:
                if placement is None:
                    raise Unreadable(f"line {line}: pin {name} is not placed")
                (x, y), orientation = placement
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"line {line}: pin {name}: orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, lower, upper in shapes:
                    corners = [turn(*lower), turn(*upper)]
                    xl = min(point[0] for point in corners) + x - die[0]
                    xh = max(point[0] for point in corners) + x - die[0]
                    yl = min(point[1] for point in corners) + y - die[1]
                    yh = max(point[1] for point in corners) + y - die[1]
                    pin.shapes.add((layer, xl, yl, xh, yh))
            if not pin.shapes:
                raise Unreadable(f"line {line}: pin {name} has no shape")
            layout.pins[name] = pin
    except Unreadable as problem:
        raise Unreadable(f"{path}: {problem}")
    if len(layout.pins) != count:
        raise Unreadable(f"{path}: PINS {count} announced, {len(layout.pins)} read")
    return layout


# LEF

def lef_words(text):
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            yield number, word


class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = list(lef_words(read_text(path)))
        self.at = 0

    def fail(self, message):
        line = self.words[min(self.at, len(self.words) - 1)][0] if self.words else 0
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.words[self.at][1] if self.at < len(self.words) else None

    def take(self):
        if self.at >= len(self.words):
            self.fail("file ends inside a statement")
        self.at += 1
        return self.words[self.at - 1][1]

    def statement(self):
        """The rest of a statement up to its ';'."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        if self.take() != "END" or (name and self.take() != name):
            self.fail(f"END {name} expected")


LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "USEMINSPACING", "CLEARANCEMEASURE"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "POWER", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def read_lef(path, macro_name, units):
    reader = LefReader(path)
    layout = None
    while reader.peek() is not None:
        keyword = reader.take()
        if keyword in LEF_SKIPPED:
            reader.statement()
        elif keyword == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.end("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            while reader.peek() != "END":
                reader.statement()
            reader.end("PROPERTYDEFINITIONS")
        elif keyword == "MACRO":
            name = reader.take()
            macro = read_macro(reader, name, units)
            if name == macro_name:
                layout = macro
        elif keyword == "END" and reader.peek() == "LIBRARY":
            reader.take()
            break
        else:
            reader.fail(f"'{keyword}' is not read by this check")
    if layout is None:
        raise Unreadable(f"{path}: no MACRO {macro_name}")
    return layout


def read_macro(reader, name, units):
    layout = Layout(Path(reader.path).name)
    origin = (0.0, 0.0)
    size = None
    while reader.peek() != "END":
        keyword = reader.take()
        if keyword in MACRO_SKIPPED:
            reader.statement()
        elif keyword == "ORIGIN":
            words = reader.statement()
            origin = (float(words[0]), float(words[1]))
        elif keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("cannot read SIZE")
            size = (float(words[0]), float(words[2]))
        elif keyword == "PIN":
            pin_name = reader.take()
            if pin_name in layout.pins:
                reader.fail(f"pin {pin_name} given twice")
            layout.pins[pin_name] = read_lef_pin(reader, pin_name, origin, units)
        elif keyword == "OBS":
            while reader.peek() != "END":
                reader.statement()
            reader.end(None)
        else:
            reader.fail(f"MACRO {name}: '{keyword}' is not read by this check")
    reader.end(name)
    if size is None:
        raise Unreadable(f"{reader.path}: MACRO {name} has no SIZE")
    layout.width = round(size[0] * units)
    layout.height = round(size[1] * units)
    return layout


def read_lef_pin(reader, name, origin, units):
    pin = Pin(name, "input")
    while reader.peek() != "END":
        keyword = reader.take()
        if keyword == "DIRECTION":
            pin.direction = reader.statement()[0].lower()
        elif keyword == "USE":
            pin.supply = reader.statement()[0] in SUPPLY_USES
        elif keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
            reader.statement()
        elif keyword == "PORT":
            layer = None
            while reader.peek() != "END":
                word = reader.take()
                if word == "CLASS":
                    reader.statement()
                elif word == "LAYER":
                    layer = reader.statement()[0]
                elif word == "RECT":
                    values = reader.statement()
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if layer is None or len(values) != 4:
                        reader.fail(f"pin {name}: cannot read RECT")
                    xl, yl, xh, yh = (round((float(value) + offset) * units)
                                      for value, offset in zip(values, origin + origin))
                    pin.shapes.add((layer, min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh)))
                else:
                    reader.fail(f"pin {name}: '{word}' in a PORT is not read by this check")
            reader.end(None)
        else:
            reader.fail(f"pin {name}: '{keyword}' is not read by this check")
    reader.end(name)
    if not pin.shapes:
        raise Unreadable(f"{reader.path}: pin {name} has no shape")
    return pin


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []


def liberty_tokens(path, text):
    text = text.replace("\\\r\n", " \n").replace("\\\n", " \n")
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read '{text[at:at + 20]}'")
        value = match.group(1) or match.group(2) or match.group(3)
        if value is not None:
            tokens.append((line, value.strip('"') if match.group(1) else value))
        line += match.group(0).count("\n")
        at = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path, read_text(path))
    at = 0

    def fail(message):
        raise Unreadable(f"{path}:{tokens[min(at, len(tokens) - 1)][0]}: {message}")

    def word():
        nonlocal at
        if at >= len(tokens):
            fail("file ends inside a group")
        at += 1
        return tokens[at - 1][1]

    def body(group):
        nonlocal at
        while True:
            name = word()
            if name == "}":
                return
            if name in "(){}:;,":
                fail(f"unexpected '{name}'")
            separator = word()
            if separator == ":":
                value = word()
                if at < len(tokens) and tokens[at][1] == ";":
                    at += 1
                elif at < len(tokens) and tokens[at][1] != "}" and (
                        at + 1 >= len(tokens) or tokens[at + 1][1] not in (":", "(")):
                    fail(f"attribute {name}: more than one value")
                group.attributes[name] = value
            elif separator == "(":
                line = tokens[at - 1][0]
                values = []
                while True:
                    value = word()
                    if value == ")" and not values:
                        break
                    if value in "(){}:;,":
                        fail(f"{name}: unexpected '{value}' among the values")
                    values.append(value)
                    separator = word()
                    if separator == ")":
                        break
                    if separator != ",":
                        fail(f"{name}: '{separator}' where ',' or ')' belongs")
                if at < len(tokens) and tokens[at][1] == "{":
                    at += 1
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                elif at < len(tokens) and tokens[at][1] == ";":
                    at += 1
            else:
                fail(f"'{name}' is followed by '{separator}'")

    if not tokens or tokens[0][1] != "library":
        raise Unreadable(f"{path}: no library group")
    name = word()
    if word() != "(":
        fail("library( expected")
    values = []
    while (value := word()) != ")":
        if value != ",":
            values.append(value)
    if word() != "{":
        fail("{ expected")
    library = Group(name, values, 1)
    body(library)
    if at != len(tokens):
        fail("text after the library group")
    return library


def liberty_ports(path, cell_name):
    library = read_liberty(path)
    types = {}
    for group in library.groups:
        if group.kind == "type":
            types[group.names[0]] = group
    cells = [group for group in library.groups if group.kind == "cell" and group.names == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    for group in cell.groups:
        if group.kind == "type":
            types[group.names[0]] = group
    ports = {}
    problems = []
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                direction = group.attributes.get("direction")
                if direction is None:
                    raise Unreadable(f"{path}:{group.line}: pin {name} has no direction")
                base, index = split_bit(name)
                ports.setdefault(base, []).append((index, direction))
        elif group.kind == "bus":
            name = group.names[0]
            direction = group.attributes.get("direction")
            bus_type = types.get(group.attributes.get("bus_type"))
            if direction is None or bus_type is None:
                raise Unreadable(f"{path}:{group.line}: bus {name} has no direction or no type")
            try:
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
                width = int(bus_type.attributes["bit_width"])
            except (KeyError, ValueError):
                raise Unreadable(f"{path}:{bus_type.line}: type {bus_type.names[0]} has no bit range")
            if width != abs(first - last) + 1:
                problems.append(f"{path}: type {bus_type.names[0]}: bit_width {width} against [{first}:{last}]")
            members = {}
            for member in group.groups:
                if member.kind != "pin":
                    continue
                for member_name in member.names:
                    base, index = split_bit(member_name)
                    if index is None:
                        index = int(member_name) if member_name.isdigit() else None
                    if index is None or base not in (name, member_name):
                        raise Unreadable(f"{path}:{member.line}: bus {name}: member {member_name}")
                    members[index] = member.attributes.get("direction", direction)
            expected = set(range(min(first, last), max(first, last) + 1))
            if members and set(members) != expected:
                problems.append(f"{path}: bus {name}: members {describe_bits(members)} against [{first}:{last}]")
            if any(member_direction != direction for member_direction in members.values()):
                problems.append(f"{path}: bus {name}: a member's direction differs from the bus's")
            ports[name] = [(index, direction) for index in sorted(expected)]
        elif group.kind == "bundle":
            raise Unreadable(f"{path}:{group.line}: bundle {group.names[0]} is not read by this check")
    return ports, problems


# VERILOG

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                           r"(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.masters = defaultdict(int)


def read_verilog(path):
    text = read_text(path)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        if kind == 4 and match.group(4) not in "()[]{};,:.#=":
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{match.group(4)}'")
        tokens.append((match.start(), match.group(kind), kind == 1))
    modules = {}
    at = 0

    def fail(message):
        line = text.count("\n", 0, tokens[min(at, len(tokens) - 1)][0]) + 1
        raise Unreadable(f"{path}:{line}: {message}")

    def statement():
        nonlocal at
        start = at
        while at < len(tokens) and not (tokens[at][1] == ";" and not tokens[at][2]):
            at += 1
        if at == len(tokens):
            fail("statement without ';'")
        at += 1
        return [token[1] for token in tokens[start:at - 1]]

    while at < len(tokens):
        if tokens[at][1] != "module":
            fail(f"'{tokens[at][1]}' outside a module")
        at += 1
        header = statement()
        module = Module(header[0])
        if len(header) > 1:
            if header[1] != "(" or header[-1] != ")":
                fail(f"module {module.name}: cannot read the port list")
            module.order = [word for word in header[2:-1] if word != ","]
        while True:
            if at >= len(tokens):
                fail(f"module {module.name} has no endmodule")
            if tokens[at][1] == "endmodule" and not tokens[at][2]:
                at += 1
                break
            words = statement()
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                rest = words[1:]
                if rest and rest[0] in ("wire", "reg"):
                    rest = rest[1:]
                declared = None
                if rest and rest[0] == "[":
                    if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                        fail(f"cannot read the range of {keyword} {' '.join(rest[:8])}")
                    declared = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        module.ports[name] = (keyword, declared)
            elif keyword in VERILOG_KEYWORDS:
                continue
            elif len(words) >= 3 and words[2] == "(" or len(words) >= 2 and words[1] == "#":
                module.masters[keyword] += 1
            else:
                fail(f"cannot read the statement '{' '.join(words[:6])}'")
        modules[module.name] = module
    return modules


# COMPARISON

def describe_bits(indices):
    indices = sorted(indices)
    if not indices:
        return "none"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]"
    return "{" + ",".join(str(index) for index in indices) + "}"


def group_bits(pins, source, problems):
    """name -> (direction, bits or None) from one entry a bit."""
    grouped = defaultdict(list)
    for name, direction in pins:
        base, index = split_bit(name)
        grouped[base].append((index, direction))
    ports = {}
    for base, bits in grouped.items():
        directions = {direction for _, direction in bits}
        indices = [index for index, _ in bits]
        if None in indices and len(indices) > 1:
            problems.append(f"{source}: {base} is both a scalar and a bus")
            continue
        if len(directions) > 1:
            problems.append(f"{source}: bus {base} has bits of directions {', '.join(sorted(directions))}")
        ports[base] = (sorted(directions)[0], None if indices == [None] else sorted(indices))
    return ports


def compare_ports(reference, reference_name, other, other_name, problems):
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{name}: in {reference_name}, not in {other_name}")
            continue
        if name not in reference:
            problems.append(f"{name}: in {other_name}, not in {reference_name}")
            continue
        (direction, bits), (other_direction, other_bits) = reference[name], other[name]
        if direction != other_direction:
            problems.append(f"{name}: direction {direction} in {reference_name}, {other_direction} in {other_name}")
        if bits != other_bits:
            width = "scalar" if bits is None else describe_bits(bits)
            other_width = "scalar" if other_bits is None else describe_bits(other_bits)
            problems.append(f"{name}: bits {width} in {reference_name}, {other_width} in {other_name}")


def compare_layouts(layout, view, problems):
    if (layout.width, layout.height) != (view.width, view.height):
        problems.append(f"outline {layout.width}x{layout.height} in {layout.source}, "
                        f"{view.width}x{view.height} in {view.source}")
    for name in sorted(set(layout.pins) | set(view.pins)):
        if name not in view.pins:
            problems.append(f"{name}: in {layout.source}, not in {view.source}")
            continue
        if name not in layout.pins:
            problems.append(f"{name}: in {view.source}, not in {layout.source}")
            continue
        pin, other = layout.pins[name], view.pins[name]
        if pin.supply != other.supply:
            problems.append(f"{name}: supply in only one of {layout.source} and {view.source}")
        if pin.direction != other.direction:
            problems.append(f"{name}: direction {pin.direction} in {layout.source}, {other.direction} in {view.source}")
        differs = False
        if pin.layers() != other.layers():
            differs = True
            problems.append(f"{name}: layer {' '.join(pin.layers())} in {layout.source}, "
                            f"{' '.join(other.layers())} in {view.source}")
        sides = pin.sides(layout.width, layout.height)
        other_sides = other.sides(view.width, view.height)
        if sides != other_sides:
            differs = True
            problems.append(f"{name}: side {' '.join(sides)} in {layout.source}, {' '.join(other_sides)} in {view.source}")
        if not differs and pin.shapes != other.shapes:
            moved = sorted(pin.shapes ^ other.shapes)[0]
            where = layout.source if moved in pin.shapes else view.source
            layer, *corners = moved
            xl, yl, xh, yh = (f"{value / layout.units:g}" for value in corners)
            problems.append(f"{name}: shapes differ, {layer} ({xl} {yl}) ({xh} {yh}) in {where} only")


def check_pins(args):
    problems = []
    unreadable = []

    def attempt(reader, path, *values):
        try:
            return reader(path, *values)
        except Unreadable as problem:
            unreadable.append(str(problem))
        except (ValueError, IndexError) as problem:
            unreadable.append(f"{path}: cannot read ({problem})")
        return None

    layout = attempt(read_def, args.def_file)
    if layout is not None and layout.design != args.level:
        unreadable.append(f"{args.def_file}: DESIGN {layout.design}, not {args.level}")
    units = layout.units if layout is not None else 1000
    view = attempt(read_lef, args.lef, args.level, units)

    compared = 0
    if layout is not None:
        signals = [(name, pin.direction) for name, pin in layout.pins.items() if not pin.supply]
        compared = len(layout.pins)
        if not signals:
            unreadable.append(f"{args.def_file}: no signal pins")
        if not any(pin.supply for pin in layout.pins.values()):
            unreadable.append(f"{args.def_file}: no supply pins")
        sides = defaultdict(int)
        for name, _ in signals:
            for side in layout.pins[name].sides(layout.width, layout.height):
                sides[side] += 1
        supplies = [name for name, pin in layout.pins.items() if pin.supply]
        print(f"pins {args.level}: {len(signals)} signal pins ("
              + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
              + f"), supplies {' '.join(sorted(supplies))}")
        if view is not None:
            if not view.pins:
                unreadable.append(f"{args.lef}: no pins")
            compare_layouts(layout, view, problems)
        reference = group_bits(signals, args.def_file, problems)

        for path in args.liberty:
            found = attempt(liberty_ports, path, args.level)
            if found is None:
                continue
            ports, liberty_problems = found
            problems += liberty_problems
            if not ports:
                unreadable.append(f"{path}: no pins in cell {args.level}")
                continue
            flat = [(f"{name}[{index}]" if index is not None else name, direction)
                    for name, bits in ports.items() for index, direction in bits]
            compare_ports(reference, Path(args.def_file).name, group_bits(flat, path, problems), Path(path).name,
                          problems)

        for path in args.netlist:
            modules = attempt(read_verilog, path)
            if modules is None:
                continue
            module = modules.get(args.level)
            if module is None:
                unreadable.append(f"{path}: no module {args.level}")
                continue
            if not module.ports:
                unreadable.append(f"{path}: module {args.level} has no ports")
                continue
            undeclared = [name for name in module.order if name not in module.ports]
            if undeclared:
                problems.append(f"{Path(path).name}: ports without a direction: {' '.join(undeclared)}")
            ports = {}
            for name, (direction, declared) in module.ports.items():
                bits = None
                if declared is not None:
                    bits = list(range(min(declared), max(declared) + 1))
                ports[name] = (direction, bits)
            compare_ports(reference, Path(args.def_file).name, ports, Path(path).name, problems)

    for line in unreadable:
        print(f"error: {line}")
    for line in problems:
        print(f"mismatch {args.level}: {line}")
    failed = bool(unreadable or problems)
    verdict = f"FAIL ({len(problems)} mismatches, {len(unreadable)} errors)" if failed else "PASS"
    print(f"views {args.level}: {compared} pins compared, {verdict}")
    return 1 if failed else 0


# MASTERS

LIBRARY_CELL = re.compile(rb"^\s*cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", re.M)
LIBRARY_HEAD = re.compile(rb"^\s*library\s*\(", re.M)


def library_cells(path, cache):
    if path not in cache:
        file = Path(path)
        if not file.is_file() or file.stat().st_size == 0:
            raise Unreadable(f"{path}: missing or empty")
        data = gzip.open(file).read() if file.suffix == ".gz" else file.read_bytes()
        if not LIBRARY_HEAD.search(data[:100000]):
            raise Unreadable(f"{path}: no library group")
        cells = {name.decode() for name in LIBRARY_CELL.findall(data)}
        if not cells:
            raise Unreadable(f"{path}: no cells")
        cache[path] = cells
    return cache[path]


def check_masters(args):
    errors = []
    missing = []
    masters = {}
    try:
        modules = read_verilog(args.netlist)
        if args.level not in modules:
            raise Unreadable(f"{args.netlist}: no module {args.level}")
        for module in modules.values():
            for master, count in module.masters.items():
                if master not in modules:
                    masters[master] = masters.get(master, 0) + count
        if not masters:
            raise Unreadable(f"{args.netlist}: no instances")
    except Unreadable as problem:
        errors.append(str(problem))
    except (ValueError, IndexError) as problem:
        errors.append(f"{args.netlist}: cannot read ({problem})")

    cache = {}
    for corner, *libraries in args.corner:
        if not libraries:
            errors.append(f"corner {corner}: no libraries")
            continue
        cells = set()
        for path in libraries:
            try:
                cells |= library_cells(path, cache)
            except Unreadable as problem:
                errors.append(f"corner {corner}: {problem}")
        for master in sorted(masters):
            if master not in cells:
                missing.append(f"{corner}: {master} ({masters[master]} instances)")

    for line in errors:
        print(f"error: {line}")
    for line in missing:
        print(f"no Liberty {args.level}: {line}")
    failed = bool(errors or missing)
    corners = " ".join(corner for corner, *_ in args.corner)
    verdict = f"FAIL ({len(missing)} missing, {len(errors)} errors)" if failed else "PASS"
    print(f"masters {args.level}: {len(masters)} masters of {sum(masters.values())} instances at {corners}, {verdict}")
    return 1 if failed else 0


# GDS

def check_gds(args):
    errors = []
    problems = []
    blocks = 0
    try:
        import klayout.db as db
    except ImportError:
        errors.append("the klayout module is missing")
    try:
        layout = read_def(args.def_file)
        module = read_verilog(args.netlist).get(args.level)
        if module is None:
            raise Unreadable(f"{args.netlist}: no module {args.level}")
        expected = {block: module.masters.get(block, 0) for block in args.block}
        if not errors:
            if not Path(args.gds).is_file() or Path(args.gds).stat().st_size == 0:
                raise Unreadable(f"{args.gds}: missing or empty")
            gds = db.Layout()
            gds.read(args.gds)
            tops = [cell.name for cell in gds.top_cells()]
            if tops != [args.level]:
                problems.append(f"top cells {' '.join(tops) or 'none'} in {Path(args.gds).name}, not {args.level}")
            else:
                top = gds.top_cells()[0]
                box = top.dbbox()
                die = (layout.width / layout.units, layout.height / layout.units)
                if (round(box.left, 4), round(box.bottom, 4)) != (0, 0) or \
                        (round(box.right, 4), round(box.top, 4)) != (round(die[0], 4), round(die[1], 4)):
                    problems.append(f"outline {box} in {Path(args.gds).name}, die 0 0 {die[0]:g} {die[1]:g} in "
                                    f"{Path(args.def_file).name}")
                for block, count in expected.items():
                    cell = gds.cell(block)
                    placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)
                    blocks += placed
                    if count == 0:
                        problems.append(f"{block}: no instance in {Path(args.netlist).name}")
                    if placed != count:
                        problems.append(f"{block}: {placed} instances in {Path(args.gds).name}, {count} in "
                                        f"{Path(args.netlist).name}")
                    if cell is None or all(cell.begin_shapes_rec(index).at_end() for index in gds.layer_indexes()):
                        problems.append(f"{block}: no layout merged into {Path(args.gds).name}")
    except Unreadable as problem:
        errors.append(str(problem))
    except (ValueError, IndexError, RuntimeError) as problem:
        errors.append(f"cannot read ({problem})")

    for line in errors:
        print(f"error: {line}")
    for line in problems:
        print(f"mismatch {args.level}: {line}")
    failed = bool(errors or problems)
    verdict = f"FAIL ({len(problems)} mismatches, {len(errors)} errors)" if failed else "PASS"
    print(f"gds {args.level}: {blocks} blocks merged, {verdict}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="each view's pins against the layout's")
    pins.add_argument("--level", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    pins.add_argument("--netlist", nargs="+", required=True)
    masters = commands.add_parser("masters", help="every master of a netlist in the libraries of each corner")
    masters.add_argument("--level", required=True)
    masters.add_argument("--netlist", required=True)
    masters.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBRARY"))
    gds = commands.add_parser("gds", help="the layout's outline and merged blocks against the DEF and netlist")
    gds.add_argument("--level", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--netlist", required=True)
    gds.add_argument("--block", nargs="+", required=True)
    args = parser.parse_args()
    checks = {"pins": check_pins, "masters": check_masters, "gds": check_gds}
    sys.exit(checks[args.command](args))


if __name__ == "__main__":
    main()
