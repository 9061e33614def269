#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_check.py    Hand-off SDC against the flow's own, by mode
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "bist", "shift", "capture", "jtag"]
SESSION = ROOT / "scripts" / "handoff_sdc_read.tcl"
TIMEOUT_S = 1200

GROUPS = {
    "clocks": {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
               "set_propagated_clock", "set_clock_groups", "set_clock_transition"},
    "case analysis": {"set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"},
    "exceptions": {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                   "set_disable_timing", "group_path"},
    "port budgets": {"set_input_delay", "set_output_delay"},
}
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups")
LEFTOVERS = (r"\$", r"\bexpr\b", r"\bsource\b", "at_mean_arrival", "clock_tree_built", "/opt/", "/work/", r"\bbuild/")


# ----------------------------------------------------------------------------
# Reading sessions
# ----------------------------------------------------------------------------

def session(sdc, tree_built, database, out):
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("constraints.sdc", "check_setup.txt"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, SDC_FILE=str(sdc), SDC_DB=str(database), SDC_OUT=str(out),
                       SDC_TREE_BUILT="1" if tree_built else "0")
    log = out / "read.log"
    label = sdc.name
    command = ["openroad", "-exit", "-no_splash", "-threads", "2", str(SESSION)]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return [f"{label}: openroad timed out after {TIMEOUT_S} s"]
    text = log.read_text(errors="replace")
    problems = []
    if code != 0:
        problems.append(f"{label}: openroad exited with {code} (see {log})")
    if "SDC SESSION DONE" not in text or "SDC READ END" not in text:
        problems.append(f"{label}: session did not finish (see {log})")
    read = text.split("SDC READ BEGIN", 1)[-1] if "SDC READ BEGIN" in text else ""
    for line in read.splitlines():
        if re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
            problems.append(f"{label}: {line.strip()}")
    for name in ("constraints.sdc", "check_setup.txt"):
        if not (out / name).is_file():
            problems.append(f"{label}: no {name} written")
    return problems


# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

def commands(path):
    joined = re.sub(r"\\\n\s*", " ", path.read_text())
    found = []
    for line in joined.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        line = re.sub(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", line)
        found.append(re.sub(r"\s+", " ", line))
    return found


def group(command):
    name = command.split()[0]
    for title, names in GROUPS.items():
        if name in names:
            return title
    return "environment"


def compare(handoff, flow):
    problems = []
    summary = []
    for title in list(GROUPS) + ["environment"]:
        ours = Counter(line for line in handoff if group(line) == title)
        theirs = Counter(line for line in flow if group(line) == title)
        summary.append(f"{title} {sum(ours.values())}/{sum(theirs.values())}")
        for line in sorted((theirs - ours).elements())[:10]:
            problems.append(f"{title}: lost {line}")
        for line in sorted((ours - theirs).elements())[:10]:
            problems.append(f"{title}: added {line}")
    return summary, problems


def findings(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"finding (\d+) (.*)", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    unconstrained = sum(count for message, count in counts.items() if "unconstrained" in message)
    return counts, unconstrained


# ----------------------------------------------------------------------------
# Text of the hand-off file
# ----------------------------------------------------------------------------

def text_problems(path):
    problems = []
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, start=1):
        if line.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "", line)
        for pattern in LEFTOVERS:
            if re.search(pattern, bare):
                problems.append(f"{path.name}:{number}: names {pattern!r}: {line}")
        if line.split()[:1] and line.split()[0] in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above].strip() and not lines[above].startswith("#"):
                above -= 1
            if above < 0 or not lines[above].startswith("#") or lines[above].startswith("# ---"):
                problems.append(f"{path.name}:{number}: no reason above {line.split()[0]}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(mode, arguments):
    handoff = (arguments.handoff / f"oeiras_xsf_{mode}.sdc").resolve()
    flow = ROOT / "flow" / "constraints" / f"{mode}.sdc"
    work = arguments.work / mode
    for path in (handoff, flow, arguments.db):
        if not path.is_file():
            return [f"missing {path}"], []
    problems = text_problems(handoff)
    with ThreadPoolExecutor(max_workers=2) as pool:
        ours = pool.submit(session, handoff, False, arguments.db, work / "handoff")
        theirs = pool.submit(session, flow, True, arguments.db, work / "flow")
        problems += ours.result() + theirs.result()
    if problems:
        return problems, []

    summary, differences = compare(commands(work / "handoff" / "constraints.sdc"),
                                   commands(work / "flow" / "constraints.sdc"))
    problems += differences
    our_findings, our_unconstrained = findings(work / "handoff" / "check_setup.txt")
    their_findings, their_unconstrained = findings(work / "flow" / "check_setup.txt")
    summary.append(f"unconstrained {our_unconstrained}/{their_unconstrained}")
    if our_unconstrained != their_unconstrained:
        problems.append(f"unconstrained endpoints {our_unconstrained}, flow's SDC {their_unconstrained}")
    if our_findings != their_findings:
        problems.append(f"check_setup differs: {our_findings} against {their_findings}")
    elif (work / "handoff" / "check_setup.txt").read_text() != (work / "flow" / "check_setup.txt").read_text():
        problems.append("check_setup lists other objects than with the flow's SDC")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Compare each hand-off SDC with the flow's SDC of its mode.")
    parser.add_argument("--handoff", type=Path, required=True, help="folder of oeiras_xsf_MODE.sdc")
    parser.add_argument("--db", type=Path, required=True, help="routed database")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions")
    parser.add_argument("--mode", action="append", choices=MODES, help="one mode (default: all)")
    arguments = parser.parse_args()
    arguments.db = arguments.db.resolve()
    arguments.work = arguments.work.resolve()

    if "SLOW_LIB_FILES" not in os.environ:
        print("HANDOFF SDC CHECK FAIL: SLOW_LIB_FILES is not set (source the flow's vars.sh)")
        return 1

    failed = False
    for mode in arguments.mode or MODES:
        problems, summary = check(mode, arguments)
        if problems:
            failed = True
            print(f"FAIL  {mode}")
            for problem in problems:
                print(f"      {problem}")
        else:
            print(f"pass  {mode}: {', '.join(summary)}")
    print("HANDOFF SDC CHECK FAIL" if failed else "HANDOFF SDC CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
