#!/usr/bin/env python3
"""Lane probes of a netlist for the reset bench"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
# clock gate enables, then the valid bits from the broadcast register down each lane
PROBES = [
    (re.compile(r"^\\g_lane\[\d+\]\.u_lane\.u_clock_gate\.u_icg$"), "ENA"),
    (re.compile(r"^\\u_search\.u_pbuf\.bc_valid\$\S*$"), "QN"),
    (re.compile(r"^\\g_lane\[\d+\]\.u_lane\.valid_q\[\d+\]\$\S*$"), "QN"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--depth", type=int, default=17)
    args = parser.parse_args()

    names = [name for _, name in INSTANCE.findall(open(args.netlist).read())]
    lines = ["function automatic void check_probes();"]
    counts = []
    for pattern, pin in PROBES:
        found = sorted(name for name in names if pattern.match(name))
        counts.append(len(found))
        for name in found:
            label = name[1:].split("$")[0]
            lines.append(f'  known("{label}", dut.{name} .{pin}, 1);')
    lines.append("endfunction")

    expected = [args.lanes, 1, args.lanes * args.depth]
    print(f"reset probes: {counts[0]} clock gates, {counts[1]} broadcast valid, {counts[2]} lane valid bits")
    if counts != expected:
        sys.exit(f"reset probes: FAIL, expected {expected[0]}, {expected[1]} and {expected[2]}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"reset probes: wrote {args.output}")


if __name__ == "__main__":
    main()
