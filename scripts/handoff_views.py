#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_views.py    Liberty finishing, LEF check and port arc table
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import textwrap
from pathlib import Path

DESIGN = "oeiras_xsf"
SPECIFICATION = "Oeiras-XSF Specification"

# ----------------------------------------------------------------------------
# Port budgets (ps, fF)
# ----------------------------------------------------------------------------

PERIOD = {"clk": 943.0, "tck": 20000.0}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
OUTPUT_LOAD = 4.0

# Group, direction, clock, ports, largest external delay; every -min is 0
GROUPS = [
    ("s_data", "input", "clk", ["s_data_tdata[*]", "s_data_tkeep[*]", "s_data_tlast", "s_data_tuser[*]",
                                "s_data_tvalid", "m_data_tready"], 420.0),
    ("s_meta", "input", "clk", ["s_meta_tdata[*]", "s_meta_tkeep[*]", "s_meta_tlast", "s_meta_tvalid",
                                "m_meta_tready"], 380.0),
    ("m_data", "output", "clk", ["m_data_tdata[*]", "m_data_tkeep[*]", "m_data_tlast", "m_data_tuser[*]",
                                 "m_data_tvalid", "s_data_tready"], 470.0),
    ("m_meta", "output", "clk", ["m_meta_tdata[*]", "m_meta_tkeep[*]", "m_meta_tlast", "m_meta_tvalid",
                                 "s_meta_tready"], 380.0),
    ("scan in", "input", "clk", ["scan_in[*]", "scan_en", "scan_mode"], 0.4 * PERIOD["clk"]),
    ("scan out", "output", "clk", ["scan_out[*]"], 0.4 * PERIOD["clk"]),
    ("TAP in", "input", "tck", ["tms", "tdi"], 0.4 * PERIOD["tck"]),
    ("TAP out", "output", "tck", ["tdo"], 0.4 * PERIOD["tck"]),
]

# Clocks, and resets that are bounded by set_max_delay only
UNBUDGETED = ["clk", "tck", "rst_n", "trst_n"]

# Largest correction of a write_timing_model arc, and largest difference of
# a port slack from the Liberty and from sign-off
MODEL_TOLERANCE = 20.0
SIGNOFF_TOLERANCE = 5.0

KIT_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
DIRECTION_LABEL = {"input": "in", "output": "out"}

