#!/usr/bin/env python3
"""Power by unit and kind"""

import argparse
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_picture import UNITS, spread_units, unit_of  # noqa: E402

TOLERANCE_MW = 0.05
CLOCK_PORTS = ("clk", "cfg_clk")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# cells the clock passes through, with the pin it enters and the pin it leaves by
PASS_CELLS = [(re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]
REGISTER = re.compile(r"^(DFF|SDF)")
REGISTER_CLOCK = "CLK"
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(HI|LO)")

# kinds: key, column heading, name
KINDS = [
    ("macro_clock", "mac.clk", "macro clock pins (Liberty energy x activity)"),
    ("macro_estimate", "mac.est", "macro estimate added by sign-off ([power] macro_mw)"),
    ("macro_pins", "mac.pin", "other macro pins (internal and switching)"),
    ("macro_leakage", "mac.lkg", "macro leakage"),
    ("clock", "clk.net", "clock network (buffers, inverters, clock gates)"),
    ("registers", "regs", "registers (DFF*, SDF*)"),
    ("hold", "hold", "hold cells (hold<N> of the hold repair)"),
    ("spares", "spares", "spares and ties (spare_*, TIEHI, TIELO)"),
    ("logic", "comb", "combinational logic, port and repair buffers"),
    ("cell_leakage", "cel.lkg", "standard-cell leakage"),
]
MACRO_KINDS = ("macro_clock", "macro_estimate", "macro_pins", "macro_leakage")
TRUNK = "Clock trunk"
NO_UNIT = "No unit"


class Fail(Exception):
    pass


def progress(text):
    print(f"power table: {text}", file=sys.stderr)


def need(path):
    if not os.path.isfile(path):
        raise Fail(f"no file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fail(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise Fail(f"{where}: {text!r} is not a finite number")
    return value


def read_report(path):
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Fail(f"{path}: no figures power_mw and macro_power_mw ({type(error).__name__} {error})") from None


def read_estimates(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except tomllib.TOMLDecodeError as error:
        raise Fail(f"{path}: {error}") from None
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        raise Fail(f"{path}: no table [power] macro_mw")
    for cell, value in estimates.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Fail(f"{path}: [power] macro_mw.{cell} = {value!r} is not a number of mW")
    return {cell: float(value) for cell, value in estimates.items()}


# Liberty groups

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-!]+)|([(){}:;,])|(\S))', re.S)


def read_liberty(path):
    """the library group as (kind, arguments, attributes, groups)"""
    text = open(path).read().replace("\\\n", " ")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        comment, string, word, punct, bad = match.groups()
        if bad:
            raise Fail(f"{path} line {text.count(chr(10), 0, match.start(5)) + 1}: cannot read {bad!r}")
        if string is not None:
            tokens.append(("value", string, match.start(2)))
        elif word:
            tokens.append(("value", word, match.start(3)))
        elif punct:
            tokens.append((punct, punct, match.start(4)))
    position = 0

    def fail(message):
        where = tokens[position][2] if position < len(tokens) else len(text)
        raise Fail(f"{path} line {text.count(chr(10), 0, where) + 1}: {message}")

    def peek(kind):
        return position < len(tokens) and tokens[position][0] == kind

    def take(kind):
        nonlocal position
        if not peek(kind):
            fail(f"expected {kind}, found {tokens[position][1]!r}" if position < len(tokens) else "the file ends early")
        position += 1
        return tokens[position - 1][1]

    def arguments():
        take("(")
        values = []
        while not peek(")"):
            values.append(take("value"))
            if peek(","):
                take(",")
        take(")")
        return values

    def group(kind):
        nonlocal position
        args = arguments()
        take("{")
        attributes, groups = {}, []
        while not peek("}"):
            name = take("value")
            if peek(":"):
                take(":")
                attributes[name] = take("value")
            else:
                start = position
                values = arguments()
                if peek("{"):
                    position = start
                    groups.append(group(name))
                    continue
                attributes[name] = values
            if peek(";"):
                take(";")
        take("}")
        return kind, args, attributes, groups

    kind = take("value")
    library = group(kind)
    if kind != "library" or position != len(tokens):
        fail("expected one library group")
    return library


