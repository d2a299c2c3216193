#!/usr/bin/env python3
"""Spare cells of the routed block"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

# Cells of one spare group: role in the instance name, cell type, count.
# A role with more than one cell takes the suffixes _a, _b, ...
SPARE_MIX = (
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("xor2", "sg13g2_xor2_1", 1),
    ("aoi21", "sg13g2_a21oi_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("buf4", "sg13g2_buf_4", 1),
    ("dff", "sg13g2_dfrbp_1", 1),
)
TIE_MIX = (("tie", "sg13g2_tielo", 3),)

# The flop is held in reset with its clock low, so its inputs take a low tie
LOW_TIED_ROLES = ("dff",)
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
LOW_TIE_CELL = "sg13g2_tielo"
TIE_FANOUT = 8
SPARE_PERCENT = 1

GROUP_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")
PHYSICAL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}
SHOWN = 10


class InputError(Exception):
    pass


def roles(mix):
    names = {}
    for role, master, count in mix:
        if count == 1:
            names[role] = master
        else:
            for index in range(count):
                names[f"{role}_{chr(ord('a') + index)}"] = master
    return names


SPARE_ROLES = roles(SPARE_MIX)
TIE_ROLES = roles(TIE_MIX)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def plain(name):
    return name.replace("\\", "")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split("#", 1)[0].replace(";", " ").split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "MACRO" and len(fields) > 1:
                    master = Master(fields[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif keyword == "END" and len(fields) > 1 and fields[1] == master.name:
                    if master.width is None:
                        raise InputError(f"{path}: macro {master.name} has no SIZE")
                    master = None
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(fields[1:])
                elif keyword == "SIZE" and len(fields) >= 4:
                    master.width, master.height = float(fields[1]), float(fields[3])
                elif keyword == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    master.pins[pin] = ("", "SIGNAL")
                elif keyword == "END" and pin is not None and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    master.pins[pin] = (" ".join(fields[1:]), master.pins[pin][1])
                elif keyword == "USE" and pin is not None:
                    master.pins[pin] = (master.pins[pin][0], fields[1])
        if master is not None:
            raise InputError(f"{path}: macro {master.name} is not closed")
    return masters


# DEF

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.uses = {}


def def_statement_error(path, number, text):
    raise InputError(f"{path}:{number}: cannot read '{text.strip()[:120]}'")


def add_component(layout, path, number, text):
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        def_statement_error(path, number, text)
    name, master = plain(tokens[1]), tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                def_statement_error(path, number, text)
            status, x, y, orient = token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            break
    layout.components[name] = (master, status, x, y, orient)


def add_net(layout, path, number, head):
    tokens = head.split()
    if len(tokens) < 2 or tokens[0] != "-":
        def_statement_error(path, number, head)
    connections = []
    index = 2
    while index < len(tokens):
        if index + 3 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
            def_statement_error(path, number, head)
        connections.append((plain(tokens[index + 1]), tokens[index + 2]))
        index += 4
    name = plain(tokens[1])
    layout.nets[name] = connections
    layout.uses[name] = "SIGNAL"
    return name


ATTRIBUTE = re.compile(r"(?:^|\s)[+;]")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")


def read_def(path):
    """Rows, components, placement blockages and net connections, in one pass."""
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    layout = Layout()
    declared = {}
    section = None
    pending = ""
    net = None
    in_route = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                if in_route:
                    if "USE" in line:
                        use = NET_USE.search(line)
                        if use:
                            layout.uses[net] = use.group(1)
                    if ";" in line:
                        in_route = False
                    continue
                if pending:
                    pending += line
                elif line.lstrip().startswith("-"):
                    pending = line
                elif line.startswith("END NETS"):
                    section = None
                    continue
                elif line.strip():
                    def_statement_error(path, number, line)
                else:
                    continue
                mark = ATTRIBUTE.search(pending)
                if mark:
                    net = add_net(layout, path, number, pending[:mark.start()])
                    rest = pending[mark.start():]
                    use = NET_USE.search(rest)
                    if use:
                        layout.uses[net] = use.group(1)
                    in_route = ";" not in rest
                    pending = ""
                continue

            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += line
                if pending.rstrip().endswith(";"):
                    add_component(layout, path, number, pending)
                    pending = ""
                continue

            text = line.strip()
            if section == "BLOCKAGES":
                if text.startswith("END BLOCKAGES"):
                    section = None
                    continue
                pending += " " + text
                if text.endswith(";"):
                    tokens = pending.split()
                    if len(tokens) > 1 and tokens[1] == "PLACEMENT" and "SOFT" not in tokens \
                            and "PARTIAL" not in tokens:
                        if "RECT" not in tokens:
                            def_statement_error(path, number, pending)
                        at = tokens.index("RECT")
                        corners = [int(tokens[at + k]) for k in (2, 3, 6, 7)]
                        layout.blockages.append(tuple(corners))
                    pending = ""
                continue

            if not text:
                continue
            fields = text.split()
            keyword = fields[0]
            if keyword == "DESIGN" and len(fields) > 1 and layout.design is None:
                layout.design = fields[1]
            elif keyword == "UNITS" and len(fields) > 3:
                layout.units = int(fields[3])
            elif keyword == "ROW":
                if len(fields) < 12 or fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
                    def_statement_error(path, number, line)
                layout.rows.append((fields[1], int(fields[3]), int(fields[4]), fields[5],
                                    int(fields[7]), int(fields[9]), int(fields[11])))
            elif keyword in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = keyword
                declared[keyword] = int(fields[1])
                pending = ""
            elif keyword == "END" and len(fields) > 1 and fields[1] == "DESIGN":
                ended = True

    if not ended:
        raise InputError(f"{path} has no END DESIGN, the file is cut short")
    if layout.units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    for keyword, found in (("COMPONENTS", len(layout.components)), ("NETS", len(layout.nets))):
        if keyword not in declared:
            raise InputError(f"{path} has no {keyword} section")
        if declared[keyword] != found:
            raise InputError(f"{path} declares {declared[keyword]} {keyword}, {found} were read")
    if not layout.rows:
        raise InputError(f"{path} has no rows")
    return layout


# Geometry

def box_of(component, masters, units):
    master, _status, x, y, orient = component
    cell = masters[master]
    width, height = round(cell.width * units), round(cell.height * units)
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Checks

class Report:
    def __init__(self):
        self.results = []

    def result(self, check, failures, summary):
        if failures:
            print(f"check-spares: {check}: FAIL, {failures[0]}")
            for failure in failures[1:SHOWN]:
                print(f"check-spares:   {failure}")
            if len(failures) > SHOWN:
                print(f"check-spares:   and {len(failures) - SHOWN} more")
        else:
            print(f"check-spares: {check}: PASS, {summary}")
        self.results.append((check, not failures))


def classify(layout, masters, used):
    """Spares, spare ties, macros and logic cells of the DEF. A spare that a
    metal-only change took into the logic counts as logic."""
    spares, ties, macros, logic = [], [], [], []
    for name, component in layout.components.items():
        master = masters[component[0]]
        if master.kind.startswith("BLOCK"):
            macros.append(name)
        elif name in used:
            logic.append(name)
        elif name.startswith("spare_"):
            match = GROUP_NAME.match(name)
            (ties if match and match.group(2) in TIE_ROLES else spares).append(name)
        elif master.name.startswith(PHYSICAL_PREFIXES) or master.kind.startswith(PHYSICAL_CLASSES) \
                or component[1] == "COVER":
            continue
        else:
            logic.append(name)
    return spares, ties, macros, logic


def check_count(report, spares, synth_cells, synth_path):
    needed = -(-synth_cells * SPARE_PERCENT // 100)
    print(f"check-spares: {synth_cells} cells in the synthesized netlist {synth_path}, "
          f"{len(spares)} spare cells in the DEF, {needed} needed ({SPARE_PERCENT}%)")
    failures = []
    if synth_cells == 0:
        failures.append(f"no cells read from {synth_path}")
    elif len(spares) < needed:
        failures.append(f"{len(spares)} spare cells, fewer than {SPARE_PERCENT}% of the "
                        f"{synth_cells} synthesized cells ({needed})")
    report.result("count", failures, f"{len(spares)} spare cells for {synth_cells} synthesized cells "
                                     f"(at least {needed})")


def check_mix(report, layout, spares, ties, used):
    groups = {}
    used_roles = {}
    for name in used:
        match = GROUP_NAME.match(name)
        if match:
            used_roles.setdefault(match.group(1), set()).add(match.group(2))
    failures = []
    expected = dict(SPARE_ROLES, **TIE_ROLES)
    for name in spares + ties:
        match = GROUP_NAME.match(name)
        if not match or match.group(2) not in expected:
            failures.append(f"{name} is no cell of the spare mix")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    complete = {}
    for number, members in sorted(groups.items()):
        group = f"spare_g{number}"
        problems = []
        missing = [role for role in expected if role not in members and role not in used_roles.get(number, ())]
        if missing:
            problems.append(f"{group} lacks {', '.join(f'{group}_{role}' for role in missing)}")
        for role, name in sorted(members.items()):
            master = layout.components[name][0]
            if master != expected[role]:
                problems.append(f"{name} is {master}, not {expected[role]}")
        failures.extend(problems)
        if not problems and number not in used_roles:
            complete[group] = [members[role] for role in SPARE_ROLES]
    numbers = sorted(int(number) for number in groups)
    if numbers and numbers != list(range(len(numbers))):
        gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        failures.append(f"groups are not numbered from 000 without gaps, missing "
                        f"{', '.join(f'spare_g{number:03d}' for number in gaps[:SHOWN])}")
    if not groups:
        failures.insert(0, "no spare groups in the DEF")
    in_use = f", {len(used_roles)} groups with spares in use" if used_roles else ""
    report.result("mix", failures, f"{len(complete)} complete groups of {len(SPARE_ROLES)} spares "
                                   f"and {len(TIE_ROLES)} ties{in_use}")
    return complete


def read_pending(path, key):
    """The row of the pending list that lists cells out of reach, with its count and worst distance."""
    with open(path) as handle:
        for line in handle:
            if line.split(maxsplit=1)[:1] == [key]:
                count = re.search(r"(\d+) logic cells? beyond", line)
                worst = re.search(r"worst ([0-9.]+) um", line)
                if not count or not worst:
                    raise InputError(f"the row {key} of {path} gives no 'N logic cells beyond' and 'worst D um'")
                return line.rstrip(), int(count.group(1)), float(worst.group(1))
    return None


def check_distance(report, layout, masters, complete, logic, limit_um, pending=None):
    units = layout.units
    limit = limit_um * units
    size = limit
    start = time.time()

    # Reduce each group to the extremes of x + y and x - y of its cell centres,
    # which give the Manhattan distance to its farthest cell at once. Groups
    # are filed in buckets as wide as the reach by one of their cells, so a
    # group in reach of a cell lies in the cell's bucket or a neighbour.
    groups = []
    buckets = {}
    for group, members in complete.items():
        points = []
        for name in members:
            component = layout.components[name]
            if component[1] not in ("PLACED", "FIXED"):
                break
            points.append(centre(box_of(component, masters, units)))
        else:
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            entry = (group, min(sums), max(sums), min(differences), max(differences))
            groups.append(entry)
            anchor = points[0]
            buckets.setdefault((int(anchor[0] // size), int(anchor[1] // size)), []).append(entry)

    # File the logic cells the same way
    cells = {}
    unplaced = []
    for name in logic:
        component = layout.components[name]
        if component[1] not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        x, y = centre(box_of(component, masters, units))
        cells.setdefault((int(x // size), int(y // size)), []).append((name, x + y, x - y))

    failures = []
    if unplaced:
        failures.append(f"{len(unplaced)} logic cells are not placed, first {unplaced[0]}")
    if not groups:
        failures.insert(0, f"no complete, placed spare group for {len(logic)} logic cells")
        report.result("distance", failures, "")
        return

    reach = max(max(abs(bx) for bx, _ in list(buckets) + list(cells)),
                max(abs(by) for _, by in list(buckets) + list(cells))) * 2 + 2

    def farthest(entry, u, v):
        return max(u - entry[1], entry[2] - u, v - entry[3], entry[4] - v)

    def ring(bx, by, radius):
        if radius == 0:
            yield bx, by
            return
        for dx in range(-radius, radius + 1):
            yield bx + dx, by - radius
            yield bx + dx, by + radius
        for dy in range(-radius + 1, radius):
            yield bx - radius, by + dy
            yield bx + radius, by + dy

    worst = None
    far = []
    for (bx, by), members in cells.items():
        near = [entry for radius in (0, 1) for key in ring(bx, by, radius) for entry in buckets.get(key, ())]
        for name, u, v in members:
            best, nearest = None, None
            for entry in near:
                distance = farthest(entry, u, v)
                if best is None or distance < best:
                    best, nearest = distance, entry[0]

            # Widen the search ring by ring only for a cell out of reach
            if best is None or best > limit:
                radius = 2
                while radius <= reach and (best is None or best > (radius - 1) * size):
                    for key in ring(bx, by, radius):
                        for entry in buckets.get(key, ()):
                            distance = farthest(entry, u, v)
                            if best is None or distance < best:
                                best, nearest = distance, entry[0]
                    radius += 1
                far.append((best, name, nearest))
            if worst is None or best > worst[0]:
                worst = (best, name, nearest)

    checked = sum(len(members) for members in cells.values())
    print(f"check-spares: {checked} logic cells against {len(groups)} groups in "
          f"{time.time() - start:.1f} s, worst {worst[1]} at {worst[0] / units:.1f} um "
          f"from every cell of {worst[2]}")
    far.sort(reverse=True)
    # Cells out of reach that a pending row lists, with no more cells and no worse distance, are open
    if far and not failures and pending and len(far) <= pending[1] and far[0][0] / units <= pending[2] + 0.05:
        print(f"check-spares: distance: PENDING, {counted(len(far), 'logic cell')} beyond {limit_um:g} um of every "
              f"complete group, worst {far[0][1]} at {far[0][0] / units:.1f} um, listed as: {pending[0]}")
        report.result("distance", [], f"{checked - len(far)} logic cells within {limit_um:g} um of a complete group, "
                                      f"{len(far)} open as listed")
        return
    failures.extend(f"{name} is {best / units:.1f} um from the farthest cell of its nearest group "
                    f"{nearest}, more than {limit_um:g} um" for best, name, nearest in far)
    if far:
        failures.insert(0, f"{counted(len(far), 'logic cell')} beyond {limit_um:g} um of every complete group, "
                           f"worst {far[0][1]} at {far[0][0] / units:.1f} um from {far[0][2]}"
                           + (f", more than the pending row lists: {pending[0]}" if pending else ""))
    elif pending:
        failures.append(f"every logic cell is in reach, so remove the row: {pending[0]}")
    report.result("distance", failures, f"{checked} logic cells within {limit_um:g} um of a complete group, "
                                        f"worst {worst[1]} at {worst[0] / units:.1f} um from {worst[2]}")


def check_macros(report, layout, masters, spares, ties, macros, halo_um):
    units = layout.units
    halo = round(halo_um * units)
    keepouts = []
    for name in macros:
        x0, y0, x1, y1 = box_of(layout.components[name], masters, units)
        keepouts.append((f"macro {name} with its {halo_um:g} um halo", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    keepouts.extend((f"the placement blockage at ({box[0] / units:g}, {box[1] / units:g})", box)
                    for box in layout.blockages)
    failures = []
    for name in spares + ties:
        component = layout.components[name]
        if component[2] is None:
            continue
        box = box_of(component, masters, units)
        for label, keepout in keepouts:
            if overlaps(box, keepout):
                failures.append(f"{name} at ({box[0] / units:g}, {box[1] / units:g}) overlaps {label}")
    if not spares:
        failures.insert(0, "no spare cells to check")
    report.result("macros", failures, f"{len(spares) + len(ties)} spares and ties clear of "
                                      f"{counted(len(macros), 'macro')} with a {halo_um:g} um halo and of "
                                      f"{counted(len(layout.blockages), 'hard placement blockage')}")


def spare_pins(layout, names):
    """Pin to net of the named instances, from the DEF's nets."""
    wanted = set(names)
    pins = {name: {} for name in names}
    doubled = []
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in wanted:
                if pin in pins[instance]:
                    doubled.append(f"{instance} {pin} is on nets {pins[instance][pin]} and {net}")
                pins[instance][pin] = net
    return pins, doubled


