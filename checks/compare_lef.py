#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef.py   Two LEF abstracts compared macro by macro
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements that close without a semicolon, and the blocks that END closes
OPENERS = {"PORT", "OBS"}
NAMED_BLOCKS = {"MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
UNNAMED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

def tokens(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            yield number, word


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: not a number: {word!r}")


def word_value(word):
    # Numbers compare by value, so 205.2 and 205.200 are the same size.
    try:
        return Decimal(word)
    except InvalidOperation:
        return word


def shape(statement, layer, where):
    keyword, *words = statement
    if layer is None:
        raise LefError(f"{where}: {keyword} before any LAYER")
    if words[:1] == ["MASK"]:
        words = words[2:]
    if keyword == "RECT":
        if len(words) != 4:
            raise LefError(f"{where}: RECT with {len(words)} numbers")
        values = [number(word, where) for word in words]
        return layer, "RECT", (min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3]))
    if keyword == "POLYGON":
        return layer, "POLYGON", tuple(number(word, where) for word in words)
    if keyword == "VIA":
        return words[-1], "VIA", tuple(number(word, where) for word in words[:-1])
    raise LefError(f"{where}: unparsed {' '.join(statement)}")


def geometry(stream, path, closing):
    # Shapes up to the bare END of a PORT or OBS block
    shapes, layer, statement = [], None, []
    for line, word in stream:
        where = f"{path}:{line}"
        if not statement and word == "END":
            return shapes
        if word != ";":
            statement.append(word)
            continue
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] in ("RECT", "POLYGON", "VIA"):
            shapes.append(shape(statement, layer, where))
        elif statement[0] not in ("WIDTH", "CLASS"):
            raise LefError(f"{where}: unparsed {' '.join(statement)} in {closing}")
        statement = []
    raise LefError(f"{path}: ends inside {closing}")


def block(stream, path, kind, name):
    # Statements and sub-blocks up to END name
    found = {"statements": {}, "pins": {}, "ports": [], "obs": []}
    statement = []
    for line, word in stream:
        where = f"{path}:{line}"
        if not statement and word == "END":
            closing = next(stream, (line, None))[1]
            if closing != name:
                raise LefError(f"{where}: END {closing} inside {kind} {name}")
            return found
        if not statement and word in OPENERS:
            shapes = geometry(stream, path, f"{word} of {kind} {name}")
            (found["ports"] if word == "PORT" else found["obs"]).extend(shapes)
            continue
        if not statement and kind == "MACRO" and word == "PIN":
            pin = next(stream, (line, None))[1]
            found["pins"][pin] = block(stream, path, "PIN", pin)
            continue
        if word != ";":
            statement.append(word)
            continue
        keyword = statement[0]
        found["statements"].setdefault(keyword, []).append(tuple(map(word_value, statement[1:])))
        statement = []
    raise LefError(f"{path}: ends inside {kind} {name}")


def read_lef(path):
    stream = tokens(path)
    macros, statement = {}, []
    for line, word in stream:
        if not statement and word == "END":
            closing = next(stream, (line, None))[1]
            if closing == "LIBRARY":
                return macros
            raise LefError(f"{path}:{line}: END {closing} at the top level")
        if not statement and word in NAMED_BLOCKS | UNNAMED_BLOCKS:
            name = word if word in UNNAMED_BLOCKS else next(stream, (line, None))[1]
            contents = block(stream, path, word, name)
            if word == "MACRO":
                macros[name] = contents
            continue
        statement = [] if word == ";" else statement + [word]
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


# =============================================================================
# Comparison
# =============================================================================

def text(value):
    if isinstance(value, tuple):
        return " ".join(str(item) for item in value)
    return str(value)


def statement_text(values):
    return "; ".join(text(value) for value in values) if values else "none"


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {text(values)}" for layer, kind, values in sorted(shapes))


def extent(shapes):
    boxes = [values for _, kind, values in shapes if kind == "RECT"]
    boxes += [(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
              for _, kind, values in shapes if kind == "POLYGON"]
    if not boxes:
        return "no extent"
    return text((min(box[0] for box in boxes), min(box[1] for box in boxes),
                 max(box[2] for box in boxes), max(box[3] for box in boxes)))


def compare(first, second):
    # Each item compared gives one line, and the count of differing items is returned.
    differ = 0

    def item(name, left, right, described):
        nonlocal differ
        if left == right:
            print(f"EQUAL  {name}: {described(left)}")
        else:
            differ += 1
            print(f"DIFFER {name}: A {described(left)}, B {described(right)}")

    for macro in sorted(set(first) | set(second)):
        if macro not in first or macro not in second:
            differ += 1
            print(f"DIFFER macro {macro}: only in {'A' if macro in first else 'B'}")
            continue
        a, b = first[macro], second[macro]
        for keyword in ("SIZE", "CLASS"):
            item(f"{macro} {keyword}", a["statements"].get(keyword), b["statements"].get(keyword),
                 statement_text)
        others = sorted((set(a["statements"]) | set(b["statements"])) - {"SIZE", "CLASS"})
        item(f"{macro} other statements", {key: a["statements"].get(key) for key in others},
             {key: b["statements"].get(key) for key in others},
             lambda value: ", ".join(f"{key} {statement_text(words)}" for key, words in value.items()) or "none")

        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differ += 1
                print(f"DIFFER {macro} pin {pin}: only in {'A' if pin in a['pins'] else 'B'}")
                continue
            left, right = a["pins"][pin], b["pins"][pin]
            heads = [(key, left["statements"].get(key), right["statements"].get(key))
                     for key in sorted(set(left["statements"]) | set(right["statements"]))]
            lost = Counter(left["ports"]) - Counter(right["ports"])
            added = Counter(right["ports"]) - Counter(left["ports"])
            changed = [key for key, one, other in heads if one != other]
            if not changed and not lost and not added:
                print(f"EQUAL  {macro} pin {pin}: {' '.join(statement_text(words) for _, words, _ in heads)}, "
                      f"{len(left['ports'])} shapes")
                continue
            differ += 1
            notes = [f"{key} A {statement_text(one)} B {statement_text(other)}"
                     for key, one, other in heads if one != other]
            if lost:
                notes.append(f"A only {shape_text(lost.elements())}")
            if added:
                notes.append(f"B only {shape_text(added.elements())}")
            print(f"DIFFER {macro} pin {pin}: {'; '.join(notes)}")

        layers = sorted({shape[0] for shape in a["obs"] + b["obs"]})
        for layer in layers:
            left = Counter(shape for shape in a["obs"] if shape[0] == layer)
            right = Counter(shape for shape in b["obs"] if shape[0] == layer)
            item(f"{macro} OBS {layer}", left, right,
                 lambda shapes: f"{sum(shapes.values())} shapes, extent {extent(list(shapes.elements()))}")
        if not layers:
            print(f"EQUAL  {macro} OBS: none in either")
    return differ


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the macros of two LEF files")
    parser.add_argument("first", help="LEF A")
    parser.add_argument("second", help="LEF B")
    args = parser.parse_args()
    try:
        first, second = read_lef(args.first), read_lef(args.second)
    except LefError as error:
        print(f"LEF COMPARE FAIL {error}")
        return 2
    print(f"A {args.first}\nB {args.second}")
    differ = compare(first, second)
    print(f"LEF COMPARE DIFFER {differ} items" if differ else "LEF COMPARE EQUAL")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
