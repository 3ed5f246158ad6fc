#!/usr/bin/env python3
"""Registers that hold their value through a multiplexer, by unit"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description="Count registers whose data input reads their own output.")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    args = parser.parse_args()

    driver = {}
    cells = []
    for cell_type, name, body in INSTANCE.findall(open(args.netlist).read()):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        cells.append((cell_type, name.lstrip("\\"), pins))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (cell_type, pins)
    if not cells:
        sys.exit("register enables: no cells read")

    # a register holds through a multiplexer when the cell at D reads Q or its inverted copy
    held = collections.Counter()
    plain = collections.Counter()
    for cell_type, name, pins in cells:
        if not re.match(r"^(DFF|SDF)", cell_type):
            continue
        unit = ".".join(re.sub(r"\[\d+\]$", "", name).split(".")[:args.depth][:-1]) or "(top)"
        own = {pins.get("QN"), pins.get("Q")} - {None}
        copies = set(own)
        for other_type, other_pins in cells_by_input(cells, own):
            if other_type.startswith(("INV", "BUF")):
                copies.add(other_pins.get("Y"))
        data = driver.get(pins.get("D"))
        if data and copies & {net for pin, net in data[1].items() if pin not in OUTPUTS}:
            held[unit] += 1
        else:
            plain[unit] += 1

    print(f"{'Unit':<44} {'Held':>7} {'Plain':>7}")
    for unit in sorted(set(held) | set(plain), key=lambda u: -(held[u] + plain[u])):
        print(f"{unit:<44} {held[unit]:>7,} {plain[unit]:>7,}")
    print(f"{'Total':<44} {sum(held.values()):>7,} {sum(plain.values()):>7,}")


_readers = None


def cells_by_input(cells, nets):
    global _readers
    if _readers is None:
        _readers = collections.defaultdict(list)
        for cell_type, name, pins in cells:
            for pin, net in pins.items():
                if pin not in OUTPUTS:
                    _readers[net].append((cell_type, pins))
    found = []
    for net in nets:
        found.extend(_readers.get(net, []))
    return found


if __name__ == "__main__":
    main()
