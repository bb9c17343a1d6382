#!/usr/bin/env python3
"""Open the monitor's keep-out in the bloated abstract LEF that OpenROAD writes for the block."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# LEF coordinates are in 1 nm steps (DATABASE MICRONS 1000), the GDS in quarter nanometres.
LEF_GRID_UM = 0.001


def layer_map(lyt_path):
    """LEF layer name to GDS layer and datatype, from the LEF/DEF section of the KLayout technology."""
    text = Path(lyt_path).read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"abstract_keepout: no LEF/DEF layer map in {lyt_path}")
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found[1]):
        entries[name] = (int(layer), int(datatype))
    return entries


def read_obstructions(lines):
    """Index of the OBS and END lines, and the rectangles of each layer between them, in order."""
    start = next((k for k, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit("abstract_keepout: the LEF has no OBS section")
    end = next(k for k in range(start + 1, len(lines)) if lines[k].strip() == "END")
    layers = {}
    current = None
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
            layers.setdefault(current, [])
        elif words[:1] == ["RECT"] and current and len(words) == 5:
            layers[current].append(tuple(float(value) for value in words[1:]))
        else:
            sys.exit(f"abstract_keepout: unexpected line in OBS: {line.strip()}")
    return start, end, layers


def region_of(rects, dbu):
    region = kdb.Region()
    for rect in rects:
        region.insert(kdb.DBox(*rect).to_itype(dbu))
    return region


def rectangles(region, dbu):
    """Rectangles of a Manhattan region, widened to the LEF grid."""
    step = round(LEF_GRID_UM / dbu)
    found = []
    for piece in region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            sys.exit(f"abstract_keepout: a piece of the obstruction is not a rectangle: {piece}")
        box = piece.bbox()
        edges = (box.left // step, box.bottom // step, -(-box.right // step), -(-box.top // step))
        found.append(tuple(edge * step * dbu for edge in edges))
    return sorted(found, key=lambda rect: (rect[1], rect[0]))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="bloated abstract from write_abstract_lef")
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--open", nargs="+", required=True, help="layers left free inside the keep-out")
    parser.add_argument("--crossing", nargs="+", required=True, help="LAYER:SPACING_UM, layers that may cross it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gds_layers = layer_map(args.layer_map)
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    keepout = kdb.DBox(*args.keepout).to_itype(dbu)
    keepout_region = kdb.Region(keepout)

    def block_shapes(name):
        """The GDS shapes of a LEF layer (drawing and pin) inside the keep-out."""
        region = kdb.Region()
        for purpose in (name, f"{name}.PIN"):
            if purpose not in gds_layers:
                continue
            index = layout.find_layer(*gds_layers[purpose])
            if index is not None:
                region.insert(top.begin_shapes_rec_touching(index, keepout))
        return region & keepout_region

    lines = Path(args.lef).read_text().splitlines()
    start, end, layers = read_obstructions(lines)
    crossing = dict(entry.split(":") for entry in args.crossing)
    missing = [name for name in args.open + list(crossing) if name not in gds_layers]
    if missing:
        sys.exit(f"abstract_keepout: no GDS layer for {', '.join(missing)} in {args.layer_map}")

    written = []
    for name, rects in layers.items():
        region = region_of(rects, dbu)
        if name in args.open:
            shapes = block_shapes(name)
            if not shapes.is_empty():
                sys.exit(f"abstract_keepout: the GDS has {shapes.count()} shapes on {name} inside the keep-out")
            region -= keepout_region
            note = "free inside the keep-out"
        elif name in crossing:
            spacing = round(float(crossing[name]) / dbu)
            shapes = block_shapes(name)
            region = (region - keepout_region) + (shapes.sized(spacing) & keepout_region)
            note = f"{shapes.merged().count()} shapes inside the keep-out, widened by {float(crossing[name]) * 1000:g} nm"
        else:
            note = "as bloated"
        boxes = rectangles(region, dbu) if name in args.open or name in crossing else rects
        written.append(f"    LAYER {name} ;")
        written += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in boxes]
        print(f"abstract_keepout: {name}: {len(boxes)} rectangles, {note}")

    Path(args.out).write_text("\n".join(lines[:start + 1] + written + lines[end:]) + "\n")
    print(f"abstract_keepout: wrote {args.out}")


if __name__ == "__main__":
    main()
