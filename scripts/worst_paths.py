#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run"""
import argparse
import pathlib
import re
import sys


def parse_report(path):
    paths = []
    start = end = group = None
    with open(path) as file:
        for line in file:
            match = re.match(r"Startpoint: (\S+)", line)
            if match:
                start, end, group = match.group(1), None, None
                continue
            match = re.match(r"Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"Path Group: (\S+)", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise ValueError(f"{path}: slack without start and end point")
                paths.append((float(match.group(1)), start, end, group or "none"))
                start = end = group = None
    return paths


def unit_of(name):
    if "/" not in name and "." not in name:
        return "port" if not name.startswith("_") else "top"
    parts = [part for part in re.split(r"\.", name.split("/")[0]) if part.startswith("u_")]
    if not parts:
        return "top"
    return ".".join(part[2:] for part in parts[:2])


def plain(name):
    return name.replace("\\", "")


def table(rows, headers):
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="output folder of a whole sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    root = pathlib.Path(args.signoff) / "timing"
    failed = False
    for mode in args.modes:
        corners = sorted(path for path in (root / mode).glob("*") if path.is_dir())
        if not corners:
            print(f"worst paths: FAIL no corner of mode {mode} under {root}", file=sys.stderr)
            failed = True
            continue
        for side in ("setup", "hold"):
            worst = None
            for corner in corners:
                report = corner / f"{side}.rpt"
                if not report.is_file():
                    print(f"worst paths: FAIL {report} is missing", file=sys.stderr)
                    failed = True
                    continue
                paths = sorted(parse_report(report))
                if not paths:
                    print(f"worst paths: FAIL no path in {report}", file=sys.stderr)
                    failed = True
                    continue
                if worst is None or paths[0][0] < worst[1][0][0]:
                    worst = (corner.name, paths)
            if worst is None:
                continue
            corner, paths = worst
            rows = [(plain(start), plain(end), unit_of(end), f"{slack:+.3f}", group)
                    for slack, start, end, group in paths[:args.count]]
            print(f"{mode}, {side}, binding corner {corner}\n")
            print(table(rows, ["start point", "end point", "unit", "slack (ns)", "group"]))
            print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