# ----------------------------------------------------------------------------
# Physical rules of the abstract
# ----------------------------------------------------------------------------

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_LAYER = {"left": "M4", "right": "M4", "bottom": "M5", "top": "M5"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    sys.exit("handoff_views: " + message)


def read_text(path):
    if not Path(path).is_file():
        fail("%s: no such file" % path)
    return Path(path).read_text()


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def group_of(port):
    for group in GROUPS:
        if any(matches(port, pattern) for pattern in group[3]):
            return group
    return None


# ----------------------------------------------------------------------------
# Liberty of write_timing_model
# ----------------------------------------------------------------------------

class Liberty:
    """The Liberty that OpenSTA's write_timing_model writes, one group a line."""

    def __init__(self, path):
        self.path = path
        self.lines = read_text(path).split("\n")
        self.pins = {}
        self.attributes = {}
        stack = []
        pin = arc = table = None
        for number, line in enumerate(self.lines):
            text = line.strip()
            where = "%s:%d" % (path, number + 1)
            if text.endswith("{"):
                header = text[:-1].strip()
                stack.append(header)
                named = re.match(r'pin\("([^"]+)"\)$', header)
                if named:
                    pin = self.pins[named.group(1)] = {"arcs": [], "direction": None, "capacitance": None}
                elif header == "timing()" and pin is not None:
                    arc = {"related": None, "type": None, "tables": {}}
                    pin["arcs"].append(arc)
                elif arc is not None:
                    kind = re.match(r"(\w+)\(\w+\)$", header)
                    if not kind:
                        fail("%s: unread group %s" % (where, header))
                    table = arc["tables"][kind.group(1)] = {"index": None, "values": None, "line": None}
            elif text == "}":
                if not stack:
                    fail("%s: unbalanced brace" % where)
                header = stack.pop()
                if table is not None:
                    table = None
                elif header == "timing()":
                    arc = None
                elif header.startswith("pin("):
                    pin = None
            elif table is not None:
                entry = re.match(r'(index_1|values)\("([^"]*)"\);$', text)
                if not entry:
                    fail("%s: unread table line %s" % (where, text))
                numbers = [float(word) for word in entry.group(2).split(",")]
                table["index" if entry.group(1) == "index_1" else "values"] = numbers
                if entry.group(1) == "values":
                    table["line"] = number
            elif arc is not None:
                entry = re.match(r'(related_pin|timing_type|timing_sense) : "?([^";]+)"?;$', text)
                if not entry:
                    fail("%s: unread timing line %s" % (where, text))
                if entry.group(1) != "timing_sense":
                    arc["related" if entry.group(1) == "related_pin" else "type"] = entry.group(2)
            elif pin is not None:
                entry = re.match(r"(direction|capacitance) : ([\w.-]+);$", text)
                if entry:
                    pin[entry.group(1)] = entry.group(2)
            else:
                entry = re.match(r"(\w+)\s*:\s*([^;]*);?$", text)
                if entry:
                    self.attributes[entry.group(1)] = entry.group(2).strip()
        if stack:
            fail("%s: %d groups left open" % (path, len(stack)))

    def shift(self, table, offset):
        table["values"] = [value + offset for value in table["values"]]
        line = self.lines[table["line"]]
        indent = line[:len(line) - len(line.lstrip())]
        self.lines[table["line"]] = '%svalues("%s");' % (indent, ",".join("%.5f" % value for value in table["values"]))


def lookup(table, load):
    """Linear inter- and extrapolation, as OpenSTA reads a one-axis table."""
    index, values = table["index"], table["values"]
    if index is None:
        return values[0]
    left = 0
    while left < len(index) - 2 and load > index[left + 1]:
        left += 1
    low, high = index[left], index[left + 1]
    return values[left] + (values[left + 1] - values[left]) * (load - low) / (high - low)


# ----------------------------------------------------------------------------
# Port slacks written by flow/handoff.tcl
# ----------------------------------------------------------------------------

SLACKS = ["max_rise", "max_fall", "min_rise", "min_fall"]


def read_ports(path):
    references = {}
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines()):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = {"pin": fields[2], "late": float(fields[3]), "early": float(fields[4])}
        elif fields[0] == "port" and len(fields) == 8:
            values = [None if word == "none" else float(word) for word in fields[4:]]
            slacks[(fields[1], fields[2])] = dict(zip(SLACKS, values))
        else:
            fail("%s:%d: unread line %s" % (path, number + 1, line.strip()))
    for clock in PERIOD:
        if clock not in references:
            fail("%s: no budget reference of %s" % (path, clock))
    for state in ("derated", "underated", "signoff"):
        if not any(key[0] == state for key in slacks):
            fail("%s: no %s slacks" % (path, state))
    return references, slacks


def paths(directory, corner):
    stem = "%s_%s" % (DESIGN, corner)
    model = Path(directory) / "model"
    return {"view": Path(directory) / (stem + ".lib"), "model": model / (stem + ".lib"),
            "ports": model / (stem + ".ports.tsv")}


# ----------------------------------------------------------------------------
# Port arcs and their slacks
# ----------------------------------------------------------------------------

CHECKS = {"setup_rising": "max", "setup_falling": "max", "hold_rising": "min", "hold_falling": "min",
          "recovery_rising": "max", "recovery_falling": "max", "removal_rising": "min", "removal_falling": "min"}
EDGES = {"rising_edge", "falling_edge"}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
AT_CLOCK_PIN = {"late": 0.0, "early": 0.0}