def pin_direction(layout, masters, instance, pin):
    component = layout.components.get(instance)
    if component is None:
        return ""
    return masters[component[0]].pins.get(pin, ("", ""))[0]


def check_ties(report, layout, masters, spares, ties, pins, doubled):
    spare_set = set(spares) | set(ties)
    failures = list(doubled)
    tie_nets = set()

    def role_of(name):
        match = GROUP_NAME.match(name)
        return match.groups() if match else (None, None)

    for name in spares:
        master = masters[layout.components[name][0]]
        group, role = role_of(name)
        for pin in master.signal_pins("INPUT"):
            net = pins[name].get(pin)
            if net is None:
                failures.append(f"{name} input {pin} is not connected")
                continue
            tie_nets.add(net)
            drivers = [(instance, driver_pin) for instance, driver_pin in layout.nets[net]
                       if pin_direction(layout, masters, instance, driver_pin).startswith("OUTPUT")]
            ports = [pin_name for instance, pin_name in layout.nets[net] if instance == "PIN"]
            if ports or len(drivers) != 1:
                failures.append(f"{name} input {pin} is on net {net} with {len(drivers)} drivers"
                                + (f" and port {ports[0]}" if ports else ""))
                continue
            driver = drivers[0][0]
            driver_master = layout.components[driver][0]
            if driver_master not in TIE_CELLS:
                failures.append(f"{name} input {pin} is on net {net}, driven by {driver} ({driver_master}), "
                                f"not by a tie cell")
            elif role_of(driver)[0] != group:
                failures.append(f"{name} input {pin} is tied by {driver}, not by a tie of spare_g{group}")
            elif role in LOW_TIED_ROLES and driver_master != LOW_TIE_CELL:
                failures.append(f"{name} input {pin} is tied by {driver} ({driver_master}), not low")
        for pin in master.signal_pins("OUTPUT") + master.signal_pins("OUTPUT TRISTATE"):
            if pin in pins[name]:
                failures.append(f"{name} output {pin} is on net {pins[name][pin]}, not open")

    # Keep the tie nets to the spares and within the fanout limit
    for name in ties:
        for net in pins[name].values():
            tie_nets.add(net)
    for net in sorted(tie_nets):
        others = [f"{instance} {pin}" for instance, pin in layout.nets[net] if instance not in spare_set]
        if others:
            failures.append(f"tie net {net} also reaches {', '.join(others[:3])}")
        loads = len(layout.nets[net]) - 1
        if loads > TIE_FANOUT:
            failures.append(f"tie net {net} has {loads} loads, more than {TIE_FANOUT}")
    if not spares:
        failures.insert(0, "no spare cells to check")
    inputs = sum(len(masters[layout.components[name][0]].signal_pins("INPUT")) for name in spares)
    report.result("ties", failures, f"{inputs} spare inputs on {len(tie_nets)} tie nets of the spares alone, "
                                    f"every spare output open")


