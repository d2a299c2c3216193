#!/usr/bin/env python3
"""Hand-off views: finishing and checks"""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

TOLERANCE = 1e-4


class Failures:
    def __init__(self, prefix):
        self.prefix = prefix
        self.items = []

    def add(self, message):
        self.items.append(message)
        print(f"handoff: FAIL {self.prefix}: {message}")

    def finish(self, summary):
        if self.items:
            print(f"{self.prefix}: FAIL, {len(self.items)} faults")
            sys.exit(1)
        print(f"{self.prefix}: PASS, {summary}")


def stop(prefix, message):
    print(f"handoff: FAIL {prefix}: {message}")
    sys.exit(1)


def read_text(path, prefix):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(prefix, f"{path} not read: {error.strerror}")


def dictionary_key(name):
    return [(0, int(part)) if part.isdigit() else (1, part.lower())
            for part in re.findall(r"\d+|\D+", name)]


# LEF

def read_lef(path, prefix):
    """Macros of a LEF file: size, origin, obstructions and pins with shapes and antenna figures."""
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    layer = None
    for line_number, line in enumerate(read_text(path, prefix).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        if keyword == "MACRO":
            macro = {"name": words[1], "pins": {}, "size": None, "origin": None, "obstructions": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif keyword == "OBS":
            in_obs = True
        elif in_obs and keyword == "LAYER":
            layer = words[1]
        elif in_obs and keyword == "RECT":
            macro["obstructions"].append((layer, [float(word) for word in words[1:5]]))
        elif in_obs and keyword == "END":
            in_obs = False
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "gate": [], "diff": [], "line": line_number}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif pin is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] == pin_name:
            pin = None
        elif keyword == "PORT":
            in_port = True
        elif in_port and keyword == "END":
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            values = [float(word) for word in words[1:5]]
            pin["shapes"].append((layer, values))
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].upper()
        elif keyword == "USE":
            pin["use"] = words[1].upper()
        elif keyword == "ANTENNAGATEAREA":
            pin["gate"].append(float(words[1]))
        elif keyword == "ANTENNADIFFAREA":
            pin["diff"].append(float(words[1]))
    return macros


def block_macro(path, design, prefix):
    macros = read_lef(path, prefix)
    if design not in macros:
        stop(prefix, f"{path} has no macro {design}")
    return macros[design]


def read_routing_layers(path, prefix):
    """Direction and smallest spacing of each routing layer of a technology LEF."""
    layers = {}
    layer = None
    in_table = False
    for line in read_text(path, prefix).splitlines():
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) == 2:
            layer = {"type": None, "direction": None, "spacing": []}
            layers[words[1]] = layer
            in_table = False
        elif layer is None:
            continue
        elif keyword == "END":
            layer = None
        elif keyword == "TYPE":
            layer["type"] = words[1].upper()
        elif keyword == "DIRECTION":
            layer["direction"] = words[1].upper()
        elif keyword == "SPACINGTABLE":
            in_table = True
        elif keyword == "SPACING" and not in_table:
            layer["spacing"].append(float(words[1]))
        elif in_table and keyword == "WIDTH":
            layer["spacing"] += [float(word) for word in words[2:] if word != ";"]
        if ";" in words:
            in_table = False
    return {name: (layer["direction"], min(layer["spacing"]))
            for name, layer in layers.items() if layer["type"] == "ROUTING" and layer["spacing"]}


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def microns(value, dbu):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


# Liberty

def read_liberty(path, prefix):
    """Pins, supply pins and area of the cells of a Liberty file."""
    text = read_text(path, prefix)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
    cells = {}
    stack = []
    for match in token.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            entry = {"type": group, "name": name.strip(), "direction": None}
            stack.append(entry)
            if group == "cell":
                cells[entry["name"]] = {"pins": {}, "supplies": set(), "area": None}
            continue
        if match.group(0) == "}":
            if not stack:
                stop(prefix, f"{path}: unbalanced braces")
            entry = stack.pop()
            cell = next((item for item in reversed(stack) if item["type"] == "cell"), None)
            if cell is None:
                continue
            record = cells[cell["name"]]
            if entry["type"] == "pin":
                direction = entry["direction"]
                if direction is None and stack and stack[-1]["type"] == "bus":
                    direction = stack[-1]["direction"]
                record["pins"][entry["name"]] = (direction or "").upper()
            elif entry["type"] == "pg_pin":
                record["supplies"].add(entry["name"])
            continue
        if not stack:
            continue
        if attribute == "direction":
            stack[-1]["direction"] = value.strip()
        elif attribute == "area" and stack[-1]["type"] == "cell":
            cells[stack[-1]["name"]]["area"] = float(value)
    if stack:
        stop(prefix, f"{path}: {len(stack)} groups not closed")
    return cells


