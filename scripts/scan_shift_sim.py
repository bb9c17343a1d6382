#!/usr/bin/env python3
"""Trace and simulate the scan shift through every chain of a Batken-RDO gate-level netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / name for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")]
KIT_MODELS = PLATFORM / "verilog" / "stdcell"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram7_64x256.sv"
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 8
FLUSH = "0011"
MARGIN = 32

# Cell classes by master name
SCAN_FLOP = re.compile(r"SDF[HL]x")
PLAIN_FLOP = re.compile(r"DFF")
LATCH = re.compile(r"D[HL]Lx")
LOCKUP_LATCH = re.compile(r"DLLx")
CLOCK_GATE = re.compile(r"ICGx")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INVx")


class Failure(Exception):
    pass


# Netlist from a database
def export_netlist(odb, out):
    netlist = out / (odb.stem + ".v")
    script = out / (odb.stem + "_export.tcl")
    lines = [f"read_lef {TECH_LEF}"] + [f"read_lef {lef}" for lef in CELL_LEFS] + [
        f"read_db {odb}",
        "set physical {}",
        "foreach lib [[ord::get_db] getLibs] {",
        "  foreach master [$lib getMasters] {",
        "    set signals 0",
        "    foreach mterm [$master getMTerms] {",
        "      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }",
        "    }",
        "    if {$signals == 0} { lappend physical [$master getName] }",
        "  }",
        "}",
        f"write_verilog -remove_cells $physical {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    netlist.unlink(missing_ok=True)
    run = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=300)
    if run.returncode != 0 or not netlist.exists():
        raise Failure(f"openroad could not write a netlist from {odb}: {(run.stdout + run.stderr).strip()[-400:]}")
    return netlist


# Pin directions from the cell LEFs
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[master][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return {master: {name: direction for name, (direction, use) in found.items() if use not in ("POWER", "GROUND")}
            for master, found in pins.items()}


# Verilog netlist
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Netlist:
    def __init__(self, text, lef_pins):
        self.text = text
        self.lef_pins = lef_pins
        self.ports = {}
        self.vectors = {}
        self.declarations = {}
        self.port_spans = []
        self.cells = []
        self.physical = 0
        self.tokens = []
        for found in TOKEN.finditer(text):
            kind = found.lastgroup
            if kind == "other":
                line = text.count("\n", 0, found.start()) + 1
                raise Failure(f"netlist line {line}: cannot parse {found.group()!r}")
            if kind != "skip":
                value = found.group()
                if kind == "escaped" and SIMPLE_NAME.match(value[1:]):
                    value = value[1:]
                self.tokens.append((value, found.start(), found.end()))
        self.position = 0
        self.parse()
        self.index()

    # Token cursor
    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends early")
        value, start, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise Failure(f"netlist line {line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def span_from(self, first):
        return self.tokens[first][1], self.tokens[self.position - 1][2]

    def parse(self):
        self.take("module")
        while self.take() != ";":
            pass
        self.header_end = self.tokens[self.position - 1][2]
        while self.peek() != "endmodule":
            first = self.position
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration(first)
            elif word == "assign":
                self.take()
                targets = self.parse_reference()
                self.take("=")
                sources = self.parse_reference()
                self.take(";")
                if len(targets) != len(sources):
                    raise Failure(f"assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    self.cells.append({"name": f"assign {target}", "master": "assign",
                                       "pins": {"A": source, "Y": target}, "span": self.span_from(first)})
            else:
                self.parse_instance(first)
        self.take("endmodule")
        if self.position != len(self.tokens):
            raise Failure("more than one module in the netlist; a flat netlist is needed")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_declaration(self, first):
        kind = self.take()
        bounds = self.parse_range()
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        span = self.span_from(first)
        for name in names:
            if bounds:
                self.vectors[name] = bounds
            if kind == "wire":
                self.declarations[name] = span
            else:
                self.ports[name] = kind
        if kind != "wire":
            self.port_spans.append(span)

    def bits(self, name, bounds=None):
        high, low = bounds or self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]

    def parse_reference(self):
        """Net names of one connection, most significant bit first."""
        word = self.peek()
        if word == "{":
            self.take("{")
            found = self.parse_reference()
            while self.peek() == ",":
                self.take(",")
                found += self.parse_reference()
            self.take("}")
            return found
        if word == ")":
            return []
        name = self.take()
        if re.match(r"\d+'[bB][01]$", name):
            return [f"1'b{bit}" for bit in name.split("'")[1][1:]]
        if not (SIMPLE_NAME.match(name) or name.startswith("\\")):
            raise Failure(f"netlist: cannot read the connection {name!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return self.bits(name)
        return [name]

    def parse_instance(self, first):
        master = self.take()
        name = self.take()
        if master not in self.lef_pins:
            raise Failure(f"no cell {master} in the LEFs (instance {name})")
        directions = self.lef_pins[master]
        pins = {}
        self.take("(")
        while self.peek() == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.parse_reference()
            self.take(")")
            if nets:
                width = [key for key in directions if key.startswith(pin + "[")]
                if pin in directions and len(nets) == 1:
                    pins[pin] = nets[0]
                elif len(width) == len(nets):
                    for bit, net in zip(self.bits(pin, (len(nets) - 1, 0)), nets):
                        pins[bit] = net
                else:
                    raise Failure(f"{name}: pin {pin} of {master} takes {len(nets)} nets")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if not directions:
            self.physical += 1
            return
        self.cells.append({"name": name, "master": master, "pins": pins, "span": self.span_from(first)})

    def direction(self, cell, pin):
        if cell["master"] == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        return self.lef_pins[cell["master"]].get(pin, "INPUT")

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, kind in self.ports.items():
            for net in (self.bits(name) if name in self.vectors else [name]):
                side = self.drivers if kind == "input" else self.loads
                side.setdefault(net, []).append(("port", net))
        for number, cell in enumerate(self.cells):
            for pin, net in cell["pins"].items():
                side = self.drivers if self.direction(cell, pin) == "OUTPUT" else self.loads
                side.setdefault(net, []).append((number, pin))

    def output_net(self, number):
        cell = self.cells[number]
        outputs = [net for pin, net in cell["pins"].items() if self.direction(cell, pin) == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None


# Chains
def follow(netlist, start):
    """Scan inputs and scan outputs that a net reaches through buffers, inverters and latches, each with the parities
    of its paths, and the latches on the way."""
    found, latches = {}, []
    queue, seen = deque([(start, 0)]), set()
    while queue:
        net, parity = queue.popleft()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        for number, pin in netlist.loads.get(net, []):
            if number == "port":
                if pin.startswith("scan_out["):
                    found.setdefault(pin, set()).add(parity)
                continue
            master = netlist.cells[number]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.setdefault(number, set()).add(parity)
            elif master == "assign" or (BUFFER.match(master) and pin == "A"):
                queue.append((netlist.output_net(number), parity))
            elif INVERTER.match(master) and pin == "A":
                queue.append((netlist.output_net(number), parity ^ 1))
            elif LATCH.match(master) and pin == "D":
                latches.append(number)
                queue.append((netlist.output_net(number), parity))
    return found, latches


def clock_root(netlist, net):
    """The port that a clock pin's net comes from, through buffers, inverters and clock gates."""
    for _ in range(100):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        number, pin = drivers[0]
        if number == "port":
            return pin
        cell = netlist.cells[number]
        if cell["master"] == "assign" or BUFFER.match(cell["master"]) or INVERTER.match(cell["master"]):
            net = cell["pins"].get("A")
        elif CLOCK_GATE.match(cell["master"]):
            net = cell["pins"].get("CLK")
        else:
            return None
    return None


