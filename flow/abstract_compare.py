#!/usr/bin/env python3
"""Abstract pin comparison"""

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

PREFIX = "abstract-compare:"

# Library statements that carry nothing that the comparison needs
LIBRARY_SKIPPED = {
    "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
    "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK",
}
MACRO_SKIPPED = {"FOREIGN", "EEQ", "LEQ", "SYMMETRY", "SITE", "SOURCE", "POWER", "FIXEDMASK", "PROPERTY"}
PIN_SKIPPED = {
    "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY",
}


class ReadError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "-"
        self.use = "-"
        self.ports = 0
        self.shapes = Counter()

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = "-"
        self.origin = (Decimal(0), Decimal(0))
        self.size = None
        self.pins = {}

    def shape_count(self):
        return sum(sum(pin.shapes.values()) for pin in self.pins.values())


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shape_key(shape):
    return (natural_key(shape[0]), shape[1], shape[2])


def number(token, where):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise ReadError(f"{where}: '{token}' is not a number") from None
    if not value.is_finite():
        raise ReadError(f"{where}: '{token}' is not a number")
    return value


def rect(values):
    x1, y1, x2, y2 = values
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon(values):
    points = [(values[i], values[i + 1]) for i in range(0, len(values), 2)]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()

    # Start at the lowest point and take the smaller of both directions, so that equal outlines compare equal
    candidates = []
    for sequence in (points, points[::-1]):
        start = sequence.index(min(sequence))
        candidates.append(tuple(sequence[start:] + sequence[:start]))
    return tuple(value for point in min(candidates) for value in point)


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                self.split_line(line, line_number)
        self.position = 0
        self.dbu = None
        self.macros = {}
        self.library_ended = False

    def split_line(self, line, line_number):
        for match in re.finditer(r'"[^"]*"|#.*|[^\s;]+|;', line):
            token = match.group()
            if token.startswith("#"):
                break
            self.tokens.append((token, line_number))

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path} line {self.tokens[self.position][1]}"
        return f"{self.path} at its end"

    def peek(self):
        if self.position >= len(self.tokens):
            raise ReadError(f"{self.path} ends inside a section")
        return self.tokens[self.position][0]

    def next(self):
        if self.position >= len(self.tokens):
            raise ReadError(f"{self.path} ends inside a section")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, wanted):
        where = self.where()
        token = self.next()
        if token != wanted:
            raise ReadError(f"{where}: expected '{wanted}', found '{token}'")

    def statement(self):
        values = []
        while True:
            token = self.next()
            if token == ";":
                return values
            values.append(token)

    def skip_block(self, name):
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.position += 1
                return

    def read(self):
        while self.position < len(self.tokens):
            where = self.where()
            keyword = self.next()
            if keyword in LIBRARY_SKIPPED:
                self.statement()
            elif keyword == "UNITS":
                self.read_units()
            elif keyword == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif keyword == "MACRO":
                macro = self.read_macro()
                self.macros[macro.name] = macro
            elif keyword == "END":
                self.expect("LIBRARY")
                self.library_ended = True
                break
            else:
                raise ReadError(f"{where}: unexpected '{keyword}' in the library")
        if not self.library_ended:
            raise ReadError(f"{self.path} has no END LIBRARY, so it may be cut short")
        if self.dbu is None:
            raise ReadError(f"{self.path} gives no DATABASE MICRONS, so shapes cannot be held to the database unit")
        if not self.macros:
            raise ReadError(f"{self.path} holds no MACRO")
        for macro in self.macros.values():
            self.check_grid(macro)

    def read_units(self):
        while True:
            where = self.where()
            keyword = self.next()
            if keyword == "END":
                self.expect("UNITS")
                return
            values = self.statement()
            if keyword == "DATABASE":
                if len(values) != 2 or values[0] != "MICRONS" or not values[1].isdigit() or int(values[1]) == 0:
                    raise ReadError(f"{where}: unreadable DATABASE statement")
                self.dbu = int(values[1])

    def read_macro(self):
        macro = Macro(self.next())
        while True:
            where = self.where()
            keyword = self.next()
            if keyword == "END":
                self.expect(macro.name)
                break
            elif keyword == "CLASS":
                macro.macro_class = " ".join(self.statement())
            elif keyword == "ORIGIN":
                values = self.statement()
                if len(values) != 2:
                    raise ReadError(f"{where}: ORIGIN needs two numbers")
                macro.origin = (number(values[0], where), number(values[1], where))
            elif keyword == "SIZE":
                values = self.statement()
                if len(values) != 3 or values[1] != "BY":
                    raise ReadError(f"{where}: SIZE is not 'SIZE w BY h'")
                macro.size = (number(values[0], where), number(values[2], where))
            elif keyword == "PIN":
                pin = self.read_pin(where)
                if pin.name in macro.pins:
                    raise ReadError(f"{where}: pin {pin.name} is given twice")
                macro.pins[pin.name] = pin
            # Skip obstructions, which follow the layout inside and may change between releases
            elif keyword in ("OBS", "DENSITY"):
                while self.peek() != "END":
                    self.statement()
                self.expect("END")
            elif keyword in MACRO_SKIPPED:
                self.statement()
            else:
                raise ReadError(f"{where}: unexpected '{keyword}' in macro {macro.name}")
        if macro.size is None:
            raise ReadError(f"macro {macro.name} in {self.path} has no SIZE")
        return macro

    def read_pin(self, start):
        pin = Pin(self.next())
        while True:
            where = self.where()
            keyword = self.next()
            if keyword == "END":
                self.expect(pin.name)
                break
            elif keyword == "DIRECTION":
                pin.direction = " ".join(self.statement())
            elif keyword == "USE":
                pin.use = " ".join(self.statement())
            elif keyword == "PORT":
                self.read_port(pin)
            elif keyword.startswith("ANTENNA") or keyword in PIN_SKIPPED:
                self.statement()
            else:
                raise ReadError(f"{where}: pin {pin.name} has a statement '{keyword}' that cannot be read")
        if pin.ports == 0:
            raise ReadError(f"{start}: pin {pin.name} has no PORT")
        return pin

    def read_port(self, pin):
        layer = None
        shapes = 0
        while True:
            where = self.where()
            keyword = self.next()
            if keyword == "END":
                break
            values = self.statement()
            mask = []
            if keyword in ("RECT", "POLYGON", "VIA") and values[:1] == ["MASK"] and len(values) > 1:
                mask = ["MASK", values[1]]
                values = values[2:]
            if keyword == "CLASS":
                continue
            elif keyword == "LAYER":
                if not values:
                    raise ReadError(f"{where}: pin {pin.name} has a LAYER without a name")
                layer = values[0]
            elif keyword == "RECT":
                if layer is None or len(values) != 4:
                    raise ReadError(f"{where}: pin {pin.name} has an unreadable RECT")
                coordinates = rect([number(value, where) for value in values])
                pin.shapes[(layer, " ".join(["RECT"] + mask), coordinates)] += 1
                shapes += 1
            elif keyword == "POLYGON":
                if layer is None or len(values) < 6 or len(values) % 2:
                    raise ReadError(f"{where}: pin {pin.name} has an unreadable POLYGON")
                coordinates = polygon([number(value, where) for value in values])
                pin.shapes[(layer, " ".join(["POLYGON"] + mask), coordinates)] += 1
                shapes += 1
            elif keyword == "VIA":
                if len(values) != 3:
                    raise ReadError(f"{where}: pin {pin.name} has an unreadable VIA")
                coordinates = (number(values[0], where), number(values[1], where))
                pin.shapes[(values[2], " ".join(["VIA"] + mask), coordinates)] += 1
                shapes += 1
            else:
                raise ReadError(f"{where}: pin {pin.name} has a port statement '{keyword}' that cannot be read")
        if shapes == 0:
            raise ReadError(f"{where}: a PORT of pin {pin.name} has no shape")
        pin.ports += 1

    def check_grid(self, macro):
        values = list(macro.origin) + list(macro.size)
        for pin in macro.pins.values():
            for shape in pin.shapes:
                values.extend(shape[2])
        for value in values:
            if value * self.dbu != (value * self.dbu).to_integral_value():
                raise ReadError(f"macro {macro.name}: {value} um is off the database unit of 1/{self.dbu} um")