# Verilog

def read_ports(path, design, prefix):
    """Ports of a netlist's module, bus bits expanded, with direction and declaration."""
    ports = {}
    declarations = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for line in read_text(path, prefix).splitlines():
        if not inside:
            inside = re.match(rf"^\s*module\s+{re.escape(design)}\b", line) is not None
            continue
        if line.lstrip().startswith("endmodule"):
            break
        match = declaration.match(line)
        if not match:
            continue
        direction, bus, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            declarations.append((direction, bus or "", name))
            if bus:
                high_bit, low_bit = int(high), int(low)
                step = 1 if high_bit >= low_bit else -1
                for bit in range(low_bit, high_bit + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not inside:
        stop(prefix, f"{path} has no module {design}")
    return ports, declarations


# Pin order

def read_pin_order(path, ports, prefix, failures):
    """Port names of each edge in placement order, as the pin placement reads them."""
    order = {}
    edge = None
    for line_number, line in enumerate(read_text(path, prefix).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line in ("north", "south", "east", "west"):
            edge = line
            order.setdefault(edge, [])
            continue
        if edge is None:
            failures.add(f"{path}:{line_number}: '{line}' before any edge")
            continue
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            bus, low, high = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            order[edge] += [f"{bus}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names = [name for name in ports if fnmatch.fnmatchcase(name, line)]
            if not names:
                failures.add(f"{path}:{line_number}: '{line}' matches no port")
            order[edge] += sorted(names, key=dictionary_key)
    return order


# Subcommand: finish the abstract

def command_lef(args):
    prefix = "lef"
    failures = Failures(prefix)
    block = block_macro(args.abstract, args.design, prefix)

    # Read the die and the cell pins on each port's net
    die = None
    nets = {}
    for line in read_text(args.ports, prefix).splitlines():
        if line.startswith("# die"):
            die = [float(word) for word in line.split()[2:6]]
            continue
        fields = line.split("\t")
        nets[fields[0]] = (fields[1], [tuple(item.split(" ")) for item in fields[3:]])
    if die is None:
        stop(prefix, f"{args.ports} gives no die")

    # Check the outline against the die
    width, height = die[2] - die[0], die[3] - die[1]
    if block["size"] is None or abs(block["size"][0] - width) > TOLERANCE \
            or abs(block["size"][1] - height) > TOLERANCE:
        failures.add(f"SIZE {block['size']} differs from the die {width:.3f} x {height:.3f}")
    origin = tuple(0.0 if value == 0 else -value for value in die[:2])
    if block["origin"] is not None and block["origin"] != origin:
        failures.add(f"ORIGIN {block['origin']} differs from the die's {origin}")

    # Work out each port's gate and diffusion area from the cells' LEF
    cells = {}
    for path in args.cell_lef:
        cells.update(read_lef(path, prefix))
    figures = {}
    unknown = set()
    for port, (direction, items) in nets.items():
        gate = diff = 0.0
        for instance, master, mterm, io_type in items:
            cell_pin = cells.get(master, {}).get("pins", {}).get(mterm)
            if cell_pin is None:
                failures.add(f"{port}: cell pin {master}/{mterm} is in no cell LEF")
                continue
            # An input with a diffusion area alone is a diode's
            if io_type == "INPUT":
                if not cell_pin["gate"] and not cell_pin["diff"]:
                    unknown.add(f"{master}/{mterm}")
                gate += max(cell_pin["gate"], default=0.0)
            elif not cell_pin["diff"]:
                unknown.add(f"{master}/{mterm}")
            diff += max(cell_pin["diff"], default=0.0)
        figures[port] = (direction, gate, diff)
    for name in sorted(unknown):
        failures.add(f"the cell LEF gives {name} no antenna area")

    # Compare with the abstract's figures and add those it lacks
    missing = {}
    agreed = 0
    for port, (direction, gate, diff) in sorted(figures.items()):
        pin = block["pins"].get(port)
        if pin is None:
            failures.add(f"port {port} is no pin of the abstract")
            continue
        additions = []
        for kind, value, written in (("ANTENNAGATEAREA", gate, pin["gate"]), ("ANTENNADIFFAREA", diff, pin["diff"])):
            if written:
                if abs(max(written) - value) > TOLERANCE:
                    failures.add(f"{port}: {kind} {max(written):g} in the abstract, {value:.6f} from the cells")
                else:
                    agreed += 1
            elif value > 0:
                additions.append(f"    {kind} {value:.6f} ;")
        if additions:
            missing[port] = additions
        if direction == "OUTPUT" and diff <= 0:
            failures.add(f"output {port} has no driver with a diffusion area")
    no_gate = sorted((port for port, (direction, gate, diff) in figures.items()
                      if direction == "INPUT" and gate == 0), key=dictionary_key)
    inputs = sum(1 for direction, gate, diff in figures.values() if direction == "INPUT")
    outputs = len(figures) - inputs
    print(f"lef: {len(figures)} signal pins ({inputs} inputs, {outputs} outputs), "
          f"{agreed} antenna figures of the abstract agree with the cells' LEF, figures added to {len(missing)} pins")
    if no_gate:
        print(f"lef: {len(no_gate)} inputs reach no gate and carry no gate area: {', '.join(no_gate)}")
    for port in sorted(missing, key=dictionary_key)[:5]:
        print(f"lef: added to {port}: {' '.join(line.strip() for line in missing[port])}")

    obstructions = obstruction_lines(args, block, die, failures)

    # Write the abstract with its origin, the added figures and the obstructions
    lines = read_text(args.abstract, prefix).splitlines()
    output = []
    macro = pin_name = None
    skipping = False
    for line in lines:
        words = line.split()
        if skipping:
            skipping = words != ["END"]
            continue
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if macro == args.design and words == ["OBS"]:
            output += obstructions
            obstructions = []
            skipping = True
            continue
        if macro == args.design and words == ["END", args.design]:
            output += obstructions
            obstructions = []
        if words[:1] == ["PIN"] and macro == args.design:
            pin_name = words[1]
        if pin_name in missing and words[:1] == ["PORT"]:
            output += missing.pop(pin_name)
            pin_name = None
        output.append(line)
        if macro == args.design and words[:2] == ["CLASS", "BLOCK"] and block["origin"] is None:
            output.append(f"  ORIGIN {origin[0]:g} {origin[1]:g} ;")
    if missing:
        failures.add(f"no PORT found to put the figures of {', '.join(missing)} before")
    print(f"lef: {args.design} {width:g} x {height:g} um, origin {origin[0]:g} {origin[1]:g}")
    if failures.items:
        failures.finish("")
    with open(args.output, "w") as file:
        file.write("\n".join(output) + "\n")
    failures.finish(f"wrote {args.output}")


def read_shapes(path, prefix):
    """Database units and the block's shapes of each layer, as the export lists them."""
    dbu = None
    shapes = {}
    for line_number, line in enumerate(read_text(path, prefix).splitlines(), 1):
        words = line.split()
        if words[:2] == ["#", "dbu"] and len(words) == 3:
            dbu = int(words[2])
        elif len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
            shapes.setdefault(words[0], []).append([int(word) for word in words[1:]])
        elif words:
            stop(prefix, f"{path}:{line_number}: '{line}' not read")
    if dbu is None:
        stop(prefix, f"{path} gives no database units")
    return dbu, shapes


def obstruction_lines(args, block, die, failures):
    """OBS section: the die on the lower layers, the block's own shapes on the
    top ones, less every pin and the layer's spacing around it."""
    import klayout.db as db
    layers = read_routing_layers(args.tech_lef, "lef")
    dbu, shapes = read_shapes(args.shapes, "lef")
    die_box = db.Box(*[round(value * dbu) for value in die])

    # Check the layers against the abstract's and the list's
    known = args.die_layers + args.shape_layers
    written = {layer for layer, rect in block["obstructions"]}
    for layer in sorted(written - set(known), key=dictionary_key):
        failures.add(f"the abstract obstructs {layer}, which is neither obstructed over the die nor along shapes")
    for layer in sorted(set(shapes) - set(args.shape_layers), key=dictionary_key):
        failures.add(f"{args.shapes} lists shapes on {layer}, which is not obstructed along shapes")
    for layer in args.shape_layers:
        if (layer in written) != (layer in shapes):
            failures.add(f"{layer}: the abstract {'obstructs it' if layer in written else 'leaves it free'}, "
                         f"but {args.shapes} lists {len(shapes.get(layer, []))} shapes on it")

    # Collect the pin shapes of each layer
    pins = {}
    for name, pin in block["pins"].items():
        for layer, rect in pin["shapes"]:
            pins.setdefault(layer, []).append(db.Box(*[round(value * dbu) for value in rect]))

    # Obstruct each layer and cut it into rectangles along its direction
    lines = ["  OBS"]
    for layer in known:
        if layer not in layers:
            failures.add(f"{args.tech_lef} has no routing layer {layer} with a spacing")
            continue
        direction, spacing = layers[layer]
        halo = round(spacing * dbu)
        region = db.Region()
        if layer in args.die_layers:
            region.insert(die_box)
        else:
            for shape in shapes.get(layer, []):
                region.insert(db.Box(*shape))
        clear = db.Region()
        for box in pins.get(layer, []):
            clear.insert(box.enlarged(halo, halo))
        region = (region - clear).merged()
        if region.is_empty():
            continue
        mode = db.Polygon.TD_htrapezoids if direction == "HORIZONTAL" else db.Polygon.TD_vtrapezoids
        rects = []
        for polygon in region.each():
            for part in polygon.decompose_trapezoids(mode):
                if not part.is_box():
                    failures.add(f"{layer}: obstruction at {part.bbox()} is not a rectangle")
                rects.append(part.bbox())
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {microns(rect.left, dbu)} {microns(rect.bottom, dbu)} "
                  f"{microns(rect.right, dbu)} {microns(rect.top, dbu)} ;" for rect in rects]
        source = "over the die" if layer in args.die_layers else f"along {len(shapes.get(layer, []))} shapes"
        print(f"lef: {layer:9s} obstructed {source}, {len(rects)} rectangles on "
              f"{100.0 * region.area() / die_box.area():.3f} % of the die, {len(pins.get(layer, []))} pin shapes "
              f"kept {spacing:g} um clear")
    lines.append("  END")
    return lines


# Subcommand: finish the timing model

def command_liberty(args):
    prefix = "liberty"
    block = block_macro(args.lef, args.design, prefix)
    cells = read_liberty(args.input, prefix)
    if args.design not in cells or cells[args.design]["area"] is None:
        stop(prefix, f"{args.input} has no cell {args.design} with an area")
    die_area = block["size"][0] * block["size"][1]
    text = read_text(args.input, prefix)
    start = re.search(rf'cell\s*\(\s*"?{re.escape(args.design)}"?\s*\)\s*\{{', text)
    area = re.compile(r"area\s*:\s*[0-9.eE+-]+\s*;")
    match = area.search(text, start.end())
    text = text[:match.start()] + f"area : {die_area:.3f};" + text[match.end():]
    with open(args.output, "w") as file:
        file.write(text)
    print(f"liberty: {args.output}: area {cells[args.design]['area']:.0f} um2 of the model "
          f"replaced by the die's {die_area:.0f} um2")


# Subcommand: empty top for the read-back

def command_top(args):
    ports, declarations = read_ports(args.netlist, args.design, "top")
    names = [name for direction, bus, name in declarations]
    lines = [f"module {args.module} ({', '.join(names)});"]
    for direction, bus, name in declarations:
        lines.append(f"  {direction} {bus + ' ' if bus else ''}{name};")
    lines.append(f"  {args.design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"top: {args.output}: {args.module} with {len(ports)} port bits around {args.design}")


# Subcommand: sign-off's parasitics of a corner

def command_spef(args):
    prefix = "spef"
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    header = {}
    total = 0.0
    nets = 0
    try:
        with open(args.input) as file:
            for line in file:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
                elif not nets and re.match(r"^\*(DESIGN|C_UNIT) ", line):
                    key, value = line.split(None, 1)
                    header[key] = value.strip().strip('"')
    except (OSError, ValueError, IndexError) as error:
        stop(prefix, f"{args.input} not read: {error}")
    design = header.get("*DESIGN")
    unit = header.get("*C_UNIT", "").split()
    if design != args.design:
        stop(prefix, f"{args.input} is for {design}, not {args.design}")
    if len(unit) != 2 or unit[1].upper() not in units or not re.fullmatch(r"[0-9.]+", unit[0]):
        stop(prefix, f"{args.input} has no C_UNIT that can be read")
    if nets == 0:
        stop(prefix, f"{args.input} has no nets")
    scale = float(unit[0]) * units[unit[1].upper()]
    print(f"spef: {args.corner}: {args.input}, {nets} nets, {total * scale:.5g} pF in all, C_UNIT {' '.join(unit)}")
    if abs(scale - args.scale) > TOLERANCE:
        stop(prefix, f"{args.corner}: C_UNIT {' '.join(unit)}, not the corner's scale of {args.scale:g} PF")


# Subcommand: the sign-off runs judged the hand-off's layout

def command_signoff(args):
    prefix = "signoff"
    failures = Failures(prefix)
    digest = hashlib.sha256()
    try:
        with open(args.def_file, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        stop(prefix, f"{args.def_file} not read: {error.strerror}")
    ours = digest.hexdigest()
    print(f"signoff: {args.def_file}: sha256 {ours}")
    for path in args.reports:
        try:
            with open(path) as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            failures.add(f"{path} not read: {error}")
            continue
        defs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
        # An ECO's run also reads its start: take the DEF that is this layout
        if len(defs) > 1:
            matches = {name: value for name, value in defs.items() if value == ours}
            if len(matches) != 1:
                failures.add(f"{path} names {len(defs)} DEF files among its inputs, and none is {args.def_file}")
                continue
            defs = matches
        if len(defs) != 1:
            failures.add(f"{path} names {len(defs)} DEF files among its inputs, not one")
            continue
        name, theirs = next(iter(defs.items()))
        if theirs != ours:
            failures.add(f"{path} judged another DEF: {name} with sha256 {theirs}")
            continue
        print(f"signoff: {path}: judged the same DEF ({name}), verdict {report.get('verdict')}")
    failures.finish(f"{len(args.reports)} sign-off runs judged {args.def_file}")


# Subcommand: GDS read-back

def command_gds(args):
    prefix = "gds"
    import klayout.db as db
    block = block_macro(args.lef, args.design, prefix)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(prefix, f"{args.gds} not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        stop(prefix, f"top cells {tops}, not {args.design}")
    box = layout.top_cell().dbbox()
    print(f"gds: {args.gds}: top {tops[0]}, {layout.cells()} cells, {layout.layers()} layers, "
          f"box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    width, height = block["size"]
    if abs(box.width() - width) > TOLERANCE or abs(box.height() - height) > TOLERANCE:
        stop(prefix, f"box {box.width():g} x {box.height():g} differs from the abstract's {width:g} x {height:g}")


# Subcommand: pins of every view

def command_pins(args):
    prefix = "pins"
    failures = Failures(prefix)
    ports, declarations = read_ports(args.netlist, args.design, prefix)
    supply_ports, supply_declarations = read_ports(args.supply_netlist, args.design, prefix)
    inputs = sum(1 for direction in ports.values() if direction == "INPUT")
    print(f"pins: netlist {args.netlist}: {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs)")

    # Supply netlist
    expected = dict(ports)
    expected.update({name: "INOUT" for name in args.supply_nets})
    if supply_ports != expected:
        extra = sorted(set(supply_ports) - set(expected), key=dictionary_key)
        lacking = sorted(set(expected) - set(supply_ports), key=dictionary_key)
        failures.add(f"supply netlist ports differ: extra {extra}, lacking {lacking}")
    else:
        print(f"pins: supply netlist {args.supply_netlist}: the same ports and {', '.join(args.supply_nets)}")

    # Abstract
    block = block_macro(args.lef, args.design, prefix)
    signals = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_names("lef", {name: pin["direction"] for name, pin in signals.items()}, ports, failures)
    for name in args.supply_nets:
        pin = block["pins"].get(name)
        if pin is None:
            failures.add(f"lef has no supply pin {name}")
            continue
        layers = {layer for layer, shape in pin["shapes"]}
        if pin["use"] not in ("POWER", "GROUND") or len(pin["shapes"]) != args.supply_pins \
                or layers != {args.supply_layer}:
            failures.add(f"lef supply pin {name}: USE {pin['use']}, {len(pin['shapes'])} shapes on "
                         f"{sorted(layers)}, not {args.supply_pins} on {args.supply_layer}")
    supplies = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if set(supplies) != set(args.supply_nets):
        failures.add(f"lef supply pins {sorted(supplies)}, not {args.supply_nets}")
    print(f"pins: lef {args.lef}: {len(signals)} signal pins, supply pins "
          + ", ".join(f"{name} {len(pin['shapes'])} on {pin['shapes'][0][0] if pin['shapes'] else '-'}"
                      for name, pin in sorted(supplies.items())))

    # Obstructions clear of every pin on their layer
    shapes = {}
    for name, pin in block["pins"].items():
        for layer, rect in pin["shapes"]:
            shapes.setdefault(layer, []).append((name, rect))
    covered = 0
    for layer, rect in block["obstructions"]:
        for name, shape in shapes.get(layer, []):
            if overlaps(rect, shape):
                covered += 1
                if covered <= 10:
                    failures.add(f"lef obstruction on {layer} at ({', '.join(f'{value:g}' for value in rect)}) "
                                 f"overlaps pin {name} at ({', '.join(f'{value:g}' for value in shape)})")
    if covered > 10:
        failures.add(f"lef obstructions overlap pins {covered} times in all")
    obstructed = sorted({layer for layer, rect in block["obstructions"]}, key=dictionary_key)
    print(f"pins: lef {len(block['obstructions'])} obstructions on {', '.join(obstructed) or 'no layer'}, "
          f"{covered} overlapping a pin on the same layer")

    # Timing models
    for path in args.liberty:
        cells = read_liberty(path, prefix)
        if args.design not in cells:
            failures.add(f"{path} has no cell {args.design}")
            continue
        cell = cells[args.design]
        compare_names(f"liberty {os.path.basename(path)}", cell["pins"], ports, failures)
        if cell["supplies"] != set(args.supply_nets):
            failures.add(f"{path}: supply pins {sorted(cell['supplies'])}, not {args.supply_nets}")
        print(f"pins: liberty {path}: {len(cell['pins'])} pins, supply pins {', '.join(sorted(cell['supplies']))}")

    # Pin order: every port once, on its edge, layer and in order
    order = read_pin_order(args.pin_order, ports, prefix, failures)
    listed = [name for names in order.values() for name in names]
    for name in sorted(set(listed), key=dictionary_key):
        if listed.count(name) > 1:
            failures.add(f"pin order lists {name} {listed.count(name)} times")
    for name in sorted(set(ports) - set(listed), key=dictionary_key):
        failures.add(f"port {name} is not in the pin order")
    for name in sorted(set(listed) - set(ports), key=dictionary_key):
        failures.add(f"pin order names {name}, which is no port")
    width, height = block["size"] or (0.0, 0.0)
    placed = 0
    for edge, names in order.items():
        layer = args.vertical_layer if edge in ("north", "south") else args.horizontal_layer
        previous = None
        for name in names:
            pin = signals.get(name)
            if pin is None:
                continue
            if len(pin["shapes"]) != 1:
                failures.add(f"lef pin {name} has {len(pin['shapes'])} shapes, not one")
                continue
            shape_layer, (left, bottom, right, top) = pin["shapes"][0]
            on_edge = {"south": abs(bottom) < TOLERANCE, "north": abs(top - height) < TOLERANCE,
                       "west": abs(left) < TOLERANCE, "east": abs(right - width) < TOLERANCE}[edge]
            if shape_layer != layer or not on_edge:
                failures.add(f"lef pin {name} is on {shape_layer} at ({left:g}, {bottom:g}), "
                             f"not on {layer} at the {edge} edge")
                continue
            position = (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2
            if previous is not None and position <= previous[1]:
                failures.add(f"lef pin {name} at {position:g} is not past {previous[0]} at {previous[1]:g} "
                             f"along the {edge} edge")
            previous = (name, position)
            placed += 1
        print(f"pins: {edge:5s} {len(names):3d} pins in the order of {args.pin_order} on {layer}")
    failures.finish(f"{len(ports)} ports agree in the netlists, the abstract, {len(args.liberty)} timing models "
                    f"and the pin order, {placed} on their edge and layer in order")


def compare_names(view, pins, ports, failures):
    extra = sorted(set(pins) - set(ports), key=dictionary_key)
    lacking = sorted(set(ports) - set(pins), key=dictionary_key)
    if extra:
        failures.add(f"{view} has pins that the netlist lacks: {', '.join(extra)}")
    if lacking:
        failures.add(f"{view} lacks the netlist's ports {', '.join(lacking)}")
    for name in sorted(set(pins) & set(ports), key=dictionary_key):
        if pins[name] != ports[name]:
            failures.add(f"{view} pin {name} is {pins[name] or 'without direction'}, the netlist's is {ports[name]}")


# Subcommand: results of the read-back sessions

def log_lines(path, prefix, failures):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        failures.add(f"{path} not read: {error.strerror}")
        return []


def timing_results(lines, label):
    """{(group, check): slack or None} of one label's timing lines."""
    found = {}
    for line in lines:
        match = re.match(r"^timing: (\S+) (\S+) (\S+) (\S+) (setup|hold) (none|(-?[0-9.]+) ns)", line)
        if match and match.group(3) == label:
            found[(match.group(4), match.group(5))] = None if match.group(6) == "none" else float(match.group(7))
    return found


def command_results(args):
    prefix = "results"
    failures = Failures(prefix)
    figures = {}
    if args.signoff_report:
        try:
            with open(args.signoff_report) as file:
                figures = json.load(file).get("figures", {})
        except (OSError, ValueError) as error:
            failures.add(f"{args.signoff_report} not read: {error}")

    # Stand-alone constraints and their slack against the project's
    groups = [("all", "setup"), ("all", "hold"), ("inputs", "setup"), ("inputs", "hold"),
              ("outputs", "setup"), ("outputs", "hold")]
    print(f"results: {'mode':5s} {'corner':6s} {'paths':7s} {'check':5s} {'project':>9s} {'hand-off':>9s} {'sign-off':>9s}")
    for mode in args.modes:
        for corner in args.corners:
            sdc = os.path.join(args.sdc_dir, f"{args.design}_{mode}_{corner}.sdc")
            text = "\n".join(log_lines(sdc, prefix, failures))
            for pattern, what in ((r"^\s*source\b", "sources a file"), (r"/opt/signoff", "names the sign-off helper"),
                                  (r"-reference_pin", "keeps a reference pin"),
                                  (r"^\s*(at_mean_arrival|mean_clock_arrival)\b", "calls the sign-off helper")):
                if re.search(pattern, text, flags=re.M):
                    failures.add(f"{sdc} {what}")
            if text and not re.search(rf"^# .*\b{corner}\b.*corner", text, flags=re.M):
                failures.add(f"{sdc} names no corner in its header")
            original = timing_results(log_lines(os.path.join(args.logs, f"sdc_{mode}_{corner}.log"), prefix, failures),
                                      "project")
            lines = log_lines(os.path.join(args.logs, f"timing_{mode}_{corner}.log"), prefix, failures)
            written = timing_results(lines, "hand-off")
            for line in lines:
                if re.match(r"^\s*(\[?WARNING|\[?ERROR|Warning|Error)", line):
                    failures.add(f"{sdc} does not read cleanly: {line.strip()}")
            corner_name = args.corner_names[args.corners.index(corner)] if args.corner_names else corner
            for group, check in groups:
                key = (group, check)
                if key not in original or key not in written:
                    failures.add(f"{mode} {corner} {group} {check}: no slack in the logs")
                    continue
                signoff = figures.get(f"{check}_slack_{mode}_{corner_name}_ns") if group == "all" else None
                print(f"results: {mode:5s} {corner:6s} {group:7s} {check:5s} {show(original[key]):>9s} "
                      f"{show(written[key]):>9s} {show(signoff):>9s}")
                if (original[key] is None) != (written[key] is None) or \
                        (original[key] is not None and abs(original[key] - written[key]) > args.tolerance):
                    failures.add(f"{mode} {corner} {group} {check}: {show(written[key])} with the hand-off "
                                 f"constraints, {show(original[key])} with the project's")
                if not args.signoff_report or group != "all":
                    continue
                if signoff is None:
                    failures.add(f"{args.signoff_report} gives no {check}_slack_{mode}_{corner_name}_ns")
                elif written[key] is None or abs(written[key] - signoff) > args.tolerance:
                    failures.add(f"{mode} {corner} all {check}: {show(written[key])} with the hand-off views, "
                                 f"{show(signoff)} in sign-off's report")

    # Clock to output of the timing models
    outputs = {}
    for corner in args.corners:
        for line in log_lines(os.path.join(args.logs, f"library_{corner}.log"), prefix, failures):
            match = re.match(r"^library: (\S+) clock to output (\S+) latest (-?[0-9.]+) ns, earliest (-?[0-9.]+) ns", line)
            if match:
                outputs[corner] = (float(match.group(3)), float(match.group(4)))
        if corner not in outputs:
            failures.add(f"library_{corner}.log gives no clock-to-output")
        else:
            print(f"results: {corner} model clock to output latest {outputs[corner][0]:.4f} ns, "
                  f"earliest {outputs[corner][1]:.4f} ns")
    if args.slow in outputs and args.fast in outputs:
        slow, fast = outputs[args.slow], outputs[args.fast]
        if not (fast[0] < slow[0] and fast[1] < slow[1]):
            failures.add(f"the {args.fast} model's clock to output ({fast[0]:.4f}, {fast[1]:.4f} ns) is not below "
                         f"the {args.slow} model's ({slow[0]:.4f}, {slow[1]:.4f} ns)")

    # Database and DEF read back alike
    counts = {}
    for view in ("db", "def"):
        for line in log_lines(os.path.join(args.logs, f"layout_{view}.log"), prefix, failures):
            match = re.match(r"^layout: \S+ (.*)$", line)
            if match:
                counts[view] = match.group(1)
                print(f"results: {view:3s} {match.group(1)}")
    if len(counts) == 2 and counts["db"] != counts["def"]:
        failures.add(f"the database and the DEF read back differently: {counts['db']} against {counts['def']}")
    elif len(counts) < 2:
        failures.add("a layout log gives no counts")

    # Netlist with supply pins: the database's ports, and the supplies on its pins
    found = None
    for line in log_lines(os.path.join(args.logs, "layout_verilog.log"), prefix, failures):
        found = re.match(r"^layout: verilog (.*), VDD on (\d+) pins, VSS on (\d+) pins, (\d+) ports$", line) or found
    if found is None:
        failures.add("layout_verilog.log gives no counts")
    else:
        print(f"results: pg  {found.group(0)[len('layout: verilog '):]}")
        ports = re.search(r"(\d+) ports", counts.get("db", ""))
        if ports is None or int(found.group(4)) != int(ports.group(1)):
            failures.add(f"the netlist with supply pins has {found.group(4)} ports, the database "
                         f"{ports.group(1) if ports else 'none'}")
        if int(found.group(2)) == 0 or int(found.group(3)) == 0:
            failures.add("the netlist with supply pins connects no cell to VDD or VSS")
    agreement = " and give sign-off's worst slack" if args.signoff_report else ""
    failures.finish(f"{len(args.modes) * len(args.corners)} stand-alone constraint sets time as the project's"
                    f"{agreement}, the {args.fast} model is the faster, database, DEF and netlist agree")


def show(value):
    return "none" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--design", required=True)
    lef.add_argument("--abstract", required=True)
    lef.add_argument("--ports", required=True)
    lef.add_argument("--cell-lef", nargs="+", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--shapes", required=True)
    lef.add_argument("--die-layers", nargs="+", required=True)
    lef.add_argument("--shape-layers", nargs="+", required=True)
    lef.add_argument("--output", required=True)
    lef.set_defaults(run=command_lef)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--input", required=True)
    liberty.add_argument("--output", required=True)
    liberty.set_defaults(run=command_liberty)

    top = commands.add_parser("top")
    top.add_argument("--design", required=True)
    top.add_argument("--module", required=True)
    top.add_argument("--netlist", required=True)
    top.add_argument("--output", required=True)
    top.set_defaults(run=command_top)

    spef = commands.add_parser("spef")
    spef.add_argument("--design", required=True)
    spef.add_argument("--corner", required=True)
    spef.add_argument("--scale", type=float, required=True)
    spef.add_argument("--input", required=True)
    spef.set_defaults(run=command_spef)

    signoff = commands.add_parser("signoff")
    signoff.add_argument("--def", dest="def_file", required=True)
    signoff.add_argument("--reports", nargs="+", required=True)
    signoff.set_defaults(run=command_signoff)

    gds = commands.add_parser("gds")
    gds.add_argument("--design", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.set_defaults(run=command_gds)

    pins = commands.add_parser("pins")
    pins.add_argument("--design", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--supply-netlist", required=True)
    pins.add_argument("--pin-order", required=True)
    pins.add_argument("--vertical-layer", required=True)
    pins.add_argument("--horizontal-layer", required=True)
    pins.add_argument("--supply-nets", nargs="+", required=True)
    pins.add_argument("--supply-layer", required=True)
    pins.add_argument("--supply-pins", type=int, required=True)
    pins.set_defaults(run=command_pins)

    results = commands.add_parser("results")
    results.add_argument("--design", required=True)
    results.add_argument("--logs", required=True)
    results.add_argument("--sdc-dir", required=True)
    results.add_argument("--modes", nargs="+", required=True)
    results.add_argument("--corners", nargs="+", required=True)
    results.add_argument("--corner-names", nargs="*")
    results.add_argument("--slow", required=True)
    results.add_argument("--fast", required=True)
    results.add_argument("--tolerance", type=float, default=0.001)
    results.add_argument("--signoff-report")
    results.set_defaults(run=command_results)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