def chain_path(cells, drivers, chain):
    """Nets and cells from scan_out[chain] back to scan_in[chain], as scan_chains.trace walks them."""
    nets, names = [], []
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    for _ in range(1000000):
        nets.append(net)
        if net == start:
            return nets, names, None
        if net not in drivers:
            return nets, names, f"net {net} has no driver"
        name, _pin = drivers[net]
        master, pins = cells[name]
        names.append(name)
        if scan_chains.SCAN_DATA_PIN in pins:
            net = pins[scan_chains.SCAN_DATA_PIN]
        elif master.startswith(scan_chains.LOCKUP_PREFIX):
            net = pins["D"]
        elif master.startswith(scan_chains.PASS_PREFIXES) or master.startswith("sg13g2_inv_"):
            net = pins["A"]
        else:
            return nets, names, f"net {net} is driven by {name} ({master})"
    return nets, names, "no end"


def check_chain(report, masters, cells, spare_names, chains):
    drivers = scan_chains.drivers_of(cells)
    failures = []
    chain_nets = {}
    chain_cells = {}
    for chain in range(chains):
        nets, names, problem = chain_path(cells, drivers, chain)
        if problem:
            failures.append(f"chain {chain} cannot be traced: {problem}")
        for net in nets:
            chain_nets[net] = chain
        for name in names:
            chain_cells[name] = chain
    if f"scan_out[{chains}]" in drivers:
        failures.append(f"the netlist drives scan_out[{chains}], more than the {chains} chains traced")
    print(f"check-spares: {counted(chains, 'scan chain')} traced, {len(chain_cells)} cells and {len(chain_nets)} nets")

    # Look for spares on the chains' cells and nets
    for name in spare_names:
        if name not in cells:
            continue
        master, pins = cells[name]
        if name in chain_cells:
            failures.append(f"{name} is on scan chain {chain_cells[name]}")
        for pin, net in sorted(pins.items()):
            if net in chain_nets:
                failures.append(f"{name} {pin} is on net {net} of scan chain {chain_nets[net]}")
        scan_pins = [pin for pin in masters[master].pins if pin in (scan_chains.SCAN_DATA_PIN, "SCE")]
        if scan_pins:
            failures.append(f"{name} is a scan flop ({master})")
    if not spare_names:
        failures.insert(0, "no spare cells to check")
    report.result("chain", failures, f"no spare on the {counted(chains, 'scan chain')}, and no spare is a scan flop")


