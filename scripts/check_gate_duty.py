#!/usr/bin/env python3
# ==========================================================================
# check_gate_duty.py  Clock gate enable duties against a reference
# ==========================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MEASURE = "tests/gate_duty.sh"
REFERENCE = "tests/gate_duty_reference.txt"
REFERENCE_TITLE = "# gate_duty_reference.txt  Written by make gate-duty-reference"
TIME_LIMIT_S = 900

# The workload is fixed and the simulation is cycle exact, so every gate's
# count repeats to the cycle and any extra enabled cycle is an RTL change.
TOLERANCE_CYCLES = 0

# Widened enable for the negative run. Holding busy at 1 in this term changes
# nothing, because step reaches 18 only while busy, so the step compare is
# widened instead. column_mu loads only at steps 13 and 17, so row_du1 reloads
# the same value and the bench still passes.
MUTANT_FILE = "rtl/tnr_coord_setup.sv"
MUTANT_FROM = "busy && step == 6'd18"
MUTANT_TO = "busy && step >= 6'd18"
MUTANT_GATE = "u_coord.u_setup.u_gate_row_du1"

WINDOW = re.compile(r"^# Enable duty of each clock gate, workload run, (\d+) to (\d+) ns$")
ROW = re.compile(r"^([A-Za-z_][\w.\[\]]*)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)$")


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Report reading
# --------------------------------------------------------------------------
def read_duties(path):
    """Window and {gate: (open cycles, window cycles)} of a duty report."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    window = None
    duties = {}
    for number, line in enumerate(lines, 1):
        match = WINDOW.match(line)
        if match:
            if window is not None:
                raise CheckError(f"{path}:{number}: a second window line")
            window = (int(match.group(1)), int(match.group(2)))
            continue
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        gate = match.group(1)
        open_cycles = int(match.group(2))
        window_cycles = int(match.group(3))
        if gate in duties:
            raise CheckError(f"{path}:{number}: {gate} is listed twice")
        if window_cycles == 0 or open_cycles > window_cycles:
            raise CheckError(f"{path}:{number}: {open_cycles} open cycles of {window_cycles}")
        duties[gate] = (open_cycles, window_cycles)
    if window is None:
        raise CheckError(f"{path} has no window line")
    if not duties:
        raise CheckError(f"{path} lists no gate")
    return window, duties


# --------------------------------------------------------------------------
# Measurement
# --------------------------------------------------------------------------
def copy_tree(root, tree):
    """Copy of the RTL, design.json and test scripts, with the mutant planted."""
    if os.path.isdir(tree):
        shutil.rmtree(tree)
    with open(os.path.join(root, "design.json")) as handle:
        files = json.load(handle)["files"]
    if MUTANT_FILE not in files:
        raise CheckError(f"{MUTANT_FILE} is not in design.json")
    for name in files + ["design.json"]:
        os.makedirs(os.path.dirname(os.path.join(tree, name)), exist_ok=True)
        shutil.copyfile(os.path.join(root, name), os.path.join(tree, name))

    # Scripts are copied so that they run in the copy, the rest is linked
    os.makedirs(os.path.join(tree, "tests"))
    for name in os.listdir(os.path.join(root, "tests")):
        source = os.path.join(root, "tests", name)
        if os.path.isdir(source):
            os.symlink(source, os.path.join(tree, "tests", name))
        else:
            shutil.copy2(source, os.path.join(tree, "tests", name))
    for folder in ("tb", "sim"):
        os.symlink(os.path.join(root, folder), os.path.join(tree, folder))

    path = os.path.join(tree, MUTANT_FILE)
    with open(path) as handle:
        text = handle.read()
    if text.count(MUTANT_FROM) != 1:
        raise CheckError(f"'{MUTANT_FROM}' occurs {text.count(MUTANT_FROM)} times in {MUTANT_FILE}, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(MUTANT_FROM, MUTANT_TO))
    print(f"negative: '{MUTANT_FROM}' made '{MUTANT_TO}' in the copy of {MUTANT_FILE}")


def measure(tree, out):
    """Run the duty measurement in tree, return the report path."""
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on the PATH")
    report = os.path.join(out, "gate_duty.txt")
    log_path = os.path.join(out, "gate_duty.log")
    environment = dict(os.environ, BENCH_BUILD=os.path.join(out, "bench"))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["bash", os.path.join(tree, MEASURE), report], cwd=tree,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{MEASURE} ran past {TIME_LIMIT_S} s, see {log_path}")
    with open(log_path) as log:
        output = log.read().splitlines()
    print("\n".join(output[-12:]))
    if result.returncode != 0:
        raise CheckError(f"{MEASURE} exited with {result.returncode}, see {log_path}")
    return report


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------
def compare(reference, measured):
    """Lines for gates that fail, and lines for gates that only dropped."""
    reference_window, reference_duties = reference
    window, duties = measured
    failures = []
    notes = []
    if window != reference_window:
        failures.append(f"window {window[0]} to {window[1]} ns, reference {reference_window[0]} to {reference_window[1]} ns")
    for gate in sorted(set(reference_duties) - set(duties)):
        failures.append(f"{gate} missing")
    for gate in sorted(set(duties) - set(reference_duties)):
        failures.append(f"{gate} new, {duties[gate][0]} of {duties[gate][1]} cycles open")
    for gate in sorted(set(duties) & set(reference_duties)):
        open_cycles, window_cycles = duties[gate]
        reference_open, reference_cycles = reference_duties[gate]
        change = f"{gate} {reference_open} -> {open_cycles} open cycles of {window_cycles}"
        if window_cycles != reference_cycles:
            failures.append(f"{gate} window of {window_cycles} cycles, reference {reference_cycles}")
        elif open_cycles > reference_open + TOLERANCE_CYCLES:
            failures.append(f"{change}, above reference")
        elif open_cycles == 0 and reference_open > 0:
            failures.append(f"{change}, never opens")
        elif open_cycles < reference_open:
            notes.append(f"{change}, below reference")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Clock gate enable duties against a reference")
    parser.add_argument("--reference", default=REFERENCE)
    parser.add_argument("--out", default="build/checks/gate_duty")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--update", action="store_true", help="write the reference from the current RTL")
    mode.add_argument("--negative", action="store_true",
                      help=f"widen the enable of {MUTANT_GATE} in a copy; pass only if caught")
    args = parser.parse_args()
    tag = "check_gate_duty negative" if args.negative else "check_gate_duty"
    root = os.getcwd()
    out = os.path.abspath(args.out)

    try:
        if os.path.isdir(out):
            shutil.rmtree(out)
        os.makedirs(out)
        tree = root
        if args.negative:
            tree = os.path.join(out, "tree")
            copy_tree(root, tree)
        report = measure(tree, out)
        measured = read_duties(report)

        if args.update:
            with open(report) as handle:
                body = handle.read()
            with open(args.reference, "w") as handle:
                handle.write(REFERENCE_TITLE + "\n" + body)
            read_duties(args.reference)
            print(f"{tag}: {len(measured[1])} gates written to {args.reference}")
            return 0

        reference = read_duties(args.reference)
        failures, notes = compare(reference, measured)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{tag}: FAIL (could not run: {error})")
        return 1

    for line in notes:
        print(f"below: {line}")
    for line in failures:
        print(f"FAIL: {line}")
    summary = f"{len(measured[1])} gates, {len(failures)} failed, {len(notes)} below reference"

    if args.negative:
        caught = any(line.startswith(f"{MUTANT_GATE} ") and line.endswith("above reference") for line in failures)
        if caught:
            print(f"{tag}: PASS (the widened enable of {MUTANT_GATE} was caught, {summary})")
            return 0
        print(f"{tag}: FAIL (the widened enable of {MUTANT_GATE} was not caught, {summary})")
        return 1

    if failures:
        print(f"{tag}: FAIL ({summary})")
        return 1
    print(f"{tag}: PASS ({summary}, tolerance {TOLERANCE_CYCLES} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
