#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

TOP = "ccu_top"
HOME_RESETS = {"clk_main": "rst_main_n", "clk_reg": "rst_reg_n"}
RESETS = tuple(sorted(HOME_RESETS.values()))
TIED_LOW = ("test_mode", "scan_en")
SYNCHRONIZERS = {"ccu_sync", "ccu_reset_sync", "ccu_reset_state_sync"}
GATE_CELL = "sg13g2_slgcp_1"
SLICE_CELL = "ccu_slice"

# RULES
# Registers are the flip-flops and latches, the kit's clock gates (latches on GATE) and the slice outputs.
# The clear set of a net holds the reset ports that reach it through logic, or through an asynchronous
# pin to a register output. A reset reaching a D input does not pass, because that register changes on its
# clock edge only. A slice output is cleared by whatever reaches the slice's rst_main_n pin.
# A destination is controlled by its own clear set if it has an asynchronous pin, by nothing if the table keeps
# it, and otherwise by the home reset of its clock.
# It samples the logic cone of its D, EN and synchronous reset inputs and of the GATE of every clock gate on its
# clock. A source in that cone whose clear set is not inside the destination's control is a crossing.
# The first stage of a synchronizer is exempt. A crossing that the table qualifies is reported, not failed.

# STUBS
STUBS = f"""
(* blackbox *)
module {GATE_CELL} (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""

# CELL TYPES
# clock, asynchronous and sampled pins
REGISTER_PINS = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "EN", "SRST")),
    "$sdffce": ("CLK", (), ("D", "EN", "SRST")),
    "$aldff": ("CLK", ("ALOAD", "AD"), ("D",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), ("D", "EN")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
    "$dlatch": ("EN", (), ("D",)),
    "$adlatch": ("EN", ("ARST",), ("D",)),
    "$dlatchsr": ("EN", ("SET", "CLR"), ("D",)),
    "$sr": (None, ("SET", "CLR"), ()),
    GATE_CELL: ("CLK", (), ("GATE",)),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
WHOLE_WORD = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
    "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$demux", "$tribuf", "$lut", "$sop",
}
GATE_LEVEL = re.compile(r"\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_$")
CLOCK_BUFFERS = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}


class CheckError(Exception):
    pass


# ELABORATION
def elaborate(rtl, slice_blackbox, out):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    if not os.path.isfile(slice_blackbox):
        raise CheckError(f"{slice_blackbox} not found")
    files = sorted(glob.glob(os.path.join(rtl, "common", "*.v"))) + sorted(glob.glob(os.path.join(rtl, "top", "*.v")))
    if not os.path.isfile(os.path.join(rtl, "top", f"{TOP}.v")):
        raise CheckError(f"{rtl}/top/{TOP}.v not found")
    stubs = os.path.join(out, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    names = os.path.join(out, "register_names.txt")
    netlist = os.path.join(out, f"{TOP}.json")
    log = os.path.join(out, "yosys.log")
    for path in (names, netlist):
        if os.path.exists(path):
            os.remove(path)

    # The register list is taken before opt, which renames the flip-flops that it splits.
    script = "; ".join([
        "read_slang " + " ".join(files + [stubs, slice_blackbox]),
        f"hierarchy -top {TOP}",
        "proc",
        f"tee -q -o {names} select -list t:$*dff* t:$*dlatch* t:$sr",
        "flatten",
        *[f"connect -set {pin} 1'b0" for pin in TIED_LOW],
        "opt",
        "opt_clean",
        f"write_json {netlist}",
    ])
    status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(netlist):
        with open(log, errors="replace") as handle:
            tail = handle.read().splitlines()[-5:]
        raise CheckError("yosys failed, see " + log + "\n" + "\n".join(tail))
    with open(names) as handle:
        register_names = {line.split("/", 1)[1][len("$driver$"):] for line in handle
                          if "/$driver$" in line}
    with open(netlist) as handle:
        return json.load(handle), files, register_names


def modules_by_line(files):
    modules = {}
    for path in files:
        starts = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    starts.append((number, match.group(1)))
        modules[os.path.realpath(path)] = starts
    return modules


def module_of(cell, modules):
    source = cell.get("attributes", {}).get("src", "").split("|")[0]
    match = re.match(r"(.*):(\d+)\.", source)
    if not match:
        return None
    owner = None
    for number, name in modules.get(os.path.realpath(match.group(1)), []):
        if number <= int(match.group(2)):
            owner = name
    return owner


# NETLIST GRAPH
def nets(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def comb_fanin(cell):
    kind = cell["type"]
    pins = cell["connections"]
    if kind in BITWISE:
        signed = {pin: int(cell["parameters"].get(f"{pin}_SIGNED", "0"), 2) for pin in ("A", "B")}
        fanin = {}
        for index, out in enumerate(pins["Y"]):
            inputs = []
            for pin in ("A", "B"):
                bits = pins.get(pin, [])
                if index < len(bits):
                    inputs.append(bits[index])
                elif bits and signed[pin]:
                    inputs.append(bits[-1])
            fanin[out] = inputs
        return fanin
    if kind in ("$mux", "$bwmux", "$pmux", "$bmux"):
        width = len(pins["Y"])
        words = pins.get("B", []) + pins["A"] if kind != "$bmux" else pins["A"]
        select = pins["S"]
        fanin = {}
        for index, out in enumerate(pins["Y"]):
            own = [select[index]] if kind == "$bwmux" else select
            fanin[out] = words[index::width] + own
        return fanin
    if kind in WHOLE_WORD or GATE_LEVEL.match(kind):
        inputs = [bit for pin, bits in pins.items() if cell["port_directions"][pin] == "input" for bit in bits]
        outputs = [bit for pin, bits in pins.items() if cell["port_directions"][pin] == "output" for bit in bits]
        return {out: inputs for out in outputs}
    return None


class Register:
    def __init__(self, name, cell_name, kind):
        self.name = name
        self.cell_name = cell_name
        self.kind = kind
        self.outputs = []
        self.clock = None
        self.asynchronous = []
        self.sampled = []
        self.exempt = False


def bit_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in nets(net["bits"]):
                names[bit].append(name)
    return names


def register_name(cell_name, bit, names, register_names):
    candidates = sorted(names.get(bit, []))
    for name in candidates:
        if name in register_names:
            return name
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    return min(candidates, key=len) if candidates else cell_name


def build(netlist, files, register_names):
    if TOP not in netlist["modules"]:
        raise CheckError(f"{TOP} missing from the netlist")
    module = netlist["modules"][TOP]
    modules = modules_by_line(files)
    names = bit_names(module)
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in nets(port["bits"]):
                ports[bit] = name
    drivers = {}
    fanin = {}
    registers = []
    loads = defaultdict(list)

    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in REGISTER_PINS:
            clock_pin, asynchronous_pins, sampled_pins = REGISTER_PINS[kind]
            output_pin = "GCLK" if kind == GATE_CELL else "Q"
            by_name = {}
            for index, bit in enumerate(pins[output_pin]):
                if not isinstance(bit, int):
                    continue
                name = cell_name if kind == GATE_CELL else register_name(cell_name, bit, names, register_names)
                if name not in by_name:
                    register = Register(name, cell_name, kind)
                    register.clock = nets(pins[clock_pin])[0] if clock_pin and nets(pins[clock_pin]) else None
                    register.asynchronous = [bit for pin in asynchronous_pins for bit in nets(pins[pin])]
                    register.sampled = [bit for pin in sampled_pins if pin != "D" for bit in nets(pins[pin])]
                    register.exempt = name.endswith(".stage1") and module_of(cell, modules) in SYNCHRONIZERS
                    by_name[name] = register
                    registers.append(register)
                register = by_name[name]
                register.outputs.append(bit)
                if "D" in sampled_pins and isinstance(pins["D"][index], int):
                    register.sampled.append(pins["D"][index])
                drivers[bit] = register
            for register in by_name.values():
                for bit in register.asynchronous:
                    loads[bit].extend(register.outputs)
        elif kind == SLICE_CELL:
            reset = nets(pins["rst_main_n"])
            slice_outputs = []
            for pin, bits in pins.items():
                if cell["port_directions"][pin] != "output" or not nets(bits):
                    continue
                register = Register(f"{cell_name}.{pin}", cell_name, kind)
                register.asynchronous = reset
                register.outputs = nets(bits)
                registers.append(register)
                slice_outputs += register.outputs
                for bit in register.outputs:
                    drivers[bit] = register
            for bit in reset:
                loads[bit].extend(slice_outputs)
        else:
            cell_fanin = comb_fanin(cell)
            if cell_fanin is None:
                raise CheckError(f"unknown cell type {kind} ({cell_name})")
            for out, inputs in cell_fanin.items():
                if isinstance(out, int):
                    fanin[out] = nets(inputs)
                    drivers[out] = cell
                    for bit in fanin[out]:
                        loads[bit].append(out)
    if not registers:
        raise CheckError("no registers found")
    return ports, drivers, fanin, registers, loads


# CLEAR SETS
def clear_sets(ports, loads):
    missing = set(RESETS) - set(ports.values())
    if missing:
        raise CheckError(f"reset ports missing: {' '.join(sorted(missing))}")
    cleared = defaultdict(set)
    for start, port in ports.items():
        if port not in RESETS:
            continue
        pending = [start]
        while pending:
            bit = pending.pop()
            if port in cleared[bit]:
                continue
            cleared[bit].add(port)
            pending.extend(loads.get(bit, ()))
    return cleared


def register_clear(register, cleared):
    return frozenset().union(*(cleared.get(bit, set()) for bit in register.asynchronous))


# CLOCKS
def trace_clock(register, ports, drivers):
    bit = register.clock
    gates = []
    while True:
        if bit in ports:
            if ports[bit] not in HOME_RESETS:
                raise CheckError(f"clock of {register.name} comes from port {ports[bit]}")
            return ports[bit], gates
        driver = drivers.get(bit)
        if isinstance(driver, Register) and driver.kind == GATE_CELL:
            gates.append(driver)
            bit = driver.clock
        elif isinstance(driver, dict) and driver["type"] in CLOCK_BUFFERS:
            bit = nets(driver["connections"]["A"])[0]
        else:
            raise CheckError(f"clock of {register.name} does not trace to {' or '.join(HOME_RESETS)}")


# SAMPLED LOGIC
def sources_of(bits, drivers, fanin):
    sources = set()
    seen = set()
    pending = list(bits)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if isinstance(driver, Register):
            sources.add(driver)
        elif bit in fanin:
            pending.extend(fanin[bit])
    return sources


# TABLE
def read_table(path):
    kept = []
    qualified = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if fields[0] == "kept" and len(fields) == 3 and all(fields):
                kept.append({"line": number, "destination": fields[1], "used": False})
            elif fields[0] == "qualified" and len(fields) == 4 and all(fields):
                qualified.append({"line": number, "destination": fields[1], "source": fields[2], "used": False})
            else:
                raise CheckError(f"{path}:{number}: not a kept or qualified entry")
    return kept, qualified


def resets_text(resets):
    return ",".join(sorted(resets)) or "none"


# CHECK
def check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.table):
        raise CheckError(f"{arguments.table} not found")
    kept, qualified = read_table(arguments.table)
    netlist, files, register_names = elaborate(arguments.rtl, arguments.slice_blackbox, arguments.out)
    ports, drivers, fanin, registers, loads = build(netlist, files, register_names)
    cleared = clear_sets(ports, loads)
    clocks = {}

    crossings = {}
    sources_seen = set()
    for register in registers:
        for entry in kept:
            if fnmatch.fnmatchcase(register.name, entry["destination"]):
                entry["used"] = True
    for destination in registers:
        if destination.kind == SLICE_CELL:
            continue
        if destination.clock is None:
            clock, gates = None, []
        else:
            if destination.clock not in clocks:
                clocks[destination.clock] = trace_clock(destination, ports, drivers)
            clock, gates = clocks[destination.clock]
        if destination.asynchronous:
            control = register_clear(destination, cleared)
        elif any(fnmatch.fnmatchcase(destination.name, entry["destination"]) for entry in kept):
            control = frozenset()
        else:
            control = frozenset([HOME_RESETS[clock]])
        sampled = destination.sampled + [bit for gate in gates for bit in gate.sampled]
        for source in sources_of(sampled, drivers, fanin):
            sources_seen.add(source.name)
            resets = register_clear(source, cleared)
            if destination.exempt or resets <= control:
                continue
            key = (destination.name, source.name)
            old_resets, old_control = crossings.get(key, (frozenset(), frozenset()))
            crossings[key] = (old_resets | resets, old_control | control)

    # REPORT
    lines = []
    failed = 0
    for (destination, source), (resets, control) in sorted(crossings.items()):
        status = "failed"
        for entry in qualified:
            if fnmatch.fnmatchcase(destination, entry["destination"]) and fnmatch.fnmatchcase(source, entry["source"]):
                entry["used"] = True
                status = "qualified"
        failed += status == "failed"
        lines.append(f"{status:<10} {destination}  <-  {source}  cleared by {resets_text(resets)}, "
                     f"controlled by {resets_text(control)}")
    unused = [entry for entry in kept + qualified if not entry["used"]]
    print(f"registers  {len(set(register.name for register in registers))}")
    print(f"sources    {len(sources_seen)}")
    print(f"crossings  {len(crossings)}")
    print(f"qualified  {len(crossings) - failed}")
    print(f"failed     {failed}")
    for line in lines:
        print(line)
    for entry in unused:
        pattern = entry["destination"] + (f"  <-  {entry['source']}" if "source" in entry else "")
        print(f"unmatched  {arguments.table}:{entry['line']}  {pattern}")
    if failed or unused:
        raise CheckError(f"{failed} crossings failed, {len(unused)} table entries match nothing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--slice-blackbox", required=True)
    parser.add_argument("--table", default="scripts/reset_crossings_ccu_top.tsv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    try:
        check(arguments)
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL reset crossings {TOP}: {error}")
        return 1
    print(f"PASS reset crossings {TOP} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
