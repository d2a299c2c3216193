#!/usr/bin/env python3
"""Spare cell plan"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Cells of one group, largest first, with their inputs
GROUP = [
    ("dff", "sg13g2_dfrbp_1", ["D", "CLK", "RESET_B"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("xor2", "sg13g2_xor2_1", ["A", "B"]),
    ("buf4", "sg13g2_buf_4", ["A"]),
    ("aoi21", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("nand2_a", "sg13g2_nand2_1", ["A", "B"]),
    ("nand2_b", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2_a", "sg13g2_nor2_1", ["A", "B"]),
    ("nor2_b", "sg13g2_nor2_1", ["A", "B"]),
    ("inv_a", "sg13g2_inv_1", ["A"]),
    ("inv_b", "sg13g2_inv_1", ["A"]),
]
TIES = [("tie_a", "sg13g2_tielo"), ("tie_b", "sg13g2_tielo"), ("tie_c", "sg13g2_tielo")]
TIE_OUTPUT = "L_LO"
TIE_FANOUT = 8
FILLER = re.compile(r"sg13g2_(fill|decap)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$")


def fail(message):
    print(f"plan: FAIL {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    units = None
    rows = []
    cells = []
    blockages = []
    metal1 = defaultdict(list)
    section = None
    net = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"name": words[1], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells.append((name, master, int(x), int(y), orient))
            elif section == "blockages":
                if "PLACEMENT RECT" in line and "SOFT" not in line:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    blockages.append(tuple(numbers[-4:]))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                if "Metal1" not in stripped and "Via1" not in stripped:
                    continue
                words = stripped.split()
                layer = words[1] if words[0] in ("NEW", "+") and len(words) > 1 else None
                if words[0] == "+" and len(words) > 2:
                    layer = words[2]
                points = []
                previous = None
                for x_text, y_text in point.findall(stripped):
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    previous = (x, y)
                    points.append(previous)
                if not points:
                    continue
                if layer == "Metal1":
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    if "RECT" in words:
                        numbers = [int(value) for value in re.findall(r"-?\d+", stripped.split("RECT")[1])]
                        box = (points[0][0] + numbers[0], points[0][1] + numbers[1],
                               points[0][0] + numbers[2], points[0][1] + numbers[3])
                    else:
                        box = (min(xs) - 150, min(ys) - 150, max(xs) + 150, max(ys) + 150)
                    metal1[net].append(box)
                if any(word.startswith("Via1") for word in words):
                    x, y = points[-1]
                    metal1[net].append((x - 300, y - 300, x + 300, y + 300))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return units, rows, cells, blockages, metal1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Place spare cell groups on the fill of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="plan for the ECO script")
    parser.add_argument("--columns", type=int, default=25)
    parser.add_argument("--rows", type=int, default=7)
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan, cell centre to every cell of a group")
    parser.add_argument("--reach-margin", type=float, default=10.0, help="um kept under the reach by the plan")
    parser.add_argument("--window", type=float, default=40.0, help="um searched round a group's place")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    for _, master, _ in GROUP:
        if master not in sizes:
            fail(f"{master} is in no LEF")
    print(f"plan: reading {args.def_file}")
    units, rows, cells, blockages, metal1 = read_def(args.def_file)
    print(f"plan: {len(cells)} placed cells, {len(rows)} rows, {len(blockages)} hard blockages, "
          f"{len(metal1)} signal nets on Metal1 or Via1")

    def um(value):
        return value / units

    # Keep-outs: macros and their halos, as the hard placement blockages
    keepouts = list(blockages)
    for name, master, x, y, _ in cells:
        if master in blocks:
            width, height = sizes[master]
            keepouts.append((x, y, x + round(width * units), y + round(height * units)))

    # Runs of abutting fill and decoupling cells in each row
    row_at = {}
    for row in rows:
        row_at.setdefault(row["y"], row)
    fillers = defaultdict(list)
    logic = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
        width = round(sizes[master][0] * units)
        height = round(sizes[master][1] * units)
        if FILLER.match(master):
            fillers[y].append((x, x + width, name, orient))
        elif master not in blocks and not PHYSICAL.match(master):
            logic.append((x + width / 2, y + height / 2))
    row_height = round(sizes[GROUP[0][1]][1] * units)
    runs = []
    for y, items in fillers.items():
        items.sort()
        start = None
        for x0, x1, name, orient in items:
            if start is not None and x0 == end:
                members.append((x0, x1, name))
                end = x1
                continue
            if start is not None:
                runs.append({"y": y, "x0": start, "x1": end, "orient": run_orient, "members": members})
            start, end, run_orient, members = x0, x1, orient, [(x0, x1, name)]
        if start is not None:
            runs.append({"y": y, "x0": start, "x1": end, "orient": run_orient, "members": members})
    runs = [run for run in runs
            if not any(overlaps((run["x0"], run["y"], run["x1"], run["y"] + row_height), box) for box in keepouts)]
    for run in runs:
        run["free"] = [(run["x0"], run["x1"])]
    print(f"plan: {len(runs)} runs of fill and decoupling cells outside the macros and halos")

    # Signal Metal1 and Via1 by row, which a spare must not land on
    blocked = defaultdict(list)
    first_row = min(row["y"] for row in rows)
    for boxes in metal1.values():
        for box in boxes:
            low = (box[1] - first_row) // row_height
            high = (box[3] - first_row) // row_height
            for index in range(low, high + 1):
                blocked[first_row + index * row_height].append(box)
    runs_by_row = defaultdict(list)
    for run in runs:
        runs_by_row[run["y"]].append(run)
    site = rows[0]["step"]
    row_origin = {row["y"]: row["x"] for row in rows}

    def clear(y, x0, x1):
        inner = (x0 + 1, y + 200, x1 - 1, y + row_height - 200)
        return not any(overlaps(inner, box) for box in blocked[y])

    def best_slot(width, target_x, target_y, window):
        best = None
        for y, row_runs in runs_by_row.items():
            dy = abs(y + row_height / 2 - target_y)
            if dy > window:
                continue
            origin = row_origin.get(y, 0)
            for run in row_runs:
                for index, (a, b) in enumerate(run["free"]):
                    if b - a < width or b < target_x - window - width or a > target_x + window:
                        continue
                    ideal = min(max(target_x - width / 2, a), b - width)
                    ideal = origin + round((ideal - origin) / site) * site
                    for step in range(0, (b - a) // site + 1):
                        found = None
                        for x in (ideal - step * site, ideal + step * site):
                            if a <= x and x + width <= b and clear(y, x, x + width):
                                found = x
                                break
                        if found is not None:
                            cost = abs(found + width / 2 - target_x) + dy
                            if best is None or cost < best[0]:
                                best = (cost, run, index, found, y)
                            break
        return best

    def take(run, index, x, width):
        a, b = run["free"][index]
        pieces = [(a, x), (x + width, b)]
        run["free"][index:index + 1] = [piece for piece in pieces if piece[1] > piece[0]]

    def place_group(number, target_x, target_y, wide=False):
        for scale in ((1, 2, 3) if wide else (1,)):
            group = try_group(number, target_x, target_y, round(scale * args.window * units))
            if group is not None:
                return group
        return None

    def try_group(number, target_x, target_y, window):
        placed = []
        for role, master, _ in GROUP + [(role, master, []) for role, master in TIES]:
            width = round(sizes[master][0] * units)
            slot = best_slot(width, target_x, target_y, window)
            if slot is None:
                for run, index, x, width, free in reversed(placed):
                    run["free"] = free
                return None
            _, run, index, x, y = slot
            placed.append((run, index, x, width, list(run["free"])))
            take(run, index, x, width)
            placed[-1] = placed[-1] + (role, master, y, run["orient"])
        return [{"name": f"spare_g{number:03d}_{item[5]}", "master": item[6], "x": item[2], "y": item[7],
                 "orient": item[8], "width": item[3], "run": item[0]} for item in placed]

    # Groups on a grid over the core, then more where logic is still out of reach
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + row_height)
    pitch_x = (core[2] - core[0]) / args.columns
    pitch_y = (core[3] - core[1]) / args.rows
    print(f"plan: grid of {args.columns} x {args.rows}, pitch {um(pitch_x):.1f} x {um(pitch_y):.1f} um")
    groups = []
    for row_index in range(args.rows):
        for column in range(args.columns):
            target_x = core[0] + (column + 0.5) * pitch_x
            target_y = core[1] + (row_index + 0.5) * pitch_y
            group = place_group(len(groups), target_x, target_y)
            if group is None:
                print(f"plan: no room within {args.window} um of ({um(target_x):.1f}, {um(target_y):.1f}), "
                      "left to the reach pass")
                continue
            groups.append(group)

    reach = round((args.reach - args.reach_margin) * units)
    bucket = round(args.reach * units)

    def out_of_reach():
        index = defaultdict(list)
        for number, group in enumerate(groups):
            centres = [(cell["x"] + cell["width"] / 2, cell["y"] + row_height / 2) for cell in group]
            middle_x = sum(c[0] for c in centres) / len(centres)
            middle_y = sum(c[1] for c in centres) / len(centres)
            index[(int(middle_x // bucket), int(middle_y // bucket))].append(centres)
        missing = []
        for x, y in logic:
            key_x, key_y = int(x // bucket), int(y // bucket)
            covered = False
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for centres in index.get((key_x + dx, key_y + dy), []):
                        if max(abs(x - cx) + abs(y - cy) for cx, cy in centres) <= reach:
                            covered = True
                            break
                    if covered:
                        break
                if covered:
                    break
            if not covered:
                missing.append((x, y))
        return missing

    for attempt in range(50):
        missing = out_of_reach()
        print(f"plan: {len(groups)} groups, {len(missing)} logic cells out of reach")
        if not missing:
            break
        target_x, target_y = missing[0]
        group = place_group(len(groups), target_x, target_y, wide=True)
        if group is None:
            fail(f"no room for a group near the logic cell at ({um(target_x):.1f}, {um(target_y):.1f})")
        groups.append(group)
    else:
        fail("logic cells still out of reach after 50 added groups")

    # Fill and decoupling cells that the spares replace
    removed = set()
    for group in groups:
        for cell in group:
            for x0, x1, name in cell["run"]["members"]:
                if x0 < cell["x"] + cell["width"] and cell["x"] < x1:
                    removed.add(name)

    # Write the plan
    with open(args.out, "w") as plan:
        for name in sorted(removed):
            plan.write(f"remove {name}\n")
        for number, group in enumerate(groups):
            by_role = {cell["name"].split("_", 2)[2]: cell for cell in group}
            for cell in group:
                plan.write(f"place {cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}\n")
            loads = [(f"spare_g{number:03d}_{role}", pin) for role, _, pins in GROUP for pin in pins]
            for tie_index, (tie_role, _) in enumerate(TIES):
                tie = f"spare_g{number:03d}_{tie_role}"
                share = loads[tie_index * TIE_FANOUT:(tie_index + 1) * TIE_FANOUT]
                if not share:
                    fail(f"{tie} drives nothing")
                net = f"spare_g{number:03d}_low_{tie_role.split('_')[1]}"
                plan.write(f"connect {tie} {TIE_OUTPUT} {net}\n")
                for inst, pin in share:
                    plan.write(f"connect {inst} {pin} {net}\n")
            if len(loads) > TIE_FANOUT * len(TIES):
                fail(f"group {number} has {len(loads)} inputs for {len(TIES)} ties")
    spare_count = len(groups) * len(GROUP)
    print(f"plan: {len(groups)} groups, {spare_count} spare cells and {len(groups) * len(TIES)} ties, "
          f"{len(removed)} fill and decoupling cells replaced, {len(logic)} logic cells within "
          f"{args.reach - args.reach_margin:.0f} um of a group")
    print(f"plan: wrote {args.out}")


if __name__ == "__main__":
    main()
