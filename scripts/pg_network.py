#!/usr/bin/env python3
"""Supply network of the ir solver, solved again"""

import argparse
import bisect
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_check  # noqa: E402
from em_check import InputError, fail_input  # noqa: E402

# The check fails with "cannot run" where these are missing, as in CI
try:
    import numpy as np
    from scipy import sparse
    from scipy.sparse import csgraph, linalg
except ImportError as error:
    np = None
    MISSING = str(error)

NODE_NAME = re.compile(r"^(Node|ITermNode|BPinNode)_(\S+)_(-?\d+)_(-?\d+)$")
SINK_NOTE = re.compile(r"^\*\s*Sink for (\S+)")
DECK_COMMANDS = (".OPTION", ".OP", ".SAVE", ".END")
SHOWN = 10


# Deck

def read_deck(path):
    """Resistors, current sinks and voltage feeds of a deck of write_pg_spice."""
    try:
        file = open(path)
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    deck = {"path": path, "index": {}, "names": [], "first": [], "second": [], "ohms": [], "sinks": [],
            "feeds": [], "unread": []}
    index = deck["index"]
    names = deck["names"]

    def node(name, line):
        found = index.get(name)
        if found is None:
            if not NODE_NAME.match(name):
                deck["unread"].append((line, f"node name {name}"))
            found = index[name] = len(names)
            names.append(name)
        return found

    label = None
    with file:
        for line, text in enumerate(file, 1):
            text = text.strip()
            if not text:
                continue
            if text.startswith("*"):
                match = SINK_NOTE.match(text)
                label = match.group(1) if match else None
                continue
            words = text.split()
            kind = words[0][0].upper()
            try:
                if kind == "R" and len(words) == 4 and words[3].upper().startswith("R="):
                    ohms = float(words[3][2:])
                    if not ohms > 0.0 or math.isinf(ohms):
                        deck["unread"].append((line, f"resistance of {words[0]} is {words[3][2:]}"))
                        continue
                    deck["first"].append(node(words[1], line))
                    deck["second"].append(node(words[2], line))
                    deck["ohms"].append(ohms)
                elif kind in "IV" and len(words) == 5 and words[2] == "0" and words[3].upper() == "DC":
                    value = float(words[4])
                    if math.isnan(value) or math.isinf(value):
                        raise ValueError(words[4])
                    if kind == "I":
                        deck["sinks"].append((node(words[1], line), value, label))
                    else:
                        deck["feeds"].append((node(words[1], line), value))
                elif words[0].upper() in DECK_COMMANDS:
                    pass
                else:
                    deck["unread"].append((line, text[:80]))
            except ValueError:
                deck["unread"].append((line, text[:80]))
            label = None
    return deck


def node_place(name, units):
    """Kind, layer and place in um of a node of the deck."""
    kind, layer, x, y = NODE_NAME.match(name).groups()
    return kind, layer, int(x) / units, int(y) / units


def check_deck(net, deck):
    """Fail a deck that cannot be solved: unread lines, no resistor, sink or feed, or nodes with no path to a feed."""
    path = deck["path"]
    if deck["unread"]:
        line, text = deck["unread"][0]
        fail_input(path, f"{len(deck['unread'])} lines not read, the first at line {line}: {text}")
    if not deck["ohms"]:
        fail_input(path, f"holds no resistor of {net}")
    if not deck["sinks"]:
        fail_input(path, f"holds no current sink of {net}")
    if not deck["feeds"]:
        fail_input(path, f"holds no voltage source feeding {net}")
    volts = {value for _, value in deck["feeds"]}
    if len(volts) != 1:
        fail_input(path, f"feeds {net} at {len(volts)} voltages: {', '.join(f'{value:g}' for value in sorted(volts))}")

    count = len(deck["names"])
    first = np.array(deck["first"])
    second = np.array(deck["second"])
    graph = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count))
    _, component = csgraph.connected_components(graph, directed=False)
    fed = np.zeros(component.max() + 1, dtype=bool)
    fed[component[[node for node, _ in deck["feeds"]]]] = True
    floating = np.flatnonzero(~fed[component])
    if len(floating):
        name = deck["names"][floating[0]]
        fail_input(path, f"{len(floating)} nodes of {net} have no path to a feed, such as {name}")