def clock_input(master, pin):
    direction = master.pins.get(pin, ("", ""))[0]
    return direction == "INPUT" and (pin == "CLK" or pin.endswith("_CLK") or pin in ("GATE", "GATE_N"))


def check_clock(report, layout, masters, cells, spare_names, def_pins):
    spare_set = set(spare_names)
    marked = {net for net, use in layout.uses.items() if use == "CLOCK"}
    drivers = scan_chains.drivers_of(cells)

    # Walk every clock pin of the logic back through the clock tree
    reached = set()
    stack = [net for name, (master, pins) in cells.items() if name not in spare_set and master in masters
             for pin, net in pins.items() if net and clock_input(masters[master], pin)]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        if net in drivers:
            master, pins = cells[drivers[net][0]]
            if master.startswith(scan_chains.CLOCK_PASS_PREFIXES):
                source = pins.get("CLK", pins.get("A"))
                if source:
                    stack.append(source)

    failures = []
    for name in spare_names:
        for pin, net in sorted(def_pins.get(name, {}).items()):
            if net in marked:
                failures.append(f"{name} {pin} is on net {net}, USE CLOCK in the DEF")
        if name in cells:
            for pin, net in sorted(cells[name][1].items()):
                if net and net in reached:
                    failures.append(f"{name} {pin} is on net {net}, which reaches a clock pin of the logic")
    if not spare_names:
        failures.insert(0, "no spare cells to check")
    report.result("clock", failures, f"no spare pin on the {len(marked)} clock nets of the DEF or the "
                                     f"{len(reached)} nets of the clock tree in the netlist")


