#!/usr/bin/env python3
"""Print the block's pins by interface (side, layer, span and pitch) and its supply straps from the abstract LEF."""

import argparse
import re
import statistics
import sys

import klayout.db as kdb

# Interfaces in the order of the integration notes
INTERFACES = [
    ("Residual intake 0", r"resid0_.*"),
    ("Residual intake 1", r"resid1_.*"),
    ("Residual intake 2", r"resid2_.*"),
    ("Residual intake 3", r"resid3_.*"),
    ("Descriptors", r"desc_.*"),
    ("Winner residual", r"winres_.*"),
    ("Results", r"result_.*"),
    ("APB", r"apb_(?!pclk|presetn).*"),
    ("Scan", r"scan_.*"),
    ("Clocks and resets", r"core_clk|core_rst_n|apb_pclk|apb_presetn"),
]
SUPPLIES = ("VDD", "VSS")


def read_pins(path):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout.read(path, options)
    cell = layout.cell("batken_rdo")
    if cell is None:
        sys.exit(f"pin_map: no macro batken_rdo in {path}")
    pins = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(".PIN"):
            continue
        for shape in cell.shapes(index).each():
            pins.append((shape.property("pin"), name[:-4], shape.bbox().to_dtype(layout.dbu)))
    return cell.dbbox(), pins


def side_of(box, outline):
    gaps = {"west": box.left - outline.left, "east": outline.right - box.right,
            "south": box.bottom - outline.bottom, "north": outline.top - box.top}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    args = parser.parse_args()
    outline, pins = read_pins(args.lef)
    print(f"batken_rdo: {outline.width():g} x {outline.height():g} um, {len(pins)} pin shapes")
    print(f"{'Interface':<19} {'Pins':>5}  {'Side':<6} {'Layer':<6} {'Span along the edge (um)':<26} Pitch min/median (um)")

    placed = set()
    for label, pattern in INTERFACES:
        members = [pin for pin in pins if re.fullmatch(pattern, pin[0])]
        if not members:
            sys.exit(f"pin_map: no pin of {label}")
        placed.update(pin[0] for pin in members)
        sides = sorted({side_of(box, outline) for _, _, box in members})
        layers = sorted({layer for _, layer, _ in members})
        along = sorted((box.center().y if side_of(box, outline) in ("west", "east") else box.center().x)
                       for _, _, box in members)
        steps = [second - first for first, second in zip(along, along[1:])]
        pitch = f"{min(steps):.3f} / {statistics.median(steps):.3f}" if steps else "-"
        print(f"{label:<19} {len(members):>5}  {'+'.join(sides):<6} {'+'.join(layers):<6} "
              f"{along[0]:>9.3f} to {along[-1]:>9.3f}{'':<5}  {pitch}")

    # Supply straps
    for supply in SUPPLIES:
        straps = sorted((box for name, _, box in pins if name == supply), key=lambda box: box.left)
        if not straps:
            sys.exit(f"pin_map: no {supply} pin")
        placed.add(supply)
        layers = sorted({layer for name, layer, _ in pins if name == supply})
        lefts = [box.left for box in straps]
        pitch = statistics.median(second - first for first, second in zip(lefts, lefts[1:])) if len(straps) > 1 else 0
        print(f"{supply}: {len(straps)} straps on {'+'.join(layers)}, {straps[0].width():g} um wide, pitch {pitch:g} um, "
              f"x {straps[0].left:g} to {straps[-1].right:g} um, y {straps[0].bottom:g} to {straps[0].top:g} um")

    others = sorted({pin[0] for pin in pins} - placed)
    if others:
        sys.exit(f"pin_map: pins of no interface: {' '.join(others[:8])}")


if __name__ == "__main__":
    main()
