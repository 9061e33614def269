#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py    Flat hand-off SDC of each mode
# ----------------------------------------------------------------------------

import argparse
import ast
import operator
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONSTRAINTS = Path("flow/constraints")
MODES = ["func", "bist", "shift", "capture", "jtag"]
DESIGN = "oeiras_xsf"
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
INTEGRATION_NOTES = "Oeiras-XSF Integration Notes"

SDC_COMMANDS = {
    "create_clock", "set_case_analysis", "set_clock_uncertainty", "set_driving_cell",
    "set_load", "set_timing_derate", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_clock_groups", "set_disable_timing",
}

# Written in place of each 'set NAME [at_mean_arrival CLOCK]'
BUDGET_NOTES = {
    "clk": [
        "Sign-off counted these budgets from the mean clock arrival at the port",
        "registers. Here they count from the clock at the clk pin, so they differ",
        "by that insertion delay, which is given in section 3.2 of the",
        f"{INTEGRATION_NOTES} and included in the arcs of the func-mode",
        "Liberty models.",
    ],
    "tck": [
        "Counted from the clock at the tck pin, not from the mean arrival at the",
        "TAP registers as in sign-off (see the clk ports above).",
    ],
}

RULE = "# " + "-" * 76


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tcl words
# ----------------------------------------------------------------------------

def split_words(line, where):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line.startswith("{*}", index):
            index += 3
        if index < len(line) and line[index] == "{":
            index = closing(line, index, "{", "}", where) + 1
        else:
            while index < len(line) and not line[index].isspace():
                if line[index] == "[":
                    index = closing(line, index, "[", "]", where)
                elif line[index] == '"':
                    index = line.find('"', index + 1)
                    if index < 0:
                        raise SdcError(f"{where}: unmatched quote")
                index += 1
        words.append(line[start:index])
    return words


def closing(text, start, opener, closer, where):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "{" and opener == "[":
            index = closing(text, index, "{", "}", where)
        elif char == '"' and opener == "[":
            index = text.find('"', index + 1)
            if index < 0:
                raise SdcError(f"{where}: unmatched quote")
        elif char == opener:
            depth += 1
        elif char == closer:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise SdcError(f"{where}: unmatched {opener}")


def outside_braces(text):
    kept = []
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


def arithmetic(node, where):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body, where)
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.left, where), arithmetic(node.right, where))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -arithmetic(node.operand, where)
    raise SdcError(f"{where}: expression outside + - * /")


def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def evaluate(body, variables, where):
    def scalar(match):
        name = match.group(1)
        if name not in variables or isinstance(variables[name], list):
            raise SdcError(f"{where}: ${name} is not a number here")
        return variables[name]
    text = re.sub(r"\$(\w+)", scalar, body)
    return number(arithmetic(ast.parse(text, mode="eval"), where))


def resolve(word, variables, where):
    if word.startswith("{*}"):
        name = word[3:].lstrip("$")
        if not word.startswith("{*}$") or not isinstance(variables.get(name), list):
            raise SdcError(f"{where}: cannot expand {word}")
        return list(variables[name])
    if word.startswith("$"):
        name = word[1:]
        if name not in variables or isinstance(variables[name], list):
            raise SdcError(f"{where}: unknown variable {word}")
        return [variables[name]]
    expression = re.fullmatch(r"\[expr\s+\{(.*)\}\]", word)
    if expression:
        return [evaluate(expression.group(1), variables, where)]
    if word.startswith("{"):
        return [word]
    bare = outside_braces(word)
    if "$" in bare or "expr" in bare or "at_mean_arrival" in bare:
        raise SdcError(f"{where}: unresolved word {word}")
    if "[" in bare and not word.startswith("["):
        raise SdcError(f"{where}: substitution inside the word {word}")
    return [word]


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

def banner(lines, path):
    if len(lines) < 3 or lines[0] != RULE or lines[2] != RULE:
        raise SdcError(f"{path}: no ruled banner")
    match = re.fullmatch(r"# (\S+)\s+(.+)", lines[1])
    if not match or match.group(1) != path.name:
        raise SdcError(f"{path}: banner does not name the file")
    return match.group(2)


def header_end(lines):
    index = 3
    while index < len(lines) and lines[index].startswith("#") and lines[index] != RULE:
        index += 1
    return index