def check_placed(report, layout, masters, spares, ties):
    units = layout.units
    rows_at = {}
    for row in layout.rows:
        rows_at.setdefault(row[2], []).append(row)
    heights = [round(masters[layout.components[name][0]].height * units) for name in spares + ties] or [0]
    core = (min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
            max(row[1] + row[4] * row[6] for row in layout.rows), max(row[2] for row in layout.rows) + max(heights))

    failures = []
    wanted_rows = {}
    for name in spares + ties:
        component = layout.components[name]
        master, status, x, y, orient = component
        if status not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {status}, not PLACED or FIXED")
            continue
        box = box_of(component, masters, units)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"{name} at ({x / units:g}, {y / units:g}) is outside the core")
            continue
        fits = [row for row in rows_at.get(y, ())
                if row[1] <= x and (x - row[1]) % row[6] == 0 and box[2] <= row[1] + row[4] * row[6]]
        if not fits:
            failures.append(f"{name} at ({x / units:g}, {y / units:g}) is not on a row's site grid")
            continue
        if orient not in ROW_ORIENTS.get(fits[0][3], ()):
            failures.append(f"{name} is {orient} on row {fits[0][0]} of orientation {fits[0][3]}")
        wanted_rows.setdefault(y, []).append((box[0], box[2], name))

    # Look for other cells on the same sites
    for name, component in layout.components.items():
        if component[3] in wanted_rows and component[1] in ("PLACED", "FIXED") \
                and not masters[component[0]].kind.startswith("BLOCK"):
            x0, _y0, x1, _y1 = box_of(component, masters, units)
            for spare_x0, spare_x1, spare in wanted_rows[component[3]]:
                if spare != name and x0 < spare_x1 and spare_x0 < x1:
                    failures.append(f"{spare} overlaps {name} ({component[0]})")
    if not spares:
        failures.insert(0, "no spare cells to check")
    report.result("placed", failures, f"{len(spares) + len(ties)} spares and ties placed on the site grid "
                                      f"inside the core, on no other cell")


