#!/usr/bin/env python3
# Project test run

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "tests" / "logs"
LEVELS = ("qpa_tile", "qpa_array")
SIGNOFF_CORES = int(os.environ.get("SIGNOFF_CORES", "12"))


def pending_keys():
    keys = []
    for line in (ROOT / "signoff" / "pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def log_figure(level, stage, pattern):
    """A number that a stage's log prints on a line of its own."""
    log = ROOT / "build" / level / "logs" / f"{stage}.log"
    match = re.search(pattern, log.read_text(), re.M)
    if not match:
        raise RuntimeError(f"no line matching '{pattern}' in {log}")
    return float(match[1])


def slack_gate(level, stage):
    listed = f"{level}:slack" in pending_keys()
    passed = True
    for kind, name in (("max", "setup"), ("min", "hold")):
        if stage.startswith("3_") and kind == "min":
            continue
        slack = log_figure(level, stage, rf"^worst slack {kind} (-?[0-9.]+)")
        print(f"  worst {name} slack of {level} after {stage}: {slack:+.1f} ps"
              + (" (listed as pending)" if listed and slack < 0 else ""))
        passed = passed and (slack >= 0 or listed)
    return passed


def router_gate(level):
    violations = log_figure(level, "6_final", r"^Rule violations: ([0-9]+)")
    listed = f"{level}:routing" in pending_keys()
    print(f"  router rule violations of {level}: {violations:.0f}" + (" (listed as pending)" if listed else ""))
    return violations == 0 or listed


def steps(selected):
    python = sys.executable
    unit_scripts = sorted((ROOT / "tests" / "unit").glob("run_*.sh"))
    plan = [
        ("model", "model tests", [python, "tests/model/run_tests.py"]),
        ("model", "seed table is current", [python, "model/seed_table.py", "--check"]),
        ("model", "arithmetic vectors are current", [python, "model/make_arith_cases.py", "--check"]),
        ("model", "bench cases are current", [python, "tb/make_cases.py", "--check"]),
    ]
    for script in unit_scripts:
        plan.append(("unit", f"unit bench {script.stem[4:]}", ["bash", str(script.relative_to(ROOT))]))
    plan.append(("unit", "proofs of the surviving mutants",
                 [python, "tests/mutants/prove.py", "-j", "4", "--output", "build/tests/mutants"]))
    for level in LEVELS:
        plan.append(("function", f"sign-off function checks of {level}",
                     ["signoff", "run", f"signoff/{level}.toml", "--only", "lock,design,bench,mutants,coverage",
                      "-j", str(SIGNOFF_CORES), "--out", f"build/tests/signoff/{level}.function"]))
    for level in LEVELS:
        plan.append(("flow", f"flow of {level} through placement", ["make", "place", f"LEVEL={level}"]))
        plan.append(("flow", f"floorplan check of {level}", ["make", "check-floorplan", f"LEVEL={level}"]))
        plan.append(("flow", f"placed slack of {level}", lambda level=level: slack_gate(level, "3_4_detail_place")))
        plan.append(("flow", f"early sign-off of {level}",
                     ["signoff", "run", f"signoff/{level}.toml", "--early", f"build/{level}/3_4_detail_place.def",
                      "--out", f"build/tests/signoff/{level}.early"]))
        plan.append(("flow", f"flow of {level} through detailed routing",
                     ["make", "final", f"LEVEL={level}"] + (["views"] if level == "qpa_tile" else [])))
        plan.append(("flow", f"routed slack of {level}", lambda level=level: slack_gate(level, "6_final")))
        plan.append(("flow", f"router violations of {level}", lambda level=level: router_gate(level)))
        plan.append(("flow", f"equivalence of {level}", ["make", "equivalence", f"LEVEL={level}"]))
    plan.append(("checks", "four-state reset", ["make", "check-reset"]))
    plan.append(("checks", "scan shift", ["make", "check-scan"]))
    plan.append(("checks", "targets and pin alignment", ["make", "check-targets"]))
    plan.append(("checks", "hand-off views, read back", ["make", "handoff"]))
    plan.append(("checks", "hand-off checks on damaged views", ["make", "handoff-damage"]))
    return [step for step in plan if not selected or step[0] in selected]


def run(name, command):
    LOGS.mkdir(parents=True, exist_ok=True)
    log = LOGS / (re.sub(r"[^\w]+", "_", name).strip("_") + ".log")
    started = time.time()
    if callable(command):
        try:
            passed = command()
        except Exception as error:
            print(f"  {error}")
            passed = False
    else:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        passed = result.returncode == 0
        if not passed:
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join("  | " + line for line in lines[-25:]))
    print(f"{'PASS' if passed else 'FAIL'} {name} ({time.time() - started:.0f} s)", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups", nargs="*", help="model, unit, function, flow (default: all)")
    arguments = parser.parse_args()
    os.environ.setdefault("PYTHONDONTWRITEBYTECODE", "1")

    passed = failed = 0
    for group, name, command in steps(arguments.groups):
        print(f"running {name}", flush=True)
        if run(name, command):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
