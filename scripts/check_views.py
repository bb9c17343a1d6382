#!/usr/bin/env python3
"""Open every hand-off view in a reader other than the tool that wrote it, and hold the views to what the SoC needs."""

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

import check_floorplan as floorplan
from check_layout import cell_liberty, macro_liberty

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
PERIODS_PS = {"core_clk": 909, "apb_pclk": 10000}
TIMEOUT = 3600


def view_names():
    names = ["batken_rdo.gds", "batken_rdo.lef", "batken_rdo.v", "batken_rdo.spef"]
    names += [f"batken_rdo_{corner}.lib" for corner in CORNERS]
    names += [f"batken_rdo_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


# Database facts, read inside openroad's Python
def dump(odb_path, layers, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def box(rect):
        return [(rect.xMin() - die.xMin()) / dbu, (rect.yMin() - die.yMin()) / dbu,
                (rect.xMax() - die.xMin()) / dbu, (rect.yMax() - die.yMin()) / dbu]

    keepouts = []
    obstructions = [(obstruction.getBBox().getTechLayer().getName(), box(obstruction.getBBox()))
                    for obstruction in block.getObstructions() if obstruction.getInstance() is None]
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getInstance() is not None:
            continue
        edges = box(blockage.getBBox())
        covered = sorted(layer for layer, rect in obstructions if rect == edges)
        if covered == sorted(floorplan.KEEPOUT_LAYERS):
            keepouts.append(edges)

    ports = []
    supplies = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                ports.append([bterm.getName(), shape.getTechLayer().getName(), box(shape)])

    # Shapes of the given layers that reach into the keep-out
    shapes = []
    if len(keepouts) == 1:
        x1, y1, x2, y2 = keepouts[0]

        def keep(layer, rect):
            if layer in layers and rect[0] < x2 and x1 < rect[2] and rect[1] < y2 and y1 < rect[3]:
                shapes.append([layer, rect])

        def via_boxes(via, x, y):
            for part in via.getBoxes():
                if part.getTechLayer() is not None:
                    keep(part.getTechLayer().getName(), box(odb.Rect(part.xMin() + x, part.yMin() + y,
                                                                     part.xMax() + x, part.yMax() + y)))

        path, step = odb.dbWirePath(), odb.dbWirePathShape()
        for net in block.getNets():
            wire = net.getWire()
            if wire is not None:
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                while paths.getNextPath(path):
                    while paths.getNextShape(step):
                        shape = step.shape
                        if shape.isVia():
                            via = shape.getTechVia() or shape.getVia()
                            via_boxes(via, *shape.getViaXY())
                        else:
                            keep(shape.getTechLayer().getName(), box(shape))
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        via_boxes(via, *sbox.getViaXY())
                    else:
                        keep(sbox.getTechLayer().getName(), box(sbox))
    json.dump({"keepouts": keepouts, "ports": ports, "supplies": supplies, "shapes": shapes}, open(out_path, "w"))


def read_database(odb_path, layers, work):
    out = work / "database.json"
    out.unlink(missing_ok=True)
    run = subprocess.run(["openroad", "-python", "-exit", __file__, "--dump", str(odb_path), ",".join(layers), str(out)],
                         capture_output=True, text=True, timeout=TIMEOUT)
    if run.returncode != 0 or not out.exists():
        raise RuntimeError(f"openroad could not read {odb_path}: {run.stderr.strip()[-400:]}")
    return json.loads(out.read_text())


# OpenSTA reads the netlist with the SPEF, each Liberty model in a harness that instantiates the block, and each SDC
# on the netlist. KLayout reads the LEF and the GDS, and openroad the database that they were written from.
def sta(script, work, name):
    path = work / f"{name}.tcl"
    path.write_text(script)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(path)], capture_output=True, text=True,
                         timeout=TIMEOUT)
    lines = (run.stdout + run.stderr).splitlines()
    (work / f"{name}.log").write_text("\n".join(lines) + "\n")
    errors = [line for line in lines if re.match(r"(Error|ERROR)", line)]
    if run.returncode != 0 or errors or "END" not in lines:
        raise RuntimeError(f"sta stopped on {name} (exit {run.returncode}): {(errors or lines)[-2:]}")
    return lines


def values(lines, key):
    return [line.split()[1:] for line in lines if line.startswith(key + " ")]


def library_files(corner, vts, macros):
    return [str(path) for path in cell_liberty(CORNERS[corner], vts)] + [str(path) for path in macro_liberty(macros)]


