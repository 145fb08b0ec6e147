#!/usr/bin/env python3
"""Hold one abstract LEF macro to another: outline, pins and obstructions.

    compare_abstract.py [--macro NAME] REFERENCE CANDIDATE
"""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN = 12


class LefError(Exception):
    pass


def tokens_of(path):
    found = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for token in re.findall(r'"[^"]*"|#.*|;|[^\s;#"]+', line):
                if not token.startswith("#"):
                    found.append((token, number))
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0
        self.units = None

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position][0].upper()

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][1] if self.tokens else 0

    def take(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path}: the file ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def unparsed(self, where):
        number = self.line()
        text = " ".join(token for token, line in self.tokens[self.position:] if line == number)
        raise LefError(f"{self.path}:{number}: unparsed line in {where}: {text}")

    def number(self, text, line):
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise LefError(f"{self.path}:{line}: '{text}' is not a number") from None
        if self.units is None:
            raise LefError(f"{self.path}:{line}: a coordinate comes before UNITS DATABASE MICRONS")
        if (value * self.units) % 1:
            raise LefError(f"{self.path}:{line}: {text} is off the grid of {self.units} database units per micron")
        return value


def read_units(reader):
    reader.take()
    while reader.peek() != "END":
        if reader.peek() is None:
            raise LefError(f"{reader.path}: UNITS has no END UNITS")
        line = reader.line()
        words = reader.statement()
        if len(words) == 3 and [word.upper() for word in words[:2]] == ["DATABASE", "MICRONS"]:
            reader.units = int(words[2])
            if reader.units <= 0:
                raise LefError(f"{reader.path}:{line}: DATABASE MICRONS {words[2]}")
        elif len(words) != 3:
            raise LefError(f"{reader.path}:{line}: unparsed line in UNITS: {' '.join(words)}")
    reader.take()
    if reader.take().upper() != "UNITS":
        raise LefError(f"{reader.path}:{reader.line()}: END of UNITS is not END UNITS")


def read_shape(reader, layer, words, line):
    """One RECT or POLYGON as (layer, kind, mask, points), points exact and in a fixed order."""
    if layer is None:
        raise LefError(f"{reader.path}:{line}: {words[0]} before any LAYER")
    kind = words[0].upper()
    rest = words[1:]
    mask = ""
    if rest and rest[0].upper() == "MASK":
        if len(rest) < 2:
            raise LefError(f"{reader.path}:{line}: MASK without a number")
        mask = rest[1]
        rest = rest[2:]
    values = [reader.number(text, line) for text in rest]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"{reader.path}:{line}: RECT with {len(values)} numbers")
        x0, y0, x1, y1 = values
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    else:
        if len(values) < 6 or len(values) % 2:
            raise LefError(f"{reader.path}:{line}: POLYGON with {len(values)} numbers")
        corners = list(zip(values[0::2], values[1::2]))
        if corners[0] == corners[-1]:
            corners.pop()
        # The same outline may start at any corner and run either way.
        orders = []
        for walk in (corners, corners[::-1]):
            start = walk.index(min(walk))
            orders.append(tuple(walk[start:] + walk[:start]))
        points = tuple(value for corner in min(orders) for value in corner)
    return (layer, kind, mask, points)


def read_geometry(reader, where):
    """Shapes up to the bare END of a PORT or OBS."""
    shapes = []
    layer = None
    while True:
        word = reader.peek()
        line = reader.line()
        if word == "END":
            reader.take()
            return shapes
        if word == "LAYER":
            words = reader.statement()
            if len(words) < 2:
                raise LefError(f"{reader.path}:{line}: LAYER without a name")
            layer = " ".join(words[1:])
        elif word in ("RECT", "POLYGON"):
            shapes.append(read_shape(reader, layer, reader.statement(), line))
        elif word is None:
            raise LefError(f"{reader.path}: the file ends inside {where}")
        else:
            reader.unparsed(where)