def trace_chains(netlist):
    chains, problems, owner = [], [], {}
    for k in range(CHAINS):
        chain = {"name": f"chain {k}", "flops": [], "parity": 0, "crossings": [], "error": None, "inverted": []}
        chains.append(chain)
        net, clock = f"scan_in[{k}]", None
        while True:
            found, latches = follow(netlist, net)
            where = f"after {netlist.cells[chain['flops'][-1]]['name']}" if chain["flops"] else f"at scan_in[{k}]"
            if len(found) != 1 or len(next(iter(found.values()))) != 1:
                targets = ", ".join(target if isinstance(target, str) else netlist.cells[target]["name"]
                                    for target in list(found)[:4])
                chain["error"] = f"{len(found)} scan loads {where} ({targets or 'none'})"
                break
            target, parities = next(iter(found.items()))
            chain["parity"] ^= parities.pop()
            if isinstance(target, str):
                if target != f"scan_out[{k}]":
                    chain["error"] = f"ends at {target}"
                break
            if target in owner:
                chain["error"] = f"{netlist.cells[target]['name']} already on {owner[target]} ({where})"
                break
            owner[target] = chain["name"]

            # Clock domains
            # A flop on another clock than the one before it needs a latch between them that is open while the
            # clock before is low, or the shift depends on the skew between the two trees. A zero-delay simulation
            # cannot show this.
            cell = netlist.cells[target]
            root = clock_root(netlist, cell["pins"].get("CLK"))
            if root is None:
                problems.append(f"{chain['name']}: the clock of {cell['name']} does not trace to a port")
            elif clock and root != clock:
                latched = [clock_root(netlist, netlist.cells[number]["pins"].get("CLK")) for number in latches
                           if LOCKUP_LATCH.match(netlist.cells[number]["master"])]
                if latched != [clock] or len(latches) != 1:
                    problems.append(f"{chain['name']}: {cell['name']} on {root} follows a flop on {clock} "
                                    f"without one lockup latch on {clock}")
                chain["crossings"].append(f"{clock} to {root} after flop {len(chain['flops'])}"
                                          f"{' through a lockup latch' if latches else ''}")
            clock = root or clock

            chain["flops"].append(target)
            chain["inverted"].append(chain["parity"])
            chain["parity"] ^= 1
            net = cell["pins"].get("QN")
            if net is None:
                chain["error"] = f"{cell['name']} has no QN net"
                break
        if chain["error"]:
            problems.append(f"{chain['name']}: {chain['error']}")

    # Balance and coverage
    flops = [number for number, cell in enumerate(netlist.cells) if SCAN_FLOP.match(cell["master"])]
    plain = [cell["name"] for cell in netlist.cells if PLAIN_FLOP.match(cell["master"])]
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    missing = len(flops) - len(owner)
    if missing:
        problems.append(f"{missing} of {len(flops)} scan flops are on no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    return chains, problems, len(flops)


# Cells that the shift depends on
def shift_cone(netlist, chains, problems):
    """Cells that can reach these chains' scan outputs, through the SI, SE and CLK pins of flops, the SE and CLK pins
    of clock gates, and every input of other cells."""
    keep, nets, seen = set(), deque(f"scan_out[{k}]" for k in chains), set()

    def relevant(cell):
        master = cell["master"]
        if SCAN_FLOP.match(master):
            return ["SI", "SE", "CLK"]
        if CLOCK_GATE.match(master):
            return ["CLK", "SE"]
        if LATCH.match(master):
            return ["D", "CLK"]
        return [pin for pin in cell["pins"] if netlist.direction(cell, pin) != "OUTPUT"]

    while nets:
        net = nets.popleft()
        if net is None or net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = [pin if number == "port" else netlist.cells[number]["name"] for number, pin in drivers]
            problems.add(f"net {net} has {len(drivers)} drivers ({', '.join(names[:4])})")
        for number, _ in drivers:
            if number != "port" and number not in keep:
                keep.add(number)
                cell = netlist.cells[number]
                nets.extend(cell["pins"].get(pin) for pin in relevant(cell))
    return keep


def write_simulation_netlist(netlist, keep, path):
    text = netlist.text
    used = set()
    for number in keep:
        for net in netlist.cells[number]["pins"].values():
            used.add(net if net in netlist.declarations else re.sub(r"\[\d+\]$", "", net))
    declarations = sorted({netlist.declarations[name] for name in used if name in netlist.declarations})
    statements = sorted({netlist.cells[number]["span"] for number in keep})
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write(text[:netlist.header_end] + "\n")
        for start, end in netlist.port_spans + declarations + statements:
            out.write(text[start:end] + "\n")
        out.write("endmodule\n")


# Run-time cell models
def write_models(masters, path, delay):
    """The kit's RVT models renamed to the netlist's flavours, without timing, and with a delay on every flop and latch
    output."""
    modules, primitives = {}, {}
    for source in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(found[1], found[0])
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            for flavour in ("L", "SL"):
                modules[f"{found[1]}_ASAP7_75t_{flavour}"] = found[0].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    missing = sorted(masters - set(modules) - {"fakeram7_64x256"})
    if missing:
        raise Failure(f"no cell model for {', '.join(missing)}")

    # The timing checks and their condition gates are dropped, since they triple the run time and a zero-delay run
    # has no use for them. The delayed inputs that the checks drove become the inputs themselves.
    # Zero-delay clock buffers would otherwise race the data into flops further down the tree, so every flop and
    # latch output gets a delay that is longer than any chain of zero-delay events.
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for master in sorted(masters - {"fakeram7_64x256"}):
            body, count = re.subn(r"^\s*// Timing$.*?^\s*endspecify\n", "", modules[master], flags=re.M | re.S)
            if count != 1:
                raise Failure(f"cannot find the timing section of the {master} model")
            ports = "|".join(re.match(r"module\s+\w+\s*\(([^)]*)\)", body)[1].replace(",", " ").split())
            body = re.sub(rf"\bdelayed_({ports})\b", r"\1", body)
            body = re.sub(rf"^\s*wire ({ports})(, ({ports}))*;\n", "", body, flags=re.M)
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master) or LATCH.match(master):
                body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{delay} (\2, \3);", body,
                                      flags=re.M)
                if count != 1:
                    raise Failure(f"cannot find the output of the {master} model")
            out.write(body + "\n")


