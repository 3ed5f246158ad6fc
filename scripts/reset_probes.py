#!/usr/bin/env python3
"""Lane probes of a netlist for the reset bench"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
# lane clock gate enables, the valid bits from the broadcast register down each lane, and the
# enables of the SRAM clock gates and the gated pipelines
PROBES = [
    (re.compile(r"^\\g_lane\[\d+\]\.u_lane\.u_clock_gate\.u_icg$"), "ENA"),
    (re.compile(r"^\\u_search\.u_pbuf\.bc_valid\$\S*$"), "QN"),
    (re.compile(r"^\\g_lane\[\d+\]\.u_lane\.valid_q\[\d+\]\$\S*$"), "QN"),
    (re.compile(r"^\\g_chan_buf\[\d+\]\.g_bank\[\d+\]\.u_buf\.u_clock_gate\.u_icg$"), "ENA"),
    (re.compile(r"^\\g_lane\[\d+\]\.u_lane\.g_acc\[\d+\]\.u_ram\.u_(read|write)_gate\.u_icg$"), "ENA"),
    (re.compile(r"^\\u_search\.(u_recip_gate|u_gram\.u_mac\.u_clock_gate|u_pbuf\.u_columns\.u_\w+_gate)\.u_icg$"), "ENA"),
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

    expected = [args.lanes, 1, args.lanes * args.depth, 8, 4 * args.lanes, 5]
    print(f"reset probes: {counts[0]} lane clock gates, {counts[1]} broadcast valid, {counts[2]} lane valid bits, "
          f"{counts[3]} channel buffer gates, {counts[4]} accumulator gates, {counts[5]} pipeline gates")
    if counts != expected:
        sys.exit(f"reset probes: FAIL, expected {', '.join(str(count) for count in expected)}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"reset probes: wrote {args.output}")


if __name__ == "__main__":
    main()