def decimals(dbu):
    for places in range(7):
        if 10 ** places % dbu == 0:
            return places
    raise ReadError(f"a database unit of 1/{dbu} um has no short decimal form")


def write_table(macro, dbu, source, handle):
    places = decimals(dbu)

    def text(values):
        return microns(values, places)

    handle.write(f"# Generated by flow/abstract_compare.py --dump from {source}\n")
    handle.write("# Size, pins and pin shapes in um. Obstructions are not compared.\n")
    handle.write(f"units {dbu}\n")
    handle.write(f"macro {macro.name} {macro.macro_class}\n")
    handle.write(f"origin {text(macro.origin)}\n")
    handle.write(f"size {text(macro.size)}\n")
    for name in sorted(macro.pins, key=natural_key):
        pin = macro.pins[name]
        handle.write(f"pin {name} {pin.direction.replace(' ', '_')} {pin.use.replace(' ', '_')} {pin.ports}\n")
        for shape in sorted(pin.shapes.elements(), key=shape_key):
            handle.write(f"shape {name} {shape[0]} {shape[1].replace(' ', '_')} {text(shape[2])}\n")


def read_table(path):
    macro = None
    dbu = None
    with open(path) as handle:
        lines = list(handle)
    for line_number, line in enumerate(lines, 1):
        where = f"{path} line {line_number}"
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        try:
            if kind == "units" and len(fields) == 2:
                dbu = int(fields[1])
            elif kind == "macro" and len(fields) >= 3:
                macro = Macro(fields[1])
                macro.macro_class = " ".join(fields[2:])
            elif kind in ("origin", "size") and len(fields) == 3 and macro is not None:
                values = (number(fields[1], where), number(fields[2], where))
                setattr(macro, kind, values)
            elif kind == "pin" and len(fields) == 5 and macro is not None:
                pin = Pin(fields[1])
                pin.direction = fields[2].replace("_", " ")
                pin.use = fields[3].replace("_", " ")
                pin.ports = int(fields[4])
                macro.pins[pin.name] = pin
            elif kind == "shape" and len(fields) >= 6 and macro is not None and fields[1] in macro.pins:
                values = tuple(number(value, where) for value in fields[4:])
                macro.pins[fields[1]].shapes[(fields[2], fields[3].replace("_", " "), values)] += 1
            else:
                raise ReadError(f"{where}: unreadable line '{line.strip()}'")
        except ValueError:
            raise ReadError(f"{where}: unreadable line '{line.strip()}'") from None
    if macro is None or macro.size is None or dbu is None or not macro.pins:
        raise ReadError(f"{path} lacks its units, macro, size or pins")
    return macro, dbu


