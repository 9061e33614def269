# ----------------------------------------------------------------------------
# chain_definition.py    Scan chain definition of the hand-off
# ----------------------------------------------------------------------------
# openroad -python -no_splash scripts/chain_definition.py --db DB --chains FILE --out FILE
# with the ORFS variables of vars.sh in the environment (LIB_FILES)

import argparse
import gzip
import itertools
import os
import re
from pathlib import Path

import odb

REQUIRED_CHAINS = 24


# The embedded Python of openroad prints a traceback for SystemExit, so the
# process ends through os._exit once the message is out.
def fail(message):
    print(f"CHAIN DEFINITION FAIL: {message}", flush=True)
    os._exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    # Juxtaposition is an AND as well
    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^", "'"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = negation()
        while peek() == "^":
            take()
            node = ("xor", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise ValueError(text)

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def assignments(names, fixed):
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(fixed)
        values.update(zip(names, bits))
        yield values


def depends(tree, pin, fixed):
    free = sorted(variables(tree) - set(fixed) - {pin})
    return any(evaluate(tree, {**values, pin: 0}) != evaluate(tree, {**values, pin: 1})
               for values in assignments(free, fixed))


def follows(tree, pin, fixed):
    """Inversion from pin to the function under fixed values, or None"""
    free = sorted(variables(tree) - set(fixed) - {pin})
    for inversion in (0, 1):
        if all(evaluate(tree, {**values, pin: bit}) == bit ^ inversion
               for values in assignments(free, fixed) for bit in (0, 1)):
            return inversion
    return None


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
BRACE = re.compile(r"[{}]")
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*(?:"([^"]*)"|([^;"\n]*));')
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = BRACE.search(text, index)
        if brace is None:
            raise ValueError("unbalanced braces")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def split_groups(text):
    groups, flat, position = [], [], 0
    while True:
        match = GROUP.search(text, position)
        if match is None:
            flat.append(text[position:])
            break
        flat.append(text[position:match.start()])
        end = group_end(text, match.end())
        groups.append((match.group(1), match.group(2).strip(), text[match.end():end - 1]))
        position = end
    attributes = {}
    for match in ATTRIBUTE.finditer("".join(flat)):
        attributes[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3).strip()
    return groups, attributes


def read_cell(name, body):
    groups, attributes = split_groups(re.sub(r"/\*.*?\*/", "", body, flags=re.S))
    cell = {"name": name, "inputs": [], "outputs": {}, "kind": "logic",
            "gating": attributes.get("clock_gating_integrated_cell")}
    for kind, arguments, content in groups:
        _, pin = split_groups(content)
        if kind == "pin":
            direction = pin.get("direction")
            if direction == "input":
                cell["inputs"].append(arguments.strip('"'))
                if pin.get("clock_gate_clock_pin") == "true":
                    cell["gate_clock"] = arguments.strip('"')
            elif direction == "output":
                cell["outputs"][arguments.strip('"')] = parse_function(pin["function"]) if "function" in pin else None
                if pin.get("clock_gate_out_pin") == "true":
                    cell["gate_output"] = arguments.strip('"')
        elif kind in ("ff", "latch"):
            state, complement = [word.strip().strip('"') for word in arguments.split(",")]
            cell["kind"] = kind
            cell["state"] = (state, complement)
            if kind == "ff":
                cell["data"] = parse_function(pin["next_state"])
                cell["clock"] = parse_function(pin["clocked_on"])
            else:
                cell["data"] = parse_function(pin["data_in"])
                cell["clock"] = parse_function(pin["enable"])
    if cell["gating"]:
        cell["kind"] = "gate"
    return cell


