#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, for the scan shift self-test."""

import argparse
import re
import sys


def read_members(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            chain, index, kind, name, clock, edge = line.split()
            chains.setdefault(int(chain), []).append((kind, name, clock, int(edge)))
    return chains


def rewrite_pin(text, instance, pin, value):
    """Tie one pin of one instance to a constant."""
    start = re.search(r"(?<=\s)%s\s*\(" % re.escape(instance), text)
    if not start:
        sys.exit(f"break scan chain: no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    changed, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"break scan chain: {instance} has no pin {pin}")
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("members", help="chain cells in order, as the chain trace writes them")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", type=int, metavar="CHAIN",
                       help="tie the scan data of the chain's middle flop low")
    group.add_argument("--open-lockup", action="store_true",
                       help="hold open the first lockup latch in front of a falling-edge flop")
    args = parser.parse_args()

    chains = read_members(args.members)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.cut is not None:
        flops = [member for member in chains[args.cut] if member[0] == "flop"]
        instance = flops[len(flops) // 2][1]
        text = rewrite_pin(text, instance, "SCD", "1'b0")
        print(f"break scan chain: chain {args.cut} cut at flop {len(flops) // 2} ({instance}), SCD tied low")
    else:
        target = None
        for chain, members in sorted(chains.items()):
            for member, following in zip(members, members[1:]):
                if member[0] == "lockup" and following[0] == "flop" and following[3]:
                    target = (chain, member[1], following[1])
                    break
            if target:
                break
        if not target:
            sys.exit("break scan chain: no lockup latch in front of a falling-edge flop")
        chain, latch, flop = target
        text = rewrite_pin(text, latch, "GATE_N", "1'b0")
        print(f"break scan chain: chain {chain} lockup {latch} held open in front of {flop}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