def read_pin(reader, macro):
    reader.take()
    name = reader.take()
    pin = {"DIRECTION": "", "USE": "SIGNAL", "SHAPE": "", "ports": []}
    while True:
        word = reader.peek()
        line = reader.line()
        if word in ("DIRECTION", "USE", "SHAPE"):
            words = reader.statement()
            pin[word] = " ".join(words[1:]).upper()
        elif word == "PORT":
            reader.take()
            port_class = ""
            if reader.peek() == "CLASS":
                port_class = " ".join(reader.statement()[1:]).upper()
            pin["ports"].append((port_class, tuple(sorted(read_geometry(reader, f"PORT of pin {name}")))))
        elif word == "END":
            reader.take()
            closing = reader.take()
            if closing != name:
                raise LefError(f"{reader.path}:{line}: pin {name} ends as END {closing}")
            return name, pin
        elif word is None:
            raise LefError(f"{reader.path}: the file ends inside pin {name} of {macro}")
        else:
            reader.unparsed(f"pin {name}")


def read_macro(reader):
    reader.take()
    name = reader.take()
    macro = {"outline": {"ORIGIN": (Decimal(0), Decimal(0))}, "pins": {}, "obstructions": Counter(), "sites": []}
    while True:
        word = reader.peek()
        line = reader.line()
        if word in ("CLASS", "SYMMETRY"):
            value = [text.upper() for text in reader.statement()[1:]]
            macro["outline"][word] = " ".join(sorted(value) if word == "SYMMETRY" else value)
        elif word == "FOREIGN":
            words = reader.statement()
            if len(words) < 2:
                raise LefError(f"{reader.path}:{line}: FOREIGN without a cell name")
            offset = [reader.number(text, line) for text in words[2:4] or ["0", "0"]]
            if len(offset) != 2:
                raise LefError(f"{reader.path}:{line}: FOREIGN with one coordinate")
            macro["outline"][word] = (words[1], *offset, *[text.upper() for text in words[4:]])
        elif word in ("ORIGIN", "SIZE"):
            words = reader.statement()
            if word == "SIZE" and (len(words) != 4 or words[2].upper() != "BY"):
                raise LefError(f"{reader.path}:{line}: SIZE is not 'SIZE width BY height'")
            if word == "ORIGIN" and len(words) != 3:
                raise LefError(f"{reader.path}:{line}: ORIGIN is not 'ORIGIN x y'")
            numbers = [words[1], words[-1]]
            macro["outline"][word] = tuple(reader.number(text, line) for text in numbers)
        elif word == "SITE":
            macro["sites"].append(" ".join(reader.statement()[1:]))
        elif word == "PIN":
            pin_name, pin = read_pin(reader, name)
            if pin_name in macro["pins"]:
                raise LefError(f"{reader.path}:{line}: pin {pin_name} of {name} is defined twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            reader.take()
            macro["obstructions"].update(read_geometry(reader, f"OBS of {name}"))
        elif word == "END":
            reader.take()
            closing = reader.take()
            if closing != name:
                raise LefError(f"{reader.path}:{line}: macro {name} ends as END {closing}")
            macro["outline"]["SITE"] = " ".join(sorted(macro["sites"]))
            return name, macro
        elif word is None:
            raise LefError(f"{reader.path}: the file ends inside macro {name}")
        else:
            reader.unparsed(f"macro {name}")


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.peek() is not None:
        word = reader.peek()
        line = reader.line()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            read_units(reader)
        elif word == "MACRO":
            name, macro = read_macro(reader)
            if name in macros:
                raise LefError(f"{path}:{line}: macro {name} is defined twice")
            macros[name] = macro
        elif word == "END":
            reader.take()
            if reader.take().upper() != "LIBRARY" or reader.peek() is not None:
                raise LefError(f"{path}:{line}: only END LIBRARY may close the file")
        else:
            reader.unparsed("the library")
    return macros


def text_of(value):
    if isinstance(value, Decimal):
        text = format(value, "f")
        return text.rstrip("0").rstrip(".") if "." in text else text
    if isinstance(value, tuple):
        return " ".join(text_of(item) for item in value)
    return str(value) if value != "" else "none"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def shape_text(shape, with_layer):
    layer, kind, mask, points = shape
    return f"{layer + ' ' if with_layer else ''}{kind}{' MASK ' + mask if mask else ''} {text_of(points)}"


def shape_differences(label, reference, candidate, with_layer=True):
    found = []
    for shape in sorted((reference - candidate).elements()):
        found.append(f"{label}: {shape_text(shape, with_layer)} in the reference only")
    for shape in sorted((candidate - reference).elements()):
        found.append(f"{label}: {shape_text(shape, with_layer)} in the candidate only")
    return found


def differences(reference, candidate):
    found = []
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        was = reference["outline"].get(key, "")
        now = candidate["outline"].get(key, "")
        if was != now:
            found.append(f"{key}: {text_of(was)} in the reference, {text_of(now)} in the candidate")

    pins = reference["pins"]
    others = candidate["pins"]
    for name in pins:
        if name not in others:
            found.append(f"pin {name}: in the reference only")
    for name in others:
        if name not in pins:
            found.append(f"pin {name}: in the candidate only")
    for name in pins:
        if name not in others:
            continue
        pin = pins[name]
        other = others[name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin[key] != other[key]:
                found.append(f"pin {name}: {key} {text_of(pin[key])} in the reference, {text_of(other[key])} in the candidate")
        if sorted(pin["ports"]) == sorted(other["ports"]):
            continue
        shapes = Counter(shape for port in pin["ports"] for shape in port[1])
        other_shapes = Counter(shape for port in other["ports"] for shape in port[1])
        if shapes != other_shapes:
            found.extend(shape_differences(f"pin {name}", shapes, other_shapes))
        else:
            found.append(f"pin {name}: the same shapes, grouped into ports differently "
                         f"({len(pin['ports'])} and {len(other['ports'])} ports)")

    obstructions = reference["obstructions"]
    other_obstructions = candidate["obstructions"]
    layers = {shape[0] for shape in obstructions}
    other_layers = {shape[0] for shape in other_obstructions}
    for layer in sorted(layers - other_layers):
        found.append(f"OBS: layer {layer} in the reference only")
    for layer in sorted(other_layers - layers):
        found.append(f"OBS: layer {layer} in the candidate only")
    for layer in sorted(layers & other_layers):
        found.extend(shape_differences(
            f"OBS {layer}",
            Counter({shape: number for shape, number in obstructions.items() if shape[0] == layer}),
            Counter({shape: number for shape, number in other_obstructions.items() if shape[0] == layer}),
            with_layer=False))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract LEF held to")
    parser.add_argument("candidate", help="abstract LEF compared with it")
    parser.add_argument("--macro", help="macro to compare, by default the reference's only macro")
    arguments = parser.parse_args()

    label = arguments.macro or "abstract"
    files = {}
    for role in ("reference", "candidate"):
        path = getattr(arguments, role)
        try:
            with open(path, "rb") as lef:
                content = lef.read()
            files[role] = (content, read_lef(path))
        except (OSError, ValueError, LefError) as error:
            print(f"FAIL  {label}  cannot read the {role}: {error}")
            return 1

    macros = files["reference"][1]
    name = arguments.macro
    if name is None:
        if len(macros) != 1:
            print(f"FAIL  {label}  the reference holds {len(macros)} macros, so --macro must name one")
            return 1
        name = next(iter(macros))
    for role in ("reference", "candidate"):
        if name not in files[role][1]:
            print(f"FAIL  {name}  the {role} {getattr(arguments, role)} holds no macro {name}")
            return 1

    reference = files["reference"][1][name]
    candidate = files["candidate"][1][name]
    found = differences(reference, candidate)
    if found:
        print(f"FAIL  {name}  {arguments.candidate} differs from {arguments.reference} in {count(len(found), 'item')}:")
        for line in found[:SHOWN]:
            print(f"        {line}")
        if len(found) > SHOWN:
            print(f"        and {len(found) - SHOWN} more")
        return 1

    layers = len({shape[0] for shape in reference["obstructions"]})
    if files["reference"][0] == files["candidate"][0]:
        how = "byte for byte"
    else:
        how = "in outline, pins and obstructions"
    print(f"PASS  {name}  {arguments.candidate} equals {arguments.reference} {how} "
          f"({count(len(reference['pins']), 'pin')}, obstructions on {count(layers, 'layer')})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