def microns(values, places):
    return " ".join(f"{value:.{places}f}" for value in values)


def shape_text(shape, places):
    return f"{shape[0]} {shape[1]} {microns(shape[2], places)}"


def offset(reference, built):
    if reference[:2] != built[:2] or reference[1].startswith("VIA") or len(reference[2]) != len(built[2]):
        return None
    shifts = {(built_x - reference_x, built_y - reference_y) for reference_x, reference_y, built_x, built_y in
              zip(reference[2][0::2], reference[2][1::2], built[2][0::2], built[2][1::2])}
    return shifts.pop() if len(shifts) == 1 else None


def compare_pin(name, reference, built, places):
    differences = []
    if reference.direction != built.direction:
        differences.append(f"pin {name}: direction {reference.direction} in the reference, {built.direction} built")
    if reference.use != built.use:
        differences.append(f"pin {name}: use {reference.use} in the reference, {built.use} built")
    if reference.ports != built.ports:
        differences.append(f"pin {name}: {reference.ports} ports in the reference, {built.ports} built")
    if reference.layers() != built.layers():
        differences.append(f"pin {name}: layer {' '.join(reference.layers())} in the reference,"
                           f" {' '.join(built.layers())} built")
    missing = sorted((reference.shapes - built.shapes).elements(), key=shape_key)
    extra = sorted((built.shapes - reference.shapes).elements(), key=shape_key)

    # Pair a single changed shape, so that a moved or relayered pin reads as one line
    if len(missing) == 1 and len(extra) == 1:
        note = ""
        shift = offset(missing[0], extra[0])
        if shift is not None:
            note = f" (moved by {microns(shift, places)} um)"
        elif missing[0][1:] == extra[0][1:]:
            note = " (layer changed)"
        differences.append(f"pin {name}: shape {shape_text(missing[0], places)} in the reference,"
                           f" {shape_text(extra[0], places)} built{note}")
        return differences
    for shape in missing:
        differences.append(f"pin {name}: shape {shape_text(shape, places)} in the reference is missing")
    for shape in extra:
        differences.append(f"pin {name}: shape {shape_text(shape, places)} is not in the reference")
    return differences


