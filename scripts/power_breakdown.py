#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py         Sign-off power divided by kind and unit
# =============================================================================

import argparse
import collections
import json
import math
import os
import re
import statistics
import sys
import textwrap
import time

TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


def shown(path):
    """A path from the checkout's root, or the file's name alone outside it."""
    full = os.path.realpath(path)
    for folder, prefix in ((os.path.realpath("build"), "build/"), (os.path.realpath("."), "")):
        if full.startswith(folder + os.sep):
            return prefix + os.path.relpath(full, folder)
    return os.path.basename(full.rstrip(os.sep))


# -----------------------------------------------------------------------------
# Sign-off inputs
# -----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{shown(path)} does not start with sign-off's header line")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{shown(path)} line {number} has {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{shown(path)} line {number} holds a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise Failure(f"{shown(path)} line {number} holds a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                raise Failure(f"{shown(path)} line {number}: the parts do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{shown(path)} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def read_report(path):
    with open(path) as report:
        whole = json.load(report)
    figures = dict(whole["figures"])
    notes = " ".join(whole.get("checks", {}).get("power", {}).get("notes", []))
    if match := re.search(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", notes):
        figures["window"] = tuple(float(value) for value in match.groups())
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise Failure(f"{shown(path)} has no {', '.join(missing)}")
    return figures


def read_groups(path):
    """Sign-off's own grouping: a later GROUP line wins, as in its dict."""
    groups, clocks = {}, []
    with open(path) as log:
        for line in log:
            if match := re.match(r"^GROUP (\w+) (\S+)$", line):
                groups[match[2]] = match[1]
            elif match := re.match(r"^CLOCK (\S+) (\S+) (\d+)$", line):
                clocks.append((match[1], float(match[2]) * 1e9, int(match[3])))
    if not groups:
        raise Failure(f"{shown(path)} holds no GROUP line")
    return groups, clocks


def read_activity(path):
    """Toggles per second and high duty of each pin, named instance.pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            if match := pattern.match(line.rstrip("\n")):
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if not activity:
        raise Failure(f"{shown(path)} sets no activity")
    return activity


def read_loads(path):
    loads = {}
    with open(path) as sdc:
        for line in sdc:
            if match := re.match(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line):
                loads[match[2]] = float(match[1])
    return loads


def read_run_log(path):
    with open(path) as log:
        text = log.read()
    run = {"frames": len(re.findall(r"frame \d+ matches the model", text)),
           "figures": dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)),
           "clocks": re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M)}
    if match := re.search(r"host stalled in (\d+) of its cycles", text):
        run["stalled"] = int(match[1])
    if match := re.search(r"(\d+) checks, (\d+) frames, (\d+) SPI writes, (\d+) SPI reads", text):
        run["checks"], run["spi_writes"], run["spi_reads"] = int(match[1]), int(match[3]), int(match[4])
    if match := re.search(r"restart \d+ at (\S+) ns", text):
        run["restart_ns"] = float(match[1])
    if "BENCH PASS" not in text:
        raise Failure(f"{shown(path)} has no BENCH PASS")
    return run


def liberty_lib_paths(power_tcl):
    with open(power_tcl) as script:
        match = re.search(r'set ::so::libs \[list (.*)\]', script.read())
    if not match:
        raise Failure(f"{shown(power_tcl)} names no Liberty files")
    return re.findall(r'"([^"]+)"', match[1])


def iovdd_volts(paths):
    for path in paths:
        if "sg13g2_io" in os.path.basename(path):
            with open(path) as liberty:
                if match := re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([\d.]+)\s*\)", liberty.read()):
                    return float(match[1])
    raise Failure("no pad Liberty of the power run states voltage_map (iovdd)")


def macro_clock_energies(paths):
    """{cell: {clock pin: [(when, rise pJ + fall pJ)]}} from the macro Liberty files."""
    energies = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell or not cell[1].startswith("RM_"):
            continue
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*([AB]_CLK)\s*\)\s*\{", text):
            body = text[pin.end():]
            body = body[:re.search(r"\b(pin|bus)\s*\(", body).start()]
            pins[pin[1]] = [(when, float(rise) + float(fall)) for when, rise, fall in re.findall(
                r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\);\s*\}\s*'
                r'fall_power\("scalar"\)\{\s*values \(([\d.]+)\);', body)]
        energies[cell[1]] = pins
    return energies


def state_probability(terms, duty):
    """Share of clock edges in one MEN, WEN, REN state of a port.

    With WEN and REN each tied, the pins are independent and the product of
    their duties is exact. Release 1.4's single-port wrappers drive REN as
    the complement of WEN, whose joint state with MEN the duties don't give,
    so the product stands there as an estimate. With WEN and REN each a part
    of MEN, as release 2.0's wrappers drive them, a read and a write never
    meet and MEN is high exactly when one of them is, so the states follow
    from the duties.
    """
    state = {pin: not negated for negated, pin in terms}
    tied = all(duty[pin] < 0.001 or duty[pin] > 0.999 for pin in ("WEN", "REN"))
    complementary = abs(duty["WEN"] + duty["REN"] - 1) < 0.002
    if tied or complementary:
        probability = 1.0
        for pin, high in state.items():
            probability *= duty[pin] if high else 1 - duty[pin]
        return probability
    if abs(duty["MEN"] - duty["WEN"] - duty["REN"]) > 0.002:
        raise Failure(f"enables of duty MEN {duty['MEN']:.4f}, WEN {duty['WEN']:.4f} and REN {duty['REN']:.4f} "
                      "are neither tied, complementary nor parts of MEN, so their joint states are unknown")
    shares = {(True, True, False): duty["WEN"], (True, False, True): duty["REN"],
              (False, False, False): 1 - duty["MEN"]}
    return sum(share for (men, wen, ren), share in shares.items()
               if all(state.get(pin, value) == value for pin, value in (("MEN", men), ("WEN", wen), ("REN", ren))))


def independent_probability(terms, duty):
    """The same share with the pins taken as independent, as the timer's power
    analysis takes them."""
    probability = 1.0
    for negated, pin in terms:
        probability *= (1 - duty[pin]) if negated else duty[pin]
    return probability


def port_power(states, duty, edges, probability=state_probability):
    """Watts of a macro port's clock pin, split into cycles with and without an access."""
    access, idle = 0.0, 0.0
    for when, energy in states:
        terms = re.findall(r"(!?)\s*[AB]_(MEN|WEN|REN)", when)
        value = probability(terms, duty) * energy * 1e-12 * edges
        if any(pin == "MEN" and not negated for negated, pin in terms):
            access += value
        else:
            idle += value
    return access, idle


def interpolate(axis, value):
    """Index and weight of value between two points of a Liberty axis."""
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return 0, 0.0


def pad_energy(paths, cell, load_pf, slew_ns=0.1):
    """pJ per toggle of a pad's output, rise and fall averaged, at a load."""
    for path in paths:
        if "sg13g2_io" not in os.path.basename(path):
            continue
        with open(path) as liberty:
            text = liberty.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        body = text[start:text.find("\n cell (", start + 1)]
        body = body[body.find("pin (pad)"):body.find("pin (c2p)")]
        energy = 0.0
        for table in re.finditer(r'(rise|fall)_power \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*'
                                 r'index_2 \("([^"]*)"\);\s*values \((.*?)\);', body, re.S):
            slews = [float(value) for value in table[2].split(",")]
            loads = [float(value) for value in table[3].split(",")]
            values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table[4])]
            row, across = interpolate(slews, slew_ns)
            column, up = interpolate(loads, load_pf)
            low = values[row][column] + up * (values[row][column + 1] - values[row][column])
            high = values[row + 1][column] + up * (values[row + 1][column + 1] - values[row + 1][column])
            energy += (low + across * (high - low)) / 2
        return energy
    raise Failure(f"no pad Liberty of the power run holds {cell}")


