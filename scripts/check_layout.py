#!/usr/bin/env python3
"""Hold a placed, clock-tree or routed database to the layout targets that the sign-off command leaves to us."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import check_floorplan as floorplan

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
SDC = ROOT / "constraints" / "batken_rdo_func.sdc"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

SLVT_SHARE_MAX = 25.0
CLOCKS = ["core_clk", "apb_pclk"]
CORNERS = ["SS", "TT", "FF"]
THREADS = 2
TIMEOUT = 3600

# Tap, fill and decap cells are welltaps and spacers in the ASAP7 LEF.
PHYSICAL_CLASSES = ("CORE_WELLTAP", "CORE_SPACER")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Cell Liberty files of one threshold voltage and corner, as the platform names them
LIBERTY_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                 ("SIMPLE", "211120.lib.gz")]


# Keep-out shapes, read inside openroad's Python
def dump_shapes(odb_path, keepout, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    x1, y1, x2, y2 = (round(value * dbu) for value in keepout)
    layers = set(floorplan.KEEPOUT_LAYERS)

    def boxes_of(shape, special):
        if not shape.isVia():
            return "wire", [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
        x, y = shape.getViaXY()
        via = shape.getTechVia() or (shape.getBlockVia() if special else shape.getVia())
        return "via", [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                       for box in via.getBoxes()]

    def record(kind, name, boxes):
        for layer, xmin, ymin, xmax, ymax in boxes:
            if layer in layers and xmin < x2 and x1 < xmax and ymin < y2 and y1 < ymax:
                found[kind].append([name, layer, xmin / dbu, ymin / dbu, xmax / dbu, ymax / dbu])
                return

    found = {"routed_nets": 0, "special_nets": 0, "wire": [], "via": [], "special_wire": [], "special_via": [], "fill": []}
    path, step = odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            found["routed_nets"] += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    kind, boxes = boxes_of(step.shape, False)
                    record(kind, net.getName(), boxes)
        swires = net.getSWires()
        found["special_nets"] += bool(swires)
        for swire in swires:
            for sbox in swire.getWires():
                kind, boxes = boxes_of(sbox, True)
                record(f"special_{kind}", net.getName(), boxes)
    for fill in block.getFills():
        rect = fill.getRect()
        record("fill", "fill", [(fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())])
    json.dump(found, open(out_path, "w"))


def openroad(*arguments):
    return subprocess.run(["openroad", *arguments], capture_output=True, text=True, timeout=TIMEOUT)


def read_shapes(odb_path, keepout):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "shapes.json"
        run = openroad("-python", "-exit", __file__, "--shapes", odb_path, *map(str, keepout), str(out))
        if run.returncode or not out.exists():
            raise RuntimeError(f"openroad could not read the wires of {odb_path}: {run.stderr.strip()[-400:]}")
        return json.loads(out.read_text())


# Keep-out, fence and cells
def find_keepouts(facts):
    """Hard placement blockages that routing obstructions on every keep-out layer cover."""
    obstructed = {}
    for obstruction in facts["obstructions"]:
        if not obstruction["instance"]:
            obstructed.setdefault(obstruction["layer"], []).append(obstruction["box"])
    candidates = [blockage["box"] for blockage in facts["blockages"] if not (blockage["soft"] or blockage["instance"])]
    return [box for box in candidates
            if all(any(floorplan.inside(box, cover) for cover in obstructed.get(layer, [])) for layer in floorplan.KEEPOUT_LAYERS)]


def standard_cells(facts):
    return [inst for inst in facts["insts"] if inst["type"].startswith("CORE") and inst["type"] not in PHYSICAL_CLASSES]


def vt_of(master):
    return VT_NAMES.get(master.rsplit("_ASAP7_75t_", 1)[-1], "other")


def touching(one, other):
    """Boxes that share an edge or overlap; a shared corner alone does not join them."""
    dx = min(one[2], other[2]) - max(one[0], other[0])
    dy = min(one[3], other[3]) - max(one[1], other[1])
    return dx >= 0 and dy >= 0 and max(dx, dy) > 0


def covered(rect, boxes):
    """Area of the rectangle that the boxes cover, where the boxes don't overlap each other."""
    total = 0.0
    for box in boxes:
        dx = min(rect[2], box[2]) - max(rect[0], box[0])
        dy = min(rect[3], box[3]) - max(rect[1], box[1])
        total += max(dx, 0.0) * max(dy, 0.0)
    return total


def contiguous(boxes):
    reached, frontier = {0}, [0]
    while frontier:
        k = frontier.pop()
        for j, other in enumerate(boxes):
            if j not in reached and touching(boxes[k], other):
                reached.add(j)
                frontier.append(j)
    return len(reached) == len(boxes)