def port_tables(liberty, port, load):
    """Each delay or constraint table of a port, with its value at the load."""
    for arc in liberty.pins[port]["arcs"]:
        kind = arc["type"]
        if kind in CLOCK_TREE:
            continue
        if kind not in CHECKS and kind not in EDGES:
            fail("%s: arc %s of %s is not handled" % (liberty.path, kind, port))
        for name, table in arc["tables"].items():
            if name in TABLES:
                key = "%s_%s" % (CHECKS.get(kind, "max"), TABLES[name])
                yield kind, table, key, lookup(table, load)


def slack_of(kind, value, budget, clock, reference):
    """Slack of a port arc with the given budget.

    OpenSTA counts a -max delay from the late arrival of its reference pin
    and a -min delay from the early one. At the clock pin, both are 0."""
    period = PERIOD[clock]
    if kind in EDGES:
        launch = 0.0 if kind == "rising_edge" else period / 2
        return period + reference["late"] - budget - SETUP_UNCERTAINTY - launch - value
    if CHECKS[kind] == "max":
        capture = period if kind.endswith("rising") else period / 2
        return capture - SETUP_UNCERTAINTY - reference["late"] - budget - value
    capture = 0.0 if kind.endswith("rising") else -period / 2
    return reference["early"] - capture - value - HOLD_UNCERTAINTY


def state_slack(slacks, state, port, key, where):
    value = slacks.get((state, port), {}).get(key)
    if value is None:
        fail("%s: %s has a %s arc but no %s slack" % (where, port, key, state))
    return value


# ----------------------------------------------------------------------------
# liberty: arcs to the block's timing, and header
# ----------------------------------------------------------------------------

def finish_liberty(arguments):
    files = paths(arguments.directory, arguments.corner)
    model = Liberty(files["model"])
    _, slacks = read_ports(files["ports"])

    # Each arc is moved so that the model gives the block's own derated slack
    # under the hand-off SDC, whose budgets count from the clock pin.
    # write_timing_model leaves out the derates, and indexes an output's delay
    # by the whole net's capacitance, so the port net's own wire is missing.
    # The resets have no budget there and take the derate share alone.
    for port in sorted(model.pins):
        group = group_of(port)
        for kind, table, key, value in port_tables(model, port, 0.0):
            derated = state_slack(slacks, "derated", port, key, files["ports"])
            if group is None:
                offset = state_slack(slacks, "underated", port, key, files["ports"]) - derated
            else:
                offset = slack_of(kind, value, group[4], group[2], AT_CLOCK_PIN) - derated
            model.shift(table, offset)

    # Header
    corner = "%s, %g V, %g C" % (KIT_CORNER[arguments.corner], float(model.attributes["nom_voltage"]),
                                 float(model.attributes["nom_temperature"]))
    banner = """/*
 * %(stem)s.lib    Timing model of %(design)s at %(corner)s
 *
 * Generated by make handoff (flow/flow.mk): flow/handoff.tcl writes the
 * model with OpenSTA's write_timing_model from the final database, its
 * extracted parasitics and the func-mode hand-off SDC, and
 * scripts/handoff_views.py sets its arcs to the slice's own derated port
 * timing, which flow/handoff.tcl reports in the same session, and adds
 * this header.
 *
 * The SRAM macros (fakeram_256x64, fakeram7_64x256) have a typical view
 * only, which is used at every corner, so every figure here that rests on
 * an SRAM is an estimate.
 *
 * Arcs count from the clk and tck pins and include the clock insertion
 * delay, so the slice is timed with propagated clocks. Setup, hold and
 * clock-to-output arcs include the 5%% OCV derates of the constraints (10%%
 * on the SRAMs), and the clock tree path arcs do not. The data inputs were
 * driven by a BUFx4_ASAP7_75t_L, the clock pins by an ideal source, and
 * the outputs were unloaded. Clock-to-output arcs give the latest change
 * only.
 */
""" % {"stem": "%s_%s" % (DESIGN, arguments.corner), "design": DESIGN, "corner": corner}

    # write_timing_model gives the area of the cells without a semicolon,
    # and makes signal inputs of the supply ports. The area is the die's here.
    text = "\n".join(model.lines)
    die = read_area(arguments.config, "DIE_AREA")
    text, count = re.subn(r"\n(\s*)area : [\d.]+\s*\n", r"\n\1area : %.3f;\n" % ((die[2] - die[0]) * (die[3] - die[1])),
                          text, count=1)
    if count != 1:
        fail("%s: no cell area" % model.path)
    for supply, use in SUPPLIES.items():
        pg_pin = '    pg_pin("%s") {\n      pg_type : primary_%s;\n      voltage_name : "%s";\n    }' % (
            supply, use.lower(), supply)
        text, count = re.subn(r'    pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}' % supply,
                              pg_pin, text)
        if count != 1:
            fail("%s: no supply pin %s" % (model.path, supply))
    text = re.sub(r"(\n  voltage_unit[^\n]*\n)", r"\1  voltage_map (VDD, %s);\n  voltage_map (VSS, 0);\n"
                  % model.attributes["nom_voltage"], text, count=1)
    text = re.sub(r'comment\s*:\s*"[^"]*";', 'comment : "Written by make handoff";', text, count=1)
    files["view"].write_text(banner + text)
    print("handoff_views: wrote %s" % files["view"])