class Library:
    def __init__(self, paths, wanted):
        self.cells = {}
        self.time_unit = None
        for path in paths:
            if not Path(path).is_file():
                fail(f"Liberty file {path} is missing")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            unit = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
            if unit and self.time_unit is None:
                self.time_unit = unit.group(1)
            for match in CELL.finditer(text):
                name = match.group(1)
                if name in wanted and name not in self.cells:
                    try:
                        self.cells[name] = read_cell(name, text[match.end():group_end(text, match.end()) - 1])
                    except (KeyError, ValueError) as error:
                        fail(f"{path}: cell {name} not understood ({error})")
        if self.time_unit is None:
            fail("no Liberty file gives its time unit")
        self.repeaters = {}

    def cell(self, name):
        if name not in self.cells:
            fail(f"no Liberty model of {name}")
        return self.cells[name]

    def repeater(self, name):
        """Input pin and inversion of a one-input buffer or inverter, or None"""
        if name not in self.repeaters:
            found = None
            cell = self.cells.get(name)
            if cell and cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
                function = next(iter(cell["outputs"].values()))
                if function is not None and variables(function) == set(cell["inputs"]):
                    inversion = follows(function, cell["inputs"][0], {})
                    if inversion is not None:
                        found = (cell["inputs"][0], inversion)
            self.repeaters[name] = found
        return self.repeaters[name]


# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

def read_mode(path, clocks, holds, root):
    if not Path(path).is_file():
        fail(f"constraint file {path} is missing")
    values = {}
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        line = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), line)
        words = line.split()
        if not words:
            continue
        if words[0] == "set" and len(words) == 3:
            values[words[1]] = words[2]
        elif words[0] == "source" and not words[1].startswith("/"):
            read_mode(root / words[1], clocks, holds, root)
        elif words[0] == "create_clock":
            match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)"
                                 r"(?:\s+-waveform\s+\{([\d.]+)\s+([\d.]+)\})?\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if not match:
                fail(f"{path}: clock not understood: {line}")
            period = float(match.group(2))
            rise = float(match.group(3) or 0)
            fall = float(match.group(4) or period / 2)
            clocks.append((match.group(1), match.group(5), period, rise, fall))
        elif words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if match:
                holds[match.group(2)] = int(match.group(1))
            elif "get_ports" in line:
                fail(f"{path}: case analysis not understood: {line}")


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def netlist_name(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_back(net, library):
    """Source of a net through buffers and inverters: (port, output pin, inversions)"""
    inversions = 0
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), None, inversions
        iterm = driver_of(net)
        if iterm is None:
            return None, None, inversions
        inst = iterm.getInst()
        repeater = library.repeater(inst.getMaster().getName())
        if repeater is None:
            return None, iterm, inversions
        inversions += repeater[1]
        net = inst.findITerm(repeater[0]).getNet()
    return None, None, inversions


def clock_source(iterm, library):
    """Clock port behind a clock pin through the tree and its gates, and the inversions"""
    inversions = 0
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        cell = library.cell(master) if not inst.getMaster().isBlock() else None
        repeater = library.repeater(master)
        if cell and cell["kind"] == "gate" and driver.getMTerm().getName() == cell.get("gate_output"):
            net = inst.findITerm(cell["gate_clock"]).getNet()
        elif repeater:
            inversions += repeater[1]
            net = inst.findITerm(repeater[0]).getNet()
        else:
            break
    fail(f"the clock pin of {iterm.getInst().getName()} is not reached from a clock port")


# ----------------------------------------------------------------------------
# Scan elements
# ----------------------------------------------------------------------------

def scan_selects(inst, function, library):
    """Inputs that a port selects, each with its inversion, the port and the level that selects it"""
    pins = sorted(variables(function))
    sources = {pin: trace_back(inst.findITerm(pin).getNet(), library) for pin in pins}
    found = []
    for port in sorted({source[0] for source in sources.values() if source[0]}):
        controlled = {pin: sources[pin][2] % 2 for pin in pins if sources[pin][0] == port}
        free = [pin for pin in pins if pin not in controlled]
        for level in (0, 1):
            active = {pin: level ^ inversion for pin, inversion in controlled.items()}
            other = {pin: 1 - value for pin, value in active.items()}
            live = [pin for pin in free if depends(function, pin, active)]
            if len(live) != 1 or depends(function, live[0], other):
                continue
            if not any(depends(function, pin, other) for pin in free):
                continue
            inversion = follows(function, live[0], active)
            if inversion is not None:
                found.append((inst.findITerm(live[0]), inversion, port, level))
    return found


