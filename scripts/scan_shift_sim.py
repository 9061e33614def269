#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py    Scan shift simulation of a netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lib" / "NLDM"
PREAMBLE = [0, 0, 1, 1, 0, 1, 0, 1]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, cwd, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------

FIELDS = {"design": 2, "stage": 2, "clock": 7, "hold": 4, "enable": 3, "lengths": 5, "branch": 3,
          "cell": 6, "chain": 7, "segment": 6, "flop": 10, "lockup": 11}


def read_line(fields, definition, elements):
    kind = fields[0]
    if FIELDS[kind] != len(fields):
        raise ValueError(kind)
    if kind == "clock" and fields[1] == "shift":
        definition["clocks"].append((fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
    elif kind == "hold" and fields[1] == "shift":
        definition["holds"][fields[2]] = int(fields[3])
    elif kind == "enable":
        definition["enable"] = (fields[1], {"high": 1, "low": 0}[fields[2]])
    elif kind == "chain":
        index = int(fields[1])
        definition["chains"][index] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]),
                                       "inverting": int(fields[5])}
        elements[index] = []
    elif kind in ("flop", "lockup"):
        elements.setdefault(int(fields[1]), []).append(
            {"kind": kind, "position": int(fields[2]), "name": fields[3], "clock": fields[4],
             "edge": fields[5], "pin": fields[7], "load": int(fields[8]), "unload": int(fields[9])})


def read_definition(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    definition = {"chains": {}, "clocks": [], "holds": {}, "enable": None}
    elements = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            read_line(fields, definition, elements)
        except (KeyError, ValueError):
            fail(f"{path}:{number}: line not understood")

    chains = definition["chains"]
    if not chains:
        fail(f"{path} defines no chain")
    if set(elements) != set(chains):
        fail(f"{path} lists elements of chains it does not define, or defines chains without elements")
    if not definition["clocks"]:
        fail(f"{path} gives no shift clock")
    if len({clock[1:] for clock in definition["clocks"]}) != 1:
        fail(f"{path} gives shift clocks of different waveforms, but one tester clock drives them all")
    enable = definition["enable"]
    if enable is None or definition["holds"].get(enable[0]) != enable[1]:
        fail(f"{path} does not hold the scan enable at its active level in shift")

    for index, chain in chains.items():
        flops = [element for element in elements[index] if element["kind"] == "flop"]
        if len(flops) != chain["length"]:
            fail(f"chain {index} lists {len(flops)} flops but states {chain['length']}")
        position = 0
        for element in elements[index]:
            if element["position"] != position or element["unload"] != element["load"] ^ chain["inverting"]:
                fail(f"chain {index}: {element['name']} has an inconsistent position or polarity")
            position += element["kind"] == "flop"
        if elements[index][0]["kind"] != "flop" or elements[index][-1]["kind"] != "flop":
            fail(f"chain {index} begins or ends on a lockup")

        # Behind a rising-edge flop a falling-edge one would copy it in the
        # same cycle and add no stage.
        heads = 0
        while heads < len(flops) and flops[heads]["edge"] == "fall":
            heads += 1
        if any(flop["edge"] == "fall" for flop in flops[heads:]):
            fail(f"chain {index} has a falling-edge flop behind a rising-edge one")
        chain["flops"] = flops
        chain["elements"] = elements[index]
    return definition


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        fail(f"{name} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work, netlist_text):
    # Yosys writes functional models from the kit's Liberty. It skips the
    # clock gate, whose statetable it can't read, so the project's own
    # model of ICGx2 stands in, and for the stronger gates that the tree
    # step puts in (ICGx3 to ICGx5, the same function at more drive) a
    # wrapper of that model.
    models = work / "cells.v"
    if not models.exists():
        libraries = []
        for flavour in ("L", "SL", "R"):
            vt = {"L": "LVT", "SL": "SLVT", "R": "RVT"}[flavour]
            for source in sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")):
                target = work / "liberty" / source.name.removesuffix(".gz")
                target.parent.mkdir(exist_ok=True)
                if not target.exists():
                    opener = gzip.open if source.suffix == ".gz" else open
                    with opener(source, "rt") as handle:
                        target.write_text(handle.read())
                libraries.append(target)
        if not libraries:
            fail(f"no Liberty files in {LIBERTY_DIR}")
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], work, work / "yosys.log", 600)

    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    gates = ["ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L", "ICGx5_ASAP7_75t_L"]
    known |= {"ICGx2_ASAP7_75t_L", "fakeram_256x64", "fakeram7_64x256"} | set(gates)
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", netlist_text, re.M))
    # Tap and filler cells have no signal pins and get empty modules.
    physical = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\);", netlist_text, re.M))
    connected = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", netlist_text, re.M))
    missing = sorted(used - known - (physical - connected))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical - connected - known)))
    wrappers = work / "clock_gates.v"
    wrappers.write_text("".join(
        f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
        f"  ICGx2_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
        f"endmodule\n" for name in gates))
    return [models, stubs, wrappers, ROOT / "tb/models/asap7_cells.sv",
            ROOT / "tb/models/fakeram_256x64.sv", ROOT / "tb/models/fakeram7_64x256.sv"]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def instance_pattern(name):
    plain = name.replace("\\", "")
    return re.compile(r"^(\s*\w+\s+)\\?" + re.escape(plain) + r"\s*\((.*?)\);", re.M | re.S)


