import os
import re
import sys
from collections import Counter, defaultdict

import pya


def fail(message):
    print(f"unit picture: {message}")
    sys.exit(1)


# INPUTS
for variable in ("def_file", "netlist", "out_file"):
    if variable not in globals():
        fail(f"no value for {variable}, give it with -rd {variable}=...")
lef_files = [os.environ.get("CELL_LEF", ""), *os.environ.get("MACRO_LEFS", "").split()]
if not lef_files[0]:
    fail("CELL_LEF is not set")
for path in (def_file, netlist, *lef_files):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

UNITS = [
    ("u_desp", "u_desp despreader", "#2b6cc4"),
    ("u_regen", "u_regen regenerator", "#f08c1e"),
    ("u_comb", "u_comb combiner", "#2fa84f"),
    ("u_chipbuf", "u_chipbuf chip buffers", "#d8342c"),
    ("u_regport", "u_regport register port", "#8e5cc8"),
    ("u_carrier", "u_carrier carrier extractor", "#8a5a3c"),
    ("u_seq", "u_seq sequencer", "#ff4fd2"),
    ("u_srch", "u_srch searcher port", "#b8c400"),
    ("u_rst", "u_rst_* reset synchronizers", "#00c8d8"),
    ("clock", "clock tree buffers", "#303030"),
    ("other", "not assigned", "#c4c4c4"),
]
unit_names = {unit for unit, _, _ in UNITS if unit.startswith("u_")}


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("u_rst_"):
        return "u_rst"
    if head in unit_names:
        return head
    if name.startswith("clkbuf_"):
        return "clock"
    return None


# CELL SIZES
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# PLACEMENT
# Fill cells are skipped, and reading stops at the end of COMPONENTS, before
# the nets and their wiring.
placement = {}
macros = {}
die = None
units_per_micron = None
in_components = False
statement = ""
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
with open(def_file) as lines:
    for line in lines:
        if not in_components:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units_per_micron = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = pya.Box(*numbers[:4])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        match = component.search(statement)
        statement = ""
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(size * units_per_micron) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
        name = name.replace("\\", "")
        if master.startswith("RM_"):
            macros[name] = box
        else:
            placement[name] = box
if not in_components or not placement:
    fail(f"{def_file} has no COMPONENTS with placed cells")
if die is None or units_per_micron is None:
    fail(f"{def_file} has no DIEAREA or UNITS")

# NETLIST
# Scan pins are left out, because the scan chain joins flops of different
# units. Clock nets and nets of high fanout carry no unit either.
IGNORED_PINS = {"SCD", "SCE"}
MAX_FANOUT = 16
text = open(netlist).read()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
net_name = re.compile(r"(?<![\w'])(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)")
cell_nets = defaultdict(list)
members = defaultdict(list)
clock_nets = set()
for master, name, body in instance.findall(text):
    name = name.replace("\\", "")
    if name not in placement and name not in macros:
        continue
    for pin, nets in connection.findall(body):
        for net in net_name.findall(nets):
            net = net.replace("\\", "")
            if pin.endswith("CLK") or name.startswith("clkbuf_"):
                clock_nets.add(net)
            if pin not in IGNORED_PINS:
                cell_nets[name].append(net)
                members[net].append(name)
if not cell_nets:
    fail(f"{netlist} has no instance of the placed cells")
missing = [name for name in placement if name not in cell_nets]

# ASSIGNMENT
# Units from instance names and hierarchical net names stay fixed. Every
# other cell takes the unit with most votes among its nets' names and its
# neighbours, round after round until none changes, and keeps its unit on a
# tie.
unit = {name: unit_of(name) for name in (*placement, *macros)}
by_name = {name for name, value in unit.items() if value}
net_unit = {}
for net, names in members.items():
    if net in clock_nets or len(names) > MAX_FANOUT:
        continue
    net_unit[net] = unit_of(net)
