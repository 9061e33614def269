#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py    Block LEF pins against a reference pin table
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from bisect import bisect_left
from collections import Counter
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = ("west", "east", "south", "north")
KINDS = ("macro", "size", "missing", "extra", "use", "direction", "side", "layer", "moved", "order")
POWER_USES = ("POWER", "GROUND")
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER",
                    "PROPERTY"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                  "PROPERTY", "ANTENNAMODEL"}
KEYWORDS = {"END", "PIN", "PORT", "MACRO", "LAYER", "RECT", "OBS"}
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)")


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use, shapes, layers=None):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = sorted(shapes)
        self.power = use in POWER_USES
        if layers is None:
            layers = [shape[0] for shape in self.shapes]
        self.layers = sorted(set(layers)) if self.power else layers
        self.rects = sorted(shape[1:] for shape in shapes)
        self.side = None
        self.position = None


class Block:
    def __init__(self, source):
        self.source = source
        self.name = None
        self.units = None
        self.width = None
        self.height = None
        self.pins = {}

    def places(self):
        return next(places for places in range(12) if 10 ** places % self.units == 0)

    def order(self, side):
        on_side = [pin for pin in self.pins.values() if pin.side == side]
        return [pin.name for pin in sorted(on_side, key=lambda pin: (pin.position, pin.name))]


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.index = 0
        self.line = 0
        for number, line in enumerate(read_text(path).splitlines(), 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.tokens.append((token, number))

    def fail(self, message):
        raise ParseError(f"{self.path}:{self.line}: {message}")

    def next(self, where):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside {where}")
        token, self.line = self.tokens[self.index]
        self.index += 1
        return token

    def statement(self, keyword):
        values = []
        while True:
            token = self.next(keyword)
            if token == ";":
                return values
            if token in KEYWORDS:
                self.fail(f"{keyword} statement has no ';' before {token}")
            values.append(token)

    def number(self, token):
        if not NUMBER.fullmatch(token):
            self.fail(f"'{token}' is not a number")
        return Decimal(token)

    def section(self, name):
        statements = []
        while True:
            keyword = self.next(name)
            if keyword == "END":
                if self.next(name) != name:
                    self.fail(f"{name} is not closed by END {name}")
                return statements
            statements.append((keyword, self.statement(keyword)))


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: cannot be read ({error})")


def read_lef(path):
    reader = Reader(path)
    block = Block(path)
    while True:
        keyword = reader.next("the library (no END LIBRARY)")
        if keyword == "END":
            if reader.next("END LIBRARY") != "LIBRARY":
                reader.fail("END at library level is not END LIBRARY")
            break
        if keyword in HEADER_STATEMENTS:
            reader.statement(keyword)
        elif keyword == "PROPERTYDEFINITIONS":
            reader.section(keyword)
        elif keyword == "UNITS":
            for name, values in reader.section(keyword):
                if name == "DATABASE":
                    if len(values) != 2 or values[0] != "MICRONS" or not values[1].isdigit():
                        reader.fail("DATABASE MICRONS needs a whole number")
                    block.units = int(values[1])
        elif keyword == "MACRO":
            if block.name is not None:
                reader.fail("more than one MACRO")
            read_macro(reader, block)
        else:
            reader.fail(f"{keyword} is not expected at library level")

    # Required parts
    if block.name is None:
        raise ParseError(f"{path}: no MACRO")
    if block.width is None:
        raise ParseError(f"{path}: MACRO {block.name} has no SIZE")
    if block.units is None:
        raise ParseError(f"{path}: no UNITS DATABASE MICRONS")
    check_block(block)
    return block


def read_macro(reader, block):
    block.name = reader.next("MACRO")
    while True:
        keyword = reader.next(f"MACRO {block.name}")
        if keyword == "END":
            if reader.next(f"MACRO {block.name}") != block.name:
                reader.fail(f"MACRO {block.name} is not closed by END {block.name}")
            return
        if keyword == "PIN":
            pin = read_pin(reader)
            if pin.name in block.pins:
                reader.fail(f"PIN {pin.name} appears twice")
            block.pins[pin.name] = pin
        elif keyword == "OBS":
            while reader.next("OBS") != "END":
                reader.statement("OBS")
        elif keyword == "SIZE":
            values = reader.statement(keyword)
            if len(values) != 3 or values[1] != "BY":
                reader.fail("SIZE must read SIZE width BY height")
            block.width, block.height = reader.number(values[0]), reader.number(values[2])
        elif keyword == "ORIGIN":
            if [reader.number(value) for value in reader.statement(keyword)] != [0, 0]:
                reader.fail("ORIGIN other than 0 0 is not supported")
        elif keyword in MACRO_STATEMENTS:
            reader.statement(keyword)
        else:
            reader.fail(f"{keyword} is not expected in MACRO {block.name}")


def read_pin(reader):
    name = reader.next("PIN")
    direction = None
    use = "SIGNAL"
    shapes = []
    while True:
        keyword = reader.next(f"PIN {name}")
        if keyword == "END":
            if reader.next(f"PIN {name}") != name:
                reader.fail(f"PIN {name} is not closed by END {name}")
            break
        if keyword == "PIN":
            reader.fail(f"PIN {name} is not closed by END {name}")
        if keyword == "PORT":
            shapes += read_port(reader, name)
        elif keyword in ("DIRECTION", "USE"):
            values = reader.statement(keyword)
            if not values:
                reader.fail(f"{keyword} of PIN {name} has no value")
            if keyword == "DIRECTION":
                direction = "_".join(values)
            else:
                use = values[0]
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            reader.statement(keyword)
        else:
            reader.fail(f"{keyword} is not expected in PIN {name}")

    if not shapes:
        reader.fail(f"PIN {name} has no RECT")
    if direction is None:
        reader.fail(f"PIN {name} has no DIRECTION")
    return Pin(name, direction, use, shapes)


def read_port(reader, pin):
    shapes = []
    layer = None
    rects_on_layer = 0
    while True:
        keyword = reader.next(f"a PORT of PIN {pin}")
        if keyword in ("END", "LAYER") and layer is not None and rects_on_layer == 0:
            reader.fail(f"LAYER {layer} in PIN {pin} has no RECT")
        if keyword == "END":
            return shapes

        # Any other geometry (POLYGON, PATH, VIA) is refused so that no pin shape goes uncompared.
        if keyword not in ("LAYER", "RECT", "CLASS"):
            reader.fail(f"{keyword} in a PORT of PIN {pin} is not supported")
        values = reader.statement(keyword)
        if keyword == "LAYER":
            if not values:
                reader.fail(f"LAYER in PIN {pin} has no name")
            layer = values[0]
            rects_on_layer = 0
        elif keyword == "RECT":
            if layer is None:
                reader.fail(f"RECT in PIN {pin} comes before any LAYER")
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                reader.fail(f"RECT in PIN {pin} needs four coordinates")
            x1, y1, x2, y2 = (reader.number(value) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            rects_on_layer += 1


# ----------------------------------------------------------------------------
# Pin sides and grid
# ----------------------------------------------------------------------------

def check_block(block):
    if block.units <= 0 or all(10 ** places % block.units for places in range(12)):
        raise ParseError(f"{block.source}: {block.units} database units per micron is not supported")
    coordinates = [block.width, block.height]
    for pin in block.pins.values():
        for rect in pin.rects:
            coordinates += rect
    for value in coordinates:
        if value * block.units % 1 != 0:
            raise ParseError(f"{block.source}: {value} is off the {block.units} per micron database grid")

    for pin in block.pins.values():
        if pin.power:
            continue
        touched = {}
        for x1, y1, x2, y2 in pin.rects:
            edges = {"west": (x1 == 0, y1), "east": (x2 == block.width, y1),
                     "south": (y1 == 0, x1), "north": (y2 == block.height, x1)}
            for side, (touches, along) in edges.items():
                if touches:
                    touched[side] = min(along, touched.get(side, along))
        if len(touched) != 1:
            where = "no die edge" if not touched else "more than one die edge"
            raise ParseError(f"{block.source}: signal PIN {pin.name} touches {where}")
        (pin.side, pin.position), = touched.items()


# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def write_table(block, path):
    places = block.places()
    width = max(len(name) for name in block.pins)
    lines = [f"# Generated by scripts/lef_pins.py from {shown(block.source)}",
             f"MACRO {block.name}",
             f"UNITS {block.units}",
             f"SIZE  {block.width:.{places}f} {block.height:.{places}f}"]
    for side in SIDES:
        names = block.order(side)
        along = "bottom to top" if side in ("west", "east") else "left to right"
        lines += ["", f"# {side} edge, {len(names)} pins, {along}"]
        for name in names:
            pin = block.pins[name]
            shapes = "   ".join(f"{shape[0]:<4}" + " ".join(f"{value:>10.{places}f}" for value in shape[1:])
                                for shape in pin.shapes)
            lines.append(f"{side:<6} {name:<{width}}  {pin.direction:<7} {pin.use:<7} {shapes}")

    power = sorted(name for name, pin in block.pins.items() if pin.power)
    lines += ["", f"# power pins, {len(power)}, compared by name, use and layers"]
    for name in power:
        pin = block.pins[name]
        lines.append(f"{'power':<6} {name:<{width}}  {pin.use:<7} {' '.join(pin.layers)}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    block = Block(path)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        try:
            if key == "MACRO" and len(fields) == 2:
                block.name = fields[1]
            elif key == "UNITS" and len(fields) == 2 and fields[1].isdigit():
                block.units = int(fields[1])
            elif key == "SIZE" and len(fields) == 3:
                block.width, block.height = (number_of(value) for value in fields[1:])
            elif len(fields) > 1 and fields[1] in block.pins:
                raise ValueError
            elif key == "power" and len(fields) >= 4:
                block.pins[fields[1]] = Pin(fields[1], None, fields[2], [], layers=fields[3:])
            elif key in SIDES and len(fields) >= 9 and (len(fields) - 4) % 5 == 0:
                shapes = [(fields[start], *(number_of(value) for value in fields[start + 1:start + 5]))
                          for start in range(4, len(fields), 5)]
                block.pins[fields[1]] = Pin(fields[1], fields[2], fields[3], shapes)
                block.pins[fields[1]].written_side = key
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"{path}:{number}: line not understood: {line.strip()}")

    if None in (block.name, block.units, block.width):
        raise ParseError(f"{path}: MACRO, UNITS or SIZE line missing")
    check_block(block)
    for pin in block.pins.values():
        if not pin.power and pin.side != pin.written_side:
            raise ParseError(f"{path}: PIN {pin.name} is listed on the {pin.written_side} edge "
                             f"but its RECT touches the {pin.side} edge")
    return block


def number_of(text):
    if not NUMBER.fullmatch(text):
        raise ValueError
    return Decimal(text)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def in_order(sequence):
    tails, tail_index, previous = [], [], [None] * len(sequence)
    for index, value in enumerate(sequence):
        slot = bisect_left(tails, value)
        if slot == len(tails):
            tails.append(value)
            tail_index.append(index)
        else:
            tails[slot] = value
            tail_index[slot] = index
        previous[index] = tail_index[slot - 1] if slot else None
    kept = set()
    index = tail_index[-1] if tail_index else None
    while index is not None:
        kept.add(index)
        index = previous[index]
    return kept


def compare(reference, block, label):
    places = max(reference.places(), block.places())
    differences = []

    def rects(pin):
        return "; ".join(" ".join(f"{value:.{places}f}" for value in rect) for rect in pin.rects)

    def report(kind, text):
        differences.append((kind, text))

    # Macro and pins present
    if reference.name != block.name:
        report("macro", f"{label} {reference.name}, LEF {block.name}")
    if (reference.width, reference.height) != (block.width, block.height):
        report("size", f"{label} {reference.width:.{places}f} x {reference.height:.{places}f}, "
                       f"LEF {block.width:.{places}f} x {block.height:.{places}f}")
    for name in sorted(reference.pins.keys() - block.pins.keys()):
        report("missing", f"{name} ({reference.pins[name].side or 'power'})")
    for name in sorted(block.pins.keys() - reference.pins.keys()):
        report("extra", f"{name} ({block.pins[name].side or 'power'})")

    # Pin by pin
    for name in sorted(reference.pins.keys() & block.pins.keys()):
        old, new = reference.pins[name], block.pins[name]
        if old.use != new.use:
            report("use", f"{name}: {label} {old.use}, LEF {new.use}")
        if old.power or new.power:
            if old.power and new.power and old.layers != new.layers:
                report("layer", f"{name}: {label} {' '.join(old.layers)}, LEF {' '.join(new.layers)}")
            continue
        if old.direction != new.direction:
            report("direction", f"{name}: {label} {old.direction}, LEF {new.direction}")
        if old.layers != new.layers:
            report("layer", f"{name}: {label} {' '.join(old.layers)}, LEF {' '.join(new.layers)}")
        if old.side != new.side:
            report("side", f"{name}: {label} {old.side} {rects(old)}, LEF {new.side} {rects(new)}")
        elif old.rects != new.rects:
            report("moved", f"{name}: {label} {rects(old)}, LEF {rects(new)}")

    # Order is judged on pins that keep their side, and only pins outside the longest run in order are named.
    for side in SIDES:
        kept_side = {name for name in reference.order(side) if getattr(block.pins.get(name), "side", None) == side}
        old_order = [name for name in reference.order(side) if name in kept_side]
        new_order = [name for name in block.order(side) if name in kept_side]
        old_position = {name: index for index, name in enumerate(old_order)}
        kept = in_order([old_position[name] for name in new_order])
        for index, name in enumerate(new_order):
            if index not in kept:
                report("order", f"{name}: {side} edge position {old_position[name] + 1} in {label}, "
                                f"{index + 1} in LEF")
    return differences


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write-table", nargs=2, metavar=("LEF", "TABLE"))
    mode.add_argument("--check", metavar="LEF")
    against = parser.add_mutually_exclusive_group()
    against.add_argument("--table")
    against.add_argument("--reference", metavar="LEF")
    arguments = parser.parse_args()
    if arguments.check and not (arguments.table or arguments.reference):
        parser.error("--check needs --table or --reference")
    if arguments.write_table and (arguments.table or arguments.reference):
        parser.error("--write-table takes no --table or --reference")

    try:
        if arguments.write_table:
            source, table = arguments.write_table
            block = read_lef(source)
            write_table(block, table)
            counts = ", ".join(f"{side} {len(block.order(side))}" for side in SIDES)
            power = sum(pin.power for pin in block.pins.values())
            print(f"lef_pins: wrote {table} from {source}: {counts}, power {power}")
            return 0

        if arguments.table:
            reference, label, against_path = read_table(arguments.table), "table", arguments.table
        else:
            reference, label, against_path = read_lef(arguments.reference), "reference", arguments.reference
        block = read_lef(arguments.check)
    except ParseError as error:
        print(f"lef_pins: ERROR: {error}", file=sys.stderr)
        print("lef_pins: no result, an input could not be parsed", file=sys.stderr)
        return 2

    differences = compare(reference, block, label)
    for kind, text in differences:
        print(f"{kind:<9} {text}")
    if differences:
        counts = Counter(kind for kind, _ in differences)
        kinds = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS if counts[kind])
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"lef_pins: FAIL, {len(differences)} {noun} ({kinds}) between {arguments.check} "
              f"and {label} {against_path}")
        return 1
    signals = sum(not pin.power for pin in block.pins.values())
    places = block.places()
    print(f"lef_pins: PASS, {arguments.check} matches {label} {against_path} ({signals} signal and "
          f"{len(block.pins) - signals} power pins, SIZE {block.width:.{places}f} x {block.height:.{places}f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
