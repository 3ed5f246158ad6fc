#!/usr/bin/env python3
"""Cells by module"""

import argparse
import collections
import re
import sys


def read_report(path):
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== \\?(.+?) ===", line)
        if header:
            current = header.group(1)
            modules[current] = {"cells": collections.Counter(), "children": collections.Counter()}
            in_submodules = False
            continue
        fields = line.split()
        if current is None or current == "design hierarchy":
            continue
        if len(fields) >= 3 and fields[1] == "-" and fields[2] == "submodules":
            in_submodules = True
        elif in_submodules and len(fields) == 3 and fields[0].isdigit() and fields[1] == "-":
            modules[current]["children"][fields[2].lstrip("\\")] += int(fields[0])
        elif len(fields) == 3 and fields[0].isdigit() and fields[1] != "-" and fields[2] != "cells":
            modules[current]["cells"][fields[2]] += int(fields[0])
    return modules


def main():
    parser = argparse.ArgumentParser(description="Print cells and registers of each module instance.")
    parser.add_argument("report")
    parser.add_argument("--top", default="tpmi_sel")
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"cells by module: no module {args.top} in {args.report}")
    totals = {}

    # count each module with its children
    def total(name):
        if name not in totals:
            if name not in modules:
                sys.exit(f"cells by module: no entry for submodule {name}")
            cells = modules[name]["cells"]
            figure = collections.Counter(
                cells=sum(cells.values()),
                registers=sum(n for cell, n in cells.items() if re.match(r"^(DFF|SDF)", cell)),
                inverters=sum(n for cell, n in cells.items() if cell.startswith("INV")),
                full_adders=sum(n for cell, n in cells.items() if cell.startswith("FA")))
            for child, count in modules[name]["children"].items():
                for key, value in total(child).items():
                    figure[key] += count * value
            totals[name] = figure
        return totals[name]

    print(f"{'Module':<48} {'Count':>5} {'Cells':>8} {'Registers':>10} {'Inverters':>10} {'Full adders':>12}")

    # print the tree, largest first
    def show(name, depth, count):
        figure = total(name)
        label = "  " * depth + re.sub(r"__[0-9a-f]+", "", name)
        print(f"{label:<48} {count:>5} {count * figure['cells']:>8,} {count * figure['registers']:>10,}"
              f" {count * figure['inverters']:>10,} {count * figure['full_adders']:>12,}")
        if depth < args.depth:
            children = modules[name]["children"].items()
            for child, number in sorted(children, key=lambda item: -total(item[0])["cells"] * item[1]):
                show(child, depth + 1, number)

    show(args.top, 0, 1)


if __name__ == "__main__":
    main()
