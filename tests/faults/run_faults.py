#!/usr/bin/env python3
"""One-line faults that the top bench must catch.

Each line of a case file names an RTL file, a line number, the text that
the line holds, the text that replaces it, and the bench runs that must
catch the change:

    rtl/prop_top_wf_fill.v | 136 | wf_write_last_q <= 1'b0; | ; | +test=reset_sweep +seed=7

Blank lines and lines that start with '#' are skipped. The bench is built
with Verilator once as the design stands and once for each fault, in a
folder named after a hash of the sources' content, so that a build is
reused only when no source has changed. Every run must pass on the design
as it stands and print BENCH FAIL on the fault. A fault that a run
passes is NOT CAUGHT; a build that fails, a run that crashes or times out
or ends without a verdict is NO VERDICT. Both fail the check.
"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT = os.path.join(ROOT, "build", "faults")
CLOCK_GATE_MODEL = "tb/race/clock_gate_model.v"
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600


class CaseError(Exception):
    pass


def read_cases(paths):
    faults = []
    for path in paths:
        with open(os.path.join(ROOT, path)) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("#"):
                    continue
                fields = [field.strip() for field in line.split("|")]
                if len(fields) != 5 or not all(fields[i] for i in (0, 1, 2, 4)):
                    raise CaseError(f"{path}:{number}: expected 'file | line | old | new | runs', read: {line}")
                file, line_no, old, new, runs = fields
                if not line_no.isdigit():
                    raise CaseError(f"{path}:{number}: line number '{line_no}' is not a number")
                runs = [run.strip() for run in runs.split(";") if run.strip()]
                faults.append({"case": f"{path}:{number}", "file": file, "line": int(line_no), "old": old,
                               "new": new, "runs": runs})
    if not faults:
        raise CaseError("no fault given")
    return faults


def design_sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["files"], design["bench"]["files"], design["bench"]["top"]


def patched_text(fault):
    path = os.path.join(ROOT, fault["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        seen = lines[index].strip() if index < len(lines) else "(past the end)"
        raise CaseError(f"{fault['case']}: line {fault['line']} of {fault['file']} reads '{seen}', "
                        f"not '{fault['old']}'")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"]
    return "\n".join(lines)


def build(name, replace):
    """Build the bench with `replace` (file -> text) in place of those files."""
    rtl, bench, top = design_sources()
    for file in replace:
        if file not in rtl:
            raise CaseError(f"{file} is not a design file of design.json")
    files = [CLOCK_GATE_MODEL] + rtl + bench
    digest = hashlib.sha256()
    for file in files:
        digest.update(file.encode())
        if file in replace:
            digest.update(replace[file].encode())
        else:
            with open(os.path.join(ROOT, file), "rb") as handle:
                digest.update(handle.read())
    folder = os.path.join(OUT, f"{name}.{digest.hexdigest()[:16]}")
    binary = os.path.join(folder, "obj", top)
    if os.path.isfile(os.path.join(folder, "built")) and os.path.isfile(binary):
        return binary, "reused"

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))
    sources = []
    for file in files:
        if file in replace:
            copy = os.path.join(folder, "src", os.path.basename(file))
            with open(copy, "w") as handle:
                handle.write(replace[file])
            sources.append(copy)
        else:
            sources.append(os.path.join(ROOT, file))
    # The C++ is split into four groups of files that compile side by side, and the model's code is compiled
    # without optimization: its largest function alone takes over ten minutes at -O1, and about a minute at -O0.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "4",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1", "--Mdir", os.path.join(folder, "obj"),
               "--top-module", top, "-o", top] + sources
    log = os.path.join(folder, "build.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return None, f"build timed out after {BUILD_TIMEOUT} s (see {log})"
    if status != 0 or not os.path.isfile(binary):
        return None, f"build failed with exit {status} (see {log})"
    open(os.path.join(folder, "built"), "w").close()
    return binary, "built"


def run(binary, plusargs, log):
    """PASS, FAIL (with the first BENCH FAIL line) or NO VERDICT."""
    command = [binary] + plusargs.split() + ["+period_ns=1.0"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return "NO VERDICT", f"timed out after {RUN_TIMEOUT} s"
    with open(log, errors="replace") as handle:
        text = handle.read().split("\n")
    fails = [line for line in text if "BENCH FAIL" in line]
    passes = [line for line in text if line.startswith("BENCH PASS")]
    if fails:
        return "FAIL", fails[0].strip()
    if passes and status == 0:
        return "PASS", ""
    return "NO VERDICT", f"exit {status} with no BENCH PASS or BENCH FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("cases", nargs="+", help="case files")
    args = parser.parse_args()

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    try:
        faults = read_cases(args.cases)
        for fault in faults:
            fault["text"] = patched_text(fault)
    except (CaseError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    os.makedirs(OUT, exist_ok=True)

    try:
        base, how = build("design", {})
    except (CaseError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    if base is None:
        print(f"FAIL: the bench on the design as it stands: {how}")
        return 1
    print(f"bench on the design as it stands: {how}")

    counts = {"CAUGHT": 0, "NOT CAUGHT": 0, "NO VERDICT": 0}
    for number, fault in enumerate(faults, 1):
        label = f"{fault['file']}:{fault['line']} '{fault['old']}' -> '{fault['new']}'"
        try:
            binary, how = build(f"fault{number}", {fault["file"]: fault["text"]})
        except (CaseError, OSError) as error:
            binary, how = None, str(error)
        if binary is None:
            for plusargs in fault["runs"]:
                counts["NO VERDICT"] += 1
                print(f"NO VERDICT {label}, {plusargs}: {how}")
            continue
        for plusargs in fault["runs"]:
            tag = plusargs.replace("+", "").replace(" ", ",")
            before, before_line = run(base, plusargs, os.path.join(OUT, f"design.{tag}.log"))
            after, after_line = run(binary, plusargs, os.path.join(OUT, f"fault{number}.{tag}.log"))
            if before != "PASS":
                verdict = "NO VERDICT"
                detail = f"the design as it stands gives {before} {before_line}".rstrip()
            elif after == "FAIL":
                verdict, detail = "CAUGHT", after_line
            elif after == "PASS":
                verdict, detail = "NOT CAUGHT", "the run passes with the fault"
            else:
                verdict, detail = "NO VERDICT", f"on the fault: {after_line}"
            counts[verdict] += 1
            print(f"{verdict} {label}, {plusargs}: {detail}")

    total = sum(counts.values())
    print(f"{counts['CAUGHT']} caught, {counts['NOT CAUGHT']} not caught, {counts['NO VERDICT']} without a verdict, "
          f"of {total} runs")
    return 0 if total > 0 and counts["CAUGHT"] == total else 1


if __name__ == "__main__":
    sys.exit(main())
