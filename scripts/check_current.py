#!/usr/bin/env python3
"""Supply current density"""

import argparse
import csv
import glob
import math
import os
import sys

TECH_LEF = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

# columns of the ir check's current tables, current in amperes and places in um
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")

# DEF wiring keywords and the tokens each takes after the plus
SKIPPED_OPTIONS = {"SHAPE": 1, "MASK": 1, "USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1,
                   "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FIXEDBUMP": 0, "PROPERTY": 2}

# wire lookup bins, and the slack for ends on a wire's edge
BIN_UM = 10.0
TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


def say(text):
    print(f"check_current: {text}", flush=True)


def to_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: '{text}' is not a finite number")
    return value


# Tech LEF limits

class Layer:
    def __init__(self, name):
        self.name = name
        self.type = None
        self.width = None
        self.limit = None


def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing technology LEF {path}")
    layers = {}
    layer = None
    statement = []
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()

            # find the layer blocks; a LAYER line with a semicolon is a via's, not a block
            if layer is None:
                if words[0].upper() == "LAYER" and len(words) == 2 and ";" not in line:
                    layer = Layer(words[1])
                    if layer.name in layers:
                        raise CheckError(f"{path}:{number}: layer {layer.name} defined twice")
                continue
            if words[0].upper() == "END" and not statement:
                if len(words) != 2 or words[1] != layer.name:
                    raise CheckError(f"{path}:{number}: layer {layer.name} ends with '{line}'")
                layers[layer.name] = layer
                layer = None
                continue

            # gather statements up to their semicolons
            statement += line.replace(";", " ; ").split()
            while ";" in statement:
                end = statement.index(";")
                read_statement(layer, statement[:end], f"{path}:{number}")
                statement = statement[end + 1:]

    if layer is not None:
        raise CheckError(f"{path}: layer {layer.name} has no END")
    return layers


def read_statement(layer, words, where):
    if not words:
        return
    keyword = words[0].upper()
    if keyword == "TYPE" and len(words) == 2:
        layer.type = words[1].upper()
    elif keyword == "WIDTH" and len(words) == 2:
        layer.width = to_number(words[1], where)
    elif keyword == "DCCURRENTDENSITY":
        # Refuse the width and cut-area tables rather than pick one entry: the kit gives
        # one value per layer, and a table would need the segment's own width or area.
        if len(words) != 3 or words[1].upper() != "AVERAGE":
            raise CheckError(f"{where}: {layer.name}: DCCURRENTDENSITY '{' '.join(words[1:])}' is not a single AVERAGE value")
        if layer.limit is not None:
            raise CheckError(f"{where}: {layer.name}: DCCURRENTDENSITY given twice")
        layer.limit = to_number(words[2], where)
        if layer.limit <= 0:
            raise CheckError(f"{where}: {layer.name}: DCCURRENTDENSITY {layer.limit} is not positive")


def cut_between(layers, lower, upper):
    names = list(layers)
    first, second = sorted((names.index(lower), names.index(upper)))
    between = [layers[name] for name in names[first + 1:second]]
    if len(between) != 1 or between[0].type != "CUT":
        return None
    return between[0]


# Supply wires from the DEF

def def_section(path, section, keep):
    """Yield the tokens of each statement of a DEF section, from its dash to its semicolon, that
    keep() takes by the words of its first line, with the distance scale and the place."""
    scale = None
    inside = False
    tokens = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = to_number(words[3], f"{path}:{number}")
                elif words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            if tokens is None and words[0] == "-":
                tokens = [] if keep(words) else False
            if tokens is False:
                if words[-1] == ";":
                    tokens = None
                continue
            tokens += words
            if words[-1] == ";":
                if scale is None:
                    raise CheckError(f"{path}: no UNITS DISTANCE MICRONS before {section}")
                yield tokens, scale, f"{path}:{number}"
                tokens = None
    raise CheckError(f"{path}: no complete {section} section")


def def_statements(path, wanted):
    """Yield the tokens of each special net in wanted, from its dash to its semicolon."""
    for tokens, scale, where in def_section(path, "SPECIALNETS", lambda words: words[1] in wanted):
        yield tokens[1], tokens[2:-1], scale, where


