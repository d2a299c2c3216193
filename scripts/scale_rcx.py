#!/usr/bin/env python3
"""Extraction rules with the capacitance of another corner"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Scale the coupling and fringe columns of every table row and keep the
    # distance and the resistance
    lines = []
    rows = 0
    in_table = False
    with open(args.source) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["DIST"]:
                in_table = True
            elif words[:2] == ["END", "DIST"]:
                in_table = False
            elif in_table and words:
                try:
                    distance, coupling, fringe, resistance = (float(word) for word in words)
                except ValueError:
                    sys.exit("scale_rcx: FAIL, line %d not read: %s" % (number, line.strip()))
                line = "%s %.6g %.6g %s\n" % (words[0], coupling * args.factor,
                                              fringe * args.factor, words[3])
                rows += 1
            lines.append(line)
    if rows == 0:
        sys.exit("scale_rcx: FAIL, no table rows in %s" % args.source)

    with open(args.target, "w") as target:
        target.writelines(lines)
    print("scale_rcx: %d rows of %s at %.3f times the capacitance" % (rows, args.source, args.factor))


if __name__ == "__main__":
    main()
