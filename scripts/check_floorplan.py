#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Run as a script: it reads the databases through `openroad -python` (this file again, with --dump) and prints each
item, then FLOORPLAN PASS or FLOORPLAN FAIL.
"""

import argparse
import json
import math
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# Targets from the requirements; the routing layers come from the limits file
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
KEEPOUT_SHARE = 6.0
KEEPOUT_SHARE_TOLERANCE = 0.5
KEEPOUT_CENTER = (0.6, 0.4)
KEEPOUT_CENTER_TOLERANCE = 0.005
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
FENCE_MODULES = ["u_ctx_file", "u_bit_est"]
FENCE_SHARE_MAX = 16.0
SCAN_CHAINS = 8
RESULT_REACH = 25.0
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "batken_rdo.limits.toml"

# Ports by interface, and the edge that each belongs on
SIDES = [
    (r"resid\d_.*", "west"),
    (r"desc_.*", "west"),
    (r"winres_.*", "east"),
    (r"result_.*", "east"),
    (r"apb_.*", "south"),
    (r"scan_.*", "south"),
    (r"core_clk|core_rst_n", "south"),
]
BANK = re.compile(r"(^|/)u_resid_bank(\d)(/|$)")
SNAPSHOT = re.compile(r"(^|/)u_snap_(lo|hi)(/|$)")


# Facts, read inside openroad's Python
def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "insts": [], "nets": {},
             "blockages": [], "obstructions": [], "rows": [], "ports": [], "regions": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                 "placed": inst.isPlaced(), "orient": inst.getOrient(), "block": master.isBlock(),
                 "type": master.getType(), "group": inst.getGroup().getName() if inst.getGroup() else None}
        supplies = [iterm for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")]
        entry["unconnected_supplies"] = [iterm.getMTerm().getName() for iterm in supplies if iterm.getNet() is None]
        entry["status"] = inst.getPlacementStatus()
        if master.isBlock():
            pins = [box(mterm.getBBox()) for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
            entry["size"] = [master.getWidth() / dbu, master.getHeight() / dbu]
            entry["pin_x"] = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
        facts["insts"].append(entry)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [[iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getIoType()] for iterm in net.getITerms()]
        pins += [["PORT", bterm.getName(), bterm.getIoType()] for bterm in net.getBTerms()]
        facts["nets"][net.getName()] = pins
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft(),
                                   "instance": blockage.getInstance() is not None})
    for obstruction in block.getObstructions():
        facts["obstructions"].append({"box": box(obstruction.getBBox()), "layer": obstruction.getBBox().getTechLayer().getName(),
                                      "instance": obstruction.getInstance() is not None})
    for row in block.getRows():
        facts["rows"].append(box(row.getBBox()))
    for bterm in block.getBTerms():
        shapes = [(box(bpin_box), bpin_box.getTechLayer().getName()) for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()]
        facts["ports"].append({"name": bterm.getName(), "supply": bterm.getSigType() in ("POWER", "GROUND"),
                               "shapes": shapes})
    for region in block.getRegions():
        groups = region.getGroups()
        facts["regions"].append({"name": region.getName(), "type": region.getRegionType(),
                                 "boxes": [box(one) for one in region.getBoundaries()],
                                 "members": sum(len(group.getInsts()) for group in groups)})
    json.dump(facts, open(out_path, "w"))


def read_facts(odb_path):
    if not Path(odb_path).exists():
        raise FileNotFoundError(f"no database at {odb_path}")
    with tempfile.NamedTemporaryFile(suffix=".json") as out:
        run = subprocess.run(["openroad", "-python", "-exit", __file__, "--dump", odb_path, out.name],
                             capture_output=True, text=True)
        if run.returncode != 0 or Path(out.name).stat().st_size == 0:
            raise RuntimeError(f"openroad could not read {odb_path}: {run.stderr.strip()[-400:]}")
        return json.load(open(out.name))


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        if found := re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line):
            settings[found[1]] = found[2]
    return settings


# Geometry
def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def inside(one, outer, slack=1e-3):
    return all(one[k] >= outer[k] - slack for k in (0, 1)) and all(one[k] <= outer[k] + slack for k in (2, 3))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def pins_face(inst):
    """The edge that a macro's pins face, from its master's pin side and its orientation."""
    if inst["orient"] not in ("R0", "MX", "MY", "R180"):
        return "rotated"
    west = inst["pin_x"] < inst["size"][0] / 2
    if inst["orient"] in ("MY", "R180"):
        west = not west
    return "west" if west else "east"


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check(args):
    report = Report()
    settings = read_config(args.config)
    limits = tomllib.loads(LIMITS.read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]

    # Settings
    def setting(name):
        return settings.get(name, "(unset)")

    report.item("settings utilization", setting("FLOORPLAN_UTILIZATION") == f"{UTILIZATION:g}",
                f"FLOORPLAN_UTILIZATION {setting('FLOORPLAN_UTILIZATION')} (target {UTILIZATION:g})")
    report.item("settings aspect", setting("FLOORPLAN_ASPECT") == f"{ASPECT:g}",
                f"FLOORPLAN_ASPECT {setting('FLOORPLAN_ASPECT')} (target {ASPECT:g})")
    report.item("settings keep-out", setting("KEEPOUT_SHARE") == f"{KEEPOUT_SHARE:g}"
                and setting("KEEPOUT_CENTER").split() == [f"{value:g}" for value in KEEPOUT_CENTER]
                and setting("KEEPOUT_LAYERS").split() == KEEPOUT_LAYERS,
                f"KEEPOUT_SHARE {setting('KEEPOUT_SHARE')}, KEEPOUT_CENTER {setting('KEEPOUT_CENTER')}, "
                f"KEEPOUT_LAYERS {setting('KEEPOUT_LAYERS')}")
    report.item("settings fence", setting("FENCE_MODULES").split() == FENCE_MODULES
                and float(setting("FENCE_SHARE_MAX") if setting("FENCE_SHARE_MAX") != "(unset)" else 100) <= FENCE_SHARE_MAX,
                f"FENCE_MODULES {setting('FENCE_MODULES')}, FENCE_SHARE_MAX {setting('FENCE_SHARE_MAX')}")
    report.item("settings routing layers", setting("MAX_ROUTING_LAYER") == top_layer,
                f"MAX_ROUTING_LAYER {setting('MAX_ROUTING_LAYER')} (limit {top_layer})")
    report.item("settings scan chains", setting("SCAN_CHAINS") == str(SCAN_CHAINS),
                f"SCAN_CHAINS {setting('SCAN_CHAINS')} (target {SCAN_CHAINS})")

    # Utilization at the floorplan
    floorplan = read_facts(args.floorplan_odb)
    core = floorplan["core"]
    used = sum(area(inst["box"]) for inst in floorplan["insts"])
    utilization = 100 * used / area(core)
    report.item("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% of the core (target {UTILIZATION:g} within {UTILIZATION_TOLERANCE:g})")

    placed = read_facts(args.odb)
    die, core = placed["die"], placed["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    insts = placed["insts"]

    # Outline
    die_aspect = (die[3] - die[1]) / (die[2] - die[0])
    core_aspect = height / width
    report.item("aspect", abs(die_aspect / ASPECT - 1) <= ASPECT_TOLERANCE and abs(core_aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"die {die_aspect:.4f}, core {core_aspect:.4f} (target {ASPECT:g})")

    # Keep-out: the hard placement blockage that obstructions on every keep-out layer cover exactly
    def covered(rect, layer):
        return any(one["layer"] == layer and not one["instance"] and inside(rect, one["box"]) for one in placed["obstructions"])

    keepouts = [one["box"] for one in placed["blockages"] if not one["soft"] and not one["instance"]
                and all(covered(one["box"], layer) for layer in KEEPOUT_LAYERS)]
    report.item("keep-out routing blockages", len(keepouts) == 1,
                f"{len(keepouts)} hard placement blockage(s) under routing blockages on {' '.join(KEEPOUT_LAYERS)}")
    if len(keepouts) == 1:
        keepout = keepouts[0]
        share = 100 * area(keepout) / area(core)
        report.item("keep-out size", abs(share - KEEPOUT_SHARE) <= KEEPOUT_SHARE_TOLERANCE,
                    f"{share:.2f}% of the core (target {KEEPOUT_SHARE:g} within {KEEPOUT_SHARE_TOLERANCE:g})")
        side_ratio = (keepout[2] - keepout[0]) / (keepout[3] - keepout[1])
        report.item("keep-out shape", abs(side_ratio - 1) <= 0.02, f"width over height {side_ratio:.3f}")
        cx, cy = centre(keepout)
        fx, fy = (cx - core[0]) / width, (cy - core[1]) / height
        report.item("keep-out centre", abs(fx - KEEPOUT_CENTER[0]) <= KEEPOUT_CENTER_TOLERANCE
                    and abs(fy - KEEPOUT_CENTER[1]) <= KEEPOUT_CENTER_TOLERANCE,
                    f"({fx:.4f} W, {fy:.4f} H) (target ({KEEPOUT_CENTER[0]:g} W, {KEEPOUT_CENTER[1]:g} H))")
        intruders = [inst["name"] for inst in insts if inst["placed"] and overlap(inst["box"], keepout)]
        report.item("keep-out empty", not intruders, f"{len(intruders)} instances overlap it {intruders[:3]}")
        crossing = [row for row in placed["rows"] if overlap(row, keepout)]
        report.item("keep-out rails cut", not crossing, f"{len(crossing)} rows cross it")

    # Pin sides
    def side(port):
        x0, y0, x1, y1 = port["shapes"][0][0]
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(distances, key=distances.get)

    signals = [port for port in placed["ports"] if not port["supply"]]
    unplaced = [port["name"] for port in signals if not port["shapes"]]
    report.item("pins placed", not unplaced, f"{len(signals) - len(unplaced)} of {len(signals)}")
    placed_pins = [port for port in signals if port["shapes"]]
    for pattern, wanted in SIDES:
        ports = [port for port in placed_pins if re.fullmatch(pattern, port["name"])]
        wrong = [port["name"] for port in ports if side(port) != wanted]
        report.item(f"pins {pattern} on the {wanted}", ports and not wrong,
                    f"{len(ports) - len(wrong)} of {len(ports)} {wrong[:3]}")
    stray = [port["name"] for port in placed_pins if not any(re.fullmatch(pattern, port["name"]) for pattern, _ in SIDES)
             and port["name"] not in ("apb_pclk", "apb_presetn")]
    report.item("pins of no interface", not stray, f"{stray[:5]}")

    def pin_y(pattern):
        return [centre(port["shapes"][0][0])[1] for port in placed_pins if re.fullmatch(pattern, port["name"])]

    resid_top = max(pin_y(r"resid\d_.*") or [0])
    desc_low = min(pin_y(r"desc_.*") or [0])
    report.item("descriptor pins north of the residual pins", desc_low > resid_top,
                f"lowest descriptor pin at {desc_low:.1f} um, highest residual pin at {resid_top:.1f} um")
    winres_top = max(pin_y(r"winres_.*") or [die[3]])
    report.item("winner residual pins in the lower half", winres_top <= core[1] + height / 2,
                f"highest at {winres_top:.1f} um, half height {core[1] + height / 2:.1f} um")
    # The decision unit's cells, by their centroid, lie beside the result pins on the east side.
    decide = [centre(inst["box"]) for inst in insts if inst["name"].startswith("u_decide/") and inst["placed"]]
    results = pin_y(r"result_.*")
    if decide and results:
        middle_x = sum(x for x, _ in decide) / len(decide)
        middle_y = sum(y for _, y in decide) / len(decide)
        pins_y = sum(results) / len(results)
        beside = middle_x >= core[0] + width / 2 and abs(middle_y - pins_y) <= RESULT_REACH
        report.item("result pins beside the decision unit", beside,
                    f"result pins centred at {pins_y:.1f} um, decision cells centred at ({middle_x:.1f}, {middle_y:.1f}) um")
    else:
        report.item("result pins beside the decision unit", False, "no placed u_decide cells or result pins")

    # Macros
    macros = [inst for inst in insts if inst["block"]]
    banks = {int(found[2]): inst for inst in macros if (found := BANK.search(inst["name"]))}
    snapshots = {found[2]: inst for inst in macros if (found := SNAPSHOT.search(inst["name"]))}
    report.item("macros found", sorted(banks) == [0, 1, 2, 3] and sorted(snapshots) == ["hi", "lo"],
                f"banks {sorted(banks)}, snapshot {sorted(snapshots)}")
    grid = 0.001
    outside = [inst["name"] for inst in macros if not inside(inst["box"], core)]
    overlapping = [one["name"] for k, one in enumerate(macros) for other in macros[k + 1:] if overlap(one["box"], other["box"])]
    off_grid = [inst["name"] for inst in macros
                if any(abs(value / grid - round(value / grid)) > 1e-6 for value in inst["box"][:2])]
    loose = [inst["name"] for inst in macros if inst["status"] not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros legal", not (outside or overlapping or off_grid or loose),
                f"outside the core {outside}, overlapping {overlapping}, off the grid {off_grid}, not fixed {loose}")

    # Supplies
    unconnected = [f"{inst['name']}/{pin}" for inst in insts for pin in inst.get("unconnected_supplies", [])]
    report.item("supply pins connected", not unconnected, f"{len(unconnected)} unconnected {unconnected[:3]}")

    for n, bank in sorted(banks.items()):
        faces = pins_face(bank)
        report.item(f"bank {n} pins face east", faces == "east", f"{bank['orient']}, pins face {faces}")
        ports = pin_y(rf"resid{n}_.*")
        middle = sum(ports) / max(1, len(ports))
        report.item(f"bank {n} beside port {n}", bool(ports) and bank["box"][1] <= middle <= bank["box"][3],
                    f"pins from {min(ports or [0]):.1f} to {max(ports or [0]):.1f} um, centred at {middle:.1f} um, "
                    f"bank from {bank['box'][1]:.1f} to {bank['box'][3]:.1f} um")
    if banks:
        column = all(bank["box"][0] - core[0] <= 2.0 for bank in banks.values())
        report.item("banks in a column on the west edge", column,
                    f"west edges at {sorted(round(bank['box'][0] - core[0], 2) for bank in banks.values())} um from the core edge")
    if len(snapshots) == 2:
        low, high = sorted(snapshots.values(), key=lambda inst: inst["box"][0])
        facing = pins_face(low) == "east" and pins_face(high) == "west" and low["box"][2] < high["box"][0]
        report.item("snapshot pins face each other", facing,
                    f"west one faces {pins_face(low)}, east one faces {pins_face(high)}, channel {high['box'][0] - low['box'][2]:.1f} um")
        north = all(core[3] - inst["box"][3] <= 2.0 for inst in (low, high))
        report.item("snapshot pair on the north edge", north, f"tops {core[3] - low['box'][3]:.2f} and {core[3] - high['box'][3]:.2f} um below the core")

    # Fence
    regions = [region for region in placed["regions"] if region["type"] == "EXCLUSIVE"]
    report.item("fence exists", len(regions) == 1, f"{len(regions)} exclusive region(s)")
    if regions:
        region = regions[0]
        boxes = region["boxes"]
        members = [inst for inst in insts if inst["name"].split("/")[0] in FENCE_MODULES]
        outside = [inst["name"] for inst in members if not any(inside(inst["box"], one) for one in boxes)]
        report.item("fence holds every context file and bit estimator cell", members and not outside,
                    f"{len(members) - len(outside)} of {len(members)} inside {outside[:3]}")
        share = 100 * sum(area(one) for one in boxes) / area(core)
        report.item("fence size", share <= FENCE_SHARE_MAX, f"{share:.2f}% of the core (at most {FENCE_SHARE_MAX:g})")
        if len(keepouts) == 1:
            report.item("fence north of the keep-out", min(one[1] for one in boxes) >= keepouts[0][3],
                        f"fence from {min(one[1] for one in boxes):.1f} um, keep-out to {keepouts[0][3]:.1f} um")
        if len(snapshots) == 2:
            report.item("snapshot pair above the fence", all(inst["box"][1] >= max(one[3] for one in boxes) for inst in snapshots.values()),
                        f"macros from {min(inst['box'][1] for inst in snapshots.values()):.1f} um, fence to {max(one[3] for one in boxes):.1f} um")

    # Layers
    high = [port["name"] for port in signals for shape in port["shapes"] if int(shape[1][1:]) > int(top_layer[1:])]
    report.item("signal pins within the routing layers", not high, f"{len(high)} above {top_layer}")
    supplies = [shape[1] for port in placed["ports"] if port["supply"] for shape in port["shapes"]]
    report.item("supply pins", bool(supplies) and set(supplies) == {supply_layer}, f"on {sorted(set(supplies))} (limit {supply_layer})")

    # Scan
    flops = [inst for inst in insts if re.match(r"(DFF|SDF)", inst["master"])]
    plain = [inst["name"] for inst in flops if not inst["master"].startswith("SDF")]
    report.item("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops {plain[:3]}")
    chains = trace_chains(placed)
    if any(chains):
        lengths = [length for length in chains if length]
        balanced = len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1
        report.item("scan chains", balanced and sum(lengths) == len(flops),
                    f"{len(lengths)} chains of {sorted(set(lengths))} flops, {sum(lengths)} of {len(flops)} flops")
    else:
        print("NOTE scan chains: none stitched yet")

    print("FLOORPLAN FAIL" if report.failed else "FLOORPLAN PASS")
    return 1 if report.failed else 0


def trace_chains(facts):
    """Flops on each chain from scan_in[k] to scan_out[k], through buffers, inverters and the lockup latch."""
    loads, drivers = {}, {}
    for net, pins in facts["nets"].items():
        for inst, pin, direction in pins:
            key = (inst, pin)
            if (inst == "PORT") == (direction == "INPUT"):
                drivers[net] = key
            else:
                loads.setdefault(net, []).append(key)
    net_of = {(inst, pin): net for net, pins in facts["nets"].items() for inst, pin, _ in pins}
    masters = {inst["name"]: inst["master"] for inst in facts["insts"]}
    outputs = {}
    for net, key in drivers.items():
        outputs.setdefault(key[0], []).append(net)
    def next_flop(net, k):
        """The scan input or the scan output that a chain net leads to, through buffers and the lockup latch."""
        frontier, seen = [net], set()
        for _ in range(8):
            ahead = []
            for one in frontier:
                if one in seen:
                    continue
                seen.add(one)
                for inst, pin in loads.get(one, []):
                    if inst == "PORT" and pin == f"scan_out[{k}]":
                        return "end"
                    if masters.get(inst, "").startswith("SDF") and pin == "SI":
                        return inst
                for inst, pin in loads.get(one, []):
                    if re.match(r"(BUF|INV|HB|DLL)", masters.get(inst, "")) and pin in ("A", "D"):
                        ahead += outputs.get(inst, [])
            frontier = ahead
        return None

    lengths = []
    for k in range(SCAN_CHAINS):
        net, count, visited = net_of.get(("PORT", f"scan_in[{k}]")), 0, set()
        while net:
            step = next_flop(net, k)
            if step in (None, "end") or step in visited:
                break
            visited.add(step)
            count += 1
            net = net_of.get((step, "QN"))
        lengths.append(count if step == "end" else 0)
    return lengths


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="database at the end of the floorplan")
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"FAIL check could not run: {error}")
        print("FLOORPLAN FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
