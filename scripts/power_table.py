#!/usr/bin/env python3
"""Power by class and by unit"""

import argparse
import collections
import csv
import re
import sys

PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
FLOW_REPEATER_NAMES = re.compile(r"^(rebuffer|load_slew|fanout|max_cap|hold|input|output|split|wire|max_length)\d+$")
CLASSES = (
    ("sram", "SRAM macros"),
    ("clock", "clock tree cells and their nets"),
    ("register", "registers (flops and latches)"),
    ("register_clock", "registers, internal power of the clock pins"),
    ("register_data", "registers, data and outputs"),
    ("flow_hold", "hold buffers of the flow"),
    ("eco1_hold", "hold buffers of ECO 1's repair"),
    ("eco1_delay", "hold delay cells of ECO 1 at SRAM and scan pins"),
    ("eco1_slew", "slew buffers of ECO 1"),
    ("eco1_repeater", "other cells that ECO 1 added"),
    ("eco3_added", "cells that ECO 3 added"),
    ("repeater", "other buffers and inverters of the flow's repair"),
    ("logic", "combinational logic"),
    ("spare", "spare cells and their ties"),
    ("physical", "fill, decoupling, antenna and tie cells"),
)


class InputError(Exception):
    pass


def read_liberty_sequential(paths):
    """Names of the cells with a ff or latch group."""
    sequential = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
    if not sequential:
        raise InputError(f"no sequential cell in {' '.join(paths)}")
    return sequential


