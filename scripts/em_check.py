#!/usr/bin/env python3
"""Supply current density, IR drop and clock trunks"""

import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import sys


class InputError(Exception):
    pass


def fail_input(path, message):
    raise InputError(f"{path}: {message}")


# LEF

def lef_tokens(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_statements(tokens, start, end_name):
    """Statements of a block up to END end_name, and the index after it."""
    statements = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token.upper() == "END" and not current and index + 1 < len(tokens) \
                and tokens[index + 1] == end_name:
            return statements, index + 2
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    return None, index


def skip_block(tokens, start, end_name, path):
    index = start
    while index + 1 < len(tokens):
        if tokens[index].upper() == "END" and tokens[index + 1] == end_name:
            return index + 2
        index += 1
    fail_input(path, f"no END {end_name}")


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        fail_input(path, f"{what}: '{text}' is no number")


def read_tech_lef(path):
    tokens = lef_tokens(path)
    layers = {}
    vias = {}
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword == "LAYER" and index + 1 < len(tokens):
            name = tokens[index + 1]
            statements, index = lef_statements(tokens, index + 2, name)
            if statements is None:
                fail_input(path, f"layer {name} has no END")
            layers[name] = parse_layer(name, statements, path, len(layers))
        elif keyword == "VIA" and index + 1 < len(tokens):
            name = tokens[index + 1]
            statements, index = lef_statements(tokens, index + 2, name)
            if statements is None:
                fail_input(path, f"via {name} has no END")
            vias[name] = parse_lef_via(statements, path)
        elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
            index = skip_block(tokens, index + 2, tokens[index + 1], path)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, keyword, path)
        else:
            index += 1
    if not layers:
        fail_input(path, "no LAYER")
    return layers, vias


def parse_layer(name, statements, path, order):
    layer = {"type": None, "width": None, "spacing": None, "dc": None, "order": order, "resistance": None}
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0].upper()
        if keyword == "TYPE":
            layer["type"] = statement[1].upper()
        elif keyword == "WIDTH" and len(statement) == 2:
            layer["width"] = number(statement[1], path, f"{name} WIDTH")
        elif keyword == "SPACING":
            value = number(statement[1], path, f"{name} SPACING")
            if len(statement) == 2 and (layer["spacing"] is None or value < layer["spacing"]):
                layer["spacing"] = value
        elif keyword == "SPACINGTABLE":
            # The first width row holds the smallest spacing of the table
            try:
                row = statement.index("WIDTH")
                value = float(statement[row + 2])
            except (ValueError, IndexError):
                fail_input(path, f"{name} SPACINGTABLE not read: {' '.join(statement)}")
            if layer["spacing"] is None or value < layer["spacing"]:
                layer["spacing"] = value
        elif keyword == "RESISTANCE":
            # Ohms a square on a routing layer, ohms a cut on a cut layer
            value = statement[2] if len(statement) == 3 and statement[1].upper() == "RPERSQ" else statement[1]
            layer["resistance"] = number(value, path, f"{name} RESISTANCE")
        elif keyword == "DCCURRENTDENSITY":
            if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                fail_input(path, f"{name} DCCURRENTDENSITY not read: {' '.join(statement)}")
            layer["dc"] = number(statement[2], path, f"{name} DCCURRENTDENSITY")
    return layer


def lef_rect(statement, path):
    """Bounding box of a RECT or POLYGON statement, MASK left out."""
    values = []
    skip = False
    for word in statement[1:]:
        if word.upper() == "MASK":
            skip = True
        elif skip:
            skip = False
        else:
            values.append(number(word, path, statement[0]))
    if len(values) < 4 or len(values) % 2:
        fail_input(path, f"{' '.join(statement)} not read")
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_lef_via(statements, path):
    shapes = {}
    layer = None
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0].upper()
        if keyword == "LAYER":
            layer = statement[1]
            shapes.setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON") and layer is not None:
            shapes[layer].append(lef_rect(statement, path))
    return {"shapes": shapes}


def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "MACRO" and index + 1 < len(tokens):
                name = tokens[index + 1]
                index = parse_macro(tokens, index + 2, name, masters, path)
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                index = skip_block(tokens, index + 1, keyword, path)
            elif keyword in ("SITE", "LAYER", "VIA", "VIARULE") and index + 1 < len(tokens):
                index = skip_block(tokens, index + 2, tokens[index + 1], path)
            else:
                index += 1
    return masters


def parse_macro(tokens, index, name, masters, path):
    master = {"class": "", "pins": {}, "size": None, "supply": []}
    masters[name] = master
    pin = None
    use = None
    shapes = []
    while index < len(tokens):
        token = tokens[index]
        upper = token.upper()
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if upper == "END" and following == name and pin is None:
            return index + 2
        if upper == "END" and pin is not None and following == pin:
            if use in ("POWER", "GROUND"):
                master["supply"].extend((pin, *shape) for shape in shapes)
            pin = None
            index += 2
        elif upper == "OBS":
            while index < len(tokens) and not (tokens[index].upper() == "END" and tokens[index - 1] == ";"):
                index += 1
            index += 1
        elif upper == "PORT":
            index = parse_port(tokens, index + 1, shapes, path)
        elif upper == "CLASS" and pin is None:
            end = tokens.index(";", index)
            master["class"] = " ".join(tokens[index + 1:end]).upper()
            index = end + 1
        elif upper == "SIZE" and pin is None:
            master["size"] = (number(tokens[index + 1], path, f"{name} SIZE"),
                              number(tokens[index + 3], path, f"{name} SIZE"))
            index += 4
        elif upper == "PIN":
            pin = following
            use = None
            shapes = []
            master["pins"][pin] = "INPUT"
            index += 2
        elif upper == "DIRECTION" and pin is not None:
            master["pins"][pin] = following.upper()
            index += 2
        elif upper == "USE" and pin is not None:
            use = following.upper()
            index += 2
        else:
            index += 1
    fail_input(path, f"macro {name} has no END")


def parse_port(tokens, index, shapes, path):
    layer = None
    while index < len(tokens):
        upper = tokens[index].upper()
        if upper == "END" and tokens[index - 1] in (";", "PORT"):
            return index + 1
        if upper == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif upper in ("RECT", "POLYGON") and layer is not None:
            end = tokens.index(";", index)
            shapes.append((layer, *lef_rect(tokens[index:end], path)))
            index = end + 1
        else:
            index += 1
    fail_input(path, "PORT has no END")


# Liberty

def read_repeaters(paths):
    """Buffers and inverters: cell to its input and output pin."""
    repeaters = {}
    pattern = re.compile(r'(\w+)\s*\(\s*((?:"[^"]*"|[^)"])*)\s*\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        stack = []
        cell = None
        pins = {}
        for match in pattern.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = argument
                    pins = {}
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pins[argument] = {}
            elif attribute:
                if len(stack) == 3 and stack[-1][0] == "pin" and cell is not None:
                    pins[stack[-1][1]][attribute] = value.strip().strip('"')
            else:
                if not stack:
                    fail_input(path, "unbalanced braces")
                group, argument = stack.pop()
                if group == "cell" and len(stack) == 1:
                    inputs = [pin for pin, item in pins.items() if item.get("direction") == "input"]
                    outputs = [pin for pin, item in pins.items() if item.get("direction") == "output"]
                    if len(inputs) == 1 and len(outputs) == 1:
                        function = pins[outputs[0]].get("function", "").replace(" ", "")
                        source = inputs[0]
                        if function in (source, f"({source})", f"!{source}", f"!({source})",
                                        f"{source}'", f"({source})'"):
                            repeaters[argument] = (source, outputs[0])
                    cell = None
        if stack:
            fail_input(path, "unbalanced braces")
    if not repeaters:
        fail_input(",".join(paths), "no buffer or inverter found")
    return repeaters


# DEF

WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def def_statements(path):
    """Section name and statement text of each statement in the DEF."""
    section = None
    lines = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None or (not lines and stripped.startswith("END ")):
                words = stripped.split()
                if words[0] == "END":
                    section = None
                    continue
                if words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    continue
                yield None, stripped
                continue
            lines.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(lines)
                lines = []
    if lines:
        fail_input(path, "the file ends inside a statement")


ROTATIONS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0)}


def rotate(orientation, x, y):
    a, b, c, d = ROTATIONS[orientation]
    return a * x + b * y, c * x + d * y