def read_vectors(path):
    words = []
    with open(path) as vectors:
        for line in vectors:
            line = line.strip()
            if re.fullmatch(r"[0-9a-fA-F]{8}", line):
                words.append(int(line, 16))
            if len(words) >= 192:
                break
    if len(words) < 192:
        raise Failure(f"{shown(path)} is too short for a vector header")
    return words


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells, self.pins, self.ports = {}, collections.defaultdict(dict), {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.cells[fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
                elif fields[0] == "P":
                    name, pin, direction, net = fields[1:]
                    self.pins[name][pin] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
        if not self.cells:
            raise Failure(f"{shown(path)} lists no instance")

    def master(self, name):
        return self.cells[name][0]

    def kind(self, name):
        return self.cells[name][1]

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if self.driver.get(net) == (name, pin)]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.pins[name].items() if self.driver.get(net) != (name, pin)]


def is_flop(master):
    return master.startswith(("sg13g2_sdfrbpq", "sg13g2_dfrbp"))


def is_gate(master):
    return master.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))


def is_repeater(master):
    return master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

CLOCK_PORTS = {"clk": "clk_core", "adc0_clk": "clk_adc0", "adc1_clk": "clk_adc1", "spi_sclk": "clk_spi"}


class ClockNetwork:
    """Every buffer, inverter and gate from a clock pad to the register and
    SRAM clock pins, traced through the database."""

    def __init__(self, netlist):
        self.domain, self.gated_by, self.sinks = {}, {}, collections.defaultdict(list)
        self.register_pins, self.sram_pins, self.other_pins = {}, {}, []
        for port, domain in CLOCK_PORTS.items():
            pad = next((name for name, pins in netlist.pins.items()
                        if netlist.kind(name).startswith("PAD") and pins.get("pad") == port), None)
            if pad is None:
                raise Failure(f"no pad drives the clock port {port}")
            work = [(net, None) for net in netlist.outputs(pad)]
            while work:
                net, gate = work.pop()
                for name, pin in netlist.loads.get(net, []):
                    master = netlist.master(name)
                    if netlist.kind(name) == "BLOCK":
                        if pin.endswith("CLK"):
                            self.sram_pins[(name, pin)] = (domain, gate)
                        continue
                    if is_flop(master) and pin == "CLK":
                        self.register_pins[name] = (domain, gate, net)
                        continue
                    if is_gate(master) and pin == "CLK" or is_repeater(master):
                        if name in self.domain:
                            continue
                        self.domain[name], self.gated_by[name] = domain, gate
                        below = name if is_gate(master) else gate
                        work += [(out, below) for out in netlist.outputs(name)]
                        continue
                    if master.startswith("sg13g2_antennanp") or netlist.kind(name) == "CORE_ANTENNACELL":
                        continue
                    self.other_pins.append((name, pin, domain))
        # The sinks a cell serves, for its unit and its level
        for name in self.domain:
            self.sinks[name] = self._sinks_below(netlist, name)

    def _sinks_below(self, netlist, start):
        found, work, seen = [], list(netlist.outputs(start)), set()
        while work:
            net = work.pop()
            for name, pin in netlist.loads.get(net, []):
                if name in self.domain and name not in seen and name != start:
                    seen.add(name)
                    work += netlist.outputs(name)
                elif name in self.register_pins or (name, pin) in self.sram_pins:
                    found.append(name)
        return found

    def drives_sinks(self, netlist, name):
        return any(load in self.register_pins or (load, pin) in self.sram_pins
                   for net in netlist.outputs(name) for load, pin in netlist.loads.get(net, []))


def clock_category(netlist, network, name):
    """The clock report's level of a clock cell."""
    master = netlist.master(name)
    if network.domain[name] != "clk_core":
        return network.domain[name].replace("clk_", "") + " tree"
    if is_gate(master):
        return "clock gates"
    prefixes = [("u_clock_root", "trunk"), ("u_clock_north", "trunk"), ("u_clock_spine", "trunk"),
                ("u_clock_row", "branches"), ("u_clock_tap", "taps"), ("u_clock_delay", "balance chains"),
                ("u_clock_split", "split buffers"), ("u_clock_spare_leaf", "spare flop leaves"),
                ("u_clock_near", "far-sink buffers"), ("u_clock_gate_", "gate buffers"),
                ("u_clock_repeater", "repeaters")]
    for prefix, category in prefixes:
        if name.startswith(prefix):
            return category
    if master.startswith("sg13g2_inv"):
        return "inverters"
    gated = network.gated_by[name] is not None
    level = "leaf buffers" if network.drives_sinks(netlist, name) else "tree buffers"
    return ("gated " if gated else "") + level


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

UNIT_ORDER = [f"lane {lane}" for lane in range(8)] + [
    "tone unit", "sequencer", "sample capture", "calibration engine", "frame builder",
    "register file and SPI slave", "DAC and host ports", "ADC receivers", "core sync and scan ends",
    "reset and clock trees", "spare cells", "pad ring", "fill, decap and tap cells"]

HIERARCHY = {"u_tone": "tone unit", "u_sequencer": "sequencer", "u_capture": "sample capture",
             "u_cal": "calibration engine", "u_frame": "frame builder", "u_regs": "register file and SPI slave",
             "u_spi": "register file and SPI slave", "u_dac": "DAC and host ports", "u_host": "DAC and host ports",
             "u_adc0": "ADC receivers", "u_adc1": "ADC receivers", "u_reset_core": "reset and clock trees",
             "u_reset_adc0": "reset and clock trees", "u_reset_adc1": "reset and clock trees",
             "u_sync_pin": "core sync and scan ends", "sync_seen": "core sync and scan ends"}

# Labels that serve as loads when logic without hierarchy is placed
LOGIC_UNITS = set(UNIT_ORDER) - {"spare cells", "pad ring", "fill, decap and tap cells"}


