# ----------------------------------------------------------------------------
# liberty_arcs.py
# Port arcs of two block timing models side by side
# ----------------------------------------------------------------------------

"""Usage: liberty_arcs.py A.lib B.lib

Lists every setup, hold, clock-to-output and clock-tree arc of the one cell
in each file, with the worst value of its rise and fall tables in A and in B
and the difference B - A, in ns."""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')

# Tables of each timing type, and whether the largest or the smallest value
# is the worst
ARCS = {
    "setup_rising":        ("setup",           ("rise_constraint", "fall_constraint"), max),
    "setup_falling":       ("setup falling",   ("rise_constraint", "fall_constraint"), max),
    "hold_rising":         ("hold",            ("rise_constraint", "fall_constraint"), max),
    "hold_falling":        ("hold falling",    ("rise_constraint", "fall_constraint"), max),
    "rising_edge":         ("clock-to-output", ("cell_rise", "cell_fall"), max),
    "falling_edge":        ("clock-to-output falling", ("cell_rise", "cell_fall"), max),
    "min_clock_tree_path": ("insertion, earliest", ("cell_rise", "cell_fall"), min),
    "max_clock_tree_path": ("insertion, latest", ("cell_rise", "cell_fall"), max),
}


def fail(message):
    print(f"LIBERTY ARCS FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = []
        self.groups = []


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    words = tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail(f"{path} ends early")
        word = words[position]
        if expected is not None and word != expected:
            fail(f"{path}: '{expected}' expected near token {position} ('{word}')")
        position += 1
        return word

    def arguments():
        values = []
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                group.attributes[name] = take().strip('"')
                # write_timing_model leaves the semicolon off some attributes
                if position < len(words) and words[position] == ";":
                    take(";")
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.append((name, values))
                    if words[position] == ";":
                        take(";")
            else:
                fail(f"{path}: unparsed statement '{name}' near token {position}")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if kind != "library" or position != len(words):
        fail(f"{path} is not one Liberty library")
    return library


def table_worst(group, pick):
    values = []
    for name, strings in group.complex:
        if name == "values":
            for string in strings:
                values += [float(value) for value in string.replace(" ", "").split(",") if value]
    if not values:
        fail(f"table {group.kind} has no values")
    return pick(values)


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "bundle"):
            yield from pins(child)


def arcs(path):
    """Returns the cell name and {(port, arc, related pin): (rise, fall)}."""
    library = parse(path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell = cells[0]

    found = {}
    for pin in pins(cell):
        port = pin.arguments[0]
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARCS:
                fail(f"{path}: pin {port} has a {kind} arc, which is not listed")
            label, tables, pick = ARCS[kind]
            related = timing.attributes.get("related_pin", port)
            # A reset's recovery arc has a table for its releasing edge only
            worst = []
            for table in tables:
                groups = [group for group in timing.groups if group.kind == table]
                worst.append(pick(table_worst(group, pick) for group in groups) if groups else None)
            if worst == [None, None]:
                fail(f"{path}: {label} arc of {port} has no {' or '.join(tables)} table")
            key = (port, label, related)
            if key in found:
                worst = [pick(item for item in pair if item is not None) if pair != (None, None) else None
                         for pair in zip(found[key], worst)]
            found[key] = tuple(worst)
    if not found:
        fail(f"{path} has no timing arcs")
    return cell.arguments[0], found


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

if len(sys.argv) != 3:
    fail(__doc__)
first_path, second_path = sys.argv[1:3]
first_cell, first = arcs(first_path)
second_cell, second = arcs(second_path)

print(f"A: {first_path} (cell {first_cell}, {len(first)} arcs)")
print(f"B: {second_path} (cell {second_cell}, {len(second)} arcs)")
print()


def port_order(key):
    port, label, related = key
    match = re.match(r"(.*)\[(\d+)\]$", port)
    if match:
        return (match.group(1), int(match.group(2)), label, related)
    return (port, -1, label, related)


def value(number):
    return "--" if number is None else f"{number:.3f}"


heading = ("Port", "Arc", "Clock", "A rise", "A fall", "B rise", "B fall", "B-A rise", "B-A fall")
layout = "{:<20} {:<24} {:<10} {:>8} {:>8} {:>8} {:>8} {:>9} {:>9}"
print(layout.format(*heading))
print(layout.format(*("-" * len(word) for word in heading)))

largest = {}
only = []
for key in sorted(set(first) | set(second), key=port_order):
    port, label, related = key
    a = first.get(key, (None, None))
    b = second.get(key, (None, None))
    differences = [None if x is None or y is None else y - x for x, y in zip(a, b)]
    if key not in first or key not in second:
        only.append(key)
    else:
        for difference in differences:
            if difference is not None and (label not in largest or abs(difference) > abs(largest[label][0])):
                largest[label] = (difference, port)
    print(layout.format(port, label, related, *map(value, a + b), *map(value, differences)))

print()
print("Largest difference B - A by arc (ns)")
for label, (difference, port) in sorted(largest.items()):
    print(f"  {label:<24} {difference:+.3f} at {port}")
for port, label, related in only:
    side = "A" if (port, label, related) in first else "B"
    print(f"  {label} of {port} against {related} only in {side}")
