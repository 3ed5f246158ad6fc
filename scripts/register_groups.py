#!/usr/bin/env python3
"""Register groups of a netlist and their duty probe"""

import argparse
import collections
import json
import re
import sys

from scan_chains import INSTANCE, PIN

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)
FLOP = re.compile(r"^(DFFH|SDFH|ASYNC_DFFH)")
OTHER_SEQUENTIAL = re.compile(r"^(DFFL|SDFL|DHL|DLL|ASYNC_DFFL)")
GATE = re.compile(r"^ICG")
PATH = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")

# enable and clock pin of each macro port
MACRO_PORTS = {
    "fakeram_256x64": [("ce", "ce_in", "clk")],
    "fakeregfile_128x64": [("read", "ren_in", "rclk"), ("write", "wen_in", "wclk")],
}


def fail(message):
    sys.exit(f"register groups: FAIL, {message}")


def read_netlist(path):
    text = open(path).read()
    module = MODULE.search(text)
    if not module:
        fail(f"no module in {path}")
    ports = set(INPUT.findall(text[module.end():text.find("endmodule", module.end())]))

    flops = []
    gates = {}
    macros = []
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if FLOP.match(master):
            flops.append((name, dict(PIN.findall(body))))
        elif OTHER_SEQUENTIAL.match(master):
            fail(f"{name} is a {master}, and only rising-edge flops can be probed")
        elif GATE.match(master):
            pins = dict(PIN.findall(body))
            gates[pins.get("GCLK")] = (name, pins.get("CLK"))
        elif master in MACRO_PORTS:
            macros.append((name, master))
    return module.group(1), ports, flops, gates, macros


def clock_of(net, ports, gates, flop):
    """RTL clock signal and clock domain of a flop's clock net."""
    if net in ports:
        return net, net
    if net in gates:
        gate, source = gates[net]
        if not gate.endswith(".u_icg"):
            fail(f"{flop} is clocked by {gate}, which is not the cell of a clock_gate wrapper")
        _, domain = clock_of(source, ports, gates, gate)
        return gate[: -len(".u_icg")] + ".gated_clk", domain
    fail(f"{flop} is clocked by net {net}, neither a clock port nor a clock gate output")


def find_groups(flops, ports, gates):
    groups = {}
    unnamed = collections.Counter()
    for name, pins in flops:
        if "CLK" not in pins:
            fail(f"{name} has no clock pin")
        clock, domain = clock_of(pins["CLK"], ports, gates, name)
        if name.startswith("_"):
            unnamed[domain] += 1
            continue
        variable = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        if not PATH.match(variable):
            fail(f"flop {name} gives {variable}, which is no hierarchical name")
        group = groups.setdefault(variable, {"name": variable, "bits": 0, "domain": domain, "clocks": {}})
        if group["domain"] != domain:
            fail(f"{variable} has flops in both the {group['domain']} and the {domain} domain")
        group["bits"] += 1
        group["clocks"][clock] = group["clocks"].get(clock, 0) + 1
    return groups, unnamed


