#!/usr/bin/env python3
import collections
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")


class ViewError(Exception):
    pass


# lef
def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    skip_obstruction = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if skip_obstruction:
                skip_obstruction = keyword != "END"
                continue
            if keyword == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "OBS":
                skip_obstruction = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": collections.Counter()}
                pins[words[1]] = pin
                pin_name = words[1]
            elif pin is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                coordinates = [word for word in words[1:] if word != ";"]
                if coordinates and coordinates[0] == "MASK":
                    coordinates = coordinates[2:]
                try:
                    shape = (keyword, layer, tuple(round(float(value), 4) for value in coordinates))
                except ValueError:
                    raise ViewError(f"{path}:{number}: cannot read {keyword}")
                pin["shapes"][shape] += 1
            elif keyword == "VIA":
                pin["shapes"][("VIA", words[-2], tuple(words[1:-2]))] += 1
    if size is None or not pins:
        raise ViewError(f"{path}: no macro {design} with a size and pins")
    return size, pins


def compare_lef(name, first, second):
    differences = []
    size_a, pins_a = first
    size_b, pins_b = second
    if size_a != size_b:
        differences.append(f"{name}: size {size_a[0]} by {size_a[1]} in A, {size_b[0]} by {size_b[1]} in B")
    for pin in sorted(pins_a.keys() - pins_b.keys()):
        differences.append(f"{name}: pin {pin} only in A")
    for pin in sorted(pins_b.keys() - pins_a.keys()):
        differences.append(f"{name}: pin {pin} only in B")
    for pin in sorted(pins_a.keys() & pins_b.keys()):
        a = pins_a[pin]
        b = pins_b[pin]
        for attribute in ("direction", "use"):
            if a[attribute] != b[attribute]:
                differences.append(f"{name}: pin {pin}: {attribute} {a[attribute]} in A, {b[attribute]} in B")
        for label, extra in (("A", a["shapes"] - b["shapes"]), ("B", b["shapes"] - a["shapes"])):
            for kind, layer, coordinates in sorted(extra):
                text = " ".join(str(value) for value in coordinates)
                differences.append(f"{name}: pin {pin}: {kind} {layer} {text} only in {label}")
    return differences


# liberty
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"]+|[ \t\r]+', re.S)


class Tokens:
    def __init__(self, text, path):
        self.path = path
        self.items = [token for token in TOKEN.findall(text)
                      if not (token.startswith("/*") or token == "\\\n" or (token.isspace() and token != "\n"))]
        self.position = 0

    def take(self, skip_newlines=True):
        while self.position < len(self.items):
            token = self.items[self.position]
            self.position += 1
            if token != "\n" or not skip_newlines:
                return token
        raise ViewError(f"{self.path}: unexpected end of file")

    def peek(self):
        token = self.take()
        self.position -= 1
        return token


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def parse_group(stream):
    # a group is (name, arguments, attributes, children)
    attributes = {}
    children = []
    while True:
        token = stream.take()
        if token == ";":
            continue
        if token == "}":
            return attributes, children
        name = token
        following = stream.take()
        if following == ":":
            value = []
            token = stream.take(skip_newlines=False)
            while token not in (";", "\n"):
                value.append(token)
                token = stream.take(skip_newlines=False)
            attributes[name] = unquote(" ".join(value))
        elif following == "(":
            arguments = []
            token = stream.take()
            while token != ")":
                if token != ",":
                    arguments.append(unquote(token))
                token = stream.take()
            if stream.peek() == "{":
                stream.take()
                child_attributes, grandchildren = parse_group(stream)
                children.append((name, arguments, child_attributes, grandchildren))
        else:
            raise ViewError(f"{stream.path}: unexpected {following!r} after {name}")


def read_liberty(path, design):
    with open(path) as text:
        _, groups = parse_group(Tokens(text.read() + "\n}", path))
    cells = [group for library in groups if library[0] == "library"
             for group in library[3] if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {design}")
    pins = {}
    arcs = collections.Counter()

    def add_arcs(pin, children):
        for child, _, timing, _ in children:
            if child != "timing":
                continue
            for related in timing.get("related_pin", "-").split():
                arcs[(pin, related, timing.get("timing_type", "combinational"),
                      timing.get("timing_sense", "-"), timing.get("when", "-"))] += 1

    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            for name in arguments:
                pins[name] = (attributes.get("direction"), attributes.get("clock", "false"), "-")
                add_arcs(name, children)
        elif kind in ("bus", "bundle"):
            bus = arguments[0]
            direction = attributes.get("direction")
            pins[f"{kind} {bus}"] = (direction, attributes.get("bus_type", "-"), "-")
            add_arcs(f"{kind} {bus}", children)
            for child, names, child_attributes, grandchildren in children:
                if child != "pin":
                    continue
                for name in names:
                    pins[name] = (child_attributes.get("direction", direction),
                                  child_attributes.get("clock", "false"), bus)
                    add_arcs(name, grandchildren)
    if not pins or not arcs:
        raise ViewError(f"{path}: no pins or no timing arcs in cell {design}")
    return pins, arcs


def compare_liberty(name, first, second):
    differences = []
    pins_a, arcs_a = first
    pins_b, arcs_b = second
    for pin in sorted(pins_a.keys() - pins_b.keys()):
        differences.append(f"{name}: pin {pin} only in A")
    for pin in sorted(pins_b.keys() - pins_a.keys()):
        differences.append(f"{name}: pin {pin} only in B")
    for pin in sorted(pins_a.keys() & pins_b.keys()):
        for label, a, b in zip(("direction", "clock or bus type", "bus"), pins_a[pin], pins_b[pin]):
            if a != b:
                differences.append(f"{name}: pin {pin}: {label} {a} in A, {b} in B")
    for label, extra in (("A", arcs_a - arcs_b), ("B", arcs_b - arcs_a)):
        for pin, related, kind, sense, when in sorted(extra):
            arc = f"{kind} from {related}"
            if sense != "-":
                arc += f" {sense}"
            if when != "-":
                arc += f" when {when}"
            differences.append(f"{name}: pin {pin}: arc {arc} only in {label}")
    return differences


def main():
    if len(sys.argv) != 4:
        print("usage: compare_views.py DESIGN FOLDER_A FOLDER_B", file=sys.stderr)
        return 2
    design, folder_a, folder_b = sys.argv[1:]
    print(f"A: {folder_a}")
    print(f"B: {folder_b}")
    differences = []
    try:
        name = f"{design}.lef"
        first = read_lef(os.path.join(folder_a, name), design)
        second = read_lef(os.path.join(folder_b, name), design)
        found = compare_lef(name, first, second)
        print(f"{name}: {len(first[1])} pins against {len(second[1])}, {len(found)} differences")
        differences += found
        for corner in CORNERS:
            name = f"{design}_{corner}.lib"
            first = read_liberty(os.path.join(folder_a, name), design)
            second = read_liberty(os.path.join(folder_b, name), design)
            found = compare_liberty(name, first, second)
            print(f"{name}: {len(first[0])} pins and {sum(first[1].values())} arcs against "
                  f"{len(second[0])} and {sum(second[1].values())}, {len(found)} differences")
            differences += found
    except (OSError, ViewError) as error:
        print(f"compare_views: {error}", file=sys.stderr)
        return 2
    for line in differences:
        print(line)
    if differences:
        print(f"DIFFERENT: {len(differences)} differences")
        return 1
    print("SAME")
    return 0


if __name__ == "__main__":
    sys.exit(main())
