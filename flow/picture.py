#!/usr/bin/env python3
"""Placement picture as a PNG: cells coloured by unit (fillers and taps left out), macros, keep-out, fence and a legend.

    python3 flow/picture.py DATABASE.odb PICTURE.png

Reads the database in `openroad -python` and draws it in `klayout -zz`, both by running this file again.
"""

import json
import os
import subprocess
import sys
import tempfile

UNITS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_intake", "u_readout", "u_accum", "u_decide", "u_ctx_file",
         "u_bit_est", "u_desc", "u_seq", "u_snapshot", "u_apb", "u_status"]
COLOURS = ["#1f77b4", "#2f87c4", "#3f97d4", "#4fa7e4", "#17becf", "#2ca02c", "#bcbd22", "#ff7f0e", "#d62728",
           "#e377c2", "#9467bd", "#8c564b", "#7f7f7f", "#393b79", "#637939"]


def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    shapes = {"die": box(block.getDieArea()), "cells": [], "macros": [], "blockages": [], "fences": []}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if inst.getMaster().isBlock():
            shapes["macros"].append(box(inst.getBBox()))
            continue
        unit = inst.getName().split("/")[0]
        shapes["cells"].append([UNITS.index(unit) if unit in UNITS else -1] + box(inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["blockages"].append(box(blockage.getBBox()))
    for region in block.getRegions():
        shapes["fences"] += [box(one) for one in region.getBoundaries()]
    json.dump(shapes, open(out_path, "w"))


def draw(shapes_path, png_path):
    import pya

    shapes = json.load(open(shapes_path))
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    styles = {}

    def layer(number, fill, frame, pattern=0):
        styles[number] = (fill, frame, pattern)
        return layout.layer(pya.LayerInfo(number, 0))

    def rect(target, values):
        top.shapes(target).insert(pya.DBox(*values))

    outline = layer(1, "#ffffff", "#000000", 1)
    rect(outline, shapes["die"])
    other = layer(2, "#b0b0b0", "#b0b0b0")
    units = [layer(10 + n, colour, colour) for n, colour in enumerate(COLOURS)]
    for unit, *values in shapes["cells"]:
        rect(units[unit] if unit >= 0 else other, values)
    macros = layer(3, "#606060", "#000000", 5)
    for values in shapes["macros"]:
        rect(macros, values)
    blockages = layer(4, "#000000", "#000000", 9)
    for values in shapes["blockages"]:
        rect(blockages, values)
    fences = layer(5, "#000000", "#000000", 1)
    for values in shapes["fences"]:
        rect(fences, values)

    # Legend right of the die
    die = pya.DBox(*shapes["die"])
    entries = list(zip(units, UNITS)) + [(other, "other cells"), (macros, "SRAM macro"), (blockages, "keep-out"),
                                         (fences, "fence")]
    pitch = die.height() / (len(entries) + 1)
    left = die.right + pitch
    labels = layer(6, "#000000", "#000000")
    for row, (target, name) in enumerate(entries):
        bottom = die.top - (row + 1) * pitch
        rect(target, [left, bottom, left + 1.5 * pitch, bottom + 0.7 * pitch])
        top.shapes(labels).insert(pya.DText(name, left + 2 * pitch, bottom))
    longest = max(len(name) for _, name in entries)
    extent = die + pya.DBox(left, die.bottom, left + (2 + 0.45 * longest) * pitch, die.top)

    with tempfile.NamedTemporaryFile(suffix=".oas") as stream:
        layout.write(stream.name)
        view = pya.LayoutView()
        view.load_layout(stream.name, True)
        view.max_hier()

        # The label layer is drawn without a frame, which would mark each text's origin with a dot.
        widths = {1: 2, 5: 2, 6: 0}
        for node in view.each_layer():
            fill, frame, pattern = styles[node.source_layer]
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = widths.get(node.source_layer, 1)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")

        # Labels
        # OASIS keeps no text size, so the size is set for the view.
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "2")
        view.set_config("default-text-size", str(0.5 * pitch))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        extent = extent.enlarged(2, 2)
        view.zoom_box(extent)
        width = int(os.environ.get("PICTURE_WIDTH", "800"))
        height = int(width * extent.height() / extent.width())
        view.save_image(png_path, width, height)


def main():
    if os.environ.get("PICTURE_STEP") == "dump":
        dump(os.environ["PICTURE_ODB"], os.environ["PICTURE_JSON"])
    elif os.environ.get("PICTURE_STEP") == "draw":
        draw(os.environ["PICTURE_JSON"], os.environ["PICTURE_PNG"])
    else:
        with tempfile.NamedTemporaryFile(suffix=".json") as shapes:
            env = dict(os.environ, PICTURE_ODB=sys.argv[1], PICTURE_JSON=shapes.name, PICTURE_PNG=sys.argv[2])
            subprocess.run(["openroad", "-python", "-exit", __file__], env=env | {"PICTURE_STEP": "dump"}, check=True,
                           capture_output=True)
            subprocess.run(["klayout", "-zz", "-r", __file__], env=env | {"PICTURE_STEP": "draw"}, check=True)


if __name__ == "__main__":
    main()
