#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py : small PNG of a routed level's GDS
# ==============================================================================
"""Renders the whole die with the kit's layer colours. Run with the Python
that carries the klayout module ($PYTHON_EXE)."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--max-kb", type=int, default=400)
arguments = parser.parse_args()

layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                "tech", "sg13g2.lyp")
for path in (arguments.gds, layer_properties):
    if not os.path.isfile(path):
        sys.exit(f"layout_picture.py: {path} is missing")

# ------------------------------------------------------------------------------
# Render
# ------------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
if box.empty():
    sys.exit(f"layout_picture.py: {arguments.gds} has an empty top cell")
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png, arguments.width, height)

size_kb = os.path.getsize(arguments.png) / 1024
print(f"{arguments.png}: {arguments.width} x {height} px, {size_kb:.0f} KB, "
      f"die {box.width():.1f} x {box.height():.1f} um")
if size_kb > arguments.max_kb:
    sys.exit(f"layout_picture.py: {size_kb:.0f} KB is over {arguments.max_kb} KB")