def unit_of_name(name):
    if match := re.match(r"u_core\.lanes\[(\d+)\]\.", name):
        return f"lane {match[1]}"
    if match := re.match(r"u_core\.([A-Za-z_0-9]+?)(\$|\.|$)", name):
        if match[1] in HIERARCHY:
            return HIERARCHY[match[1]]
        if match[1].startswith("u_scan_tail"):
            return "core sync and scan ends"
        raise Failure(f"{name} is in u_core.{match[1]}, which is no known unit")
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_reset_tree_"):
        return "reset and clock trees"
    return None


def majority(labels):
    counts = collections.Counter(labels)
    best = max(counts.values())
    return min((unit for unit, count in counts.items() if count == best), key=UNIT_ORDER.index)


def assign_units(netlist, network):
    unit = {}
    for name, (master, kind, _, _) in netlist.cells.items():
        if kind.startswith("PAD") or kind == "COVER":
            unit[name] = "pad ring"
        elif name in network.domain:
            continue
        elif (named := unit_of_name(name)) is not None:
            unit[name] = named
        elif kind == "CORE_SPACER" or not netlist.pins.get(name):
            unit[name] = "fill, decap and tap cells"

    # Clock and reset tree cells that serve one unit alone belong to it
    for name, sinks in network.sinks.items():
        owners = {unit.get(sink) for sink in sinks}
        unit[name] = owners.pop() if len(owners) == 1 and None not in owners else "reset and clock trees"
    for name in [name for name in netlist.cells if name.startswith("u_reset_tree_")]:
        owners, work, seen = set(), list(netlist.outputs(name)), set()
        while work:
            for load, _ in netlist.loads.get(work.pop(), []):
                if load.startswith("u_reset_tree_"):
                    if load not in seen:
                        seen.add(load)
                        work += netlist.outputs(load)
                elif load in unit:
                    owners.add(unit[load])
        unit[name] = owners.pop() if len(owners) == 1 else "reset and clock trees"

    # Logic without hierarchy: the unit of its nearest loads, then of its drivers
    def settle(candidates, neighbours):
        while candidates:
            found = {}
            for name in candidates:
                labels = [unit[other] for other in neighbours(name) if unit.get(other) in LOGIC_UNITS]
                if labels:
                    found[name] = majority(labels)
            if not found:
                break
            unit.update(found)
            candidates = {other for name in found for other in drivers_and_loads(name) if other not in unit}

    def load_cells(name):
        return [load for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])]

    def driver_cells(name):
        return [netlist.driver[net][0] for _, net in netlist.inputs(name) if net in netlist.driver]

    def drivers_and_loads(name):
        return driver_cells(name) + load_cells(name)

    settle({name for name in netlist.cells if name not in unit}, load_cells)
    settle({name for name in netlist.cells if name not in unit}, driver_cells)
    for name in [name for name in netlist.cells if name not in unit]:
        labels = [unit[other] for other in drivers_and_loads(name) if other in unit]
        if labels:
            unit[name] = majority(labels)
    left = sorted(name for name in netlist.cells if name not in unit)
    if left:
        raise Failure(f"{len(left)} instances are in no unit, for example {', '.join(left[:3])}")
    return unit


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def register_group(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


def load_enables(netlist, activity, flops):
    """Duty of a register group's load enable, where its D pin is a MUX2 that
    feeds the register's own Q back."""
    enables = {}
    for name in flops:
        if "$_DFFE" not in name and "$_SDFFE" not in name:
            continue
        net = netlist.pins[name].get("D")
        for _ in range(4):
            source = netlist.driver.get(net)
            if source is None or not is_repeater(netlist.master(source[0])):
                break
            net = netlist.pins[source[0]].get("A")
        if source is None or not netlist.master(source[0]).startswith("sg13g2_mux2"):
            continue
        mux, q = netlist.pins[source[0]], netlist.pins[name].get("Q")
        select = activity.get(f"{source[0]}.S")
        if select is None or q not in (mux.get("A0"), mux.get("A1")):
            continue
        enables.setdefault(register_group(name), select[1] if mux.get("A0") == q else 1 - select[1])
    return enables


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(headings, rows, align=None):
    """A reStructuredText simple table, numbers aligned right."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headings[column]), *(len(row[column]) for row in text)) for column in range(len(headings))]
    align = align or ["l"] + ["r"] * (len(headings) - 1)

    def line(cells):
        return "  ".join(cell.rjust(width) if side == "r" else cell.ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(headings), rule, *(line(row) for row in text), rule])


def check_total(name, milliwatts, expected):
    if abs(milliwatts - expected) > TOLERANCE_MW:
        raise Failure(f"the table {name} adds up to {milliwatts:.3f} mW, not sign-off's {expected:.3f} mW")


def section(title, mark="="):
    return f"{title}\n{mark * len(title)}\n"


def f3(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind, unit, clock level, register and macro")
    parser.add_argument("signoff", help="sign-off folder of the design, such as build/signoff/grackler_eco2")
    parser.add_argument("netlist", help="connectivity written by scripts/power_netlist.tcl")
    parser.add_argument("output", help="folder of the tables")
    parser.add_argument("--tables", default="", help="file of the tables, by default power_breakdown.rst there")
    parser.add_argument("--database", default="", help="database the connectivity came from, for the header")
    parser.add_argument("--vectors", default="tests/cases/workload.hex")
    parser.add_argument("--run", default="not named", help="run and commit that made the sign-off folder")
    parser.add_argument("--lane-macro", default="", help="Liberty of another macro for the lane sums")
    parser.add_argument("--pad", action="append", default=[], metavar="PORTS=CELL",
                        help="another pad cell for the output ports whose names start with PORTS")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.output, exist_ok=True)

    folder = args.signoff
    paths = {"instances": f"{folder}/power/instances.tsv", "report": f"{folder}/report.json",
             "clocks": f"{folder}/power/clocks.log", "activity": f"{folder}/activity/activity.tcl",
             "ports": f"{folder}/power/ports.sdc", "run": f"{folder}/activity/run.log",
             "power": f"{folder}/power/power.tcl"}
    for path in list(paths.values()) + [args.netlist, args.vectors]:
        if not os.path.isfile(path):
            raise Failure(f"no file {shown(path)}")

    figures = read_report(paths["report"])
    total_mw = figures["power_mw"]
    seconds = figures["workload_ns"] * 1e-9
    power = read_instances(paths["instances"])
    groups, _ = read_groups(paths["clocks"])
    activity = read_activity(paths["activity"])
    loads = read_loads(paths["ports"])
    run = read_run_log(paths["run"])
    libraries = liberty_lib_paths(paths["power"])
    volts = iovdd_volts(libraries)
    macro_energy = macro_clock_energies(
        [path if os.path.isfile(path) else f"{folder}/power/{os.path.basename(path)}" for path in libraries
         if "macro" in os.path.basename(path)])
    netlist = Netlist(args.netlist)
    vectors = read_vectors(args.vectors)

    # Every instance once, in both views, and the sign-off total
    missing = sorted(set(netlist.cells) - set(power))
    extra = sorted(set(power) - set(netlist.cells))
    if missing:
        raise Failure(f"the database has {len(missing)} instance{'s' * (len(missing) > 1)} without a row in "
                      f"{shown(paths['instances'])}, for example {missing[0]}")
    if extra:
        raise Failure(f"{shown(paths['instances'])} has {len(extra)} row{'s' * (len(extra) > 1)} of no instance "
                      f"of the database, for example {extra[0]}")
    for name, row in power.items():
        if row[0] != netlist.master(name):
            raise Failure(f"{name} is {row[0]} in the instance table and {netlist.master(name)} in the database")
    check_total("of instances", mw(sum(row[4] for row in power.values())), total_mw)

    clock_hz = next((1e9 / float(period) for port, period, _ in run["clocks"] if port == "clk"), None)
    if clock_hz is None:
        raise Failure(f"{shown(paths['run'])} gives no period of clk")
    cycles = clock_hz * seconds
    domain_hz = {domain: activity.get(port, (0, 0))[0] / 2 for port, domain in CLOCK_PORTS.items()}

    # -------------------------------------------------------------------------
    # Kinds
    # -------------------------------------------------------------------------

    network = ClockNetwork(netlist)
    kinds = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind == "BLOCK":
            kinds[name] = "macro"
        elif kind.startswith("PAD") or kind == "COVER":
            kinds[name] = "pad"
        elif name in network.domain:
            kinds[name] = "clock network"
        elif is_flop(netlist.master(name)) or groups.get(name) == "sequential":
            kinds[name] = "register"
        else:
            kinds[name] = "combinational"
    kind_order = ["clock network", "register", "combinational", "macro", "pad"]
    signoff_group = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        signoff_group[name] = ("macro" if kind == "BLOCK" else "pad" if kind.startswith("PAD")
                               else groups.get(name, "combinational"))
    signoff_order = ["clock", "sequential", "combinational", "macro", "pad"]
    for group in signoff_order:
        ours = mw(sum(power[name][4] for name in power if signoff_group[name] == group))
        if abs(ours - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            raise Failure(f"sign-off's {group} group adds up to {ours:.3f} mW here against "
                          f"{figures[f'{group}_power_mw']:.3f} mW in its report")

    units = assign_units(netlist, network)
    unit_order = [unit for unit in UNIT_ORDER if unit in set(units.values())]

    out = []
    tables_path = args.tables or os.path.join(args.output, "power_breakdown.rst")
    rule = "   " + "=" * 77
    out.append(f"..\n{rule}\n   {os.path.basename(tables_path) + ' ':<27}Power of the bench workload by kind and "
               f"unit\n{rule}\n")
    out.append(f"..\n   Generated by scripts/power_breakdown.py\n"
               f"   Sign-off folder: {shown(folder)}\n"
               f"   Database: {shown(args.database) if args.database else 'not named'}\n"
               f"   Run: {args.run}\n")
    out.append(section("Power of the bench workload"))
    out.append(f"Sign-off's power run gives {total_mw:.3f} mW at the typical corner, averaged over the "
               f"{figures['workload_ns'] / 1e3:,.1f} us of the workload. Every table below holds each of the "
               f"{len(power):,} instances once and adds up to that figure within {TOLERANCE_MW} mW. Powers are "
               f"in mW.\n")

    # By kind
    out.append(section("1. Power by kind"))
    out.append("The clock network is every buffer, inverter, delay cell and clock gate between a clock pad "
               "and the register and SRAM clock pins, traced through the database. Leakage is taken out of "
               "every kind into a row of its own.\n")
    rows, dynamic = [], collections.Counter()
    for name in power:
        dynamic[kinds[name]] += power[name][1] + power[name][2]
    leakage = sum(row[3] for row in power.values())
    counts = collections.Counter(kinds.values())
    for kind in kind_order:
        internal = sum(power[name][1] for name in power if kinds[name] == kind)
        switching = sum(power[name][2] for name in power if kinds[name] == kind)
        rows.append([kind, f"{counts[kind]:,}", f3(mw(internal)), f3(mw(switching)), f3(mw(internal + switching)),
                     f"{100 * mw(internal + switching) / total_mw:.1f}"])
    rows.append(["leakage", f"{len(power):,}", "", "", f3(mw(leakage)), f"{100 * mw(leakage) / total_mw:.1f}"])
    kind_total = mw(sum(dynamic.values()) + leakage)
    check_total("by kind", kind_total, total_mw)
    rows.append(["total", f"{len(power):,}", f3(mw(sum(row[1] for row in power.values()))),
                 f3(mw(sum(row[2] for row in power.values()))), f3(kind_total), "100.0"])
    out.append(table(["Kind", "Instances", "Internal", "Switching", "Power", "%"], rows) + "\n")

    out.append("Sign-off groups the registers by the timer's all_registers, the clock cells by the pins "
               "that carry a clock, and the macros and pads by their LEF class. Its figures include "
               "leakage. The table below gives each kind's power, leakage included, under sign-off's "
               "group of the same instances.\n")
    rows = []
    for kind in kind_order:
        cells = [f3(mw(sum(power[name][4] for name in power if kinds[name] == kind and signoff_group[name] == group)))
                 for group in signoff_order]
        rows.append([kind] + [cell if cell != "0.000" else "" for cell in cells])
    rows.append(["sign-off figure"] + [f3(figures[f"{group}_power_mw"]) for group in signoff_order])
    out.append(table(["Kind"] + signoff_order, rows) + "\n")
    moved = sorted((name for name in power if kinds[name] == "register" and signoff_group[name] == "clock"),
                   key=lambda name: -power[name][4])
    if moved:
        out.append(f"Sign-off counts {len(moved)} registers as clock cells because their outputs carry a "
                   f"generated clock ({', '.join(moved)}).\n")

    # By unit
    out.append(section("2. Power by unit"))
    out.append("A cell takes the unit of the RTL instance in its name. Logic without hierarchy, the flow's "
               "fanout, repair, hold and slew buffers, and the antenna diodes take the unit that holds most "
               "of their nearest loads, found net by net towards the registers, or else of their drivers. A "
               "clock or reset tree cell belongs to a unit when every register and SRAM clock pin below it "
               "does, and to the trees otherwise.\n")
    rows = []
    for unit in unit_order:
        members = [name for name in power if units[name] == unit]
        cells = [mw(sum(power[name][1] + power[name][2] for name in members if kinds[name] == kind))
                 for kind in kind_order]
        leak = mw(sum(power[name][3] for name in members))
        rows.append([unit, f"{len(members):,}", *(f3(value) if value else "" for value in cells), f3(leak),
                     f3(sum(cells) + leak)])
    unit_total = mw(sum(power[name][4] for name in power if units[name] in unit_order))
    check_total("by unit", unit_total, total_mw)
    rows.append(["total", f"{len(power):,}", *(f3(mw(dynamic[kind])) for kind in kind_order), f3(mw(leakage)),
                 f3(unit_total)])
    out.append(table(["Unit", "Instances", "Clock", "Registers", "Logic", "Macros", "Pads", "Leakage", "Total"],
                     rows) + "\n")

    # Clock network
    out.append(section("3. Clock network"))
    out.append("Each clock cell is counted once under the level that the flow built it at (flow "
               "description, section 7). A leaf buffer drives register or SRAM clock pins, a tree buffer "
               "only other clock cells. The power of a clock net is in its driver's switching power, and "
               "that of the register clock pins' own transistors in the registers.\n")
    levels = collections.defaultdict(list)
    for name in network.domain:
        levels[clock_category(netlist, network, name)].append(name)
    level_order = ["trunk", "branches", "taps", "balance chains", "split buffers", "tree buffers", "leaf buffers",
                   "far-sink buffers", "repeaters", "spare flop leaves", "inverters", "clock gates", "gate buffers",
                   "gated tree buffers",
                   "gated leaf buffers", "adc0 tree", "adc1 tree", "spi tree"]
    rows = []
    for level in level_order + sorted(set(levels) - set(level_order)):
        members = levels.get(level)
        if not members:
            continue
        masters = collections.Counter(netlist.master(name).replace("sg13g2_", "") for name in members)
        fanout = [len([load for net in netlist.outputs(name) for load in netlist.loads.get(net, [])])
                  for name in members]
        rows.append([level, len(members), ", ".join(f"{count} {master}" for master, count in masters.most_common()),
                     f"{statistics.mean(fanout):.1f}", f3(mw(sum(power[name][1] for name in members))),
                     f3(mw(sum(power[name][2] for name in members))), f3(mw(sum(power[name][4] for name in members)))])
    clock_total = mw(sum(power[name][4] for name in network.domain))
    rows.append(["total", len(network.domain), "", "", f3(mw(sum(power[name][1] for name in network.domain))),
                 f3(mw(sum(power[name][2] for name in network.domain))), f3(clock_total)])
    out.append(table(["Level", "Cells", "Masters", "Loads", "Internal", "Switching", "Power"], rows,
                     ["l", "r", "l", "r", "r", "r", "r"]) + "\n")

    # Register clock pins' own energy, from registers whose other pins are still
    quiet = []
    for name, (domain, gate, net) in network.register_pins.items():
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        others = [activity.get(f"{name}.{pin}", (0, 0))[0] for pin in ("D", "Q", "SCD", "SCE")]
        if clock > 0 and max(others) == 0 and netlist.master(name) == "sg13g2_sdfrbpq_1":
            quiet.append(power[name][1] / (clock / 2))
    if len(quiet) < 20:
        raise Failure("fewer than 20 registers have a clock and nothing else toggling, so the clock pin's "
                      "own energy can't be measured")
    pin_energy = statistics.median(quiet)

    out.append(f"The clock pins are counted by domain below. A register whose data, scan and output pins "
               f"never toggle draws {pin_energy * 1e15:.1f} fJ of internal energy per clock cycle (median of "
               f"{len(quiet)} such registers in the table), and the clock pins' estimate applies that energy to "
               f"every register clock edge. The forwarded host and DAC clocks are register outputs in "
               f"clk_core, and their pads are counted with the pad ring.\n")
    rows = []
    domains = ["clk_core", "clk_adc0", "clk_adc1", "clk_spi"]
    for domain in domains:
        cells = [name for name in network.domain if network.domain[name] == domain]
        registers = [name for name, value in network.register_pins.items() if value[0] == domain]
        gated = [name for name in registers if network.register_pins[name][1] is not None]
        srams = [pin for pin, value in network.sram_pins.items() if value[0] == domain]
        edges = sum(activity.get(f"{name}.CLK", (0, 0))[0] / 2 for name in registers)
        rows.append([domain, len(cells), f3(mw(sum(power[name][4] for name in cells))), len(registers), len(gated),
                     len(srams), f3(mw(edges * pin_energy))])
    forwarded, forwarded_pads = [], []
    for port in ("host_clk", "dac_clk"):
        pad = next(name for name, pins in netlist.pins.items()
                   if netlist.kind(name).startswith("PAD") and pins.get("pad") == port)
        forwarded_pads.append(pad)
        net = netlist.pins[pad].get("c2p")
        while net in netlist.driver:
            source = netlist.driver[net][0]
            forwarded.append(source)
            if not is_repeater(netlist.master(source)):
                break
            net = netlist.pins[source].get("A")
    rows.append(["host and DAC clocks", len(forwarded), f3(mw(sum(power[name][4] for name in forwarded))),
                 "", "", "", ""])
    out.append(table(["Domain", "Clock cells", "Power", "Register pins", "Gated", "SRAM pins",
                      "Register pins' power, estimate"], rows) + "\n")
    out.append(f"The host and DAC clocks are made by {', '.join(forwarded)} in clk_core, counted with the "
               f"registers and logic above, and leave through {' and '.join(forwarded_pads)}, which draw "
               f"{mw(sum(power[name][4] for name in forwarded_pads)):.3f} mW with their board load.\n")
    if network.other_pins:
        out.append(f"Other clock loads: {len(network.other_pins)} pins, for example "
                   f"{network.other_pins[0][0]}/{network.other_pins[0][1]}.\n")

    gates = sorted(name for name in network.domain if is_gate(netlist.master(name)))
    out.append("The clock gates, with the share of clock cycles in which each is open (the duty of its "
               "GATE pin), the registers below it and the power of the gate and its tree.\n")
    rows = []
    for name in gates:
        below = [reg for reg, value in network.register_pins.items() if value[1] == name]
        tree = [cell for cell in network.domain if network.gated_by[cell] == name] + [name]
        duty = activity.get(f"{name}.GATE", (0, 0))[1]
        rows.append([name.replace("u_core.", ""), f"{100 * duty:.1f}", len(below), units[name],
                     f3(mw(sum(power[cell][4] for cell in tree)))])
    out.append(table(["Gate", "Open %", "Registers", "Unit", "Gate and tree"], rows,
                     ["l", "r", "r", "l", "r"]) + "\n")

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    out.append(section("4. Registers and their clock edges"))
    out.append(f"Edges are the rising clock edges that reach a register's clock pin in the workload, from "
               f"the pin's toggle count, and a clock cycle of clk_core is {1e9 / clock_hz:.3f} ns "
               f"({cycles:,.0f} cycles in the workload). Edges per cycle are counted against each register's own "
               f"clock. A toggle of Q counts a changed value, so Q toggles per "
               f"edge is a lower bound on the share of edges that load a new value, and a register that loads "
               f"the value it holds is not seen. Register power is that of the registers' cells.\n")
    flops = [name for name in netlist.cells if is_flop(netlist.master(name))]
    rows, per_unit = [], collections.defaultdict(lambda: collections.Counter())
    for name in flops:
        entry = per_unit[units[name]]
        clock = activity.get(f"{name}.CLK", (0, 0))[0]
        toggles = activity.get(f"{name}.Q", (0, 0))[0]
        gated = network.register_pins.get(name, (None, None))[1] is not None
        entry["flops"] += 1
        entry["gated"] += gated
        entry["edges gated" if gated else "edges"] += clock / 2 * seconds
        entry["share"] += clock / 2 / domain_hz[network.register_pins.get(name, ("clk_core",))[0]]
        entry["toggles"] += toggles * seconds
        entry["power"] += power[name][4]
        entry["pin"] += clock / 2 * pin_energy
    for unit in unit_order:
        if unit not in per_unit:
            continue
        entry = per_unit[unit]
        edges = entry["edges"] + entry["edges gated"]
        rows.append([unit, entry["flops"], entry["gated"], f"{entry['edges'] / 1e6:.2f}",
                     f"{entry['edges gated'] / 1e6:.2f}", f"{entry['share'] / entry['flops']:.3f}",
                     f"{100 * entry['toggles'] / edges:.2f}" if edges else "", f3(mw(entry["power"])),
                     f3(mw(entry["pin"]))])
    everything = collections.Counter()
    for entry in per_unit.values():
        everything.update(entry)
    edges = everything["edges"] + everything["edges gated"]
    rows.append(["total", everything["flops"], everything["gated"], f"{everything['edges'] / 1e6:.2f}",
                 f"{everything['edges gated'] / 1e6:.2f}", f"{everything['share'] / everything['flops']:.3f}",
                 f"{100 * everything['toggles'] / edges:.2f}", f3(mw(everything["power"])),
                 f3(mw(everything["pin"]))])
    out.append(table(["Unit", "Registers", "Gated", "Edges, ungated (M)", "Edges, gated (M)", "Edges per cycle",
                      "Q toggles per edge %", "Register power", "Clock pins, estimate"], rows) + "\n")

    # Register groups: the edges that a gate on the group's own enable would remove
    enables = load_enables(netlist, activity, flops)
    sinks_per_leaf = []
    leaf_energy = []
    for name in levels.get("leaf buffers", []):
        pins = [load for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])]
        rate = activity.get(f"{name}.A", (0, 0))[0] / 2
        if rate > 0 and pins:
            leaf_energy.append(power[name][4] / rate / len(pins))
            sinks_per_leaf.append(len(pins))
    leaf_share = statistics.mean(leaf_energy) if leaf_energy else 0.0
    low_gates = [power[name][4] for name in gates if activity.get(f"{name}.GATE", (0, 1))[1] < 0.1]
    gate_cost = statistics.mean(low_gates) if low_gates else 0.0
    by_group = collections.defaultdict(list)
    for name in flops:
        if units[name] in ("spare cells",):
            continue
        by_group[register_group(name)].append(name)
    group_rows = []
    for group, members in by_group.items():
        clock = sum(activity.get(f"{name}.CLK", (0, 0))[0] / 2 for name in members)
        toggles = sum(activity.get(f"{name}.Q", (0, 0))[0] for name in members)
        gate = network.register_pins.get(members[0], (None, None))[1]
        hz = domain_hz[network.register_pins.get(members[0], ("clk_core",))[0]]
        enable = enables.get(group)
        with_enable = any("$_DFFE" in name or "$_SDFFE" in name for name in members)
        load = enable * hz * len(members) if enable is not None else toggles
        load = min(load, clock)
        saving = (pin_energy + leaf_share) * (clock - load) - (gate_cost if gate is None else 0.0)
        group_rows.append({"group": group, "unit": units[members[0]], "flops": len(members),
                           "gate": gate, "per_cycle": clock / len(members) / hz,
                           "load": load / clock if clock else 0.0, "exact": enable is not None,
                           "enable": with_enable, "power": sum(power[name][4] for name in members),
                           "saving": max(saving, 0.0)})
    candidates = sorted((row for row in group_rows if row["enable"]), key=lambda row: -row["saving"])
    out.append(f"The register groups below share one RTL name and a load enable. For each, a gate on its "
               f"own enable would remove the edges that load nothing. The estimate takes "
               f"{pin_energy * 1e15:.1f} fJ for the clock pin and {leaf_share * 1e15:.1f} fJ for its share of "
               f"an ungated leaf buffer per removed edge (the leaf buffers' mean power per driven pin and "
               f"cycle), less {mw(gate_cost) * 1e3:.1f} uW for a new gate (the mean of the chip's gates that "
               f"are open less than 10% of the time). Loads per edge come from the duty of the group's enable "
               f"where a MUX2 feeds Q back to D (marked =), and from Q toggles otherwise (marked >=, so the "
               f"saving there is an upper bound). The table lists the 30 largest.\n")
    rows = []
    for row in candidates[:30]:
        rows.append([row["group"].replace("u_core.", ""), row["unit"], row["flops"],
                     (row["gate"] or "").replace("u_core.", "").replace(".u_cell", "") or "none",
                     f"{row['per_cycle']:.3f}", ("= " if row["exact"] else ">= ") + f"{100 * row['load']:.2f}",
                     f3(mw(row["power"])), f3(mw(row["saving"]))])
    out.append(table(["Register group", "Unit", "Flops", "Gate", "Edges per cycle", "Loads per edge %",
                      "Power", "Saving, estimate"], rows, ["l", "l", "r", "l", "r", "r", "r", "r"]) + "\n")
    rows, sums = [], collections.Counter()
    for unit in unit_order:
        mine = [row for row in candidates if row["unit"] == unit]
        if not mine:
            continue
        entry = collections.Counter()
        for row in mine:
            side = "gated" if row["gate"] else "ungated"
            entry[side + " flops"] += row["flops"]
            entry[side] += row["saving"]
            entry[side + " exact"] += row["saving"] if row["exact"] else 0.0
        sums.update(entry)
        rows.append([unit, entry["ungated flops"], f3(mw(entry["ungated"])), f3(mw(entry["ungated exact"])),
                     entry["gated flops"], f3(mw(entry["gated"])), f3(mw(entry["gated exact"]))])
    rows.append(["total", sums["ungated flops"], f3(mw(sums["ungated"])), f3(mw(sums["ungated exact"])),
                 sums["gated flops"], f3(mw(sums["gated"])), f3(mw(sums["gated exact"]))])
    out.append("Summed by unit, for groups behind no gate and for groups behind a gate that opens for more "
               "than their own enable, with the part that rests on an enable's duty (=):\n")
    out.append(table(["Unit", "Ungated flops", "Saving", "of it =", "Gated flops", "Saving", "of it ="],
                     rows) + "\n")
    with open(os.path.join(args.output, "register_groups.tsv"), "w") as listing:
        listing.write("group\tunit\tflops\tgate\tedges_per_cycle\tloads_per_edge\tloads_exact\tload_enable\t"
                      "power_w\tsaving_w\n")
        for row in sorted(group_rows, key=lambda row: -row["saving"]):
            listing.write(f"{row['group']}\t{row['unit']}\t{row['flops']}\t{row['gate'] or ''}\t{row['per_cycle']:.4f}\t"
                          f"{row['load']:.4f}\t{int(row['exact'])}\t{int(row['enable'])}\t{row['power']:.6e}\t"
                          f"{row['saving']:.6e}\n")

    # Lane logic by the registers that it feeds, for operand gating
    sys.setrecursionlimit(20000)
    reached = {}

    def endpoints(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for net in netlist.outputs(name):
            for load, pin in netlist.loads.get(net, []):
                if kinds[load] == "register":
                    found.add(register_group(load).split(".")[-1])
                elif kinds[load] == "macro":
                    found.add("sum macro")
                elif kinds[load] == "combinational" and units.get(load) == units[name]:
                    found |= endpoints(load)
        reached[name] = frozenset(found)
        return reached[name]

    feeds = collections.Counter()
    lane_logic = [name for name in power if units[name].startswith("lane ") and kinds[name] == "combinational"]
    for name in lane_logic:
        feeds[", ".join(sorted(endpoints(name))) or "nothing"] += power[name][1] + power[name][2]
    out.append(f"The logic of the eight lanes, {mw(sum(feeds.values())):.3f} mW without leakage, is divided "
               f"below by the registers and macro pins that each cell feeds through logic of its own lane.\n")
    rows = [[key, f3(mw(watts))] for key, watts in feeds.most_common(8)]
    rows.append(["other", f3(mw(sum(watts for _, watts in feeds.most_common()[8:])))])
    out.append(table(["Registers fed", "Logic"], rows) + "\n")

    # -------------------------------------------------------------------------
    # Macros
    # -------------------------------------------------------------------------

    out.append(section("5. SRAM macros"))
    out.append("A tick is the 26 core cycles of one sample of every coil (specification, section 5.2). "
               "Accesses per tick are the duty of a port's enable times 26, and the function's own need "
               "follows the specification (sections 6.4, 7.1, 8.2 and 9). The access power applies the "
               "Liberty energy of each clock pin state to the duty of the enables; the rest of a macro's "
               "power is drawn by its address and data pins. Idle power is what the clock edges of the "
               "cycles without an access draw with the enables as they are, which a port whose enables are "
               "all low would not draw.\n")
    needs = {"lanes": {"A": "16 reads, and 16 per window for the readout", "B": "16 writes"},
             "u_table0": {"A": "4 reference reads, 6.5 excitation reads"},
             "u_table1": {"A": "4 reference reads, 6.5 excitation reads"},
             "u_frame_buffer": {"A": "2.24 (160 writes, 64 operand reads per window)",
                                "B": "1.6 reads (160 per frame)"},
             "u_store": {"A": "per coil and window: weights, and moments while accumulating"}}
    alternative = {}
    if args.lane_macro:
        found = macro_clock_energies([args.lane_macro])
        if len(found) != 1:
            raise Failure(f"{shown(args.lane_macro)} is no macro Liberty")
        alternative_name, alternative = found.popitem()
    rows = []
    macro_total, idle_total, access_total, lane_now, lane_other, lane_other_access, timer_total = [0.0] * 7
    for name in sorted((name for name in netlist.cells if netlist.kind(name) == "BLOCK"),
                       key=lambda name: (not name.startswith("u_core.lanes"), name)):
        master = netlist.master(name)
        states = macro_energy.get(master, {})
        need_key = next((key for key in needs if key in name), None)
        for port in ("A", "B"):
            clock = activity.get(f"{name}.{port}_CLK")
            if clock is None or f"{port}_CLK" not in states:
                continue
            duty = {pin: activity.get(f"{name}.{port}_{pin}", (0, 0))[1] for pin in ("MEN", "WEN", "REN")}
            access, idle = port_power(states[f"{port}_CLK"], duty, clock[0] / 2)
            timer_total += sum(port_power(states[f"{port}_CLK"], duty, clock[0] / 2, independent_probability))
            if alternative and name.startswith("u_core.lanes"):
                other = port_power(alternative[f"{port}_CLK"], duty, clock[0] / 2)
                lane_now += access + idle
                lane_other += sum(other)
                lane_other_access += other[0]
            tied = ", ".join(f"{pin} {'high' if duty[pin] > 0.999 else 'low'}" for pin in ("WEN", "REN")
                             if duty[pin] > 0.999 or duty[pin] < 0.001) or "none"
            idle_total += idle
            access_total += access
            rows.append([name.replace("u_core.", "").replace(".u_macro", ""), port,
                         f"{26 * duty['MEN']:.2f}", needs.get(need_key, {}).get(port, ""), tied,
                         f3(mw(access)), f3(mw(idle)),
                         f3(mw(power[name][4])) if port == "A" else ""])
        macro_total += power[name][4]
    out.append(table(["Macro", "Port", "Accesses per tick", "Function needs per tick", "Enables tied",
                      "Access power", "Idle power", "Macro power"], rows,
                     ["l", "l", "r", "l", "l", "r", "r", "r"]) + "\n")
    out.append(f"The twelve macros draw {mw(macro_total):.3f} mW, of which {mw(access_total):.3f} mW in their "
               f"accesses and {mw(idle_total):.3f} mW in idle cycles.\n")
    under = access_total + idle_total - timer_total
    corrected = total_mw + mw(under)
    out.append(f"The timer prices each clock pin state of a macro as if MEN, WEN and REN were independent. "
               f"That is exact while WEN and REN are tied, and counts too few accesses where they are parts "
               f"of MEN. Its clock pin power of the macros is {mw(timer_total):.3f} mW against "
               f"{mw(access_total + idle_total):.3f} mW from the joint states above, so sign-off's total of "
               f"{total_mw:.3f} mW stands for {corrected:.3f} mW.\n")
    print(f"power_breakdown: macro clock pins {mw(under):.3f} mW above the timer's, total {corrected:.3f} mW "
          f"against sign-off's {total_mw:.3f} mW")
    if alternative:
        out.append(f"The lane sums use 32 words of their 256. The same accesses, with the enables as they "
                   f"are, would draw {mw(lane_other):.3f} mW on the kit's {alternative_name}, "
                   f"{mw(lane_other_access):.3f} mW of it in the accesses, against {mw(lane_now):.3f} mW now in "
                   f"the eight lanes, by each macro's Liberty energies (an estimate that leaves out the address "
                   f"and data pins).\n")

    # -------------------------------------------------------------------------
    # Pads
    # -------------------------------------------------------------------------

    out.append(section("6. Pads and the board load"))
    out.append(f"Every output pad drives the 10 pF that the constraints set on its port, swung from the pad "
               f"supply (iovdd, {volts:g} V in the pad Liberty). The board's share is 1/2 C V^2 per toggle "
               f"of the port in the workload, and the rest of the pad's power, its internal power above all, "
               f"is the pad cell's share.\n")
    rows = []
    pads = sorted((name for name in netlist.cells if kinds[name] == "pad"), key=lambda name: -power[name][4])
    board_total = 0.0
    by_port = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    for name in pads:
        port = netlist.pins[name].get("pad") if netlist.kind(name).startswith("PAD") else None
        board = 0.0
        if port in loads:
            toggles = activity.get(port, (0, 0))[0]
            board = 0.5 * loads[port] * 1e-12 * volts ** 2 * toggles
            if board > power[name][2] * 1.001 + 1e-12:
                raise Failure(f"the board load of {port} would draw {mw(board):.3f} mW, more than the "
                              f"{mw(power[name][2]):.3f} mW of switching power of {name}")
        board_total += board
        label = re.sub(r"\[\d+\]$", "", port) if port else "supply, filler and bond pads"
        entry = by_port[label]
        entry[0] += 1
        entry[1] += board
        entry[2] += power[name][4] - board
        entry[3] += power[name][4]
        cell = netlist.master(name).replace("sg13g2_", "")
        entry[4] = cell if entry[4] in ("", cell) else "several"
    for label, entry in sorted(by_port.items(), key=lambda item: -item[1][3]):
        rows.append([label, entry[0], entry[4], f3(mw(entry[1])), f3(mw(entry[2])), f3(mw(entry[3]))])
    pad_total = sum(power[name][4] for name in pads)
    rows.append(["total", len(pads), "", f3(mw(board_total)), f3(mw(pad_total - board_total)), f3(mw(pad_total))])
    out.append(table(["Port", "Pads", "Cell", "Board load", "Pad cells", "Total"], rows,
                     ["l", "r", "l", "r", "r", "r"]) + "\n")
    for swap in args.pad:
        prefix, _, cell = swap.partition("=")
        chosen = [name for name in pads if netlist.kind(name) == "PAD_OUTPUT"
                  and netlist.pins[name].get("pad", "").startswith(prefix)]
        masters = {netlist.master(name) for name in chosen}
        if len(masters) != 1:
            raise Failure(f"the output pads of {prefix} are {len(masters)} kinds of cell, not one")
        master = masters.pop()
        load = loads.get(netlist.pins[chosen[0]]["pad"], 0.0)
        ratio = pad_energy(libraries, cell, load) / pad_energy(libraries, master, load)
        internal = sum(power[name][1] for name in chosen)
        out.append(f"The {len(chosen)} {prefix} output pads are {master.replace('sg13g2_', '')}. Their internal "
                   f"power, {mw(internal):.3f} mW, would be {mw(internal * ratio):.3f} mW on "
                   f"{cell.replace('sg13g2_', '')}, by the ratio of the two cells' internal energy per toggle at "
                   f"{load:g} pF and 0.1 ns in the pad Liberty ({ratio:.3f}). The board's share stays.\n")

    # -------------------------------------------------------------------------
    # Workload
    # -------------------------------------------------------------------------

    out.append(section("7. Workload"))
    window = vectors[1]
    step_hz = clock_hz / 8
    tones = ", ".join(f"{vectors[2 + tone] / 2 ** 32 * step_hz / 1e3:.2f} kHz at {vectors[6 + tone]}"
                      for tone in range(4))
    coils = sum(1 for coil in range(16) if any(vectors[64 + 4 * coil + tone] for tone in range(4)))
    lane_duty = [activity.get(f"u_core.lanes[{lane}].u_lane.u_sums.u_macro.B_MEN", (0, 0))[1] for lane in range(8)]
    stall_modes = {0: "none", 1: "random", 2: "at byte positions"}
    figures_run = run["figures"]
    start, end, length = figures.get("window", (0.0, figures["workload_ns"], figures["workload_ns"]))
    steady = (float(figures_run.get("steady_start_ns", 0)), float(figures_run.get("steady_end_ns", 0)))
    rows = [["run", f"test=workload of the bench, on the final netlist, {run.get('checks', 0):,} checks, BENCH PASS"],
            ["counted", f"{start:,.0f} to {end:,.0f} ns of the run's {length:,.0f} ns ({cycles:,.0f} clk cycles)"],
            ["steady window", f"{steady[0]:,.0f} to {steady[1]:,.0f} ns, "
                              f"{'the window counted' if (start, end) == steady else 'not the window counted'}"],
            ["start", f"rst_n, {run.get('spi_writes', 0)} SPI writes and {run.get('spi_reads', 0)} reads "
                      f"in all, tables loaded ({1024 // vectors[14] * 2} entries), restart at "
                      f"{run.get('restart_ns', 0):,.0f} ns"],
            ["frames", f"{run['frames']} checked against the model, "
                       f"{float(figures_run.get('frame_bytes_per_us', 0)):.1f} frame bytes per us"],
            ["window", f"{window} ticks"],
            ["tones", tones],
            ["coils", f"{coils} of 16 with signal, all 8 lanes writing their sums in "
                      f"{100 * min(lane_duty):.1f}% to {100 * max(lane_duty):.1f}% of cycles"],
            ["actions", f"{vectors[21]} in the vector file (register writes, calibration start and stop, "
                        f"DAC capture)"],
            ["host stall", f"{stall_modes.get(vectors[25], vectors[25])}, {vectors[26]}% of cycles asked, "
                           f"stalled in {run.get('stalled', 0):,} host_clk cycles of the bench's count"]]
    for port, period, count in run["clocks"]:
        rows.append([f"clock {port}", f"{float(period):.3f} ns, {int(count):,} cycles in the run"])
    out.append(table(["Item", "Workload"], rows, ["l", "l"]) + "\n")

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    with open(os.path.join(args.output, "instances.tsv"), "w") as listing:
        listing.write("instance\tcell\tkind\tsignoff_group\tunit\ttotal_w\n")
        for name in sorted(power):
            listing.write(f"{name}\t{power[name][0]}\t{kinds[name]}\t{signoff_group[name]}\t{units[name]}\t"
                          f"{power[name][4]:.6e}\n")
    def wrapped(chunk):
        if chunk.startswith(("=", "..")) or "\n=" in chunk:
            return chunk
        return textwrap.fill(chunk.strip(), 79, break_on_hyphens=False) + "\n"
    with open(tables_path, "w") as report:
        report.write("\n".join(wrapped(chunk) for chunk in out))
    print(f"power_breakdown: PASS, {len(power):,} instances, {total_mw:.3f} mW in every table, "
          f"{time.time() - started:.0f} s; tables in {tables_path}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL, {failure}")
        sys.exit(1)