def note(name, detail):
    print(f"NOTE {name}: {detail}")


def check_cells(report, facts):
    cells = standard_cells(facts)
    counts = {}
    for inst in cells:
        vt = vt_of(inst["master"])
        counts[vt] = counts.get(vt, 0) + 1
    share = 100 * counts.get("SLVT", 0) / len(cells) if cells else 100.0
    mix = ", ".join(f"{vt} {number}" for vt, number in sorted(counts.items()))
    report.item("SLVT share", bool(cells) and share <= SLVT_SHARE_MAX,
                f"{share:.2f}% of {len(cells)} standard cells ({mix}), at most {SLVT_SHARE_MAX:g}%; "
                "macros and the tap, fill and decap cells (LEF classes CORE WELLTAP and CORE SPACER) are not counted")


def check_keepout(report, facts, odb_path):
    core = facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    keepouts = find_keepouts(facts)
    if len(keepouts) != 1:
        report.item("keep-out", False, f"{len(keepouts)} hard placement blockages under obstructions on "
                    f"{' '.join(floorplan.KEEPOUT_LAYERS)}, expected one")
        return None
    keepout = keepouts[0]
    share = 100 * floorplan.area(keepout) / floorplan.area(core)
    x, y = floorplan.centre(keepout)
    fx, fy = (x - core[0]) / width, (y - core[1]) / height
    placed_right = (abs(share - floorplan.KEEPOUT_SHARE) <= floorplan.KEEPOUT_SHARE_TOLERANCE
                    and abs(fx - floorplan.KEEPOUT_CENTER[0]) <= floorplan.KEEPOUT_CENTER_TOLERANCE
                    and abs(fy - floorplan.KEEPOUT_CENTER[1]) <= floorplan.KEEPOUT_CENTER_TOLERANCE)
    report.item("keep-out", placed_right,
                f"x {keepout[0]:.3f} to {keepout[2]:.3f} um, y {keepout[1]:.3f} to {keepout[3]:.3f} um, {share:.2f}% of the core "
                f"at ({fx:.4f} W, {fy:.4f} H) (target {floorplan.KEEPOUT_SHARE:g}% at ({floorplan.KEEPOUT_CENTER[0]:g} W, "
                f"{floorplan.KEEPOUT_CENTER[1]:g} H))")

    intruders = [inst["name"] for inst in facts["insts"] if inst["placed"] and floorplan.overlap(inst["box"], keepout)]
    report.item("keep-out free of cells", not intruders, f"{len(intruders)} instances overlap it {intruders[:3]}")

    shapes = read_shapes(odb_path, keepout)
    kinds = ["wire", "via", "special_wire", "special_via", "fill"]
    found = {kind: shapes[kind] for kind in kinds if shapes[kind]}
    first = [f"{entries[0][0]} {entries[0][1]} at ({entries[0][2]:.3f}, {entries[0][3]:.3f})" for entries in found.values()]
    counted = ", ".join(f"{len(entries)} {kind.replace('_', ' ')} shapes" for kind, entries in found.items()) or "no shape"
    scope = (f"wires of {shapes['routed_nets']} routed nets and {shapes['special_nets']} special nets read"
             if shapes["routed_nets"] else f"no signal net is routed yet, so only the {shapes['special_nets']} special nets were read")
    report.item(f"keep-out free of {' '.join(floorplan.KEEPOUT_LAYERS)}", not found, f"{counted} inside {first}; {scope}")
    return keepout


def check_fence(report, facts):
    core_area = floorplan.area(facts["core"])
    # The fence is exclusive through placement and inclusive from the clock tree on (flow/post_cts.tcl).
    regions = [region for region in facts["regions"] if region["type"] in ("EXCLUSIVE", "INCLUSIVE")]
    if len(regions) != 1:
        report.item("fence", False, f"{len(regions)} fence regions, expected one")
        return
    boxes = regions[0]["boxes"]
    share = 100 * sum(floorplan.area(box) for box in boxes) / core_area
    joined = contiguous(boxes)
    report.item("fence region", joined and share <= floorplan.FENCE_SHARE_MAX,
                f"{regions[0]['name']}, {len(boxes)} {'contiguous' if joined else 'disjoint'} box(es), {share:.2f}% of the core "
                f"(at most {floorplan.FENCE_SHARE_MAX:g}%)")

    members = [inst for inst in facts["insts"] if inst["name"].split("/")[0] in floorplan.FENCE_MODULES or inst["group"]]
    outside = [inst["name"] for inst in members if covered(inst["box"], boxes) < floorplan.area(inst["box"]) - 1e-6]
    spread = ""
    if members:
        spread_box = [min(inst["box"][0] for inst in members), min(inst["box"][1] for inst in members),
                      max(inst["box"][2] for inst in members), max(inst["box"][3] for inst in members)]
        spread = f", their bounding box {100 * floorplan.area(spread_box) / core_area:.2f}% of the core"
    report.item(f"fence holds every {' and '.join(floorplan.FENCE_MODULES)} cell", bool(members) and not outside,
                f"{len(members) - len(outside)} of {len(members)} inside{spread} {outside[:3]}")


