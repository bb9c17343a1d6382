#!/usr/bin/env python3
"""Routed layout picture: the GDS drawn with the platform's layer colours, as a PNG.

    klayout -zz -r flow/layout_picture.py -rd gds=6_final.gds -rd png=layout.png [-rd layers=M2,M3,...] [-rd width=800]

Shows M2 to M4 by default, the layers that the keep-out bars; above them the M5 and M6 straps cover the picture.
"""

import os

import pya

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    gds = globals()["gds"]
    png = globals()["png"]
    shown = globals().get("layers", "M2,M3,M4").split(",")
    width = int(globals().get("width", "700"))

    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(PLATFORM, "KLayout", "asap7.lyp"))
    view.max_hier()
    for node in view.each_layer():
        # The layer properties name each entry as "40   / 0     M4 drawing".
        words = node.name.split()
        node.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box.enlarged(2, 2))
    height = int(width * (box.height() + 4) / (box.width() + 4))
    view.save_image(png, width, height)


main()
