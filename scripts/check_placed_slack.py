#!/usr/bin/env python3
"""Placed setup slack against the pending list"""

import argparse
import re
import sys


def worst_slack(report):
    with open(report) as file:
        text = file.read()
    match = re.search(r"^wns max\s+(-?[0-9.]+)", text, re.M) or \
        re.search(r"^worst slack max\s+(-?[0-9.]+)", text, re.M)
    if not match:
        raise SystemExit(f"slack: FAIL, no setup slack in {report}")
    return float(match.group(1))


def pending_rows(path, key):
    rows = []
    with open(path) as file:
        for line in file:
            if line.split(maxsplit=1)[:1] == [key]:
                rows.append(line.rstrip())
    return rows


def main():
    parser = argparse.ArgumentParser(description="Fail on negative placed setup slack unless a pending row lists it.")
    parser.add_argument("--report", required=True, help="placed slack report")
    parser.add_argument("--pending", required=True, help="pending list")
    parser.add_argument("--key", required=True, help="row key without a colon, such as placed_setup")
    args = parser.parse_args()

    slack = worst_slack(args.report)
    rows = pending_rows(args.pending, args.key)
    print(f"slack: placed setup WNS {slack:.3f} ns")
    if slack >= 0:
        if rows:
            print(f"slack: FAIL, slack is met, so remove the row {args.key} from {args.pending}")
            return 1
        print("slack: PASS")
        return 0

    # A pending row must give the figure it covers, as 'WNS -0.898 ns'
    for row in rows:
        match = re.search(r"WNS\s+(-?[0-9.]+)\s*ns", row)
        if match and slack >= float(match.group(1)) - 0.0005:
            print(f"slack: PENDING, listed as: {row}")
            return 0
    if rows:
        print(f"slack: FAIL, {slack:.3f} ns is worse than the row lists: {rows[0]}")
    else:
        print(f"slack: FAIL, negative and no row {args.key} in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