def check_netlist(report, layout, masters, cells, spares, ties, def_pins, used):
    failures = []
    names = set(spares) | set(ties)
    netlist_names = {name for name in cells if name.startswith("spare_") and name not in used}
    for name in sorted(names - netlist_names):
        failures.append(f"{name} is in the DEF, not in the netlist")
    for name in sorted(netlist_names - names):
        failures.append(f"{name} is in the netlist, not in the DEF")
    for name in sorted(names & netlist_names):
        master, pins = cells[name]
        if master != layout.components[name][0]:
            failures.append(f"{name} is {master} in the netlist, {layout.components[name][0]} in the DEF")
        netlist_pins = {pin: plain(net) for pin, net in pins.items() if net}
        for pin in sorted(set(netlist_pins) | set(def_pins[name])):
            if netlist_pins.get(pin) != def_pins[name].get(pin):
                failures.append(f"{name} {pin} is on {netlist_pins.get(pin) or 'no net'} in the netlist, "
                                f"{def_pins[name].get(pin) or 'no net'} in the DEF")

    # Instances of the whole block, as a guard against a stale netlist
    logic = {name for name, component in layout.components.items()
             if not masters[component[0]].kind.startswith(PHYSICAL_CLASSES)
             and not component[0].startswith(PHYSICAL_PREFIXES)}
    only_def = logic - set(cells)
    only_netlist = set(cells) - logic
    if only_def or only_netlist:
        failures.append(f"{len(only_def)} DEF instances are not in the netlist"
                        + (f" (first {sorted(only_def)[0]})" if only_def else "")
                        + f", {len(only_netlist)} netlist instances not in the DEF"
                        + (f" (first {sorted(only_netlist)[0]})" if only_netlist else ""))
    if not names:
        failures.insert(0, "no spare cells to compare")
    report.result("netlist", failures, f"{len(names)} spares and ties with the same cell types and nets in the "
                                       f"netlist and the DEF, {len(logic)} instances in both")


