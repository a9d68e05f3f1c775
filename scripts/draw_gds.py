# Usage: klayout -zz -r scripts/draw_gds.py -rd gds=FILE -rd out=FILE.png [-rd width=PIXELS]
# Draws the routed layout from its GDS: every layer, hierarchy flattened to the leaf shapes.
import os
import sys

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


gds = globals().get("gds")
out = globals().get("out")
width = int(globals().get("width") or 1600)
if not gds or not out:
    fail("gds and out must be given with -rd")
if not os.path.exists(gds):
    fail(f"no GDS {gds}")

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
height = int(width / 2)
view.save_image(out, width, height)
print(f"wrote {out}")
