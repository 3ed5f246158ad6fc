#!/usr/bin/env python3
"""Cells by unit"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
REGISTER = re.compile(r"^(DFF|SDF)")
ANCHOR = re.compile(r"^(DFF|SDF|ICG|fake)")
MACRO = re.compile(r"^fake")

# The rotator sits inside the Gram unit, so it is matched first. The channel buffers are counted
# with the channel input, which writes them.
UNITS = [
    ("Channel input (``u_chan_in``)", r"^(u_chan_in|g_chan_buf)\W"),
    ("Rotator (``u_rot``)", r"^u_search\.u_gram\.u_store\.u_rot\."),
    ("Gram unit (``u_gram``)", r"^u_search\.u_gram\."),
    ("Reciprocal (``u_recip``)", r"^u_search\.u_recip\."),
    ("Sequencer and table loader", r"^(u_search\.(u_seq\.|u_loader\.|reset)|buf_rd)"),
    ("Product buffer (``u_pbuf``)", r"^u_search\.u_pbuf\."),
    ("Lane 0", r"^g_lane\[0\]\."),
    ("Lane 1", r"^g_lane\[1\]\."),
    ("Result unit (``u_result``)", r"^u_result\."),
    ("Event counters (``u_counters``)", r"^u_counters\."),
    ("AXI4-Lite slave and registers", r"^u_axil\."),
    ("Reset synchronizers", r"^u_rst_sync"),
]
SHARED = "Shared"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_areas(path):
    areas = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"^[0-9.]+$", fields[1]):
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def read_outline(path):
    text = open(path).read()
    master = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups()
    return master, float(width) * float(height)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="synthesis cell report with area by cell type")
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs, for their outlines")
    parser.add_argument("-o", "--output", help="table file, else standard output")
    args = parser.parse_args()

    # read the netlist
    print(f"cells by unit: reading {args.netlist}", file=sys.stderr)
    areas = read_areas(args.cells)
    outlines = dict(read_outline(path) for path in args.lef)
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(open(args.netlist).read()):
        master, name, body = match.groups()
        if master == "module":
            continue
        name = name.lstrip("\\")
        pins = PIN.findall(body)
        instances[name] = (master, [net for pin, net in pins if pin not in OUTPUT_PINS])
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
    if not instances:
        print("cells by unit: FAIL, no cell instances in the netlist", file=sys.stderr)
        return 1

    # label registers, clock gates and macros by name
    labels = collections.defaultdict(set)
    unnamed = []
    for name, (master, _) in instances.items():
        if ANCHOR.match(master):
            unit = unit_of(name)
            if unit is None:
                unnamed.append(name)
            else:
                labels[name].add(unit)
    if unnamed:
        print(f"cells by unit: FAIL, {len(unnamed)} registers or macros belong to no unit, such as {unnamed[0]}",
              file=sys.stderr)
        return 1

    # carry the labels back through the logic up to the registers before it
    queue = list(labels)
    while queue:
        reached = set()
        for name in queue:
            for net in instances[name][1]:
                source = driver.get(net)
                if source is None or ANCHOR.match(instances[source][0]):
                    continue
                if not labels[name] <= labels[source]:
                    labels[source] |= labels[name]
                    reached.add(source)
        queue = list(reached)
    print(f"cells by unit: labels reached {len(labels)} of {len(instances)} instances", file=sys.stderr)

    # count cells, registers and area by unit
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.defaultdict(float)
    macros = collections.defaultdict(collections.Counter)
    missing = set()
    for name, (master, _) in instances.items():
        unit = next(iter(labels[name])) if len(labels[name]) == 1 else SHARED
        if MACRO.match(master):
            macros[unit][master] += 1
            if master not in outlines:
                missing.add(master)
            continue
        if master not in areas:
            missing.add(master)
            continue
        cells[unit] += 1
        area[unit] += areas[master]
        if REGISTER.match(master):
            registers[unit] += 1
    if missing:
        print(f"cells by unit: FAIL, no area for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # write the table
    def macro_text(counts):
        if not counts:
            return ""
        parts = [f"{count} x {master}" for master, count in sorted(counts.items())]
        total = sum(count * outlines[master] for master, count in counts.items())
        return f"{', '.join(parts)}, {total:,.1f} um2"

    rule = f"{'=' * 34}  {'=' * 8}  {'=' * 10}  {'=' * 11}  {'=' * 31}"
    rows = [rule, f" {'Unit (instance)':36s}{'Cells':10s}{'Registers':12s}{'Area (um2)':13s}Macros", rule]
    for unit in [unit for unit, _ in UNITS] + [SHARED]:
        rows.append(f" {unit:36s}{cells[unit]:<10,}{registers[unit]:<12,}{area[unit]:<13,.1f}"
                    f"{macro_text(macros[unit])}".rstrip())
    macro_count = sum(sum(counts.values()) for counts in macros.values())
    macro_area = sum(count * outlines[master] for counts in macros.values() for master, count in counts.items())
    rows.append(f" {'Total':36s}{sum(cells.values()):<10,}{sum(registers.values()):<12,}"
                f"{sum(area.values()):<13,.1f}{macro_count} macros, {macro_area:,.1f} um2")
    rows.append(rule)
    table = "\n".join(rows) + "\n"
    if args.output:
        with open(args.output, "w") as out:
            out.write(table)
        print(f"cells by unit: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(table)
    print(f"cells by unit: {sum(cells.values())} cells, {sum(registers.values())} registers, "
          f"{cells[SHARED]} shared", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
