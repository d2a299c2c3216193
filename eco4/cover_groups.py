#!/usr/bin/env python3
"""Spare groups in reach of each logic cell"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="List, for each logic cell in reach of few complete spare groups, the groups in reach, so that "
                    "a metal-only change can take groups whose loss leaves every cell in reach of another.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells and the macros")
    parser.add_argument("--distance", type=float, default=200.0, help="Manhattan reach, um, to every cell of a group")
    parser.add_argument("--most", type=int, default=3, help="list the cells with at most this many groups in reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and sort its cells
    masters = check_spares.read_lefs(args.lef)
    layout = check_spares.read_def(args.def_file)
    units = layout.units
    spares, _ties, _macros, logic = check_spares.classify(layout, masters, set())
    print(f"cover: {len(logic)} logic cells and {len(spares)} spares in {args.def_file}")

    # Complete groups, each by the extremes of x + y and x - y of its cells
    members = {}
    for name in spares:
        match = check_spares.GROUP_NAME.match(name)
        if match:
            members.setdefault(f"spare_g{match.group(1)}", {})[match.group(2)] = name
    groups = sorted(group for group, roles in members.items() if set(check_spares.SPARE_ROLES) <= set(roles))
    extremes = []
    for group in groups:
        points = [check_spares.centre(check_spares.box_of(layout.components[name], masters, units))
                  for name in members[group].values()]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes.append((min(sums), max(sums), min(differences), max(differences)))
    extremes = numpy.array(extremes, dtype=float)
    print(f"cover: {len(groups)} complete groups")

    # Distance from each cell to the farthest cell of each group
    names = [name for name in logic if layout.components[name][1] in ("PLACED", "FIXED")]
    centres = numpy.array([check_spares.centre(check_spares.box_of(layout.components[name], masters, units))
                           for name in names], dtype=float)
    u = (centres[:, 0] + centres[:, 1])[:, None]
    v = (centres[:, 0] - centres[:, 1])[:, None]
    farthest = numpy.maximum.reduce([u - extremes[:, 0], extremes[:, 1] - u, v - extremes[:, 2], extremes[:, 3] - v])
    reach = farthest <= args.distance * units
    counts = reach.sum(axis=1)
    if (counts == 0).any():
        print(f"cover: FAIL, {int((counts == 0).sum())} logic cells have no complete group in reach")
        return 1

    # Write the cells in reach of few groups
    few = numpy.nonzero(counts <= args.most)[0]
    with open(args.out, "w") as handle:
        for index in few:
            in_reach = [groups[group] for group in numpy.nonzero(reach[index])[0]]
            handle.write(f"{names[index]} {' '.join(in_reach)}\n")
    print(f"cover: {len(few)} cells with at most {args.most} groups in reach, least {int(counts.min())}, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