free = sorted(name for name in placement if name not in by_name)
rounds = 0
changed = True
while changed and rounds < 100:
    changed = False
    rounds += 1
    for name in free:
        votes = Counter()
        for net in cell_nets[name]:
            if net not in net_unit:
                continue
            if net_unit[net]:
                votes[net_unit[net]] += 1
            for neighbour in members[net]:
                if neighbour != name and unit[neighbour] and unit[neighbour] != "clock":
                    votes[unit[neighbour]] += 1
        if not votes:
            continue
        best = max(votes.values())
        if votes.get(unit[name]) == best:
            continue
        unit[name] = min(candidate for candidate, count in votes.items() if count == best)
        changed = True
if changed:
    print(f"unit picture: the vote did not settle in {rounds} rounds")

# COUNTS
cells = len(placement)
counts = Counter(unit[name] or "other" for name in placement)
named = Counter(unit[name] for name in placement if name in by_name)
print(f"{'unit':<10} {'cells':>7} {'by name':>8} {'by connectivity':>16}")
for key, _, _ in UNITS:
    print(f"{key:<10} {counts[key]:>7} {named[key]:>8} {counts[key] - named[key] if key != 'other' else 0:>16}")
assigned_by_name = sum(named.values())
unknown = counts["other"]
print(f"{'total':<10} {cells:>7}")
print(f"by name {assigned_by_name / cells:.1%}, by connectivity {(cells - assigned_by_name - unknown) / cells:.1%}, "
      f"unknown {unknown / cells:.1%}, {rounds} rounds, {len(missing)} placed cells not in the netlist")

# DRAWING
layout = pya.Layout()
layout.dbu = 1 / units_per_micron
top = layout.create_cell("units")
layers = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(UNITS, 1)}
outline = layout.layer(100, 0)
labels = layout.layer(101, 0)
for name, box in placement.items():
    top.shapes(layers[unit[name] or "other"]).insert(box)
top.shapes(outline).insert(die)


def add_text(string, point, alignment):
    text = pya.Text(string, pya.Trans(point))
    text.halign = alignment
    text.valign = pya.Text.VAlignCenter
    top.shapes(labels).insert(text)


sram_names = {"res": "residual", "raw": "raw", "code": "scrambling"}
for name, box in macros.items():
    top.shapes(outline).insert(box)
    match = re.search(r"u_(res|raw|code)(\d?)_?(\w*)\.u_macro$", name)
    label = " ".join(part for part in (sram_names[match[1]], match[2], match[3]) if part) if match else name
    add_text(label, box.center(), pya.Text.HAlignCenter)

# Legend below the die in four columns, with the picture's frame around both.
micron = units_per_micron
columns = 4
pitch = 65 * micron
legend_rows = -(-len(UNITS) // columns)
frame_height = die.height() + 130 * micron + legend_rows * pitch
frame_width = frame_height * 960 / 640
frame = pya.Box(round(die.center().x - frame_width / 2), die.top - round(frame_height) + 40 * micron,
                round(die.center().x + frame_width / 2), die.top + 40 * micron)
for index, (key, description, _) in enumerate(UNITS):
    x = frame.left + 40 * micron + index % columns * frame.width() // columns
    y = die.bottom - 100 * micron - index // columns * pitch
    top.shapes(layers[key]).insert(pya.Box(x, y, x + 40 * micron, y + 40 * micron))
    add_text(description, pya.Point(x + 60 * micron, y + 20 * micron), pya.Text.HAlignLeft)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")


def add_layer(index, color, filled, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# The view marks a text's origin in its layer's frame colour, so the labels'
# layer is white, which hides the mark on the white macros and legend.
# Later layers are drawn over earlier ones. Clock buffers go below the units
# and unassigned cells above them, so that both the regions and the leftovers
# show.
colors = {key: color for key, _, color in UNITS}
for key in ("clock", *(key for key, _, _ in UNITS if key not in ("clock", "other")), "other"):
    add_layer(layers[key], colors[key], True)
add_layer(outline, "#000000", False, 2)
add_layer(labels, "#ffffff", False)

view.zoom_box(pya.DBox(frame) * layout.dbu)
view.save_image(out_file, 960, 640)
print(f"unit picture: {out_file}, {os.path.getsize(out_file)} bytes")