def place_rect(rect, orientation, origin, size=None):
    """A rectangle of a cell or pin, rotated and moved to its place in the design."""
    corners = [rotate(orientation, x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    shift = (0.0, 0.0)
    if size is not None:
        outline = [rotate(orientation, x, y) for x in (0.0, size[0]) for y in (0.0, size[1])]
        shift = (-min(x for x, _ in outline), -min(y for _, y in outline))
    xs = [x + shift[0] + origin[0] for x, _ in corners]
    ys = [y + shift[1] + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, keep_wiring, supply_nets=()):
    design = {"units": None, "vias": {}, "rules": {}, "masters": {}, "places": {}, "nets": {},
              "special": {}, "pins": {}}
    for section, text in def_statements(path):
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if match:
                design["units"] = int(match.group(1))
        elif section == "COMPONENTS":
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                fail_input(path, f"component not read: {text[:80]}")
            design["masters"][words[1]] = words[2]
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                design["places"][words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == "PINS":
            read_def_pin(text, design, supply_nets, path)
        elif section == "VIAS":
            if design["units"] is None:
                fail_input(path, "VIAS before UNITS")
            read_def_via(text, design["vias"], design["units"], path)
        elif section == "NONDEFAULTRULES":
            read_def_rule(text, design["rules"], path)
        elif section == "NETS":
            read_def_net(text, design["nets"], keep_wiring, path)
        elif section == "SPECIALNETS":
            name = text.split()[1]
            if name in supply_nets:
                design["special"][name] = text
    if design["units"] is None:
        fail_input(path, "no UNITS DISTANCE MICRONS")
    if not design["nets"]:
        fail_input(path, "no NETS section")
    return design


def read_def_pin(text, design, supply_nets, path):
    match = re.search(r"\+ NET (\S+)", text)
    if not match or match.group(1) not in supply_nets:
        return
    units = design["units"]
    boxes = design["pins"].setdefault(match.group(1), [])
    for port in re.split(r"\+ PORT", text):
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ SPACING \d+| \+ DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if shapes and not place:
            fail_input(path, f"pin of {match.group(1)} has no place")
        for layer, *values in shapes:
            x0, y0, x1, y1 = (int(value) / units for value in values)
            boxes.append((layer, place_rect((x0, y0, x1, y1), place.group(3),
                                            (int(place.group(1)) / units, int(place.group(2)) / units))))
    if "+ POLYGON" in text:
        fail_input(path, f"pin of {match.group(1)}: POLYGON not handled")


def read_def_via(text, vias, units, path):
    words = text.replace(";", " ").split()
    name = words[1]
    shapes = {}
    if "+ VIARULE" in text:
        def values(keyword, count):
            if keyword not in words:
                return None
            position = words.index(keyword)
            try:
                return [int(value) / units for value in words[position + 1:position + 1 + count]]
            except ValueError:
                fail_input(path, f"via {name}: {keyword} not read")
        try:
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        except ValueError:
            fail_input(path, f"via {name} has no LAYERS")
        size = values("CUTSIZE", 2)
        spacing = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        if size is None or spacing is None or enclosure is None:
            fail_input(path, f"via {name} lacks CUTSIZE, CUTSPACING or ENCLOSURE")
        rows, columns = 1, 1
        if "ROWCOL" in words:
            position = words.index("ROWCOL")
            rows, columns = int(words[position + 1]), int(words[position + 2])
        if "PATTERN" in words:
            fail_input(path, f"via {name}: cut PATTERN not handled")
        origin = values("ORIGIN", 2) or [0.0, 0.0]
        offset = values("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
        width = columns * size[0] + (columns - 1) * spacing[0]
        height = rows * size[1] + (rows - 1) * spacing[1]
        for layer, (x, y), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            center = (origin[0] + dx, origin[1] + dy)
            shapes[layer] = [(center[0] - width / 2 - x, center[1] - height / 2 - y,
                              center[0] + width / 2 + x, center[1] + height / 2 + y)]
        shapes[cut] = []
        for row in range(rows):
            for column in range(columns):
                left = origin[0] - width / 2 + column * (size[0] + spacing[0])
                low = origin[1] - height / 2 + row * (size[1] + spacing[1])
                shapes[cut].append((left, low, left + size[0], low + size[1]))
    else:
        for match in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x0, y0, x1, y1 = (int(value) / units for value in match.groups()[1:])
            shapes.setdefault(match.group(1), []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if "+ POLYGON" in text or not shapes:
            fail_input(path, f"via {name} not read")
    vias[name] = {"shapes": shapes}


def read_def_rule(text, rules, path):
    words = text.replace(";", " ").split()
    name = words[1]
    layers = {}
    for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)((?: \w+ \d+)*)", text):
        options = match.group(3).split()
        settings = dict(zip(options[0::2], options[1::2]))
        layers[match.group(1)] = {"width": int(match.group(2)),
                                  "spacing": int(settings["SPACING"]) if "SPACING" in settings else None}
    if "+ LAYER" in text and not layers:
        fail_input(path, f"rule {name} not read")
    rules[name] = layers


def read_def_net(text, nets, keep_wiring, path):
    cut = len(text)
    for keyword in WIRING_KEYWORDS:
        position = text.find(f"+ {keyword} ")
        if position >= 0:
            cut = min(cut, position)
    header = text[:cut]
    words = header.split()
    if len(words) < 2 or words[0] != "-":
        fail_input(path, f"net not read: {text[:80]}")
    name = words[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    rule = None
    use = None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
        elif word == "+" and words[index + 1] == "USE":
            use = words[index + 2]
    net = {"pins": pins, "rule": rule, "use": use, "wiring": None}
    if keep_wiring(name, rule, use):
        net["wiring"] = text[cut:]
    nets[name] = net


def parse_wiring(text, path, net_name):
    """Wire segments of a net as (layer, taper, start, end), a patch as a segment of no length."""
    tokens = text.replace(";", " ").split()
    segments = []
    index = 0
    layer = None
    taper = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in WIRING_KEYWORDS:
                index += 2
                layer, taper, previous, index = wiring_start(tokens, index, path, net_name)
                continue
            # Skip other net attributes
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            layer = None
            continue
        if layer is None:
            fail_input(path, f"net {net_name}: wiring not read at '{token}'")
        if token == "NEW":
            layer, taper, previous, index = wiring_start(tokens, index + 1, path, net_name)
            continue
        if token == "(":
            point, index = wiring_point(tokens, index, previous, path, net_name)
            if previous is not None:
                segments.append((layer, taper, previous, point))
            previous = point
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail_input(path, f"net {net_name}: RECT not read")
            segments.append((layer, taper, previous, previous))
            index += 7
            continue
        if token == "VIRTUAL":
            point, index = wiring_point(tokens, index + 1, previous, path, net_name)
            previous = point
            continue
        if re.fullmatch(r"-?\d+", token):
            fail_input(path, f"net {net_name}: stray number '{token}' in its wiring")
        if previous is None:
            fail_input(path, f"net {net_name}: via {token} before any point")
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            index += 1
    return segments


def wiring_start(tokens, index, path, net_name):
    if index >= len(tokens):
        fail_input(path, f"net {net_name}: wiring ends early")
    layer = tokens[index]
    index += 1
    taper = None
    if index < len(tokens) and tokens[index] == "TAPER":
        taper = "TAPER"
        index += 1
    elif index < len(tokens) and tokens[index] == "TAPERRULE":
        taper = tokens[index + 1]
        index += 2
    if index < len(tokens) and tokens[index] == "STYLE":
        index += 2
    if index >= len(tokens) or tokens[index] != "(":
        fail_input(path, f"net {net_name}: no first point on {layer}")
    point, index = wiring_point(tokens, index, None, path, net_name)
    return layer, taper, point, index


def wiring_point(tokens, index, previous, path, net_name):
    try:
        close = tokens.index(")", index)
    except ValueError:
        fail_input(path, f"net {net_name}: point not closed")
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail_input(path, f"net {net_name}: point not read: {' '.join(values)}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                fail_input(path, f"net {net_name}: '*' with no point before")
            coordinates.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            fail_input(path, f"net {net_name}: point not read: {' '.join(values)}")
    return tuple(coordinates), close + 1


# Clock trunks

def trunk_nets(design, masters, repeaters, clock, failures):
    """Nets from a clock port through single repeaters to the first branching net."""
    nets = design["nets"]
    port_net = None
    for name, net in nets.items():
        if ("PIN", clock) in net["pins"]:
            port_net = name
            break
    if port_net is None:
        failures.append(f"clock port {clock} is on no net")
        return []
    trunk = []
    net_name = port_net
    while True:
        trunk.append(net_name)
        loads = []
        for instance, pin in nets[net_name]["pins"]:
            if instance == "PIN":
                continue
            master_name = design["masters"].get(instance)
            master = masters.get(master_name)
            if master is None or pin not in master["pins"]:
                failures.append(f"{instance}/{pin} on {net_name}: cell {master_name} or its pin is in no LEF")
                return trunk
            if master["pins"][pin] == "INPUT" and "ANTENNACELL" not in master["class"]:
                loads.append((instance, master_name))
        if len(loads) != 1 or loads[0][1] not in repeaters:
            return trunk
        instance, master_name = loads[0]
        output = repeaters[master_name][1]
        following = design["outputs"].get((instance, output))
        if following is None or following in trunk:
            return trunk
        net_name = following


def taper_runs(segments):
    """Connected TAPER wires with their length in DEF units and a point of each."""
    parent = {}

    def root(point):
        parent.setdefault(point, point)
        while parent[point] != point:
            parent[point] = parent[parent[point]]
            point = parent[point]
        return point

    tapered = [segment for segment in segments if segment[1] == "TAPER"]
    for _, _, start, end in tapered:
        parent[root(start)] = root(end)
    runs = {}
    for layer, _, start, end in tapered:
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        run = runs.setdefault(root(start), {"length": 0, "point": start, "layers": set()})
        run["length"] += length
        run["layers"].add(layer)
    return list(runs.values())


def check_trunks(design, layers, masters, repeaters, args):
    failures = []
    units = design["units"]
    rule = design["rules"].get(args.trunk_rule)
    if rule is None:
        failures.append(f"the DEF has no non-default rule {args.trunk_rule}")
        return failures

    # Find the output net of each repeater
    design["outputs"] = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            master_name = design["masters"].get(instance)
            if master_name in repeaters and repeaters[master_name][1] == pin:
                design["outputs"][(instance, pin)] = net_name

    # Compare the rule with the layer defaults
    print(f"trunks: rule {args.trunk_rule}")
    for layer_name, setting in rule.items():
        layer = layers.get(layer_name)
        if layer is None or layer["width"] is None or layer["spacing"] is None:
            failures.append(f"rule {args.trunk_rule}: layer {layer_name} has no width or spacing in the technology LEF")
            continue
        width = setting["width"] / units
        spacing = setting["spacing"] / units if setting["spacing"] is not None else 0.0
        setting["width_ratio"] = width / layer["width"]
        setting["spacing_ratio"] = spacing / layer["spacing"]
        print(f"trunks:   {layer_name:10s} width {width:.3f} um ({setting['width_ratio']:.2f}x), "
              f"spacing {spacing:.3f} um ({setting['spacing_ratio']:.2f}x)")

    for clock in args.clocks:
        failed_before = len(failures)
        trunk = trunk_nets(design, masters, repeaters, clock, failures)
        used = set()
        longest = None
        for net_name in trunk:
            net = design["nets"][net_name]
            if net["rule"] != args.trunk_rule:
                failures.append(f"trunk net {net_name} of {clock} has rule {net['rule'] or 'none'}, "
                                f"not {args.trunk_rule}")
                continue
            if not net["wiring"]:
                failures.append(f"trunk net {net_name} of {clock} has no wires")
                continue
            segments = parse_wiring(net["wiring"], args.def_file, net_name)
            for layer_name, taper, _, _ in segments:
                used.add(layer_name)
                if taper not in (None, "TAPER", args.trunk_rule):
                    failures.append(f"trunk net {net_name} of {clock} has wires on {layer_name} under rule {taper}")
            for run in taper_runs(segments):
                if longest is None or run["length"] > longest[0]["length"]:
                    longest = (run, net_name)
                if run["length"] / units > args.taper_limit:
                    x, y = run["point"]
                    failures.append(
                        f"trunk net {net_name} of {clock} runs {run['length'] / units:.2f} um at default width "
                        f"(TAPER) on {'/'.join(sorted(run['layers']))} near ({x / units:.2f}, {y / units:.2f}), "
                        f"over {args.taper_limit} um")
        for layer_name in sorted(used, key=lambda name: layers.get(name, {}).get("order", 0)):
            setting = rule.get(layer_name)
            if setting is None:
                failures.append(f"trunk of {clock} routes on {layer_name}, which rule {args.trunk_rule} does not give")
            elif "width_ratio" in setting and (setting["width_ratio"] < args.trunk_factor - 1e-9
                                               or setting["spacing_ratio"] < args.trunk_factor - 1e-9):
                failures.append(f"rule {args.trunk_rule} on {layer_name}, used by the trunk of {clock}, is "
                                f"{setting['width_ratio']:.2f}x wide and {setting['spacing_ratio']:.2f}x spaced, "
                                f"under {args.trunk_factor}x")
        taper_text = "no TAPER wire"
        if longest is not None:
            run, net_name = longest
            x, y = run["point"]
            taper_text = (f"longest TAPER run {run['length'] / units:.2f} um on {net_name} "
                          f"near ({x / units:.2f}, {y / units:.2f})")
        print(f"trunks: {clock}: {len(trunk)} nets to {trunk[-1] if trunk else '-'}, layers "
              f"{', '.join(sorted(used)) or 'none'}, {taper_text}")
        for message in failures[failed_before:]:
            print(f"trunks: FAIL {message}")
    return failures


# Supply wiring

def parse_special(text, units, path):
    """Wires (layer, width, start, end) and vias (name, point) of a special net, in um."""
    tokens = text.replace(";", " ").split()
    net_name = tokens[1]
    wires = []
    vias = []
    index = 2
    layer = None
    width = None
    previous = None

    def point_at(index):
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            fail_input(path, f"special net {net_name}: point not read: {' '.join(values)}")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*" and previous is not None:
                coordinates.append(previous[axis])
            elif re.fullmatch(r"-?\d+", value):
                coordinates.append(int(value) / units)
            else:
                fail_input(path, f"special net {net_name}: point not read: {' '.join(values)}")
        return tuple(coordinates), close + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                # Leave the index on the word before the layer, as at NEW
                index += 2 if keyword == "SHIELD" else 1
                token = "NEW"
            elif keyword in ("SHAPE", "STYLE", "MASK") and layer is not None:
                index += 3
                continue
            elif keyword in ("RECT", "POLYGON", "VIA"):
                fail_input(path, f"special net {net_name}: + {keyword} not handled")
            else:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
                layer = None
                continue
        elif token == "(" and layer is None:
            # Skip the connections of the header
            index = tokens.index(")", index) + 1
            continue
        if token == "NEW":
            if index + 2 >= len(tokens) or not re.fullmatch(r"\d+", tokens[index + 2]):
                fail_input(path, f"special net {net_name}: wiring not read near {' '.join(tokens[index:index + 4])}")
            layer = tokens[index + 1]
            width = int(tokens[index + 2]) / units
            previous = None
            index += 3
            continue
        if layer is None:
            fail_input(path, f"special net {net_name}: '{token}' outside any wiring")
        if token == "(":
            point, index = point_at(index)
            if previous is not None:
                wires.append((layer, width, previous, point))
            previous = point
        elif token == "MASK":
            index += 2
        elif re.fullmatch(r"-?\d+", token):
            fail_input(path, f"special net {net_name}: stray number '{token}'")
        else:
            if previous is None:
                fail_input(path, f"special net {net_name}: via {token} before any point")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
            repeat = (1, 1, 0.0, 0.0)
            if index < len(tokens) and tokens[index] == "DO":
                try:
                    repeat = (int(tokens[index + 1]), int(tokens[index + 3]),
                              int(tokens[index + 5]) / units, int(tokens[index + 6]) / units)
                except (ValueError, IndexError):
                    fail_input(path, f"special net {net_name}: via array not read")
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    vias.append((token, (previous[0] + column * repeat[2], previous[1] + row * repeat[3])))
    if not wires:
        fail_input(path, f"special net {net_name} has no wires")
    return wires, vias


class ShapeIndex:
    """Rectangles by layer, found by the points they contain."""

    def __init__(self, bucket=20.0):
        self.bucket = bucket
        self.cells = {}

    def add(self, layer, rect, item):
        step = self.bucket
        for i in range(math.floor(rect[0] / step), math.floor(rect[2] / step) + 1):
            for j in range(math.floor(rect[1] / step), math.floor(rect[3] / step) + 1):
                self.cells.setdefault((layer, i, j), []).append((rect, item))

    def find(self, layer, point, margin=1e-4):
        key = (layer, math.floor(point[0] / self.bucket), math.floor(point[1] / self.bucket))
        return [item for rect, item in self.cells.get(key, ())
                if rect[0] - margin <= point[0] <= rect[2] + margin
                and rect[1] - margin <= point[1] <= rect[3] + margin]


def supply_shapes(design, layers, vias, masters, net, path):
    """Metal shapes of a supply net and its via instances by cut layer."""
    wires, placed_vias = parse_special(design["special"][net], design["units"], path)
    metal = ShapeIndex()
    cuts = ShapeIndex()
    for layer, width, start, end in wires:
        half = width / 2
        if start[1] == end[1]:
            direction = "H"
        elif start[0] == end[0]:
            direction = "V"
        else:
            fail_input(path, f"special net {net}: wire on {layer} is not straight")
        rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        metal.add(layer, rect, ("wire", width, direction, rect))
    for name, (x, y) in placed_vias:
        via = vias.get(name)
        if via is None:
            fail_input(path, f"special net {net}: via {name} is in no LEF or DEF")
        cut_count = {layer: len(rects) for layer, rects in via["shapes"].items()
                     if layers.get(layer, {}).get("type") == "CUT"}
        if len(cut_count) != 1:
            fail_input(path, f"via {name} has {len(cut_count)} cut layers")
        cut_layer, count = next(iter(cut_count.items()))
        boxes = []
        for layer, rects in via["shapes"].items():
            for rect in rects:
                placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                if layer != cut_layer:
                    metal.add(layer, placed, ("via", None, None, placed))
                boxes.append(placed)
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        record = {"name": name, "point": (x, y), "cuts": count, "current": 0.0, "rows": 0}
        cuts.add(cut_layer, box, record)
    # Add the supply pins of macros, and keep those of cells, which the solver links to the rails
    header = design["special"][net].split(" + ")[0]
    connected = re.findall(r"\( (\S+) (\S+) \)", header)
    macros = 0
    cells = ShapeIndex()
    for instance, (x, y, orientation) in design["places"].items():
        master = masters.get(design["masters"][instance])
        if master is None or not master["supply"]:
            continue
        if master["size"] is None:
            fail_input(path, f"cell {design['masters'][instance]} has no SIZE in its LEF")
        origin = (x / design["units"], y / design["units"])
        pins = [(layer, place_rect(rect, orientation, origin, master["size"]))
                for pin, layer, *rect in master["supply"] if ("*", pin) in connected or (instance, pin) in connected]
        if master["class"].startswith("BLOCK"):
            macros += 1
            for layer, placed in pins:
                metal.add(layer, placed, ("pin", None, None, placed))
        elif pins:
            outline = place_rect((0.0, 0.0, *master["size"]), orientation, origin, master["size"])
            cells.add("cell", outline, (instance, tuple(pins)))
    return metal, cuts, cells, len(wires), len(placed_vias), macros


# Current density

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_rows(path, header):
    try:
        file = open(path, newline="")
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    with file:
        reader = csv.reader(file)
        first = next(reader, None)
        if first is None or [field.strip() for field in first] != header:
            fail_input(path, f"unexpected header {first}")
        for row in reader:
            if len(row) != len(header):
                fail_input(path, f"line {reader.line_num} not read: {','.join(row)}")
            yield reader.line_num, row


def cut_layers(layers):
    """Cut layer between each pair of adjacent routing layers."""
    ordered = sorted(layers.items(), key=lambda item: item[1]["order"])
    between = {}
    routing = [(name, layer["order"]) for name, layer in ordered if layer["type"] == "ROUTING"]
    for (lower, low), (upper, high) in zip(routing, routing[1:]):
        cuts = [name for name, layer in ordered if layer["type"] == "CUT" and low < layer["order"] < high]
        if len(cuts) == 1:
            between[(lower, upper)] = between[(upper, lower)] = cuts[0]
    return between


def row_width(metal, layer, start, end):
    """Width across the current of a grid segment and what gave it, or None off the grid."""
    at_start = metal.find(layer, start)
    at_end = metal.find(layer, end)
    if not at_start or not at_end:
        return None, "off the grid"
    found = [item for item in at_start if item in at_end]
    horizontal = start[1] == end[1]
    vertical = start[0] == end[0]
    along = [width for kind, width, direction, _ in found
             if kind == "wire" and ((horizontal and direction == "H") or (vertical and direction == "V"))]
    if along:
        return min(along), "wire"

    # Take the narrowest shape under either end where no wire holds both, if shapes cover the whole segment
    if not found:
        for step in (0.25, 0.5, 0.75):
            point = (start[0] + step * (end[0] - start[0]), start[1] + step * (end[1] - start[1]))
            if not metal.find(layer, point):
                return None, "gap"
    extents = []
    for _, _, _, rect in found or at_start + at_end:
        if horizontal:
            extents.append(rect[3] - rect[1])
        elif vertical:
            extents.append(rect[2] - rect[0])
        else:
            extents.append(min(rect[2] - rect[0], rect[3] - rect[1]))
    return min(extents), "shape"


def on_cell_pin(cells, layer, point, margin=1e-4):
    for instance, pins in cells.find("cell", point):
        for pin_layer, rect in pins:
            if pin_layer == layer and rect[0] - margin <= point[0] <= rect[2] + margin \
                    and rect[1] - margin <= point[1] <= rect[3] + margin:
                return instance
    return None


def check_currents(net, path, metal, cuts, cells, layers, feed_boxes, args, rails=None):
    """Judge the solver's current of each segment and via, and keep the rows along the rails in rails."""
    rails = rails if rails is not None else {}
    rails.setdefault("nodes", {})
    rails.setdefault("other", set())
    failures = []
    between = cut_layers(layers)
    worst = {}
    counts = {"wire": 0, "shape": 0, "minimum": 0, "cell link": 0, "via": 0, "lone via": 0}
    links = [0.0, None, None]
    feed_current = 0.0
    rows = 0

    def judge(key, ratio, place, current, unit, digits=3):
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, place, current, unit, digits)

    for line, row in read_rows(path, CURRENT_HEADER):
        try:
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            current = abs(float(row[6]))
        except ValueError:
            fail_input(path, f"line {line} not read: {','.join(row)}")
        rows += 1
        lower, upper = row[0], row[3]
        if lower not in layers or upper not in layers:
            fail_input(path, f"line {line}: unknown layer in {','.join(row)}")
        scaled = current * 1000 * args.scale

        # Sum the current that leaves the feed shapes
        inside = [any(layer == node_layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                      for layer, box in feed_boxes)
                  for node_layer, point in ((lower, start), (upper, end))]
        if inside[0] != inside[1]:
            feed_current += current

        if lower == upper:
            width, source = row_width(metal, lower, start, end)
            if source == "gap":
                width, source = layers[lower]["width"], "minimum"
            elif width is None:
                # Leave out the links from the rails into the cells' own supply pins
                off_grid = [point for point in (start, end) if not metal.find(lower, point)]
                ends = [on_cell_pin(cells, lower, point) for point in off_grid]
                if all(ends):
                    for node_layer, point in ((lower, start), (upper, end)):
                        if node_layer == rails.get("layer"):
                            rails["other"].add(point)
                    counts["cell link"] += 1
                    if current > links[0]:
                        links[:] = [current, ends[0], off_grid[0]]
                    continue
                width, source = layers[lower]["width"], "minimum"
            counts[source] += 1
            density = layers[lower]["dc"]
            if density is None or width is None:
                fail_input(args.tech_lef, f"{lower} has no DCCURRENTDENSITY or WIDTH")
            ratio = scaled / (density * width * args.density_fraction)
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            key = lower
            if lower == rails.get("layer") and source == "wire" and start[1] == end[1]:
                # A segment along a rail: count the rows at each of its nodes
                for point in (start, end):
                    rails["nodes"].setdefault(point, []).append(current)
                if current > rails.get("solver", (0.0,))[0]:
                    rails["solver"] = (current, start, end, width)
                if args.rail_currents == "model":
                    key = f"{lower} rails"
            judge(key, ratio, f"{lower} segment at ({middle[0]:.2f}, {middle[1]:.2f})", scaled,
                  f"mA over {width:.2f} um ({source})")
            continue

        for node_layer, point in ((lower, start), (upper, end)):
            if node_layer == rails.get("layer"):
                rails["other"].add(point)
        cut = between.get((lower, upper))
        if cut is None:
            fail_input(path, f"line {line}: {lower} and {upper} are not adjacent")
        if layers[cut]["dc"] is None:
            fail_input(args.tech_lef, f"{cut} has no DCCURRENTDENSITY")
        # Look also where the lines through the two nodes cross, as the solver may move via nodes off the via
        corners = (start, end, (start[0], end[1]), (end[0], start[1]))
        found = {id(record): record for point in corners for record in cuts.find(cut, point)}
        if not found:
            # Take a via row on no via of the DEF as one cut
            counts["lone via"] += 1
            ratio = scaled / (layers[cut]["dc"] * args.density_fraction)
            judge(cut, ratio, f"{cut} cut at ({start[0]:.2f}, {start[1]:.2f}), not on a DEF via", scaled,
                  "mA as one cut")
            continue
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        record = min(found.values(),
                     key=lambda item: abs(item["point"][0] - middle[0]) + abs(item["point"][1] - middle[1]))
        record["current"] += current
        record["rows"] += 1
        record["cut"] = cut

    # Share the current of each via evenly among its cuts
    for items in cuts.cells.values():
        for _, record in items:
            if record["rows"] and not record.get("judged"):
                record["judged"] = True
                counts["via"] += 1
                per_cut = record["current"] * 1000 * args.scale / record["cuts"]
                ratio = per_cut / (layers[record["cut"]]["dc"] * args.density_fraction)
                x, y = record["point"]
                judge(record["cut"], ratio, f"{record['name']} at ({x:.2f}, {y:.2f})", per_cut,
                      f"mA a cut over {record['cuts']} cuts", 4)

    print(f"em: {net}: {counts['wire']} segments on wires, {counts['shape']} on via or macro pin metal, "
          f"{counts['minimum']} on nothing (taken at minimum width), {counts['via']} vias, "
          f"{counts['lone via']} via rows on no via (taken as one cut)")
    if links[1] is not None:
        print(f"em: {net}: {counts['cell link']} links into cell supply pins left out, the largest "
              f"{links[0] * 1000:.3f} mA into {links[1]} at ({links[2][0]:.2f}, {links[2][1]:.2f})")
    # Judge each layer at the typical current and at the corner current
    corner = args.corner_ratio
    for layer in sorted(worst, key=lambda name: (layers[name.split()[0]]["order"], name)):
        ratio, place, current, unit, digits = worst[layer]
        if layer.endswith(" rails"):
            # Judged by the rail model instead (--rail-currents model)
            print(f"em: {net}: {layer:10s} {ratio:6.3f} of the limit typical, {ratio * corner:6.3f} at "
                  f"{args.corner_label}, {place}, {current:.{digits}f} and {current * corner:.{digits}f} {unit}, "
                  f"the solver's rail segments, not judged: the rails are judged by the rail model")
            continue
        verdict = "FAIL" if max(ratio, ratio * corner) > 1.0 else "ok"
        print(f"em: {net}: {layer:10s} {ratio:6.3f} of the limit typical, {ratio * corner:6.3f} at {args.corner_label}, "
              f"{place}, {current:.{digits}f} and {current * corner:.{digits}f} {unit} {verdict}")
        if ratio > 1.0:
            failures.append(f"{net} {place}, {current:.{digits}f} {unit}: {ratio:.3f} of the limit")
        elif ratio * corner > 1.0:
            failures.append(f"{net} {place}, {current * corner:.{digits}f} {unit}: {ratio * corner:.3f} of the "
                            f"limit at the {args.corner_label} current")

    # A DEF other than the one the solver read leaves many rows on no shape
    strays = counts["minimum"] + counts["lone via"]
    if strays > 0.01 * rows:
        failures.append(f"{net}: {strays} of {rows} rows lie on no wire or via of the DEF, "
                        f"so the DEF is not the one of the ir files")
    rails["worst"] = {name: value for name, value in worst.items() if name.endswith(" rails")}
    worst = {name: value for name, value in worst.items() if not name.endswith(" rails")}
    if worst:
        layer = max(worst, key=lambda name: worst[name][0])
        ratio, place, _, _, _ = worst[layer]
        print(f"em: {net}: worst {place}, {ratio:.3f} of the limit typical, {ratio * corner:.3f} at "
              f"{args.corner_label}")
    else:
        failures.append(f"{net}: {path} holds no segment")
    rails["cuts"] = cuts
    return failures, feed_current


# Rail model

def rail_layer(design, layers, net, path):
    """The lowest routing layer that carries horizontal wires of a supply net: its rails."""
    wires, _ = parse_special(design["special"][net], design["units"], path)
    found = [layer for layer, _, start, end in wires
             if start[1] == end[1] and start[0] != end[0] and layers.get(layer, {}).get("type") == "ROUTING"]
    if not found:
        fail_input(path, f"special net {net} has no horizontal wire on a routing layer")
    return min(found, key=lambda name: layers[name]["order"])


def read_instance_power(path, places, tolerance, power):
    """Total power in W of each placed instance of the power check, by its DEF name."""
    names = {name.replace("\\", ""): name for name in places}
    try:
        file = open(path, newline="")
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    watts = {}
    total = 0.0
    with file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or "total_w" not in header:
            fail_input(path, f"unexpected header {header}")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for row in reader:
            if len(row) != len(header):
                fail_input(path, f"line {reader.line_num} not read: {' '.join(row)}")
            value = number(row[total_column], path, f"line {reader.line_num}")
            total += value
            if row[name_column] not in names:
                fail_input(path, f"line {reader.line_num}: instance {row[name_column]} is not placed in the DEF")
            watts[names[row[name_column]]] = value
    if abs(total * 1000 - power) > tolerance / 100 * power:
        fail_input(path, f"the instances draw {total * 1000:.2f} mW, not the {power:.2f} mW of the power check")
    return watts


def solve_rail(points, conductances, sinks, injections):
    """Node voltages of a chain: conductances between neighbours, sinks to the reference, injected currents."""
    count = len(points)
    diagonal = [0.0] * count
    right = list(injections)
    for index in range(count):
        diagonal[index] = sinks[index] + (conductances[index - 1] if index else 0.0) \
            + (conductances[index] if index < count - 1 else 0.0)
    # Thomas algorithm; the lower and upper diagonals are both -conductance
    for index in range(1, count):
        factor = -conductances[index - 1] / diagonal[index - 1]
        diagonal[index] -= factor * -conductances[index - 1]
        right[index] -= factor * right[index - 1]
    voltages = [0.0] * count
    voltages[-1] = right[-1] / diagonal[-1]
    for index in range(count - 2, -1, -1):
        voltages[index] = (right[index] + conductances[index] * voltages[index + 1]) / diagonal[index]
    return voltages


def check_rails(net, design, layers, vias, masters, watts, supply, rails, args, path):
    """Current along each rail from the cells' own power, each rail a chain of resistors between via stacks."""
    layer = rails["layer"]
    failures = []
    info = layers[layer]
    if info["resistance"] is None or info["dc"] is None:
        fail_input(args.tech_lef, f"{layer} has no RESISTANCE RPERSQ or DCCURRENTDENSITY")
    wires, placed_vias = parse_special(design["special"][net], design["units"], path)

    # The rails: horizontal wires on the rail layer, joined where they touch
    spans = {}
    for wire_layer, width, start, end in wires:
        if wire_layer == layer and start[1] == end[1] and start[0] != end[0]:
            spans.setdefault((start[1], width), []).append((min(start[0], end[0]), max(start[0], end[0])))
    rail_list = []
    for (y, width), pieces in spans.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for low, high in pieces[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        rail_list += [{"y": y, "width": width, "span": tuple(piece), "points": {}, "cells": []} for piece in merged]
    by_y = {}
    for rail in rail_list:
        by_y.setdefault(round(rail["y"], 4), []).append(rail)

    def rail_at(x, y, margin=0.0):
        for rail in by_y.get(round(y, 4), ()):
            if rail["span"][0] - margin <= x <= rail["span"][1] + margin:
                return rail
        return None

    # Via stacks on the rails: the resistance of every cut at the same point
    stacks = {}
    for name, point in placed_vias:
        via = vias.get(name)
        if via is None:
            fail_input(path, f"special net {net}: via {name} is in no LEF or DEF")
        for cut, rects in via["shapes"].items():
            if layers.get(cut, {}).get("type") == "CUT":
                if layers[cut]["resistance"] is None:
                    fail_input(args.tech_lef, f"{cut} has no RESISTANCE")
                stacks.setdefault(point, [0.0, set(), False])
                stacks[point][0] += layers[cut]["resistance"] / len(rects)
                stacks[point][1].add(cut)
        if layer in via["shapes"]:
            stacks.setdefault(point, [0.0, set(), False])[2] = True
    stack_count = 0
    for point, (ohms, cut_names, on_layer) in stacks.items():
        rail = rail_at(point[0], point[1]) if on_layer else None
        if rail is not None:
            rail["points"].setdefault(point[0], [0.0, 0.0])[0] += 1.0 / ohms
            stack_count += 1

    # Cells: each one's supply pin on a rail takes its current
    header = design["special"][net].split(" + ")[0]
    connected = re.findall(r"\( (\S+) (\S+) \)", header)
    attached = 0
    loose = []
    shapeless = []
    total = 0.0
    for instance, (x, y, orientation) in design["places"].items():
        master = masters.get(design["masters"][instance])
        if master is None or master["class"].startswith("BLOCK") or not master["supply"]:
            continue
        pins = [rect for pin, pin_layer, *rect in master["supply"]
                if pin_layer == layer and (("*", pin) in connected or (instance, pin) in connected)]
        if not pins:
            if watts.get(instance, 0.0) > 0.0 and any(("*", pin) in connected or (instance, pin) in connected
                                                      for pin in master["pins"]):
                shapeless.append((watts[instance] / supply, instance))
            continue
        origin = (x / design["units"], y / design["units"])
        outline = place_rect((0.0, 0.0, *master["size"]), orientation, origin, master["size"])
        middle = (outline[0] + outline[2]) / 2
        placed = [place_rect(rect, orientation, origin, master["size"]) for rect in pins]
        rail = None
        for edge in (outline[1], outline[3]):
            found = rail_at(middle, edge)
            touching = [rect for rect in placed if rect[1] - 1e-4 <= edge <= rect[3] + 1e-4]
            if found is not None and touching:
                rail = found
                centres = [min(max((rect[0] + rect[2]) / 2, found["span"][0]), found["span"][1]) for rect in touching]
        current = watts.get(instance, 0.0) / supply
        if rail is None:
            if current > 0.0:
                loose.append((current, instance))
            continue
        attached += 1
        total += current
        rail["points"].setdefault(middle, [0.0, 0.0])[1] += current
        rail["cells"].append({"name": instance, "span": (outline[0], outline[2]), "middle": middle,
                              "current": current, "centres": centres})
    print(f"em: {net}: rail model: {len(rail_list)} rails on {layer} at {info['resistance']:g} ohm a square, "
          f"{stack_count} via stacks, {attached} cells attached, {total * 1000:.2f} mA from the power of each cell")
    if shapeless:
        current, instance = max(shapeless)
        failures.append(f"{net}: {len(shapeless)} cells with power have a {net} pin with no shape on {layer} in their "
                        f"LEF, such as {instance} ({current * 1000:.4f} mA)")
    if loose:
        current, instance = max(loose)
        failures.append(f"{net}: {len(loose)} cells with power have no {layer} rail under their supply pin, "
                        f"such as {instance} ({current * 1000:.4f} mA)")

    # Solve each rail and judge its segments
    worst = None
    sunk = 0.0
    stack_currents = {}
    for rail in rail_list:
        if not rail["points"]:
            continue
        xs = sorted(rail["points"])
        sinks = [rail["points"][x][0] for x in xs]
        injections = [rail["points"][x][1] for x in xs]
        if sum(injections) == 0.0:
            continue
        if not any(sinks):
            failures.append(f"{net}: rail at y {rail['y']:.2f} from x {rail['span'][0]:.2f} carries "
                            f"{sum(injections) * 1000:.4f} mA and has no via stack")
            continue
        conductances = [rail["width"] / (info["resistance"] * max(b - a, 1e-6)) for a, b in zip(xs, xs[1:])]
        voltages = solve_rail(xs, conductances, sinks, injections)
        sunk += sum(v * g for v, g in zip(voltages, sinks))
        for x, voltage, sink in zip(xs, voltages, sinks):
            if sink:
                stack_currents[(x, rail["y"])] = voltage * sink
        rail["segments"] = (xs, [abs(voltages[index] - voltages[index + 1]) * conductance
                                  for index, conductance in enumerate(conductances)])
        for index, current in enumerate(rail["segments"][1]):
            if worst is None or current > worst[0]:
                worst = (current, (xs[index] + xs[index + 1]) / 2, rail["y"], rail["width"])
    if worst is None:
        failures.append(f"{net}: the rail model found no current on any rail")
        return failures, {}
    current, x, y, width = worst
    scaled = current * 1000 * args.scale
    ratio = scaled / (info["dc"] * width * args.density_fraction)
    corner = args.corner_ratio
    verdict = "FAIL" if max(ratio, ratio * corner) > 1.0 else "ok"
    print(f"em: {net}: {layer} rails {ratio:6.3f} of the limit typical, {ratio * corner:6.3f} at {args.corner_label}, "
          f"rail model segment at ({x:.2f}, {y:.2f}), {scaled:.4f} and {scaled * corner:.4f} mA over {width:.2f} um "
          f"{verdict}")
    if ratio > 1.0:
        failures.append(f"{net} {layer} rail at ({x:.2f}, {y:.2f}) in the rail model, {scaled:.4f} mA over "
                        f"{width:.2f} um: {ratio:.3f} of the limit")
    elif ratio * corner > 1.0:
        failures.append(f"{net} {layer} rail at ({x:.2f}, {y:.2f}) in the rail model, {scaled * corner:.4f} mA over "
                        f"{width:.2f} um: {ratio * corner:.3f} of the limit at the {args.corner_label} current")
    if abs(sunk - total) > 1e-6 * max(total, 1e-9) + 1e-12:
        failures.append(f"{net}: the rail model sinks {sunk * 1000:.4f} mA of {total * 1000:.4f} mA")
    return failures, {"total": total, "rails": rail_list, "stacks": stack_currents, "layer": layer, "info": info}


def solve_network(count, links, sinks, injections):
    """Node voltages of a resistor network: links (node, node, conductance), sinks to the reference, injected currents.

    The nodes are eliminated in the order of their numbers, so a node should have few neighbours numbered after it.
    """
    later = [{} for _ in range(count)]
    diagonal = list(sinks)
    right = list(injections)
    for first, second, conductance in links:
        low, high = min(first, second), max(first, second)
        diagonal[low] += conductance
        diagonal[high] += conductance
        later[low][high] = later[low].get(high, 0.0) + conductance

    # Eliminate forward, joining each node's later neighbours to one another
    for index in range(count):
        pivot = diagonal[index]
        neighbours = list(later[index].items())
        for position, (node, conductance) in enumerate(neighbours):
            share = conductance / pivot
            diagonal[node] -= conductance * share
            right[node] += share * right[index]
            for other, other_conductance in neighbours[position + 1:]:
                low, high = min(node, other), max(node, other)
                later[low][high] = later[low].get(high, 0.0) + share * other_conductance
    voltages = [0.0] * count
    for index in range(count - 1, -1, -1):
        voltages[index] = (right[index] + sum(conductance * voltages[node]
                                              for node, conductance in later[index].items())) / diagonal[index]
    return voltages


def solve_joins(rail, resistance, join):
    """Points, voltages and conductances along a rail whose cells each join their pin rectangles' centres to a node
    of their own, which draws the cell's current."""
    stacks = {x: sink for x, (sink, _) in rail["points"].items() if sink}
    xs = sorted(set(stacks) | {x for cell in rail["cells"] for x in cell["centres"]})
    position = {x: index for index, x in enumerate(xs)}

    # Number each cell's node after its last rectangle, so that few nodes stay open during the elimination
    closing = {}
    for cell in rail["cells"]:
        closing.setdefault(max(position[x] for x in cell["centres"]), []).append(cell)
    number = {}
    cells = []
    for index in range(len(xs)):
        number[index] = len(number) + len(cells)
        for cell in closing.get(index, ()):
            cells.append((len(number) + len(cells), cell))
    count = len(number) + len(cells)

    conductances = [rail["width"] / (resistance * max(b - a, 1e-6)) for a, b in zip(xs, xs[1:])]
    links = [(number[index], number[index + 1], conductance) for index, conductance in enumerate(conductances)]
    sinks = [0.0] * count
    injections = [0.0] * count
    for x, sink in stacks.items():
        sinks[number[position[x]]] = sink
    for node, cell in cells:
        injections[node] = cell["current"]
        links += [(node, number[position[x]], join) for x in cell["centres"]]
    voltages = solve_network(count, links, sinks, injections)
    return xs, [voltages[number[index]] for index in range(len(xs))], conductances


def check_joins(net, rails, model, args):
    """The rail model with the solver's pin joins against the solver's worst rail segment."""
    layer, info = model["layer"], model["info"]
    solver = rails.get("solver")
    if solver is None:
        return [f"{net}: the solver's current file holds no {layer} rail segment to compare the rail model with"]
    solver_current, start, end, solver_width = solver
    middle = ((start[0] + end[0]) / 2, start[1])
    worst = None
    at_solver = None
    for rail in model["rails"]:
        if not rail["cells"] or not any(sink for sink, _ in rail["points"].values()):
            continue
        xs, voltages, conductances = solve_joins(rail, info["resistance"], 1.0 / args.join_resistance)
        currents = [abs(voltages[index] - voltages[index + 1]) * conductance
                    for index, conductance in enumerate(conductances)]
        for index, current in enumerate(currents):
            if worst is None or current > worst[0]:
                worst = (current, (xs[index] + xs[index + 1]) / 2, rail["y"], rail["width"])
        if abs(rail["y"] - middle[1]) < 1e-4 and rail["span"][0] <= middle[0] <= rail["span"][1] and currents:
            # Take the larger segment where the solver's middle falls on a point of the model
            left = bisect.bisect_left(xs, middle[0] - 1e-6)
            right = bisect.bisect_right(xs, middle[0] + 1e-6)
            found = currents[max(left - 1, 0):min(right, len(currents))]
            at_solver = max(found) if found else 0.0

    if worst is None:
        return [f"{net}: the rail model with the solver's pin joins found no current on any rail"]
    current, x, y, width = worst
    if at_solver is None:
        at_solver = 0.0

    def ratio(value, across):
        return value * 1000 * args.scale / (info["dc"] * across * args.density_fraction)

    worst_gap = abs(current - solver_current) / solver_current * 100
    place_gap = abs(at_solver - solver_current) / solver_current * 100
    verdict = "FAIL" if max(worst_gap, place_gap) > args.join_tolerance else "ok"
    print(f"em: {net}: rail model with the solver's pin joins ({args.join_resistance * 1000:g} milliohm from each pin "
          f"rectangle's centre to the cell's node): worst segment at ({x:.2f}, {y:.2f}), {current * 1000:.4f} mA, "
          f"{ratio(current, width):.3f} of the limit typical")
    print(f"em: {net}: the solver's worst rail segment at ({middle[0]:.2f}, {middle[1]:.2f}), "
          f"{solver_current * 1000:.4f} mA, {ratio(solver_current, solver_width):.3f} of the limit typical; the "
          f"model with joins {worst_gap:.2f} % apart on the worst segment and {at_solver * 1000:.4f} mA, "
          f"{place_gap:.2f} % apart, on the solver's (at most {args.join_tolerance} %) {verdict}")
    if verdict == "FAIL":
        return [f"{net}: the rail model with the solver's pin joins gives {current * 1000:.4f} mA on its worst rail "
                f"segment and {at_solver * 1000:.4f} mA at ({middle[0]:.2f}, {middle[1]:.2f}), where the solver has "
                f"{solver_current * 1000:.4f} mA, {max(worst_gap, place_gap):.2f} % apart"]
    return []


def read_layout_rails(path, layout):
    """Worst segment of each rail in the layout network of scripts/pg_network.py, by net, for the DEF it was
    written for."""
    try:
        file = open(path, newline="")
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    with file:
        first = file.readline()
        match = re.search(r"DEF sha256 ([0-9a-f]{64})", first)
        if not first.startswith("#") or match is None:
            fail_input(path, "the first line names no DEF sha256")
        if match.group(1) != file_digest(layout):
            fail_input(path, f"was written for the DEF {match.group(1)[:8]}, not for {layout} "
                             f"({file_digest(layout)[:8]})")
        reader = csv.reader(file)
        header = next(reader, None)
        names = ["net", "rule", "y", "x0", "x1", "width", "current"]
        if header != names:
            fail_input(path, f"unexpected header {header}")
        rows = {}
        for row in reader:
            if len(row) != len(names):
                fail_input(path, f"line {reader.line_num + 1} not read: {','.join(row)}")
            values = [number(value, path, f"line {reader.line_num + 1}") for value in row[2:]]
            rows.setdefault((row[0], row[1]), []).append(dict(zip(names[2:], values)))
    return rows


def compare_layout(net, model, rows, args):
    """The rail model against the worst rail segments of the layout network, at their worst and at the layout's."""
    layer = model["layer"]
    if not rows:
        return [f"{net}: {args.layout_rails} holds no rail of {net} by the rule {args.layout_rule}"]
    layout = max(rows, key=lambda row: row["current"])
    middle = (layout["x0"] + layout["x1"]) / 2
    worst = None
    at_layout = None
    for rail in model["rails"]:
        if "segments" not in rail:
            continue
        xs, currents = rail["segments"]
        for index, current in enumerate(currents):
            if worst is None or current > worst[0]:
                worst = (current, (xs[index] + xs[index + 1]) / 2, rail["y"])
        if abs(rail["y"] - layout["y"]) < 1e-4 and rail["span"][0] <= middle <= rail["span"][1]:
            # Take the largest current of the model's segments near the layout's, since the solver lands a via
            # stack anywhere on its footprint and the model at its middle
            low, high = layout["x0"] - args.layout_reach, layout["x1"] + args.layout_reach
            near = [current for index, current in enumerate(currents) if xs[index] <= high and xs[index + 1] >= low]
            if near:
                at_layout = max(near)
    if worst is None or at_layout is None:
        return [f"{net}: the rail model has no current on the {layer} rail at ({middle:.2f}, {layout['y']:.2f}) "
                f"where the layout network has its worst segment"]
    current, x, y = worst
    worst_gap = (current - layout["current"]) / layout["current"] * 100
    place_gap = (at_layout - layout["current"]) / layout["current"] * 100
    verdict = "FAIL" if max(abs(worst_gap), abs(place_gap)) > args.layout_tolerance else "ok"
    print(f"em: {net}: layout network of {args.layout_rails} (rule {args.layout_rule}): worst {layer} rail segment "
          f"({layout['x0']:.2f} to {layout['x1']:.2f}, {layout['y']:.2f}), {layout['current'] * 1000:.4f} mA; the "
          f"rail model {current * 1000:.4f} mA at ({x:.2f}, {y:.2f}), {worst_gap:+.2f} %, and "
          f"{at_layout * 1000:.4f} mA within {args.layout_reach:g} um of the layout's segment, {place_gap:+.2f} % "
          f"(at most {args.layout_tolerance} % either way) {verdict}")
    if verdict == "FAIL":
        return [f"{net}: the rail model gives {current * 1000:.4f} mA on its worst rail segment and "
                f"{at_layout * 1000:.4f} mA near ({middle:.2f}, {layout['y']:.2f}), where the layout network has "
                f"{layout['current'] * 1000:.4f} mA, {max(abs(worst_gap), abs(place_gap)):.2f} % apart"]
    return []


def read_instance_voltages(path, ground, supply):
    """Drop of each instance's supply node in the solver's voltage file, by its name without escapes."""
    drops = {}
    for line, row in read_rows(path, VOLTAGE_HEADER):
        voltage = number(row[5], path, f"line {line}")
        drops[row[0].replace("\\", "")] = voltage if ground else supply - voltage
    return drops


def check_rail_drop(net, path, model, ground, supply, args):
    """Drop at each cell: the solver's drop at the via stacks of its rail, and the rail's own drop between them."""
    layer, info = model["layer"], model["info"]
    drops = read_instance_voltages(path, ground, supply)
    missing = [cell["name"] for rail in model["rails"] for cell in rail["cells"]
               if cell["current"] > 0.0 and cell["name"].replace("\\", "") not in drops]
    if missing:
        fail_input(path, f"{len(missing)} cells with power on the {layer} rails have no voltage, such as {missing[0]}")

    worst = None
    worst_rail = None
    covered = nearest = 0
    farthest = 0.0
    for rail in model["rails"]:
        xs = sorted(rail["points"])
        stacks = [index for index, x in enumerate(xs) if rail["points"][x][0]]
        if not stacks or not rail["cells"]:
            continue

        # Take the solver's drop at each stack from the cell over it, the lowest where two rows meet there
        known = [cell for cell in rail["cells"] if cell["name"].replace("\\", "") in drops]
        if not known:
            fail_input(path, f"no cell on the {layer} rail at y {rail['y']:.2f} from x {rail['span'][0]:.2f} "
                             f"has a voltage")
        stack_drops = {}
        for index in stacks:
            x = xs[index]
            over = [drops[cell["name"].replace("\\", "")] for cell in known
                    if cell["span"][0] - 1e-6 <= x <= cell["span"][1] + 1e-6]
            if over:
                covered += 1
                stack_drops[index] = min(over)
            else:
                distance, cell = min(((max(cell["span"][0] - x, x - cell["span"][1]), cell) for cell in known),
                                     key=lambda item: item[0])
                nearest += 1
                farthest = max(farthest, distance)
                stack_drops[index] = drops[cell["name"].replace("\\", "")]

        # Solve the rail's own drop piece by piece, each piece grounded at the stacks that end it
        own = [0.0] * len(xs)
        conductances = [rail["width"] / (info["resistance"] * max(b - a, 1e-6)) for a, b in zip(xs, xs[1:])]
        bounds = [-1] + stacks + [len(xs)]
        for left, right in zip(bounds, bounds[1:]):
            if right - left < 2:
                continue
            inner = list(range(left + 1, right))
            sinks = [0.0] * len(inner)
            if left >= 0:
                sinks[0] += conductances[left]
            if right < len(xs):
                sinks[-1] += conductances[right - 1]
            voltages = solve_rail(inner, conductances[left + 1:right - 1], sinks,
                                  [rail["points"][xs[index]][1] for index in inner])
            for index, voltage in zip(inner, voltages):
                own[index] = voltage

        # Add the stacks' drop, linear between two stacks and flat beyond the last
        for index, x in enumerate(xs):
            if not rail["points"][x][1]:
                continue
            place = bisect.bisect_left(stacks, index)
            before = stacks[place - 1] if place > 0 else None
            after = stacks[place] if place < len(stacks) else None
            if before is None or after is None:
                base = stack_drops[before if after is None else after]
            else:
                weight = (x - xs[before]) / (xs[after] - xs[before])
                base = stack_drops[before] * (1 - weight) + stack_drops[after] * weight
            total = base + own[index]
            if worst is None or total > worst[0]:
                worst = (total, base, own[index], x, rail)
            if worst_rail is None or own[index] > worst_rail[0]:
                worst_rail = (own[index], x, rail)
    if worst is None:
        return [f"{net}: the rail model found no drop on any rail"]

    total, base, along, x, rail = worst
    names = [cell["name"] for cell in rail["cells"] if abs(cell["middle"] - x) < 1e-6]
    scale = args.scale * 1000
    percent = total * args.scale / supply * 100
    verdict = "FAIL" if percent > args.drop_limit else "ok"
    print(f"ir: {net}: rail model drop: the solver's drop at {covered} via stacks from the cell over each, at "
          f"{nearest} from the nearest cell on the rail (at most {farthest:.2f} um away), and each rail's own drop "
          f"from its stacks by the rail model without joins")
    print(f"ir: {net}: worst drop with the rails {total * scale:.2f} mV at {args.scale} x, {percent:.2f} % of "
          f"{supply:.2f} V (at most {args.drop_limit} %): {base * scale:.2f} mV at the via stacks and "
          f"{along * scale:.2f} mV along the {layer} rail, at {'/'.join(names) or 'a cell'} ({x:.2f}, "
          f"{rail['y']:.2f}) {verdict}")
    largest, largest_x, largest_rail = worst_rail
    print(f"ir: {net}: largest drop along a rail {largest * scale:.2f} mV at {args.scale} x, at ({largest_x:.2f}, "
          f"{largest_rail['y']:.2f})")
    corner = total * args.corner_ratio * args.scale / args.corner_volts * 100
    note = f"over {args.drop_limit} %, not judged" if corner > args.drop_limit else "not judged"
    print(f"ir: {net}: drop with the rails {total * args.corner_ratio * scale:.2f} mV at the {args.corner_label} "
          f"current and {args.scale} x, {corner:.2f} % of {args.corner_volts:.2f} V ({note})")
    if percent > args.drop_limit:
        return [f"{net} drop with the {layer} rails {total * scale:.2f} mV, {percent:.2f} % at {args.scale} x peak, "
                f"over {args.drop_limit} %, at ({x:.2f}, {rail['y']:.2f}): {base * scale:.2f} mV at the via stacks "
                f"and {along * scale:.2f} mV along the rail"]
    return []


def compare_rails(net, rails, model, args):
    """The rail model's current up each via stack against the solver's through the cut above the rails."""
    failures = []
    cut = rails["first_cut"]
    solver = {}
    seen = set()
    for items in rails["cuts"].cells.values():
        for _, record in items:
            if record["rows"] and record.get("cut") == cut and id(record) not in seen:
                seen.add(id(record))
                solver[record["point"]] = solver.get(record["point"], 0.0) + record["current"]
    pairs = [(solver.get(point, 0.0) - current, point) for point, current in model["stacks"].items()]
    unmatched = sum(current for point, current in solver.items() if point not in model["stacks"])
    total = sum(solver.values())
    gap = abs(total - model["total"]) / model["total"] * 100 if model["total"] else 100.0
    verdict = "FAIL" if gap > args.rail_model_tolerance else "ok"
    differences = sorted(abs(difference) for difference, _ in pairs)
    largest, place = max((abs(difference), point) for difference, point in pairs)
    print(f"em: {net}: {cut} carries {total * 1000:.2f} mA in the solver's rows, {unmatched * 1000:.2f} mA of it "
          f"at no via stack of the model, and {model['total'] * 1000:.2f} mA in the rail model, {gap:.2f} % apart "
          f"(at most {args.rail_model_tolerance} %) {verdict}")
    print(f"em: {net}: the solver's and the model's current up each of {len(pairs)} via stacks differ by "
          f"{differences[len(differences) // 2] * 1000:.4f} mA at the median, "
          f"{differences[len(differences) * 99 // 100] * 1000:.4f} mA at the 99th percentile and "
          f"{largest * 1000:.4f} mA at most, at ({place[0]:.2f}, {place[1]:.2f}) (not judged)")
    if gap > args.rail_model_tolerance:
        failures.append(f"{net}: the rail model puts {model['total'] * 1000:.2f} mA on the rails, and the solver "
                        f"{total * 1000:.2f} mA through {cut}, {gap:.2f} % apart")
    return failures


def rail_kirchhoff(net, rails, args):
    """Rail nodes of the solver with two rows, both along the rail, whose currents differ.

    The solver joins each rectangle of a cell's supply pin to the cell's own node and leaves those joins out of its
    current file, so such a node is a pin terminal whose join carries the difference.
    """
    broken = [(abs(values[0] - values[1]), point) for point, values in rails["nodes"].items()
              if len(values) == 2 and point not in rails["other"]]
    over = [item for item in broken if item[0] > args.rail_kcl_tolerance / 1000]
    if over:
        step, point = max(over)
        print(f"em: {net}: {len(over)} of {len(broken)} solver nodes inside a rail, with no via or cell row, take "
              f"in and pass on currents more than {args.rail_kcl_tolerance} mA apart, the worst "
              f"{step * 1000:.4f} mA at ({point[0]:.2f}, {point[1]:.2f}): the difference runs through the solver's joins from "
              f"cell pins to cell nodes, which its current file leaves out")
    else:
        print(f"em: {net}: {len(broken)} solver nodes inside a rail pass on their current within "
              f"{args.rail_kcl_tolerance} mA")
    return len(over)


# IR drop

def check_drop(net, path, feed_voltage, ground, supply, args):
    worst = None
    for line, row in read_rows(path, VOLTAGE_HEADER):
        try:
            voltage = float(row[5])
            point = (float(row[3]), float(row[4]))
        except ValueError:
            fail_input(path, f"line {line} not read: {','.join(row)}")
        drop = voltage - feed_voltage if ground else feed_voltage - voltage
        if worst is None or drop > worst[0]:
            worst = (drop, f"{row[0]}/{row[1]}", point)
    if worst is None:
        return [f"{net}: {path} holds no pin"]
    drop, pin, point = worst
    scaled = drop * args.scale
    percent = scaled / supply * 100
    verdict = "FAIL" if percent > args.drop_limit else "ok"
    print(f"ir: {net}: worst drop {drop * 1000:.2f} mV at peak load, {scaled * 1000:.2f} mV at {args.scale} x, "
          f"{percent:.2f} % of {supply:.2f} V (at most {args.drop_limit} %), at {pin} "
          f"({point[0]:.2f}, {point[1]:.2f}) {verdict}")

    # Show the drop at the corner current, which is not judged
    corner = drop * args.corner_ratio
    corner_percent = corner * args.scale / args.corner_volts * 100
    note = f"over {args.drop_limit} %, not judged" if corner_percent > args.drop_limit else "not judged"
    print(f"ir: {net}: drop {corner * 1000:.2f} mV at the {args.corner_label} current, "
          f"{corner * args.scale * 1000:.2f} mV at {args.scale} x, {corner_percent:.2f} % of "
          f"{args.corner_volts:.2f} V ({note})")
    if percent > args.drop_limit:
        return [f"{net} drop {scaled * 1000:.2f} mV, {percent:.2f} % at {args.scale} x peak, over {args.drop_limit} %"]
    return []


_digests = {}


def file_digest(path):
    """SHA-256 of a file, read once."""
    if path not in _digests:
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            fail_input(path, f"not read: {error.strerror}")
        _digests[path] = digest.hexdigest()
    return _digests[path]


def read_report(path, need_drop=True, layout=None):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    except json.JSONDecodeError as error:
        fail_input(path, f"not JSON ({error})")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)) or figures["power_mw"] <= 0:
        fail_input(path, "no power_mw figure: the power check gave no figure")
    if not isinstance(figures.get("leakage_power_mw"), (int, float)):
        fail_input(path, "no leakage_power_mw figure: the power check gave no figure")
    run = {"path": path, "power": float(figures["power_mw"]), "leakage": float(figures["leakage_power_mw"]),
           "figures": figures}

    # Take the supply and temperature from the corner of the power check
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S*?(\d+)p(\d+)V_(m?)(\d+)C\S*)",
                          item.get("text", ""))
        if item.get("name") == "total" and match:
            run["workload"] = f"{match.group(1)} in mode {match.group(2)}"
            run["corner"] = match.group(3)
            run["supply"] = float(f"{match.group(4)}.{match.group(5)}")
            run["temperature"] = int(match.group(7)) * (-1 if match.group(6) else 1)
    if "corner" not in run:
        fail_input(path, "the power check names no workload, mode and corner with a voltage and temperature")

    # Keep the DEF that the power was found on. An ECO's run also reads its
    # start, so the layout given on the command line picks one.
    defs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if layout is not None and len(defs) > 1:
        ours = file_digest(layout)
        defs = {name: digest for name, digest in defs.items() if digest == ours}
        if not defs:
            fail_input(path, f"names several DEF files among its inputs, and none is {layout}")
    run["def"] = set(defs.values())
    if len(run["def"]) != 1:
        fail_input(path, f"names {len(run['def'])} DEF files among its inputs, not one")

    # Check the supply against the ir figures
    millivolts, percent = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    run["drop"] = None
    if isinstance(millivolts, (int, float)) and isinstance(percent, (int, float)) and percent > 0:
        implied = millivolts / percent / 10
        if abs(implied - run["supply"]) > 0.01 * run["supply"]:
            fail_input(path, f"corner {run['corner']} gives {run['supply']} V, but the ir figures imply "
                             f"{implied:.3f} V")
        run["drop"] = (millivolts, percent)
    elif need_drop:
        fail_input(path, "no ir_drop_mv and ir_drop_pct figures: the ir check gave no figure")
    return run


def read_leakage_liberty(path):
    """Cell leakage in mW of each cell, with the library's voltage and temperature."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    units = {"1pW": 1e-9, "10pW": 1e-8, "100pW": 1e-7, "1nW": 1e-6, "10nW": 1e-5, "100nW": 1e-4,
             "1uW": 1e-3, "1mW": 1.0}
    found = {}
    for key in ("leakage_power_unit", "nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
        if match is None:
            fail_input(path, f"no {key}")
        found[key] = match.group(1).strip()
    if found["leakage_power_unit"] not in units:
        fail_input(path, f"leakage_power_unit {found['leakage_power_unit']} not read")
    unit = units[found["leakage_power_unit"]]
    cells = {}
    cell = None
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)|\bcell_leakage_power\s*:\s*([^;\s]+)", text):
        if match.group(1):
            cell = match.group(1)
        elif cell is not None and cell not in cells:
            cells[cell] = number(match.group(2), path, f"{cell} cell_leakage_power") * unit
    if not cells:
        fail_input(path, "no cell_leakage_power")
    return {"path": path, "cells": cells, "volts": number(found["nom_voltage"], path, "nom_voltage"),
            "temperature": number(found["nom_temperature"], path, "nom_temperature")}


def corner_leakage(slow, volts, liberties, tolerance):
    """Leakage at the slow corner's temperature and the given supply, from its instances."""
    low, high = sorted((read_leakage_liberty(path) for path in liberties), key=lambda item: item["volts"])
    for liberty in (low, high):
        if liberty["temperature"] != slow["temperature"]:
            fail_input(liberty["path"], f"is at {liberty['temperature']:g} C, not at the "
                                        f"{slow['temperature']} C of {slow['corner']}")
    if abs(low["volts"] - slow["supply"]) > 1e-6:
        fail_input(low["path"], f"is at {low['volts']:g} V, not at the {slow['supply']} V of {slow['corner']}")
    if not low["volts"] < volts <= high["volts"]:
        fail_input(high["path"], f"is at {high['volts']:g} V, so {volts} V is not between the two libraries")

    # Scale each cell between the two libraries, exponentially in the supply
    exponent = (volts - low["volts"]) / (high["volts"] - low["volts"])
    path = f"{slow['path'].rsplit('/', 1)[0]}/power/instances.tsv"
    try:
        file = open(path, newline="")
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    known = scaled = other = 0.0
    others = {}
    with file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header is None or "cell" not in header or "leakage_w" not in header:
            fail_input(path, f"unexpected header {header}")
        cell_column, leakage_column = header.index("cell"), header.index("leakage_w")
        for row in reader:
            if len(row) != len(header):
                fail_input(path, f"line {reader.line_num} not read: {' '.join(row)}")
            leakage = number(row[leakage_column], path, f"line {reader.line_num}") * 1000
            cell = row[cell_column]
            if low["cells"].get(cell, 0.0) > 0.0 and high["cells"].get(cell, 0.0) > 0.0:
                known += leakage
                scaled += leakage * (high["cells"][cell] / low["cells"][cell]) ** exponent
            elif leakage > 0.0:
                other += leakage
                others[cell] = others.get(cell, 0) + 1
    if known <= 0.0:
        fail_input(path, "no instance of a cell of the leakage libraries")
    if abs(known + other - slow["leakage"]) > tolerance / 100 * slow["leakage"]:
        fail_input(path, f"the instances leak {known + other:.4f} mW, not the {slow['leakage']:.4f} mW "
                         f"of the power check")
    factor = scaled / known
    print(f"em: leakage {slow['leakage']:.4f} mW at {slow['corner']}, measured, scaled to {volts:.2f} V "
          f"cell by cell between {low['path']} ({low['volts']:g} V) and {high['path']} ({high['volts']:g} V), "
          f"log-linear in the supply: {factor:.3f} x on the cells, derived")
    if others:
        names = ", ".join(f"{count} {cell}" for cell, count in sorted(others.items()))
        print(f"em: leakage {other:.4f} mW of cells not in those libraries ({names}) takes the same {factor:.3f} x")
    return (scaled + other * factor), factor


def main():
    parser = argparse.ArgumentParser(
        description="Judge supply current density and static IR drop at a multiple of peak-load power, "
                    "from the sign-off ir files, at the typical corner and at the current of the highest supply "
                    "with the leakage of the highest temperature, and the width and spacing of the clock trunks "
                    "in the DEF.")
    parser.add_argument("--signoff", required=True,
                        help="sign-off output folder of the typical corner with report.json and ir/")
    parser.add_argument("--fast-signoff", required=True,
                        help="sign-off output folder of the power check at the highest supply")
    parser.add_argument("--slow-signoff", required=True,
                        help="sign-off output folder of the power check at the highest temperature, with "
                             "power/instances.tsv")
    parser.add_argument("--leakage-liberty", nargs=2, required=True,
                        help="two cell libraries at the slow corner's temperature, one at its supply and one at or "
                             "above the fast corner's")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the layout")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for buffers and inverters")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "s_axi_aclk", "jtag_tck"])
    parser.add_argument("--trunk-rule", default="clock_trunk")
    parser.add_argument("--trunk-factor", type=float, default=2.0)
    parser.add_argument("--taper-limit", type=float, default=3.78,
                        help="longest run of a trunk at default width at a pin, um")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of the peak-load power")
    parser.add_argument("--density-fraction", type=float, default=0.42,
                        help="allowed fraction of the LEF DC current limit")
    parser.add_argument("--drop-limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--power-tolerance", type=float, default=2.0,
                        help="percent between the feed current times the supply and the power figure")
    parser.add_argument("--rail-currents", choices=("solver", "model"), default="solver",
                        help="judge the rails by the solver's segment currents, or by a model of each rail as a "
                             "chain of resistors between its via stacks, fed by the power of each cell")
    parser.add_argument("--rail-model-tolerance", type=float, default=10.0,
                        help="percent between the rail model's total current and the solver's through the cut "
                             "above the rails")
    parser.add_argument("--join-resistance", type=float, default=0.001,
                        help="ohms from each supply pin rectangle to the cell's node in the solver, for the rail "
                             "model with the solver's pin joins")
    parser.add_argument("--join-tolerance", type=float, default=10.0,
                        help="percent between the solver's worst rail segment and the rail model with its pin joins")
    parser.add_argument("--layout-rails",
                        help="worst segment of each rail in the layout network (scripts/pg_network.py --rails-out), "
                             "to compare the rail model with")
    parser.add_argument("--layout-rule", choices=("split", "nearest"), default="split",
                        help="which of its rules: each cell's current shared among its pin terminals, or at the "
                             "nearest one")
    parser.add_argument("--layout-reach", type=float, default=1.1,
                        help="um on either side of the layout network's worst segment within which the rail model's "
                             "segments are compared with it, half the footprint of a via stack on the rails")
    parser.add_argument("--layout-tolerance", type=float, default=10.0,
                        help="percent between the rail model and the layout network's worst rail segment")
    parser.add_argument("--rail-kcl-tolerance", type=float, default=0.005,
                        help="mA between the two currents at a solver node inside a rail that are reported")
    parser.add_argument("--leakage-tolerance", type=float, default=1.0,
                        help="percent between the instances' leakage and the leakage figure")
    args = parser.parse_args()

    failures = []
    try:
        # Read the power figures and the supplies
        typical = read_report(f"{args.signoff}/report.json", layout=args.def_file)
        fast = read_report(f"{args.fast_signoff}/report.json", need_drop=False, layout=args.def_file)
        slow = read_report(f"{args.slow_signoff}/report.json", need_drop=False, layout=args.def_file)
        power, supply, corner = typical["power"], typical["supply"], typical["corner"]
        for run in (fast, slow):
            if run["workload"] != typical["workload"]:
                fail_input(run["path"], f"power of {run['workload']}, not of {typical['workload']}")
            if run["def"] != typical["def"]:
                fail_input(run["path"], f"the power check read another DEF than {typical['path']}")
        if fast["supply"] <= supply:
            fail_input(fast["path"], f"corner {fast['corner']} is at no higher supply than {corner}")
        if slow["temperature"] <= typical["temperature"]:
            fail_input(slow["path"], f"corner {slow['corner']} is at no higher temperature than {corner}")
        print(f"em: peak-load power {power:.2f} mW at corner {corner} ({supply:.2f} V), measured, "
              f"{power / supply:.2f} mA, judged at {args.scale} x = {power * args.scale:.2f} mW")

        # Add the leakage of the slow corner's temperature to the power of the fast corner's supply
        volts = fast["supply"]
        dynamic = fast["power"] - fast["leakage"]
        print(f"em: power {fast['power']:.2f} mW at corner {fast['corner']} ({volts:.2f} V), measured, "
              f"{dynamic:.2f} mW without its leakage of {fast['leakage']:.4f} mW")
        leakage, _ = corner_leakage(slow, volts, args.leakage_liberty, args.leakage_tolerance)
        args.corner_volts = volts
        args.corner_label = f"{volts:.2f} V, {slow['temperature']} C"
        corner_power = dynamic + leakage
        args.corner_ratio = (corner_power / volts) / (power / supply)
        print(f"em: power {corner_power:.2f} mW at {args.corner_label}, derived from {dynamic:.2f} mW dynamic and "
              f"{leakage:.4f} mW leakage, {corner_power / volts:.2f} mA, {args.corner_ratio:.4f} x the typical "
              f"current")
        print("em: glitch power is in neither figure, because the power check simulates the workload without "
              "cell delays")
        if fast["drop"] is not None:
            print(f"ir: {fast['drop'][0]:.2f} mV, {fast['drop'][1]:.3f} % of {volts:.2f} V on the worse rail at "
                  f"{fast['corner']} (without the {slow['temperature']} C leakage), measured by the ir check")
        print(f"em: limits {args.density_fraction:.2f} of the DC current density of {args.tech_lef}, "
              f"drop {args.drop_limit} % of the supply")

        # Read the layout
        layers, vias = read_tech_lef(args.tech_lef)
        masters = read_cell_lefs(args.cell_lef)
        repeaters = read_repeaters(args.liberty)
        design = read_def(args.def_file, lambda name, rule, use: rule is not None or use == "CLOCK", args.nets)
        vias.update(design["vias"])
        print(f"em: read {args.def_file}: {len(design['masters'])} components, {len(design['nets'])} nets")
        for name, layer in sorted(layers.items(), key=lambda item: item[1]["order"]):
            if layer["dc"] is not None:
                unit = "mA a cut" if layer["type"] == "CUT" else "mA/um"
                print(f"em:   {name:10s} DC limit {layer['dc']:g} {unit}, "
                      f"allowed {layer['dc'] * args.density_fraction:.3f}")

        watts = None
        layout_rails = None
        if args.rail_currents == "model" and args.layout_rails:
            layout_rails = read_layout_rails(args.layout_rails, args.def_file)
        if args.rail_currents == "model":
            print("em: rails judged by the rail model: each rail a chain of resistors between its via stacks, "
                  "fed by the power of each cell; the solver's rail segments are shown and not judged")
        for net in args.nets:
            if net not in design["special"]:
                failures.append(f"the DEF has no special net {net}")
                continue
            ground = "+ USE GROUND" in design["special"][net]
            if not ground and "+ USE POWER" not in design["special"][net]:
                fail_input(args.def_file, f"special net {net} is neither POWER nor GROUND")
            metal, cuts, cells, wire_count, via_count, macros = supply_shapes(design, layers, vias, masters, net,
                                                                             args.def_file)
            print(f"em: {net}: {wire_count} wires, {via_count} vias and the supply pins of {macros} macros in the DEF")

            # Check current density
            pins = design["pins"].get(net, [])
            if not pins:
                fail_input(args.def_file, f"{net} has no block pin to feed it")
            top = max((layer for layer, _ in pins), key=lambda name: layers[name]["order"])
            feed_boxes = [(layer, box) for layer, box in pins if layer == top]
            rails = {"layer": rail_layer(design, layers, net, args.def_file)}
            above = [name for name, layer in layers.items() if layer["type"] == "ROUTING"
                     and layer["order"] > layers[rails["layer"]]["order"]]
            if not above:
                fail_input(args.tech_lef, f"no routing layer above {rails['layer']}")
            rails["first_cut"] = cut_layers(layers).get(
                (rails["layer"], min(above, key=lambda name: layers[name]["order"])))
            net_failures, feed = check_currents(net, f"{args.signoff}/ir/{net}.current.csv", metal, cuts, cells,
                                                layers, feed_boxes, args, rails)
            failures += net_failures
            rail_kirchhoff(net, rails, args)
            if args.rail_currents == "model":
                if watts is None:
                    watts = read_instance_power(f"{args.signoff}/power/instances.tsv", design["places"],
                                                args.power_tolerance, power)
                model_failures, model = check_rails(net, design, layers, vias, masters, watts, supply, rails, args,
                                                    args.def_file)
                failures += model_failures
                if model:
                    failures += compare_rails(net, rails, model, args)
                    failures += check_joins(net, rails, model, args)
                    if layout_rails is None:
                        print(f"em: {net}: the rail model is not compared with a layout network "
                              f"(no --layout-rails)")
                    else:
                        failures += compare_layout(net, model, layout_rails.get((net, args.layout_rule), []),
                                                   args)
            feed_power = feed * supply * 1000
            gap = abs(feed_power - power) / power * 100
            verdict = "FAIL" if gap > args.power_tolerance else "ok"
            print(f"em: {net}: {feed * 1000:.2f} mA leaves its {len(feed_boxes)} pin shapes on {top}, "
                  f"{feed_power:.2f} mW at {supply:.2f} V, {gap:.2f} % from the power figure {verdict}")
            if gap > args.power_tolerance:
                failures.append(f"{net}: the feed current gives {feed_power:.2f} mW, not the {power:.2f} mW "
                                f"of the power check, so the scale is unknown")

            # Check IR drop
            failures += check_drop(net, f"{args.signoff}/ir/{net}.voltage.csv", 0.0 if ground else supply,
                                   ground, supply, args)
            if args.rail_currents == "model" and model:
                failures += check_rail_drop(net, f"{args.signoff}/ir/{net}.voltage.csv", model, ground, supply, args)

        # Check the clock trunks
        failures += check_trunks(design, layers, masters, repeaters, args)
    except InputError as error:
        failures.append(f"cannot run: {error}")
    except OSError as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"em: FAIL {failure}")
    print("em: FAIL" if failures else "em: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