NETLIST_TCL = r"""
{reads}
read_verilog {netlist}
link_design batken_rdo
puts "INSTANCES [llength [get_cells *]]"
puts "NETS [llength [get_nets *]]"
foreach port [get_ports *] {{
  puts "PORT [get_full_name $port] [get_property $port direction]"
}}
read_spef {spef}

# Drivers that the SPEF leaves out, with the loads on their nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts [lindex [split $report \n] 0]
foreach name [lrange [split [string trim $report] \n] 1 end] {{
  set name [string trim $name]
  if {{$name eq "" || [string match "Found *" $name]}} continue
  set driver [get_pins -quiet $name]
  if {{[llength $driver]}} {{
    set net [get_nets -quiet -of_objects $driver]
  }} else {{
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }}
  set loads 0
  if {{[llength $net]}} {{
    set loads [expr {{[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                     + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}}]
  }}
  puts "UNANNOTATED [llength $driver] $loads $name"
}}
puts END
"""

HARNESS_TCL = r"""
read_liberty {lib}
read_verilog {harness}
link_design batken_rdo_harness
set cell [get_lib_cells */batken_rdo]
puts "LIBRARY [get_name [get_libs *]] cell [get_name $cell]"
foreach pin [get_lib_pins -of_objects $cell] {{
  if {{![$pin is_bus]}} {{
    puts "LIBPIN [get_name $pin] [get_property $pin direction]"
  }}
}}
foreach edge [lindex [get_timing_edges -of_objects [get_cells u_block]] 0] {{
  puts "ARC [$edge role]"
}}

# Every port at the block's edge, timed against its own clock
create_clock -name core_clk -period {core_period} [get_ports core_clk]
create_clock -name apb_pclk -period {apb_period} [get_ports apb_pclk]
set_clock_groups -asynchronous -group core_clk -group apb_pclk
set_propagated_clock [all_clocks]
foreach port [all_inputs -no_clocks] {{
  set_input_delay 0 -clock [expr {{[string match apb_* [get_full_name $port]] ? "apb_pclk" : "core_clk"}}] $port
}}
foreach port [all_outputs] {{
  set_output_delay 0 -clock [expr {{[string match apb_* [get_full_name $port]] ? "apb_pclk" : "core_clk"}}] $port
}}
# A path found is gone once the next search starts, so each figure is taken at once.
foreach clock {{core_clk apb_pclk}} {{
  set period [get_property [get_clocks $clock] period]
  foreach {{kind from to side}} [list output [get_clocks $clock] [all_outputs] max \
                                   setup [all_inputs -no_clocks] [get_clocks $clock] max \
                                   hold [all_inputs -no_clocks] [get_clocks $clock] min] {{
    set path [find_timing_paths -from $from -to $to -path_delay $side]
    if {{[llength $path]}} {{
      set slack [get_property $path slack]
      set figure [expr {{$kind eq "hold" ? -$slack : $period - $slack}}]
      puts "FIGURE $clock $kind [format %.2f $figure] [get_full_name [get_property $path endpoint]]"
    }}
  }}
}}
puts END
"""

SDC_TCL = r"""
{reads}
read_verilog {netlist}
link_design batken_rdo
read_sdc {sdc}
foreach clock [all_clocks] {{
  puts "CLOCK [get_name $clock] [get_property $clock period]"
}}
sta::redirect_string_begin
check_setup -verbose
foreach line [split [string trim [sta::redirect_string_end]] "\n"] {{
  if {{![string match " *" $line]}} {{
    puts "FINDING $line"
  }}
}}
puts END
"""


def harness(ports, out):
    """A top that instantiates the block, each port tied to a top port of its own name."""
    buses = {}
    for name, direction in ports:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found[1], int(found[2])) if found else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module batken_rdo_harness ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  batken_rdo u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")


# KLayout
def read_lef(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout.read(str(path), options)
    cells = [cell for cell in layout.each_cell() if cell.name == "batken_rdo"]
    if not cells:
        raise RuntimeError(f"KLayout found no macro batken_rdo in {path}")
    cell = cells[0]
    obstructions, pins = {}, []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        region = kdb.Region(cell.shapes(index))
        if name.endswith(".OBS"):
            obstructions[name[:-4]] = region
        elif name.endswith(".PIN"):
            for shape in cell.shapes(index).each():
                box = shape.bbox().to_dtype(layout.dbu)
                pins.append((shape.property("pin"), name[:-4], tuple(round(value, 4) for value in
                                                                   (box.left, box.bottom, box.right, box.top))))
    size = cell.dbbox().width(), cell.dbbox().height()
    return {"layout": layout, "obstructions": obstructions, "pins": pins, "size": size}


def read_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        raise RuntimeError(f"{path} has {len(top)} top cells")
    return layout, top[0]


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3].split(","), sys.argv[4])
        return 0
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--odb", required=True, help="final database that the views were written from")
    parser.add_argument("--work", required=True, help="folder for the session scripts and logs")
    parser.add_argument("--replace", action="append", default=[], metavar="VIEW=FILE",
                        help="read FILE in place of the named view, for example batken_rdo.lef=bloated.lef")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    report = floorplan.Report()
    try:
        check(args, report)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        report.item("check could run", False, str(error))
    print("VIEWS FAIL" if report.failed else "VIEWS PASS")
    return 1 if report.failed else 0


