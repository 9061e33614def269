# ----------------------------------------------------------------------------
# tap_map.py    TAP register map for the interface and hand-off
# ----------------------------------------------------------------------------

import argparse
import difflib
import json
import re
import sys
import textwrap
from pathlib import Path

GENERATOR = "doc/tap_map.py"
VERSION   = 1

DOCUMENT  = "doc/interface.rst"
HANDOFF   = "handoff/oeiras_xsf_tap.json"

# ============================================================================
# Clocks
# ============================================================================

CLK_PERIOD_PS = 943
TCK_PERIOD_PS = 20000

# ============================================================================
# Instructions and data registers
# ============================================================================

IR_LENGTH    = 4
IR_CAPTURE   = 0b0001

# Revision 1 is the metal-only change of release 1.2, and only the IDCODE
# version field tells the revisions apart. The hand-off map is written for
# the latest revision.
REVISIONS    = {0: "release 1.0 and 1.1", 1: "release 1.2"}
REVISION     = max(REVISIONS)
IDCODE_PART  = 0x0005F001


def idcode(revision):
    return (revision << 28) | IDCODE_PART


IDCODE_VALUE = idcode(REVISION)

INSTRUCTIONS = [
    # name            code    register        content
    ("IDCODE",        0b0001, "IDCODE",       "Device identification"),
    ("MBIST_CTRL",    0b0010, "MBIST_CTRL",   "Run bit of the memory BIST"),
    ("MBIST_STATUS",  0b0011, "MBIST_STATUS", "Done and pass bits of the memory BIST"),
    ("BYPASS",        0b1111, "BYPASS",       "One-bit bypass"),
]

RESET_BY = {
    "IDCODE":       [],
    "MBIST_CTRL":   ["trst_n", "Test-Logic-Reset"],
    "MBIST_STATUS": ["trst_n"],
    "BYPASS":       [],
}

# Every code without an entry above selects this register
DEFAULT_REGISTER = "BYPASS"

ACCESS = {
    "R":   "Capture-DR loads the field, and Update-DR leaves it unchanged",
    "R/W": "Capture-DR loads the field, and Update-DR writes it from the shifted value",
}

REGISTERS = [
    ("IDCODE", 32, [
        # field           msb  lsb  reset   access  meaning
        ("version",       31,  28,  REVISION, "R",  "Revision: 4'h1 in revision 1, 4'h0 in revision 0 (section 5)"),
        ("part",          27,  12,  0x005F, "R",    "Part number"),
        ("manufacturer",  11,  1,   0x000,  "R",    "Manufacturer code, a placeholder to be assigned at integration"),
        ("fixed",         0,   0,   1,      "R",    "Fixed 1 of IEEE Std 1149.1"),
    ]),
    ("MBIST_CTRL", 1, [
        ("run",           0,   0,   0,      "R/W",  "1 requests March C-, 0 ends a run or cancels the request (section 8)"),
    ]),
    ("MBIST_STATUS", 11, [
        ("done",          0,   0,   0,      "R",    "March C- has completed (section 7.2)"),
        ("pass",          10,  1,   0,      "R",    "Pass bit i of macro i (section 7.2)"),
    ]),
    ("BYPASS", 1, [
        ("bypass",        0,   0,   0,      "R",    "Captures 0"),
    ]),
]

# ============================================================================
# Memories and March C-
# ============================================================================

MACROS = [
    # wrapper instance            macro              words
    ("u_data_stage/u_bank0_lo",   "fakeram_256x64",  256),
    ("u_data_stage/u_bank0_hi",   "fakeram_256x64",  256),
    ("u_data_stage/u_bank1_lo",   "fakeram_256x64",  256),
    ("u_data_stage/u_bank1_hi",   "fakeram_256x64",  256),
    ("u_data_stage/u_bank2_lo",   "fakeram_256x64",  256),
    ("u_data_stage/u_bank2_hi",   "fakeram_256x64",  256),
    ("u_meta_stage/u_ram",        "fakeram7_64x256", 64),
    ("u_key_table/u_k1",          "fakeram7_64x256", 64),
    ("u_key_table/u_k2",          "fakeram7_64x256", 64),
    ("u_egress/u_meta_ram",       "fakeram7_64x256", 64),
]