# Stimulus and checking
def stimulus(lengths, seed):
    """A random load of the longest chain, then a flush that unloads it and fills every chain."""
    longest = max(lengths)
    generator = random.Random(seed)
    flush = (FLUSH * (longest // len(FLUSH) + MARGIN))[:longest + MARGIN]
    streams = ["".join(generator.choice("01") for _ in range(longest)) + flush for _ in range(CHAINS)]
    return streams, "p" * longest + "f" * len(flush)


def run_together(commands, logs, timeout, what):
    """Run the commands side by side, each into its own log, and return their exit status and output."""
    processes = []
    try:
        for command, log in zip(commands, logs):
            with open(log, "w") as file:
                processes.append(subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT))
        deadline = time.time() + timeout
        for process in processes:
            process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} ran past {timeout} s")
    except OSError as error:
        raise Failure(f"{what} could not start: {error}")
    finally:
        for process in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
    return [(process.returncode, Path(log).read_text()) for process, log in zip(processes, logs)]


def simulate(runs, models_path, streams, out, timeout):
    """Compile and run the bench on each trimmed netlist, side by side, and return every chain's scan output."""
    stimulus_path = out / "stimulus.txt"
    cycles = len(streams[0])
    with open(stimulus_path, "w") as file:
        for c in range(cycles):
            file.write("".join(streams[k][c] for k in reversed(range(CHAINS))) + "\n")

    images = [out / f"scan_shift_{number}.vvp" for number in range(len(runs))]
    commands = [["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(BENCH), str(models_path), str(path)]
                + ([str(SRAM_MODEL)] if sram else []) for image, (path, _, sram) in zip(images, runs)]
    logs = [out / f"iverilog_{number}.txt" for number in range(len(runs))]
    for status, output in run_together(commands, logs, timeout, "iverilog"):
        notes = [line for line in output.splitlines() if line.strip()]
        if status != 0 or notes:
            raise Failure("iverilog: " + " | ".join(notes[:5] or [f"exit status {status}"]))

    commands = [["vvp", "-n", str(image), f"+stimulus={stimulus_path}"] for image in images]
    logs = [out / f"vvp_{number}.txt" for number in range(len(runs))]
    observed = [None] * CHAINS
    for (status, output), (_, chains, _) in zip(run_together(commands, logs, timeout, "vvp"), runs):
        values = []
        for line in output.splitlines():
            if re.fullmatch(r"SCAN [01xzXZ]{8}", line):
                values.append(line.split()[1].lower())
            elif line != "SCAN DONE":
                raise Failure(f"vvp: unexpected line {line!r}")
        if status != 0 or not output.endswith("SCAN DONE\n") or len(values) != cycles:
            raise Failure(f"vvp stopped after {len(values)} of {cycles} cycles")
        for k in chains:
            observed[k] = [value[CHAINS - 1 - k] for value in values]
    return observed


def simulated_shift(stream, observed):
    """Lengths and parities at which a scan output repeats its scan input, from the simulation alone."""
    seen = "".join(observed)
    inverted = stream.translate(str.maketrans("01", "10"))
    sources = (stream, inverted)
    return [(length, parity) for length in range(1, len(stream) - MARGIN) for parity in (0, 1)
            if seen[length - 1:] == sources[parity][:len(stream) - length + 1]]


def compare(stream, observed, phases, length, parity):
    """Errors and first failing cycle of the flush and of the pattern, for a chain of this length."""
    counts = {"f": [0, 0, None], "p": [0, 0, None]}
    for c in range(length - 1, len(stream)):
        source = c - length + 1
        expected = str(int(stream[source]) ^ parity)
        tally = counts[phases[source]]
        tally[0] += 1
        if observed[c] != expected:
            tally[1] += 1
            if tally[2] is None:
                tally[2] = c
    return {phase: "PASS" if bad == 0 and checked else f"FAIL {bad} of {checked} bits, first at cycle {first}"
            for phase, (checked, bad, first) in counts.items()}


# Deliberate damage
def damage(netlist, chains, path):
    """A copy with one scan input moved from the flop before it to the flop two places back."""
    chain = chains[3]
    if chain["error"] or len(chain["flops"]) < 10:
        raise Failure("chain 3 must trace cleanly before it can be damaged")
    middle = len(chain["flops"]) // 2
    victim = netlist.cells[chain["flops"][middle]]
    source = netlist.cells[chain["flops"][middle - 2]]["pins"]["QN"]
    start, end = victim["span"]
    statement = netlist.text[start:end]
    spelled = source + " " if source.startswith("\\") else source
    changed, count = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({spelled})", statement, count=1)
    if count != 1:
        raise Failure(f"cannot find the SI pin of {victim['name']}")
    path.write_text(netlist.text[:start] + changed + netlist.text[end:])
    return f"SI of {victim['name']} moved to {source}, skipping one flop of chain 3"


def write_order(netlist, chains, path):
    """Each chain's flops in shift order, from scan_in to scan_out, one instance name a line, for the SoC's pattern tools."""
    lines = ["# Scan chains of batken_rdo in shift order, written by scripts/scan_shift_sim.py from the netlist it traced.",
             "# Position 1 is the flop nearest scan_in. 'inverted' marks a flop that holds the complement of the bit that",
             "# entered at scan_in. Domain crossings name the flop after which the lockup latch sits."]
    for k, chain in enumerate(chains):
        lines.append(f"chain {k} scan_in[{k}] scan_out[{k}] {len(chain['flops'])} flops")
        lines += [f"  # {crossing}" for crossing in chain["crossings"]]
        lines += [f"  {position} {netlist.cells[cell]['name']}{' inverted' if inverted else ''}"
                  for position, (cell, inverted) in enumerate(zip(chain["flops"], chain["inverted"]), 1)]
    path.write_text("\n".join(lines) + "\n")
    return path


def check(args, out):
    began = time.time()
    target = Path(args.netlist)
    if not target.exists():
        raise Failure(f"no netlist at {target}")
    if target.suffix == ".odb":
        target = export_netlist(target, out)
    lef_pins = read_lef_pins(CELL_LEFS)
    netlist = Netlist(target.read_text(), lef_pins)
    if args.damage:
        chains, _, _ = trace_chains(netlist)
        damaged = out / (target.stem + "_damaged.v")
        print(f"damaged copy: {damage(netlist, chains, damaged)}")
        target = damaged
        netlist = Netlist(target.read_text(), lef_pins)
    print(f"netlist {target}: {len(netlist.cells)} cells, {netlist.physical} physical-only cells left out")

    chains, problems, flops = trace_chains(netlist)
    print(f"traced {sum(len(chain['flops']) for chain in chains)} of {flops} scan flops")
    order = write_order(netlist, chains, out / "chain_order.txt")
    print(f"chain order: {order}")

    # Trimmed netlists
    # Each job simulates only the cells behind its own chains' outputs, so two jobs take half the time of one.
    groups = [list(range(CHAINS))] if args.whole else [list(range(CHAINS))[job::args.jobs] for job in range(args.jobs)]
    runs, masters, extra = [], set(), set()
    for number, group in enumerate(groups):
        keep = set(range(len(netlist.cells))) if args.whole else shift_cone(netlist, group, extra)
        used = {netlist.cells[cell]["master"] for cell in keep} - {"assign"}
        path = out / f"scan_shift_netlist_{number}.v"
        write_simulation_netlist(netlist, keep, path)
        runs.append((path, group, "fakeram7_64x256" in used))
        masters |= used
        print(f"job {number}: chains {', '.join(map(str, group))}, {len(keep)} cells")
    problems += sorted(extra)
    models = out / "cell_models.v"
    write_models(masters, models, args.delay)

    lengths = [len(chain["flops"]) or 1 for chain in chains]
    streams, phases = stimulus(lengths, args.seed)
    observed = simulate(runs, models, streams, out, args.timeout)

    failed = bool(problems)
    broken = set()
    for problem in problems:
        print(f"FAIL {problem}")
    for k, chain in enumerate(chains):
        crossings = "".join(f", {crossing}" for crossing in chain["crossings"])
        if chain["error"]:
            shifts = simulated_shift(streams[k], observed[k])
            seen = ", ".join(f"{length} flops with parity {'odd' if parity else 'even'}" for length, parity in shifts)
            print(f"{chain['name']}: scan_in[{k}] to scan_out[{k}], broken after {len(chain['flops'])} flops, "
                  f"simulation shifts as {seen or 'no chain'}, flush not checked, pattern not checked")
            broken.add(k)
            continue
        result = compare(streams[k], observed[k], phases, len(chain["flops"]), chain["parity"])
        if "FAIL" in result["f"] + result["p"]:
            broken.add(k)
        print(f"{chain['name']}: scan_in[{k}] to scan_out[{k}], length {len(chain['flops'])}, "
              f"parity {'odd' if chain['parity'] else 'even'}{crossings}, flush {result['f']}, pattern {result['p']}")
    print(f"{len(streams[0])} shift cycles, run time {time.time() - began:.0f} s")
    return failed or bool(broken), broken


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="gate-level netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_sim"), help="work folder")
    parser.add_argument("--damage", action="store_true",
                        help="check a copy with one chain link moved, which must fail")
    parser.add_argument("--whole", action="store_true",
                        help="simulate every cell in one job, not only those behind the scan outputs")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="simulations side by side")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("--delay", default="0.01", help="flop and latch output delay in ns")
    parser.add_argument("--timeout", type=int, default=600, help="limit in seconds for each tool run")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    broken = set()
    try:
        failed, broken = check(args, out)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    if args.damage:
        print("damaged chain 3 failed as expected" if 3 in broken else "damaged chain 3 was not caught")
        return 0 if 3 in broken else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
