#!/usr/bin/env python3
"""Scan chains of a gate-level netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_DATA_PIN = "SCD"
LOCKUP_PREFIX = "sg13g2_dllrq"
PASS_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
CLOCK_PASS_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_", "sg13g2_slgcp")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path, top):
    """Cells of the top module: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"scan chains: FAIL, no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        cells[name.strip()] = (master, {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)})
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and (pin in OUTPUT_PINS or pin.endswith("DOUT")):
                drivers[net] = (name, pin)
    return drivers


def clock_source(cells, drivers, net):
    """Port that clocks a pin, and whether the edge is inverted."""
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return net, inverted
        name, _pin = drivers[net]
        master, pins = cells[name]
        if not master.startswith(CLOCK_PASS_PREFIXES):
            return f"{name}.{master}", inverted
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
        net = pins.get("CLK", pins.get("A"))
    return net, inverted


def trace(cells, drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain]."""
    members = []
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    inversions = 0
    for _ in range(100000):
        if net == start:
            members.reverse()
            return members, inversions, None
        if net not in drivers:
            return members[::-1], inversions, f"net {net} has no driver"
        name, _pin = drivers[net]
        master, pins = cells[name]
        if SCAN_DATA_PIN in pins:
            clock, falling = clock_source(cells, drivers, pins["CLK"])
            members.append(("flop", name, clock, falling))
            net = pins[SCAN_DATA_PIN]
        elif master.startswith(LOCKUP_PREFIX):
            clock, inverted = clock_source(cells, drivers, pins["GATE_N"])
            members.append(("lockup", name, clock, inverted))
            net = pins["D"]
        elif master.startswith(PASS_PREFIXES):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins["A"]
        else:
            return members[::-1], inversions, f"net {net} is driven by {name} ({master})"
    return members[::-1], inversions, "no end"


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                lengths[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="the stitching report, to compare with")
    parser.add_argument("--plusargs", help="write the lengths as plusargs")
    parser.add_argument("--members", help="write every chain's cells in order")
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}")
    cells = read_netlist(args.netlist, args.top)
    drivers = drivers_of(cells)
    scan_flops = sum(1 for master, pins in cells.values() if SCAN_DATA_PIN in pins)
    print(f"scan chains: {len(cells)} cells, {scan_flops} scan flops")

    errors = []
    lengths = {}
    lockups = {}
    chains = {}
    for chain in range(args.chains):
        members, inversions, problem = trace(cells, drivers, chain)
        chains[chain] = members
        flops = [m for m in members if m[0] == "flop"]
        latches = [m for m in members if m[0] == "lockup"]
        lengths[chain] = len(flops)
        lockups[chain] = len(latches)
        falling = sum(1 for m in flops if m[3])
        changes = sum(1 for a, b in zip(flops, flops[1:]) if (a[2], a[3]) != (b[2], b[3]))
        print(f"scan chains: chain {chain:2d}: {len(flops)} flops, {len(latches)} lockups, "
              f"{falling} on falling edges, {changes} clock changes")
        if problem:
            errors.append(f"chain {chain} is broken after {len(flops)} flops: {problem}")
        if inversions % 2:
            errors.append(f"chain {chain} inverts its data ({inversions} inverters)")

    total = sum(lengths.values())
    if total != scan_flops:
        errors.append(f"{scan_flops} scan flops, {total} on the chains")
    if max(lengths.values()) - min(lengths.values()) > 1:
        errors.append(f"chains range from {min(lengths.values())} to {max(lengths.values())} flops")

    if args.report:
        report = read_report(args.report)
        for chain in range(args.chains):
            if report.get(chain) != (lengths[chain], lockups[chain]):
                errors.append(f"chain {chain}: the stitching report says {report.get(chain)} "
                              f"(flops, lockups), the netlist ({lengths[chain]}, {lockups[chain]})")
        print(f"scan chains: compared with {args.report}")
    else:
        print("scan chains: no stitching report given, lengths from the netlist alone")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in range(args.chains):
                handle.write(f"+chain_length_{chain}={lengths[chain]}\n")
            for chain in range(args.chains):
                handle.write(f"+chain_lockups_{chain}={lockups[chain]}\n")

    if args.members:
        with open(args.members, "w") as handle:
            for chain, members in chains.items():
                for index, (kind, name, clock, edge) in enumerate(members):
                    handle.write(f"{chain} {index} {kind} {name} {clock} {int(edge)}\n")

    for error in errors:
        print(f"scan chains: FAIL, {error}")
    if errors:
        return 1
    print(f"scan chains: PASS, {args.chains} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {sum(lockups.values())} lockups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