def flatten(path, variables, output, state):
    lines = (ROOT / path).read_text().splitlines()
    description = banner(lines, path)
    for line_number, line in enumerate(lines[header_end(lines):], start=header_end(lines) + 1):
        where = f"{path}:{line_number}"
        stripped = line.strip()
        if stripped.endswith("\\"):
            raise SdcError(f"{where}: continued lines are not read")
        if not stripped or stripped.startswith("#"):
            output.append(stripped)
            continue
        if ";" in outside_braces(stripped):
            raise SdcError(f"{where}: one command a line")
        words = split_words(stripped, where)
        command = words[0]

        if command == "source":
            if len(words) != 2:
                raise SdcError(f"{where}: source takes one file")
            if words[1] == SIGNOFF_HELPER:
                state["helper"] = True
                continue
            included = Path(words[1])
            if included.parent != CONSTRAINTS or not (ROOT / included).is_file():
                raise SdcError(f"{where}: source of {words[1]} is not a project constraint file")
            state["sources"].append(included)
            flatten(included, variables, output, state)
            continue

        if command == "set":
            if len(words) != 3:
                raise SdcError(f"{where}: set takes a name and a value")
            name, value = words[1], words[2]
            arrival = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
            if arrival:
                clock = arrival.group(1)
                if not state["helper"] or clock not in BUDGET_NOTES:
                    raise SdcError(f"{where}: at_mean_arrival of {clock} has no hand-off form")
                variables[name] = ["-clock", clock]
                output.extend("# " + text for text in BUDGET_NOTES[clock])
                continue
            if re.fullmatch(r"-?\d+(\.\d+)?", value):
                variables[name] = number(float(value))
                continue
            variables[name] = resolve(value, variables, where)[0]
            continue

        if command not in SDC_COMMANDS:
            raise SdcError(f"{where}: {command} is not a hand-off SDC command")
        resolved = [command]
        for word in words[1:]:
            resolved.extend(resolve(word, variables, where))
        output.append(resolved)
    return description


# ----------------------------------------------------------------------------
# Layout of the written file
# ----------------------------------------------------------------------------

def aligned(block):
    widths = [max(len(row[column]) for row in block) for column in range(len(block[0]) - 1)]
    return [" ".join(word.ljust(width) for word, width in zip(row, widths)) + " " + row[-1] for row in block]


def layout(items):
    text = []
    block = []
    for item in items + [""]:
        if isinstance(item, list) and (not block or (item[0] == block[0][0] and len(item) == len(block[0]))):
            block.append(item)
            continue
        if block:
            text.extend(aligned(block))
            block = []
        if isinstance(item, list):
            block.append(item)
        elif item or (text and text[-1]):
            text.append(item)
    while text and not text[-1]:
        text.pop()
    return text


def mode_file(mode):
    variables = {}
    state = {"helper": False, "sources": []}
    body = []
    source = CONSTRAINTS / f"{mode}.sdc"
    description = flatten(source, variables, body, state)
    names = [str(source)] + [path.name for path in state["sources"]]
    names = ", ".join(names[:-1]) + " and " + names[-1]
    header = [
        RULE,
        f"# {DESIGN}_{mode}.sdc    {description}",
        RULE,
        f"# Hand-off constraints of mode {mode}, written by scripts/handoff_sdc.py",
        f"# from {names}, so edit those instead.",
        "# Units are ps and fF, as in the ASAP7 Liberty.",
        "",
        ["set_units", "-time", "ps", "-capacitance", "fF"],
        "",
    ]
    text = "\n".join(layout(header + body)) + "\n"
    for line_number, line in enumerate(text.splitlines(), start=1):
        if line.startswith("#"):
            continue
        bare = outside_braces(line)
        for pattern in (r"\$", r"\bexpr\b", r"\bsource\b", "at_mean_arrival", "/opt/", "/work/", r"\bbuild/", r"::"):
            if re.search(pattern, bare):
                raise SdcError(f"{DESIGN}_{mode}.sdc:{line_number}: left with {pattern!r}: {line}")
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the flat hand-off SDC of every mode.")
    parser.add_argument("--out", required=True, help="folder for oeiras_xsf_MODE.sdc")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        try:
            text = mode_file(mode)
        except (SdcError, OSError, SyntaxError) as error:
            print(f"HANDOFF SDC FAIL: {error}")
            return 1
        target = out / f"{DESIGN}_{mode}.sdc"
        target.write_text(text)
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