def read_used(path):
    """Spares that a metal-only change took into the logic, one name a line."""
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if len(set(names)) != len(names):
        raise InputError(f"{path} names a spare twice")
    return names


def check_used(report, layout, masters, used):
    """Each spare named as used is a spare of the mix, drives a net and has
    no input left on a tie cell."""
    failures = []
    pins, doubled = spare_pins(layout, [name for name in used if name in layout.components])
    failures.extend(doubled)
    for name in used:
        match = GROUP_NAME.match(name)
        if not match or match.group(2) not in SPARE_ROLES:
            failures.append(f"{name} is named as used and is no spare of the mix")
            continue
        if name not in layout.components:
            failures.append(f"{name} is named as used and is not in the DEF")
            continue
        master = masters[layout.components[name][0]]
        outputs = master.signal_pins("OUTPUT")
        if not any(pin in pins[name] and len(layout.nets[pins[name][pin]]) > 1 for pin in outputs):
            failures.append(f"{name} is named as used and drives nothing")
        for pin in master.signal_pins("INPUT"):
            net = pins[name].get(pin)
            if net is None:
                failures.append(f"{name} is named as used and its input {pin} is open")
                continue
            ties = [instance for instance, driver_pin in layout.nets[net]
                    if instance in layout.components and layout.components[instance][0] in TIE_CELLS]
            if ties:
                failures.append(f"{name} is named as used and its input {pin} is still tied by {ties[0]}")
    report.result("used", failures, f"{len(used)} spares in use, each driving a net with no input tied")