def read_wires(tokens, scale, where):
    """Return (layer, x0, y0, x1, y1) boxes in um of one special net's wiring."""
    boxes = []
    index = 0
    layer = None
    width = 0.0
    last = None
    via = False
    routed = False
    while index < len(tokens):
        token = tokens[index]

        # start a wire, after ROUTED, FIXED, COVER or NEW
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            width = to_number(tokens[index + 2], where) / scale
            last = None
            via = False
            routed = True
            index += 3
            continue
        if token == "SHIELD":
            layer = tokens[index + 2]
            width = to_number(tokens[index + 3], where) / scale
            last = None
            via = False
            routed = True
            index += 4
            continue

        # skip options, add rectangles, refuse shapes not read here
        if token == "+":
            option = tokens[index + 1]
            if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            elif option in SKIPPED_OPTIONS:
                index += 2 + SKIPPED_OPTIONS[option]
            elif option == "RECT":
                corners = [to_number(tokens[index + offset], where) / scale for offset in (4, 5, 8, 9)]
                boxes.append((tokens[index + 2], min(corners[0], corners[2]), min(corners[1], corners[3]),
                              max(corners[0], corners[2]), max(corners[1], corners[3])))
                index += 11
            else:
                raise CheckError(f"{where}: special wiring option '+ {option}' is not read by this check")
            continue

        # follow the points of a path
        if token == "(" and routed:
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            if len(fields) not in (2, 3):
                raise CheckError(f"{where}: point '( {' '.join(fields)} )'")
            x = last[0] if fields[0] == "*" else to_number(fields[0], where) / scale
            y = last[1] if fields[1] == "*" else to_number(fields[1], where) / scale
            if via:
                raise CheckError(f"{where}: {layer} path goes on after a via")
            if last is not None and width > 0:
                if x != last[0] and y != last[1]:
                    raise CheckError(f"{where}: {layer} wire from {last} to {(x, y)} is not straight")
                half = width / 2
                if y == last[1]:
                    boxes.append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                else:
                    boxes.append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
            last = (x, y)
            index = close + 1
            continue

        # pass over via names and the net's pins
        via = routed and last is not None
        index += 1
    return boxes


class Shapes:
    def __init__(self):
        self.bins = {}

    def add(self, layer, box):
        x0, y0, x1, y1 = box
        for column in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
            for row in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
                self.bins.setdefault((layer, column, row), []).append(box)

    def width(self, layer, x0, y0, x1, y1):
        """Return the narrow side of the widest box that holds both ends, or None."""
        best = None
        key = (layer, math.floor(x0 / BIN_UM), math.floor(y0 / BIN_UM))
        for left, bottom, right, top in self.bins.get(key, ()):
            if all(left - TOLERANCE_UM <= x <= right + TOLERANCE_UM and bottom - TOLERANCE_UM <= y <= top + TOLERANCE_UM
                   for x, y in ((x0, y0), (x1, y1))):
                side = min(right - left, top - bottom)
                if best is None or side > best:
                    best = side
        return best


    def width_along(self, layer, x0, y0, x1, y1):
        """For a straight segment that no single box holds, return the narrowest cross width of
        boxes that cover it end to end, such as the supply pins of abutting pad cells, or None."""
        if abs(x0 - x1) > TOLERANCE_UM and abs(y0 - y1) > TOLERANCE_UM:
            return None
        horizontal = abs(y0 - y1) <= TOLERANCE_UM
        start, end = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        across = y0 if horizontal else x0
        spans = set()
        keys = set()
        for step in range(math.floor(start / BIN_UM), math.floor(end / BIN_UM) + 1):
            keys.add((layer, step, math.floor(across / BIN_UM)) if horizontal else
                     (layer, math.floor(across / BIN_UM), step))
        for key in keys:
            for left, bottom, right, top in self.bins.get(key, ()):
                if horizontal and bottom - TOLERANCE_UM <= across <= top + TOLERANCE_UM:
                    spans.add((left, right, top - bottom))
                elif not horizontal and left - TOLERANCE_UM <= across <= right + TOLERANCE_UM:
                    spans.add((bottom, top, right - left))
        reach = start
        narrowest = None
        for low, high, side in sorted(spans):
            if low > reach + TOLERANCE_UM:
                break
            if high > reach:
                reach = high
                narrowest = side if narrowest is None else min(narrowest, side)
            if reach >= end - TOLERANCE_UM:
                return narrowest
        return None


def read_shapes(path, nets):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    shapes = {}
    for net, tokens, scale, where in def_statements(path, nets):
        if net in shapes:
            raise CheckError(f"{where}: special net {net} given twice")
        try:
            boxes = read_wires(tokens, scale, where)
        except (IndexError, ValueError):
            raise CheckError(f"{where}: special net {net} ends inside a statement") from None
        shapes[net] = Shapes()
        for layer, *box in boxes:
            shapes[net].add(layer, box)
        say(f"{net}: {len(boxes)} supply wires in {path}")
    for net in nets:
        if net not in shapes:
            raise CheckError(f"{path}: no special net {net}")
    return shapes


# Pins of placed cells