class Element:
    """A flop or latch of a chain, with its scan pin and polarities"""

    def __init__(self, inst, library, clock_ports):
        self.inst = inst
        self.name = inst.getName()
        self.master = inst.getMaster().getName()
        cell = library.cell(self.master)
        self.cell = cell
        self.kind = cell["kind"]
        if self.kind not in ("ff", "latch"):
            fail(f"{self.name} ({self.master}) is neither a flop nor a latch")

        # Scan input: a select in the cell, a scan mux ahead of D, or a
        # latch's D. Both inputs of a select qualify until the chain shows
        # which one the flop before feeds.
        self.mux = None
        self.candidates = scan_selects(inst, cell["data"], library)
        pins = sorted(variables(cell["data"]))
        inversion = follows(cell["data"], pins[0], {}) if len(pins) == 1 else None
        if self.candidates:
            pass
        elif inversion is None:
            fail(f"{self.name} has no scan select and no single data pin")
        elif self.kind == "latch":
            self.candidates = [(inst.findITerm(pins[0]), inversion, None, None)]
        else:
            _, driver, path = trace_back(inst.findITerm(pins[0]).getNet(), library)
            function = None
            if driver is not None and not driver.getInst().getMaster().isBlock():
                self.mux = driver.getInst()
                function = library.cell(self.mux.getMaster().getName())["outputs"].get(driver.getMTerm().getName())
            if function is not None:
                self.candidates = [(pin, through ^ (path % 2) ^ inversion, port, level)
                                   for pin, through, port, level in scan_selects(self.mux, function, library)]
            if not self.candidates:
                fail(f"{self.name} has no scan select and no scan mux ahead of its data pin")

        # Active edge or transparent phase at the clock port
        clock_pins = sorted(variables(cell["clock"]))
        if len(clock_pins) != 1:
            fail(f"{self.master} has no single clock pin")
        self.clock_pin = inst.findITerm(clock_pins[0])
        at_high = evaluate(cell["clock"], {clock_pins[0]: 1})
        self.root, inversions = clock_source(self.clock_pin, library)
        if self.root not in clock_ports:
            fail(f"{self.name} is clocked from {self.root}, which is no shift clock")
        high = at_high ^ (inversions % 2)
        if self.kind == "ff":
            self.edge = "rise" if high else "fall"
            self.cell_edge = "rise" if at_high else "fall"
        else:
            self.edge = "high" if high else "low"
            self.cell_edge = "high" if at_high else "low"

    def output_inversion(self, pin):
        function = self.cell["outputs"].get(pin)
        if function is None:
            fail(f"{self.name} drives the chain from {pin}, which has no function")
        state, complement = self.cell["state"]
        found = set()
        for bit in (0, 1):
            values = {state: bit, complement: 1 - bit}
            if not variables(function) <= set(values):
                fail(f"output {pin} of {self.master} is not a function of its state")
            found.add(evaluate(function, values) ^ bit)
        if len(found) != 1:
            fail(f"output {pin} of {self.master} does not follow its state")
        return found.pop()


# ----------------------------------------------------------------------------
# Top-level branches of the clock tree
# ----------------------------------------------------------------------------

def is_repeater(inst, library):
    return library.repeater(inst.getMaster().getName()) is not None


def gate_output(inst, library):
    if inst.getMaster().isBlock():
        return None
    cell = library.cells.get(inst.getMaster().getName())
    if cell and cell["kind"] == "gate":
        return inst.findITerm(cell["gate_output"])
    return None


def clock_output(inst, library):
    output = gate_output(inst, library)
    if output is None and is_repeater(inst, library):
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    return output


