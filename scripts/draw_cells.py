# Usage: klayout -zz -r scripts/draw_cells.py -rd def=FILE.def -rd out=FILE.png [-rd width=800] [-rd routes=1]
#        [-rd title="run r23"] [-rd spread=3] [-rd covered=0.25]
# The flow writes the final DEF next to the final database. For the README picture and the routed picture of a run:
#   klayout -zz -r scripts/draw_cells.py -rd def=build/flow/results/asap7/kewanee_trf/final/6_final.def \
#     -rd out=runs/images/layout_small.png -rd title="run rNN, final database"
#   klayout -zz -r scripts/draw_cells.py -rd def=build/flow/results/asap7/kewanee_trf/final/6_final.def \
#     -rd out=runs/images/rNN_routed_cells.png -rd width=1600 -rd routes=1 -rd title="run rNN, signal routes M2 to M7"
# Another database gives its DEF through scripts/write_def.tcl. The power grid is never drawn.
import os
import re
import sys
from collections import Counter

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import fail, read_def  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef"]
ROUTE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
PROPAGATION_ROUNDS = 12
MAX_FANOUT = 40  # wider nets (reset, scan enable) say nothing about the unit a cell serves
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")

# Unit of a register by the first level of its name, with the colour of its group
GROUPS = [
    ("arrays", 0x2e7d32, ("u_array0", "u_array1", "u_array2", "u_array3")),
    ("L2 load port", 0x1565c0, ("u_load_port",)),
    ("L2 store port", 0x00acc1, ("u_store_port",)),
    ("operand ports", 0xef6c00, ("u_operand_ports",)),
    ("result port", 0xc62828, ("u_result_port",)),
    ("pass-through", 0x8e24aa, ("u_passthrough",)),
    ("control", 0x6d4c41, ("u_queue", "u_rename", "u_row_ready", "u_read_control", "u_arbiter",
                            "u_pending_b", "u_counters", "u_axi", "u_reset_fanout", "u_reset_core", "u_reset_axi")),
    ("clock tree", 0xfdd835, ()),
    ("hold buffers", 0x707070, ()),
]
OTHER = ("other", 0xf48fb1)


def lef_sizes():
    sizes = {}
    for name in LEF_FILES:
        path = os.path.join(LEF_DIR, name)
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    for label, colour, prefixes in GROUPS:
        if name.split(".")[0] in prefixes:
            return label
    return None


def assign_groups(design):
    components = design["components"]
    group = {}

    # Clock tree: drivers of clock nets, clock gates and the tree's dummy loads
    clock_nets = [connections for name, use, connections in design["nets"] if use == "CLOCK"]
    for connections in clock_nets:
        for instance, pin in connections:
            if pin in ("Y", "GCLK") and instance in components:
                group[instance] = "clock tree"
    for name, (master, x, y, orient) in components.items():
        if name in group or master == "fakeram7_64x256" or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        if master.startswith("ICG") or name.startswith("clkload"):
            group[name] = "clock tree"
        elif name.startswith("hold"):
            group[name] = "hold buffers"
        elif unit_of(name):
            group[name] = unit_of(name)

    # The flattened netlist names only the registers and macros by their unit. Every other cell takes the unit
    # that most of the cells it drives serve, so a crossbar multiplexer goes with the port register it feeds and
    # not with the arrays it reads. Cells that drive only the block's pins then take the unit of their inputs.
    fanout = {}
    neighbours = {}
    for name, use, connections in design["nets"]:
        if use != "SIGNAL" or len(connections) > MAX_FANOUT:
            continue
        cells = [(instance, pin) for instance, pin in connections if instance in components and pin not in ("SI", "SE")]
        drivers = [instance for instance, pin in cells if pin in OUTPUT_PINS or pin.startswith("rd_out")]
        sinks = [instance for instance, pin in cells if instance not in drivers]
        for instance in drivers:
            fanout.setdefault(instance, []).extend(sinks)
        for instance, pin in cells:
            neighbours.setdefault(instance, []).extend(other for other, _ in cells if other != instance)
    for name, (master, x, y, orient) in components.items():
        if master == "fakeram7_64x256" and unit_of(name):
            group[name] = unit_of(name)
    open_cells = [name for name, (master, x, y, orient) in components.items()
                  if name not in group and not re.match(r"(FILLER|TAPCELL|DECAP)", master)]
    for reach in (fanout, neighbours):
        for _ in range(PROPAGATION_ROUNDS):
            found = {}
            for name in open_cells:
                votes = Counter(group[other] for other in reach.get(name, ())
                                if group.get(other) not in (None, "clock tree", "hold buffers"))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            group.update(found)
            open_cells = [name for name in open_cells if name not in found]
    return group, len(open_cells)


# INPUTS
def_path = globals().get("def")
out = globals().get("out")
width = int(globals().get("width") or 800)
routes = globals().get("routes", "0") == "1"
title = globals().get("title", "")
if not def_path or not out:
    fail("def and out must be given with -rd")
if not os.path.exists(def_path):
    fail(f"no DEF {def_path}")

design = read_def(def_path)
sizes = lef_sizes()
group, left_over = assign_groups(design)
die = design["die"]

# LAYOUT
layout = pya.Layout()
if routes:
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(LEF_DIR, name) for name in ["asap7_tech_1x_201209.lef"] + LEF_FILES]
    lefdef.produce_routing = True
    for flag in ("produce_special_routing", "produce_via_geometry", "produce_pins", "produce_lef_pins",
                 "produce_obstructions", "produce_blockages", "produce_cell_outlines", "produce_placement_blockages",
                 "produce_regions", "produce_labels", "produce_lef_labels", "produce_fills"):
        setattr(lefdef, flag, False)
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None:
        fail(f"no routes read from {def_path}")
    route_layers = [index for index in layout.layer_indexes()
                    if layout.get_info(index).name in ROUTE_LAYERS and not top.bbox_per_layer(index).empty()]
    if not route_layers:
        fail(f"no signal routes on {', '.join(ROUTE_LAYERS)} in {def_path}")
