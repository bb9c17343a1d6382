#!/usr/bin/env python3
"""Time the delivered netlist and SPEF with the project SDC and with the delivered SDC, and compare the slacks."""

import argparse
import concurrent.futures
import math
import subprocess
import sys
from pathlib import Path

import check_floorplan as floorplan
from check_layout import PLATFORM, cell_liberty, macro_liberty

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
PROJECT_SDC = {"func": ROOT / "constraints" / "batken_rdo_func.sdc", "shift": ROOT / "constraints" / "batken_rdo_shift.sdc"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = {"LVT": "asap7sc7p5t_28_L_1x_220121a.lef", "SLVT": "asap7sc7p5t_28_SL_1x_220121a.lef"}
TOLERANCE_PS = 0.1
TIMEOUT = 3600

# The project SDC picks its reference registers as it is read, so it comes after the parasitics, and the SPEF is
# read again for the loads that it sets (as in flow/views.tcl). The delivered SDC needs neither.
PROJECT_READ = """
read_spef {spef}
set ::clock_tree_built 1
source {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}
"""

DELIVERED_READ = """
source {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}
"""

# sta::worst_slack_cmd gives seconds, get_property the session's unit (ps). An output whose worst setup check is a
# set_max_delay is listed (BOUND) with the clock of its output delay, and each reference register with its arrival.
REPORT = r"""
proc in_ps {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e20 ? "inf" : [format %.4f $value]}]
}
puts "WORST [in_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] [in_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
sta::redirect_string_begin
check_setup -verbose
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne ""} {
    puts "SETUP_CHECK [string trim $line]"
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts "PORT [get_full_name $port] [in_ps [get_property $port slack_max]] [in_ps [get_property $port slack_min]]"
}
foreach port [all_outputs] {
  set end [find_timing_paths -to $port -path_delay max]
  if {[llength $end] && [$end is_path_delay]} {
    puts "BOUND [get_full_name $port] [get_name [$end target_clk]]"
  }
}
foreach name [info globals] {
  if {![info exists ::$name] || [array exists ::$name] || ![regexp {^-clock (\S+) -reference_pin (\S+)$} [set ::$name] -> clock pin]} continue
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  if {[regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" [sta::redirect_string_end] -> early late]} {
    puts "REFERENCE $clock [get_full_name $pin] $early $late"
  }
}
puts END
"""


def session_script(netlist, spef, sdc, kind, corner, vts, macros, lefs):
    lines = [f"define_corners {corner}"]
    lines += [f"read_liberty {path}" for path in cell_liberty(CORNERS[corner], vts)]

    # The macros' Liberty goes last, because the first file read sets the session's units.
    lines += [f"read_liberty {path}" for path in macro_liberty(macros)]
    lines += [f"read_lef {path}" for path in lefs]
    lines += [f"read_verilog {netlist}", "link_design batken_rdo"]
    lines.append((PROJECT_READ if kind == "project" else DELIVERED_READ).format(spef=spef, sdc=sdc))
    lines.append(REPORT)
    return "\n".join(lines) + "\n"


def run_session(script, log):
    with open(log, "w") as out:
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], stdout=out,
                             stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
    lines = Path(log).read_text().splitlines()
    if run.returncode != 0 or "END" not in lines:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        raise RuntimeError(f"openroad stopped (exit {run.returncode}) in {script.name}: {(errors or lines)[-3:]}")
    timing = {"worst": None, "ports": {}, "bound": {}, "references": {}, "findings": []}
    for line in lines:
        words = line.split()
        if words[:1] == ["WORST"]:
            timing["worst"] = (float(words[1]), float(words[2]))
        elif words[:1] == ["PORT"]:
            timing["ports"][words[1]] = (float(words[2]), float(words[3]))
        elif words[:1] == ["BOUND"]:
            timing["bound"][words[1]] = words[2]
        elif words[:1] == ["SETUP_CHECK"]:
            timing["findings"].append(" ".join(words[1:]))
        elif words[:1] == ["REFERENCE"]:
            timing["references"][words[1]] = (words[2], float(words[3]), float(words[4]))
    return timing


def differs(one, other):
    if math.isinf(one) or math.isinf(other):
        return one != other
    return abs(one - other) > TOLERANCE_PS