def branch_sinks(load, library):
    """Register sinks below a clock load, through repeaters and clock gates"""
    found = []
    pending = [load.getInst()]
    while pending:
        inst = pending.pop(0)
        output = clock_output(inst, library)
        if output is None:
            if not inst.getMaster().isBlock():
                found.append(inst.getName())
            continue
        if output.getNet() is None:
            continue
        pending += [iterm.getInst() for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
    return found


def tree_branches(block, ports, library):
    """Each register's top-level branch, as PORT/LOAD, where the first net that splits feeds LOAD"""
    branch_of = {}
    for port in ports:
        net = block.findBTerm(port).getNet()
        live = []
        while net is not None:
            live = []
            for iterm in net.getITerms():
                if iterm.isInputSignal():
                    sinks = branch_sinks(iterm, library)
                    if sinks:
                        live.append((iterm, sinks))
            if len(live) != 1:
                break
            output = clock_output(live[0][0].getInst(), library)
            if output is None:
                break
            net = output.getNet()
        for load, sinks in live:
            for name in sinks:
                branch_of[name] = f"{port}/{load.getInst().getName()}"
    return branch_of


def tree_built(block, ports, elements):
    # Before the clock tree is built the registers hang on the port nets.
    for port in ports:
        net = block.findBTerm(port).getNet()
        for iterm in net.getITerms():
            if iterm.getInst().getName() in elements:
                return False
    return True


# ----------------------------------------------------------------------------
# Chain file of the stitch and the clock-tree step
# ----------------------------------------------------------------------------

def read_chain_file(path):
    chains, entries = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            chains[int(fields[1])] = {"scan_in": fields[2], "scan_out": fields[3],
                                      "length": int(fields[4]), "inverting": int(fields[5])}
        elif fields[0] in ("flop", "lockup") and len(fields) == 8:
            entries.setdefault(int(fields[1]), []).append(
                {"kind": fields[0], "position": int(fields[2]), "name": fields[3], "root": fields[4],
                 "edge": fields[5], "branch": fields[6], "parity": int(fields[7])})
        elif fields[0] == "first" and len(fields) == 3:
            continue
        else:
            fail(f"{path}:{number}: line not understood")
    extra = sorted(set(entries) - set(chains))
    if extra:
        fail(f"{path} lists elements of chains {extra} that it does not define")
    names = [entry["name"] for chain in entries.values() for entry in chain]
    if len(set(names)) != len(names):
        fail(f"{path} lists an element twice")
    return chains, entries


# ----------------------------------------------------------------------------
# Chains through the netlist
# ----------------------------------------------------------------------------

def link_chain(index, chain, entries, block, library, elements, clock_ports):
    """The chain's elements, each with the inputs that the element before it feeds"""
    where = f"chain {index}"
    if block.findBTerm(chain["scan_in"]) is None or block.findBTerm(chain["scan_out"]) is None:
        fail(f"{where}: {chain['scan_in']} or {chain['scan_out']} is no port")
    if not entries:
        fail(f"{where} has no elements")

    members = []
    flops = 0
    for entry in entries:
        inst = block.findInst(entry["name"])
        if inst is None:
            fail(f"{where}: {entry['name']} is not in the database")
        if entry["name"] not in elements:
            elements[entry["name"]] = Element(inst, library, clock_ports)
        element = elements[entry["name"]]
        if (element.kind == "ff") != (entry["kind"] == "flop"):
            fail(f"{where}: {entry['name']} is listed as a {entry['kind']} but is a {element.kind}")
        if entry["position"] != flops:
            fail(f"{where}: {entry['name']} is at position {entry['position']}, but {flops} flops precede it")
        flops += element.kind == "ff"
        members.append(element)
    if flops != chain["length"]:
        fail(f"{where} states length {chain['length']} but lists {flops} flops")
    if members[0].kind != "ff" or members[-1].kind != "ff":
        fail(f"{where} begins or ends on a lockup")

    # Each scan pin must be fed by the element before it, the first by scan_in
    for number, element in enumerate(members):
        before = members[number - 1] if number else None
        wanted = chain["scan_in"] if before is None else before.name
        element.matches = []
        for candidate in element.candidates:
            port, driver, inversions = trace_back(candidate[0].getNet(), library)
            source = port or (driver.getInst().getName() if driver else None)
            if source == wanted and (before is None) == (driver is None):
                element.matches.append((candidate, driver, inversions))
        if not element.matches:
            fail(f"{where}: {element.name} takes no scan input from {wanted}")

    port, driver, inversions = trace_back(block.findBTerm(chain["scan_out"]).getNet(), library)
    if driver is None or driver.getInst().getName() != members[-1].name:
        source = port or (driver.getInst().getName() if driver else "nothing")
        fail(f"{where}: {chain['scan_out']} is driven from {source}, not from {members[-1].name}")
    return members, (driver, inversions)


def choose_inputs(elements):
    """The scan enable and level shared by every flop whose scan input is plain, and the input of each"""
    shared = {(element.matches[0][0][2], element.matches[0][0][3]) for element in elements
              if element.kind == "ff" and len(element.matches) == 1}
    if len(shared) != 1:
        fail(f"the scan flops do not share one scan enable and level: {sorted(shared)}")
    enable, level = shared.pop()

    # A synchronizer stage can take the flop before it on both inputs of
    # its scan mux, so the shared level picks the scan one.
    for element in elements:
        matches = element.matches
        if element.kind == "ff":
            matches = [match for match in matches if match[0][2:] == (enable, level)]
        if len(matches) != 1:
            fail(f"{element.name} takes no single scan input at {enable} = {level}")
        (element.scan_pin, element.inversion, _, _), element.feed, element.feed_inversions = matches[0]
    return enable, level


def chain_polarity(index, chain, entries, members, tail):
    """Polarity of each element's chain output from scan_in, checked against the file"""
    where = f"chain {index}"
    states = []
    pins = []
    for number, element in enumerate(members):
        value = element.feed_inversions % 2
        if number:
            pin = element.feed.getMTerm().getName()
            pins.append(pin)
            value ^= states[-1] ^ members[number - 1].output_inversion(pin)
        states.append(value ^ element.inversion)
    driver, inversions = tail
    pins.append(driver.getMTerm().getName())
    loads = [state ^ element.output_inversion(pin) for state, element, pin in zip(states, members, pins)]
    inverting = loads[-1] ^ (inversions % 2)
    if inverting != chain["inverting"]:
        fail(f"{where} states inverting {chain['inverting']} but inverts {inverting} through the netlist")

    for entry, element, load in zip(entries, members, loads):
        if entry["root"] != element.root or entry["edge"] != element.edge:
            fail(f"{where}: {entry['name']} is {entry['root']} {entry['edge']} in the file "
                 f"but {element.root} {element.edge} in the database")
        if entry["parity"] != load:
            fail(f"{where}: {entry['name']} has parity {entry['parity']} in the file but {load} through the netlist")
    return members, pins, loads, inverting


def check_lockups(index, members, branch_of, built):
    """Lockups exactly where a chain changes clock, or branch between flops of one edge"""
    where = f"chain {index}"
    flops = [number for number, element in enumerate(members) if element.kind == "ff"]
    reasons = {}
    for first, second in zip(flops, flops[1:]):
        launch, capture = members[first], members[second]
        latches = members[first + 1:second]
        link = f"{launch.name} -> {capture.name}"
        if launch.edge == "rise" and capture.edge == "fall":
            fail(f"{where}: falling-edge {capture.name} follows rising-edge {launch.name} and adds no stage")
        reason = None
        if launch.edge == capture.edge:
            if launch.root != capture.root:
                reason = "clock"
            elif built and branch_of[launch.name] != branch_of[capture.name]:
                reason = "branch"
        if reason and not latches:
            fail(f"{where}: no lockup between {link} across a {reason} change")
        if len(latches) > 1:
            fail(f"{where}: {len(latches)} lockups in a row on {link}")
        if latches:
            latch = latches[0]
            phase = "low" if launch.edge == "rise" else "high"
            if latch.root != launch.root or latch.edge != phase:
                fail(f"{where}: lockup {latch.name} is {latch.root} {latch.edge}, "
                     f"but {link} needs {launch.root} {phase}")
            if built and branch_of.get(latch.name) != branch_of[launch.name]:
                fail(f"{where}: lockup {latch.name} is not on the branch of {launch.name}")
            reasons[latch.name] = reason or "-"
    return reasons


# ----------------------------------------------------------------------------
# Definition
# ----------------------------------------------------------------------------

def table(rows):
    widths = [max(len(str(row[column])) for row in rows if column < len(row)) for column in range(max(map(len, rows)))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift-sdc", default="flow/constraints/shift.sdc")
    parser.add_argument("--capture-sdc", default="flow/constraints/capture.sdc")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default LIB_FILES")
    options = parser.parse_args()
    root = Path(__file__).resolve().parent.parent

    # Modes
    modes = {}
    for mode, path in (("shift", options.shift_sdc), ("capture", options.capture_sdc)):
        clocks, holds = [], {}
        read_mode(Path(path), clocks, holds, root)
        if not clocks:
            fail(f"{path} creates no clock")
        modes[mode] = (clocks, holds)
    clock_ports = [port for _, port, _, _, _ in modes["shift"][0]]
    for mode, (clocks, _) in modes.items():
        if len({clock[2:] for clock in clocks}) != 1:
            fail(f"the {mode} clocks differ in waveform, but the tester drives them from one edge")
        if sorted(port for _, port, _, _, _ in clocks) != sorted(clock_ports):
            fail(f"the {mode} clocks are not those of shift")

    # Database and Liberty
    for path in (options.db, options.chains):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, options.db)
    chip = db.getChip()
    if chip is None:
        fail(f"{options.db} holds no design")
    block = chip.getBlock()
    paths = options.liberty if options.liberty else os.environ.get("LIB_FILES", "").split()
    if not paths:
        fail("no Liberty files: give --liberty or source vars.sh for LIB_FILES")
    library = Library(paths, {inst.getMaster().getName() for inst in block.getInsts()})
    scale = {"ps": 0.001, "ns": 1.0}[library.time_unit]

    # Chains
    chains, entries = read_chain_file(options.chains)
    if len(chains) != REQUIRED_CHAINS:
        fail(f"{options.chains} defines {len(chains)} chains, {REQUIRED_CHAINS} are required")
    elements = {}
    linked = {}
    for index in sorted(chains):
        linked[index] = link_chain(index, chains[index], entries.get(index, []), block, library,
                                   elements, clock_ports)
    enable, level = choose_inputs(list(elements.values()))
    followed = {index: chain_polarity(index, chains[index], entries[index], *linked[index]) for index in sorted(chains)}

    for label, field in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
        used = [chain[field] for chain in chains.values()]
        if len(set(used)) != len(used):
            fail(f"two chains share a {label} port")
        bus = used[0].split("[")[0]
        ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getName().split("[")[0] == bus}
        if ports != set(used):
            fail(f"the chains use {len(used)} of the {len(ports)} {bus} ports")

    lengths = sorted(chain["length"] for chain in chains.values())
    if lengths[-1] - lengths[0] > 1:
        fail(f"chain lengths {lengths[0]} to {lengths[-1]} are not within one flop")

    # Every flop on a chain, and every latch besides the clock gates a lockup.
    # The spare flops (spare_g*) are on no chain by design.
    missing = []
    for inst in block.getInsts():
        cell = library.cells.get(inst.getMaster().getName())
        if inst.getName().startswith("spare_g"):
            continue
        if cell and cell["kind"] in ("ff", "latch") and inst.getName() not in elements:
            missing.append(inst.getName())
    if missing:
        fail(f"{len(missing)} flops and latches are on no chain, for example {netlist_name(sorted(missing)[0])}")

    # Scan enable
    shift_holds, capture_holds = modes["shift"][1], modes["capture"][1]
    if shift_holds.get(enable) != level:
        fail(f"shift does not hold {enable} at its active level {level}")
    if enable in capture_holds:
        fail(f"capture holds {enable}, which must be free to capture")
    mode_ports = sorted(port for port in shift_holds if port != enable)
    for port in mode_ports:
        if capture_holds.get(port) != shift_holds[port]:
            fail(f"{port} is held at {shift_holds[port]} in shift but not in capture")

    # Branches and lockups
    built = tree_built(block, clock_ports, elements)
    branch_of = tree_branches(block, clock_ports, library) if built else {}
    reasons = {}
    for index, (members, _, _, _) in followed.items():
        for entry, element in zip(entries[index], members):
            branch = branch_of.get(element.name, "-")
            if entry["branch"] != branch:
                fail(f"chain {index}: {entry['name']} is on branch {entry['branch']} in the file but {branch}")
        reasons.update(check_lockups(index, members, branch_of, built))

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    design = block.getName()
    out = Path(options.out)
    cells = set()
    alternating = True
    for members, pins, loads, _ in followed.values():
        position = 0
        for element, pin, load in zip(members, pins, loads):
            through = element.inversion ^ element.output_inversion(pin)
            cells.add((element.master, element.mux.getMaster().getName() if element.mux else "-",
                       element.scan_pin.getMTerm().getName(), element.cell_edge, through))
            if element.kind == "ff":
                alternating &= load == (position + 1) % 2
                position += 1
            else:
                alternating &= load == position % 2
    flops_total = sum(chain["length"] for chain in chains.values())

    lines = [
        "# " + "-" * 76,
        f"# {out.name}    Scan chains of {design} for the tester",
        "# " + "-" * 76,
        f"# Generated by scripts/chain_definition.py from {Path(options.db).name}, {Path(options.chains).name},",
        f"# {Path(options.shift_sdc).name} and {Path(options.capture_sdc).name}. Do not edit.",
        "#",
        "# Fields are separated by blanks. Instance names are those of the netlist",
        "# without the Verilog escape. Positions count the flops of a chain from",
        "# scan_in, starting at 0, and a lockup takes the position of the flop",
        "# after it. Times are in ns.",
        "#",
        "#   design   NAME",
        "#   stage    placed (before the clock tree) or built (clock tree built)",
        "#   clock    MODE  CLOCK  PORT  PERIOD  RISE  FALL",
        "#   hold     MODE  PORT  VALUE",
        "#   enable   PORT  LEVEL",
        "#   lengths  CHAINS  FLOPS  SHORTEST  LONGEST",
        "#   branch   BRANCH  FLOPS",
        "#   cell     MASTER  MUX  SCAN_PIN  EDGE  INVERTING",
        "#   chain    INDEX  SCAN_IN  SCAN_OUT  LENGTH  INVERTING  LOCKUPS",
        "#   segment  CHAIN  FIRST  LAST  CLOCK  EDGE",
        "#   flop     CHAIN  POSITION  INSTANCE  CLOCK  EDGE  BRANCH  PIN  LOAD  UNLOAD",
        "#   lockup   CHAIN  POSITION  INSTANCE  CLOCK  PHASE  BRANCH  PIN  LOAD  UNLOAD  REASON",
        "#",
        "# In shift and capture the tester drives every clock from one edge, so",
        "# the clocks of a mode share one waveform. A port of a hold line stays at",
        "# VALUE for the whole mode. The scan enable is at LEVEL in every shift",
        "# cycle and at the other level for the capture edge. A branch line names",
        "# a top-level branch of the built clock tree and the flops below it.",
        "#",
        "# A segment is a run of consecutive flops on one clock and active edge at",
        "# the clock port. A chain that begins with a falling-edge segment takes",
        "# scan_in on the falling edge of the shift period. A lockup is a latch",
        "# clocked with the flop before it and transparent while its clock port",
        "# is at PHASE. One sits wherever a chain changes clock (REASON clock) or",
        "# top-level branch (REASON branch) between two flops of one edge. A",
        "# lockup on a link that crosses neither (REASON -) adds no shift stage.",
        "#",
        "# A cell line gives, for each master in the chains, the pin that takes",
        "# the scan input (on the scan mux MUX ahead of D where one is named), the",
        "# active edge or transparent phase at the cell's clock pin, and whether",
        "# the cell inverts from that pin to its chain output. PIN is the output",
        "# that feeds the chain. LOAD is 1 where PIN carries the complement of the",
        "# scan_in bit, and UNLOAD is 1 where scan_out carries the complement of",
        "# PIN, so a chain inverts where LOAD and UNLOAD differ. After a load of",
        "# LENGTH shift cycles the bit applied in cycle k (from 0) sits in the",
        "# flop at position LENGTH - 1 - k.",
    ]
    if alternating:
        lines += [
            "#",
            "# Every flop here inverts from its scan pin to its output, because SDFH",
            "# has only QN, and no lockup or link inverts. LOAD is therefore 1 at even",
            "# positions, UNLOAD is 1 where LENGTH - 1 - POSITION is odd, and a chain",
            "# inverts when its length is odd.",
        ]
    lines.append("")

    groups = {}
    groups["design"] = [("design", design), ("stage", "built" if built else "placed")]
    groups["clock"] = [("clock", mode, name, port, f"{period * scale:.3f}", f"{rise * scale:.3f}", f"{fall * scale:.3f}")
                       for mode, (clocks, _) in modes.items() for name, port, period, rise, fall in clocks]
    groups["hold"] = [("hold", mode, port, holds[port]) for mode, (_, holds) in modes.items() for port in sorted(holds)]
    groups["enable"] = [("enable", enable, "high" if level else "low"),
                        ("lengths", len(chains), flops_total, lengths[0], lengths[-1])]
    if built:
        population = {}
        for element in elements.values():
            if element.kind == "ff":
                population[branch_of[element.name]] = population.get(branch_of[element.name], 0) + 1
        groups["branch"] = [("branch", branch, population[branch]) for branch in sorted(population)]
    groups["cell"] = [("cell",) + cell for cell in sorted(cells)]
    groups["chain"] = []
    for index in sorted(chains):
        members, _, _, inverting = followed[index]
        chain = chains[index]
        lockups = sum(element.kind == "latch" for element in members)
        groups["chain"].append(("chain", index, chain["scan_in"], chain["scan_out"], chain["length"], inverting, lockups))
    for group in groups.values():
        lines += table(group) + [""]

    # Segments and elements are aligned across all chains
    segments, rows = [], []
    for index in sorted(chains):
        members, pins, loads, inverting = followed[index]
        position = 0
        runs = []
        for element, pin, load in zip(members, pins, loads):
            branch = branch_of.get(element.name, "-")
            if element.kind == "ff":
                if runs and runs[-1][4:] == [element.root, element.edge]:
                    runs[-1][3] = position
                else:
                    runs.append(["segment", index, position, position, element.root, element.edge])
                rows.append(("flop", index, position, netlist_name(element.name), element.root, element.edge,
                             branch, pin, load, load ^ inverting))
                position += 1
            else:
                rows.append(("lockup", index, position, netlist_name(element.name), element.root, element.edge,
                             branch, pin, load, load ^ inverting, reasons[element.name]))
        segments += runs
    segment_lines = iter(table(segments))
    row_lines = iter(table(rows))
    chain_of_segment = [segment[1] for segment in segments]
    chain_of_row = [row[1] for row in rows]
    for index in sorted(chains):
        lines += [next(segment_lines) for chain in chain_of_segment if chain == index]
        lines += [next(row_lines) for chain in chain_of_row if chain == index]
        lines.append("")

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip("\n") + "\n")
    lockups = sum(element.kind == "latch" for element in elements.values())
    print(f"CHAIN DEFINITION PASS: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{flops_total} flops, {lockups} lockups, {'built' if built else 'placed'} stage, written to {out}")


if __name__ == "__main__":
    main()