else:
    layout.dbu = 1 / design["units"]
    top = layout.create_cell("kewanee_trf")
    route_layers = []

labels = [label for label, colour, prefixes in GROUPS] + [OTHER[0]]
colours = dict([(label, colour) for label, colour, prefixes in GROUPS] + [OTHER])
cell_layers = {label: layout.layer(pya.LayerInfo(1000 + index, 0, label)) for index, label in enumerate(labels)}
macro_layer = layout.layer(pya.LayerInfo(1100, 0, "macros"))
frame_layer = layout.layer(pya.LayerInfo(1101, 0, "die"))
legend_layers = {label: layout.layer(pya.LayerInfo(1200 + index, 0, "legend " + label))
                 for index, label in enumerate(labels)}
text_layer = layout.layer(pya.LayerInfo(1300, 0, "text"))

# PICTURE
# The die with the legend under it, four groups to a line
swatch = (die[3] - die[1]) * 0.035
legend_columns = 4
legend_rows = (len(labels) + legend_columns - 1) // legend_columns + (1 if title else 0)
target = pya.DBox(die[0] - 2, die[1] - legend_rows * swatch * 1.8 - 2, die[2] + 2, die[3] + 2)
height = int(width * target.height() / target.width())

# CELLS
# Most cells are narrower than a pixel, and drawn one by one they leave the channels looking empty. So each pixel
# of the die takes the colour of the group that covers most of it, and stays white where cells cover less than
# COVERED of it.
COVERED = float(globals().get("covered", 0.25))
pixel = target.width() / width
columns_px = int((die[2] - die[0]) / pixel) + 1
rows_px = int((die[3] - die[1]) / pixel) + 1
cover = {}
counts = Counter()
missing = set()
for name, (master, x, y, orient) in design["components"].items():
    if x is None:
        continue
    if master == "fakeram7_64x256":
        w, h = sizes[master]
        top.shapes(macro_layer).insert(pya.DBox(x, y, x + w, y + h))
        continue
    label = group.get(name)
    if label is None:
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        label = OTHER[0]
    if master not in sizes:
        missing.add(master)
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    counts[label] += 1
    x0, y0, x1, y1 = (x - die[0]) / pixel, (y - die[1]) / pixel, (x + w - die[0]) / pixel, (y + h - die[1]) / pixel
    for column in range(int(x0), min(int(x1) + 1, columns_px)):
        across = min(x1, column + 1) - max(x0, column)
        for row in range(int(y0), min(int(y1) + 1, rows_px)):
            part = across * (min(y1, row + 1) - max(y0, row))
            if part > 0:
                areas = cover.setdefault((column, row), Counter())
                areas[label] += part
if missing:
    fail(f"no LEF size for {', '.join(sorted(missing))}")

# Each pixel is judged over the square of SPREAD pixels around it, because at this scale the rows of cells break
# into dashes with filler between them. Pixels of one group are merged, because KLayout draws a shape of one pixel
# as its frame only.
SPREAD = int(globals().get("spread", 3))
regions = {label: pya.Region() for label in labels}
reach = range(-(SPREAD // 2), SPREAD // 2 + 1)
for column in range(columns_px):
    for row in range(rows_px):
        areas = Counter()
        for dc in reach:
            for dr in reach:
                held = cover.get((column + dc, row + dr))
                if held:
                    areas.update(held)
        if not areas or sum(areas.values()) < COVERED * SPREAD * SPREAD:
            continue
        label = areas.most_common(1)[0][0]
        x, y = die[0] + column * pixel, die[1] + row * pixel
        regions[label].insert(pya.DBox(x, y, x + pixel, y + pixel).to_itype(layout.dbu))
for label, region in regions.items():
    top.shapes(cell_layers[label]).insert(region.merged())
top.shapes(frame_layer).insert(pya.DBox(*die))

# LEGEND
for index, label in enumerate(labels):
    column, row = index % legend_columns, index // legend_columns
    x = die[0] + column * (die[2] - die[0]) / legend_columns
    y = die[1] - (row + 1) * swatch * 1.8
    top.shapes(legend_layers[label]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    text = pya.DText(f"{label} ({counts[label]})", pya.DTrans(x + swatch * 1.5, y + swatch * 0.1), swatch, 0)
    top.shapes(text_layer).insert(text)
if title:
    y = die[1] - legend_rows * swatch * 1.8
    top.shapes(text_layer).insert(pya.DText(title, pya.DTrans(die[0], y + swatch * 0.1), swatch, 0))

# DRAW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.resize(width, height)
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, fill, frame, dither, width_px=0):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/{layout.get_info(layer_index).datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width_px
    view.insert_layer(view.end_layers(), node)


for layer_index in route_layers:
    add_layer(layer_index, 0xdcdcdc, 0xdcdcdc, 0)
add_layer(macro_layer, 0xb0b0b0, 0x303030, 0, 2)
for label in labels:
    add_layer(cell_layers[label], colours[label], colours[label], 0)
    add_layer(legend_layers[label], colours[label], 0x000000, 0, 1)
add_layer(frame_layer, 0xffffff, 0x000000, 1, 1)
add_layer(text_layer, 0x000000, 0x000000, 0)

view.zoom_box(target)
view.save_image(out, width, height)
print(f"wrote {out}: {width} x {height} px, {sum(counts.values())} cells, {left_over} left without a unit, "
      f"{'with' if routes else 'without'} signal routes")
for label in labels:
    print(f"  {label:<24} {counts[label]:7d}")
