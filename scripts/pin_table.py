#!/usr/bin/env python3
"""Pin and supply tap tables of the block."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import textwrap

SIDES = ("north", "south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")

PIN_START = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER_BOX = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUS_RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


def fail(message):
    sys.exit(f"pin table: FAIL, {message}")


def read_def_pins(path):
    """Die box in um and pins: name -> {direction, use, shapes [(layer, x0, y0, x1, y1)]}."""
    units = None
    die = None
    pins = {}
    current = None
    layer_box = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {text}")
                    die = numbers
                elif text.startswith("PINS "):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                break
            match = PIN_START.match(text)
            if match:
                name, rest = match.groups()
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
                use = re.search(r"\+\s+USE\s+(\w+)", rest)
                current = pins.setdefault(name, {"direction": direction.group(1) if direction else "",
                                                 "use": use.group(1) if use else "SIGNAL", "shapes": []})
                layer_box = None
                continue
            if current is None:
                continue
            match = LAYER_BOX.search(text)
            if match:
                layer_box = (match.group(1), *map(int, match.groups()[1:]))
            match = PLACEMENT.search(text)
            if match:
                if layer_box is None:
                    fail(f"pin {name} is placed before its layer is given")
                x, y, orientation = int(match.group(2)), int(match.group(3)), match.group(4)
                if orientation != "N":
                    fail(f"pin {name} has orientation {orientation}, only N is read")
                layer, x0, y0, x1, y1 = layer_box
                current["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
                layer_box = None
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA before its PINS")
    if not pins:
        fail(f"{path} has no PINS section or no pins in it")
    scale = 1.0 / units
    die_um = [value * scale for value in die]
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no placed shape")
        pin["shapes"] = [(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return die_um, pins


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2)) if match.group(2) else -1)


def read_order(path, signal_names):
    """Groups of the order file in order: (side, entry, [port names])."""
    groups = []
    side = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text in SIDES:
                side = text
                continue
            if side is None:
                fail(f"{path}:{number}: '{text}' comes before any side")
            if re.search(r"\s", text):
                fail(f"{path}:{number}: line not read: '{text}'")
            bus = BUS_RANGE.match(text)
            if bus:
                stem, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if high >= low else -1
                names = [f"{stem}[{bit}]" for bit in range(low, high + step, step)]
                missing = [name for name in names if name not in signal_names]
                if missing:
                    fail(f"{path}:{number}: {text} names {len(missing)} bits that are no pin, first {missing[0]}")
            else:
                names = sorted((name for name in signal_names if fnmatch.fnmatchcase(name, text)), key=bit_key)
                if not names:
                    fail(f"{path}:{number}: {text} matches no pin")
            groups.append((side, text, names))
    return groups


def side_of(shape, die, tolerance=1e-3):
    """Die edge that a pin shape touches."""
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    touched = []
    if abs(y0 - bottom) < tolerance:
        touched.append("south")
    if abs(y1 - top) < tolerance:
        touched.append("north")
    if abs(x0 - left) < tolerance:
        touched.append("west")
    if abs(x1 - right) < tolerance:
        touched.append("east")
    return touched


def signal_table(groups, pins, die):
    """Rows of side, entry, count, layer, direction and the range along the edge."""
    rows = []
    for side, entry, names in groups:
        layers = set()
        directions = set()
        positions = []
        for name in names:
            pin = pins[name]
            if len(pin["shapes"]) != 1:
                fail(f"pin {name} has {len(pin['shapes'])} shapes, one is expected")
            shape = pin["shapes"][0]
            if side not in side_of(shape, die):
                fail(f"pin {name} is listed on the {side} edge but lies at "
                     f"({shape[1]:.3f}, {shape[2]:.3f}) to ({shape[3]:.3f}, {shape[4]:.3f})")
            layers.add(shape[0])
            directions.add(pin["direction"].lower())
            centre_x = (shape[1] + shape[3]) / 2
            centre_y = (shape[2] + shape[4]) / 2
            positions.append(centre_x if side in ("north", "south") else centre_y)
        rows.append((side, entry, len(names), ", ".join(sorted(layers)), ", ".join(sorted(directions)),
                     positions[0], positions[-1]))
    return rows


def tap_currents(folder, net, shapes):
    """Current in mA that leaves each pin shape of a supply net, from a sign-off ir folder."""
    path = os.path.join(folder, "ir", f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no current file {path}")
    tolerance = 1e-6

    def shape_index(layer, x, y):
        for index, (shape_layer, x0, y0, x1, y1) in enumerate(shapes):
            if (layer == shape_layer and x0 - tolerance <= x <= x1 + tolerance
                    and y0 - tolerance <= y <= y1 + tolerance):
                return index
        return None

    currents = [0.0] * len(shapes)
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7:
            fail(f"{path} has no header of seven columns")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail(f"{path}:{number}: line not read: {','.join(row)}")
            try:
                first = shape_index(row[0], float(row[1]), float(row[2]))
                second = shape_index(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: line not read: {','.join(row)}")
            if not math.isfinite(current):
                fail(f"{path}:{number}: current {row[6]} is not a finite number")
            rows += 1
            if (first is None) != (second is None):
                currents[first if first is not None else second] += current
    if rows == 0:
        fail(f"{path} holds no current rows")
    for index, current in enumerate(currents):
        if current <= 0.0:
            fail(f"{net}: no current leaves pin shape {index + 1} in {path}")
    return [current * 1e3 for current in currents]


def format_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--order", required=True, help="pin order file of the layout")
    parser.add_argument("--ir", help="sign-off output folder whose ir/NET.current.csv give the tap currents")
    parser.add_argument("--run", default="", help="run that made the currents, as the table names it")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()

    # Read the pins and the order
    print(f"pin table: reading {args.def_path}", flush=True)
    die, pins = read_def_pins(args.def_path)
    signal_names = {name for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supply_names = sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)
    if not supply_names:
        fail("the DEF has no supply pins")
    groups = read_order(args.order, signal_names)

    # Check that every signal pin stands in exactly one group
    listed = {}
    for _, entry, names in groups:
        for name in names:
            if name in listed:
                fail(f"pin {name} stands in {listed[name]} and in {entry}")
            listed[name] = entry
    unlisted = sorted(signal_names - set(listed), key=bit_key)
    if unlisted:
        fail(f"{len(unlisted)} pins are in no group of {args.order}, first {unlisted[0]}")
    rows = signal_table(groups, pins, die)
    print(f"pin table: {len(signal_names)} signal pins in {len(groups)} groups, "
          f"{len(supply_names)} supply nets", flush=True)

    # Collect the supply taps and their currents
    tap_rows = []
    for net in supply_names:
        shapes = sorted(pins[net]["shapes"], key=lambda shape: (shape[1], shape[2]))
        currents = tap_currents(args.ir, net, shapes) if args.ir else None
        if currents:
            print(f"pin table: {net}: {sum(currents):.2f} mA over {len(shapes)} taps", flush=True)
        for index, (layer, x0, y0, x1, y1) in enumerate(shapes):
            row = [net, str(index + 1), layer, f"{(x0 + x1) / 2:.2f}", f"{x0:.2f} to {x1:.2f}",
                   f"{y0:.2f} to {y1:.2f}"]
            if currents:
                row.append(f"{currents[index]:.1f}")
            tap_rows.append(row)

    # Measure the signal pin shapes across and into their edge
    sizes = set()
    for side, _, names in groups:
        for name in names:
            _, x0, y0, x1, y1 = pins[name]["shapes"][0]
            across, depth = (x1 - x0, y1 - y0) if side in ("north", "south") else (y1 - y0, x1 - x0)
            sizes.add(f"{across:.2f} um wide and {depth:.2f} um deep")

    # Write the tables
    source = os.path.relpath(args.def_path)
    order = os.path.relpath(args.order)
    text = (f"These tables are generated by ``scripts/pin_table.py`` from ``{source}`` and ``{order}``. "
            f"The die runs from ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) um, "
            f"and each signal pin is {' or '.join(sorted(sizes))}, at the die edge. "
            "A coordinate is that of a pin centre along its edge (x on the north and south edges, "
            "y on the west and east edges), for the first and the last pin of the group as placed.")
    if args.ir:
        run = f" of {args.run}" if args.run else ""
        text += f" The tap currents come from the static drop analysis{run}, in ``{os.path.relpath(args.ir)}/ir``."
    lines = [f".. Written by scripts/pin_table.py from {source} and {order}.",
             "   Edit the layout or the pin order, not this file.", ""]
    lines += textwrap.wrap(text, width=100, break_on_hyphens=False)
    lines.append("")
    header = ["side", "pins", "count", "layer", "direction", "first (um)", "last (um)"]
    lines += format_table(header, [[side, f"``{entry}``", str(count), layer, direction, f"{first:.2f}", f"{last:.2f}"]
                                   for side, entry, count, layer, direction, first, last in rows])
    lines.append("")
    tap_header = ["rail", "tap", "layer", "centre x (um)", "x (um)", "y (um)"]
    if args.ir:
        tap_header.append("current at peak load (mA)")
    lines += format_table(tap_header, tap_rows)
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin table: PASS, wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