def read_cell_pins(path):
    """Return {macro: (width, height, {pin: [(layer, x0, y0, x1, y1), ...]})} from a cell LEF."""
    if not os.path.isfile(path):
        raise CheckError(f"missing cell LEF {path}")
    macros = {}
    macro = pin = layer = None
    size = None
    pins = {}
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "MACRO" and len(words) > 1:
                macro, size, pins, pin, layer = words[1], None, {}, None, None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                size = (to_number(words[1], where), to_number(words[3], where))
            elif words[0] == "PIN" and len(words) > 1:
                pin, layer = words[1], None
                pins.setdefault(pin, [])
            elif words[0] == "LAYER" and pin is not None and len(words) > 1:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer is not None:
                if len(words) < 5:
                    raise CheckError(f"{where}: RECT with {len(words) - 1} values")
                x0, y0, x1, y1 = (to_number(value, where) for value in words[1:5])
                pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin, layer = None, None
                elif words[1] == macro:
                    if size is None:
                        raise CheckError(f"{where}: macro {macro} has no SIZE")
                    macros[macro] = (size[0], size[1], pins)
                    macro = None
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros


# DEF orientations: a point of the cell's own outline (width w, height h) to its offset from
# the placed outline's lower left corner
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def def_components(path, masters):
    """Yield (name, master, x, y, orientation) in um for each placed component of masters."""
    for tokens, scale, where in def_section(path, "COMPONENTS", lambda words: len(words) > 2 and words[2] in masters):
        for index, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and index + 5 < len(tokens) and tokens[index + 1] == "(":
                x = to_number(tokens[index + 2], where) / scale
                y = to_number(tokens[index + 3], where) / scale
                orientation = tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"{where}: orientation {orientation} of {tokens[1]}")
                yield tokens[1], tokens[2], x, y, orientation
                break
        else:
            raise CheckError(f"{where}: component {tokens[1]} of {tokens[2]} is not placed")


def def_net_pins(path, nets):
    """Return {net: set of pin names} from the '( * PIN )' terms of each special net."""
    pins = {net: set() for net in nets}
    for net, tokens, _, _ in def_statements(path, set(nets)):
        index = 0
        while index + 3 < len(tokens) and tokens[index] == "(":
            if tokens[index + 1] == "*":
                pins[net].add(tokens[index + 2])
            index += 4
    return pins


def add_cell_pins(def_path, cell_lefs, shapes):
    """Add the supply pins of the placed cells of the given LEFs to their nets' shapes."""
    macros = {}
    for path in cell_lefs:
        macros.update(read_cell_pins(path))
    pins_of = def_net_pins(def_path, list(shapes))
    added = 0
    for name, master, x, y, orientation in def_components(def_path, set(macros)):
        width, height, pins = macros[master]
        place = ORIENTATIONS[orientation]
        for net, names in pins_of.items():
            for pin in names & set(pins):
                for layer, x0, y0, x1, y1 in pins[pin]:
                    ax, ay = place(x0, y0, width, height)
                    bx, by = place(x1, y1, width, height)
                    shapes[net].add(layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                    added += 1
    say(f"{added} supply pin shapes of {len(macros)} cells from {', '.join(cell_lefs)}")


# Current tables

def read_rows(path):
    with open(path, newline="") as table:
        reader = csv.reader(table, strict=True)
        while True:
            try:
                row = next(reader)
            except StopIteration:
                return
            except csv.Error as error:
                raise CheckError(f"{path}:{reader.line_num}: {error}") from None
            yield reader.line_num, row


def judge_net(path, net, layers, shapes, results):
    # map the header
    rows = read_rows(path)
    _, header = next(rows, (0, None))
    if header is None:
        raise CheckError(f"{path}: empty file")
    header = [name.strip() for name in header]
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise CheckError(f"{path}: no column {', '.join(missing)} in header {','.join(header)}")
    columns = [header.index(name) for name in COLUMNS]

    count = 0
    for number, row in rows:
        where = f"{path}:{number}"
        if len(row) != len(header):
            raise CheckError(f"{where}: {len(row)} fields against {len(header)} in the header: {','.join(row).strip()}")
        lower, x0, y0, upper, x1, y1, current = (row[column].strip() for column in columns)
        x0, y0, x1, y1 = (to_number(value, where) for value in (x0, y0, x1, y1))
        current = abs(to_number(current, where)) * 1000.0
        for name in (lower, upper):
            if name not in layers:
                raise CheckError(f"{where}: layer '{name}' is not in the technology LEF")
            if layers[name].type != "ROUTING":
                raise CheckError(f"{where}: node on {layers[name].type} layer {name}")

        # take a wire's width from the supply wire that holds it
        if lower == upper:
            layer = layers[lower]
            width = shapes.width(lower, x0, y0, x1, y1)
            if width is None:
                width = shapes.width_along(lower, x0, y0, x1, y1)
            off_wire = width is None
            if off_wire:
                # Judge a segment that no supply wire of the DEF holds at the layer's minimum
                # width. It runs through metal that the DEF does not give, such as cell and macro pins.
                width = layer.width
            if not width or width <= 0:
                raise CheckError(f"{where}: no width for {lower} at ({x0}, {y0})")
            density = current / width

        # Count each via row as a single cut. A row that stands for a whole via array
        # is then judged as if one cut carried it all, which can only overstate.
        if lower != upper:
            layer = cut_between(layers, lower, upper)
            if layer is None:
                raise CheckError(f"{where}: no single cut layer between {lower} and {upper}")
            off_wire = False
            density = current

        if layer.limit is None:
            raise CheckError(f"{where}: {layer.name} has no DCCURRENTDENSITY")

        # keep the worst per net and layer
        ratio = density / layer.limit
        entry = results.setdefault((net, layer.name), {"rows": 0, "off_wire": 0, "over": 0, "ratio": -1.0,
                                                        "density": 0.0, "line": 0, "place": ""})
        entry["rows"] += 1
        entry["off_wire"] += off_wire
        if ratio > 1.0:
            entry["over"] += 1
            if entry["over"] <= 5:
                say(f"over: {net} {layer.name} {density:.4f} against {layer.limit:g} at ({x0:.3f}, {y0:.3f}), line {number}")
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, density=density, line=number, place=f"({x0:.3f}, {y0:.3f})")
        count += 1

    if count == 0:
        raise CheckError(f"{path}: header and no rows")
    return count