def check(args, report):
    import klayout.db as kdb

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    views = {name: Path(args.views) / name for name in view_names()}
    for entry in args.replace:
        name, path = entry.split("=", 1)
        if name not in views:
            raise ValueError(f"no view named {name}")
        views[name] = Path(path)
        print(f"NOTE {name} is read from {path}")

    # Files
    missing = [name for name, path in views.items() if not path.is_file() or path.stat().st_size == 0]
    report.item("views present", not missing, f"{len(views) - len(missing)} of {len(views)} files, missing {missing}")
    if missing:
        return

    settings = floorplan.read_config(CONFIG)
    vts = settings.get("ASAP7_USE_VT", "").split()
    macros = [Path(path).stem for path in settings.get("ADDITIONAL_LEFS", "").split()]
    top_layer = int(settings.get("MAX_ROUTING_LAYER", "M7").lstrip("M"))
    keepout_top = int(floorplan.KEEPOUT_LAYERS[-1].lstrip("M"))
    crossing = [f"M{level}" for level in range(keepout_top + 1, top_layer + 1)]

    database = read_database(args.odb, crossing, work)

    # Netlist and parasitics
    reads = "\n".join(f"read_liberty {path}" for path in library_files("slow", vts, macros))
    lines = sta(NETLIST_TCL.format(reads=reads, netlist=views["batken_rdo.v"], spef=views["batken_rdo.spef"]),
                work, "netlist")
    ports = [tuple(entry) for entry in values(lines, "PORT")]
    instances = int(values(lines, "INSTANCES")[0][0])
    print(f"NOTE netlist: {instances} instances, {len(ports)} ports, {values(lines, 'NETS')[0][0]} nets")
    report.item("netlist", instances > 0 and len(ports) > 0, f"sta linked batken_rdo from {views['batken_rdo.v'].name}")
    summary = next((line for line in lines if re.match(r"Found \d+ unannotated drivers", line)), None)
    left_out = values(lines, "UNANNOTATED")
    loaded = [name for found, loads, name in left_out if found == "0" or int(loads) > 0]
    report.item("parasitics", summary is not None and not loaded,
                f"sta read {views['batken_rdo.spef'].name}: {summary or 'no annotation report'}, all on nets without loads "
                f"(clock-tree dummy loads, unused SRAM outputs and inputs)" if summary and not loaded else
                f"sta read {views['batken_rdo.spef'].name}: {summary}, {len(loaded)} of them drive loads {loaded[:3]}")

    # Liberty, one corner at a time
    harness(ports, work / "harness.v")
    figures = {}
    for corner in CORNERS:
        lib = views[f"batken_rdo_{corner}.lib"]
        script = HARNESS_TCL.format(lib=lib, harness=work / "harness.v", core_period=PERIODS_PS["core_clk"],
                                    apb_period=PERIODS_PS["apb_pclk"])
        lines = sta(script, work, f"liberty_{corner}")
        pins = {tuple(entry) for entry in values(lines, "LIBPIN")}
        arcs = {}
        for (role, *_) in values(lines, "ARC"):
            arcs[role] = arcs.get(role, 0) + 1
        for clock, kind, figure, endpoint in values(lines, "FIGURE"):
            figures[(corner, clock, kind)] = (float(figure), endpoint)
        # write_timing_model lists the supply pins as plain inputs.
        netlist_pins = {(name, direction) for name, direction in ports} | {(name, "input") for name in database["supplies"]}
        print(f"NOTE liberty {corner}: {len(pins)} pins, arcs {', '.join(f'{role} {count}' for role, count in sorted(arcs.items()))}")
        report.item(f"liberty {corner} pins", pins == netlist_pins,
                    f"{len(pins)} pins against {len(netlist_pins)} netlist ports, "
                    f"{len(pins ^ netlist_pins)} differ {sorted(pins ^ netlist_pins)[:3]}")
    for clock in PERIODS_PS:
        for kind in ("output", "setup", "hold"):
            row = [figures.get((corner, clock, kind)) for corner in CORNERS]
            shown = ", ".join(f"{CORNERS[corner]} {entry[0]:.2f} ps" if entry else f"{CORNERS[corner]} none"
                              for corner, entry in zip(CORNERS, row))
            if None in row:
                report.item(f"liberty {clock} {kind}", False, f"no arc found: {shown}")
                continue
            slow, typical, fast = (entry[0] for entry in row)
            if kind == "hold":
                passed = len({slow, typical, fast}) == 3
                rule = "each corner its own figure"
            else:
                passed = fast < typical < slow
                rule = "FF < TT < SS"
            name = {"output": "clock to output", "setup": "setup", "hold": "hold"}[kind]
            report.item(f"liberty {clock} {name}", passed, f"worst over the ports: {shown} ({rule})")

    # Constraints, each mode and corner on the netlist
    reads = "\n".join(f"read_liberty {path}" for path in library_files("slow", vts, macros))
    sdcs = [name for name in views if name.endswith(".sdc")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(sta, SDC_TCL.format(reads=reads, netlist=views["batken_rdo.v"], sdc=views[name]),
                                     work, Path(name).stem) for name in sdcs}
    for name in sdcs:
        try:
            lines = futures[name].result()
        except RuntimeError as error:
            report.item(f"sdc {name}", False, str(error))
            continue
        clocks = {clock: float(period) for clock, period in values(lines, "CLOCK")}
        # check_setup's findings belong to the mode (shift leaves the functional endpoints unconstrained), and
        # check_view_sdc holds them to the project SDC's, so here they are only shown.
        findings = [" ".join(words) for words in values(lines, "FINDING") if words]
        warnings = [line for line in lines if re.match(r"(Warning|WARNING)", line) and ".lib" not in line]
        report.item(f"sdc {name}", set(clocks) == set(PERIODS_PS) and not warnings,
                    f"sta read it: clocks {', '.join(f'{clock} {period:g} ps' for clock, period in sorted(clocks.items()))}, "
                    f"check_setup {'clean' if not findings else '; '.join(findings)}, {len(warnings)} warnings {warnings[:2]}")

    # Abstract and layout
    lef = read_lef(views["batken_rdo.lef"])
    gds, top = read_gds(views["batken_rdo.gds"])
    gds_box = top.dbbox()
    print(f"NOTE lef: macro batken_rdo {lef['size'][0]:g} x {lef['size'][1]:g} um, {len(lef['pins'])} pin shapes, "
          f"obstructions on {' '.join(sorted(lef['obstructions']))}")
    print(f"NOTE gds: top cell {top.name}, {gds.cells()} cells, {len(gds.layer_indexes())} layers, "
          f"{gds_box.width():g} x {gds_box.height():g} um")
    report.item("gds", top.name == "batken_rdo" and not gds_box.empty(), f"KLayout read top cell {top.name}")
    report.item("lef and gds size", abs(gds_box.width() - lef["size"][0]) < 1e-3 and abs(gds_box.height() - lef["size"][1]) < 1e-3,
                f"LEF {lef['size'][0]:g} x {lef['size'][1]:g} um, GDS {gds_box.width():g} x {gds_box.height():g} um")

    # Keep-out in the abstract
    if len(database["keepouts"]) != 1:
        report.item("keep-out", False, f"{len(database['keepouts'])} keep-outs in {args.odb}, expected one")
        return
    keepout = database["keepouts"][0]
    dbu = lef["layout"].dbu
    keepout_region = kdb.Region(kdb.DBox(*keepout).to_itype(dbu))
    print(f"NOTE keep-out: x {keepout[0]:g} to {keepout[2]:g} um, y {keepout[1]:g} to {keepout[3]:g} um in the block's frame")
    for layer in floorplan.KEEPOUT_LAYERS:
        inside = lef["obstructions"].get(layer, kdb.Region()) & keepout_region
        report.item(f"abstract {layer} free in the keep-out", inside.is_empty(),
                    f"{inside.area() * dbu * dbu:.3f} um2 of obstruction inside")
    for layer in crossing:
        wires = kdb.Region()
        for shape_layer, rect in database["shapes"]:
            if shape_layer == layer:
                wires.insert(kdb.DBox(*rect).to_itype(dbu))
        wires &= keepout_region
        bare = wires - lef["obstructions"].get(layer, kdb.Region())
        report.item(f"abstract {layer} covers the block's shapes in the keep-out", not wires.is_empty() and bare.is_empty(),
                    f"{wires.merged().count()} merged wire, via and strap shapes of the database inside, "
                    f"{bare.area() * dbu * dbu:.4f} um2 of them not obstructed")
    expected = {(name, layer, tuple(round(value, 4) for value in rect)) for name, layer, rect in database["ports"]}
    written = set(lef["pins"])
    report.item("abstract pins", written == expected,
                f"{len(written)} pin shapes in the LEF, {len(expected)} in the database, {len(written ^ expected)} differ "
                f"{sorted(written ^ expected)[:2]}")


if __name__ == "__main__":
    sys.exit(main())
