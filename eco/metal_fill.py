#!/usr/bin/env python3
"""Metal fill of Metal2 to Metal4 in the top cell of the ECO's GDS.

The free area of each layer, at a margin from its drawn metal, from the die's
edge and from the macros, is cut by a grid of gaps into pieces of at most
5 um a side. Each piece is opened by a square of 2 um; where the result keeps
2 um of width and 0.6 um of space it stays, and what lies 0.6 um away from it
gives the largest box inside with sides of 2 um or more, then the largest of
what lies 0.6 um away from that, and so on. The pieces go on the layer's
filler datatype in the top cell, as the kit's density rules count them, once
they have been held to the rules below. Layers and rules:

    MFil.a1  filler at least 2.0 um wide         opening, else boxes, of 2.0 um
    MFil.a2  filler at most 5.0 um wide          grid pitch of 5.0 um plus the gap
    MFil.b   filler 0.6 um from filler           gap of the grid
    MFil.c   filler 0.42 um from the layer       margin of 0.45 um
"""

import argparse
import re
import sys

import klayout.db as db

# Drawn, pin and filler datatypes of the kit's metal layers
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50}
DRAWN, PIN, FILLER = 0, 2, 22


def die_area(path):
    """Die of the DEF in um."""
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    sys.exit(f"fill: FAIL {path}: DIEAREA before UNITS")
                return [int(value) / units for value in match.groups()]
    sys.exit(f"fill: FAIL {path}: no DIEAREA")


def largest_rectangle(polygon, least):
    """The largest box inside a Manhattan polygon with both sides at least least, or None."""
    if polygon.is_box():
        box = polygon.bbox()
        return box if box.width() >= least and box.height() >= least else None
    # Bands of the polygon between its y coordinates, each a list of x intervals
    slabs = polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
    ys = sorted({y for slab in slabs for y in (slab.bbox().bottom, slab.bbox().top)})
    bands = []
    for low, high in zip(ys, ys[1:]):
        intervals = sorted((slab.bbox().left, slab.bbox().right) for slab in slabs
                           if slab.bbox().bottom <= low and slab.bbox().top >= high)
        bands.append((low, high, intervals))
    best = None
    for first in range(len(bands)):
        covered = bands[first][2]
        for last in range(first, len(bands)):
            if last > first:
                covered = [(max(a, c), min(b, d)) for a, b in covered for c, d in bands[last][2]
                           if min(b, d) > max(a, c)]
            if not covered:
                break
            height = bands[last][1] - bands[first][0]
            if height < least:
                continue
            for left, right in covered:
                if right - left >= least and (best is None or (right - left) * height > best.area()):
                    best = db.Box(left, bands[first][0], right, bands[last][1])
    return best


