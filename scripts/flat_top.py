#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_top.py    Flat timing in a one-instance top against the block
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_top.tcl"
BLOCK = "oeiras_xsf"
TOP = "oeiras_xsf_top"
INSTANCE = "u_xsf"
CORNERS = {"FF": "fast", "SS": "slow"}
MODES = ["func", "shift"]
VIEWS = ["block", "flat"]
TIMEOUT_S = 1800

# Warning 1010 is printed in func, where the clk and tck periods have no
# common multiple that the timer accepts. Any other warning fails the run.
ACCEPTED_WARNINGS = {"1010"}


# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

def block_ports(netlist, module):
    text = netlist.read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                      text, re.MULTILINE | re.DOTALL)
    if not match:
        raise SystemExit(f"flat_top: no module {module} in {netlist}")
    header = [name.strip() for name in match.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) for name in header):
        raise SystemExit(f"flat_top: port list of {module} in {netlist} is not plain names")

    declared = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);"
    for direction, width, names in re.findall(pattern, match.group(2), re.MULTILINE):
        for name in (item.strip() for item in names.split(",")):
            if name in declared:
                raise SystemExit(f"flat_top: port {name} of {module} declared twice")
            declared[name] = (direction, re.sub(r"\s+", "", width))

    undeclared = [name for name in header if name not in declared]
    unlisted = [name for name in declared if name not in header]
    if undeclared or unlisted or len(set(header)) != len(header):
        raise SystemExit(f"flat_top: ports of {module} and their declarations differ "
                         f"(undeclared {undeclared[:5]}, not in the port list {unlisted[:5]})")
    return [(name, *declared[name]) for name in header]


def write_top(ports, path):
    lines = [f"module {TOP} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {BLOCK} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def session(arguments, view, corner, mode, top):
    out = arguments.out / view / corner / mode
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        stale.unlink()
    environment = dict(os.environ,
                       FLAT_VIEW=view,
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_NETLIST=str(arguments.netlist),
                       FLAT_TOP=str(top),
                       FLAT_SPEF=str(arguments.spef_dir / f"{BLOCK}_{CORNERS[corner]}.spef"),
                       FLAT_ROOT=str(arguments.root),
                       FLAT_OUT=str(out),
                       FLAT_LIBRARY_DIR=str(arguments.library_dir))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SESSION)]
    log = out / "sta.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {TIMEOUT_S} s"
    seconds = time.monotonic() - start

    label = f"{view} {corner} {mode}"
    problems = []
    text = log.read_text(errors="replace")
    if code != 0:
        problems.append(f"{label}: sta ended with {code} (see {log})")
    if "FLAT_TOP SESSION DONE" not in text:
        problems.append(f"{label}: session did not finish (see {log})")
    messages = []
    for line in text.splitlines():
        message = re.match(r"\s*(Warning|Error)\s*(\d*)", line)
        if message and not (message.group(1) == "Warning" and message.group(2) in ACCEPTED_WARNINGS):
            messages.append(line.strip())
    problems += [f"{label}: {line}" for line in messages[:5]]
    if len(messages) > 5:
        problems.append(f"{label}: {len(messages) - 5} more warnings and errors in {log}")

    result = {"seconds": seconds}
    for check, report in (("hold", "hold.rpt"), ("setup", "setup.rpt")):
        figure, trouble = worst(out / "summary.rpt", out / report, check)
        result[check] = figure
        problems += [f"{label}: {item}" for item in trouble if f"{label}: {item}" not in problems]
    result["endpoints"], trouble = endpoints(out / "hold_endpoints.rpt", view == "flat")
    problems += [f"{label}: {item}" for item in trouble]
    result["port_nets"] = summary_value(out / "summary.rpt", r"partly annotated port nets (\d+)")
    return result, problems


def summary_value(path, pattern):
    if not path.is_file():
        return None
    found = re.findall(rf"^{pattern}$", path.read_text(), re.MULTILINE)
    return found[0] if len(found) == 1 else None


def worst(summary, report, check):
    side = "min" if check == "hold" else "max"
    if not summary.is_file():
        return None, [f"no {summary.name}"]
    if not report.is_file():
        return None, [f"no {report.name}"]
    value = summary_value(summary, rf"worst slack {side} (\S+)")
    if value is None:
        return None, [f"{summary.name} holds no single 'worst slack {side}' line"]
    try:
        figure = float(value)
    except ValueError:
        return None, [f"{summary.name}: worst slack {side} reads {value}"]
    slacks = [float(item) for item in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)",
                                                 report.read_text(), re.MULTILINE)]
    if not slacks:
        return None, [f"{report.name} holds no slack line"]
    if abs(min(slacks) - figure) > 0.002:
        return None, [f"{report.name} worst path {min(slacks)} ps against {figure} ps in {summary.name}"]
    return figure, []


