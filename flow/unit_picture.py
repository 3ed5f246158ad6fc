#!/usr/bin/env python3
"""Layout picture coloured by unit"""

import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
NET = re.compile(r"(?<!['\w$\\])(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# units in drawing order, with their colours and instance-name prefixes
UNITS = [
    ("Channel input", "#d62728", ("u_chan_in.",)),
    ("Channel buffers", "#ff9896", ("g_chan_buf[",)),
    ("Rotator and Gram unit", "#ff7f0e", ("u_search.u_gram.",)),
    ("Reciprocals, sequencer", "#bcbd22", ("u_search.u_recip.", "u_search.u_loader.", "u_search.u_seq.",
                                           "u_search.reset_q")),
    ("Product buffer", "#2ca02c", ("u_search.u_pbuf.",)),
    ("Result unit", "#e377c2", ("u_result.",)),
    ("AXI4-Lite, counters", "#8c564b", ("u_axil.", "u_counters.", "u_rst_sync")),
]
LANE_COLOURS = ["#1f77b4", "#9467bd", "#17becf", "#393b79"]
ACCUMULATOR_COLOUR = "#aec7e8"
OTHER_COLOUR = "#c7c7c7"
LANE = re.compile(r"^g_lane\[(\d+)\]\.")
SCORE_MACRO = re.compile(r"^g_lane\[\d+\]\.u_lane\.g_acc\[\d+\]\.u_ram\.u_macro$")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, cells


def unit_of(name):
    if SCORE_MACRO.match(name):
        return "Score accumulators"
    lane = LANE.match(name)
    if lane:
        return f"Lane {lane.group(1)}"
    for label, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return label
    return None


def spread_units(netlist, labels):
    """Give each cell without a unit the unit of most of its neighbours, a few rounds over."""
    nets = {}
    for _, name, body in INSTANCE.findall(open(netlist).read()):
        name = name[1:] if name.startswith("\\") else name
        body = re.sub(r"\.\w+\s*\(", " ", body)
        nets[name] = {net.strip() for net in NET.findall(body)}
    members = defaultdict(list)
    for name, connected in nets.items():
        for net in connected:
            members[net].append(name)
    # Clock, reset and scan nets reach every unit, so they carry no unit.
    shared = {net for net, names in members.items() if len(names) > 48 or "clk" in net}
    macros = {name for name in nets if SCORE_MACRO.match(name) or name.startswith("g_chan_buf[")}
    known = {name: label for name, label in labels.items() if label and name not in macros}
    for _ in range(40):
        found = {}
        for name, connected in nets.items():
            if name in known or name in macros:
                continue
            votes = Counter(known[other] for net in connected - shared for other in members[net] if other in known)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        known.update(found)
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # cells, their sizes and units
    sizes = read_sizes(args.lef)
    units, die, cells = read_def(args.def_file)
    print(f"unit picture: {len(cells)} placed cells in {args.def_file}")
    labels = {name: unit_of(name) for name, master, *_ in cells if not PHYSICAL.match(master)}
    labels.update(spread_units(args.netlist, labels))
    lanes = sorted({int(label.split()[1]) for label in labels.values() if label and label.startswith("Lane ")})
    legend = UNITS[:5] + [(f"Lane {lane}", LANE_COLOURS[lane % len(LANE_COLOURS)], ()) for lane in lanes]
    legend += [("Score accumulators", ACCUMULATOR_COLOUR, ())] + UNITS[5:] + [("Clock tree, other", OTHER_COLOUR, ())]

    # one layer a unit
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("tpmi_sel_units")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(legend)}
    outline = layout.layer(100, 0)
    writing = layout.layer(101, 0)
    counts = Counter()
    for name, master, x, y, orient in cells:
        if PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        label = labels.get(name) or "Clock tree, other"
        top.shapes(layers[label]).insert(db.Box(x, y, x + width, y + height))
        counts[label] += 1
    top.shapes(outline).insert(db.Box(*die))

    # legend right of the die, text as polygons so that it scales with the picture
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    pitch = die_height // (len(legend) + 1)
    swatch = pitch * 6 // 10
    generator = db.TextGenerator.default_generator()
    magnification = swatch / (generator.height() * generator.dbu() * units)
    left = die[2] + die_width // 20
    for index, (label, _, _) in enumerate(legend):
        bottom = die[3] - (index + 1) * pitch
        top.shapes(layers[label]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        text = generator.text(label, layout.dbu, magnification).moved(left + swatch * 3 // 2, bottom)
        top.shapes(writing).insert(text)
        print(f"unit picture: {label:<24} {dict((l, c) for l, c, _ in legend)[label]}  {counts[label]:6d} cells")
    frame = top.bbox().enlarged(die_width // 40, die_width // 40)

    # draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("tpmi_sel_units").cell_index(), index)
    view.max_hier()
    for label, colour, _ in legend + [("outline", "#000000", ()), ("writing", "#000000", ())]:
        properties = lay.LayerPropertiesNode()
        number = 100 if label == "outline" else 101 if label == "writing" else layout.get_info(layers[label]).layer
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if label == "outline" else 0
        properties.width = 2 if label == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"unit picture: wrote {args.output} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
