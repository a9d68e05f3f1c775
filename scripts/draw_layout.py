# Usage: klayout -zz -r scripts/draw_layout.py -rd def=FILE -rd out=PREFIX [-rd congestion=REPORT] [-rd width=PIXELS]
# Draws the placement of a DEF, and the global router's overflow regions over the macros.
import os
import re
import sys

import pya

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def_path = globals().get("def")
out = globals().get("out")
congestion = globals().get("congestion")
if not def_path or not out:
    fail("def and out must be given with -rd")
if not os.path.exists(def_path):
    fail(f"no DEF {def_path}")

# READ
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + [
    os.path.join(LEF_DIR, name)
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x256.lef")
]
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    fail(f"nothing read from {def_path}")

# OVERFLOW REGIONS
overflow_layer = layout.layer(pya.LayerInfo(1000, 0, "overflow"))
regions = 0
if congestion:
    if not os.path.exists(congestion):
        fail(f"no congestion report {congestion}")
    box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(congestion) as handle:
        for line in handle:
            match = box_pattern.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                top.shapes(overflow_layer).insert(pya.DBox(x1, y1, x2, y2))
                regions += 1
    if regions == 0:
        fail(f"no overflow region read from {congestion}")

# DRAW
view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
width = int(globals().get("width", 1600))
height = int(width * top.dbbox().height() / top.dbbox().width()) + 1
view.save_image(out + "_placement.png", width, height)
print(f"wrote {out}_placement.png")

if congestion:
    outline_layer = layout.layer(pya.LayerInfo(1001, 0, "outline"))
    top.shapes(outline_layer).insert(pya.DPath([top.dbbox().p1, pya.DPoint(top.dbbox().right, top.dbbox().bottom), top.dbbox().p2, pya.DPoint(top.dbbox().left, top.dbbox().top), top.dbbox().p1], 0.5))
    for instance in top.each_inst():
        if instance.cell.name == "fakeram7_64x256":
            top.shapes(outline_layer).insert(instance.dbbox())
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source_layer in (1000, 1001)
        if node.source_layer == 1000:
            node.fill_color = 0xE02000
            node.frame_color = 0xE02000
            node.dither_pattern = 0
        if node.source_layer == 1001:
            node.fill_color = 0x808080
            node.frame_color = 0x000000
            node.dither_pattern = 1
        iterator.next()
    view.save_image(out + "_congestion.png", width, height)
    print(f"wrote {out}_congestion.png with {regions} overflow regions")