# Hold slack by endpoint, with the instance prefix taken off in the flat view
def endpoints(path, flat):
    if not path.is_file():
        return {}, [f"no {path.name}"]
    found = {}
    problems = []
    row = re.compile(r"^(\S+) \([^)]*\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
    skipped = re.compile(r"^(Warning 1010: .*|min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|\s*)$")
    for line in path.read_text().splitlines():
        match = row.match(line)
        if match:
            name = match.group(1)
            if flat and name.startswith(f"{INSTANCE}/"):
                name = name[len(INSTANCE) + 1:]
            found.setdefault(name, float(match.group(4)))
        elif not skipped.match(line):
            problems.append(f"{path.name} line not understood: {line[:120]}")
    if not found:
        problems.append(f"{path.name} holds no endpoint")
    return found, problems[:5]


# ----------------------------------------------------------------------------
# Constraints as read in both views
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival, which
# moves when the arrivals move, so the reference pins are compared apart.
def constraints(path, flat):
    if not path.is_file():
        return None, None
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    lines = []
    references = set()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        if flat:
            line = re.sub(rf"(?<=[{{\s]){INSTANCE}/", "", line)
        references.update(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", line))
        line = re.sub(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", line)
        lines.append(re.sub(r"\s+", " ", line))
    return sorted(lines), references


def compare_constraints(arguments, corner, mode):
    label = f"{corner} {mode}"
    block, block_references = constraints(arguments.out / "block" / corner / mode / "constraints.sdc", False)
    flat, flat_references = constraints(arguments.out / "flat" / corner / mode / "constraints.sdc", True)
    if block is None or flat is None:
        return [f"{label}: constraints of a view were not written"]
    if block_references != flat_references:
        print(f"{label}: reference pins block {sorted(block_references)}, flat {sorted(flat_references)}")
    if block == flat:
        print(f"{label}: {len(block)} constraint lines alike in both views")
        return []
    lost = sorted(set(block) - set(flat))
    added = sorted(set(flat) - set(block))
    problems = [f"{label}: flat constraints differ from the block's ({len(lost)} lost, {len(added)} added)"]
    problems += [f"{label}: lost {line[:160]}" for line in lost[:5]]
    problems += [f"{label}: added {line[:160]}" for line in added[:5]]
    return problems


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value, width, sign=""):
    return f"{'-':>{width}}" if value is None else f"{value:{sign}{width}.3f}"


def worst_table(results, corners, modes):
    rows = ["corner  mode   check  block (ps)  flat (ps)  flat - block (ps)",
            "------  -----  -----  ----------  ---------  -----------------"]
    for corner in corners:
        for mode in modes:
            for check in ("hold", "setup"):
                block = results["block", corner, mode][check]
                flat = results["flat", corner, mode][check]
                difference = flat - block if block is not None and flat is not None else None
                rows.append(f"{corner:6}  {mode:5}  {check:5}  {number(block, 10)}  {number(flat, 9)}  "
                            f"{number(difference, 17, '+')}")
    return rows


# The flat view's worst hold endpoint, timed in both views, and the largest
# drop at any endpoint that both lists hold.
def endpoint_table(results, corners, modes):
    rows = ["corner  mode   flat worst hold endpoint                          block (ps)  flat (ps)  "
            "flat - block (ps)  largest drop (ps)  at endpoint",
            "------  -----  ------------------------------------------------  ----------  ---------  "
            "-----------------  -----------------  -----------"]
    problems = []
    for corner in corners:
        for mode in modes:
            block = results["block", corner, mode]["endpoints"]
            flat = results["flat", corner, mode]["endpoints"]
            if not block or not flat:
                continue
            name = min(flat, key=flat.get)
            if name not in block:
                problems.append(f"{corner} {mode}: flat worst hold endpoint {name} is not among the block's")
                continue
            losses = sorted((flat[key] - block[key], key) for key in flat if key in block)
            largest, where = losses[0]
            rows.append(f"{corner:6}  {mode:5}  {name:48}  {block[name]:10.3f}  {flat[name]:9.3f}  "
                        f"{flat[name] - block[name]:+17.3f}  {largest:+17.3f}  {where}")
    return rows, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat timing of the block in a one-instance top")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--top", type=Path, help="a top netlist to use in place of the generated one")
    parser.add_argument("--library-dir", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    arguments = parser.parse_args()
    for name in ("netlist", "spef_dir", "out", "root", "library_dir"):
        setattr(arguments, name, getattr(arguments, name).resolve())
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Top netlist
    ports = block_ports(arguments.netlist, BLOCK)
    if arguments.top:
        top = arguments.top.resolve()
    else:
        top = arguments.out / f"{TOP}.v"
        write_top(ports, top)
    print(f"top {top}, {len(ports)} ports of {BLOCK} in {arguments.netlist}")

    # Sessions, one corner each and one after another
    results = {}
    problems = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            for view in VIEWS:
                result, trouble = session(arguments, view, corner, mode, top)
                results[view, corner, mode] = result
                problems += trouble
                print(f"{view:5}  {corner}  {mode:5}  {result['seconds']:4.0f} s  hold {result['hold']}  "
                      f"setup {result['setup']}  partly annotated port nets {result['port_nets']}", flush=True)
            problems += compare_constraints(arguments, corner, mode)

    # Tables
    rows = worst_table(results, arguments.corners, arguments.modes)
    more, trouble = endpoint_table(results, arguments.corners, arguments.modes)
    problems += trouble
    table = "\n".join(rows + [""] + more)
    (arguments.out / "table.txt").write_text(table + "\n")
    print(table)

    for corner in arguments.corners:
        for mode in arguments.modes:
            flat = results["flat", corner, mode]["hold"]
            if flat is not None and flat < 0:
                problems.append(f"{corner} {mode}: flat hold slack {flat:.3f} ps is negative")

    if problems:
        print("\n".join(f"FAIL {item}" for item in problems))
        print(f"FLAT TOP FAIL ({len(problems)} problems)")
        return 1
    print("FLAT TOP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