def compare(mode, corner, project, delivered):
    """Printed lines and whether the two timings agree.

    Under set_max_delay -ignore_clock_latency OpenSTA drops the latency of an output delay's reference pin together
    with the clock latency, so the project SDC holds such an output to its bare budget while the delivered number
    carries the arrival. There the delivered setup slack must exceed the project one by exactly the late arrival
    at the reference register, and the port is listed.
    """
    lines = []
    agree = True
    for index, check in enumerate(("setup", "hold")):
        one, other = project["worst"][index], delivered["worst"][index]
        same = not differs(one, other)
        agree &= same
        lines.append(f"{'PASS' if same else 'FAIL'} {mode} {corner} worst {check}: project SDC {one:.4f} ps, "
                     f"delivered SDC {other:.4f} ps")
    same = project["findings"] == delivered["findings"]
    agree &= same
    headlines = [line for line in project["findings"] if line.startswith(("Warning", "Error"))] or ["clean"]
    lines.append(f"{'PASS' if same else 'FAIL'} {mode} {corner} check_setup: project SDC {'; '.join(headlines)}, "
                 f"{len(project['findings'])} lines, delivered SDC {len(delivered['findings'])} lines"
                 f"{'' if same else ', first difference: ' + next(iter(set(project['findings']) ^ set(delivered['findings'])), 'order')}")
    names = sorted(set(project["ports"]) | set(delivered["ports"]))
    unmatched = [name for name in names if name not in project["ports"] or name not in delivered["ports"]]
    apart, explained = [], []
    largest = 0.0
    for name in names:
        if name in unmatched:
            continue
        for index, check in enumerate(("setup", "hold")):
            one, other = project["ports"][name][index], delivered["ports"][name][index]
            clock = project["bound"].get(name)
            if check == "setup" and clock in project["references"] and not math.isinf(one):
                pin, _, late = project["references"][clock]
                if not differs(other - one, late):
                    explained.append(f"NOTE {mode} {corner} {name} setup: project SDC {one:.4f} ps under set_max_delay, "
                                     f"delivered SDC {other:.4f} ps, {other - one:.4f} ps apart, the late arrival of "
                                     f"{clock} at {pin} ({late:.4f} ps)")
                    continue
            if differs(one, other):
                apart.append(f"{name} {check} {one} against {other}")
            elif not math.isinf(one):
                largest = max(largest, abs(one - other))
    same = not apart and not unmatched
    agree &= same
    lines += explained
    lines.append(f"{'PASS' if same else 'FAIL'} {mode} {corner} port slacks: {len(names)} ports, "
                 f"{len(apart)} setup or hold slacks apart by more than {TOLERANCE_PS} ps, {len(explained)} listed above, "
                 f"largest other difference {largest:.4f} ps{', ' + '; '.join(apart[:4]) if apart else ''}"
                 f"{', missing in one run: ' + ' '.join(unmatched[:4]) if unmatched else ''}")
    return lines, agree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder for the session scripts and logs")
    parser.add_argument("--modes", nargs="+", choices=list(PROJECT_SDC), default=list(PROJECT_SDC))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="time this file in place of the delivered SDC of that mode and corner")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    views, work = Path(args.views), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(entry.split("=", 1) for entry in args.sdc)
    settings = floorplan.read_config(CONFIG)
    vts = settings.get("ASAP7_USE_VT", "").split()
    flow_home = str(PLATFORM.parent.parent)
    lefs = [TECH_LEF] + [PLATFORM / "lef" / CELL_LEFS[vt] for vt in vts]
    lefs += [Path(path.replace("$(FLOW_HOME)", flow_home)) for path in settings.get("ADDITIONAL_LEFS", "").split()]
    macros = [Path(path).stem for path in settings.get("ADDITIONAL_LEFS", "").split()]
    netlist, spef = views / "batken_rdo.v", views / "batken_rdo.spef"

    jobs = {}
    for mode in args.modes:
        for corner in args.corners:
            delivered = Path(replaced.get(f"{mode}:{corner}", views / f"batken_rdo_{mode}_{corner}.sdc"))
            for kind, sdc in (("project", PROJECT_SDC[mode]), ("delivered", delivered)):
                jobs[(mode, corner, kind)] = sdc
    inputs = [netlist, spef, *lefs, *jobs.values()] + [path for corner in args.corners for path in
                                                       cell_liberty(CORNERS[corner], vts) + macro_liberty(macros)]
    missing = [str(path) for path in inputs if not Path(path).exists()]
    if missing or not vts:
        print(f"FAIL check could not run: {'missing ' + ' '.join(missing[:4]) if missing else 'no threshold voltages'}")
        print("VIEW SDC FAIL")
        return 1
    for (mode, corner, kind), sdc in jobs.items():
        print(f"{mode} {corner}: {kind} SDC {sdc}")

    results = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for key, sdc in jobs.items():
            stem = "_".join(key)
            script = work / f"{stem}.tcl"
            script.write_text(session_script(netlist, spef, sdc, key[2], key[1], vts, macros, lefs))
            futures[pool.submit(run_session, script, work / f"{stem}.log")] = key
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except (OSError, RuntimeError, StopIteration, ValueError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {' '.join(futures[future])}: {error}")
                failed = True

    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner, "project") in results and (mode, corner, "delivered") in results:
                lines, agree = compare(mode, corner, results[(mode, corner, "project")], results[(mode, corner, "delivered")])
                print("\n".join(lines))
                failed |= not agree
    print("VIEW SDC FAIL" if failed else "VIEW SDC PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
