#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    """Map each net to the repeater inputs and flop scan inputs that it drives."""
    sinks = {}
    outputs = {}
    flops = set()
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if master.startswith("SDF"):
            flops.add(name)
            if "SI" in pins:
                sinks.setdefault(pins["SI"], []).append((name, master))
            outputs[name] = pins.get("QN", "")
        elif REPEATER.match(master) and "A" in pins:
            sinks.setdefault(pins["A"], []).append((name, master))
            outputs[name] = pins.get("Y", "")
    return sinks, outputs, flops


def next_flop(net, sinks, outputs):
    """The flops whose scan input the net reaches through repeaters, with the inversions on the way."""
    found = []
    queue = [(net, 0, 0)]
    while queue:
        net, inversions, depth = queue.pop()
        if depth > 32:
            continue
        for name, master in sinks.get(net, []):
            if master.startswith("SDF"):
                found.append((name, inversions))
            else:
                inverting = 1 if INVERTER.match(master) else 0
                queue.append((outputs[name], inversions + inverting, depth + 1))
    return found


def reaches_port(net, port, sinks, outputs):
    """Inversions from the net to the port through repeaters, or None."""
    queue = [(net, 0, 0)]
    while queue:
        net, inversions, depth = queue.pop()
        if net == port:
            return inversions
        if depth > 32:
            continue
        for name, master in sinks.get(net, []):
            if not master.startswith("SDF"):
                inverting = 1 if INVERTER.match(master) else 0
                queue.append((outputs[name], inversions + inverting, depth + 1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}")
    sinks, outputs, flops = read_netlist(args.netlist)
    rows = []
    problems = []
    seen = set()
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        length = 0
        inversions = 0
        while True:
            found = next_flop(net, sinks, outputs)
            tail = reaches_port(net, port, sinks, outputs) if length else None
            if tail is not None and not found:
                inversions += tail
                break
            if len(found) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops at net {net}")
                break
            name, inverting = found[0]
            if name in seen:
                problems.append(f"chain {index} meets {name} a second time")
                break
            seen.add(name)
            length += 1
            # every scan flop drives QN, so each one inverts
            inversions += inverting + 1
            net = outputs[name]
        rows.append((index, length, inversions % 2))
        print(f"scan chains: chain {index:2d} {length:5d} flops, {'inverting' if inversions % 2 else 'non-inverting'}")

    if problems:
        for problem in problems:
            print(f"scan chains: {problem}")
        sys.exit("scan chains: FAIL, the chains can't be traced")
    missing = len(flops - seen)
    print(f"scan chains: {len(seen)} of {len(flops)} scan flops on {args.chains} chains")
    if missing:
        sys.exit(f"scan chains: FAIL, {missing} scan flops are on no chain")
    with open(args.output, "w") as handle:
        for row in rows:
            handle.write("%d %d %d\n" % row)
    print(f"scan chains: wrote {args.output}")


if __name__ == "__main__":
    main()