def check_utilization(report, facts, keepout):
    core_area = floorplan.area(facts["core"])
    cell_area = sum(floorplan.area(inst["box"]) for inst in standard_cells(facts))
    macro_area = sum(floorplan.area(inst["box"]) for inst in facts["insts"] if inst["block"])
    keepout_area = floorplan.area(keepout) if keepout else 0.0
    free = core_area - macro_area - keepout_area
    if keepout is None or free <= 0 or cell_area <= 0:
        report.item("utilization", False, "no keep-out, no free core area or no standard cells to measure")
        return
    note("utilization", f"{100 * cell_area / free:.2f}% = standard cells {cell_area:.0f} / (core {core_area:.0f} - macros "
         f"{macro_area:.0f} - keep-out {keepout_area:.0f}) um2, cells counted as for the SLVT share; the requirements "
         "set only the starting utilization, which the floorplan check holds, so this is a figure only")


# Clock arrival at the register clock pins
# The tree test runs before parasitics and constraints, so a database without a tree stops there. Arrival is the
# latency of each pin's active edge, midway between early and late, as the SDC's port budgets take it from
# /opt/signoff/sdc.tcl (which the SDC sources), but with the SRAMs kept and reported apart.
TREE_TCL = """
set sinks {}
set nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  dict incr sinks [get_full_name $net]
  dict set nets [get_full_name $net] $net
}
set on_ports 0
dict for {name count} $sinks {
  if {[llength [get_ports -quiet -of_objects [dict get $nets $name]]]} {
    incr on_ports $count
  }
}
puts "TREE $on_ports [dict size $sinks]"
if {$on_ports} {
  puts END
  exit
}
"""

ARRIVAL_TCL = """
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "sram" : "register"}]
    dict for {corner time} $corners {
      puts "ARRIVAL $clock $corner $kind [get_full_name $pin] $time"
    }
  }
}
puts END
"""


def cell_liberty(corner, vts):
    return [PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}" for vt in vts for part, end in LIBERTY_PARTS]


def macro_liberty(macros):
    return [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in macros]


def timing_script(odb_path, corners, vts, macros, spef_dir):
    lines = [f"define_corners {' '.join(corners)}"]
    for corner in corners:
        lines += [f"read_liberty -corner {corner} {path}" for path in cell_liberty(corner, vts)]

    # The macros' Liberty goes last, because the first file read sets the session's units.
    for corner in corners:
        lines += [f"read_liberty -corner {corner} {path}" for path in macro_liberty(macros)]
    lines += [f"read_db {odb_path}", TREE_TCL]

    if spef_dir:
        lines += [f"read_spef -corner {corner} {Path(spef_dir) / f'{corner}.spef'}" for corner in corners]
        lines.append("report_parasitic_annotation -report_unannotated")
    else:
        # The tree's nets are routed on M4 and above, so we estimate them with M5's figures as the flow does.
        lines += [f"source {PLATFORM}/setRC.tcl", "set_wire_rc -clock -layer M5", "estimate_parasitics -placement"]
    lines.append(ARRIVAL_TCL.replace("{sdc}", str(SDC)))
    return "\n".join(lines) + "\n"


def unannotated_loads(lines, facts):
    """Drivers that the SPEF leaves unannotated, wholly or partly, less those of nets without loads and of
    unconnected outputs (clock-tree dummy loads among them)."""
    fanout = {}
    for pins in facts["nets"].values():
        for inst, pin, _ in pins:
            fanout[f"{inst}/{pin}".removeprefix("PORT/").replace("\\", "")] = len(pins) - 1
    sections = [k for k, line in enumerate(lines) if re.match(r"Found \d+ (partially )?unannotated drivers", line)]
    if len(sections) < 2:
        return None
    drivers = [line.strip().replace("\\", "") for line in lines[sections[0] + 1:] if line.startswith(" ")]
    drivers = drivers[:sum(int(lines[k].split()[1]) for k in sections)]
    known = {inst["name"].replace("\\", "") for inst in facts["insts"]}
    return [driver for driver in drivers if fanout.get(driver, driver.rpartition("/")[0] not in known)]


