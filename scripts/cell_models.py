#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(\w+)\s", re.M)

# The kit's tables as always blocks; the notifier and the clock's X checks drop out in two states.
TWO_STATE = {
    "altos_dff_err": "module altos_dff_err (output q, input clk, d);\n  assign q = 1'b0;\nendmodule",
    "altos_dff_sr_err": "module altos_dff_sr_err (output q, input clk, d, s, r);\n  assign q = 1'b0;\nendmodule",
    "altos_dff": "module altos_dff (output reg q, input v, clk, d, xcr);\n"
                 "  always @(posedge clk) q <= d;\nendmodule",
    "altos_dff_sr_0": "module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);\n"
                      "  always @(posedge clk or posedge s or posedge r)\n"
                      "    if (r) q <= 1'b0;\n    else if (s) q <= 1'b1;\n    else q <= d;\nendmodule",
    "altos_latch": "module altos_latch (output reg q, input v, clk, d);\n"
                   "  always @* if (clk) q = d;\nendmodule",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--two-state", action="store_true", help="flops and latches as always blocks, for Verilator")
    args = parser.parse_args()

    # collect the kit's primitives and RVT modules
    primitives = {}
    modules = {}
    # empty.v holds the fill, tap and decap cells
    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources += glob.glob(os.path.join(args.kit, "empty.v"))
    if not sources:
        sys.exit(f"cell models: no RVT models in {args.kit}")
    for path in sources:
        text = open(path).read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules[name[: -len("_ASAP7_75t_R")]] = match.group(0)

    # cells the netlists use, by flavor
    used = set()
    for path in args.netlist:
        used.update(CELL.findall(open(path).read()))
    missing = sorted(f"{base}_ASAP7_75t_{flavor}" for base, flavor in used if base not in modules)
    if missing:
        sys.exit("cell models: no model for " + ", ".join(missing))

    # Drop the specify blocks and wire the timing checks' delayed inputs straight to the pins, so
    # that the models run the same in every simulator without timing.
    out = ["`timescale 1ns/1ps", "`celldefine"]
    out.extend(TWO_STATE.values() if args.two_state else primitives.values())
    for base, flavor in sorted(used):
        body = re.sub(r"^\s*specify\b.*?\bendspecify\b", "", modules[base], flags=re.S | re.M)
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
        ports = header.group(1).replace(" ", "").split(",") if header else []
        delayed = [name for name in ports if re.search(rf"\bdelayed_{name}\b", body)]
        body = body.replace("endmodule", "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed) + "endmodule")
        body = body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavor}", 1)
        # Delay flop outputs by 10 ps, so that a flop behind a deeper clock tree still takes the
        # value from before the edge in a run without timing.
        if args.two_state:
            serial = iter(range(1000))
            body = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda m: f"{m.group(1)}{m.group(2)} u_state{next(serial)} (", body, flags=re.M)
            unknown = set(re.findall(r"\b(altos_\w+) u_state", body)) - set(TWO_STATE)
            if unknown:
                sys.exit(f"cell models: no two-state form of {', '.join(sorted(unknown))} in {base}")
        elif re.search(r"\baltos_dff", body):
            body = re.sub(r"^(\s*)(buf|not)\s*\((QN?),", r"\1\2 #0.010 (\3,", body, flags=re.M)
        out.append(body)
    out.append("`endcelldefine")
    with open(args.output, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    flavors = ", ".join(sorted({flavor for _, flavor in used}))
    print(f"cell models: {len(used)} cells ({flavors}) from {len(sources)} kit files into {args.output}")


if __name__ == "__main__":
    main()
