#!/usr/bin/env python3
"""Outline, keep-out, macros, fence and pin regions from the facts that flow/floorplan.tcl dumps of the netlist."""

import json
import math
import os
import re
import sys

# Pin layer pitches, and the share of their tracks at the edge that the power straps take
M5_PITCH = 0.048
M6_PITCH = 0.064
STRAP_SHARE = 0.16
PIN_SPACING_TRACKS = 2

# The macro pins sit on every M4 track of their edge. We keep cells 2 um off that edge, so the escapes can turn
# onto M3 and M5 without competing with cell pins, and 1 um off the other edges for the rails and the taps.
PIN_HALO = 2.0
EDGE_HALO = 1.0

# Routing tracks of the platform (make_tracks): M4 runs across, M5 up, both from 12 nm at a 48 nm pitch. Each macro pin
# is a 24 nm wide M4 stub at the macro's edge, 36 nm deep, its centres 60 nm and then every 48 nm from the macro's foot
# (the fakeram7_64x256 LEF).
TRACK_OFFSET_NM = 12
TRACK_PITCH_NM = 48
PIN_CENTRE_NM = 60
PIN_REACH_NM = 2

# Hold buffers in front of each SRAM input, as placed by the flow at every corner
HOLD_BUFFERS_PER_INPUT = 1

# The channel between the snapshot macros holds the snapshot port and the APB staging that writes through it,
# at a density that leaves room for the macro pins' wiring. The staging's registers take the name of the APB unit's
# output port (init_data) since synthesis keeps register arrays as registers.
CHANNEL_CELLS = r"^(u_snapshot/|u_apb/init_(word|slot|data))"
CHANNEL_DENSITY = 0.4

# Rows left between the fence and the snapshot macros, so that cells in the channel can spill sideways
FENCE_GAP = 10


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return value


def snap(value, grid, how=round):
    steps = value / grid
    steps = math.ceil(steps - 1e-6) if how is math.ceil else math.floor(steps + 1e-6) if how is math.floor else round(steps)
    return steps * grid


def pins_length(count, pitch):
    """Edge length that holds this many pins at the flow's spacing, with the straps' tracks taken out."""
    return count * PIN_SPACING_TRACKS * pitch / (1 - STRAP_SHARE) * 1.05