# ----------------------------------------------------------------------------
# lef: the abstract against the floorplan and the netlist
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read_text(path).splitlines()):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "CLASS" and section is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"][words[1]] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] in ("DIRECTION", "USE") and section == "pin":
            pin[words[0].lower()] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                fail("%s:%d: RECT outside a pin or OBS" % (path, number + 1))
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    if macro["size"] is None:
        fail("%s: no SIZE" % path)
    return macro


def read_netlist_ports(path):
    """Ports of the top module and their direction."""
    text = read_text(path)
    start = re.search(r"\bmodule\s+%s\b" % DESIGN, text)
    if not start:
        fail("%s: no module %s" % (path, DESIGN))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bit) for bit in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        fail("%s: no ports in module %s" % (path, DESIGN))
    return ports


# The derivative's make gives its outline as DIE_AREA on the command line,
# which reaches this script through the environment and takes the place of
# the slice's flow/config.mk. The slice's make sets it to the same value as
# the file or not at all.
def read_area(path, name):
    if os.environ.get(name):
        return [float(word) for word in os.environ[name].split()]
    for line in read_text(path).splitlines():
        entry = re.match(r"\s*export\s+%s\s*=\s*(.*)" % name, line)
        if entry:
            return [float(word) for word in entry.group(1).split()]
    fail("%s: no %s" % (path, name))


