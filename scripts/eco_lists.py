#!/usr/bin/env python3
"""Slew, setup and hold lists of a routed layout."""

import argparse
import collections
import re
import sys

SLEW_LINE = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
STAGE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
INDEX = re.compile(r"\[\d+\]")

# Causes of a late path: a stage slower than WEAK_STAGE_NS, into a load of
# LONG_WIRE_PF or more (some 400 um of wire), or else the number of cells
WEAK_STAGE_NS = 0.6
LONG_WIRE_PF = 0.08


def fail(message):
    sys.exit(f"eco lists: FAIL, {message}")


def unescape(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Pins of each net and the master and output pins of each instance."""
    net_pins = collections.defaultdict(list)
    masters = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name, body = match.groups()
        name = unescape(name)
        masters[name] = master
        for pin, net in CONNECTION.findall(body):
            net = unescape(net)
            if net:
                net_pins[net].append((name, pin))
    if not masters:
        fail(f"{path} holds no instance")
    return net_pins, masters


def unit_of(name):
    """Module path of a hierarchical instance, with indices folded."""
    if "." not in name:
        return None
    return INDEX.sub("[*]", name.rsplit(".", 1)[0])


def end_unit(end):
    """Unit of an endpoint; SRAM pins stand apart from registers."""
    name = end.split("/")[0]
    if name.endswith(".u_macro"):
        return INDEX.sub("[*]", name) + " (SRAM pins)"
    return unit_of(name) or "(top)"


def read_slew(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = SLEW_LINE.match(line.strip())
            if match:
                pin, limit, slew, _ = match.groups()
                pins[pin] = max(pins.get(pin, 0.0), float(slew))
            elif "VIOLATED" in line:
                fail(f"{path}: line not read: {line.strip()}")
    return pins


def slew_nets(slew_pins, net_pins, masters, outputs):
    """Nets over the limit: driver, master, worst slew and unit."""
    pin_net = {}
    for net, pins in net_pins.items():
        for instance, pin in pins:
            pin_net[f"{instance}/{pin}"] = net
    nets = {}
    for pin, slew in slew_pins.items():
        net = pin_net.get(pin)
        if net is None:
            fail(f"slew pin {pin} is on no net of the netlist")
        nets[net] = max(nets.get(net, 0.0), slew)
    rows = []
    for net, slew in nets.items():
        drivers = [(i, p) for i, p in net_pins[net] if p in outputs]
        driver = drivers[0][0] if drivers else "port"
        master = masters.get(driver, "port")
        rows.append((net, driver, master, slew, nearest_unit(net, net_pins, masters, outputs)))
    return rows


def nearest_unit(net, net_pins, masters, outputs, depth=8):
    """Unit of the first hierarchical instance behind or after a net."""
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for instance, pin in net_pins[current]:
                unit = unit_of(instance)
                if unit:
                    return unit
            for instance, pin in net_pins[current]:
                for candidate in instance_nets(instance, net_pins):
                    if candidate not in seen:
                        seen.add(candidate)
                        following.append(candidate)
        frontier = following
    return "(none)"


_instance_nets = {}


def instance_nets(instance, net_pins):
    if not _instance_nets:
        for net, pins in net_pins.items():
            for name, _ in pins:
                _instance_nets.setdefault(name, []).append(net)
    return _instance_nets.get(instance, [])


def read_paths(path):
    """Each path: endpoint, slack and its stages (delay, cell, wire delay)."""
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.startswith("Endpoint:"):
                current = {"end": text.split()[1], "stages": [], "launch": None}
                paths.append(current)
            elif current is not None and text.strip().endswith("slack (MET)") or \
                    current is not None and text.strip().endswith("slack (VIOLATED)"):
                current["slack"] = float(text.split()[0])
            elif current is not None and "data arrival time" in text and "arrival" not in current:
                current["arrival"] = float(text.split()[0])
            elif current is not None and "arrival" not in current:
                match = STAGE.match(text)
                if not match:
                    continue
                fanout, cap, slew, delay, time, pin, master = match.groups()
                if "/" not in pin:
                    continue
                if master.startswith("sg13g2_") or master.startswith("RM_"):
                    if cap is not None:
                        current["stages"].append((float(delay), pin, master, float(cap)))
                        if current["launch"] is None and master.startswith("sg13g2_") and "clkbuf" not in pin:
                            current["launch"] = float(time) - float(delay)
    for entry in paths:
        if "slack" not in entry:
            fail(f"{path}: path to {entry['end']} has no slack line")
    return paths


def cause(entry):
    """Slowest stage over WEAK_STAGE_NS: its load and drive decide; else depth."""
    data = [stage for stage in entry["stages"] if "clkbuf" not in stage[1]]
    if not data:
        return "clock"
    delay, pin, master, load = max(data, key=lambda stage: stage[0])
    detail = f"({master} {delay:.2f} ns into {load * 1000:.0f} fF)"
    if delay < WEAK_STAGE_NS:
        return f"logic depth ({len(data)} cells)"
    if load >= LONG_WIRE_PF:
        if master.endswith("_1"):
            return f"weak driver on a long wire {detail}"
        return f"long wire {detail}"
    return f"weak driver {detail}"


def table(title, counts, heading):
    print(title)
    print()
    width = max([len(heading)] + [len(str(key)) for key in counts])
    print(f"  {heading:<{width}}  count")
    for key, count in counts.most_common():
        print(f"  {str(key):<{width}}  {count:5d}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slew", help="max_slew.rpt of the slow corner")
    parser.add_argument("--setup", action="append", default=[], help="late paths, MODE=FILE")
    parser.add_argument("--hold", action="append", default=[], help="early paths, MODE=FILE")
    args = parser.parse_args()

    net_pins, masters = read_netlist(args.netlist)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"} | {f"A_DOUT[{i}]" for i in range(64)} | {f"B_DOUT[{i}]" for i in range(64)}

    if args.slew:
        rows = slew_nets(read_slew(args.slew), net_pins, masters, outputs)
        print(f"slew: {len(rows)} nets over the limit")
        table("By driver cell", collections.Counter(row[2] for row in rows), "driver")
        table("By unit", collections.Counter(row[4] for row in rows), "unit")
        print("Worst ten")
        for row in sorted(rows, key=lambda row: -row[3])[:10]:
            print(f"  {row[3]:.3f} ns  {row[1]} ({row[2]})  net {row[0]}  unit {row[4]}")
        print()

    for kind, entries in (("setup", args.setup), ("hold", args.hold)):
        for entry in entries:
            mode, path = entry.split("=", 1)
            paths = read_paths(path)
            print(f"{kind} {mode}: {len(paths)} ends under the margin")
            if not paths:
                print()
                continue
            units = collections.Counter(end_unit(p["end"]) for p in paths)
            table("By unit", units, "unit")
            if kind == "setup":
                causes = collections.Counter(cause(p).split(" (")[0] for p in paths)
                table("By cause", causes, "cause")
            print("Worst five")
            for p in sorted(paths, key=lambda p: p["slack"])[:5]:
                print(f"  {p['slack']:+.3f} ns  {p['end']}" + (f"  {cause(p)}" if kind == "setup" else ""))
            print()


if __name__ == "__main__":
    main()
