#!/usr/bin/env python3
"""Macro port duty and register group loads from a probed run"""

import argparse
import json
import re
import sys

WINDOW = re.compile(r"^DUTY window (\d+) releases (.*)$")
COUNT = re.compile(r"^DUTY (port|clock|group) (\d+) (.*)$")


def share(count, cycles):
    return f"{100.0 * count / cycles:.2f}%"


def table(rows, align):
    widths = [max(len(row[column]) for row in rows) for column in range(len(align))]
    lines = []
    for number, row in enumerate(rows):
        cells = [cell.ljust(width) if side == "l" else cell.rjust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def describe_clocks(names):
    """One clock by name, several by their count and the scope that holds them."""
    if len(names) == 1:
        return names[0]
    patterns = {re.sub(r"\[\d+\]", "[*]", name) for name in names}
    if len(patterns) == 1:
        return f"{len(names)} x {patterns.pop()}"
    scope = []
    for parts in zip(*(name.split(".") for name in names)):
        if len(set(parts)) > 1:
            break
        scope.append(parts[0])
    return f"{len(names)} gates in {'.'.join(scope) or 'the top'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups", help="groups file of register_groups.py")
    parser.add_argument("log", help="log of the probed run")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = json.load(open(args.groups))
    problems = []

    # bench verdict and probe counts
    window = None
    counts = {"port": {}, "clock": {}, "group": {}}
    passed = False
    for line in open(args.log, errors="replace"):
        line = line.strip()
        if line == "BENCH PASS":
            passed = True
        elif line == "BENCH FAIL":
            problems.append("the bench reports BENCH FAIL")
        elif line.startswith("DUTY "):
            if match := WINDOW.match(line):
                words = match.group(2).split()
                window = (int(match.group(1)), {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)})
            elif match := COUNT.match(line):
                words = match.group(3).split()
                counts[match.group(1)][int(match.group(2))] = {words[k]: int(words[k + 1])
                                                              for k in range(0, len(words), 2)}
            else:
                problems.append(f"unparsed probe line: {line}")
    if not passed:
        problems.append("no BENCH PASS in the log")
    if window is None:
        sys.exit(f"duty: FAIL, no window count in {args.log}: " + "; ".join(problems))
    releases, cycles = window
    for domain in layout["domains"]:
        if cycles.get(domain, 0) <= 0:
            problems.append(f"no {domain} cycles counted")
    if releases < 1:
        problems.append("reset was never released")
    for kind, expected in (("port", layout["ports"]), ("clock", layout["clocks"]), ("group", layout["groups"])):
        missing = [index for index in range(len(expected)) if index not in counts[kind]]
        if missing:
            names = ", ".join(expected[index].get("name", expected[index].get("macro", "")) for index in missing[:4])
            problems.append(f"{len(missing)} {kind} counts missing ({names})")
    if problems:
        sys.exit("duty: FAIL, " + "; ".join(problems))
    core = cycles[layout["domains"][0]]

    lines = []
    lines.append(f"Window: {core:,} {layout['domains'][0]} cycles"
                 + "".join(f" and {cycles[domain]:,} {domain} cycles" for domain in layout["domains"][1:])
                 + f", from the first edge with {layout['window']} to the end of the run"
                 + (f", after the last of {releases} releases of reset" if releases > 1 else ""))
    lines.append("")

    # macro ports
    rows = [("Macro", "Port", "Enable", "Duty", "Clock", "Edges", "Enabled, no edge")]
    for index, port in enumerate(layout["ports"]):
        count = counts["port"][index]
        rows.append((port["macro"], port["port"], port["enable"], share(count["enabled"], core), port["clock"],
                     share(count["clocked"], core), f"{count['unclocked']:,}"))
        if count["unknown"]:
            problems.append(f"{port['macro']}.{port['enable']} unknown on {count['unknown']} edges")
        if count["unclocked"]:
            problems.append(f"{port['macro']}.{port['enable']} enabled on {count['unclocked']} cycles without an edge "
                            f"at {port['clock']}")
    lines += table(rows, "lllrlrr")
    lines.append("")

    # register groups
    rows = [("Register group", "Flops", "RTL bits", "Clock", "Loaded", "Clocked", "Clocked by flop")]
    for index, group in enumerate(layout["groups"]):
        count = counts["group"][index]
        domain_cycles = cycles[group["domain"]]
        if count["loaded"] > count["clocked"]:
            problems.append(f"{group['name']} loaded on {count['loaded']} cycles but clocked on {count['clocked']}")
        if count["bits"] < group["bits"]:
            problems.append(f"{group['name']} has {count['bits']} bits in the RTL and {group['bits']} flops in the netlist")
        # A group behind several gates is clocked when any of them opens. The last column weighs
        # each gate by its flops.
        clock_indexes = group["clock_index"]
        names = [layout["clocks"][k]["name"] for k in clock_indexes]
        by_flop = sum(group["clocks"][name] * counts["clock"][k]["clocked"]
                      for name, k in zip(names, clock_indexes)) / group["bits"]
        clock = describe_clocks(names)
        if group["domain"] != layout["domains"][0] and clock != group["domain"]:
            clock += f" ({group['domain']})"
        rows.append((group["name"], f"{group['bits']:,}", f"{count['bits']:,}", clock,
                     share(count["loaded"], domain_cycles), share(count["clocked"], domain_cycles),
                     share(by_flop, domain_cycles)))
    lines += table(rows, "lrrlrrr")
    for index, clock in enumerate(layout["clocks"]):
        if counts["clock"][index]["glitches"]:
            problems.append(f"{clock['name']} rose more than once in {counts['clock'][index]['glitches']} cycles")
    unnamed = sum(layout["unnamed"].values())
    lines.append("")
    lines.append(f"{layout['flops']:,} flops in {layout['all_groups']:,} groups in {layout['netlist']}, "
                 f"{len(layout['groups'])} groups wider than {layout['wider_than']} bits, "
                 f"{unnamed:,} flops without a register name"
                 + "".join(f", {count} in {domain}" for domain, count in layout["unnamed"].items()))

    report = "\n".join(lines) + "\n"
    open(args.output, "w").write(report)
    print(report, end="")
    if problems:
        sys.exit("duty: FAIL, " + "; ".join(problems))
    print(f"duty: wrote {args.output}")


if __name__ == "__main__":
    main()