def read_added(path):
    """Pin names of an added-pin list, one a line, with # comments."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    names = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            name = line.split("#", 1)[0].strip()
            if not name:
                continue
            if len(name.split()) != 1:
                raise ReadError(f"{path} line {line_number}: '{line.strip()}' is not one pin name")
            if name in names:
                raise ReadError(f"{path} line {line_number}: {name} is listed twice")
            names.append(name)
    if not names:
        raise ReadError(f"{path} lists no pin")
    return names


def compare(reference, built, places, added=()):
    differences = []
    if reference.name != built.name:
        differences.append(f"macro {reference.name} in the reference, {built.name} built")
    if reference.macro_class != built.macro_class:
        differences.append(f"class {reference.macro_class} in the reference, {built.macro_class} built")
    for field in ("origin", "size"):
        expected, found = getattr(reference, field), getattr(built, field)
        if expected != found:
            differences.append(f"{field} {microns(expected, places)} in the reference, {microns(found, places)} built")
    outline = len(differences)
    counts = Counter()
    for name in sorted(set(reference.pins) | set(built.pins) | set(added), key=natural_key):
        if name in added:
            # A listed pin must be new, and must be there
            if name in reference.pins:
                pin_differences = [f"pin {name}: listed as added, but the reference has it"]
            elif name not in built.pins:
                pin_differences = [f"pin {name}: listed as added, missing from the built LEF"]
            else:
                continue
            kind = "listed"
        elif name not in built.pins:
            pin_differences = [f"pin {name}: in the reference, missing from the built LEF"]
            kind = "changed"
        elif name not in reference.pins:
            pin_differences = [f"pin {name}: in the built LEF, not in the reference"]
            kind = "new"
        else:
            pin_differences = compare_pin(name, reference.pins[name], built.pins[name], places)
            kind = "changed"
        counts[kind] += bool(pin_differences)
        differences.extend(pin_differences)
    return differences, outline, counts


def read_lef(path, macro_name, log):
    print(f"{PREFIX} reading {path}", file=log)
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    reader = LefReader(path)
    reader.read()
    if macro_name is None:
        if len(reader.macros) != 1:
            raise ReadError(f"{path} holds {len(reader.macros)} macros, name one with --macro")
        macro_name = next(iter(reader.macros))
    if macro_name not in reader.macros:
        raise ReadError(f"{path} has no macro {macro_name}")
    macro = reader.macros[macro_name]
    print(f"{PREFIX} macro {macro.name}, {len(macro.pins)} pins, {macro.shape_count()} pin shapes,"
          f" database unit 1/{reader.dbu} um", file=log)
    return macro, reader.dbu


def dump(args):
    log = sys.stderr if args.out == "-" else sys.stdout
    macro, dbu = read_lef(args.lef, args.macro, log)
    if args.out == "-":
        write_table(macro, dbu, args.source or args.lef, sys.stdout)
        return 0
    with open(args.out, "w") as handle:
        write_table(macro, dbu, args.source or args.lef, handle)
    print(f"{PREFIX} {args.out} written", file=log)
    return 0


def check(args):
    print(f"{PREFIX} reading {args.reference}")
    if not os.path.isfile(args.reference):
        raise ReadError(f"{args.reference} is missing")
    reference, reference_dbu = read_table(args.reference)
    print(f"{PREFIX} reference {reference.name}, {len(reference.pins)} pins, {reference.shape_count()} pin shapes")
    added = []
    if args.added:
        added = read_added(args.added)
        print(f"{PREFIX} {len(added)} added pins listed in {args.added}")
    built, dbu = read_lef(args.lef, args.macro or reference.name, sys.stdout)
    places = max(decimals(dbu), decimals(reference_dbu))

    print(f"{PREFIX} comparing size, pins and pin shapes, obstructions left out")
    differences, outline, counts = compare(reference, built, places, added)
    for difference in differences:
        print(f"{PREFIX} DIFF {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        macro = "outline equal" if outline == 0 else f"{outline} in the outline"
        pins = f"{counts['changed']} of {len(reference.pins)} pins changed"
        if counts["new"]:
            pins += f", {counts['new']} new pin{'s' if counts['new'] > 1 else ''} not listed"
        if added:
            pins += f", {counts['listed']} of {len(added)} listed pins wrong"
        print(f"{PREFIX} FAIL {built.name}, {count} ({macro}, {pins}) against {args.reference}")
        return 1
    if added:
        print(f"{PREFIX} PASS {built.name}, size and {len(reference.pins)} pins as in {args.reference},"
              f" {len(added)} added pins as listed in {args.added}")
    else:
        print(f"{PREFIX} PASS {built.name}, size, {len(built.pins)} pins and {built.shape_count()} pin shapes"
              f" as in {args.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with a reference table.")
    parser.add_argument("lef", help="LEF file of the built abstract")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--dump", action="store_true", help="write the LEF's table instead of comparing")
    action.add_argument("--reference", help="reference table to compare the LEF with")
    parser.add_argument("--macro", help="macro to read, when the LEF holds more than one")
    parser.add_argument("--added", help="list of pins that the built LEF may add to the reference, and must")
    parser.add_argument("--out", default="-", help="table file of --dump (standard output by default)")
    parser.add_argument("--source", help="origin of the LEF, named in the table's first line")
    args = parser.parse_args()
    try:
        return dump(args) if args.dump else check(args)
    except (ReadError, OSError) as error:
        print(f"{PREFIX} FAIL, {error}", file=sys.stderr if args.dump and args.out == "-" else sys.stdout)
        return 1


if __name__ == "__main__":
    sys.exit(main())