def solve(count, first, second, conductance, fixed, volts, injections):
    """Node voltages of a resistor network with some nodes held at given voltages, for each column of injections."""
    laplacian = sparse.coo_matrix(
        (np.concatenate([conductance, conductance, -conductance, -conductance]),
         (np.concatenate([first, second, first, second]), np.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    free = np.ones(count, dtype=bool)
    free[fixed] = False
    held = np.zeros(count)
    held[fixed] = volts
    inner = laplacian[free][:, free].tocsc()
    coupling = laplacian[free][:, ~free] @ held[~free]
    factor = linalg.splu(inner, permc_spec="MMD_AT_PLUS_A")
    results = []
    for injection in injections:
        voltages = held.copy()
        voltages[free] = factor.solve(injection[free] - coupling)
        results.append(voltages)
    return results, laplacian


def solve_links(net, count, first, second, conductance, feeds, volts, injections, failures):
    """Voltages of the nodes that the links join, the others left at nan, for each set of injected currents."""
    used = np.zeros(count, dtype=bool)
    used[first] = True
    used[second] = True
    used[feeds] = True
    for injection in injections:
        if np.any(injection[~used]):
            fail_input(net, "a current is drawn at a node with no resistor")
    number = -np.ones(count, dtype=int)
    number[used] = np.arange(used.sum())
    held = number[feeds]
    found, laplacian = solve(int(used.sum()), number[first], number[second], conductance, held,
                             np.full(len(held), volts), [injection[used] for injection in injections])
    results = []
    for injection, voltages in zip(injections, found):
        total = abs(injection.sum())
        fed = abs((laplacian @ voltages)[held].sum())
        if abs(fed - total) > 1e-6 * total:
            failures.append(f"{net}: the feeds of the layout network take {fed * 1e3:.4f} mA of the cells' "
                            f"{total * 1e3:.4f} mA")
        full = np.full(count, np.nan)
        full[used] = voltages
        results.append(full)
    return results


# Layout

def read_special(path, net):
    """Distance units and the special wiring text of a net, read up to the end of SPECIALNETS."""
    units = None
    statement = []
    found = None
    section = False
    try:
        file = open(path)
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    with file:
        for text in file:
            stripped = text.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
            if stripped.startswith("SPECIALNETS"):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END SPECIALNETS"):
                break
            if not statement and not stripped.startswith("-"):
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if text.split()[1] == net:
                    found = text
    if units is None:
        fail_input(path, "no UNITS DISTANCE MICRONS")
    if found is None:
        fail_input(path, f"no special net {net}")
    return units, found


def read_rails(path, net, layers):
    """Rails of a net: its horizontal wires on its lowest layer that has such wires, joined where they touch."""
    units, text = read_special(path, net)
    wires, _ = em_check.parse_special(text, units, path)
    horizontal = [(layer, width, start, end) for layer, width, start, end in wires
                  if start[1] == end[1] and start[0] != end[0] and layers.get(layer, {}).get("type") == "ROUTING"]
    if not horizontal:
        fail_input(path, f"special net {net} has no horizontal wire on a routing layer")
    layer = min({wire[0] for wire in horizontal}, key=lambda name: layers[name]["order"])
    spans = {}
    for wire_layer, width, start, end in horizontal:
        if wire_layer == layer:
            spans.setdefault((start[1], width), []).append((min(start[0], end[0]), max(start[0], end[0])))
    rails = []
    for (y, width), pieces in sorted(spans.items()):
        pieces.sort()
        merged = [list(pieces[0])]
        for low, high in pieces[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        rails += [{"y": y, "width": width, "span": tuple(piece)} for piece in merged]
    return units, layer, rails


class RailFinder:
    """The rail whose wire holds a point."""

    def __init__(self, rails):
        self.rails = sorted(range(len(rails)), key=lambda index: rails[index]["y"])
        self.ys = [rails[index]["y"] for index in self.rails]
        self.all = rails
        self.reach = max(rail["width"] for rail in rails) / 2
        steps = [high - low for low, high in zip(sorted(set(self.ys)), sorted(set(self.ys))[1:])]
        self.pitch = min(steps) if steps else 2 * self.reach

    def nearest(self, x, y):
        """The rail nearest in y whose span holds x, within half the least pitch of two rails."""
        low = bisect.bisect_left(self.ys, y - self.pitch / 2)
        high = bisect.bisect_right(self.ys, y + self.pitch / 2)
        found = []
        for position in range(low, high):
            left, right = self.all[self.rails[position]]["span"]
            if left - 1e-4 <= x <= right + 1e-4:
                found.append((abs(y - self.ys[position]), self.rails[position]))
        return min(found)[1] if found else None

    def find(self, x, y, margin=1e-4):
        low = bisect.bisect_left(self.ys, y - self.reach - margin)
        high = bisect.bisect_right(self.ys, y + self.reach + margin)
        for position in range(low, high):
            rail = self.all[self.rails[position]]
            if abs(y - rail["y"]) <= rail["width"] / 2 + margin \
                    and rail["span"][0] - margin <= x <= rail["span"][1] + margin:
                return self.rails[position]
        return None


# Checks

def check_layout(signoff, layout):
    """The DEF must be one that the sign-off run read."""
    path = f"{signoff}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail_input(path, f"not readable ({error.strerror})")
    except json.JSONDecodeError as error:
        fail_input(path, f"not JSON ({error})")
    digests = {digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    ours = em_check.file_digest(layout)
    if ours not in digests:
        fail_input(path, f"names {len(digests)} DEF files among its inputs, and {layout} (sha {ours[:8]}) is none "
                         f"of them")
    print(f"pg_network: {layout} (sha {ours[:8]}) is the DEF that {path} read")


def read_solver_currents(path, deck, units):
    """The solver's current of each resistor pair in its current file, by the deck's node numbers."""
    pairs = {}
    missing = []
    rows = 0
    for line, row in em_check.read_rows(path, em_check.CURRENT_HEADER):
        try:
            ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            current = abs(float(row[6]))
        except ValueError:
            fail_input(path, f"line {line} not read: {','.join(row)}")
        rows += 1
        found = []
        for layer, x, y in ends:
            name = f"Node_{layer}_{round(x * units)}_{round(y * units)}"
            found.append(deck["index"].get(name))
        if None in found:
            missing.append(line)
            continue
        key = (min(found), max(found))
        pairs[key] = pairs.get(key, 0.0) + current
    if missing:
        fail_input(path, f"{len(missing)} of {rows} rows join nodes that are not in {deck['path']}, the first at "
                         f"line {missing[0]}, so the file is not of this network")
    if not pairs:
        fail_input(path, "holds no row")
    return pairs


def reproduce(net, deck, places, rail_layer, voltages, currents, signoff, units, args):
    """Compare the solved network with the solver's current and voltage files."""
    failures = []
    pairs = read_solver_currents(f"{signoff}/ir/{net}.current.csv", deck, units)
    first, second = deck["first_array"], deck["second_array"]
    mine = {}
    for index in range(len(first)):
        key = (min(first[index], second[index]), max(first[index], second[index]))
        if key in pairs:
            mine[key] = mine.get(key, 0.0) + currents[index]

    def rail_piece(key):
        one, two = places[key[0]], places[key[1]]
        return one[1] == rail_layer and two[1] == rail_layer and one[3] == two[3] and one[2] != two[2]

    solver_worst = max((value, key) for key, value in pairs.items() if rail_piece(key))
    own_worst = max((value, key) for key, value in mine.items() if rail_piece(key))

    # Take each difference against the row's own current or the worst rail segment, whichever is larger, since
    # the file keeps four digits of every current
    scale = solver_worst[0]
    spread, largest, largest_key = max((abs(mine[key] - value) / max(value, scale) * 100, abs(mine[key] - value), key)
                                       for key, value in pairs.items())
    rail_largest = max(abs(mine[key] - value) for key, value in pairs.items() if rail_piece(key))

    def where(key):
        one, two = places[key[0]], places[key[1]]
        if one[1] == two[1] and one[3] == two[3]:
            return f"({min(one[2], two[2]):.3f} to {max(one[2], two[2]):.3f}, {one[3]:.2f}) on {one[1]}"
        return f"({one[2]:.3f}, {one[3]:.3f}) on {one[1]} to ({two[2]:.3f}, {two[3]:.3f}) on {two[1]}"

    gap = abs(own_worst[0] - solver_worst[0]) / scale * 100
    print(f"pg_network: {net}: {len(pairs)} resistor pairs in the solver's current file, every one in the deck")
    print(f"pg_network: {net}: worst {rail_layer} rail segment: the solver {solver_worst[0] * 1e6:.2f} uA at "
          f"{where(solver_worst[1])}, solved again {own_worst[0] * 1e6:.2f} uA at {where(own_worst[1])}, "
          f"{gap:.3f} % apart (at most {args.tolerance} %) {'FAIL' if gap > args.tolerance else 'ok'}")
    print(f"pg_network: {net}: largest difference of a current {spread:.3f} % of the larger of its own and the worst "
          f"rail segment (at most {args.tolerance} %), {largest * 1e6:.3f} uA at {where(largest_key)} "
          f"{'FAIL' if spread > args.tolerance else 'ok'}; on the {rail_layer} rails at most "
          f"{rail_largest * 1e6:.3f} uA")
    if gap > args.tolerance:
        failures.append(f"{net}: the deck solved again gives {own_worst[0] * 1e6:.2f} uA on its worst rail segment, "
                        f"the solver {solver_worst[0] * 1e6:.2f} uA, {gap:.3f} % apart")
    if spread > args.tolerance:
        failures.append(f"{net}: a current of the deck solved again is {largest * 1e6:.3f} uA from the solver's at "
                        f"{where(largest_key)}, {spread:.3f} % of the larger of its own and the worst rail segment")

    # Compare the cells' voltages
    path = f"{signoff}/ir/{net}.voltage.csv"
    feed = deck["feeds"][0][1]
    missing = []
    differences = []
    drops = []
    for line, row in em_check.read_rows(path, em_check.VOLTAGE_HEADER):
        try:
            name = f"ITermNode_{row[2]}_{round(float(row[3]) * units)}_{round(float(row[4]) * units)}"
            voltage = float(row[5])
        except ValueError:
            fail_input(path, f"line {line} not read: {','.join(row)}")
        node = deck["index"].get(name)
        if node is None:
            missing.append(row[0])
            continue
        differences.append((abs(voltages[node] - voltage), row[0]))
        drops.append(abs(voltage - feed))
    if missing:
        fail_input(path, f"{len(missing)} cells have no node in {deck['path']}, such as {missing[0]}")
    if not differences:
        fail_input(path, "holds no cell")
    difference, cell = max(differences)
    worst_drop = max(drops)
    share = difference / worst_drop * 100 if worst_drop else 0.0
    verdict = "FAIL" if share > args.tolerance else "ok"
    print(f"pg_network: {net}: {len(differences)} cells' voltages: largest difference {difference * 1e6:.2f} uV at "
          f"{cell}, {share:.3f} % of the worst drop of {worst_drop * 1e3:.3f} mV (at most {args.tolerance} %) "
          f"{verdict}")
    if share > args.tolerance:
        failures.append(f"{net}: the voltage of {cell} solved again is {difference * 1e6:.2f} uV from the solver's, "
                        f"{share:.3f} % of the worst drop")
    return failures, solver_worst


def show_mesh(net, deck, places, rail_layer, rails, finder, sheet, args):
    """The solver's pieces along the rails that are diagonal or far over their sheet resistance, and a count of its
    pieces in the cells' pin shapes."""
    first, second, ohms = deck["first_array"], deck["second_array"], deck["ohms_array"]
    pieces = diagonal = under = 0
    pin_pieces = pin_diagonal = 0
    rows = []
    near = []
    figures = []
    spans = {}
    points = {}
    for node, place in enumerate(places):
        if place[0] == "Node" and place[1] == rail_layer:
            rail = finder.find(place[2], place[3])
            if rail is not None:
                points.setdefault(rail, set()).add(place[2])
    for index in range(len(first)):
        one, two = places[first[index]], places[second[index]]
        if one[0] != "Node" or two[0] != "Node" or one[1] != rail_layer or two[1] != rail_layer:
            continue
        slanted = one[2] != two[2] and one[3] != two[3]
        rail = finder.find(one[2], one[3])
        close = args.near and any(math.hypot(place[2] - args.near[0], place[3] - args.near[1]) <= 1.0
                                  for place in (one, two))
        if rail is None or rail != finder.find(two[2], two[3]):
            pin_pieces += 1
            pin_diagonal += slanted
            if close:
                near.append((0.0, slanted, index, None))
            continue
        pieces += 1
        diagonal += slanted
        spans.setdefault(rail, []).append((min(one[2], two[2]), max(one[2], two[2])))
        length = math.hypot(two[2] - one[2], two[3] - one[3])
        figure = sheet * length / rails[rail]["width"]
        if not slanted and length > 0.0:
            figures.append(ohms[index] * rails[rail]["width"] / length)
        ratio = ohms[index] / figure if figure > 0.0 else math.inf
        under += ratio < 1.0 / args.mesh_factor
        if slanted or ratio > args.mesh_factor:
            rows.append((ratio, slanted, index, figure))
        if close:
            near.append((ratio, slanted, index, figure))
    over = [row for row in rows if row[0] > args.mesh_factor]
    figures.sort()

    # Find the gaps between neighbouring nodes of a rail that no piece along the rail spans
    gaps = []
    for rail, xs in points.items():
        covered = sorted(spans.get(rail, []))
        merged = []
        for low, high in covered:
            if merged and low <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        starts = [low for low, _ in merged]
        xs = sorted(xs)
        for left, right in zip(xs, xs[1:]):
            middle = (left + right) / 2
            position = bisect.bisect_right(starts, middle) - 1
            if position < 0 or merged[position][1] < middle:
                gaps.append((right - left, left, right, rails[rail]["y"]))
    median = figures[len(figures) // 2] if figures else float("nan")
    print(f"pg_network: {net}: {pieces} {rail_layer} pieces of the solver's mesh along the rails (both nodes on one "
          f"rail): {diagonal} diagonal, {len(over)} over {args.mesh_factor:g} times the sheet resistance of their "
          f"length on the rail's width ({sheet:g} ohm a square, tech LEF), {under} under 1/{args.mesh_factor:g} of "
          f"it; the straight ones give {median:.4g} ohm a square at the median")
    print(f"pg_network: {net}: {pin_pieces} more {rail_layer} pieces with a node off the rails, in the cells' pin "
          f"shapes, {pin_diagonal} of them diagonal")
    if gaps:
        gaps.sort(reverse=True)
        print(f"pg_network: {net}: {len(gaps)} gaps between neighbouring rail nodes, {sum(gap[0] for gap in gaps):.2f} "
              f"um in all, are spanned by no piece along the rail, only through the pin shapes; the longest:")
        for length, left, right, y in gaps[:5]:
            print(f"pg_network: {net}:   ({left:.3f} to {right:.3f}, {y:.2f}), {length:.3f} um")
    else:
        print(f"pg_network: {net}: every gap between neighbouring rail nodes is spanned by a piece along the rail")

    def row_text(ratio, slanted, index, figure):
        one, two = places[first[index]], places[second[index]]
        kind = "diagonal" if slanted else "straight"
        figure_text = "in a pin shape" if figure is None else f"sheet figure {figure:.4g} ohm ({ratio:.3g} x)"
        return (f"pg_network: {net}:   {deck['names'][first[index]]} ({one[2]:.3f}, {one[3]:.3f}) to "
                f"{deck['names'][second[index]]} ({two[2]:.3f}, {two[3]:.3f}), {kind}, {ohms[index]:.4g} ohm, "
                f"{figure_text}")

    if rows:
        print(f"pg_network: {net}: the {min(SHOWN, len(rows))} pieces along the rails farthest over their sheet "
              f"figure:")
        for row in sorted(rows, key=lambda row: (row[0], row[2]), reverse=True)[:SHOWN]:
            print(row_text(*row))
    else:
        print(f"pg_network: {net}: no {rail_layer} piece along the rails is diagonal or over "
              f"{args.mesh_factor:g} times its sheet figure")
    if args.near:
        print(f"pg_network: {net}: {len(near)} {rail_layer} pieces with a node within 1 um of "
              f"({args.near[0]:.2f}, {args.near[1]:.2f}):")
        for row in sorted(near, key=lambda row: (places[first[row[2]]][2], row[2])):
            print(row_text(*row))


def layout_solve(net, deck, places, rail_layer, rails, finder, layer, ground, solver_worst, args):
    """The deck without the solver's pin joins and with each rail a plain strip at its sheet resistance."""
    failures = []
    names = deck["names"]
    first, second, ohms = deck["first_array"], deck["second_array"], deck["ohms_array"]
    count = len(names)

    # Put each rail-layer node on a rail at its x, merging the nodes that share one. The solver also meshes the
    # cells' pin shapes on that layer, with pieces that cross the rail. Their nodes are moved onto the rail below
    # them and their pieces dropped, unless --keep-pin-mesh keeps them as the solver has them.
    mapping = np.arange(count)
    on_rail = {}
    moved = 0
    for node in range(count):
        kind, node_layer, x, y = places[node]
        if kind != "Node" or node_layer != rail_layer:
            continue
        rail = finder.find(x, y)
        if rail is None and not args.keep_pin_mesh:
            rail = finder.nearest(x, y)
            moved += rail is not None
        if rail is None:
            continue
        key = (rail, round(x * deck["units"]))
        if key in on_rail:
            mapping[node] = on_rail[key]
        else:
            on_rail[key] = node
    on_a_rail = np.zeros(count, dtype=bool)
    on_a_rail[list(on_rail.values())] = True
    on_a_rail[mapping != np.arange(count)] = True

    # Keep every resistor but the joins and the rail-layer pieces between two rail nodes
    joins = {}
    kept = []
    replaced = others = 0
    for index in range(len(first)):
        one, two = first[index], second[index]
        kinds = (places[one][0], places[two][0])
        if "ITermNode" in kinds:
            cell, other = (one, two) if kinds[0] == "ITermNode" else (two, one)
            joins.setdefault(cell, []).append((other, ohms[index]))
            continue
        if places[one][1] == rail_layer and places[two][1] == rail_layer:
            if on_a_rail[one] and on_a_rail[two]:
                replaced += 1
                continue
            others += 1
        kept.append(index)
    join_values = sorted({round(value, 12) for items in joins.values() for _, value in items})

    # Chain the nodes of each rail at the sheet resistance
    chains = {}
    for (rail, x), node in on_rail.items():
        chains.setdefault(rail, []).append((x, node))
    piece_first, piece_second, piece_conductance, piece_place = [], [], [], []
    for rail, points in chains.items():
        points.sort()
        width = rails[rail]["width"]
        for (x0, node0), (x1, node1) in zip(points, points[1:]):
            length = (x1 - x0) / deck["units"]
            piece_first.append(node0)
            piece_second.append(node1)
            piece_conductance.append(width / (layer["resistance"] * length))
            piece_place.append((rail, x0 / deck["units"], x1 / deck["units"]))
    print(f"pg_network: {net}: layout: {len(joins)} cell nodes with {sum(len(items) for items in joins.values())} "
          f"pin joins removed (resistances {', '.join(f'{value * 1000:g}' for value in join_values[:4])} milliohm), "
          f"{replaced} of the solver's {rail_layer} pieces on {len(chains)} rails replaced by {len(piece_first)} "
          f"pieces at {layer['resistance']:g} ohm a square, {moved} nodes of the pin shapes moved onto their rail, "
          f"{others} {rail_layer} pieces off the rails kept as the solver has them")

    # Share each cell's current among the nodes that its pin rectangles join, or give it all to the nearest
    split = np.zeros(count)
    nearest = np.zeros(count)
    sign = 1.0 if ground else -1.0
    loose = []
    for node, amps, label in deck["sinks"]:
        ends = sorted({int(mapping[other]) for other, _ in joins.get(node, ())})
        if not ends:
            loose.append(label or names[node])
            continue
        for end in ends:
            split[end] += sign * amps / len(ends)
        _, _, x, y = places[node]
        closest = min(ends, key=lambda end: math.hypot(places[end][2] - x, places[end][3] - y))
        nearest[closest] += sign * amps
    if loose:
        fail_input(deck["path"], f"{len(loose)} sinks of {net} are joined to no pin terminal, such as {loose[0]}")

    # Solve the layout, and the same rails with the solver's joins kept
    volts = deck["feeds"][0][1]
    feeds = sorted({int(mapping[node]) for node, _ in deck["feeds"]})
    base_first = np.concatenate([mapping[first[kept]], np.array(piece_first, dtype=int)])
    base_second = np.concatenate([mapping[second[kept]], np.array(piece_second, dtype=int)])
    base_conductance = np.concatenate([1.0 / ohms[kept], np.array(piece_conductance)])
    join_first = np.array([node for node, items in joins.items() for _ in items], dtype=int)
    join_second = np.array([int(mapping[other]) for items in joins.values() for other, _ in items], dtype=int)
    join_conductance = np.array([1.0 / value for items in joins.values() for _, value in items])
    joined = np.zeros(count)
    for node, amps, _ in deck["sinks"]:
        joined[node] += sign * amps
    print(f"pg_network: {net}: solving the layout network")
    split_volts, nearest_volts = solve_links(net, count, base_first, base_second,
                                             base_conductance, feeds, volts, [split, nearest], failures)
    print(f"pg_network: {net}: solving the same rails with the solver's pin joins kept")
    (joined_volts,) = solve_links(net, count, np.concatenate([base_first, join_first]),
                                  np.concatenate([base_second, join_second]),
                                  np.concatenate([base_conductance, join_conductance]), feeds, volts, [joined],
                                  failures)

    allowance = layer["dc"] * args.density_fraction
    results = {}
    descriptions = {"split": "each cell's current shared evenly among the terminals that its pin rectangles join",
                    "nearest": "each cell's current at the terminal nearest its node",
                    "joins": "the solver's pin joins kept, not judged"}
    for rule, voltages in (("split", split_volts), ("nearest", nearest_volts), ("joins", joined_volts)):
        drops = np.abs(voltages[piece_first] - voltages[piece_second]) * np.array(piece_conductance)
        worst = int(np.argmax(drops))
        rail, x0, x1 = piece_place[worst]
        width = rails[rail]["width"]
        ratio = drops[worst] * 1e3 * args.scale / (allowance * width)
        at_solver = None
        if solver_worst is not None:
            middle_x, middle_y = solver_worst
            for index, (piece_rail, left, right) in enumerate(piece_place):
                if abs(rails[piece_rail]["y"] - middle_y) < 1e-4 and left - 1e-6 <= middle_x <= right + 1e-6:
                    at_solver = max(at_solver or 0.0, drops[index])
        if rule == "joins":
            cell_drop = max(abs(voltages[node] - volts) for node, _, _ in deck["sinks"])
        else:
            cell_drop = max(abs(voltages[int(mapping[other])] - volts)
                            for node, _, _ in deck["sinks"] for other, _ in joins[node])
        results[rule] = {"currents": drops, "worst": (drops[worst], x0, x1, rails[rail]["y"], width, ratio),
                         "at_solver": at_solver, "cell_drop": cell_drop}
        judged = rule != "joins"
        verdict = ("FAIL" if ratio > 1.0 else "ok") if judged else "(not judged)"
        solver_text = "" if at_solver is None else f", {at_solver * 1e6:.2f} uA at the solver's worst segment"
        print(f"pg_network: {net}: layout {rule:7s} ({descriptions[rule]}): worst {rail_layer} rail segment "
              f"({x0:.3f} to {x1:.3f}, {rails[rail]['y']:.2f}), {drops[worst] * 1e6:.2f} uA, "
              f"{drops[worst] * 1e3 * args.scale:.4f} mA at {args.scale} x over {width:.2f} um, {ratio:.3f} of the "
              f"allowance{solver_text} {verdict}")
        print(f"pg_network: {net}: layout {rule:7s} worst cell drop {cell_drop * 1e3:.3f} mV at peak load "
              f"(not judged)")
        if judged and ratio > 1.0:
            failures.append(f"{net}: the layout network's {rail_layer} rail at ({x0:.3f} to {x1:.3f}, "
                            f"{rails[rail]['y']:.2f}) carries {drops[worst] * 1e3 * args.scale:.4f} mA at "
                            f"{args.scale} x, {ratio:.3f} of the allowance (rule {rule})")

    # Keep the worst piece of each rail by each rule for the rail model's comparison
    rows = []
    for rule in ("split", "nearest"):
        currents = results[rule]["currents"]
        best = {}
        for index, (rail, x0, x1) in enumerate(piece_place):
            if rail not in best or currents[index] > currents[best[rail]]:
                best[rail] = index
        for rail, index in sorted(best.items()):
            _, x0, x1 = piece_place[index]
            rows.append((net, rule, rails[rail]["y"], x0, x1, rails[rail]["width"], currents[index]))
    return failures, rows


def main():
    parser = argparse.ArgumentParser(
        description="Solve the supply network that the ir solver wrote with write_pg_spice, compare it with the "
                    "solver's own current and voltage files, list the rail pieces far over their sheet resistance, "
                    "and solve it again as the layout has it: without the pin joins and with plain rails.")
    parser.add_argument("--network", required=True, help="folder with the decks NET.sp")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with ir/NET.current.csv and "
                                                         "NET.voltage.csv of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the ir check read")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="percent of the worst rail segment, or of the worst drop, by which the deck solved "
                             "again may differ from the solver's files")
    parser.add_argument("--mesh-factor", type=float, default=3.0,
                        help="list rail pieces of the solver over this multiple of their sheet resistance")
    parser.add_argument("--near", type=float, nargs=2, metavar=("X", "Y"),
                        help="also list such pieces within 1 um of this place")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of the peak-load power")
    parser.add_argument("--density-fraction", type=float, default=0.42,
                        help="allowed fraction of the LEF DC current limit")
    parser.add_argument("--keep-pin-mesh", action="store_true",
                        help="keep the solver's mesh of the cells' pin shapes off the rails in the layout network")
    parser.add_argument("--rails-out", help="CSV file for the worst segment of each rail in the layout network")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        if np is None:
            raise InputError(f"numpy and scipy are needed ({MISSING})")
        check_layout(args.signoff, args.def_file)
        layers, _ = em_check.read_tech_lef(args.tech_lef)
        for net in args.nets:
            units, rail_layer, rails = read_rails(args.def_file, net, layers)
            layer = layers[rail_layer]
            if layer["resistance"] is None or layer["dc"] is None:
                fail_input(args.tech_lef, f"{rail_layer} has no RESISTANCE RPERSQ or DCCURRENTDENSITY")
            finder = RailFinder(rails)

            # Read and check the deck
            path = f"{args.network}/{net}.sp"
            deck = read_deck(path)
            check_deck(net, deck)
            deck["units"] = units
            places = [node_place(name, units) for name in deck["names"]]
            deck["first_array"] = np.array(deck["first"])
            deck["second_array"] = np.array(deck["second"])
            deck["ohms_array"] = np.array(deck["ohms"])
            volts = deck["feeds"][0][1]
            ground = volts == 0.0
            print(f"pg_network: {net}: read {path}: {len(deck['names'])} nodes, {len(deck['ohms'])} resistors, "
                  f"{len(deck['sinks'])} sinks drawing {sum(value for _, value, _ in deck['sinks']) * 1e3:.3f} mA, "
                  f"{len(deck['feeds'])} feed nodes at {volts:g} V; {len(rails)} rails on {rail_layer} in "
                  f"{args.def_file}")

            # Solve the solver's own network. The deck draws each sink from its node, and the solver takes the
            # current of a net fed at 0 V as flowing into it, so the voltages of a ground net come out positive.
            sign = 1.0 if ground else -1.0
            injections = np.zeros(len(deck["names"]))
            for node, amps, _ in deck["sinks"]:
                injections[node] += sign * amps
            feeds = sorted({node for node, _ in deck["feeds"]})
            (voltages,), _ = solve(len(deck["names"]), deck["first_array"],
                                   deck["second_array"], 1.0 / deck["ohms_array"], feeds,
                                   np.full(len(feeds), volts), [injections])
            currents = np.abs(voltages[deck["first_array"]] - voltages[deck["second_array"]]) / deck["ohms_array"]
            net_failures, solver_worst = reproduce(net, deck, places, rail_layer, voltages, currents, args.signoff,
                                                   units, args)
            failures += net_failures
            one, two = places[solver_worst[1][0]], places[solver_worst[1][1]]
            solver_middle = ((one[2] + two[2]) / 2, one[3])

            show_mesh(net, deck, places, rail_layer, rails, finder, layer["resistance"], args)

            net_failures, net_rows = layout_solve(net, deck, places, rail_layer, rails, finder, layer, ground,
                                                  solver_middle, args)
            failures += net_failures
            rows += net_rows
        if args.rails_out:
            with open(args.rails_out, "w", newline="") as file:
                file.write(f"# Worst segment of each rail in the layout network by each rule, written by "
                           f"scripts/pg_network.py from {args.network} and {args.signoff}, DEF sha256 "
                           f"{em_check.file_digest(args.def_file)}\n")
                writer = csv.writer(file)
                writer.writerow(["net", "rule", "y", "x0", "x1", "width", "current"])
                for net, rule, y, x0, x1, width, current in rows:
                    writer.writerow([net, rule, f"{y:.4f}", f"{x0:.4f}", f"{x1:.4f}", f"{width:.4f}", f"{current:.6e}"])
            print(f"pg_network: wrote the worst segment of each rail by each rule, {len(rows)} rows, to "
                  f"{args.rails_out}")
    except InputError as error:
        failures.append(f"cannot run: {error}")
    except OSError as error:
        failures.append(f"cannot run: {error}")

    for failure in failures:
        print(f"pg_network: FAIL {failure}")
    print("pg_network: FAIL" if failures else "pg_network: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
