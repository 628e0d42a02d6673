#!/usr/bin/env python3
# =============================================================================
# equivalence.py             Gating equivalence proof of one unit
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
SUFFIX = "_release_1_4"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBS = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = LIBS / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBS = sorted((LIBS / "sg13g2_sram" / "lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))

GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
SKIPPED = {"grackler.sv", "grackler_core.sv"}
SCAN_ENABLE = "scan_enable"

# Units proved together, because release 2.0 adds signals between them. One
# lane stands for all, since the lanes differ only in their coil words.
COMPOSITES = {
    "lane_column": {
        "parts": [("lane_sequencer", "u_sequencer"), ("mac_lane", "u_lane")],
        "nets": {("mac_lane", "clock_enable"): "lane_clock_enable"},
        "outputs": ["readout_word", "readout_valid", "readout_step"],
    },
}

# Combinational datapath modules cut at their pins. Each side's output is
# free, and the revised side takes the release 1.4 value whenever its inputs
# are equal, which keeps the multiplier miter out of the proof. The module
# pair is checked apart for combinational equivalence.
DATAPATH = ["carry_save_multiplier"]

# Flop types after dffunmap and their load-enable forms
ENABLE_FORM = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


class ProofError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def netlist(top, files, folder, name, undefined):
    script = folder / f"{name}.ys"
    output = folder / f"{name}.json"
    lines = [f"read_liberty -lib {lib}" for lib in MACRO_LIBS + [STDCELL_LIB]]
    lines += [
        f"read_slang --keep-hierarchy --top {top} " + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
    ]
    lines += [f"setattr -mod -set keep_hierarchy 1 {module}*" for module in DATAPATH]
    lines += [
        "flatten",
        f"prep -top {top}",
        "memory_map",
        "opt_clean",
        "chformal -remove",
        "dffunmap",
    ]
    if undefined == "zero":
        lines += ["setundef -undriven -zero", "setundef -zero"]
    else:
        lines += ["setundef -anyseq"]
    lines += [
        f"write_json {output}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = folder / f"{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line or "error:" in line]
        raise ProofError(f"yosys could not read the {name} side of {top}: " + " | ".join(errors[:3]))
    design = json.loads(output.read_text())
    return design["modules"][top], design["modules"]


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    if isinstance(value, int):
        return value
    return int(value, 2) if re.fullmatch(r"[01]+", value) else 0


def binary(value, width=32):
    return format(value, f"0{width}b")


class Module:

    def __init__(self, side, body):
        self.side = side
        self.body = body
        self.cells = body["cells"]
        self.ports = body["ports"]
        used = [bit for net in body["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        used += [bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int)]
        self.next_bit = max(used, default=1) + 1
        self.serial = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, parameters, directions, connections):
        self.serial += 1
        name = f"$equivalence${kind[1:]}${self.serial}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def buffer(self, source, target):
        width = len(source)
        self.add_cell("$pos", {"A_SIGNED": binary(0), "A_WIDTH": binary(width), "Y_WIDTH": binary(width)},
                      {"A": "input", "Y": "output"}, {"A": source, "Y": target})

    def logic(self, kind, left, right):
        output = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                             "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                      {"A": "input", "B": "input", "Y": "output"}, {"A": left, "B": right, "Y": output})
        return output

    def add_port(self, name, direction, bits):
        if name in self.ports:
            raise ProofError(f"{self.side}: port {name} already exists")
        self.ports[name] = {"direction": direction, "bits": bits}
        self.body["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def input_bit_names(self):
        names = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    names[bit] = (port, index)
        return names

    def public_names(self):
        names = {}
        for net, entry in self.body["netnames"].items():
            if entry.get("hide_name"):
                continue
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, set()).add(f"{net}[{index}]")
        return names


def ports(top, files, folder, name):
    script = folder / f"{name}.ys"
    output = folder / f"{name}.json"
    script.write_text(f"read_liberty -lib {STDCELL_LIB}\n" + "".join(f"read_liberty -lib {lib}\n" for lib in MACRO_LIBS)
                      + f"read_slang --top {top} " + " ".join(str(path) for path in files) + "\n"
                      + f"hierarchy -top {top}\nwrite_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise ProofError(f"yosys could not read {top}")
    entries = json.loads(output.read_text())["modules"][top]["ports"]
    return {port: (entry["direction"], len(entry["bits"])) for port, entry in entries.items()}


def composite(unit, suffix, files, folder, side):
    plan = COMPOSITES[unit]
    nets = {}
    driven = set()
    instances = []
    for part, instance in plan["parts"]:
        connections = []
        for port, (direction, width) in ports(part + suffix, files, folder, f"{side}_{part}_ports").items():
            net = plan["nets"].get((part, port), port)
            if nets.setdefault(net, width) != width:
                raise ProofError(f"{side}: net {net} has two widths")
            if direction == "output":
                driven.add(net)
            connections.append(f"        .{port} ({net})")
        instances.append(f"    {part}{suffix} {instance} (\n" + ",\n".join(connections) + "\n    );\n")
    declarations = [f"    input  logic {width_text(nets[net])}{net}" for net in nets if net not in driven]
    declarations += [f"    output logic {width_text(nets[net])}{net}" for net in plan["outputs"]]
    internal = [f"    logic {width_text(nets[net])}{net};\n" for net in nets if net in driven and net not in plan["outputs"]]
    text = (f"module {unit}{suffix} (\n" + ",\n".join(declarations) + "\n);\n\n" + "".join(internal) + "\n"
            + "\n".join(instances) + "\nendmodule\n")
    path = folder / f"{side}_{unit}.sv"
    path.write_text(text)
    return path


# -----------------------------------------------------------------------------
# Clock gates as load enables
# -----------------------------------------------------------------------------

def is_flop(cell):
    return cell["type"] in ENABLE_FORM or cell["type"] in ENABLE_FORM.values() or cell["type"].startswith("$sdff")


def clock_pins(cell):
    if is_flop(cell):
        return ["CLK"]
    if cell["type"].startswith(MACRO_PREFIX):
        return [pin for pin in cell["connections"] if pin.endswith("_CLK")]
    if cell["type"] == GATE_CELL:
        return ["CLK"]
    return []


def ungate(module):
    cells = module.cells
    for name, cell in cells.items():
        if cell["type"] in LATCHES:
            raise ProofError(f"{module.side}: latch {name} is not supported")

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            output = cell["connections"]["GCLK"][0]
            gates[output] = name

    # GATE or SCE of each cell, sampled where its registers take their edge
    enable_of = {}
    for output, name in gates.items():
        pins = cells[name]["connections"]
        enable_of[output] = module.logic("$or", pins["GATE"], pins["SCE"])

    def resolve(bit, seen=()):
        if bit not in gates:
            return bit, []
        if bit in seen:
            raise ProofError(f"{module.side}: clock gates form a loop")
        root, enables = resolve(cells[gates[bit]]["connections"]["CLK"][0], seen + (bit,))
        return root, enables + enable_of[bit]

    def combined(enables):
        enable = enables[0:1]
        for other in enables[1:]:
            enable = module.logic("$and", enable, [other])
        return enable

    # Every use of a gated clock must be a clock pin
    for name, cell in cells.items():
        allowed = set(clock_pins(cell))
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output" and pin != "Q":
                continue
            if pin in ("Q", "GCLK"):
                continue
            for bit in bits:
                if bit in gates and pin not in allowed:
                    raise ProofError(f"{module.side}: gated clock of {gates[bit]} reaches pin {pin} of {name}")
    for port, entry in module.ports.items():
        for bit in entry["bits"]:
            if bit in gates and entry["direction"] == "output":
                raise ProofError(f"{module.side}: gated clock of {gates[bit]} reaches output {port}")

    gated_flops = 0
    macro_enables = {}
    for name, cell in list(cells.items()):
        if is_flop(cell):
            clock = cell["connections"]["CLK"][0]
            if clock not in gates:
                continue
            if cell["type"] not in ENABLE_FORM:
                raise ProofError(f"{module.side}: flop {name} of type {cell['type']} on a gated clock")
            root, enables = resolve(clock)
            cell["type"] = ENABLE_FORM[cell["type"]]
            cell["connections"]["CLK"] = [root]
            cell["connections"]["EN"] = combined(enables)
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            gated_flops += parameter(cell, "WIDTH")
        elif cell["type"].startswith(MACRO_PREFIX):
            for pin in clock_pins(cell):
                clock = cell["connections"][pin][0]
                root, enables = resolve(clock)
                cell["connections"][pin] = [root]
                macro_enables[(name, pin)] = combined(enables) if enables else ["1"]

    for output, name in gates.items():
        del cells[name]
    return len(gates), gated_flops, macro_enables


# -----------------------------------------------------------------------------
# Macro cut
# -----------------------------------------------------------------------------

def plain(name):
    return re.sub(r"\W+", "_", name.lstrip("\\")).strip("_")


def cut_macros(module, macro_enables):
    macros = {}
    for name, cell in list(module.cells.items()):
        if not cell["type"].startswith(MACRO_PREFIX):
            continue
        prefix = "cut_" + plain(name)
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            port = f"{prefix}_{pin}"
            if pin.endswith("_CLK"):
                if "BIST" in pin:
                    continue
                clock_enable = f"{prefix}_{pin}_ENABLE"
                module.add_port(clock_enable, "output", module.new_bits(1))
                module.buffer(macro_enables[(name, pin)], module.ports[clock_enable]["bits"])
                pins[pin] = (port, len(bits), bits[0])
                continue
            fresh = module.new_bits(len(bits))
            if direction == "output":
                module.add_port(port, "input", fresh)
                module.buffer(fresh, bits)
            else:
                module.add_port(port, "output", fresh)
                module.buffer(bits, fresh)
            pins[pin] = (port, len(bits), None)
        macros[plain(name)] = {"type": cell["type"], "prefix": prefix, "pins": pins}
        del module.cells[name]
    return macros


def cut_datapath(module):
    cuts = {}
    for name, cell in list(module.cells.items()):
        if not any(part in cell["type"] for part in DATAPATH):
            continue
        prefix = "cut_" + plain(name)
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            port = f"{prefix}_{pin}"
            fresh = module.new_bits(len(bits))
            if direction == "output":
                module.add_port(port, "input", fresh)
                module.buffer(fresh, bits)
            else:
                module.add_port(port, "output", fresh)
                module.buffer(bits, fresh)
            pins[pin] = (port, len(bits), direction)
        cuts[plain(name)] = {"type": cell["type"], "prefix": prefix, "pins": pins}
        del module.cells[name]
    return cuts


def combinational_check(name, reference, revised, folder):
    for body in (reference, revised):
        if any(is_flop(cell) or cell["type"] in LATCHES for cell in body["cells"].values()):
            raise ProofError(f"datapath module of {name} holds registers")
    design = {"creator": "equivalence.py", "modules": {"datapath_reference": reference, "datapath_revised": revised}}
    source = folder / f"datapath_{name}.json"
    source.write_text(json.dumps(design))
    script = folder / f"datapath_{name}.ys"
    script.write_text(f"read_json {source}\n"
                      "setattr -mod -unset keep_hierarchy\n"
                      "miter -equiv -flatten -make_assert datapath_reference datapath_revised miter\n"
                      "hierarchy -top miter\n"
                      "flatten\n"
                      "opt -full\n"
                      "sat -verify -prove-asserts -timeout 300 miter\n")
    log = folder / f"datapath_{name}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ProofError(f"datapath module of {name} differs between the sides, or its check did not finish")


# -----------------------------------------------------------------------------
# Registers without reset
# -----------------------------------------------------------------------------

def unreset_bits(module):
    bits = []
    for name, cell in module.cells.items():
        if not is_flop(cell):
            continue
        kind = cell["type"]
        if kind in ("$adff", "$adffe", "$dffsr", "$dffsre"):
            continue
        if kind in ("$aldff", "$aldffe") and all(not isinstance(bit, int) for bit in cell["connections"]["AD"]):
            continue
        bits += [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
    return bits


def set_init(module, bits, value):
    """value is a list of '0', '1' or 'x', one for each bit, LSB first."""
    module.serial += 1
    module.body["netnames"][f"$equivalence$init${module.serial}"] = {
        "hide_name": 1, "bits": bits, "attributes": {"init": "".join(reversed(value))}}


def register_names(module):
    """Names from the flops themselves, so that an array element kept as a
    memory word on one side and as part of a flat register on the other
    still pairs up (operand[3][5] on both)."""
    names = {}
    unreset = set(unreset_bits(module))
    for name, cell in module.cells.items():
        if not is_flop(cell):
            continue
        stem = re.sub(r"\$\d+$", "", name.replace("$driver$", "").replace("$memory\\", "").lstrip("\\"))
        for index, bit in enumerate(cell["connections"]["Q"]):
            if bit in unreset:
                names[f"{stem}[{index}]"] = bit
    return names


def reset_values_as_init(module):
    for cell in module.cells.values():
        kind = cell["type"]
        q = cell["connections"].get("Q", [])
        if kind in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"]
            if isinstance(value, int):
                value = binary(value, len(q))
            set_init(module, q, list(reversed(value)))
        elif kind in ("$aldff", "$aldffe") and all(not isinstance(bit, int) for bit in cell["connections"]["AD"]):
            set_init(module, q, [bit if bit in ("0", "1") else "x" for bit in cell["connections"]["AD"]])


def share_initial_values(module, bits):
    """Matched registers without reset show a shared value in step 0, also to their own hold path."""
    step = module.new_bits(1)
    value = module.new_bits(len(bits))
    module.add_port("initial_step", "input", step)
    module.add_port("initial_value", "input", value)
    position = {bit: index for index, bit in enumerate(bits)}
    for name, cell in list(module.cells.items()):
        if not is_flop(cell) or not any(bit in position for bit in cell["connections"]["Q"]):
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            raise ProofError(f"{module.side}: flop {name} of type {cell['type']} can't take a shared start")
        q = cell["connections"]["Q"]
        shown = list(q)
        own = module.new_bits(len(q))
        for index, bit in enumerate(q):
            if bit in position:
                module.add_cell("$mux", {"WIDTH": binary(1)},
                                {"A": "input", "B": "input", "S": "input", "Y": "output"},
                                {"A": [own[index]], "B": [value[position[bit]]], "S": step, "Y": [bit]})
            else:
                module.buffer([own[index]], [bit])
        cell["connections"]["Q"] = own
        set_init(module, own, ["0" if bit in position else "x" for bit in shown])

        # The hold path reads the shown value
        if cell["type"] == "$dffe":
            width = len(q)
            loaded = module.new_bits(width)
            module.add_cell("$mux", {"WIDTH": binary(width)},
                            {"A": "input", "B": "input", "S": "input", "Y": "output"},
                            {"A": shown, "B": cell["connections"]["D"], "S": cell["connections"]["EN"], "Y": loaded})
            cell["type"] = "$dff"
            cell["connections"]["D"] = loaded
            del cell["connections"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            cell["port_directions"].pop("EN", None)


def undriven_bits(module):
    driven = set()
    for entry in module.ports.values():
        if entry["direction"] == "input":
            driven.update(entry["bits"])
    for cell in module.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                driven.update(bits)
    used = set()
    for cell in module.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                used.update(bit for bit in bits if isinstance(bit, int) and bit not in driven)
    names = {}
    for net, entry in sorted(module.body["netnames"].items()):
        stem = re.sub(r"\$\d+$", "", net)
        for index, bit in enumerate(entry["bits"]):
            if bit in used:
                names.setdefault(f"{stem}[{index}]", set()).add(bit)
    return {name: bits.pop() for name, bits in names.items() if len(bits) == 1}


def share_undriven(module, names):
    value = module.new_bits(len(names))
    module.add_port("undriven_value", "input", value)
    for index, name in enumerate(names):
        module.buffer([value[index]], [module.undriven[name]])


def async_resets(module):
    inputs = module.input_bit_names()
    resets = set()
    for cell in module.cells.values():
        if not is_flop(cell):
            continue
        for pin, polarity in (("ARST", "ARST_POLARITY"), ("ALOAD", "ALOAD_POLARITY"),
                              ("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")):
            for bit in cell["connections"].get(pin, []):
                if bit in inputs:
                    resets.add((inputs[bit], parameter(cell, polarity)))
    return resets


def clocks(module):
    inputs = module.input_bit_names()
    found = set()
    for name, cell in module.cells.items():
        if is_flop(cell):
            clock = cell["connections"]["CLK"][0]
            if clock not in inputs:
                raise ProofError(f"{module.side}: flop {name} is clocked by an internal net")
            found.add((inputs[clock], parameter(cell, "CLK_POLARITY")))
    return found


# -----------------------------------------------------------------------------
# Harness
# -----------------------------------------------------------------------------

def width_text(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def harness(unit, reference, revised, macros, datapath, matched, resets, clock, multiclock):
    lines = []
    add = lines.append
    reference_ports = {name: entry for name, entry in reference.ports.items() if not name.startswith("cut_")}
    revised_ports = {name: entry for name, entry in revised.ports.items() if not name.startswith("cut_")}
    for name in ("initial_step", "initial_value", "undriven_value"):
        reference_ports.pop(name, None)
        revised_ports.pop(name, None)

    inputs = {}
    outputs = {}
    for name in sorted(set(reference_ports) | set(revised_ports)):
        left = reference_ports.get(name)
        right = revised_ports.get(name)
        if left is None or right is None:
            entry = left or right
            if entry["direction"] == "input" and name == SCAN_ENABLE:
                continue
            side = "release 1.4" if right is None else "revised"
            raise ProofError(f"{entry['direction']} {name} exists only on the {side} side")
        if left["direction"] != right["direction"] or len(left["bits"]) != len(right["bits"]):
            raise ProofError(f"port {name} differs in direction or width")
        (inputs if left["direction"] == "input" else outputs)[name] = len(left["bits"])

    free = {name: width for name, width in inputs.items() if name != SCAN_ENABLE and name != clock}
    dout_pins = {}
    for macro, entry in macros.items():
        for pin, (port, width, _) in entry["pins"].items():
            if pin.endswith("_DOUT"):
                dout_pins[(macro, pin)] = (port, width)

    add(f"module equivalence_{unit} (")
    declarations = [f"    input wire {clock}"]
    declarations += [f"    input wire {width_text(width)}{name}" for name, width in free.items()]
    declarations += [f"    input wire {width_text(width)}{port}_next" for port, width in dout_pins.values()]
    if matched:
        declarations.append(f"    input wire {width_text(len(matched))}initial_value")
    if "undriven_value" in reference.ports:
        declarations.append(f"    input wire {width_text(len(reference.ports['undriven_value']['bits']))}undriven_value")
    for entry in datapath.values():
        for pin, (port, width, direction) in entry["pins"].items():
            if direction == "output":
                declarations.append(f"    input wire {width_text(width)}{port}_free_reference")
                declarations.append(f"    input wire {width_text(width)}{port}_free_revised")
    add(",\n".join(declarations))
    add(");")
    add("")

    # Clock of both sides, with the inputs changed only at its rising edge
    if multiclock:
        add("    reg clock_phase;")
        add("    reg clock_previous;")
        add("    always @($global_clock) clock_phase <= !clock_phase;")
        add("    always @($global_clock) clock_previous <= clock_phase;")
        add("    wire clock_rising = clock_phase && !clock_previous;")
        for name, width in free.items():
            add(f"    reg {width_text(width)}previous_{name};")
            add(f"    always @($global_clock) previous_{name} <= {name};")
        add("    always @* begin")
        add(f"        assume({clock} == clock_phase);")
        for name in free:
            add(f"        if (!$initstate && !clock_rising) assume({name} == previous_{name});")
        add("    end")
        add("")

    # Step 0 applies the asynchronous resets
    add("    wire initial_step = $initstate;")
    applied = {}
    for (port, index), active in sorted(resets):
        applied.setdefault(port, {})[index] = active
    for port, bits in applied.items():
        width = inputs[port]
        mask = sum(1 << index for index in bits)
        value = sum(active << index for index, active in bits.items())
        add(f"    wire {width_text(width)}{port}_applied = initial_step ? "
            f"(({port} & ~{width}'d{mask}) | {width}'d{value}) : {port};")
    add("")

    # Wires of each side
    for side in ("reference", "revised"):
        for name, width in outputs.items():
            add(f"    wire {width_text(width)}{side}_{name};")
        module = reference if side == "reference" else revised
        for port, entry in module.ports.items():
            if port.startswith("cut_") and entry["direction"] == "output":
                add(f"    wire {width_text(len(entry['bits']))}{side}_{port};")
    add("")

    # Datapath outputs, equal for equal inputs
    datapath_outputs = set()
    for entry in datapath.values():
        inputs_of = [port for port, _, direction in entry["pins"].values() if direction != "output"]
        same = " && ".join(f"reference_{port} == revised_{port}" for port in inputs_of) or "1'b1"
        for pin, (port, width, direction) in entry["pins"].items():
            if direction != "output":
                continue
            datapath_outputs.add(port)
            add(f"    wire {width_text(width)}reference_{port} = {port}_free_reference;")
            add(f"    wire {width_text(width)}revised_{port} = ({same}) ? {port}_free_reference : {port}_free_revised;")
    add("")

    # Both sides
    for side, module, top in (("reference", reference, f"{unit}{SUFFIX}"), ("revised", revised, unit)):
        add(f"    {top} {side} (")
        connections = []
        for port, entry in module.ports.items():
            if port in ("initial_step", "initial_value", "undriven_value"):
                connections.append(f"        .{port} ({port})")
            elif port in applied:
                connections.append(f"        .{port} ({port}_applied)")
            elif port.startswith("cut_") and port in datapath_outputs:
                connections.append(f"        .{port} ({side}_{port})")
            elif port.startswith("cut_"):
                if entry["direction"] == "input":
                    connections.append(f"        .{port} ({port})")
                else:
                    connections.append(f"        .{port} ({side}_{port})")
            elif port == SCAN_ENABLE:
                connections.append(f"        .{port} (1'b0)")
            elif entry["direction"] == "input":
                connections.append(f"        .{port} ({port})")
            else:
                connections.append(f"        .{port} ({side}_{port})")
        add(",\n".join(connections))
        add("    );")
        add("")

    # Effective accesses, as the kit's model muxes the BIST pins
    for macro, entry in macros.items():
        letters = sorted({pin.split("_")[0] for pin in entry["pins"]})
        prefix = entry["prefix"]
        for side in ("reference", "revised"):
            for letter in letters:
                def pin(name):
                    return f"{side}_{prefix}_{letter}_{name}"
                bist = f"{letter}_BIST_EN" in entry["pins"]

                def muxed(name):
                    if bist:
                        return f"({pin('BIST_EN')} ? {pin('BIST_' + name)} : {pin(name)})"
                    return pin(name)
                access = f"{pin('CLK_ENABLE')} && {muxed('MEN')}"
                add(f"    wire {side}_{prefix}_{letter}_read = {access} && {muxed('REN')};")
                add(f"    wire {side}_{prefix}_{letter}_write = {access} && {muxed('WEN')};")
                for name in ("ADDR", "DIN", "BM"):
                    width = entry["pins"][f"{letter}_{name}"][1]
                    add(f"    wire {width_text(width)}{side}_{prefix}_{letter}_{name.lower()} = {muxed(name)};")
        add("")

    # Shared read data, renewed only at an edge where a side reads
    for (macro, pin), (port, width) in dout_pins.items():
        letter = pin.split("_")[0]
        add(f"    reg {width_text(width)}{port};")
        add(f"    always @(posedge {clock}) begin")
        add(f"        if (reference_{macros[macro]['prefix']}_{letter}_read || "
            f"revised_{macros[macro]['prefix']}_{letter}_read) begin")
        add(f"            {port} <= {port}_next;")
        add("        end")
        add("    end")
    add("")

    # Properties
    add("    always @* begin")
    for name in outputs:
        add(f"        output_{name}: assert(reference_{name} == revised_{name});")
    for macro, entry in macros.items():
        prefix = entry["prefix"]
        for letter in sorted({pin.split("_")[0] for pin in entry["pins"]}):
            label = f"{macro}_{letter}"

            def both(name):
                return f"reference_{prefix}_{letter}_{name}", f"revised_{prefix}_{letter}_{name}"
            read = both("read")
            write = both("write")
            add(f"        {label}_read: assert({read[0]} == {read[1]});")
            add(f"        {label}_write: assert({write[0]} == {write[1]});")
            address = both("addr")
            add(f"        if ({read[0]} || {read[1]} || {write[0]} || {write[1]}) begin")
            add(f"            {label}_address: assert({address[0]} == {address[1]});")
            add("        end")
            mask = both("bm")
            data = both("din")
            add(f"        if ({write[0]} || {write[1]}) begin")
            add(f"            {label}_mask: assert({mask[0]} == {mask[1]});")
            add(f"            {label}_data: assert(({data[0]} & {mask[0]}) == ({data[1]} & {mask[1]}));")
            add("        end")
            if f"{letter}_DLY" in entry["pins"]:
                dly = (f"reference_{prefix}_{letter}_DLY", f"revised_{prefix}_{letter}_DLY")
                add(f"        {label}_delay: assert({dly[0]} == {dly[1]});")
    add("    end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def prepare(unit, rtl, folder, undefined):
    reference_files = sorted((HERE / "reference").glob("*.sv"))
    revised_files = sorted(path for path in pathlib.Path(rtl).glob("*.sv") if path.name not in SKIPPED)
    if not revised_files:
        raise ProofError(f"no sources in {rtl}")

    if unit in COMPOSITES:
        reference_files.append(composite(unit, SUFFIX, reference_files, folder, "reference"))
        revised_files.append(composite(unit, "", revised_files, folder, "revised"))

    reference_body, reference_modules = netlist(f"{unit}{SUFFIX}", reference_files, folder, "reference", undefined)
    revised_body, revised_modules = netlist(unit, revised_files, folder, "revised", undefined)
    reference = Module("release 1.4", reference_body)
    revised = Module("revised", revised_body)

    notes = {}
    macros = {}
    for module in (reference, revised):
        gates, flops, macro_enables = ungate(module)
        notes[module.side] = (gates, flops)
        macros[module.side] = cut_macros(module, macro_enables)
    datapath = {"release 1.4": cut_datapath(reference), "revised": cut_datapath(revised)}
    if set(datapath["release 1.4"]) != set(datapath["revised"]):
        raise ProofError(f"datapath instances differ: release 1.4 {sorted(datapath['release 1.4'])}, "
                         f"revised {sorted(datapath['revised'])}")
    for name, entry in datapath["release 1.4"].items():
        combinational_check(name, reference_modules[entry["type"]], revised_modules[datapath["revised"][name]["type"]],
                            folder)

    left, right = macros["release 1.4"], macros["revised"]
    if set(left) != set(right):
        raise ProofError(f"macro instances differ: release 1.4 {sorted(left)}, revised {sorted(right)}")
    for name in left:
        if left[name]["type"] != right[name]["type"]:
            raise ProofError(f"macro {name} is {left[name]['type']} against {right[name]['type']}")

    # Registers without reset: equal start where both sides have the same name
    names = {}
    for module in (reference, revised):
        public = module.public_names()
        names[module.side] = {}
        for bit in unreset_bits(module):
            for name in public.get(bit, ()):
                names[module.side][name] = bit
        for name, bit in register_names(module).items():
            names[module.side].setdefault(name, bit)
    common = sorted(set(names["release 1.4"]) & set(names["revised"]))
    matched = []
    taken = (set(), set())
    for name in common:
        pair = (names["release 1.4"][name], names["revised"][name])
        if pair[0] in taken[0] or pair[1] in taken[1]:
            continue
        taken[0].add(pair[0])
        taken[1].add(pair[1])
        matched.append((name, pair))
    free_start = {module.side: len(set(unreset_bits(module)) - taken[index])
                  for index, module in enumerate((reference, revised))}
    # Undriven bits, such as the unused leaves of an array's read multiplexer,
    # take one shared free value where both sides name them alike
    for module in (reference, revised):
        module.undriven = undriven_bits(module)
    undriven = sorted(set(reference.undriven) & set(revised.undriven))
    claimed = (set(), set())
    shared = []
    for name in undriven:
        pair = (reference.undriven[name], revised.undriven[name])
        if pair[0] in claimed[0] or pair[1] in claimed[1]:
            continue
        claimed[0].add(pair[0])
        claimed[1].add(pair[1])
        shared.append(name)
    if shared:
        share_undriven(reference, shared)
        share_undriven(revised, shared)

    for index, module in enumerate((reference, revised)):
        reset_values_as_init(module)
        if matched:
            share_initial_values(module, [pair[index] for _, pair in matched])

    found = clocks(reference) | clocks(revised)
    roots = {port for (port, _), _ in found}
    if len(roots) != 1:
        raise ProofError(f"expected one root clock, found {sorted(roots)}")
    clock = roots.pop()
    multiclock = any(polarity == 0 for _, polarity in found)
    for module in (reference, revised):
        inputs = module.input_bit_names()
        for entry in macros[module.side].values():
            for pin, (port, width, bit) in entry["pins"].items():
                if bit is not None and inputs.get(bit, (None,))[0] != clock:
                    raise ProofError(f"{module.side}: {port} is not on the unit clock {clock}")

    resets = async_resets(reference) | async_resets(revised)

    for module, name in ((reference, "reference"), (revised, "revised")):
        design = {"creator": "equivalence.py", "modules": {module_name(unit, name): module.body}}
        (folder / f"{name}_cut.json").write_text(json.dumps(design))
    (folder / "harness.v").write_text(harness(unit, reference, revised, left, datapath["release 1.4"], matched,
                                              resets, clock, multiclock))

    return {
        "gates": notes,
        "matched": len(matched),
        "undriven": (len(shared), len(reference.undriven) - len(shared), len(revised.undriven) - len(shared)),
        "free_start": free_start,
        "resets": sorted(f"{port}[{index}]" for (port, index), _ in resets),
        "clock": clock,
        "multiclock": multiclock,
        "macros": sorted(left),
    }


def module_name(unit, side):
    return f"{unit}{SUFFIX}" if side == "reference" else unit


def sby_file(unit, folder, timeout, multiclock, engine):
    text = f"""[options]
mode prove
multiclock {"on" if multiclock else "off"}
aigsmt z3
timeout {timeout}

[engines]
{engine}

[script]
read_json reference_cut.json
read_json revised_cut.json
read_verilog -formal harness.v
prep -top equivalence_{unit}
setundef -undriven -anyseq

[files]
{folder / "reference_cut.json"}
{folder / "revised_cut.json"}
{folder / "harness.v"}
"""
    path = folder / "proof.sby"
    path.write_text(text)
    return path


def depth_reached(work):
    depth = None
    for log in work.glob("engine_*/logfile.txt"):
        for line in log.read_text(errors="replace").splitlines():
            match = re.match(r"^\s*(\d+)\s*:", line) or re.search(r"in frame\s+(-?\d+)", line)
            if match:
                depth = max(depth or 0, int(match.group(1)))
    return depth


def prove(unit, arguments):
    folder = pathlib.Path(arguments.out).resolve() / unit
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        facts = prepare(unit, arguments.rtl, folder, arguments.undefined)
    except ProofError as error:
        line = f"{unit:<20} ERROR    {time.time() - start:7.1f} s  {error}"
        (folder / "result.txt").write_text(line + "\n")
        return False, line

    work = folder / "proof"
    sby = sby_file(unit, folder, arguments.timeout, facts["multiclock"], arguments.engine)
    result = subprocess.run(["sby", "-f", str(sby), "-d", str(work)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (folder / "sby.log").write_text(result.stdout)
    elapsed = time.time() - start

    status = {0: "PASS", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}.get(result.returncode, "ERROR")
    depth = depth_reached(work)
    steps = [int(match.group(1)) for match in re.finditer(r"failed assertion .* step (\d+)", result.stdout)]
    if status == "FAIL" and steps:
        depth = min(steps)
    failed = sorted({line.split("Assert failed in")[-1].strip() for line in result.stdout.splitlines()
                     if "Assert failed in" in line})
    gates = facts["gates"]
    reached = "step" if status == "FAIL" else "frame"
    line = (f"{unit:<20} {status:<8} {elapsed:7.1f} s  {reached} {depth if depth is not None else '-':>3}  "
            f"gates {gates['release 1.4'][0]:>2}/{gates['revised'][0]:<2}  "
            f"gated flops {gates['release 1.4'][1]:>4}/{gates['revised'][1]:<4}  "
            f"equal start {facts['matched']:>4}  free start {facts['free_start']['release 1.4']}/"
            f"{facts['free_start']['revised']}  undriven {facts['undriven'][0]}/{facts['undriven'][1]}/"
            f"{facts['undriven'][2]}  macros {len(facts['macros'])}"
            f"{'  multiclock' if facts['multiclock'] else ''}")
    line += "".join(f"\n    failed: {name}" for name in failed)
    (folder / "result.txt").write_text(line + "\n")
    return status == "PASS", line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="+")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/equivalence")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--engine", default="abc scorr; pdr")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--undefined", choices=["free", "zero"], default="free")
    arguments = parser.parse_args()

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(prove, unit, arguments) for unit in arguments.units]
        results = []
        for future in concurrent.futures.as_completed(futures):
            passed, line = future.result()
            print(line, flush=True)
            results.append(passed)

    failures = results.count(False)
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"EQUIVALENCE {verdict}, {len(results) - failures} of {len(results)} units proved in "
          f"{time.time() - start:.0f} s with {arguments.engine}, time-out {arguments.timeout} s, "
          f"undefined values {arguments.undefined}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