MARCH = [
    ("ascending",  ["w0"]),
    ("ascending",  ["r0", "w1"]),
    ("ascending",  ["r1", "w0"]),
    ("descending", ["r0", "w1"]),
    ("descending", ["r1", "w0"]),
    ("ascending",  ["r0"]),
]

RD_LATENCY = 3

# Cycles from the tck edge that writes run to the rise of done, for a slice
# that is empty at the write. March C- is filled in from the slower sequencer.
DONE_DELAY = [
    ("Run synchronizer", 2, "Two clk flops, one cycle more when the first misses the new run"),
    ("Request",          1, "The MBIST takes the request and clears done and the pass bits"),
    ("Inputs closed",    3, "s_data_tready falls, then s_meta_tready, then the ingress reports that it is empty"),
    ("Start",            1, "Clears the tables and loads both sequencers"),
    ("March C-",         None, "Set by the 256-word sequencer, and the 64-word one waits"),
    ("End of march",     1, "Both sequencers idle"),
    ("Settle",           RD_LATENCY + 1,
     "The last read is compared RD_LATENCY = 3 cycles after its issue, and its flag is registered once more "
     "before the pass bits load"),
]
SYNC_MISS_CYCLES = 1

# done_first, done_sync and done_seen, then the Capture-DR edge that samples done_seen
DONE_TO_CAPTURE_EDGES = 4

# ============================================================================
# Derived figures
# ============================================================================

def bits(value, width):
    return format(value, "0{}b".format(width))


def accesses_per_word():
    return sum(len(operations) for _, operations in MARCH)


def march_cycles(words):
    return words * accesses_per_word()


def depths():
    return sorted({words for _, _, words in MACROS}, reverse=True)


def delay_steps():
    slowest = max(march_cycles(words) for words in depths())
    return [(name, slowest if cycles is None else cycles, cause) for name, cycles, cause in DONE_DELAY]


def done_cycles():
    return sum(cycles for _, cycles, _ in delay_steps())


def done_cycles_max():
    return done_cycles() + SYNC_MISS_CYCLES


def request_cycles_max():
    # Synchronizer with its missed cycle, then the request that clears done
    steps = [name for name, _, _ in DONE_DELAY]
    taken = steps.index("Request") + 1
    cycles = sum(cycles for _, cycles, _ in delay_steps()[:taken]) + SYNC_MISS_CYCLES
    if cycles * CLK_PERIOD_PS >= TCK_PERIOD_PS:
        raise ValueError("the request is not taken within one tck period")
    return cycles


def first_capture_edge():
    # First tck edge strictly after the latest rise of done, then the crossing
    first_edge = done_cycles_max() * CLK_PERIOD_PS // TCK_PERIOD_PS + 1
    return first_edge + DONE_TO_CAPTURE_EDGES


def ns(picoseconds):
    return round(picoseconds / 1000.0, 3)


def other_codes():
    listed = {code for _, code, _, _ in INSTRUCTIONS}
    return [code for code in range(1 << IR_LENGTH) if code not in listed]


def register(name):
    for entry in REGISTERS:
        if entry[0] == name:
            return entry
    raise KeyError(name)


def register_reset(name):
    _, length, fields = register(name)
    value = 0
    for _, msb, lsb, reset, _, _ in fields:
        value |= reset << lsb
    return value

# ============================================================================
# Test sequence
# ============================================================================

def code(name):
    for instruction, value, _, _ in INSTRUCTIONS:
        if instruction == name:
            return value
    raise KeyError(name)