def probe_module(top, domains, window, groups, clocks, ports):
    """Probe that counts the window's cycles, the loads of each group and the edges of each clock."""
    scope = f"{top}."
    lines = [
        "// Duty probe",
        "module duty_probe (",
        *[f"  input logic {domain}," for domain in domains],
        "  input logic window",
        ");",
        "",
        "  bit counting = 1'b0;",
        "  int releases = 0;",
        *[f"  longint cycles_{domain} = 0;" for domain in domains],
        f"  longint clock_edges [{len(clocks)}];",
        f"  longint clock_seen [{len(clocks)}];",
        f"  longint clock_cycles [{len(clocks)}];",
        f"  longint clock_glitches [{len(clocks)}];",
        f"  longint group_loads [{len(groups)}];",
        f"  longint group_clocked [{len(groups)}];",
        f"  bit port_enabled [{len(ports)}];",
        f"  bit port_unknown [{len(ports)}];",
        f"  longint port_edges [{len(ports)}];",
        f"  longint port_seen [{len(ports)}];",
        f"  longint port_enables [{len(ports)}];",
        f"  longint port_unknowns [{len(ports)}];",
        f"  longint port_cycles [{len(ports)}];",
        f"  longint port_unclocked [{len(ports)}];",
    ]
    # The RTL can hold bits that synthesis found unused, so the samples take the RTL's width.
    for index, group in enumerate(groups):
        lines.append(f"  logic [$bits({scope}{group['name']})-1:0] group_value_{index}, group_last_{index};")
    lines += [
        "",
        "  initial begin",
        "    foreach (clock_edges[index]) begin",
        "      clock_edges[index] = 0; clock_seen[index] = 0; clock_cycles[index] = 0; clock_glitches[index] = 0;",
        "    end",
        "    foreach (group_loads[index]) begin",
        "      group_loads[index] = 0; group_clocked[index] = 0;",
        "    end",
        "    foreach (port_edges[index]) begin",
        "      port_enabled[index] = 0; port_unknown[index] = 0; port_edges[index] = 0; port_seen[index] = 0;",
        "      port_enables[index] = 0; port_unknowns[index] = 0; port_cycles[index] = 0; port_unclocked[index] = 0;",
        "    end",
        "  end",
        "",
        "  // edges of every clock and macro clock pin",
    ]
    for index, clock in enumerate(clocks):
        source = clock["name"] if clock["name"] in domains else scope + clock["name"]
        lines.append(f"  always @(posedge {source}) clock_edges[{index}]++;")
    for index, port in enumerate(ports):
        lines.append(f"  always @(posedge {scope}{port['macro']}.{port['clock']}) port_edges[{index}]++;")

    lines += ["", "  // macro enables as the macros sample them", f"  always @(posedge {domains[0]}) begin"]
    for index, port in enumerate(ports):
        pin = f"{scope}{port['macro']}.{port['enable']}"
        lines.append(f"    port_enabled[{index}] = {pin} === 1'b1;")
        lines.append(f"    port_unknown[{index}] = $isunknown({pin});")
    lines.append("  end")

    # Sample on the falling edges, where no register or clock gate output changes and the
    # counters of the rising edges are settled.
    for domain in domains:
        members = [index for index, group in enumerate(groups) if group["domain"] == domain]
        own_clocks = [index for index, clock in enumerate(clocks) if clock["domain"] == domain]
        lines += ["", f"  // {domain} cycles", f"  always @(negedge {domain}) begin"]
        for index in members:
            lines.append(f"    group_value_{index} = {{>>{{{scope}{groups[index]['name']}}}}};")
        lines.append("    if (counting) begin")
        lines.append(f"      cycles_{domain}++;")
        for index in members:
            clocked = " || ".join(f"clock_edges[{clocks_index}] != clock_seen[{clocks_index}]"
                                  for clocks_index in groups[index]["clock_index"])
            lines.append(f"      if (group_value_{index} !== group_last_{index}) group_loads[{index}]++;")
            lines.append(f"      if ({clocked}) group_clocked[{index}]++;")
        for index in own_clocks:
            lines.append(f"      if (clock_edges[{index}] != clock_seen[{index}]) clock_cycles[{index}]++;")
            lines.append(f"      if (clock_edges[{index}] > clock_seen[{index}] + 1) clock_glitches[{index}]++;")
        if domain == domains[0]:
            lines += [
                "      foreach (port_edges[index]) begin",
                "        if (port_enabled[index]) port_enables[index]++;",
                "        if (port_unknown[index]) port_unknowns[index]++;",
                "        if (port_edges[index] != port_seen[index]) port_cycles[index]++;",
                "        else if (port_enabled[index]) port_unclocked[index]++;",
                "      end",
            ]
        lines.append("    end")
        for index in members:
            lines.append(f"    group_last_{index} = group_value_{index};")
        for index in own_clocks:
            lines.append(f"    clock_seen[{index}] = clock_edges[{index}];")
        if domain == domains[0]:
            lines += [
                "    foreach (port_edges[index]) begin",
                "      port_seen[index] = port_edges[index];",
                "      port_enabled[index] = 1'b0;",
                "      port_unknown[index] = 1'b0;",
                "    end",
                "",
                "    // restart the counts at every release of reset",
                "    if (window && !counting) begin",
                "      releases++;",
                *[f"      cycles_{other} = 0;" for other in domains],
                "      foreach (clock_cycles[index]) begin clock_cycles[index] = 0; clock_glitches[index] = 0; end",
                "      foreach (group_loads[index]) begin group_loads[index] = 0; group_clocked[index] = 0; end",
                "      foreach (port_enables[index]) begin",
                "        port_enables[index] = 0; port_unknowns[index] = 0; port_cycles[index] = 0; port_unclocked[index] = 0;",
                "      end",
                "    end",
                "    counting = window;",
            ]
        lines.append("  end")

    lines += ["", "  final begin"]
    lines.append('    $display("DUTY window %0d releases ' + " ".join(f"{domain} %0d" for domain in domains)
                 + '", releases, ' + ", ".join(f"cycles_{domain}" for domain in domains) + ");")
    for index, port in enumerate(ports):
        lines.append(f'    $display("DUTY port {index} enabled %0d unknown %0d clocked %0d unclocked %0d", '
                     f"port_enables[{index}], port_unknowns[{index}], port_cycles[{index}], port_unclocked[{index}]);")
    for index, clock in enumerate(clocks):
        lines.append(f'    $display("DUTY clock {index} clocked %0d glitches %0d", '
                     f"clock_cycles[{index}], clock_glitches[{index}]);")
    for index, group in enumerate(groups):
        lines.append(f'    $display("DUTY group {index} bits %0d loaded %0d clocked %0d", '
                     f"$bits({scope}{group['name']}), group_loads[{index}], group_clocked[{index}]);")
    lines += ["  end", "", "endmodule", ""]

    lines.append(f"bind {top} duty_probe u_duty_probe (")
    lines += [f"  .{domain:<8}({domain})," for domain in domains]
    lines += [f"  .window  ({window})", ");", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True, help="probe module")
    parser.add_argument("--groups", required=True, help="groups, clocks and macro ports, for the report")
    parser.add_argument("--wider-than", type=int, default=64, help="bits a group must exceed to be probed")
    parser.add_argument("--core-clock", default="clk", help="clock port of the macros")
    parser.add_argument("--window", default="rst_sync_n && cfg_rst_sync_n",
                        help="expression in the top that is true outside reset")
    args = parser.parse_args()

    # registers, clock gates and macros
    print(f"register groups: reading {args.netlist}")
    top, inputs, flops, gates, macros = read_netlist(args.netlist)
    if not flops:
        fail(f"no flops in {args.netlist}")
    groups, unnamed = find_groups(flops, inputs, gates)
    if not groups:
        fail(f"no flop of {args.netlist} names its register ({sum(unnamed.values())} flops without a register name)")
    wide = sorted((group for group in groups.values() if group["bits"] > args.wider_than),
                  key=lambda group: (-group["bits"], group["name"]))
    if not wide:
        fail(f"no register group wider than {args.wider_than} bits in {args.netlist}")
    if args.core_clock not in inputs:
        fail(f"{args.core_clock} is no input of {top}")
    domains = sorted({group["domain"] for group in groups.values()} | set(unnamed) | {args.core_clock},
                     key=lambda domain: (domain != args.core_clock, domain))
    print(f"register groups: {len(flops)} flops in {len(groups)} groups, {len(wide)} wider than "
          f"{args.wider_than} bits, {sum(unnamed.values())} flops without a register name")

    # clocks of the probed groups
    clocks = []
    for group in wide:
        group["clock_index"] = []
        for name in sorted(group["clocks"]):
            known = [index for index, clock in enumerate(clocks) if clock["name"] == name]
            if not known:
                clocks.append({"name": name, "domain": group["domain"]})
                known = [len(clocks) - 1]
            group["clock_index"].append(known[0])

    # macro ports, named by the macro instances' pins
    ports = []
    for name, master in sorted(macros):
        if not PATH.match(name):
            fail(f"macro {name} has no hierarchical name")
        for port, enable, clock in MACRO_PORTS[master]:
            ports.append({"macro": name, "master": master, "port": port, "enable": enable, "clock": clock})
    if not ports:
        fail(f"no macro of {', '.join(MACRO_PORTS)} in {args.netlist}")
    print(f"register groups: {len(macros)} macros with {len(ports)} ports")

    open(args.output, "w").write(probe_module(top, domains, args.window, wide, clocks, ports))
    json.dump({"netlist": args.netlist, "top": top, "wider_than": args.wider_than, "window": args.window,
               "domains": domains,
               "flops": len(flops), "all_groups": len(groups), "unnamed": dict(unnamed),
               "groups": wide, "clocks": clocks, "ports": ports},
              open(args.groups, "w"), indent=1)
    print(f"register groups: wrote {args.output} and {args.groups}")


if __name__ == "__main__":
    main()
