#!/usr/bin/env python3
"""Cells removed, added and resized between two routed DEFs of one block.

Reads the COMPONENTS section of each DEF and writes a table in
reStructuredText: for each class of cell, how many instances only the
first DEF has (removed), only the second has (added), and both have with
another master (resized). Fails on a DEF without a COMPONENTS section, on
a count that does not match the section's header, or on a line of the
section that it cannot read.
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


def fail(message):
    sys.exit(f"cell changes: FAIL, {message}")


def read_components(path):
    """Master of each instance in the COMPONENTS section."""
    masters = {}
    expected = None
    inside = False
    statement = ""
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                fail(f"{path}:{number}: cannot read component '{statement.strip()[:80]}'")
            name = match.group(1).replace("\\", "")
            if name in masters:
                fail(f"{path}:{number}: instance {name} twice")
            masters[name] = match.group(2)
            statement = ""
    if expected is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section without its END")
    if len(masters) != expected:
        fail(f"{path}: {len(masters)} components read, the header gives {expected}")
    return masters


FILL = "fill, decoupling, antenna and tie cells (counts only)"


def cell_class(name, master):
    if FILL_MASTER.match(master):
        return FILL
    if name.startswith("spare_") or "_spare_" in name:
        return "spare cells"
    if name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("clk_"):
        return "clock tree cells"
    if name.startswith("eco_hold_"):
        return "hold delay cells of ECO 1"
    if re.match(r"^hold\d", name):
        return "hold buffers"
    if re.match(r"^(rebuffer|fanout|split|wire|max_cap|max_length|load_slew|buffer|input|output)\d", name):
        return "repair buffers"
    if "_reg" in name or re.match(r"^sg13g2_(s?dfr|dll|sdf)", master):
        return "registers"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    before = read_components(args.before)
    after = read_components(args.after)
    counts = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    sizes = collections.Counter()
    # Fill and decoupling cells are laid anew under their old names, so
    # only their counts are compared
    for name, master in before.items():
        kind = cell_class(name, master)
        counts[kind][0] += 1
        if kind == FILL:
            continue
        if name not in after:
            counts[kind][1] += 1
        elif after[name] != master:
            counts[kind][3] += 1
            sizes[(master, after[name])] += 1
    for name, master in after.items():
        kind = cell_class(name, master)
        counts[kind][4] += 1
        if kind != FILL and name not in before:
            counts[kind][2] += 1

    header = ("class", "before", "removed", "added", "resized", "after")
    rows = [(kind, *(f"{value:,}" if kind != FILL or i in (0, 4) else "-" for i, value in enumerate(counts[kind])))
            for kind in sorted(counts)]
    totals = [sum(counts[kind][i] for kind in counts) for i in range(5)]
    rows.append(("total", *(f"{value:,}" for value in totals)))
    rows.append(("total without fill", *(f"{totals[i] - (counts[FILL][i] if i in (0, 4) else 0):,}" for i in range(5))))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/cell_changes.py from {args.before} and {args.after}", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "Resizes, most frequent first:", ""]
    lines += [f"* {count:,}: ``{old}`` to ``{new}``" for (old, new), count in sizes.most_common(12)]
    if len(sizes) > 12:
        lines.append(f"* {sum(sizes.values()) - sum(c for _, c in sizes.most_common(12)):,}: "
                     f"{len(sizes) - 12} other pairs")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"cell changes: {totals[1]:,} removed, {totals[2]:,} added, {totals[3]:,} resized, table {args.out}")


if __name__ == "__main__":
    main()