def sequence():
    all_pass = (1 << len(MACROS)) - 1
    status_good = (all_pass << 1) | 1
    steps = [
        {"op": "reset", "trst_n_low_ns": 10, "tms_high_tck_edges": 2, "end_state": "Run-Test/Idle",
         "alternative": "five tck edges with tms 1, then one with tms 0",
         "purpose": "Reset the TAP, which selects IDCODE and clears run"},
        {"op": "dr_scan", "register": "IDCODE", "length": register("IDCODE")[1], "tdi": 0, "tdo": IDCODE_VALUE,
         "purpose": "Check the IDCODE"},
        {"op": "ir_scan", "instruction": "MBIST_CTRL", "length": IR_LENGTH, "tdi": code("MBIST_CTRL"),
         "tdo": IR_CAPTURE, "purpose": "Select MBIST_CTRL"},
        {"op": "dr_scan", "register": "MBIST_CTRL", "length": 1, "tdi": 1, "tdo": 0,
         "purpose": "Write run, which clears done and the pass bits and starts March C- when the slice is empty"},
        {"op": "ir_scan", "instruction": "MBIST_STATUS", "length": IR_LENGTH, "tdi": code("MBIST_STATUS"),
         "tdo": IR_CAPTURE, "purpose": "Select MBIST_STATUS"},
        {"op": "idle", "state": "Run-Test/Idle", "tck_cycles": first_capture_edge(),
         "purpose": "Wait for March C- and the crossing of done"},
        {"op": "dr_scan", "register": "MBIST_STATUS", "length": register("MBIST_STATUS")[1], "tdi": 0,
         "tdo": status_good,
         "repeat_while": {"bit": 0, "value": 0},
         "purpose": "Read done and the pass bits, again while done reads 0. The first done = 1 carries this run's "
                    "pass bits, and a pass bit of 0 marks a failed macro."},
        {"op": "ir_scan", "instruction": "MBIST_CTRL", "length": IR_LENGTH, "tdi": code("MBIST_CTRL"),
         "tdo": IR_CAPTURE, "purpose": "Select MBIST_CTRL"},
        {"op": "dr_scan", "register": "MBIST_CTRL", "length": 1, "tdi": 0, "tdo": 1,
         "purpose": "Clear run, after which traffic resumes"},
    ]
    for number, step in enumerate(steps, 1):
        step["step"] = number
    return steps

# ============================================================================
# Hand-off file
# ============================================================================

def handoff():
    instructions = []
    for name, value, target, content in INSTRUCTIONS:
        instructions.append({"name": name, "code": bits(value, IR_LENGTH), "code_int": value,
                             "register": target, "content": content})

    registers = []
    for name, length, fields in REGISTERS:
        entries = []
        for field, msb, lsb, reset, access, meaning in fields:
            width = msb - lsb + 1
            entries.append({"name": field, "msb": msb, "lsb": lsb, "width": width,
                            "reset": bits(reset, width), "reset_int": reset,
                            "access": access, "meaning": meaning})
        reset = register_reset(name)
        registers.append({"name": name, "length": length, "reset": bits(reset, length),
                          "reset_int": reset, "reset_by": RESET_BY[name], "fields": entries})

    macros = []
    for index, (wrapper, macro, words) in enumerate(MACROS):
        macros.append({"pass_bit": index, "status_bit": index + 1, "wrapper": wrapper,
                       "macro": "{}/u_macro".format(wrapper), "cell": macro, "words": words})

    sequencers = []
    for words in depths():
        sequencers.append({"words": words, "march_cycles": march_cycles(words),
                           "pass_bits": [index for index, (_, _, size) in enumerate(MACROS) if size == words]})

    steps = []
    for step in sequence():
        entry = {"step": step["step"], "op": step["op"]}
        for key, item in step.items():
            if key in ("step", "op"):
                continue
            if key in ("tdi", "tdo"):
                entry[key] = bits(item, step["length"])
                entry[key + "_int"] = item
            else:
                entry[key] = item
        steps.append(entry)

    delay = []
    for name, cycles, cause in delay_steps():
        delay.append({"step": name, "clk_cycles": cycles, "cause": cause})

    return {
        "generator": GENERATOR,
        "version": VERSION,
        "design": "oeiras_xsf",
        "revision": REVISION,
        "idcode": bits(IDCODE_VALUE, 32),
        "idcode_int": IDCODE_VALUE,
        "conventions": {
            "bit_strings": "MSB first",
            "shift": "LSB first, tdi enters the MSB and tdo is bit 0",
            "tdo": "changes on the falling edge of tck, 0 outside Shift-IR and Shift-DR",
            "reset": "values after trst_n",
        },
        "clocks": {"clk_period_ns": ns(CLK_PERIOD_PS), "tck_period_ns": ns(TCK_PERIOD_PS)},
        "instruction_register": {"length": IR_LENGTH, "capture": bits(IR_CAPTURE, IR_LENGTH),
                                 "capture_int": IR_CAPTURE, "reset": "IDCODE",
                                 "reset_by": ["trst_n", "Test-Logic-Reset"]},
        "instructions": instructions,
        "other_codes": {"register": DEFAULT_REGISTER,
                        "codes": [bits(value, IR_LENGTH) for value in other_codes()],
                        "code_ints": other_codes()},
        "access": ACCESS,
        "registers": registers,
        "macros": macros,
        "mbist": {
            "algorithm": "March C-",
            "elements": [{"element": index, "order": order, "operations": operations}
                         for index, (order, operations) in enumerate(MARCH)],
            "accesses_per_word": accesses_per_word(),
            "sequencers": sequencers,
            "done_delay": {
                "from": "rising tck edge that leaves Update-DR with run 1",
                "condition": "slice empty when run is written",
                "steps": delay,
                "clk_cycles": done_cycles(),
                "clk_cycles_max": done_cycles_max(),
                "time_ns": ns(done_cycles() * CLK_PERIOD_PS),
                "time_max_ns": ns(done_cycles_max() * CLK_PERIOD_PS),
            },
            "done_to_capture_tck_edges": DONE_TO_CAPTURE_EDGES,
            "done_to_capture_tck_edges_max": DONE_TO_CAPTURE_EDGES + 1,
            "first_capture_edge": first_capture_edge(),
            "first_capture_edge_from": "rising tck edge that leaves Update-DR with run 1",
            "poll": {"register": "MBIST_STATUS", "field": "done", "bit": 0, "until": 1},
            "sequence": steps,
        },
    }

