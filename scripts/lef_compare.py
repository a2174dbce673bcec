# ----------------------------------------------------------------------------
# lef_compare.py
# Abstract pins and size against a reference
# ----------------------------------------------------------------------------

"""Usage: lef_compare.py --dump LEF REFERENCE [SOURCE]
       lef_compare.py REFERENCE LEF

The first form writes the pins and size of LEF as a text reference, with
SOURCE named in its header. The second compares LEF with a reference."""

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NANOMETRE = Decimal("0.001")


def fail(message):
    print(f"LEF COMPARE FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        fail(f"{where}: {text} is not a number")
    if value != value.quantize(NANOMETRE):
        fail(f"{where}: {text} is off the 1 nm grid")
    return value.quantize(NANOMETRE)


def coordinates(values):
    return " ".join(f"{value:>10}" for value in values)


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

# Statements that carry nothing the comparison reads
LIBRARY_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
MACRO_SKIPPED = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY")
PIN_SKIPPED = ("SHAPE", "ANTENNA", "TAPERRULE", "MUSTJOIN", "PROPERTY")


def read_lef(path):
    """Returns the macro name, its size and {pin: (direction, use, shapes)}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    macro = None
    size = None
    pins = {}
    state = "library"
    pin = None
    layer = None
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        if state == "library":
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                if macro is not None:
                    fail(f"{where}: a second macro {words[1]}")
                macro = words[1]
                state = "macro"
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                state = "done"
            elif keyword not in LIBRARY_SKIPPED:
                fail(f"{where}: unparsed line: {line.strip()}")
        elif state == "units":
            if keyword == "END":
                state = "library"
        elif state == "macro":
            if keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    fail(f"{where}: unparsed size: {line.strip()}")
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    fail(f"{where}: pin {pin} twice")
                pins[pin] = ["none", "none", []]
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:2] == [macro]:
                state = "library"
            elif keyword not in MACRO_SKIPPED:
                fail(f"{where}: unparsed line: {line.strip()}")
        elif state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
        elif state == "pin":
            if keyword == "DIRECTION":
                pins[pin][0] = words[1]
            elif keyword == "USE":
                pins[pin][1] = words[1]
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "END" and words[1:2] == [pin]:
                state = "macro"
            elif not keyword.startswith(PIN_SKIPPED):
                fail(f"{where}: unparsed line in pin {pin}: {line.strip()}")
        elif state == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    fail(f"{where}: unparsed shape in pin {pin}: {line.strip()}")
                rect = tuple(number(value, where) for value in values)
                pins[pin][2].append((layer,) + rect)
            elif keyword == "END" and len(words) == 1:
                state = "pin"
            else:
                # A polygon or a via in a port would go unread
                fail(f"{where}: unparsed line in pin {pin}: {line.strip()}")
        else:
            fail(f"{where}: text after END LIBRARY")

    if state not in ("done", "library"):
        fail(f"{path} ends inside a {state} section")
    if macro is None or size is None or not pins:
        fail(f"{path} has no macro with a size and pins")
    return macro, size, {name: tuple(entry) for name, entry in pins.items()}


# ----------------------------------------------------------------------------
# Reference file
# ----------------------------------------------------------------------------

def write_reference(lef_path, reference_path, source):
    macro, size, pins = read_lef(lef_path)
    shapes = sum(len(entry[2]) for entry in pins.values())
    width = max(len(name) for name in pins)
    with open(reference_path, "w") as reference:
        name = reference_path.rsplit("/", 1)[-1]
        reference.write("# " + "-" * 76 + "\n")
        reference.write(f"# {name}\n")
        reference.write(f"# Pins and size of the {macro} abstract\n")
        reference.write("# " + "-" * 76 + "\n")
        reference.write(f"# Generated by scripts/lef_compare.py --dump from {source}; not edited by hand\n\n")
        reference.write(f"macro  {macro}\n")
        reference.write(f"size   {coordinates(size)}\n")
        for pin in sorted(pins):
            direction, use, rects = pins[pin]
            reference.write(f"pin    {pin:<{width}}  {direction:<7} {use}\n")
            for shape in sorted(rects):
                reference.write(f"rect   {pin:<{width}}  {shape[0]:<10} {coordinates(shape[1:])}\n")
    print(f"LEF reference: {len(pins)} pins, {shapes} shapes of {macro} in {reference_path}")


def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            macro = words[1]
        elif words[0] == "size" and len(words) == 3:
            size = (number(words[1], where), number(words[2], where))
        elif words[0] == "pin" and len(words) == 4:
            pins[words[1]] = (words[2], words[3], [])
        elif words[0] == "rect" and len(words) == 7 and words[1] in pins:
            pins[words[1]][2].append((words[2],) + tuple(number(value, where) for value in words[3:]))
        else:
            fail(f"{where}: unparsed line: {line}")
    if macro is None or size is None or not pins:
        fail(f"{path} has no macro with a size and pins")
    return macro, size, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(reference_path, lef_path):
    want_macro, want_size, want_pins = read_reference(reference_path)
    macro, size, pins = read_lef(lef_path)

    differences = []
    if macro != want_macro:
        differences.append(f"macro {macro}, reference {want_macro}")
    if size != want_size:
        differences.append(f"size {coordinates(size)}, reference {coordinates(want_size)}")
    for pin in sorted(set(want_pins) - set(pins)):
        differences.append(f"{pin}: missing")
    for pin in sorted(set(pins) - set(want_pins)):
        differences.append(f"{pin}: not in the reference")
    for pin in sorted(set(pins) & set(want_pins)):
        direction, use, rects = pins[pin]
        want_direction, want_use, want_rects = want_pins[pin]
        if direction != want_direction:
            differences.append(f"{pin}: direction {direction}, reference {want_direction}")
        if use != want_use:
            differences.append(f"{pin}: use {use}, reference {want_use}")
        found = Counter(rects)
        wanted = Counter(want_rects)
        for shape in sorted((wanted - found).elements()):
            differences.append(f"{pin}: reference shape {shape[0]} {coordinates(shape[1:])} missing")
        for shape in sorted((found - wanted).elements()):
            differences.append(f"{pin}: shape {shape[0]} {coordinates(shape[1:])} not in the reference")

    for difference in differences:
        print(f"  {difference}")
    if differences:
        fail(f"{len(differences)} differences between {lef_path} and {reference_path}")
    shapes = sum(len(entry[2]) for entry in pins.values())
    print(f"LEF COMPARE PASS: {len(pins)} pins, {shapes} shapes and the size of {macro} equal to {reference_path}")


arguments = sys.argv[1:]
if arguments[:1] == ["--dump"] and len(arguments) in (3, 4):
    write_reference(arguments[1], arguments[2], arguments[3] if len(arguments) == 4 else arguments[1])
elif len(arguments) == 2 and not arguments[0].startswith("-"):
    compare(arguments[0], arguments[1])
else:
    fail(__doc__)