def main():
    facts = json.load(open(sys.argv[1]))
    out = sys.argv[2]
    utilization = float(setting("FLOORPLAN_UTILIZATION")) / 100
    aspect = float(setting("FLOORPLAN_ASPECT"))
    keepout_share = float(setting("KEEPOUT_SHARE")) / 100
    keepout_x, keepout_y = map(float, setting("KEEPOUT_CENTER").split())
    keepout_layers = setting("KEEPOUT_LAYERS").split()
    fence_modules = setting("FENCE_MODULES").split()
    fence_density = float(setting("FENCE_DENSITY"))
    fence_share_max = float(setting("FENCE_SHARE_MAX")) / 100
    site_w, row_h = facts["site"]
    tap_w, tap_h = facts["tap"]
    notes = []

    # Cells and macros
    cells = [cell for cell in facts["cells"] if not cell.get("macro")]
    macros = [cell for cell in facts["cells"] if cell.get("macro")]
    cell_area = sum(cell["area"] for cell in cells)
    macro_area = sum(macro["area"] for macro in macros)

    def macro_named(pattern):
        found = [macro for macro in macros if re.search(pattern, macro["name"])]
        if len(found) != 1:
            sys.exit(f"floorplan: {len(found)} macros match {pattern}")
        return found[0]

    banks = [macro_named(rf"(^|/)u_resid_bank{n}(/|$)") for n in range(4)]
    snap_lo = macro_named(r"(^|/)u_snap_lo(/|$)")
    snap_hi = macro_named(r"(^|/)u_snap_hi(/|$)")

    def module_area(prefixes):
        return sum(cell["area"] for cell in cells if cell["name"].split("/")[0] in prefixes)

    # Outline
    # The outline is frozen with the RTL (CORE_SIZE). The derivation from the netlist stays as a check: the utilization
    # that it gives for the current netlist inside the frozen core must stay within UTILIZATION_SLACK points of the target.
    # Taps come one a row at each end and one every 50 um of a row, and the first guess of the width sets their count.
    core_area = (cell_area + macro_area) / utilization
    for _ in range(3):
        width = math.sqrt(core_area / aspect)
        taps = (aspect * width / row_h) * (2 + width / 50)
        core_area = (cell_area + taps * tap_w * tap_h + macro_area) / utilization
    derived_width = snap(math.sqrt(core_area / aspect), site_w)
    derived_height = snap(aspect * derived_width, row_h)
    width, height = map(float, setting("CORE_SIZE").split())
    if abs(snap(width, site_w) - width) > 1e-6 or abs(snap(height, row_h) - height) > 1e-6:
        sys.exit(f"floorplan: CORE_SIZE {width} x {height} um is off the {site_w} um site and {row_h} um row grid")
    taps = (height / row_h) * (2 + width / 50)
    netlist_utilization = (cell_area + taps * tap_w * tap_h + macro_area) / (width * height)
    print(f"floorplan: the netlist fills {netlist_utilization:.1%} of the frozen {width:.2f} x {height:.2f} um core"
          f" (target {utilization:.0%}; derived from this netlist: {derived_width:.2f} x {derived_height:.2f} um)")
    if abs(netlist_utilization - utilization) * 100 > float(setting("UTILIZATION_SLACK")):
        sys.exit(f"floorplan: utilization {netlist_utilization:.1%} is more than {setting('UTILIZATION_SLACK')} points"
                 f" from the {utilization:.0%} that the frozen outline was sized for")
    margin_x = 20 * site_w
    margin_y = snap(aspect * margin_x, row_h)
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)

    def at(fx, fy):
        return core[0] + fx * width, core[1] + fy * height

    # Keep-out
    side = math.sqrt(keepout_share * width * height)
    centre_x, centre_y = at(keepout_x, keepout_y)
    # Its north and south edges lie half a row outside the rails nearest them. With the edges on the rails, as in
    # signoff-1, the M1 to M4 blockage held pdngen's via stacks off those two rails over the keep-out's width, so
    # each was fed from its ends only and dropped 5.5% at the slow corner (runs/signoff.rst). The half row inside
    # each edge is cut with the rows under the keep-out, and the rails keep their vias.
    keepout = (snap(centre_x - side / 2, site_w), snap(centre_y - side / 2, row_h) - row_h / 2,
               snap(centre_x + side / 2, site_w), snap(centre_y + side / 2, row_h) + row_h / 2)

    # Residual banks
    # Each bank faces east towards the lanes and sits beside its own port's pins.
    bank_w, bank_h = banks[0]["size"]
    placed = {}
    if height >= len(banks) * bank_h + row_h:
        y = core[1]
        for bank in banks:
            placed[bank["name"]] = (core[0], y, "MY")
            y = snap(y + bank_h, row_h, math.ceil)
    else:
        notes.append(f"the core is {height:.1f} um tall, short of the {len(banks) * bank_h:.1f} um that a column of "
                     "four banks needs, so banks 0 and 1 stand in a second column facing the first across a channel")
        hold_area = HOLD_BUFFERS_PER_INPUT * 2 * banks[0]["inputs"] * facts["buffer"]
        bank_channel = 2 * PIN_HALO + hold_area / (2 * bank_h * CHANNEL_DENSITY)
        for n, bank in enumerate(banks):
            y = snap(core[1] + (n % 2) * bank_h, row_h, math.ceil)
            if n >= 2:
                placed[bank["name"]] = (core[0], y, "MY")
            else:
                placed[bank["name"]] = (snap(core[0] + bank_w + bank_channel, site_w), y, "R0")

    # Snapshot pair on the north edge, pins facing each other across a channel that holds the snapshot port
    snap_w, snap_h = snap_lo["size"]
    channel_cells = sum(cell["area"] for cell in cells if re.match(CHANNEL_CELLS, cell["name"]))
    channel_cells += HOLD_BUFFERS_PER_INPUT * 2 * snap_lo["inputs"] * facts["buffer"]
    channel = 2 * PIN_HALO + max(4.0, channel_cells / (snap_h * CHANNEL_DENSITY))
    snap_y = snap(core[3] - snap_h, row_h, math.floor)
    snap_x = snap(centre_x - channel / 2 - snap_w, site_w)
    placed[snap_lo["name"]] = (snap_x, snap_y, "MY")
    placed[snap_hi["name"]] = (snap(snap_x + snap_w + channel, site_w), snap_y, "R0")

    # Macro pins on the routing tracks
    # In route-1 the snapshot macros' pins had their M4 track on the stub's lower edge and an M5 track across the stub,
    # and the detailed router found no path from them (DRT-0255, runs/route.rst); the banks' pins, whose tracks passed
    # 6 to 18 nm from their centres and clear of M5, routed. Every macro is moved by less than a track pitch, inwards,
    # so that its pin centres lie on M4 tracks and the nearest M5 track passes 2 nm beyond the pins' outer ends, leaving
    # the stubs to be reached along M4.
    for macro in macros:
        x, y, orient = placed[macro["name"]]
        w, h = macro["size"]
        pins_west = (macro["pin_x"] < w / 2) == (orient == "R0")
        y_nm = round(y * 1000)
        y_shift = -((y_nm + PIN_CENTRE_NM - TRACK_OFFSET_NM) % TRACK_PITCH_NM)
        outer_nm = round(x * 1000) if pins_west else round((x + w) * 1000)
        track_nm = outer_nm - PIN_REACH_NM if pins_west else outer_nm + PIN_REACH_NM
        x_shift = -((track_nm - TRACK_OFFSET_NM) % TRACK_PITCH_NM)
        # A shift that would leave the core goes one pitch the other way.
        if y + y_shift / 1000 < core[1] - 1e-9:
            y_shift += TRACK_PITCH_NM
        if x + x_shift / 1000 < core[0] - 1e-9:
            x_shift += TRACK_PITCH_NM
        placed[macro["name"]] = ((round(x * 1000) + x_shift) / 1000, (y_nm + y_shift) / 1000, orient)

    # Fence for the context file and the bit estimator, between the keep-out and the snapshot macros
    fence_cells = module_area(fence_modules)
    fence_bottom = keepout[3] + EDGE_HALO
    fence_top = snap(snap_y - EDGE_HALO - FENCE_GAP * row_h, row_h, math.floor)
    fence_height = fence_top - fence_bottom
    fence_width = fence_cells / fence_density / fence_height
    west_limit = max(placed[bank["name"]][0] + bank_w for bank in banks) + PIN_HALO + EDGE_HALO
    fence_width = min(fence_width, 2 * min(centre_x - west_limit, core[2] - EDGE_HALO - centre_x))
    fence = (snap(centre_x - fence_width / 2, site_w), fence_bottom, snap(centre_x + fence_width / 2, site_w), fence_top)
    fence_area = (fence[2] - fence[0]) * (fence[3] - fence[1])
    if fence_area > fence_share_max * width * height:
        notes.append(f"the fence needs {fence_area:.0f} um2, over {fence_share_max:.0%} of the core")

    # Macro halos, wide on the pin edge
    halos = []
    for macro in macros:
        x, y, orient = placed[macro["name"]]
        w, h = macro["size"]
        pins_west = (macro["pin_x"] < w / 2) == (orient == "R0")
        west, east = (PIN_HALO, EDGE_HALO) if pins_west else (EDGE_HALO, PIN_HALO)
        halos.append((max(core[0], x - west), max(core[1], y - EDGE_HALO),
                      min(core[2], x + w + east), min(core[3], y + h + EDGE_HALO)))

    # Pin regions along each edge, in die coordinates
    ports = facts["ports"]

    def named(pattern):
        return [port for port in ports if re.fullmatch(pattern, port)]

    # Each residual port's pins are centred on its bank where the edge allows, below the descriptor pins.
    desc = named(r"desc_.*")
    desc_low = die[3] - pins_length(len(desc), M6_PITCH)
    regions = [("left", desc_low, die[3], desc)]
    spans = []
    for n, bank in enumerate(banks):
        names = named(rf"resid{n}_.*")
        length = pins_length(len(names), M6_PITCH)
        if all(placed[one["name"]][2] == "MY" for one in banks):
            middle = placed[bank["name"]][1] + bank_h / 2
        else:
            middle = die[1] + (n + 0.5) * (desc_low - die[1]) / len(banks)
        spans.append([middle - length / 2, middle + length / 2, names])
    ceiling = desc_low
    for span in reversed(spans):
        shift = max(0.0, span[1] - ceiling)
        span[0] -= shift
        span[1] -= shift
        ceiling = span[0]
    floor = die[1]
    for span in spans:
        shift = max(0.0, floor - span[0])
        span[0] += shift
        span[1] += shift
        floor = span[1]
    regions += [("left", low, high, names) for low, high, names in spans]
    winres_top = core[1] + height / 2
    result = named(r"result_.*")
    regions.append(("right", die[1], winres_top, named(r"winres_.*")))
    # The decision unit sits east of the fence, between the accumulators' costs and the bit estimator's rates, so the
    # result pins are centred on the fence's height.
    result_length = pins_length(len(result), M6_PITCH) * 1.5
    result_low = max(winres_top, (fence[1] + fence[3]) / 2 - result_length / 2)
    regions.append(("right", result_low, result_low + result_length, result))
    regions.append(("bottom", at(0.25, 0)[0], at(0.40, 0)[0], named(r"scan_.*")))
    regions.append(("bottom", at(0.45, 0)[0], at(0.52, 0)[0], ["core_clk", "core_rst_n", "apb_pclk", "apb_presetn"]))
    regions.append(("bottom", at(0.55, 0)[0], at(0.90, 0)[0], [port for port in named(r"apb_.*")
                                                             if port not in ("apb_pclk", "apb_presetn")]))
    assigned = {port for *_, names in regions for port in names}
    if missing := sorted(set(ports) - assigned):
        sys.exit(f"floorplan: no pin region for {', '.join(missing[:8])}")
    for edge, low, high, names in regions:
        pitch = M6_PITCH if edge in ("left", "right") else M5_PITCH
        if pins_length(len(names), pitch) > high - low + 1e-6:
            notes.append(f"{len(names)} pins crowd {high - low:.1f} um of the {edge} edge")

    # Tcl for the flow
    def box(values):
        return " ".join(f"{value:.3f}" for value in values)

    with open(os.path.join(out, "outline.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        tcl.write(f"set ::env(DIE_AREA) {{{box(die)}}}\n")
        tcl.write(f"set ::env(CORE_AREA) {{{box(core)}}}\n")
    with open(os.path.join(out, "plan.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        tcl.write(f"set keepout {{{box(keepout)}}}\n")
        tcl.write(f"set keepout_layers {{{' '.join(keepout_layers)}}}\n")
        tcl.write(f"set fence {{{box(fence)}}}\n")
        tcl.write(f"set fence_modules {{{' '.join(fence_modules)}}}\n")
        tcl.write("set macros {\n")
        for name, (x, y, orient) in placed.items():
            tcl.write(f"  {{{name}}} {{{x:.3f} {y:.3f} {orient}}}\n")
        tcl.write("}\n")
        tcl.write("set halos {\n")
        for halo in halos:
            tcl.write(f"  {{{box(halo)}}}\n")
        tcl.write("}\n")
    with open(os.path.join(out, "pins.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n")
        for edge, low, high, names in regions:
            listed = " ".join("{" + name + "}" for name in names)
            tcl.write(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} -pin_names {{{listed}}}\n")

    plan = {"die": die, "core": core, "keepout": keepout, "fence": fence, "halos": halos,
            "macros": {name: list(spot) for name, spot in placed.items()},
            "pin_regions": [[edge, low, high, len(names)] for edge, low, high, names in regions],
            "cell_area": cell_area, "macro_area": macro_area, "netlist_utilization": netlist_utilization, "fence_cells": fence_cells,
            "snapshot_channel": channel, "notes": notes}
    json.dump(plan, open(os.path.join(out, "plan.json"), "w"), indent=1)

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {width:.2f} x {height:.2f} um")
    print(f"floorplan: keep-out {box(keepout)}, fence {box(fence)} ({fence_area / (width * height):.1%} of the core,"
          f" {fence_cells:.0f} um2 of cells)")
    for note in notes:
        print(f"floorplan: note: {note}")


if __name__ == "__main__":
    main()
