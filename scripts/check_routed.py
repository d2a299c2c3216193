#!/usr/bin/env python3
"""Router violations and routed slack against the pending list"""

import argparse
import json
import re
import sys


def read_metrics(path):
    with open(path) as file:
        return json.load(file)


def pending_figure(path, key):
    with open(path) as file:
        for line in file:
            if line.split(maxsplit=1)[:1] == [key]:
                match = re.search(r"(-?[0-9.]+)\s*ns", line)
                return line.rstrip(), float(match.group(1)) if match else None
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Fail on router violations, or on negative routed slack that the pending list does not give.")
    routes = parser.add_mutually_exclusive_group(required=True)
    routes.add_argument("--route", help="metrics of the detailed route")
    routes.add_argument("--drc-report", help="violations report of the last detailed route, for an ECO")
    parser.add_argument("--report", required=True, help="metrics of the final report")
    parser.add_argument("--pending", required=True, help="pending list")
    args = parser.parse_args()

    # Check the router's own count of violations
    if args.route:
        route = read_metrics(args.route)
        key = "detailedroute__route__drc_errors"
        if key not in route:
            print(f"routed: FAIL, no {key} in {args.route}")
            return 1
        violations = route[key]
    else:
        with open(args.drc_report) as file:
            violations = sum(1 for line in file if line.startswith("violation type:"))
    failed = False
    print(f"routed: router violations {violations}")
    if violations != 0:
        print("routed: FAIL, the router left violations")
        failed = True

    # Check setup and hold of the final report
    report = read_metrics(args.report)
    for kind in ("setup", "hold"):
        metric = f"finish__timing__{kind}__ws"
        if metric not in report:
            print(f"routed: FAIL, no {metric} in {args.report}")
            failed = True
            continue
        slack = float(report[metric])
        row, figure = pending_figure(args.pending, f"routed_{kind}")
        print(f"routed: worst {kind} slack {slack:.3f} ns")
        if slack >= 0:
            if row:
                print(f"routed: FAIL, {kind} is met, so remove the row routed_{kind}")
                failed = True
        elif row is None or figure is None or slack < figure - 0.0005:
            print(f"routed: FAIL, negative {kind} slack that no pending row routed_{kind} covers")
            failed = True
        else:
            print(f"routed: PENDING, listed as: {row}")

    print("routed: FAIL" if failed else "routed: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
