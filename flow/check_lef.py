#!/usr/bin/env python3
# ==============================================================================
# check_lef.py  Abstract LEF against a reference abstract
# ==============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
# Every statement of a macro that is not a pin, port or obstruction is kept
# as its words, so an unknown keyword is still compared.

class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.words.append((word, number))
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            return None
        return self.words[self.index][0]

    def take(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: unexpected end of file")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def line(self):
        if self.index >= len(self.words):
            return "end of file"
        return f"line {self.words[self.index][1]}"

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        where = self.line()
        found = self.take()
        if found != word:
            raise LefError(f"{self.path} {where}: expected {word}, found {found}")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{tokens.path} {tokens.line()}: {word} is not a number") from None


def text(value):
    return format(value.normalize(), "f")


def words_text(words):
    shown = []
    for word in words:
        try:
            shown.append(text(Decimal(word)))
        except InvalidOperation:
            shown.append(word)
    return " ".join(shown)


def read_shapes(tokens, end_words):
    shapes = []
    layer = None
    while tokens.peek() not in end_words:
        where = tokens.line()
        keyword = tokens.take()
        if keyword == "LAYER":
            layer = " ".join(tokens.statement())
            continue
        words = tokens.statement()
        if keyword in ("RECT", "POLYGON", "PATH") and layer is None:
            raise LefError(f"{tokens.path} {where}: {keyword} before any LAYER")
        mask = ""
        if words[:1] == ["MASK"]:
            mask = f"MASK {words[1]}"
            words = words[2:]
        if keyword == "RECT":
            if len(words) != 4:
                raise LefError(f"{tokens.path} {where}: RECT needs four coordinates")
            x1, y1, x2, y2 = (number(tokens, word) for word in words)
            shapes.append((layer, "RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("POLYGON", "PATH"):
            if len(words) % 2:
                raise LefError(f"{tokens.path} {where}: {keyword} has an odd number of coordinates")
            values = [number(tokens, word) for word in words]
            points = tuple(zip(values[0::2], values[1::2]))
            # A polygon is the same whichever vertex it starts from
            if keyword == "POLYGON":
                start = points.index(min(points))
                points = points[start:] + points[:start]
            shapes.append((layer, keyword, mask, points))
        elif keyword in ("VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            shapes.append((layer, keyword, mask, tuple(words)))
        else:
            raise LefError(f"{tokens.path} {where}: unknown geometry statement {keyword}")
    return shapes


def read_pin(tokens, name):
    pin = {"properties": {}, "ports": []}
    while True:
        where = tokens.line()
        keyword = tokens.take()
        if keyword == "END":
            closing = tokens.take()
            if closing != name:
                raise LefError(f"{tokens.path} {where}: END {closing} closes PIN {name}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(tuple(sorted(read_shapes(tokens, ("END",)), key=shape_key)))
            tokens.expect("END")
            continue
        words = tokens.statement()
        pin["properties"].setdefault(keyword, []).append(words_text(words))


def read_macro(tokens, name):
    macro = {"properties": {}, "pins": {}, "obstructions": []}
    while True:
        where = tokens.line()
        keyword = tokens.take()
        if keyword == "END":
            closing = tokens.take()
            if closing != name:
                raise LefError(f"{tokens.path} {where}: END {closing} closes MACRO {name}")
            return macro
        if keyword == "PIN":
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                raise LefError(f"{tokens.path} {where}: PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if keyword == "OBS":
            macro["obstructions"].extend(read_shapes(tokens, ("END",)))
            tokens.expect("END")
            continue
        words = tokens.statement()
        macro["properties"].setdefault(keyword, []).append(words_text(words))


def read_lef(path):
    tokens = Tokens(path)
    lef = {"units": None, "macros": {}}
    while tokens.peek() is not None:
        where = tokens.line()
        keyword = tokens.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = words[2]
            tokens.expect("END")
            tokens.expect("UNITS")
        elif keyword == "MACRO":
            name = tokens.take()
            lef["macros"][name] = read_macro(tokens, name)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
        else:
            raise LefError(f"{path} {where}: unsupported statement {keyword}")
    if not lef["macros"]:
        raise LefError(f"{path}: no MACRO")
    return lef


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_key(shape):
    return (shape[0], shape[1], shape[2], tuple(str(value) for value in shape[3]))


def show(shape):
    layer, kind, mask, values = shape
    if kind in ("POLYGON", "PATH"):
        coordinates = " ".join(f"{text(x)} {text(y)}" for x, y in values)
    elif kind == "RECT":
        coordinates = " ".join(text(value) for value in values)
    else:
        coordinates = " ".join(values)
    return " ".join(part for part in (layer, kind, mask, coordinates) if part)


def differ_shapes(label, reference, new):
    failures = []
    missing = Counter(reference) - Counter(new)
    extra = Counter(new) - Counter(reference)
    for shape in sorted(missing.elements(), key=shape_key):
        failures.append(f"{label}: {show(shape)} is missing")
    for shape in sorted(extra.elements(), key=shape_key):
        failures.append(f"{label}: {show(shape)} is new")
    return failures


def differ_properties(label, reference, new):
    failures = []
    for keyword in sorted(set(reference) | set(new)):
        old_value = "; ".join(reference.get(keyword, [])) or "none"
        new_value = "; ".join(new.get(keyword, [])) or "none"
        if old_value != new_value:
            failures.append(f"{label} {keyword}: {new_value}, reference {old_value}")
    return failures


def compare_macro(name, reference, new):
    failures = differ_properties(f"macro {name}", reference["properties"], new["properties"])

    for pin in sorted(set(reference["pins"]) - set(new["pins"])):
        failures.append(f"pin {pin}: missing")
    for pin in sorted(set(new["pins"]) - set(reference["pins"])):
        failures.append(f"pin {pin}: new, not in the reference")

    for pin in sorted(set(reference["pins"]) & set(new["pins"])):
        old_pin = reference["pins"][pin]
        new_pin = new["pins"][pin]
        failures += differ_properties(f"pin {pin}", old_pin["properties"], new_pin["properties"])
        old_shapes = [shape for port in old_pin["ports"] for shape in port]
        new_shapes = [shape for port in new_pin["ports"] for shape in port]
        shape_failures = differ_shapes(f"pin {pin}", old_shapes, new_shapes)
        failures += shape_failures
        if not shape_failures and Counter(old_pin["ports"]) != Counter(new_pin["ports"]):
            failures.append(f"pin {pin}: the same shapes in {len(new_pin['ports'])} PORT groups, "
                            f"reference {len(old_pin['ports'])}")

    obstruction_failures = differ_shapes(f"OBS of {name}", reference["obstructions"], new["obstructions"])
    return failures, obstruction_failures


def summary(name, macro):
    pins = macro["pins"]
    supply = [pin for pin in pins.values()
              if any(use in ("POWER", "GROUND") for use in pin["properties"].get("USE", []))]
    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    layers = {shape[0] for shape in macro["obstructions"]}
    size = "; ".join(macro["properties"].get("SIZE", ["none"]))
    return (f"{name} size {size}, {len(pins)} pins ({len(pins) - len(supply)} signal, {len(supply)} supply) "
            f"with {shapes} shapes, OBS of {len(macro['obstructions'])} shapes on {len(layers)} layers")


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with a reference abstract")
    parser.add_argument("reference", help="reference LEF")
    parser.add_argument("new", help="LEF to check")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.new)
    except (OSError, LefError) as error:
        print(f"FAIL check_lef: {error}")
        return 2

    failures = []
    obstruction_failures = []
    if reference["units"] != new["units"]:
        failures.append(f"DATABASE MICRONS {new['units']}, reference {reference['units']}")
    for name in sorted(set(reference["macros"]) - set(new["macros"])):
        failures.append(f"macro {name}: missing")
    for name in sorted(set(new["macros"]) - set(reference["macros"])):
        failures.append(f"macro {name}: new, not in the reference")
    for name in sorted(set(reference["macros"]) & set(new["macros"])):
        macro_failures, macro_obstructions = compare_macro(name, reference["macros"][name], new["macros"][name])
        failures += macro_failures
        obstruction_failures += macro_obstructions

    # Pins and outline first, then the obstructions as their own result
    for failure in failures:
        print(f"FAIL {failure}")
    for failure in obstruction_failures:
        print(f"FAIL {failure}")
    if failures or obstruction_failures:
        print(f"FAIL check_lef: {args.new} differs from {args.reference}: "
              f"{len(failures)} macro and pin differences, {len(obstruction_failures)} obstruction differences")
        return 1

    for name in sorted(new["macros"]):
        print(f"PASS check_lef: {summary(name, new['macros'][name])}, equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
