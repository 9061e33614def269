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
PERIOD_NS = 10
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

def read_chains(path):
    chains = {}
    cells = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            index = int(fields[1])
            chains[index] = {"scan_in": fields[2], "scan_out": fields[3],
                             "length": int(fields[4]), "inverting": int(fields[5])}
            cells[index] = []
        elif fields[0] in ("flop", "lockup"):
            cells[int(fields[1])].append({"kind": fields[0], "position": int(fields[2]),
                                          "name": fields[3], "edge": fields[5]})
    if not chains:
        fail(f"{path} defines no chain")
    for index, chain in chains.items():
        flops = [cell for cell in cells[index] if cell["kind"] == "flop"]
        if len(flops) != chain["length"]:
            fail(f"chain {index} lists {len(flops)} flops but states {chain['length']}")
        if chain["inverting"] != len(flops) % 2:
            fail(f"chain {index} states inverting {chain['inverting']} for {len(flops)} inverting flops")

        # Behind a rising-edge flop a falling-edge one would copy it in the
        # same cycle and add no stage.
        heads = 0
        while heads < len(flops) and flops[heads]["edge"] == "fall":
            heads += 1
        if any(flop["edge"] == "fall" for flop in flops[heads:]):
            fail(f"chain {index} has a falling-edge flop behind a rising-edge one")
        chain["flops"] = flops
    return chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work, netlist_text):
    # Yosys writes functional models from the kit's Liberty. It skips the
    # clock gate, whose statetable it can't read, so the project's own
    # model of ICGx2 stands in.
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
    known |= {"ICGx2_ASAP7_75t_L", "fakeram_256x64", "fakeram7_64x256"}
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S+\s*\(", netlist_text, re.M))
    # Tap and filler cells have no signal pins and get empty modules.
    physical = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\);", netlist_text, re.M))
    connected = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\.", netlist_text, re.M))
    missing = sorted(used - known - (physical - connected))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical - connected - known)))
    return [models, stubs, ROOT / "tb/models/asap7_cells.sv",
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


def testbench(path, top, ports, chains, streams):
    # Shift mode with both resets released
    held = {"scan_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 1, "tms": 1}
    count = max(chains) + 1
    cycles = len(streams[0])
    lines = ["module scan_shift_tb;", "", "  logic tester_clock;"]
    for direction, width, name in ports:
        lines.append(f"  logic {width + ' ' if width else ''}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for _, _, name in ports))
    lines += ["  );", "", "  assign clk = tester_clock;", "  assign tck = tester_clock;", ""]
    lines.append(f"  logic [{count - 1}:0] pattern [0:{cycles - 1}];")
    lines += ["", "  initial begin"]
    for cycle in range(cycles):
        word = "".join(str(streams[c][cycle]) for c in reversed(range(count)))
        lines.append(f"    pattern[{cycle}] = {count}'b{word};")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "tck", "scan_in"):
            lines.append(f"    {name} = '{held.get(name, 0)};")
    # Return-to-zero tester clock: scan_in is set 3 ns before the rising
    # edge in the middle of each 10 ns cycle, and scan_out is read 4 ns after it.
    lines += [
        "    tester_clock = 1'b0;",
        "    scan_in = '0;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #2 scan_in = pattern[cycle];",
        "      #3 tester_clock = 1'b1;",
        "      #4;",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "      #1 tester_clock = 1'b0;",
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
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
    chains = read_chains(options.chains)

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
    names = {name for _, _, name in ports}
    for port in ("clk", "tck", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in names:
            fail(f"{options.top} has no port {port}")

    # Pattern: 0011 0101, then random bits, twice the longest chain in all
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + 64
    generator = random.Random(options.seed)
    streams = {}
    for index in range(max(chains) + 1):
        streams[index] = PREAMBLE + [generator.randint(0, 1) for _ in range(cycles - len(PREAMBLE))]

    testbench(work / "scan_shift_tb.sv", options.top, ports, chains, streams)
    sources = cell_models(work, text) + [netlist, work / "scan_shift_tb.sv"]
    log = simulate(work, options.simulator, sources, options.threads)
    if "SHIFT DONE" not in log:
        fail(f"the simulation stopped early, see {work / 'sim.log'}")

    samples = {}
    for cycle, scan_in, scan_out in re.findall(r"^SHIFT (\d+) (\S+) (\S+)$", log, re.M):
        samples[int(cycle)] = scan_out[::-1]
    outputs = {index: [samples[k][index] for k in range(cycles)] for index in chains}

    failures = 0
    print(f"{'chain':>5}  {'length':>6}  {'measured':>8}  {'inverting':>9}  {'measured':>8}  result")
    for index, chain in sorted(chains.items()):
        length, inverting = measure(streams[index], outputs[index], cycles - 16)
        good = length == chain["length"] and inverting == chain["inverting"]
        failures += not good
        shown = "none" if length is None else str(length)
        polarity = "-" if inverting is None else str(inverting)
        print(f"{index:>5}  {chain['length']:>6}  {shown:>8}  {chain['inverting']:>9}  {polarity:>8}  {'pass' if good else 'FAIL'}")

    flops = sum(chain["length"] for chain in chains.values())
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift as defined")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flops} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