# ============================================================================
# Document blocks
# ============================================================================

def paragraph(text):
    return textwrap.fill(text, 76, break_on_hyphens=False)


def table(columns, rows):
    widths = [width for _, width in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]

    def emit(cells):
        wrapped = [textwrap.wrap(cell, width, break_on_hyphens=False) or [""]
                   for cell, width in zip(cells, widths)]
        if len(wrapped[0]) > 1:
            raise ValueError("first column must fit one line: " + cells[0])
        for index in range(max(len(column) for column in wrapped)):
            parts = [(column[index] if index < len(column) else "").ljust(width)
                     for column, width in zip(wrapped, widths)]
            lines.append("  ".join(parts).rstrip())

    emit([title for title, _ in columns])
    lines.append(rule)
    for row in rows:
        emit(row)
    lines.append(rule)
    return "\n".join(lines)


def literal(value, width, base="b"):
    if base == "h":
        digits = format(value, "0{}X".format((width + 3) // 4))
        if len(digits) > 4:
            digits = digits[:-4] + "_" + digits[-4:]
        return "{}'h{}".format(width, digits)
    return "{}'b{}".format(width, bits(value, width))


def field_bits(msb, lsb):
    return "[{}]".format(msb) if msb == lsb else "[{}:{}]".format(msb, lsb)


def number(value):
    return "{:,}".format(value)


ORDINALS = {1: "first", 2: "second", 3: "third", 4: "fourth", 5: "fifth", 6: "sixth"}


def number_ns(cycles):
    return "{:,.1f}".format(cycles * CLK_PERIOD_PS / 1000.0)


def code_ranges(codes):
    ranges = []
    start = codes[0]
    for previous, current in zip(codes, codes[1:] + [None]):
        if current != previous + 1:
            ranges.append((start, previous))
            start = current
    return [literal(low, IR_LENGTH) if low == high else
            "{} to {}".format(literal(low, IR_LENGTH), literal(high, IR_LENGTH)) for low, high in ranges]


def instructions_block():
    rows = [(name, literal(value, IR_LENGTH), str(register(target)[1]), content)
            for name, value, target, content in INSTRUCTIONS]
    rows.append(("(other codes)", "", str(register(DEFAULT_REGISTER)[1]),
                 "{} for {}".format(DEFAULT_REGISTER, " and ".join(code_ranges(other_codes())))))

    field_rows = []
    for name, length, fields in REGISTERS:
        for field, msb, lsb, reset, access, meaning in fields:
            width = msb - lsb + 1
            field_rows.append((name, field_bits(msb, lsb), field,
                               literal(reset, width, "h" if width > 3 else "b"), access, meaning))

    return "\n".join([
        paragraph("The TAP follows the state machine of IEEE Std 1149.1 and has no boundary-scan register. "
                  "The instruction register is {} bits long and captures {}. ``trst_n`` and the "
                  "Test-Logic-Reset state set it to IDCODE. The instructions are given in the following "
                  "table.".format(IR_LENGTH, literal(IR_CAPTURE, IR_LENGTH))),
        "",
        table([("Instruction", 14), ("Code", 7), ("Length", 6), ("Data register", 46)], rows),
        "",
        paragraph("The fields of the data registers are given in the following table. IDCODE reads {} "
                  "in revision {} and {} in revision 0, which differ only in the version field. Reset values "
                  "are those after ``trst_n``.".format(literal(IDCODE_VALUE, 32, "h"), REVISION,
                                                       literal(idcode(0), 32, "h"))),
        "",
        table([("Register", 12), ("Bits", 7), ("Field", 12), ("Reset", 8), ("Access", 6), ("Meaning", 27)],
              field_rows),
        "",
        paragraph("Fields of access R are loaded by Capture-DR and left unchanged by Update-DR. Fields of "
                  "access R/W are loaded by Capture-DR and written by Update-DR from the shifted value."),
        "",
        paragraph("All registers shift LSB first, with ``tdi`` entering the MSB and ``tdo`` taken from bit 0. "
                  "At each falling edge of ``tck``, ``tdo`` takes bit 0 of the instruction register in "
                  "Shift-IR, bit 0 of the selected data register in Shift-DR, and 0 in all other states. The "
                  "testbench reads ``tdo`` after the falling edge."),
        "",
        paragraph("Update-DR writes run at the rising edge of ``tck`` that leaves Update-DR. ``trst_n`` clears "
                  "run at once. Through ``tms``, run is cleared and IDCODE is loaded one edge of ``tck`` after "
                  "the controller enters Test-Logic-Reset, so five edges with ``tms`` = 1 need one more edge, "
                  "with ``tms`` at either value, before run is sure to be 0. MBIST_STATUS is reset only by "
                  "``trst_n``."),
    ])


def status_block():
    rows = [(str(index), str(index + 1), wrapper, macro, str(words))
            for index, (wrapper, macro, words) in enumerate(MACROS)]
    return "\n".join([
        paragraph("Pass bit i is bit i + 1 of MBIST_STATUS and belongs to the macro of the following table. "
                  "The names are the instance paths under ``oeiras_xsf`` of the memory wrappers, and each "
                  "macro is the instance ``u_macro`` inside its wrapper. Bit 0 (done) is the first bit "
                  "shifted out."),
        "",
        table([("i", 3), ("Bit", 4), ("Wrapper instance", 28), ("Macro", 16), ("Words", 5)], rows),
        "",
        paragraph("The core clears done and its pass bits when it takes a run request, before the slice "
                  "drains, and at ``rst_n``, and keeps them otherwise. The request is taken at most {} clk "
                  "cycles after the edge of ``tck`` that writes run, which at a ``tck`` period of {} ns is "
                  "before the next edge, so a Capture-DR reads done = 0 from the {} edge on. No IR scan that "
                  "selects MBIST_STATUS reaches Capture-DR that early. From the write of run on, "
                  "MBIST_STATUS therefore reads done = 1 only once the requested March C- has completed, "
                  "and the first done = 1 carries the pass bits of that run. While done reads 0 the pass "
                  "bits are those of an earlier run, or 0 after ``trst_n``, and have no meaning. If a run had "
                  "completed before a ``trst_n``, done reads 1 again with the pass bits of that run from the "
                  "sixth edge of ``tck`` after ``trst_n`` rises.".format(
                      number(request_cycles_max()), number(TCK_PERIOD_PS // 1000),
                      ORDINALS[DONE_TO_CAPTURE_EDGES + 1])),
    ])


def sequence_block():
    element_rows = []
    for index, (order, operations) in enumerate(MARCH):
        element_rows.append((str(index), order, ", ".join(operations)) +
                            tuple(number(words * len(operations)) for words in depths()))
    element_rows.append(("Total", "", "{} a word".format(accesses_per_word())) +
                        tuple(number(march_cycles(words)) for words in depths()))

    delay_rows = [(name, number(cycles), cause) for name, cycles, cause in delay_steps()]
    delay_rows.append(("Total", number(done_cycles()),
                       "{} ns at {} ps, or {} cycles and {} ns with the extra synchronizer cycle".format(
                           number_ns(done_cycles()), CLK_PERIOD_PS, number(done_cycles_max()),
                           number_ns(done_cycles_max()))))

    sequence_rows = []
    for step in sequence():
        tdi = tdo = ""
        if step["op"] == "reset":
            operation = "trst_n low for {} ns or more, then tms = 1 for {} tck edges".format(
                step["trst_n_low_ns"], step["tms_high_tck_edges"])
        elif step["op"] == "idle":
            operation = "Run-Test/Idle for {} tck cycles".format(step["tck_cycles"])
        else:
            kind = "IR" if step["op"] == "ir_scan" else "DR"
            operation = "{} scan, {} bit{}".format(kind, step["length"], "s" if step["length"] > 1 else "")
            base = "h" if step["length"] > 4 else "b"
            tdi = literal(step["tdi"], step["length"], base)
            tdo = literal(step["tdo"], step["length"], base)
        sequence_rows.append((str(step["step"]), operation, tdi, tdo, step["purpose"]))

    first_edge = done_cycles_max() * CLK_PERIOD_PS // TCK_PERIOD_PS + 1
    return "\n".join([
        paragraph("Each sequencer runs the elements of the following table, one access a clk cycle and "
                  "without a gap between elements. The two sequencers start together, and the {}-word one "
                  "waits at its end for the {}-word one, which sets the length of the run.".format(
                      depths()[-1], depths()[0])),
        "",
        table([("Element", 7), ("Order", 10), ("Operations", 10)] +
              [("{} words".format(words), 9) for words in depths()], element_rows),
        "",
        paragraph("The delay from the write of run to the rise of done is given in the following table for a "
                  "slice that is empty when run is written. It is counted in clk cycles from the rising edge "
                  "of ``tck`` that leaves Update-DR. Traffic in the slice adds the time to finish its open "
                  "packets and to empty both outputs, which depends on the sink."),
        "",
        table([("Step", 16), ("Cycles", 6), ("Cause", 50)], delay_rows),
        "",
        paragraph("done reaches MBIST_STATUS through two ``tck`` flops and a third that loads the pass bits "
                  "with it. A Capture-DR therefore reads done = 1 from the {} rising edge of ``tck`` after "
                  "done rises, or from the {} when the first flop misses it. Counted from the edge of "
                  "``tck`` that writes run, done has risen by {} ns. At a ``tck`` period of {} ns the next "
                  "edge is edge {}, so a Capture-DR at edge {} or later is sure to read done = 1.".format(
                      ORDINALS[DONE_TO_CAPTURE_EDGES], ORDINALS[DONE_TO_CAPTURE_EDGES + 1],
                      number_ns(done_cycles_max()), number(TCK_PERIOD_PS // 1000), number(first_edge),
                      number(first_edge + DONE_TO_CAPTURE_EDGES))),
        "",
        paragraph("A test program runs the sequence of the following table, with ``scan_mode`` and "
                  "``scan_en`` at 0, ``rst_n`` high and clk running at {} ps. Values are written MSB first "
                  "and shift LSB first.".format(CLK_PERIOD_PS)),
        "",
        table([("Step", 4), ("Operation", 22), ("tdi", 13), ("tdo", 13), ("Purpose", 24)], sequence_rows),
        "",
        paragraph("The wait of step 6 is counted after the IR scan of step 5, so the Capture-DR of step 7 "
                  "comes after edge {} on any path through the controller. A slice that was empty at step 4 "
                  "reads done = 1 at the first scan of step 7, and one that was not reads done = 0 until this "
                  "run has completed. After step 9 all slots are unloaded and all "
                  "formats undefined, and the slice must be configured again (section 4).".format(
                      first_capture_edge())),
    ])


BLOCKS = [
    ("instructions", instructions_block),
    ("status", status_block),
    ("sequence", sequence_block),
]

# ============================================================================
# Marker handling
# ============================================================================

def marker(kind, name):
    return ".. generated by {}: {} {}".format(GENERATOR, kind, name)


def fill_document(text):
    lines = text.split("\n")
    for name, build in BLOCKS:
        begin = [index for index, line in enumerate(lines) if line == marker("begin", name)]
        end = [index for index, line in enumerate(lines) if line == marker("end", name)]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            raise ValueError("{}: markers of block '{}' missing, repeated or out of order".format(DOCUMENT, name))
        content = ["", build(), ""]
        lines = lines[:begin[0] + 1] + "\n".join(content).split("\n") + lines[end[0]:]
    return "\n".join(lines)

# ============================================================================
# RTL cross-check
# ============================================================================

def rtl_facts(rtl):
    tap = (rtl / "xsf_tap.sv").read_text()
    pkg = (rtl / "xsf_pkg.sv").read_text()
    mbist = (rtl / "xsf_mbist.sv").read_text()
    top = (rtl / "oeiras_xsf.sv").read_text()

    def find(pattern, text, what):
        match = re.search(pattern, text, re.S)
        if not match:
            raise ValueError("RTL: no match for " + what)
        return match

    facts = {}
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS", "CAPTURE"):
        match = find(r"localparam logic \[3:0\]\s+IR_{}\s*=\s*4'b([01]{{4}});".format(name), tap, "IR_" + name)
        facts["code " + name] = int(match.group(1), 2)
    match = find(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", tap, "IDCODE_VALUE")
    facts["idcode"] = int(match.group(1).replace("_", ""), 16)
    match = find(r"IR_IDCODE:\s*dr_shift\s*<=\s*\{tdi, dr_shift\[(\d+):1\]\};", tap, "IDCODE shift")
    facts["length IDCODE"] = int(match.group(1)) + 1
    match = find(r"IR_MBIST_STATUS:\s*dr_shift\[(\d+):0\]\s*<=", tap, "MBIST_STATUS shift")
    facts["length MBIST_STATUS"] = int(match.group(1)) + 1
    find(r"IR_MBIST_STATUS:\s*dr_shift\s*<=\s*\{\d+'d0, pass_hold, done_seen\};", tap, "MBIST_STATUS capture")
    find(r"IR_MBIST_CTRL:\s*dr_shift\s*<=\s*\{31'd0, mbist_run\};", tap, "MBIST_CTRL capture")
    find(r"default:\s*dr_shift\[0\]\s*<=\s*tdi;", tap, "one-bit default shift")
    match = find(r"parameter int RD_LATENCY\s*=\s*(\d+);", pkg, "RD_LATENCY")
    facts["rd_latency"] = int(match.group(1))
    match = find(r"SETTLE_CYCLES\s*=\s*RD_LATENCY\s*\+\s*(\d+);", mbist, "SETTLE_CYCLES")
    facts["settle"] = facts["rd_latency"] + int(match.group(1))
    match = find(r"LAST = \(g == 0\) \? 8'd(\d+) : 8'd(\d+);", mbist, "sequencer depths")
    facts["depths"] = [int(match.group(1)) + 1, int(match.group(2)) + 1]

    # Pass bit of each wrapper, through the unit's port at the top
    offsets = {}
    for unit, low in re.findall(r"xsf_\w+ (u_\w+) \([^;]*?\.bist_fail\s*\(bist_fail\[(?:\d+:)?(\d+)\]\)", top, re.S):
        offsets[unit] = int(low)
    order = []
    for unit, file_name, kind in (("u_data_stage", "xsf_data_stage.sv", "256x64"),
                                  ("u_meta_stage", "xsf_meta_stage.sv", "64x256"),
                                  ("u_key_table", "xsf_key_table.sv", "64x256"),
                                  ("u_egress", "xsf_egress.sv", "64x256")):
        text = (rtl / file_name).read_text()
        found = re.findall(r"xsf_sram_{} (u_\w+) \([^;]*?\.bist_fail\s*\(bist_fail(?:\[(\d+)\])?\)".format(kind),
                           text, re.S)
        if unit not in offsets or not found:
            raise ValueError("RTL: no pass bit found for " + unit)
        for wrapper, index in found:
            order.append((offsets[unit] + int(index or 0), "{}/{}".format(unit, wrapper)))
    facts["macros"] = [wrapper for _, wrapper in sorted(order)]
    return facts


def check_rtl(rtl, revision):
    facts = rtl_facts(rtl)
    expected = {"code IDCODE": code("IDCODE"), "code MBIST_CTRL": code("MBIST_CTRL"),
                "code MBIST_STATUS": code("MBIST_STATUS"), "code CAPTURE": IR_CAPTURE,
                "idcode": idcode(revision), "length IDCODE": register("IDCODE")[1],
                "length MBIST_STATUS": register("MBIST_STATUS")[1], "rd_latency": RD_LATENCY,
                "settle": dict((name, cycles) for name, cycles, _ in DONE_DELAY)["Settle"],
                "depths": depths(), "macros": [wrapper for wrapper, _, _ in MACROS]}
    problems = []
    for key, value in expected.items():
        if facts[key] != value:
            problems.append("RTL {}: {} in {}, {} in the map of revision {}".format(key, facts[key], rtl, value,
                                                                                  revision))
    return problems

# ============================================================================
# Main
# ============================================================================

def consistency():
    if register_reset("IDCODE") != IDCODE_VALUE or IDCODE_VALUE != idcode(REVISION):
        raise ValueError("IDCODE fields do not add up to the IDCODE value")
    for name, length, fields in REGISTERS:
        covered = sorted(bit for _, msb, lsb, _, _, _ in fields for bit in range(lsb, msb + 1))
        if covered != list(range(length)):
            raise ValueError("fields of {} do not cover {} bits exactly".format(name, length))


# Lists of plain values stay on one line
def dump(value, depth=0):
    pad = "  " * (depth + 1)
    if isinstance(value, dict):
        items = ["{}{}: {}".format(pad, json.dumps(key), dump(item, depth + 1)) for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + "  " * depth + "}"
    if isinstance(value, list) and any(isinstance(item, (dict, list)) for item in value):
        items = [pad + dump(item, depth + 1) for item in value]
        return "[\n" + ",\n".join(items) + "\n" + "  " * depth + "]"
    return json.dumps(value)


def show_difference(on_disk, generated, name):
    lines = difflib.unified_diff(on_disk.splitlines(), generated.splitlines(), name, "generated", lineterm="", n=1)
    for line in list(lines)[:24]:
        print("  " + line)


def json_text():
    return dump(handoff()) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the TAP map into {} and {}.".format(DOCUMENT, HANDOFF))
    parser.add_argument("--check", action="store_true", help="compare both outputs and the RTL, write nothing")
    parser.add_argument("--json", metavar="PATH", help="write only the hand-off file, to PATH")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent),
                        help="repository root (default: the one holding this script)")
    parser.add_argument("--rtl", help="RTL folder that --check compares (default: rtl/ of the root)")
    parser.add_argument("--rtl-revision", type=int, default=REVISION, choices=sorted(REVISIONS),
                        help="revision of that RTL (default: the latest, which rtl/ holds)")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    rtl = Path(arguments.rtl) if arguments.rtl else root / "rtl"

    try:
        consistency()
        if arguments.json:
            path = Path(arguments.json)
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(json_text())
            print("tap_map: wrote " + str(path))
            return 0

        document_path = root / DOCUMENT
        handoff_path = root / HANDOFF
        document = document_path.read_text()
        filled = fill_document(document)

        if arguments.check:
            problems = check_rtl(rtl, arguments.rtl_revision)
            if filled != document:
                problems.append("{} differs from the generated sections 7 and 8".format(DOCUMENT))
                show_difference(document, filled, DOCUMENT)
            if not handoff_path.exists():
                problems.append("{} is missing".format(HANDOFF))
            elif handoff_path.read_text() != json_text():
                problems.append("{} differs from the generated map".format(HANDOFF))
                show_difference(handoff_path.read_text(), json_text(), HANDOFF)
            for problem in problems:
                print("tap_map: FAIL " + problem)
            if problems:
                return 1
            print("tap_map: PASS, {} and {} match the map, and {} matches revision {}".format(
                DOCUMENT, HANDOFF, rtl, arguments.rtl_revision))
            return 0

        document_path.write_text(filled)
        handoff_path.parent.mkdir(parents=True, exist_ok=True)
        handoff_path.write_text(json_text())
        print("tap_map: wrote {} and {}".format(DOCUMENT, HANDOFF))
        return 0
    except (OSError, ValueError, KeyError) as error:
        print("tap_map: FAIL " + str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