# Report

def report(results, layers):
    say(f"{'net':<6} {'layer':<10} {'rows':>7} {'off wire':>8} {'worst':>8} {'limit':>6} {'unit':<7} "
        f"{'ratio':>7} {'over':>5}  worst at")
    for (net, name), entry in sorted(results.items(), key=lambda item: (item[0][0], list(layers).index(item[0][1]))):
        unit = "mA/um" if layers[name].type == "ROUTING" else "mA/cut"
        say(f"{net:<6} {name:<10} {entry['rows']:>7} {entry['off_wire']:>8} {entry['density']:>8.4f} "
            f"{layers[name].limit:>6g} {unit:<7} {entry['ratio']:>7.4f} {entry['over']:>5}  "
            f"{entry['place']}, line {entry['line']}")


def check(ir_dir, lef_path, def_path, cell_lefs=()):
    say(f"reading limits from {lef_path}")
    layers = read_limits(lef_path)
    for layer in layers.values():
        if layer.limit is not None:
            unit = "mA/um" if layer.type == "ROUTING" else "mA per cut"
            say(f"{layer.name} limit {layer.limit:g} {unit}")
    missing = [f"{layer.name} ({(layer.type or 'no type').lower()})" for layer in layers.values() if layer.limit is None]
    if missing:
        say(f"no DCCURRENTDENSITY on {', '.join(missing)}; a row on any of them fails")

    if not os.path.isdir(ir_dir):
        raise CheckError(f"missing ir folder {ir_dir}")
    paths = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
    if not paths:
        raise CheckError(f"no *.current.csv in {ir_dir}")
    nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in paths}

    say(f"reading supply wires of {', '.join(nets)} from {def_path}")
    shapes = read_shapes(def_path, set(nets))
    if cell_lefs:
        add_cell_pins(def_path, cell_lefs, shapes)

    results = {}
    for net, path in nets.items():
        say(f"reading {path}")
        count = judge_net(path, net, layers, shapes[net], results)
        say(f"{net}: {count} segments and vias")

    report(results, layers)
    return results


def main():
    parser = argparse.ArgumentParser(description="Judge supply current density against the technology LEF.")
    parser.add_argument("ir_dir", help="signoff's ir folder, with NET.current.csv files")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the database that the ir check read")
    parser.add_argument("--lef", help="technology LEF (default: the kit's under $PDK_ROOT)")
    parser.add_argument("--cell-lef", action="append", default=[],
                        help="a cell LEF whose placed cells' supply pins carry current, such as the pads'")
    args = parser.parse_args()

    try:
        lef_path = args.lef
        if lef_path is None:
            if not os.environ.get("PDK_ROOT"):
                raise CheckError("PDK_ROOT is not set and no --lef given")
            lef_path = os.path.join(os.environ["PDK_ROOT"], TECH_LEF)
        results = check(args.ir_dir, lef_path, args.def_path, args.cell_lef)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        say(f"error: {error}")
        say("FAIL (check could not run)")
        return 2

    over = sum(entry["over"] for entry in results.values())
    judged = sum(entry["rows"] for entry in results.values())
    (net, layer), worst = max(results.items(), key=lambda item: item[1]["ratio"])
    where = f"worst ratio {worst['ratio']:.4f} on {net} {layer} at {worst['place']}"
    if over:
        say(f"FAIL: {over} of {judged} segments and vias over the limit, {where}")
        return 1
    say(f"PASS: {judged} segments and vias within the limit, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