def read_def(path):
    """Components, and for each net its pins and whether it is a clock net."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    if "END DESIGN" not in text:
        raise InputError(f"{path} has no END DESIGN")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = words[2] if len(words) > 2 and words[2] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") \
                else None
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            components[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            name = words[1].replace("\\", "")
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            nets[name] = (pins, "USE" in words and words[words.index("USE") + 1] == "CLOCK")
    if not components or not nets:
        raise InputError(f"{path} has {len(components)} components and {len(nets)} nets")
    return components, nets


def read_instances(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        wanted = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
        if header is None or any(column not in header for column in wanted):
            raise InputError(f"{path}: unexpected header {header}")
        columns = [header.index(column) for column in wanted]
        clock_column = header.index("clock_internal_w") if "clock_internal_w" in header else None
        rows = {}
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path}:{reader.line_num}: cannot read '{' '.join(row)}'")
            name, cell = row[columns[0]], row[columns[1]]
            try:
                values = [float(row[column]) * 1000 for column in columns[2:]]
                if clock_column is not None:
                    values.append(float(row[clock_column]) * 1000)
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: cannot read '{' '.join(row)}'") from None
            rows[name.replace("\\", "")] = (cell, values)
    if not rows:
        raise InputError(f"{path} has no instances")
    return rows


def unit_of_name(name, depth):
    parts = []
    for part in name.split(".")[:-1]:
        if not part.startswith(("u_", "g_")):
            break
        parts.append(re.sub(r"\[.*", "", part))
    return ".".join(parts[:depth]) or None


def classify(components, nets, sequential, eco1_added, eco3_added):
    """Class of each component."""
    clock_drivers = set()
    for pins, clock in nets.values():
        if clock:
            for instance, pin in pins:
                if instance != "PIN" and pin in ("X", "Y", "GCLK", "Q"):
                    clock_drivers.add(instance)
    classes = {}
    for name, cell in components.items():
        if cell.startswith("RM_IHPSG13"):
            classes[name] = "sram"
        elif name.startswith("spare_"):
            classes[name] = "spare"
        elif cell.startswith(PHYSICAL):
            classes[name] = "physical"
        elif cell in sequential:
            classes[name] = "register"
        elif name in clock_drivers:
            classes[name] = "clock"
        elif name.startswith("eco_hold"):
            classes[name] = "eco1_delay"
        elif name in eco3_added:
            classes[name] = "eco3_added"
        elif name in eco1_added:
            classes[name] = ("eco1_hold" if re.match(r"hold\d+$", name)
                             else "eco1_slew" if re.match(r"load_slew\d+$", name) else "eco1_repeater")
        elif re.match(r"hold\d+$", name):
            classes[name] = "flow_hold"
        elif REPEATERS.match(cell) and (FLOW_REPEATER_NAMES.match(name) or not name.startswith("_")):
            classes[name] = "repeater"
        else:
            classes[name] = "logic"
    return classes


def units(components, nets, depth):
    """Unit of each cell: its own hierarchy, or that of the nearest cell downstream that has one."""
    inputs_of = collections.defaultdict(list)
    driver_of = {}
    for net, (pins, _clock) in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z"):
                driver_of[net] = instance
            else:
                inputs_of[instance].append(net)
    unit = {}
    queue = collections.deque()
    for name in components:
        own = unit_of_name(name, depth)
        if own:
            unit[name] = own
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in inputs_of.get(name, ()):
            driver = driver_of.get(net)
            if driver and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)
    return {name: unit.get(name, "top (ports and shared)") for name in components}


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of a sign-off power run by class and unit.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of that run")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for the registers")
    parser.add_argument("--check", help="instances.tsv of the sign-off run, whose total the table must give")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent of the sign-off run's total")
    parser.add_argument("--start-def", help="routed DEF of release 1.0, to find the cells that ECO 1 added")
    parser.add_argument("--eco2-def", help="routed DEF of release 1.2, to find the cells that ECO 3 added")
    parser.add_argument("--candidates", help="cells with a smaller size, their slack and slew (eco3_candidates)")
    parser.add_argument("--room-slack", type=float, default=0.45, help="ns of setup slack that counts as room")
    parser.add_argument("--room-slew", type=float, default=0.36, help="ns of slew under which a cell counts as room")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that make a unit")
    parser.add_argument("--title", default="", help="run named in the table")
    parser.add_argument("--out", required=True, help="table, reStructuredText")
    args = parser.parse_args()

    try:
        print(f"power-table: reading {args.def_file}")
        components, nets = read_def(args.def_file)
        sequential = read_liberty_sequential(args.liberty)
        eco1_added = set()
        if args.start_def:
            print(f"power-table: reading {args.start_def}")
            start, _nets = read_def(args.start_def)
            eco1_added = set(components) - set(start)
        eco3_added = set()
        if args.eco2_def:
            print(f"power-table: reading {args.eco2_def}")
            release12, _nets = read_def(args.eco2_def)
            eco3_added = set(components) - set(release12)
        rows = read_instances(args.instances)
    except (InputError, OSError) as error:
        print(f"power-table: FAIL, cannot read the inputs: {error}")
        return 2
    missing = sorted(set(rows) - set(components))
    if missing:
        print(f"power-table: FAIL, {len(missing)} instances of the power run are not in the DEF, first {missing[0]}")
        return 1

    classes = classify(components, nets, sequential, eco1_added, eco3_added)
    unit = units(components, nets, args.depth)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    split = 0
    for name, (_cell, values) in rows.items():
        keys = [(by_class, classes[name], values[:4]), (by_unit, unit[name], values[:4])]
        if classes[name] == "register" and len(values) > 4:
            clock = values[4]
            keys[0] = (by_class, "register_clock", [clock, 0.0, 0.0, clock])
            keys.append((by_class, "register_data", [values[0] - clock, values[1], values[2], values[3] - clock]))
            split += 1
        for table, key, numbers in keys:
            entry = table[key]
            entry[0] += 1
            for index, value in enumerate(numbers):
                entry[index + 1] += value
    total = sum(entry[4] for entry in by_unit.values())
    print(f"power-table: {len(rows)} instances, {total:.2f} mW")
    if args.check:
        try:
            signoff = read_instances(args.check)
        except (InputError, OSError) as error:
            print(f"power-table: FAIL, cannot read the inputs: {error}")
            return 2
        expected = sum(values[3] for _cell, values in signoff.values())
        if set(signoff) != set(rows) or abs(total - expected) > args.tolerance / 100 * expected:
            print(f"power-table: FAIL, {len(rows)} instances and {total:.2f} mW, where the sign-off run has "
                  f"{len(signoff)} and {expected:.2f} mW")
            return 1
        print(f"power-table: the sign-off run has {expected:.2f} mW, {total - expected:+.3f} mW apart")

    def table(title, label, entries, order):
        header = (label, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share")
        body = []
        for key, name in order:
            if key in entries:
                count, internal, switching, leakage, whole = entries[key]
                body.append((name, f"{count:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}",
                             f"{whole:.2f}", f"{100 * whole / total:.1f} %"))
        body.append(("total", f"{len(rows):,}",
                     f"{sum(entry[1] for entry in entries.values()):.2f}",
                     f"{sum(entry[2] for entry in entries.values()):.2f}",
                     f"{sum(entry[3] for entry in entries.values()):.3f}", f"{total:.2f}", "100.0 %"))
        widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
        return lines

    # Fold the units under 0.5 % of the power into one row
    small = [key for key, entry in by_unit.items() if entry[4] < 0.005 * total]
    if len(small) > 1:
        folded = [0, 0.0, 0.0, 0.0, 0.0]
        for key in small:
            folded = [a + b for a, b in zip(folded, by_unit.pop(key))]
        by_unit[f"{len(small)} smaller units"] = folded
    unit_order = sorted(((key, key) for key in by_unit), key=lambda item: -by_unit[item[0]][4])
    lines = [f".. Generated by scripts/power_table.py from {args.title or args.instances}", ""]
    lines += table("By class", "class", by_class, CLASSES)
    lines += table("By unit", "unit", by_unit, unit_order)
    if args.candidates:
        room = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        with open(args.candidates, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                name = row["instance"].replace("\\", "")
                if name not in rows:
                    print(f"power-table: FAIL, candidate {name} is not in the power run")
                    return 1
                cell = row["cell"]
                kind = ("registers" if name in classes and classes[name] == "register"
                        else "buffers and inverters" if REPEATERS.match(cell) else "other logic")
                power = rows[name][1][3]
                entry = room[kind]
                entry[0] += 1
                entry[1] += power
                if float(row["setup_ns"]) >= args.room_slack and float(row["slew_ns"]) <= args.room_slew:
                    entry[2] += 1
                    entry[3] += power
        header = ("cells", "with a smaller size", "their mW",
                  f"with {args.room_slack} ns of setup slack and slew under {args.room_slew} ns", "their mW")
        body = [(kind, f"{entry[0]:,}", f"{entry[1]:.2f}", f"{entry[2]:,}", f"{entry[3]:.2f}")
                for kind, entry in sorted(room.items())]
        widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += ["Cells with a smaller size", "", rule,
                  "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