def check_clocks(report, facts, args):
    vts = floorplan.read_config(CONFIG).get("ASAP7_USE_VT", "").split()
    macros = sorted({inst["master"] for inst in facts["insts"] if inst["block"]})
    files = [path for corner in args.corners for path in cell_liberty(corner, vts)] + macro_liberty(macros)
    if args.spef_dir:
        files += [Path(args.spef_dir) / f"{corner}.spef" for corner in args.corners]
    missing = [str(file) for file in files if not file.exists()]
    if not vts or missing:
        report.item("clock tree", False, f"no threshold voltages in {CONFIG.name}" if not vts else f"missing {missing[:3]}")
        return
    parasitics = (f"parasitics from {args.spef_dir}" if args.spef_dir
                  else "parasitics estimated from placement, since no SPEF folder was given")

    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "arrival.tcl"
        script.write_text(timing_script(args.odb, args.corners, vts, macros, args.spef_dir))
        run = openroad("-no_init", "-exit", "-threads", str(THREADS), str(script))
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "END" not in lines:
        errors = [line for line in lines + run.stderr.splitlines() if "ERROR" in line or line.startswith("Error")]
        report.item("clock tree", False, f"openroad stopped (exit {run.returncode}): {errors[-3:] or lines[-3:]}")
        return

    tree = [line.split() for line in lines if line.startswith("TREE ")]
    if len(tree) != 1:
        report.item("clock tree", False, "the tree test printed no result")
        return
    on_ports, nets = int(tree[0][1]), int(tree[0][2])
    found = f"{on_ports} register clock pins hang on a clock port's net, {nets} nets clock the registers"
    report.item("clock tree", on_ports == 0, f"no tree built: {found}" if on_ports else found)
    if on_ports:
        return

    if args.spef_dir:
        loaded = unannotated_loads(lines, facts)
        report.item("clock parasitics", loaded is not None and not loaded,
                    f"{len(loaded)} drivers of loaded nets have no parasitics in {args.spef_dir} {loaded[:3]}" if loaded is not None
                    else "no annotation report")

    arrivals = {}
    for line in lines:
        if line.startswith("ARRIVAL "):
            _, clock, corner, kind, pin, seconds = line.split()
            arrivals.setdefault((clock, corner, kind), []).append((float(seconds) * 1e12, pin))
    for clock in CLOCKS:
        for corner in args.corners:
            registers = sorted(arrivals.get((clock, corner, "register"), []))
            if not registers:
                report.item(f"clock {clock} at {corner}", False, f"no register clock pin has a propagated arrival; {parasitics}")
                continue
            (first, first_pin), (last, last_pin) = registers[0], registers[-1]
            mean = sum(time for time, _ in registers) / len(registers)
            note(f"clock {clock} at {corner}",
                 f"{len(registers)} register clock pins, arrival min {first:.1f} ({first_pin}), max {last:.1f} ({last_pin}), "
                 f"mean {mean:.1f} ps, skew {last - first:.1f} ps; {parasitics}")
            srams = sorted(arrivals.get((clock, corner, "sram"), []))
            if srams:
                sram_mean = sum(time for time, _ in srams) / len(srams)
                note(f"clock {clock} at {corner}, SRAM clock pins",
                     f"{len(srams)} pins, arrival min {srams[0][0]:.1f}, max {srams[-1][0]:.1f}, mean {sram_mean:.1f} ps, "
                     f"{sram_mean - mean:+.1f} ps from the registers' mean")
    note("clock limits", "the requirements set no limit on skew or insertion delay, so these are figures only")


def check(args):
    report = floorplan.Report()
    facts = floorplan.read_facts(args.odb)

    check_cells(report, facts)
    keepout = check_keepout(report, facts, args.odb)
    check_fence(report, facts)
    check_utilization(report, facts, keepout)
    check_clocks(report, facts, args)

    print("LAYOUT FAIL" if report.failed else "LAYOUT PASS")
    return 1 if report.failed else 0


def main():
    if len(sys.argv) == 8 and sys.argv[1] == "--shapes":
        dump_shapes(sys.argv[2], [float(value) for value in sys.argv[3:7]], sys.argv[7])
        return 0
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed, clock-tree or routed database")
    parser.add_argument("--spef-dir", help="folder of CORNER.spef, as the sign-off run writes them")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["SS", "FF"])
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL check could not run: {error}")
        print("LAYOUT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
