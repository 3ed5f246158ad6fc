#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import hashlib
import os
import re
import sys

# Shapes may differ from the layout by the database grids' rounding, in um.
GRID = 0.001
# The notch is 0.45 W by 0.65 H at the upper right (specification, Outline).
NOTCH_WIDTH = 0.45
NOTCH_HEIGHT = 0.65
# ports and the clock that times them
CLOCKED_PORTS = {
    "clk": ["ch_valid", "ch_data", "ch_last", "ch_ready", "res_valid", "res_data", "res_ready"],
    "cfg_clk": ["s_axil_awaddr", "s_axil_awvalid", "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid",
                "s_axil_bready", "s_axil_araddr", "s_axil_arvalid", "s_axil_rready", "s_axil_awready",
                "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rdata",
                "s_axil_rresp", "s_axil_rvalid"],
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# The timing model may differ from the layout by its tables' interpolation, in ps.
ARC_TOLERANCE = 2.0
ARC_NAMES = {
    "clk_to_res_valid": "clk to res_valid", "clk_to_ch_ready": "clk to ch_ready",
    "ch_valid_at_clk": "ch_valid at clk", "ch_data_at_clk": "ch_data at clk (worst bit)",
    "cfg_clk_to_rdata": "cfg_clk to s_axil_rdata (worst bit)", "awvalid_at_cfg_clk": "s_axil_awvalid at cfg_clk",
    "wdata_at_cfg_clk": "s_axil_wdata at cfg_clk (worst bit)",
}
SUPPLY_LAYER = "M9"
# constraints of each grade and mode, by file name
MODES = {"tpmi_sel_func": {"clk": 678.168, "cfg_clk": 1356.336, "scan_en": "0"},
         "tpmi_sel_shift": {"clk": 10000.0, "cfg_clk": 10000.0, "scan_en": "1"},
         "tpmi_sel_1597_func": {"clk": 626.001, "cfg_clk": 1252.002, "scan_en": "0"},
         "tpmi_sel_1597_shift": {"clk": 10000.0, "cfg_clk": 10000.0, "scan_en": "1"}}

failures = 0


def result(name, ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"views: {'PASS' if ok else 'FAIL'} {name:16s} {text}", flush=True)


def detail(items, limit=5):
    for item in items[:limit]:
        print(f"views:      {item}")
    if len(items) > limit:
        print(f"views:      and {len(items) - limit} more")


def base(name):
    return name.split("[")[0]


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def same_box(a, b):
    return all(abs(x - y) <= GRID for x, y in zip(a, b))


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(value) for value in words[1:5])))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def(path):
    die, notch, pins = None, None, {}
    units = 1000.0
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = (values[0], values[1], values[2], values[3])
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("BLOCKAGES "):
                    section = "blockages"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "blockages":
                values = [float(value) / units for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in value]
                # the layer blockage at the upper right corner of the die is the notch
                if len(values) == 4 and die and abs(values[2] - die[2]) <= GRID and abs(values[3] - die[3]) <= GRID:
                    notch = tuple(values)
            elif section == "pins":
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    pins[name] = {"use": use, "local": [], "shapes": []}
                elif "LAYER" in words:
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("LAYER")[1].split(None, 1)[1])]
                    pins[name]["local"].append((words[words.index("LAYER") + 1], numbers[:4]))
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED" if "PLACED" in words else "FIXED")
                    x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                    turn = ORIENT[words[at + 5]]
                    for layer, (x0, y0, x1, y1) in pins[name]["local"]:
                        corners = [turn(x0, y0), turn(x1, y1)]
                        xs = sorted(corner[0] + x for corner in corners)
                        ys = sorted(corner[1] + y for corner in corners)
                        pins[name]["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return die, notch, pins


def read_gds(path, layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    pins, labels = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layers:
            continue
        layer = layers[info.layer]
        for shape in top.shapes(index).each():
            if info.datatype == 251 and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox().to_dtype(dbu)
                pins.setdefault(layer, []).append((box.left, box.bottom, box.right, box.top))
            elif info.datatype == 2 and shape.is_text():
                x, y = shape.text.x * dbu, shape.text.y * dbu
                labels.setdefault(shape.text.string, []).append((layer, x, y))
    box = top.bbox().to_dtype(dbu)
    return top.name, (box.left, box.bottom, box.right, box.top), pins, labels


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = re.findall(r'related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*(\w+)', body)
        # first value of the late clock-to-output table, for the corner check
        late = [float(values) for values in re.findall(r'cell_rise\(\w+\)\s*\{\s*values\("([\d.]+)', body)]
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": set(arcs), "delay": max(late, default=0.0)}
    return cell.group(1) if cell else None, float(voltage.group(1)) if voltage else None, pins


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+tpmi_sel\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None, set()
    body = module.group(1)
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    lanes = set(re.findall(r"g_lane\\?\[(\d+)\\?\]", body))
    return ports, lanes


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def read_arcs(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4:
            figures[(words[0], words[2])] = float(words[3])
    return figures


def compare_arcs(folder):
    rows = []
    for corner, check, kind in (("slow", "max", "SS, late"), ("fast", "min", "FF, early")):
        views = os.path.join(folder, f"arcs_views_{corner}.txt")
        layout = os.path.join(folder, f"arcs_layout_{corner}.txt")
        if not (os.path.isfile(views) and os.path.isfile(layout)):
            result(f"arcs_{corner}", False, f"no figures in {folder} for the {corner} corner")
            continue
        model, routed = read_arcs(views), read_arcs(layout)
        off = []
        for arc, name in ARC_NAMES.items():
            if (arc, "derated") not in model or (arc, "layout") not in routed:
                off.append(f"{name}: no figure")
                continue
            gap = model[(arc, "derated")] - routed[(arc, "layout")]
            rows.append((name, kind, model[(arc, "model")], model[(arc, "derated")], routed[(arc, "layout")], gap))
            if abs(gap) > ARC_TOLERANCE:
                off.append(f"{name}: {gap:+.2f} ps")
        result(f"arcs_{corner}", not off, f"{len(ARC_NAMES) - len(off)} of {len(ARC_NAMES)} port figures within {ARC_TOLERANCE} ps of the layout's")
        detail(off, limit=len(ARC_NAMES))

    # table for the run record
    header = ("Port figure", "Corner", "Model (ps)", "Model, derated (ps)", "Layout (ps)", "Difference (ps)")
    cells = [header] + [(name, kind, f"{raw:.2f}", f"{derated:.2f}", f"{routed:.2f}", f"{gap:+.2f}")
                        for name, kind, raw, derated, routed, gap in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    with open(os.path.join(folder, "arcs.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="folder of the routed layout (final.def, final.spef, final.gds)")
    parser.add_argument("--lef", help="LEF to check in place of the views' own")
    parser.add_argument("--arcs", help="folder of the port figures from the views and the layout, to compare alone")
    args = parser.parse_args()
    if args.arcs:
        compare_arcs(args.arcs)
        print(f"views: {'FAILED' if failures else 'PASSED'}, {failures} checks failed", flush=True)
        sys.exit(1 if failures else 0)
    views = args.views
    lef_path = args.lef or os.path.join(views, "tpmi_sel.lef")

    # read the views and the layout
    missing = [name for name in ["tpmi_sel.lef", "tpmi_sel.v", "tpmi_sel.spef", "tpmi_sel.gds", "tpmi_sel_slow.lib",
                                 "tpmi_sel_fast.lib", "tpmi_sel_func.sdc", "tpmi_sel_shift.sdc",
                                 "tpmi_sel_1597_func.sdc", "tpmi_sel_1597_shift.sdc", "lanes.txt"]
               if not os.path.isfile(os.path.join(views, name))]
    result("files", not missing, f"{9 - len(missing)} of 9 views in {views}")
    if missing:
        detail(missing)
        sys.exit(1)
    print(f"views: reading {lef_path} and {args.layout}/final.def", flush=True)
    size, lef_pins, obstructions = read_lef(lef_path)
    die, notch, def_pins = read_def(os.path.join(args.layout, "final.def"))
    signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # outline and notch
    width, height = die[2] - die[0], die[3] - die[1]
    result("outline", size is not None and same_box((0, 0) + size, (0, 0, width, height)),
           f"LEF {size[0]:.3f} x {size[1]:.3f} um, layout {width:.3f} x {height:.3f} um" if size else "no SIZE in the LEF")
    outline_notch = (die[0] + (1 - NOTCH_WIDTH) * width, die[1] + (1 - NOTCH_HEIGHT) * height, die[2], die[3])
    if notch is None:
        notch = outline_notch
    # The layout's notch is snapped outward from the outline's, so the larger of the two is kept free.
    notch = (min(notch[0], outline_notch[0]), min(notch[1], outline_notch[1]), die[2], die[3])
    inside = [f"obstruction {layer} {box}" for layer, box in obstructions if overlaps(box, notch)]
    inside += [f"pin {name} {layer} {box}" for name, pin in lef_pins.items() for layer, box in pin["shapes"] if overlaps(box, notch)]
    result("notch", not inside, f"{len(inside)} LEF shapes inside the notch from ({notch[0]:.3f}, {notch[1]:.3f}) um")
    detail(inside)

    # pins against the DEF
    moved = sorted(set(lef_pins) ^ set(def_pins))
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = sorted(lef_pins[name]["shapes"])
        def_shapes = sorted(def_pins[name]["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            moved.append(f"{name}: LEF {lef_shapes[:1]} DEF {def_shapes[:1]}")
    result("pins_def", not moved, f"{len(lef_pins)} LEF pins, {len(def_pins)} DEF pins, {len(moved)} differ in name, layer or place")
    detail(moved)

    # pins against the GDS
    layers = {int(re.sub(r"\D", "", name)) * 10: name for name in {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]}}
    top, gds_box, gds_pins, labels = read_gds(os.path.join(views, "tpmi_sel.gds"), layers)
    result("gds_top", top == "tpmi_sel" and gds_box[0] <= GRID and gds_box[2] >= width - GRID,
           f"top cell {top}, {gds_box[2] - gds_box[0]:.3f} x {gds_box[3] - gds_box[1]:.3f} um")
    unmatched = []
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            shape = any(same_box(box, other) for other in gds_pins.get(layer, []))
            label = any(mark[0] == layer for mark in labels.get(name, []))
            if not shape or not label:
                unmatched.append(f"{name} {layer} {box}: {'label' if shape else 'pin shape'} missing")
    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    result("pins_gds", not unmatched, f"{shapes - len(unmatched)} of {shapes} LEF pin shapes found in the GDS with their labels")
    detail(unmatched)

    # supplies
    wrong = [f"{name} missing" for name in SUPPLIES if name not in lef_pins]
    wrong += [f"{name} USE {lef_pins[name]['use']}" for name, use in SUPPLIES.items() if name in lef_pins and lef_pins[name]["use"] != use]
    wrong += [f"{name} on {layer}" for name in SUPPLIES if name in lef_pins for layer, _ in lef_pins[name]["shapes"] if layer != SUPPLY_LAYER]
    straps = {name: len(lef_pins[name]["shapes"]) for name in SUPPLIES if name in lef_pins}
    result("supplies", not wrong and all(straps.values()), ", ".join(f"{name} {count} straps" for name, count in straps.items()) + f" on {SUPPLY_LAYER}")
    detail(wrong)

    # timing models
    delays = {}
    for corner in ("slow", "fast"):
        cell, voltage, lib_pins = read_liberty(os.path.join(views, f"tpmi_sel_{corner}.lib"))
        problems = [] if cell == "tpmi_sel" else [f"cell {cell}"]
        problems += [f"{name} not in the Liberty" for name in sorted(signals - set(lib_pins))]
        problems += [f"{name} not in the LEF" for name in sorted(set(lib_pins) - signals)]
        crossing = set()
        for clock, ports in CLOCKED_PORTS.items():
            others = set(CLOCKED_PORTS) - {clock}
            for port in ports:
                bits = [pin for name, pin in lib_pins.items() if base(name) == port]
                kind = "rising_edge" if bits and bits[0]["direction"] == "output" else "setup_rising"
                if not any((clock, kind) in pin["arcs"] for pin in bits):
                    problems.append(f"{port}: no {kind} arc from {clock}")
                # Both clocks are related, so an arc from the other clock is allowed and only listed.
                if any(related in others for pin in bits for related, _ in pin["arcs"]):
                    crossing.add(port)
        arcs = {clock: sum(related == clock for pin in lib_pins.values() for related, _ in pin["arcs"]) for clock in CLOCKED_PORTS}
        delays[corner] = lib_pins.get("res_valid", {}).get("delay", 0.0)
        result(f"liberty_{corner}", not problems,
               f"{len(lib_pins)} pins at {voltage} V, arcs from clk {arcs['clk']}, from cfg_clk {arcs['cfg_clk']}")
        detail(problems)
        if crossing:
            print(f"views:      arcs from both clocks: {', '.join(sorted(crossing))}")
    result("corners", delays["slow"] > delays["fast"] > 0,
           f"clk to res_valid at the smallest load: {delays['slow']:.1f} ps at SS, {delays['fast']:.1f} ps at FF")

    # netlist and lane count
    ports, lanes = netlist_ports(os.path.join(views, "tpmi_sel.v"))
    wrong = sorted((ports or set()) ^ signals)
    result("netlist", ports is not None and not wrong, f"{len(ports or [])} ports of tpmi_sel, {len(wrong)} differ from the LEF")
    detail(wrong)
    count = open(os.path.join(views, "lanes.txt")).read().split()
    result("lanes", count[:1] == ["LANES"] and len(count) == 2 and int(count[1]) == len(lanes),
           f"lanes.txt gives {' '.join(count)}, the netlist holds {len(lanes)} lanes")

    # parasitics
    spef = os.path.join(views, "tpmi_sel.spef")
    with open(spef) as handle:
        design = re.search(r'^\*DESIGN\s+"?(\w+)', handle.read(4096), re.M)
    same = digest(spef) == digest(os.path.join(args.layout, "final.spef"))
    result("spef", design is not None and design.group(1) == "tpmi_sel" and same,
           f"design {design.group(1) if design else None}, {'same as' if same else 'differs from'} the layout's")

    # constraints of each grade and mode
    for mode, expected in MODES.items():
        text = open(os.path.join(views, f"{mode}.sdc")).read()
        problems = []
        for clock in ("clk", "cfg_clk"):
            period = re.search(rf"create_clock -name {clock} -period ([\d.]+)", text)
            if not period or abs(float(period.group(1)) - expected[clock]) > GRID:
                problems.append(f"{clock} period {period.group(1) if period else None}, expected {expected[clock]}")
        case = re.search(r"set_case_analysis (\d) \[get_ports \{?scan_en\}?\]", text)
        if not case or case.group(1) != expected["scan_en"]:
            problems.append(f"scan_en held at {case.group(1) if case else None}, expected {expected['scan_en']}")
        if "set_driving_cell" in text:
            problems.append("set_driving_cell present")
        budgets = len(re.findall(r"^set_(input|output)_delay", text, re.M))
        result(f"sdc_{mode}", not problems and budgets > 0, f"{budgets} port delays, scan_en at {expected['scan_en']}")
        detail(problems)

    print(f"views: {'FAILED' if failures else 'PASSED'}, {failures} checks failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