def unit_factor(text, units, where):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([A-Za-z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise Fail(f"{where}: cannot read the unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def table_value(group, where):
    values = group[2].get("values")
    if not isinstance(values, list) or not values:
        raise Fail(f"{where}: {group[0]} has no values")
    numbers = {number(value, where) for row in values for value in row.split(",") if value.strip()}
    if len(numbers) != 1:
        raise Fail(f"{where}: {group[0]} varies with the transition time, which this table does not know")
    return numbers.pop()


def macro_models(paths):
    """cell: {clock pin: energy per transition in J}, and the file each cell came from"""
    models, sources = {}, {}
    for path in paths:
        _, _, attributes, groups = read_liberty(path)
        capacitance = attributes.get("capacitive_load_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise Fail(f"{path}: no capacitive_load_unit")
        farad = unit_factor("".join(capacitance), {"ff": 1e-15, "pf": 1e-12}, path)
        volt = unit_factor(attributes.get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3}, path)
        for kind, args, _, cell_groups in groups:
            if kind != "cell":
                continue
            cell = args[0]
            if cell in models:
                raise Fail(f"{path}: cell {cell} is also in {sources[cell]}")
            pins = {}
            for pin_kind, pin_args, pin_attributes, pin_groups in cell_groups:
                if pin_attributes.get("clock") != "true":
                    continue
                if pin_kind != "pin":
                    raise Fail(f"{path}: {cell} has a clock {pin_kind}({', '.join(pin_args)}), which this table does not read")
                # OpenSTA charges each edge the mean of the rise and fall energies.
                energy = 0.0
                for power in (group for group in pin_groups if group[0] == "internal_power"):
                    edges = [table_value(edge, f"{path}: {cell} pin {pin_args[0]}")
                             for edge in power[3] if edge[0] in ("rise_power", "fall_power")]
                    energy += sum(edges) / len(edges) if edges else 0.0
                for pin in pin_args:
                    pins[pin] = energy * farad * volt * volt
            models[cell] = pins
            sources[cell] = path
    return models, sources


# power table and activities

def read_instances(path):
    rows = {}
    with open(path) as text:
        first = text.readline().rstrip("\n").split("\t")
        if first != HEADER:
            raise Fail(f"{path} line 1: the header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(text, 2):
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise Fail(f"{where}: {len(fields)} fields, not {len(HEADER)}: {line.strip()[:100]}")
            values = [number(value, where) for value in fields[2:]]
            # The timer sums in single precision.
            if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-15:
                raise Fail(f"{where}: total_w is not the sum of the other three")
            if fields[0] in rows:
                raise Fail(f"{where}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values[:3])
    if not rows:
        raise Fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\()]|\\.)+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    loop = 0
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            where = f"{path} line {line_number}"
            match = ACTIVITY.match(line) if not loop else None
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                if name in activity:
                    raise Fail(f"{where}: {name} is set twice")
                activity[name] = (number(match.group(2), where), number(match.group(3), where))
            elif loop < len(ACTIVITY_LOOP) and line == ACTIVITY_LOOP[loop]:
                loop += 1
            elif line.strip() or loop not in (0, len(ACTIVITY_LOOP)):
                raise Fail(f"{where}: cannot read {line.strip()[:100]!r}")
    if loop not in (0, len(ACTIVITY_LOOP)):
        raise Fail(f"{path}: the file ends inside the loop that applies the activities")
    if not activity:
        raise Fail(f"{path}: no activities")
    return activity


# netlist

VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|([A-Za-z_][\w$]*)|([()\[\]{},;.:=#])|(\S))", re.S)
NAME, NUMBER, PUNCT = 1, 2, 3


class Netlist:
    """a flat structural netlist: the cell and pin connections of every instance, and the input ports"""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)  # net: every (instance, pin) on it, drivers too
        self.inputs = set()
        self.alias = {}
        self.read()
        del self.text

    def fail(self, position, message):
        raise Fail(f"{self.path} line {self.text.count(chr(10), 0, position) + 1}: {message}")

    def statements(self):
        statement = []
        for match in VERILOG_TOKEN.finditer(self.text):
            comment, escaped, digits, name, punct, bad = match.groups()
            if comment:
                continue
            if bad:
                self.fail(match.start(6), f"cannot read {bad!r}")
            if punct == ";":
                yield statement
                statement = []
            elif name == "endmodule":
                if statement:
                    self.fail(statement[0][2], "a statement without ';' before endmodule")
                yield [(NAME, name, match.start(4))]
            elif escaped is not None or name is not None:
                statement.append((NAME, escaped if escaped is not None else name, match.start()))
            elif digits is not None:
                statement.append((NUMBER, digits, match.start()))
            else:
                statement.append((PUNCT, punct, match.start()))
        if statement:
            self.fail(statement[0][2], "the file ends inside a statement")

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self):
        modules = 0
        for statement in self.statements():
            if not statement:
                continue
            at = Cursor(self, statement)
            keyword = statement[0][1]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    self.fail(statement[0][2], "a second module, so the netlist is not flat")
                at.take(NAME)
                at.take(NAME)
                if at.more():
                    at.take(PUNCT, "(")
                    while not at.peek(")"):
                        at.take(NAME)
                        if not at.peek(")"):
                            at.take(PUNCT, ",")
                    at.take(PUNCT, ")")
            elif keyword == "endmodule":
                at.take(NAME)
            elif keyword in ("input", "output", "inout", "wire"):
                at.take(NAME)
                bits = [None]
                if at.peek("["):
                    at.take(PUNCT, "[")
                    high = int(at.take(NUMBER))
                    at.take(PUNCT, ":")
                    low = int(at.take(NUMBER))
                    at.take(PUNCT, "]")
                    bits = range(min(low, high), max(low, high) + 1)
                while True:
                    name = at.take(NAME)
                    if keyword == "input":
                        self.inputs.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
                    if not at.more():
                        break
                    at.take(PUNCT, ",")
            elif keyword == "assign":
                at.take(NAME)
                left = at.net()
                at.take(PUNCT, "=")
                right = at.net()
                if left is not None and right is not None and self.root(left) != self.root(right):
                    self.alias[self.root(left)] = self.root(right)
            elif statement[0][0] == NAME:
                self.instance(at)
            else:
                self.fail(statement[0][2], f"cannot read a statement that starts with {keyword!r}")
            if at.more():
                self.fail(statement[at.index][2], f"cannot read {statement[at.index][1]!r}")
        if modules != 1:
            raise Fail(f"{self.path}: no module")
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    net = pins[pin] = self.root(net)
                    self.loads[net].append((instance, pin))
        self.inputs = {self.root(net) for net in self.inputs}

    def instance(self, at):
        start = at.tokens[0][2]
        cell = at.take(NAME)
        instance = at.take(NAME)
        if instance in self.cells:
            self.fail(start, f"instance {instance} is declared twice")
        pins = {}
        at.take(PUNCT, "(")
        while not at.peek(")"):
            at.take(PUNCT, ".")
            pin = at.take(NAME)
            at.take(PUNCT, "(")
            # A bus pin is a concatenation, most significant bit first, of bits taken to run down to 0.
            if at.peek("{"):
                connections = {f"{pin}[{bit}]": net for bit, net in enumerate(reversed(at.concatenation()))}
            else:
                connections = {pin: None if at.peek(")") else at.net()}
            at.take(PUNCT, ")")
            for name, net in connections.items():
                if name in pins:
                    self.fail(start, f"pin {name} of {instance} is connected twice")
                pins[name] = net
            if not at.peek(")"):
                at.take(PUNCT, ",")
        at.take(PUNCT, ")")
        self.cells[instance] = cell
        self.pins[instance] = pins


class Cursor:
    def __init__(self, netlist, tokens):
        self.netlist, self.tokens, self.index = netlist, tokens, 0

    def more(self):
        return self.index < len(self.tokens)

    def peek(self, value):
        return self.more() and self.tokens[self.index][0] == PUNCT and self.tokens[self.index][1] == value

    def take(self, kind, value=None):
        if not self.more():
            self.netlist.fail(self.tokens[-1][2], "the statement ends early")
        token = self.tokens[self.index]
        if token[0] != kind or (value is not None and token[1] != value):
            wanted = value or {NAME: "a name", NUMBER: "a number"}[kind]
            self.netlist.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def concatenation(self):
        """the bits of {a, b[3], 1'b0, ...}, a net or None for a constant each"""
        self.take(PUNCT, "{")
        bits = []
        while True:
            if self.more() and self.tokens[self.index][0] == NUMBER:
                width = re.match(r"(\d+)'", self.take(NUMBER))
                bits += [None] * (int(width.group(1)) if width else 32)
            else:
                bits.append(self.net())
            if self.peek("}"):
                break
            self.take(PUNCT, ",")
        self.take(PUNCT, "}")
        return bits

    def net(self):
        """a net, or None for a constant"""
        if self.more() and self.tokens[self.index][0] == NUMBER:
            self.take(NUMBER)
            return None
        name = self.take(NAME)
        if self.peek("["):
            self.take(PUNCT, "[")
            bit = self.take(NUMBER)
            self.take(PUNCT, "]")
            name = f"{name}[{bit}]"
        return name


# clock network

def pass_pins(cell):
    for pattern, into, out in PASS_CELLS:
        if pattern.match(cell):
            return into, out
    return None


def trace_clocks(netlist, macro_clocks):
    """the clock cells below each port or clock cell, the registers and macros each drives, and other loads"""
    below = defaultdict(list)
    ends = defaultdict(list)
    other = Counter()
    queue = []
    for port in CLOCK_PORTS:
        if port not in netlist.inputs:
            raise Fail(f"{netlist.path}: no input port {port}")
        queue.append((port, port, None))
    seen = set()
    while queue:
        source, net, driver = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if (instance, pin) == driver:
                continue
            cell = netlist.cells[instance]
            passing = pass_pins(cell)
            if passing and pin == passing[0]:
                if instance in seen:
                    raise Fail(f"{netlist.path}: the clock reaches {instance} twice")
                seen.add(instance)
                below[source].append(instance)
                out = netlist.pins[instance].get(passing[1])
                if out is not None:
                    queue.append((instance, out, (instance, passing[1])))
            elif (REGISTER.match(cell) and pin == REGISTER_CLOCK) or pin in macro_clocks.get(cell, ()):
                ends[source].append(instance)
            else:
                other[f"{cell}.{pin}"] += 1
    return below, ends, other, seen


def clock_units(below, ends, cells, labels):
    """clock cell: the unit of more than half of the registers and macros it reaches, else the trunk"""
    units = {}
    dead = []
    for port in CLOCK_PORTS:
        order, stack = [], [port]
        while stack:
            node = stack.pop()
            order.append(node)
            stack.extend(below.get(node, []))
        reach = {}
        for node in reversed(order):
            counts = Counter(labels.get(end) or NO_UNIT for end in ends.get(node, []))
            for child in below.get(node, []):
                counts.update(reach[child])
            reach[node] = counts
            if node in cells:
                if not counts:
                    dead.append(node)
                    continue
                unit, count = counts.most_common(1)[0]
                units[node] = unit if 2 * count > counts.total() else TRUNK
    return units, dead


def main():
    # The unit spreading breaks ties in set order, which follows the string hash, so the seed is fixed.
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable, os.path.abspath(__file__), *sys.argv[1:]],
                  {**os.environ, "PYTHONHASHSEED": "0"})
    parser = argparse.ArgumentParser(description="Print where a sign-off run's power goes, by unit and by kind.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="the configuration's limits file")
    parser.add_argument("--lib-dir", help="the kit's Liberty folder, for macros the run has no power/macro*.lib for")
    parser.add_argument("--max-power", type=float, required=True, metavar="MW", help="target for power_mw")
    parser.add_argument("--max-cell-power", type=float, required=True, metavar="MW",
                        help="target for the standard cells, power_mw less macro_power_mw")
    parser.add_argument("-o", "--output", help="file for a copy of the tables")
    args = parser.parse_args()
    try:
        return power_table(args)
    except Fail as error:
        print(f"power table: FAIL, {error}")
        return 2


def power_table(args):
    run = args.run.rstrip("/")
    paths = {name: os.path.join(run, name)
             for name in ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v")}
    for path in [*paths.values(), args.limits]:
        need(path)
    power_mw, macro_power_mw = read_report(paths["report.json"])
    cell_power_mw = power_mw - macro_power_mw
    estimates = read_estimates(args.limits)

    progress(f"reading {paths['power/instances.tsv']}")
    instances = read_instances(paths["power/instances.tsv"])

    # macro models, the run's own copies first, then the kit's for the cells that have one of their own
    models, sources = macro_models(sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))))
    if args.lib_dir:
        cells = {row[0] for row in instances.values()} | set(estimates)
        kit = sorted(os.path.join(args.lib_dir, f"{cell}.lib") for cell in cells - set(models)
                     if os.path.isfile(os.path.join(args.lib_dir, f"{cell}.lib")))
        kit_models, kit_sources = macro_models(kit)
        models.update(kit_models)
        sources.update(kit_sources)
    missing = sorted(set(estimates) - set(models))
    if missing:
        raise Fail(f"no Liberty for {', '.join(missing)} in {run}/power or the kit's folder")

    # power table against the sign-off figures
    macros = {name: row[0] for name, row in instances.items() if row[0] in models}
    unestimated = sorted(set(macros.values()) - set(estimates))
    if unestimated:
        raise Fail(f"{args.limits}: no [power] macro_mw for {', '.join(unestimated)}")
    estimate_mw = sum(estimates[cell] for cell in macros.values())
    all_mw = 1e3 * sum(sum(row[1:]) for row in instances.values()) + estimate_mw
    macro_mw = 1e3 * sum(sum(instances[name][1:]) for name in macros) + estimate_mw
    for figure, ours, theirs in (("power_mw", all_mw, power_mw), ("macro_power_mw", macro_mw, macro_power_mw)):
        if abs(ours - theirs) > TOLERANCE_MW:
            raise Fail(f"the rows add up to {ours:.3f} mW, but {paths['report.json']} gives {figure} {theirs:.3f} mW")

    # macro clock pins, as the kit's models charge them
    progress(f"reading {paths['activity/activity.tcl']}")
    activity = read_activity(paths["activity/activity.tcl"])
    clock_mw = Counter()
    clock_pins = 0
    for name, cell in sorted(macros.items()):
        for pin, energy in sorted(models[cell].items()):
            if f"{name}.{pin}" not in activity:
                raise Fail(f"{paths['activity/activity.tcl']}: no activity for the macro clock pin {name}.{pin}")
            clock_mw[name] += 1e3 * energy * activity[f"{name}.{pin}"][0]
            clock_pins += 1

    # netlist against the power table
    progress(f"reading {paths['layout/final.v']}")
    netlist = Netlist(paths["layout/final.v"])
    used_cells = set(netlist.cells.values())
    for name, (cell, *power) in instances.items():
        if name not in netlist.cells:
            # The export leaves out the masters without signal pins (fillers, decaps, taps), which draw nothing.
            if cell in used_cells or any(power):
                raise Fail(f"{name} ({cell}) of the power table is not in {netlist.path}")
        elif netlist.cells[name] != cell:
            raise Fail(f"{name} is a {cell} in the power table but a {netlist.cells[name]} in {netlist.path}")
    extra = [name for name in netlist.cells if name not in instances]
    if extra:
        raise Fail(f"{netlist.path} has {len(extra)} instances that the power table lacks, such as {extra[0]}")

    # units as the layout picture draws them
    progress("spreading units over the netlist")
    labels = {name: unit_of(name) for name in netlist.cells}
    labels.update(spread_units(netlist.path, labels))

    # clock network, traced from the ports
    below, ends, other, traced = trace_clocks(netlist, {cell: set(pins) for cell, pins in models.items()})
    clock_unit, dead = clock_units(below, ends, traced, labels)
    reached = {end for names in ends.values() for end in names}
    unclocked = [name for name, cell in netlist.cells.items()
                 if (REGISTER.match(cell) and not SPARE.match(name) and name not in reached)]
    unclocked += [f"{name}.{pin}" for name, cell in macros.items() for pin in models[cell] if name not in reached]

    # The hold repair names its cells hold<N>; see that each is a buffer.
    hold_cells = Counter(cell for name, cell in netlist.cells.items() if HOLD.match(name))
    not_buffers = [name for name, cell in netlist.cells.items() if HOLD.match(name)
                   and (pass_pins(cell) != ("A", "Y") or set(netlist.pins[name]) != {"A", "Y"})]

    # sums by unit and kind
    rows = defaultdict(Counter)
    for name, (cell, internal, switching, leakage) in instances.items():
        unit = labels.get(name) or NO_UNIT
        dynamic = 1e3 * (internal + switching)
        if name in macros:
            rows[unit]["macro_clock"] += clock_mw[name]
            rows[unit]["macro_estimate"] += estimates[cell]
            rows[unit]["macro_pins"] += dynamic - clock_mw[name]
            rows[unit]["macro_leakage"] += 1e3 * leakage
            continue
        if name in clock_unit:
            unit, kind = clock_unit[name], "clock"
        elif HOLD.match(name):
            kind = "hold"
        elif SPARE.match(name) or TIE.match(cell):
            kind = "spares"
        elif REGISTER.match(cell):
            kind = "registers"
        else:
            kind = "logic"
        rows[unit][kind] += dynamic
        rows[unit]["cell_leakage"] += 1e3 * leakage
    totals = Counter()
    for counts in rows.values():
        totals.update(counts)
    sum_mw = sum(totals.values())
    macro_sum_mw = sum(totals[kind] for kind in MACRO_KINDS)
    for figure, ours, theirs in (("power_mw", sum_mw, power_mw), ("macro_power_mw", macro_sum_mw, macro_power_mw)):
        if abs(ours - theirs) > TOLERANCE_MW:
            raise Fail(f"the rows add up to {ours:.3f} mW, not to {figure} {theirs:.3f} mW")
    for unit, counts in rows.items():
        if counts["macro_pins"] < -TOLERANCE_MW:
            raise Fail(f"the macro clock pins of {unit} draw more than the macros' internal and switching power")

    # unit rows in the picture's order
    lanes = sorted({label for label in labels.values() if label and label.startswith("Lane ")},
                   key=lambda label: int(label.split()[1]))
    order = [label for label, _, _ in UNITS[:5]] + lanes + ["Score accumulators"] + [label for label, _, _ in UNITS[5:]]
    order += [TRUNK, NO_UNIT]
    order += sorted(set(rows) - set(order))

    def mw(value):
        return f"{value:8.2f}" if value else f"{'-':>8}"

    trunk = sum(1 for unit in clock_unit.values() if unit == TRUNK)
    lines = [
        f"power table: {run}",
        f"sign-off: power_mw {power_mw:.2f}, macro_power_mw {macro_power_mw:.2f}, standard cells {cell_power_mw:.2f}",
        f"macros: {len(macros)} with {clock_pins} clock pins, modelled by "
        + ", ".join(sorted(os.path.relpath(path, run) if path.startswith(run + "/") else path
                           for path in set(sources.values()))),
        f"clock network: {len(clock_unit)} cells from {' and '.join(CLOCK_PORTS)} to {len(reached)} registers and macros,"
        f" {trunk} in the trunk (no unit has more than half of the registers and macros they reach)",
        f"hold cells: {sum(hold_cells.values())}, "
        + ("all of them buffers, " if not not_buffers else f"{len(not_buffers)} of them not buffers, such as {not_buffers[0]}, ")
        + ", ".join(f"{count} {cell}" for cell, count in hold_cells.most_common()),
    ]
    if dead:
        lines.append(f"note: {len(dead)} cells on the clock reach no register or macro, such as {dead[0]}, and count by their kind")
    if unclocked:
        lines.append(f"note: {len(unclocked)} registers or macro clock pins outside the traced tree, such as {unclocked[0]}")
    if other:
        lines.append("note: other loads of the clock network: "
                     + ", ".join(f"{count} {pin}" for pin, count in other.most_common(4))
                     + (f" and {len(other) - 4} more kinds" if len(other) > 4 else ""))
    heading = f"{'mW':<24}" + "".join(f" {short:>8}" for _, short, _ in KINDS) + f" {'total':>8}"
    lines += ["", heading, "-" * len(heading)]
    for unit in order:
        if unit in rows:
            lines.append(f"{unit:<24}" + "".join(f" {mw(rows[unit][kind])}" for kind, _, _ in KINDS)
                         + f" {mw(sum(rows[unit].values()))}")
    lines.append("-" * len(heading))
    lines.append(f"{'total':<24}" + "".join(f" {mw(totals[kind])}" for kind, _, _ in KINDS) + f" {mw(sum_mw)}")
    lines += ["", f"{'kind':<9}{'':<56}{'mW':>8} {'share':>6}"]
    for kind, short, name in KINDS:
        lines.append(f"{short:<9}{name:<56}{totals[kind]:8.2f} {100 * totals[kind] / power_mw:5.1f}%")
    lines.append(f"{'total':<9}{f'all kinds, power_mw {power_mw:.2f}':<56}{sum_mw:8.2f} {100 * sum_mw / power_mw:5.1f}%")
    lines.append(f"{'':<9}{f'macro kinds, macro_power_mw {macro_power_mw:.2f}':<56}{macro_sum_mw:8.2f}"
                 f" {100 * macro_sum_mw / power_mw:5.1f}%")
    lines.append(f"{'':<9}{'standard cells, power_mw less macro_power_mw':<56}{cell_power_mw:8.2f}"
                 f" {100 * cell_power_mw / power_mw:5.1f}%")
    within = power_mw <= args.max_power and cell_power_mw <= args.max_cell_power
    lines += ["", f"power table: {'PASS' if within else 'FAIL'}, power_mw {power_mw:.2f} mW "
                  f"{'within' if power_mw <= args.max_power else 'over'} {args.max_power:.2f}, standard cells "
                  f"{cell_power_mw:.2f} mW {'within' if cell_power_mw <= args.max_cell_power else 'over'} "
                  f"{args.max_cell_power:.2f}"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0 if within else 1


if __name__ == "__main__":
    sys.exit(main())