def scan_input_pin(text, name):
    # An asynchronous reset flop takes SI on input B1 of its scan mux.
    for instance, pin in ((name, "SI"), (name + "_scan_mux", "B1")):
        match = instance_pattern(instance).search(text)
        if match and re.search(r"\." + pin + r"\s*\(", match.group(2)):
            return match, pin
    fail(f"{name} is not in the netlist")


def swap_scan_inputs(text, first, second):
    connections = []
    for name in (first, second):
        match, pin = scan_input_pin(text, name)
        net = re.search(r"\." + pin + r"\s*\(\s*(.*?)\s*\)", match.group(2), re.S).group(1)
        connections.append((match.group(0), pin, net))
    for (block, pin, net), (_, _, other) in zip(connections, reversed(connections)):
        edited = re.sub(r"(\." + pin + r"\s*\()\s*" + re.escape(net) + r"\s*\)", lambda m: m.group(1) + other + ")", block)
        text = text.replace(block, edited, 1)
    return text


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def top_ports(text, top):
    header = re.search(r"^module\s+" + top + r"\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not header:
        fail(f"module {top} is not in the netlist")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", header.group(1), re.M):
        ports.append((direction, width.strip(), name))
    return ports


def sampled(chain, phase):
    """Elements of a chain read before the rising edge (low) or after it (high)"""
    return [element for element in chain["elements"]
            if (element["kind"] == "flop" or element["edge"] == "low") == (phase == "low")]


def testbench(path, top, ports, definition, streams, snapshots):
    # Shift mode with both resets released, and the holds of the definition
    held = {"rst_n": 1, "trst_n": 1, "tms": 1}
    held.update(definition["holds"])
    chains = definition["chains"]
    clocks = [port for port, _, _, _ in definition["clocks"]]
    period = definition["clocks"][0][1]
    inputs = {port_bit(chain["scan_in"])[0] for chain in chains.values()}
    if len(inputs) != 1:
        fail("the chains take their scan_in from more than one bus")
    scan_in = inputs.pop()
    outputs = {port_bit(chain["scan_out"])[0] for chain in chains.values()}
    if len(outputs) != 1:
        fail("the chains drive more than one scan_out bus")
    scan_out = outputs.pop()
    width = max(port_bit(chain["scan_in"])[1] for chain in chains.values()) + 1
    names = {name for _, _, name in ports}
    for port in list(held) + clocks:
        if port not in names:
            fail(f"{top} has no port {port}")

    cycles = len(next(iter(streams.values())))
    lines = ["module scan_shift_tb;", "", "  logic tester_clock;"]
    for direction, width_text, name in ports:
        lines.append(f"  logic {width_text + ' ' if width_text else ''}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for _, _, name in ports))
    lines += ["  );", ""]
    lines += [f"  assign {port} = tester_clock;" for port in clocks]
    lines.append("")
    lines.append(f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines += ["", "  initial begin"]
    for cycle in range(cycles):
        bits = ["0"] * width
        for index, chain in chains.items():
            bits[width - 1 - port_bit(chain["scan_in"])[1]] = str(streams[index][cycle])
        lines.append(f"    pattern[{cycle}] = {width}'b{''.join(bits)};")
    for direction, _, name in ports:
        if direction == "input" and name not in clocks and name != scan_in:
            lines.append(f"    {name} = '{held.get(name, 0)};")

    # Every element of a chain is read in the last cycles: flops and
    # latches transparent while the clock is low just before the rising
    # edge, latches transparent while it is high just after it.
    def show(phase):
        shown = []
        for index, chain in sorted(chains.items()):
            members = sampled(chain, phase)
            if members:
                references = ", ".join(f"dut.\\{element['name']} .{element['pin']}" for element in members)
                shown.append(f'        $display("STATE {phase} %0d {index} %b", cycle, {{{references}}});')
        return shown

    # Return-to-zero tester clock: scan_in is set at a fifth of the period,
    # the clock rises in the middle, and scan_out is read before it falls.
    step = period / 10
    lines += [
        "    tester_clock = 1'b0;",
        f"    {scan_in} = '0;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #{2 * step:g} {scan_in} = pattern[cycle];",
        f"      #{2 * step:g};",
        f"      if (cycle >= {cycles - snapshots}) begin",
        *show("low"),
        "      end",
        f"      #{step:g} tester_clock = 1'b1;",
        f"      #{4 * step:g};",
        f'      $display("SHIFT %0d %b", cycle, {scan_out});',
        f"      if (cycle >= {cycles - snapshots}) begin",
        *show("high"),
        "      end",
        f"      #{step:g} tester_clock = 1'b0;",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(work, simulator, sources, threads):
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "--Mdir", "obj", "-o", "scan_shift_tb",
                   "--timescale", "1ns/1ps"] + [str(path) for path in sources]
        run(command, work, work / "build.log", 3600)
        run([str(work / "obj/scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], work, work / "sim.log", 1800)
    else:
        command = ["iverilog", "-g2012", "-o", "scan_shift_tb.vvp", "-s", "scan_shift_tb"] + [str(path) for path in sources]
        run(command, work, work / "build.log", 3600)
        run(["vvp", "-n", "scan_shift_tb.vvp"], work, work / "sim.log", 3600)
    return (work / "sim.log").read_text()


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def measure(inputs, outputs, limit):
    # A bit set in cycle k leaves a chain of n stages in cycle k + n - 1.
    # Every length and polarity is tried, so a chain that is short, long or
    # of the wrong polarity is reported with what it really does.
    for delay in range(limit):
        for inverting in (0, 1):
            if all(outputs[k] == str(inputs[k - delay] ^ inverting) for k in range(delay, len(outputs))):
                return delay + 1, inverting
    return None, None


def wrong_states(log, chain, index, stream, first):
    """Elements whose output differs from the definition in a read cycle"""
    # Before the rising edge of cycle k the flop at position p holds the bit
    # of cycle k - 1 - p. A lockup at position p copies the flop before it.
    wrong = []
    for phase in ("low", "high"):
        members = sampled(chain, phase)
        if not members:
            continue
        reads = {int(cycle): bits for cycle, bits in
                 re.findall(r"^STATE " + phase + r" (\d+) " + str(index) + r" (\S+)$", log, re.M)}
        if sorted(reads) != list(range(first, len(stream))):
            fail(f"chain {index}: the simulation did not read its {phase}-phase elements in every read cycle")
        for cycle, bits in sorted(reads.items()):
            if len(bits) != len(members):
                fail(f"chain {index}: {len(bits)} bits read for {len(members)} elements")
            for element, bit in zip(members, bits):
                source = cycle - 1 - element["position"] + (element["kind"] == "lockup")
                if bit != str(stream[source] ^ element["load"]) and element["name"] not in wrong:
                    wrong.append(element["name"])
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--definition", required=True, help="scan chain definition of the hand-off")
    parser.add_argument("--work", default="build/dft/shift")
    parser.add_argument("--top", default="oeiras_xsf")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--swap", nargs=2, metavar="FLOP",
                        help="swap the scan inputs of two flops, named or as CHAIN:POSITION, in a copy of the netlist")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    definition = read_definition(options.definition)
    chains = definition["chains"]

    text = Path(options.netlist).read_text()
    if options.swap:
        names = []
        for reference in options.swap:
            place = re.fullmatch(r"(\d+):(\d+)", reference)
            if place:
                chain, position = int(place.group(1)), int(place.group(2))
                if chain not in chains or position >= chains[chain]["length"]:
                    fail(f"chain {chain} has no flop at position {position}")
                reference = chains[chain]["flops"][position]["name"]
            names.append(reference)
        text = swap_scan_inputs(text, *names)
        print(f"Scan inputs of {names[0]} and {names[1]} swapped")
    netlist = work / "netlist.v"
    netlist.write_text(text)
    ports = top_ports(text, options.top)

    # Pattern: 0011 0101, then random bits, the longest chain and 96 more in
    # all. Every element is read in the last 32 cycles, which tells apart
    # any two positions of a chain but for a chance of 2^-32, so no second
    # chain length of flush is needed to place each flop.
    longest = max(chain["length"] for chain in chains.values())
    snapshots = 32
    cycles = longest + 64 + snapshots
    generator = random.Random(options.seed)
    streams = {}
    for index in sorted(chains):
        streams[index] = PREAMBLE + [generator.randint(0, 1) for _ in range(cycles - len(PREAMBLE))]

    testbench(work / "scan_shift_tb.sv", options.top, ports, definition, streams, snapshots)
    sources = cell_models(work, text) + [netlist, work / "scan_shift_tb.sv"]
    log = simulate(work, options.simulator, sources, options.threads)
    if "SHIFT DONE" not in log:
        fail(f"the simulation stopped early, see {work / 'sim.log'}")

    samples = {int(cycle): bits for cycle, bits in re.findall(r"^SHIFT (\d+) (\S+)$", log, re.M)}
    if sorted(samples) != list(range(cycles)):
        fail(f"the simulation did not report every shift cycle, see {work / 'sim.log'}")
    outputs = {}
    for index, chain in chains.items():
        bit = port_bit(chain["scan_out"])[1]
        outputs[index] = [samples[k][len(samples[k]) - 1 - bit] for k in range(cycles)]

    failures = 0
    examples = []
    print(f"{'chain':>5}  {'length':>6}  {'measured':>8}  {'inverting':>9}  {'measured':>8}  {'elements':>8}  {'wrong':>5}  result")
    for index, chain in sorted(chains.items()):
        length, inverting = measure(streams[index], outputs[index], cycles - 16)
        wrong = wrong_states(log, chain, index, streams[index], cycles - snapshots)
        good = length == chain["length"] and inverting == chain["inverting"] and not wrong
        failures += not good
        examples += wrong[:2]
        shown = "none" if length is None else str(length)
        polarity = "-" if inverting is None else str(inverting)
        print(f"{index:>5}  {chain['length']:>6}  {shown:>8}  {chain['inverting']:>9}  {polarity:>8}  "
              f"{len(chain['elements']):>8}  {len(wrong):>5}  {'pass' if good else 'FAIL'}")

    flops = sum(chain["length"] for chain in chains.values())
    lockups = sum(len(chain["elements"]) - chain["length"] for chain in chains.values())
    if failures:
        detail = f", elements off their place: {', '.join(examples[:4])}" if examples else ""
        fail(f"{failures} of {len(chains)} chains do not shift as defined{detail}")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flops and {lockups} lockups in place, {cycles} shift cycles")


if __name__ == "__main__":
    main()