def read_sides(path):
    """Port patterns of each die edge, from a pin table of scripts/lef_pins.py
    (side and name in the first two words of each pin line) or, for a
    constraint script, from its set_io_pin_constraint commands."""
    text = read_text(path).replace("\\\n", " ")
    table = {"west": "left", "east": "right", "south": "bottom", "north": "top"}
    sides = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in table:
            if len(words) < 2:
                fail("%s: pin line without a name: %s" % (path, line))
            sides.append((words[1], table[words[0]]))
    for entry in re.finditer(r"set_io_pin_constraint\s+-region\s+(left|right|bottom|top):[^\n]*?"
                             r"-pin_names\s+\[get_ports\s+\{([^}]*)\}\]", text):
        sides += [(pattern, entry.group(1)) for pattern in entry.group(2).split()]
    if not sides:
        fail("%s: neither a pin table line nor a set_io_pin_constraint read" % path)
    return sides


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(arguments):
    macro = read_lef(arguments.lef)
    ports = read_netlist_ports(arguments.netlist)
    die = read_area(arguments.config, "DIE_AREA")
    core = read_area(arguments.config, "CORE_AREA")
    sides = read_sides(arguments.pins)
    width, height = macro["size"]
    faults = []

    if macro["name"] != DESIGN or macro["class"] != "BLOCK":
        faults.append("MACRO %s CLASS %s, not %s CLASS BLOCK" % (macro["name"], macro["class"], DESIGN))
    if abs(width - die[2]) > 1e-3 or abs(height - die[3]) > 1e-3:
        faults.append("SIZE %g BY %g is not the die %g by %g" % (width, height, die[2], die[3]))

    # Signal pins against the netlist
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLIES.values()}
    for name in sorted(set(ports) - set(signals)):
        faults.append("port %s of the netlist has no pin" % name)
    for name in sorted(set(signals) - set(ports)):
        faults.append("pin %s is no port of the netlist" % name)
    for name in sorted(set(signals) & set(ports)):
        if signals[name]["direction"] != ports[name]:
            faults.append("pin %s is %s, the port %s" % (name, signals[name]["direction"], ports[name]))

    # Signal pins on their edge and layer
    edges = {"left": lambda box: box[0] == 0, "right": lambda box: abs(box[2] - width) < 1e-3,
             "bottom": lambda box: box[1] == 0, "top": lambda box: abs(box[3] - height) < 1e-3}
    for name, pin in sorted(signals.items()):
        wanted = [side for pattern, side in sides if matches(name, pattern)]
        if len(wanted) != 1:
            faults.append("pin %s matches %d edges of %s" % (name, len(wanted), arguments.pins))
            continue
        if not pin["shapes"]:
            faults.append("pin %s has no shape" % name)
        for layer, box in pin["shapes"]:
            if layer != PIN_LAYER[wanted[0]]:
                faults.append("pin %s is on %s, not %s" % (name, layer, PIN_LAYER[wanted[0]]))
            if not edges[wanted[0]](box) or box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                faults.append("pin %s at %s is off the %s edge" % (name, " ".join("%g" % v for v in box), wanted[0]))

    shapes = sorted((layer, box, name) for name, pin in signals.items() for layer, box in pin["shapes"])
    for index, (layer, box, name) in enumerate(shapes):
        for other_layer, other_box, other in shapes[index + 1:]:
            if other_layer != layer or other_box[0] >= box[2]:
                break
            if other != name and overlap(box, other_box):
                faults.append("pins %s and %s overlap on %s" % (name, other, layer))

    # Obstructions: each signal layer over the whole core, nothing else
    for layer in sorted(set(macro["obstructions"]) - set(SIGNAL_LAYERS)):
        faults.append("obstruction on %s, which is no signal layer" % layer)
    for layer in SIGNAL_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not any(box[0] <= core[0] and box[1] <= core[1] and box[2] >= core[2] and box[3] >= core[3]
                   for box in boxes):
            faults.append("no obstruction on %s covers the core %s" % (layer, " ".join("%g" % v for v in core)))

    # Supply pins on the mesh
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply)
        if pin is None or pin["use"] != use:
            faults.append("no pin %s with USE %s" % (supply, use))
            continue
        layers = {layer for layer, box in pin["shapes"]}
        for layer in sorted(layers - set(SUPPLY_LAYERS)):
            faults.append("%s has a shape on %s" % (supply, layer))
        for layer in sorted(set(SUPPLY_LAYERS) - layers):
            faults.append("%s has no shape on %s" % (supply, layer))

    for fault in faults:
        print("FAIL  " + fault)
    supply_shapes = sum(len(macro["pins"].get(supply, {}).get("shapes", [])) for supply in SUPPLIES)
    print("handoff_views: %s: %d signal pins, %d supply shapes, obstructions on %s, %d faults"
          % (arguments.lef, len(signals), supply_shapes, " ".join(sorted(macro["obstructions"])), len(faults)))
    if faults:
        sys.exit(1)