def read_dont_touch(path, top):
    """Dont-touch flags that scripts/spare_dont_touch.tcl read from the routed database."""
    instances, nets, design, end = {}, {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if end is not None:
                raise InputError(f"{path}:{number}: a line after the end line")
            if fields[0] == "design" and len(fields) == 2 and design is None:
                design = fields[1]
            elif fields[0] in ("instance", "net") and len(fields) == 3 and fields[2] in ("0", "1"):
                (instances if fields[0] == "instance" else nets)[fields[1]] = fields[2] == "1"
            elif fields[0] == "end" and len(fields) == 3 and fields[1].isdigit() and fields[2].isdigit():
                end = (int(fields[1]), int(fields[2]))
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if design != top:
        raise InputError(f"{path} is of design {design}, not {top}")
    if end != (len(instances), len(nets)):
        raise InputError(f"{path} has {len(instances)} instances and {len(nets)} nets, "
                         f"and its end line {'is missing' if end is None else 'says ' + ' and '.join(map(str, end))}")
    return instances, nets


def tie_net_names(pins):
    """Signal nets on the pins of the spares and ties."""
    return {net for name in pins for net in pins[name].values()}


def check_dont_touch(report, spares, ties, tie_nets, flags):
    instances, nets = flags
    failures = []
    for name in sorted(spares + ties):
        if name not in instances:
            failures.append(f"{name} is not in the database's list")
        elif not instances[name]:
            failures.append(f"{name} has no dont_touch in the database")
    for net in sorted(tie_nets):
        if net not in nets:
            failures.append(f"net {net} is not in the database's list")
        elif not nets[net]:
            failures.append(f"net {net} has no dont_touch in the database")
    report.result("dont_touch", failures,
                  f"{len(spares) + len(ties)} spares and ties and {len(tie_nets)} tie nets are dont_touch "
                  f"in the routed database")


def read_verilog(path, top):
    if not os.path.isfile(path):
        raise InputError(f"no netlist {path}")
    start = time.time()
    try:
        cells = scan_chains.read_netlist(path, top)
    except SystemExit:
        raise InputError(f"no module {top} in {path}")
    print(f"check-spares: read {path}, {len(cells)} cells in {time.time() - start:.1f} s")
    return {plain(name): value for name, value in cells.items()}


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose cells are counted")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells and the macros")
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--dont-touch", required=True,
                        help="dont_touch flags of the spares and their nets, from scripts/spare_dont_touch.tcl")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--used", help="spares that a metal-only change took into the logic, one name a line")
    parser.add_argument("--pending", help="pending list, whose row spares_distance may list cells out of reach")
    parser.add_argument("--distance", type=float, default=200.0,
                        help="Manhattan reach, um, from a logic cell to every cell of a group")
    parser.add_argument("--halo", type=float, default=10.0,
                        help="um kept clear around every macro, the width of the hard placement blockage "
                             "that flow/macro_place.tcl puts around each SRAM (MACRO_PLACE_HALO in "
                             "flow/config.mk)")
    args = parser.parse_args()

    # Read the libraries, the layout and both netlists
    try:
        start = time.time()
        masters = read_lefs(args.lef)
        print(f"check-spares: read {len(args.lef)} LEFs, {len(masters)} cells")
        print(f"check-spares: reading {args.def_file}")
        layout = read_def(args.def_file)
        print(f"check-spares: read {len(layout.components)} components, {len(layout.rows)} rows, "
              f"{len(layout.nets)} nets in {time.time() - start:.1f} s")
        if layout.design != args.top:
            raise InputError(f"the DEF is of design {layout.design}, not {args.top}")
        unknown = sorted({component[0] for component in layout.components.values()} - set(masters))
        if unknown:
            raise InputError(f"{len(unknown)} cell types of the DEF are in no LEF, first {unknown[0]}")
        cells = read_verilog(args.netlist, args.top)
        unknown = sorted({master for master, _pins in cells.values()} - set(masters))
        if unknown:
            raise InputError(f"{len(unknown)} cell types of the netlist are in no LEF, first {unknown[0]}")
        synth_cells = len(read_verilog(args.synth, args.top))
        flags = read_dont_touch(args.dont_touch, args.top)
        used = read_used(args.used) if args.used else []
        pending = read_pending(args.pending, "spares_distance") if args.pending else None
    except (InputError, OSError, ValueError) as error:
        print(f"check-spares: FAIL, cannot read the inputs: {error}")
        return 2

    spares, ties, macros, logic = classify(layout, masters, set(used))
    print(f"check-spares: {len(spares)} spares, {len(ties)} spare ties, {counted(len(macros), 'macro')}, "
          f"{len(logic)} logic cells")
    spare_names = spares + ties
    def_pins, doubled = spare_pins(layout, spare_names)

    # Run every check, and fail at the end if any failed
    report = Report()
    check_count(report, spares, synth_cells, args.synth)
    complete = check_mix(report, layout, spares, ties, set(used))
    check_distance(report, layout, masters, complete, logic, args.distance, pending)
    check_macros(report, layout, masters, spares, ties, macros, args.halo)
    check_ties(report, layout, masters, spares, ties, def_pins, doubled)
    check_chain(report, masters, cells, spare_names, args.chains)
    check_clock(report, layout, masters, cells, spare_names, def_pins)
    check_placed(report, layout, masters, spares, ties)
    check_netlist(report, layout, masters, cells, spares, ties, def_pins, set(used))
    check_dont_touch(report, spares, ties, tie_net_names(def_pins), flags)
    if used:
        check_used(report, layout, masters, used)

    failed = [check for check, passed in report.results if not passed]
    elapsed = time.time() - start
    if failed:
        print(f"check-spares: FAIL, {len(failed)} of {len(report.results)} checks fail ({', '.join(failed)}), "
              f"{elapsed:.1f} s")
        return 1
    print(f"check-spares: PASS, {len(report.results)} checks, {len(complete)} groups of {len(SPARE_ROLES)} spares, "
          f"{elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