def rectangles(pieces, least, gap):
    """Boxes of at least least a side in each piece: the largest, then the largest of what lies
    a gap away from it, and so on."""
    boxes = db.Region()
    for polygon in pieces.each():
        todo = [polygon]
        while todo:
            part = todo.pop()
            box = largest_rectangle(part, least)
            if box is None:
                continue
            boxes.insert(box)
            rest = db.Region(part) - db.Region(box.enlarged(gap, gap))
            todo.extend(rest.each())
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Fill Metal2 to Metal4 of a GDS toward the kit's density.")
    parser.add_argument("--gds", required=True, help="GDS of the layout, without filler on these layers")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="GDS with the fill")
    parser.add_argument("--macros", default=r"^RM_IHPSG13_", help="cells kept free of fill, a pattern")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--size", type=float, default=5.0, help="largest side of a fill piece, um")
    parser.add_argument("--gap", type=float, default=0.6, help="gap between fill pieces, um")
    parser.add_argument("--width", type=float, default=2.0, help="smallest width of a fill piece, um")
    parser.add_argument("--space", type=float, default=0.45, help="space to drawn metal, um")
    parser.add_argument("--edge", type=float, default=1.0, help="space to the die's edge, um")
    parser.add_argument("--macro-space", type=float, default=1.0, help="space to a macro's outline, um")
    parser.add_argument("--passes", type=int, default=4, choices=range(1, 5), help="passes, each with a shifted grid")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: FAIL {args.gds} has no cell {args.top}")
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    store = db.DeepShapeStore()
    store.threads = args.threads
    x0, y0, x1, y1 = (units(value) for value in die_area(args.def_file))
    die = db.Region(db.Box(x0, y0, x1, y1))
    inside = db.Region(db.Box(x0, y0, x1, y1).enlarged(-units(args.edge), -units(args.edge)))

    # Macros keep their own metal, and no fill goes over them
    macros = db.Region()
    pattern = re.compile(args.macros)
    count = 0
    for instance in top.each_inst():
        if pattern.search(instance.cell.name):
            macros.insert(instance.bbox())
            count += 1
    macros = macros.sized(units(args.macro_space))
    print(f"fill: die {x0 * dbu:.2f} {y0 * dbu:.2f} {x1 * dbu:.2f} {y1 * dbu:.2f}, {count} macros kept free")

    # Gaps of a grid, which cut the free area into pieces of one cell each.
    # Each pass shifts the grid, and fills what the earlier ones left.
    pitch, gap = units(args.size + args.gap), units(args.gap)

    def grid(shift_x, shift_y):
        # Gaps from below the die's edge, so that no cell is wider than the pitch
        lines = db.Region()
        x = x0 + units(args.edge) + units(args.size) + shift_x
        while x > x0:
            x -= pitch
        while x < x1:
            lines.insert(db.Box(x, y0, x + gap, y1))
            x += pitch
        y = y0 + units(args.edge) + units(args.size) + shift_y
        while y > y0:
            y -= pitch
        while y < y1:
            lines.insert(db.Box(x0, y, x1, y + gap))
            y += pitch
        return lines

    shifts = [(0, 0), (pitch // 2, pitch // 2), (pitch // 4, 3 * pitch // 4), (3 * pitch // 4, pitch // 4)][:args.passes]

    failed = False
    for name in args.layers:
        number = LAYERS[name]
        filler = layout.find_layer(number, FILLER)
        if filler is not None:
            before = db.Region(top.begin_shapes_rec(filler))
            if not before.is_empty():
                print(f"fill: FAIL {name} already has {before.count()} filler shapes: leave the layer out of the "
                      f"flow's fill")
                failed = True
                continue
        parts = [db.Region(top.begin_shapes_rec(index), store)
                 for index in (layout.find_layer(number, datatype) for datatype in (DRAWN, PIN)) if index is not None]
        if not parts:
            print(f"fill: FAIL the GDS has no {name}")
            failed = True
            continue
        drawn = parts[0]
        for part in parts[1:]:
            drawn += part
        free = inside - drawn.sized(units(args.space)) - macros
        free.flatten()
        fill = db.Region()
        added = []
        for shift_x, shift_y in shifts:
            pieces = (free - fill.sized(gap) - grid(shift_x, shift_y)).merged()
            # Open each piece by a square of the least width, and keep the result where it holds
            # the width and the gap; elsewhere take boxes
            least = units(args.width)
            opened = (pieces.sized(-(least // 2)).sized(least // 2) & pieces).merged()
            markers = opened.width_check(least).polygons() + opened.space_check(gap).polygons()
            kept = opened.not_interacting(markers)
            more = kept + rectangles((pieces - kept.sized(gap)).merged(), least, gap)
            # Boxes of two pieces that met only at a corner can lie closer than the gap: drop both,
            # and leave their place to the next pass
            close = more.space_check(gap)
            if not close.is_empty():
                more = more - more.interacting(close.polygons())
            added.append(more.count())
            fill = fill + more
        # Hold the pieces to the rules before they are written
        problems = []
        large = fill.with_bbox_max(units(args.size) + 1, x1 - x0 + y1 - y0 + 1, False)
        if not large.is_empty():
            problems.append(f"{large.count()} pieces over {args.size} um")
        narrow = fill.width_check(units(args.width))
        if not narrow.is_empty():
            problems.append(f"{narrow.count()} places under {args.width} um wide")
        close = fill.space_check(units(args.gap))
        if not close.is_empty():
            problems.append(f"{close.count()} places under {args.gap} um from other fill")
        near = fill.separation_check(drawn, units(args.space))
        if not near.is_empty():
            problems.append(f"{near.count()} places under {args.space} um from {name}")
        if problems:
            places = [pair.bbox().center() for markers in (narrow, close, near) for pair in markers.each()][:3]
            where = ", ".join(f"({point.x * dbu:.2f}, {point.y * dbu:.2f})" for point in places)
            print(f"fill: FAIL {name}: " + "; ".join(problems) + (f", at {where}" if where else ""))
            failed = True
            continue
        target = layout.layer(number, FILLER)
        top.shapes(target).insert(fill)
        drawn_area = drawn.area() * dbu * dbu
        fill_area = fill.area() * dbu * dbu
        die_area_um = die.area() * dbu * dbu
        print(f"fill: {name}: {fill.count()} pieces ({' + '.join(str(count) for count in added)} by pass), drawn {100 * drawn_area / die_area_um:.2f} %, "
              f"fill {100 * fill_area / die_area_um:.2f} %, together {100 * (drawn_area + fill_area) / die_area_um:.2f} % "
              f"of the die")
    if failed:
        sys.exit("fill: FAIL")
    layout.write(args.out)
    print(f"fill: wrote {args.out}")


if __name__ == "__main__":
    main()