# ----------------------------------------------------------------------------
# arcs: port slacks of the Liberty against the block
# ----------------------------------------------------------------------------

def arc_table(arguments):
    rows = []
    faults = []
    references_used = []
    largest_correction = 0.0
    for corner in arguments.corners:
        files = paths(arguments.directory, corner)
        liberty = Liberty(files["view"])
        model = Liberty(files["model"])
        references, slacks = read_ports(files["ports"])
        references_used += [(corner, clock, references[clock]) for clock in sorted(references)]

        worst = {}
        for port, pin in sorted(liberty.pins.items()):
            group = group_of(port)
            if group is None:
                if pin["arcs"] and port not in UNBUDGETED:
                    faults.append("%s: %s has arcs but no budget" % (corner, port))
                continue
            label, direction, clock, patterns, budget = group
            if pin["direction"] != direction:
                faults.append("%s: %s is %s in the Liberty" % (corner, port, pin["direction"]))
            for arc in pin["arcs"]:
                if arc["related"] != clock:
                    faults.append("%s: %s has an arc to %s, its budget is on %s" % (corner, port, arc["related"], clock))
            signoff = slacks[("signoff", port)]

            # A port with a path in the block has an arc in the view
            tables = list(port_tables(liberty, port, OUTPUT_LOAD))
            for side in ("max", "min") if direction == "input" else ("max",):
                timed = any(signoff["%s_%s" % (side, edge)] is not None for edge in ("rise", "fall"))
                modelled = any(key.startswith(side) for kind, table, key, value in tables)
                if timed != modelled:
                    faults.append("%s: %s has %s %s path in the block and %s arc in the view"
                                  % (corner, port, "a" if timed else "no", side, "an" if modelled else "no"))

            # Size of the correction to write_timing_model's own arcs
            for kind, table, key, value in port_tables(model, port, 0.0):
                correction = slack_of(kind, value, budget, clock, AT_CLOCK_PIN) - slacks[("underated", port)][key]
                largest_correction = max(largest_correction, abs(correction))
                if abs(correction) > MODEL_TOLERANCE:
                    faults.append("%s: %s %s from write_timing_model is %.1f ps from the block"
                                  % (corner, port, key, correction))

            # Liberty with the budget against sign-off
            for kind, table, key, value in tables:
                slack = slack_of(kind, value, budget, clock, references[clock])
                block = signoff[key]
                if block is None:
                    faults.append("%s: %s %s has an arc but no slack in the block" % (corner, port, key))
                    continue
                if abs(slack - block) > SIGNOFF_TOLERANCE:
                    faults.append("%s: %s %s slack %.1f ps from the Liberty, %.1f ps in sign-off"
                                  % (corner, port, key, slack, block))
                if slack < 0:
                    faults.append("%s: %s %s slack from the Liberty is %.1f ps" % (corner, port, key, slack))
                entry = worst.setdefault((label, key[:3]), {"slack": None, "block": None, "difference": 0.0})
                if entry["slack"] is None or slack < entry["slack"]:
                    entry.update(slack=slack, port=port, value=value)
                entry["block"] = block if entry["block"] is None else min(entry["block"], block)
                entry["difference"] = max(entry["difference"], slack - block, key=abs)

            # Output hold is the block's own only
            holds = [signoff[key] for key in ("min_rise", "min_fall") if signoff[key] is not None]
            if direction == "output" and holds:
                entry = worst.setdefault((label, "min"), {"slack": None, "block": None})
                if entry["block"] is None or min(holds) < entry["block"]:
                    entry.update(block=min(holds), port=port)

        for label, direction, clock, patterns, budget in GROUPS:
            for side in ("max", "min"):
                rows.append((label, direction, corner, side, worst.get((label, side))))

    write_table(arguments.output, rows, references_used, largest_correction)
    for fault in faults:
        print("FAIL  " + fault)
    print("handoff_views: %d faults, table in %s" % (len(faults), arguments.output))
    if faults:
        sys.exit(1)


