#!/usr/bin/env python3
"""Setup slack by path class"""

import argparse
import os
import re
import sys

NEAR = (10.0, 25.0, 50.0)
ENDPOINT_HEADER = ["endpoint", "startpoint", "launch", "capture", "slack_ps", "class"]
CLASS_HEADER = ["class", "report", "points"]
POINT_HEADER = ["pin", "arrival_ps"]

# lines of a full path report other than values
TITLE = re.compile(r"^(Startpoint|Endpoint): (\S+)( \((input|output) port( clocked by \S+)?\))?$")
TITLE_NOTE = re.compile(r"^\s+\((rising|falling) (edge-triggered flip-flop|clock gating-check end-point) clocked by \S+\)$")
PATH_FIELD = re.compile(r"^Path (Group|Type): \S.*$")
RULE = re.compile(r"^-+$")
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
LABELS = {
    "clock source latency",
    "clock network delay (ideal)",
    "input external delay",
    "output external delay",
    "data arrival time",
    "data required time",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "max_delay",
}


class Unparsed(Exception):
    pass


def read_table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unparsed(f"{path}:1: the header is not {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or "" in fields:
            raise Unparsed(f"{path}:{line_number}: expected {len(header)} fields: {line!r}")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: not a number: {text!r}") from None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_report(path):
    """Rows of one path report, in its arrival, required and summary parts."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    titles = {}
    ends = None
    parts = {"arrival": [], "required": [], "summary": []}
    part = "arrival"
    for index, line in enumerate(lines, start=1):
        where = f"{path}:{index}"
        if ends is None:
            match = TITLE.match(line)
            if match:
                titles[match.group(1)] = match.group(2)
                continue
            if not line.strip() or TITLE_NOTE.match(line) or PATH_FIELD.match(line):
                continue
            if line.split() == COLUMNS + ["Description"]:
                ends = [line.index(name) + len(name) for name in COLUMNS]
                continue
            raise Unparsed(f"{where}: unparsed line: {line!r}")
        if not line.strip() or RULE.match(line):
            continue

        # Take a summary line whole, since a wide negative time spills out of its column.
        summary = re.match(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$", line)
        if part == "summary" and summary:
            parts[part].append({"values": {"Time": number(summary.group(1), where)}, "pin": None,
                                "label": summary.group(2), "clock": None})
            continue

        # read the value columns, right aligned under their names
        values = {}
        start = 0
        for name, end in zip(COLUMNS, ends):
            text = line[start:end].strip()
            if text:
                values[name] = number(text, where)
            start = end
        rest = line[ends[-1]:]
        match = re.match(r"^ ([\^v]) (\S.*)$", rest) or re.match(r"^ {3}(\S.*)$", rest)
        if not match or "Time" not in values:
            raise Unparsed(f"{where}: unparsed line: {line!r}")
        description = match.group(match.lastindex)
        row = {"values": values, "pin": None, "label": None, "clock": None}
        if description in LABELS or SLACK.match(description):
            row["label"] = description
        elif EDGE.match(description):
            row["clock"] = EDGE.match(description).group(1)
        elif PIN.match(description):
            row["pin"] = PIN.match(description).group(1)
        else:
            raise Unparsed(f"{where}: unknown description: {line!r}")
        parts[part].append(row)
        if part == "arrival" and row["label"] == "data arrival time":
            part = "required"
        elif part == "required" and row["label"] == "data required time":
            part = "summary"
    if "Startpoint" not in titles or "Endpoint" not in titles or not parts["summary"]:
        raise Unparsed(f"{path}: not a full path report")
    slack = [row for row in parts["summary"] if row["label"] and SLACK.match(row["label"])]
    if len(slack) != 1:
        raise Unparsed(f"{path}: no slack line")
    return titles, parts, slack[0]["values"]["Time"]


def clock_arrival(rows, before=None):
    """Clock edge and arrival at the last clock pin of a clock path, or None for an unclocked side."""
    edge = next((row["values"]["Time"] for row in rows if row["clock"]), None)
    pins = [index for index, row in enumerate(rows[:before]) if row["pin"]]
    if edge is None or not pins:
        return None, None
    # With ideal clocks the margins come ahead of the clock pin: leave them out of its arrival.
    margins = sum(row["values"].get("Delay", 0.0) for row in rows[:pins[-1]]
                  if row["label"] in ("clock uncertainty", "clock reconvergence pessimism"))
    time = rows[pins[-1]]["values"]["Time"]
    return time, time - edge - margins


def worst_path(folder, report, points, first):
    """Depth, delays and clock arrivals of the worst path of a class."""
    titles, parts, slack = parse_report(os.path.join(folder, report))
    path = read_table(os.path.join(folder, points), POINT_HEADER)
    pins = [pin for pin, _ in path]
    times = [number(time, os.path.join(folder, points)) for _, time in path]
    endpoint, startpoint = first[0], first[1]
    named = (instance_of(startpoint) or startpoint, instance_of(endpoint) or endpoint)
    if (titles["Startpoint"], titles["Endpoint"]) != named:
        raise Unparsed(f"{report}: path from {titles['Startpoint']} to {titles['Endpoint']}, "
                       f"but the class's worst is from {startpoint} to {endpoint}")
    if pins[0] != startpoint or pins[-1] != endpoint:
        raise Unparsed(f"{points}: runs from {pins[0]} to {pins[-1]}, not from {startpoint} to {endpoint}")
    if abs(slack - number(first[4], "endpoints.tsv")) > 0.06:
        raise Unparsed(f"{report}: slack {slack} differs from the endpoint list's {first[4]}")
    arrived = parts["arrival"][-1]["values"]["Time"]
    if abs(arrived - times[-1]) > 0.06:
        raise Unparsed(f"{report}: data arrives at {arrived}, the points end at {times[-1]}")

    # split the data path into cell arcs and wires
    arrival = parts["arrival"]
    data_start = next((index for index, row in enumerate(arrival) if row["pin"] == startpoint), None)
    if data_start is None:
        raise Unparsed(f"{report}: the startpoint {startpoint} has no line")
    launch_pin_time, launch = clock_arrival(arrival, data_start)
    _, capture = clock_arrival(parts["required"])
    cell = 0.0
    wire = 0.0
    if instance_of(startpoint) is not None:
        if launch_pin_time is None:
            raise Unparsed(f"{report}: no clock pin before the register output {startpoint}")
        cell += times[0] - launch_pin_time
    for index in range(1, len(pins)):
        step = times[index] - times[index - 1]
        owner = instance_of(pins[index])
        if owner is not None and owner == instance_of(pins[index - 1]):
            cell += step
        else:
            wire += step
    ends = {instance_of(startpoint), instance_of(endpoint), None}
    depth = len({instance_of(pin) for pin in pins} - ends)
    crpr = sum(row["values"].get("Delay", 0.0) for row in parts["required"]
               if row["label"] == "clock reconvergence pessimism")
    skew = capture - launch if launch is not None and capture is not None else None
    return {"depth": depth, "cell": cell, "wire": wire, "launch": launch, "capture": capture, "skew": skew,
            "crpr": crpr}


def counts(slacks):
    return {
        "worst": min(slacks) if slacks else None,
        "failing": sum(1 for slack in slacks if slack < 0),
        "tns": sum(slack for slack in slacks if slack < 0),
        "near": [sum(1 for slack in slacks if 0 <= slack < limit) for limit in NEAR],
    }


def ps(value, sign=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Break setup slack down by path class.")
    parser.add_argument("folder", nargs="?", default=os.environ.get("TIMING_OUT"),
                        help="folder of endpoints.tsv, classes.tsv and paths/ (default $TIMING_OUT)")
    args = parser.parse_args()
    if not args.folder:
        print("classes: FAIL, name the timing folder or set TIMING_OUT", file=sys.stderr)
        return 1

    # read the endpoints and their classes
    try:
        classes = read_table(os.path.join(args.folder, "classes.tsv"), CLASS_HEADER)
        endpoints = read_table(os.path.join(args.folder, "endpoints.tsv"), ENDPOINT_HEADER)
        for row in endpoints:
            number(row[4], f"endpoints.tsv, slack of {row[0]}")
    except (OSError, Unparsed) as error:
        print(f"classes: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"classes: {len(endpoints)} endpoints in {len(classes)} classes from {args.folder}", file=sys.stderr)
    names = [name for name, _, _ in classes]
    members = {name: [] for name in names}
    for row in endpoints:
        if row[5] not in members:
            print(f"classes: FAIL, endpoint {row[0]} has class {row[5]!r}, which classes.tsv lacks", file=sys.stderr)
            return 1
        members[row[5]].append(row)

    # describe each class and its worst path
    rows = []
    for name, report, points in classes:
        group = sorted(members[name], key=lambda row: float(row[4]))
        if bool(group) != (report != "-"):
            print(f"classes: FAIL, class {name!r} has {len(group)} endpoints and report {report}", file=sys.stderr)
            return 1
        figures = counts([float(row[4]) for row in group])
        path = None
        if group:
            try:
                path = worst_path(args.folder, report, points, group[0])
            except (OSError, Unparsed) as error:
                print(f"classes: FAIL, {error}", file=sys.stderr)
                return 1
            print(f"classes: {name}: {len(group)} endpoints, worst {figures['worst']:+.1f} ps", file=sys.stderr)

        rows.append([name, ps(figures["worst"], True), figures["failing"], ps(figures["tns"]) if group else "-",
                     *figures["near"],
                     path["depth"] if path else "-", ps(path and path["cell"]), ps(path and path["wire"]),
                     ps(path and path["launch"]), ps(path and path["capture"]), ps(path and path["skew"], True),
                     ps(path and path["crpr"])])

    # add the total over all classes
    total = counts([float(row[4]) for row in endpoints])
    rows.append(["all classes", ps(total["worst"], True), total["failing"], ps(total["tns"]), *total["near"]]
                + ["-"] * 7)

    # lay out the table, names left and figures right
    header = ["Class", "Worst ps", "Failing", "TNS ps", "0-10 ps", "0-25 ps", "0-50 ps", "Depth", "Cell ps",
              "Wire ps", "Launch ps", "Capture ps", "Skew ps", "CRPR ps"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if row is header:
            lines.append(border)
    lines.append(border)
    table = "\n".join(lines) + "\n"
    sys.stdout.write(table)
    output = os.path.join(args.folder, "classes.rst")
    with open(output, "w") as handle:
        handle.write(table)
    print(f"classes: {total['failing']} endpoints fail, TNS {total['tns']:.1f} ps; wrote {output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
