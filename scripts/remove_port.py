#!/usr/bin/env python3
"""Output port removal from a flat netlist"""

import argparse
import re
import sys


def remove_port(text, top, port):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"remove_port: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"remove_port: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    # The port's nets stay as wires, since its drivers keep their pins
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"remove_port: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist without an output port.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    for port in args.port:
        text = remove_port(text, args.top, port)
    with open(args.target, "w") as file:
        file.write(text)
    print(f"remove_port: {args.target} without {', '.join(args.port)}")


if __name__ == "__main__":
    sys.exit(main())