def write_table(path, rows, references, correction):
    heading = ("Ports", "Dir", "Corner", "Check", "Budget", "Worst port", "Arc", "Liberty", "Block", "Diff")
    lines = []
    for label, direction, corner, side, entry in rows:
        budget = next(group[4] for group in GROUPS if group[0] == label) if side == "max" else 0.0
        line = [label, DIRECTION_LABEL[direction], corner, "setup" if side == "max" else "hold", "%.1f" % budget]
        if entry is None:
            line += ["no arc", "", "", "", ""]
        elif entry["slack"] is None:
            line += [entry["port"], "", "", "%.1f" % entry["block"], ""]
        else:
            line += [entry["port"], "%.1f" % entry["value"], "%.1f" % entry["slack"], "%.1f" % entry["block"],
                     "%+.1f" % entry["difference"]]
        lines.append(line)
    widths = [max(len(line[column]) for line in lines + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule]
    for line in [heading, rule] + lines:
        table.append(line if line is rule else "  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip())
    table.append(rule)

    introduction = (
        "The port arcs of the %s Liberty models are compared in the following table with the slice's "
        "own sign-off timing in func mode, on the same database and corner (OpenSTA, extracted "
        "parasitics, the constraints that sign-off reads). Times are in ps. Budget is the external "
        "delay of the %s. Arc is the worst port's setup or hold constraint, or its clock-to-output "
        "delay at %.0f fF. Liberty is the slack that the model gives with that budget, counted as in "
        "sign-off from the clock arrival at the register nearest the mean (late for setup, early for "
        "hold), with an uncertainty of %.0f ps for setup and %.0f ps for hold. Block is the worst "
        "sign-off slack in the group, and Diff the largest difference of the two (Liberty less Block) "
        "over the group's ports, which the check holds within %.0f ps."
        % (DESIGN, SPECIFICATION, OUTPUT_LOAD, SETUP_UNCERTAINTY, HOLD_UNCERTAINTY, SIGNOFF_TOLERANCE))
    closing = (
        "The models give the latest clock-to-output delay only, so output hold has the block's own "
        "slack alone. Ports without an arc are held constant or blocked by the case analysis of func "
        "mode, and have no timed path in the block either. Each arc that write_timing_model wrote is "
        "moved to give the block's own slack under the hand-off SDC (budgets from the clock pin, no "
        "output load), because it leaves out the derates and the wire of an output's own net. "
        "Without the derates, its arcs lay up to %.1f ps from the block's, and the check holds them "
        "within %.0f ps." % (correction, MODEL_TOLERANCE))
    text = [textwrap.fill(introduction, 78, break_on_hyphens=False), ""] + table
    text += ["", textwrap.fill(closing, 78, break_on_hyphens=False), ""]
    text += ["The budget references were these registers:", ""]
    for corner, clock, reference in references:
        text.append("* %s, %s: ``%s``, late %.1f ps, early %.1f ps"
                    % (corner, clock, reference["pin"], reference["late"], reference["early"]))
    Path(path).write_text("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="handoff_views.py")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="add derates and header to one corner's model")
    liberty.add_argument("directory")
    liberty.add_argument("corner", choices=["slow", "typical", "fast"])
    liberty.add_argument("--config", default="flow/config.mk")

    lef = commands.add_parser("lef", help="check the abstract")
    lef.add_argument("lef")
    lef.add_argument("netlist")
    lef.add_argument("--config", default="flow/config.mk")
    lef.add_argument("--pins", default="flow/slice_pins.txt")

    arcs = commands.add_parser("arcs", help="port arcs against the block, as an rst table")
    arcs.add_argument("directory")
    arcs.add_argument("output")
    arcs.add_argument("--corners", nargs="+", default=["slow", "fast"])

    arguments = parser.parse_args()
    {"liberty": finish_liberty, "lef": check_lef, "arcs": arc_table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
