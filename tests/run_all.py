#!/usr/bin/env python3
# Project test run

import argparse
import csv
import os
import re
import signal
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "tests" / "logs"
TIMES = ROOT / "build" / "tests" / "times.csv"
LEVELS = ("qpa_tile_13", "qpa_array_13")
ECO_LEVEL = "qpa_array_14"

# Flow settings of the 1.4 change, which keeps those of the 1.3 array that it edits
ECO_SETTINGS = ["flow/settings/common.tcl", "flow/settings/qpa_array.tcl", "flow/settings/qpa_array_lp.tcl",
                "flow/settings/qpa_array_13.tcl"]
CORES = 15
LOG_TAIL = 25

# Environment of every step
# A make call of a step must not inherit the flags of a make above this
# script, whose jobserver it cannot reach.
STEP_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
STEP_ENVIRONMENT.setdefault("PYTHONDONTWRITEBYTECODE", "1")

# Function checks of releases 1.0 to 1.3
# Their RTL and bench are frozen, so their mutants and coverage are those of
# their release records (runs/12, runs/15, runs/17, runs/18), and CI runs
# their bench alone. Each tile's bench is its array's bench on the same
# files, with a subset of its runs, so only the array's runs. The 1.3 tile
# is also release 1.4's and keeps its mutants and coverage.
FROZEN_CHECKS = "lock,design,bench"
FROZEN_BENCHES = {"qpa_array": (), "qpa_array_eco": ("qpa_array_eco.sources",), "qpa_array_lp": ("qpa_lp.sources",),
                  "qpa_array_13": ()}

# Cores of the steps that the Makefile does not pin
FUNCTION_CORES = {"qpa_tile_13": 3, "qpa_array_14": 4, "qpa_array_13": 4, "qpa_array": 4, "qpa_array_eco": 4,
                  "qpa_array_lp": 4}
EARLY_CORES = 3
PROOF_CORES = 4
CHECK_CORES = 4
UNIT_CORES = 4


@dataclass(eq=False)
class Step:
    key: str
    name: str
    group: str
    command: object
    threads: int = 1
    after: tuple = ()
    lock: str = ""


def pending_keys():
    keys = []
    for line in (ROOT / "signoff" / "pending").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def log_figure(level, stage, pattern):
    """A number that a stage's log prints on a line of its own, the last time it does."""
    log = ROOT / "build" / level / "logs" / f"{stage}.log"
    matches = re.findall(pattern, log.read_text(), re.M)
    if not matches:
        raise RuntimeError(f"no line matching '{pattern}' in {log}")
    return float(matches[-1])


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


def router_gate(level, stage="6_final"):
    violations = log_figure(level, stage, r"^Rule violations: ([0-9]+)")
    listed = f"{level}:routing" in pending_keys()
    print(f"  router rule violations of {level} after {stage}: {violations:.0f}"
          + (" (listed as pending)" if listed else ""))
    return violations == 0 or listed


# Step makers
# Steps that run make on layout targets take the lock "layout", or
# "layout_13" on those of the production base and its ECO, because two make
# calls that walk the same content stamps at once can clobber them.

def function_step(name, cores, after=(), checks="lock,design,bench,mutants,coverage"):
    return Step(f"{name}.function", f"sign-off function checks of {name}", "function",
                ["signoff", "run", f"signoff/{name}.toml", "--only", checks,
                 "-j", str(cores), "--out", f"build/tests/signoff/{name}.function"],
                threads=cores, after=tuple(after))


def early_step(name, database, after):
    return Step(f"{name}.early", f"early sign-off of {name}", "flow",
                ["signoff", "run", f"signoff/{name}.toml", "--early", database,
                 "-j", str(EARLY_CORES), "--out", f"build/tests/signoff/{name}.early"],
                threads=EARLY_CORES, after=tuple(after))


def slack_step(level, stage, after):
    return Step(f"{level}.slack.{stage}", f"slack of {level} after {stage}", "flow",
                lambda: slack_gate(level, stage), threads=0, after=tuple(after))


def router_step(level, stage, after):
    return Step(f"{level}.router.{stage}", f"router violations of {level} after {stage}", "flow",
                lambda: router_gate(level, stage), threads=0, after=tuple(after))


def equivalence_step(level, after, key=None, variables=()):
    key = key or f"{level}.equivalence"
    return Step(key, f"equivalence of {key.split('.')[0]}", "flow",
                ["make", "equivalence", f"LEVEL={level}", f"PROOF_THREADS={PROOF_CORES}", *variables],
                threads=PROOF_CORES, after=tuple(after))


def layout_lock(level):
    """The production base's levels have build folders and stamps of their own."""
    return "layout_13" if level in LEVELS else "layout"


def place_step(level, threads, after=()):
    return Step(f"{level}.place", f"flow of {level} through placement", "flow",
                ["make", "place", f"LEVEL={level}"], threads=threads, after=tuple(after), lock=layout_lock(level))


def final_step(level, threads, targets=("final",)):
    return Step(f"{level}.final", f"flow of {level} through detailed routing", "flow",
                ["make", *targets, f"LEVEL={level}"], threads=threads, after=(f"{level}.place",),
                lock=layout_lock(level))


def floorplan_step(level):
    return Step(f"{level}.floorplan", f"floorplan check of {level}", "flow",
                ["make", "check-floorplan", f"LEVEL={level}"], after=(f"{level}.place",), lock=layout_lock(level))


def plan():
    """Every CI step, in the order in which ready steps are started."""
    python = sys.executable

    # Longest chain first
    # The layout threads are those that the Makefile pins (tile 8, array 7,
    # tile views 4), and the array's place step and the ECO count 8 for
    # synthesis. Every other step waits at least for the 1.3 sources, so that
    # the tile's layout and the 1.4 function checks take their cores first.
    start = ("qpa_13.sources",)
    eco = (f"{ECO_LEVEL}.eco",)
    steps = [
        Step("qpa_13.sources", "patched sources of the production base", "flow", ["make", "prod-sources"]),
        Step("qpa_14.sources", "patched sources of release 1.4", "flow", ["make", "eco-14-sources"], after=start),
        place_step("qpa_tile_13", 8, after=start),
        final_step("qpa_tile_13", 8, targets=("final", "views")),
        place_step("qpa_array_13", 8, after=["qpa_tile_13.final"]),
        final_step("qpa_array_13", 7),
        Step(eco[0], f"metal-only change of the routed qpa_array_13 into {ECO_LEVEL}", "flow", ["make", "eco-14"],
             threads=8, after=("qpa_array_13.final", "qpa_14.sources"), lock="layout_13"),
        function_step(ECO_LEVEL, FUNCTION_CORES[ECO_LEVEL], after=["qpa_14.sources"]),
        function_step("qpa_tile_13", FUNCTION_CORES["qpa_tile_13"], after=start),
        Step("qpa_array_eco.sources", "patched sources of the ECO", "flow", ["make", "eco-sources"], after=start),
        Step("qpa_lp.sources", "patched sources of the low-power base", "flow", ["make", "lp-sources"],
             after=("qpa_array_eco.sources",)),
    ]

    # Gates, proofs and early sign-off of each level
    for level in LEVELS:
        steps += [
            slack_step(level, "3_4_detail_place", [f"{level}.place"]),
            slack_step(level, "6_final", [f"{level}.final"]),
            router_step(level, "6_final", [f"{level}.final"]),
            equivalence_step(level, [f"{level}.final"]),
            floorplan_step(level),
            early_step(level, f"build/{level}/3_4_detail_place.def", [f"{level}.place"]),
        ]

    # Gates and proofs of the 1.4 change, from its log and routed netlist
    steps += [
        slack_step(ECO_LEVEL, "6_final", eco),
        router_step(ECO_LEVEL, "6_final", eco),
        Step(f"{ECO_LEVEL}.equivalence", f"equivalence of {ECO_LEVEL}, and of two damaged copies", "flow",
             ["make", "eco-14-equivalence", "eco-14-equivalence-faults", f"PROOF_THREADS={PROOF_CORES}",
              "PROOF_BUDGET=300"], threads=PROOF_CORES, after=eco, lock="layout_13"),
    ]

    # Checks of release 1.4, the 1.3 tile and the change
    after_14 = ("qpa_tile_13.final", *eco)
    release_14 = "RELEASE=1.4"
    steps += [
        Step("checks.handoff_14", "hand-off views of release 1.4, read back", "checks",
             ["make", "handoff", release_14], threads=CHECK_CORES, after=after_14, lock="layout_13"),
        Step("checks.scan_14", "scan shift of release 1.4", "checks", ["make", "check-scan", release_14],
             threads=CHECK_CORES, after=after_14),
        Step("checks.targets_14", "targets and pin alignment of release 1.4", "checks",
             ["make", "check-targets", release_14], after=after_14),
        Step(f"{ECO_LEVEL}.spares", f"spare cells of {ECO_LEVEL} against the plan less the spares taken", "checks",
             [python, "tests/spares/check_spares.py", "--def", f"build/{ECO_LEVEL}/6_final.def",
              "--plan", f"build/{ECO_LEVEL}/spares.txt", "--chains", f"build/{ECO_LEVEL}/scan_chains.txt",
              "--taken", f"build/{ECO_LEVEL}/spares_taken.txt", "--settings", *ECO_SETTINGS, "--list"],
             after=eco, lock="layout_13"),
    ]

    # Checks on the final databases of release 1.3
    finals = tuple(f"{level}.final" for level in LEVELS)
    release = "RELEASE=1.3"
    steps += [
        Step("checks.handoff", "hand-off views of release 1.3, read back", "checks", ["make", "handoff", release],
             threads=CHECK_CORES, after=finals, lock="layout_13"),
        Step("checks.scan", "scan shift", "checks", ["make", "check-scan", release], threads=CHECK_CORES,
             after=finals),
        Step("checks.targets", "targets and pin alignment", "checks", ["make", "check-targets", release],
             after=finals),
    ]
    for level in LEVELS:
        steps += [
            Step(f"{level}.spares", f"spare cells of {level}", "checks", ["make", "check-spares", f"LEVEL={level}"],
                 after=(f"{level}.final",), lock="layout_13"),
            Step(f"{level}.spare_faults", f"spare check on damaged copies of {level}", "checks",
                 ["make", "check-spares-faults", f"LEVEL={level}"], after=(f"{level}.final",), lock="layout_13"),
        ]

    # Benches of the frozen releases
    for level, after in FROZEN_BENCHES.items():
        steps.append(function_step(level, FUNCTION_CORES[level], after=after or start, checks=FROZEN_CHECKS))

    # Unit benches and the RTL checks, on the RTL alone
    # The top-level benches take longest, so they start first. Each bench
    # runs on rtl/ (release 1.0) and on the copies of releases 1.2 and 1.3.
    # A synthesized R1 variant shows that the 1.4 reset check's netlist run
    # rejects it.
    copies = [
        ("", "", ()),
        ("_lp", " on the low-power base", ("env", "SOURCE=build/qpa_lp/src", "UNIT_TAG=lp", "REVISION=1")),
        ("_13", " on the production base", ("env", "SOURCE=build/qpa_13/src", "UNIT_TAG=13", "REVISION=2")),
    ]
    sources = {"": start, "_lp": ("qpa_lp.sources",), "_13": start}
    scripts = sorted((ROOT / "tests" / "unit").glob("run_*.sh"))
    scripts.sort(key=lambda script: script.name != "run_top_units.sh")
    for script in scripts:
        bench = script.stem[4:]
        for suffix, description, environment in reversed(copies):
            steps.append(Step(f"unit.{bench}{suffix}", f"unit bench {bench}{description}", "unit",
                              [*environment, "bash", str(script.relative_to(ROOT))], threads=UNIT_CORES,
                              after=sources[suffix]))
    steps += [
        Step("checks.gating", "clock gate enables and SRAM clocks of the production base", "checks",
             ["make", "check-gating", release], threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.gating_lp", "clock gate enables and SRAM clocks of the low-power base", "checks",
             ["make", "check-gating", "RELEASE=1.2"], threads=CHECK_CORES, after=("qpa_lp.sources",)),
        Step("checks.reset", "four-state reset", "checks", ["make", "check-reset", release],
             threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.bench", "testbench on bad case files and a run with no transfer", "checks",
             ["make", "check-bench"], threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.gating_14", "clock gate enables and SRAM clocks of release 1.4", "checks",
             ["make", "check-gating", "RELEASE=1.4"], threads=CHECK_CORES, after=("qpa_14.sources",)),
        Step("checks.reset_14", "four-state reset of release 1.4, RTL and routed top", "checks",
             ["make", "check-reset", "RELEASE=1.4"], threads=CHECK_CORES, after=("qpa_14.sources", *eco)),
        Step("checks.reset_14_variant", "four-state reset of a synthesized R1 variant of release 1.4", "checks",
             ["make", "check-reset-variant"], threads=CHECK_CORES, after=("qpa_14.sources",)),
        Step("checks.bench_14", "1.4 testbench on bad case files and a run with no transfer", "checks",
             ["make", "check-bench", "RELEASE=1.4"], threads=CHECK_CORES, after=("qpa_14.sources",)),
    ]

    # Model and generated cases
    steps += [
        Step("model.tests", "model tests", "model", [python, "tests/model/run_tests.py"], after=start),
        Step("model.seeds", "seed table is current", "model", [python, "model/seed_table.py", "--check"], after=start),
        Step("model.vectors", "arithmetic vectors are current", "model",
             [python, "model/make_arith_cases.py", "--check"], after=start),
        Step("model.cases", "bench cases are current", "model", [python, "tb/make_cases.py", "--check"], after=start),
        Step("model.tests_lp", "model tests of the low-power base", "model",
             [python, "build/qpa_lp/src/tests/model/run_tests.py"], after=("qpa_lp.sources",)),
        Step("model.tests_13", "model tests of the production base", "model",
             [python, "build/qpa_13/src/tests/model/run_tests.py"], after=start),
    ]
    return steps


def check_plan(steps):
    keys = [step.key for step in steps]
    repeated = sorted({key for key in keys if keys.count(key) > 1})
    unknown = sorted({key for step in steps for key in step.after if key not in keys})
    if repeated or unknown:
        raise SystemExit(f"step table: repeated keys {repeated or 'none'}, unknown dependencies {unknown or 'none'}")


def selected(steps, words):
    """Steps of the named groups, keys or levels. Steps left out are taken as done."""
    if not words:
        return steps
    chosen = [step for step in steps
              if any(word in (step.group, step.key, step.key.split(".")[0]) for word in words)]
    unknown = [word for word in words if not any(
        word in (step.group, step.key, step.key.split(".")[0]) for step in steps)]
    if unknown:
        raise SystemExit(f"no step or group named {', '.join(unknown)}")
    return chosen


def clock(seconds):
    return f"{int(seconds) // 60:3d}:{int(seconds) % 60:02d}"


def log_path(step):
    return LOGS / f"{step.key}.log"


class Run:
    def __init__(self, steps, cores):
        self.steps = steps
        self.cores = cores
        keys = {step.key for step in steps}
        self.after = {step.key: [key for key in step.after if key in keys] for step in steps}
        self.waiting = list(steps)
        self.running = {}
        self.passed = {}
        self.times = {}
        self.notes = {}
        self.started = time.monotonic()

    def elapsed(self):
        return time.monotonic() - self.started

    def free(self):
        return self.cores - sum(step.threads for step in self.running)

    def locked(self, step):
        return step.lock and any(other.lock == step.lock for other in self.running)

    def start(self, step):
        self.times[step.key] = [self.elapsed(), None]
        print(f"{clock(self.elapsed())} start {step.name} ({step.threads} thread{'' if step.threads == 1 else 's'})",
              flush=True)
        if callable(step.command):
            note = ""
            try:
                passed = bool(step.command())
            except Exception as error:
                note = f"{type(error).__name__}: {error}"
                passed = False
            self.finish(step, passed, note=note)
            return
        LOGS.mkdir(parents=True, exist_ok=True)
        log = open(log_path(step), "w")
        try:
            process = subprocess.Popen(step.command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=STEP_ENVIRONMENT, start_new_session=True)
        except OSError as error:
            log.write(f"cannot start {step.command[0]}: {error}\n")
            log.close()
            self.finish(step, False, note=f"cannot start {step.command[0]}", show_log=True)
            return
        self.running[step] = (process, log)

    def finish(self, step, passed, note="", show_log=False):
        start, _ = self.times.setdefault(step.key, [self.elapsed(), None])
        end = self.elapsed()
        self.times[step.key][1] = end
        self.passed[step.key] = passed
        if note:
            self.notes[step.key] = note
        if show_log and not passed:
            lines = log_path(step).read_text(errors="replace").splitlines()
            print(f"  last lines of {os.path.relpath(log_path(step), ROOT)}:")
            print("\n".join("  | " + line for line in lines[-LOG_TAIL:]))
        print(f"{clock(end)} {'PASS' if passed else 'FAIL'} {step.name}"
              + (f", {note}" if note else "") + f" ({end - start:.0f} s)", flush=True)

    def launch_ready(self):
        """Start ready steps in table order, none ahead of an earlier one that waits for cores."""
        blocked = False
        for step in list(self.waiting):
            failed = [key for key in self.after[step.key] if self.passed.get(key) is False]
            if failed:
                self.waiting.remove(step)
                self.finish(step, False, note=f"not run, because {', '.join(failed)} failed")
                continue
            if any(key not in self.passed for key in self.after[step.key]) or self.locked(step):
                continue
            fits = step.threads <= self.free() or not self.running
            if step.threads and (blocked or not fits):
                blocked = True
                continue
            self.waiting.remove(step)
            self.start(step)

    def collect(self):
        for step, (process, log) in list(self.running.items()):
            code = process.poll()
            if code is None:
                continue
            log.close()
            del self.running[step]
            note = f"exit {code}" if code > 0 else f"killed by signal {-code}" if code < 0 else ""
            self.finish(step, code == 0, note=note, show_log=True)

    def stop(self):
        for process, log in self.running.values():
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        for process, log in self.running.values():
            process.wait()
            log.close()
        self.running = {}

    def go(self):
        while self.waiting or self.running:
            before = len(self.waiting)
            self.launch_ready()
            if self.running:
                time.sleep(0.5)
                self.collect()
            elif len(self.waiting) == before:
                for step in self.waiting:
                    self.finish(step, False, note="not run, because its dependencies never finished")
                self.waiting = []

    def summary(self):
        print()
        print(f"{'step':34} {'threads':>7} {'start':>7} {'end':>7} {'wall s':>7}  result")
        order = sorted(self.steps, key=lambda step: self.times.get(step.key, [0])[0])
        for step in order:
            start, end = self.times[step.key]
            result = "PASS" if self.passed[step.key] else "FAIL"
            print(f"{step.key:34} {step.threads:7d} {clock(start):>7} {clock(end):>7} {end - start:7.0f}  {result}")
        TIMES.parent.mkdir(parents=True, exist_ok=True)
        with open(TIMES, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["step", "name", "threads", "start_s", "end_s", "wall_s", "result", "note"])
            for step in order:
                start, end = self.times[step.key]
                writer.writerow([step.key, step.name, step.threads, f"{start:.1f}", f"{end:.1f}",
                                 f"{end - start:.1f}", "PASS" if self.passed[step.key] else "FAIL",
                                 self.notes.get(step.key, "")])
        total = self.elapsed()
        print(f"total wall time {total / 60:.1f} min ({total:.0f} s) on {self.cores} cores")


def show_plan(steps, cores):
    print(f"{len(steps)} steps within {cores} cores, started in this order when ready")
    print(f"{'step':34} {'group':9} {'threads':>7} {'lock':7} after")
    for step in steps:
        print(f"{step.key:34} {step.group:9} {step.threads:7d} {step.lock or '-':7} "
              f"{', '.join(step.after) or '-'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*",
                        help="groups (model, unit, function, flow, checks), levels or step keys (default: all)")
    parser.add_argument("--cores", type=int, default=CORES, help=f"core budget (default {CORES})")
    parser.add_argument("--list", action="store_true", help="print the plan and run nothing")
    arguments = parser.parse_args()

    steps = plan()
    check_plan(steps)
    steps = selected(steps, arguments.names)
    if arguments.list:
        show_plan(steps, arguments.cores)
        return 0

    run = Run(steps, arguments.cores)
    signal.signal(signal.SIGTERM, signal.default_int_handler)
    print(f"running {len(steps)} steps within {arguments.cores} cores", flush=True)
    try:
        run.go()
    except KeyboardInterrupt:
        print(f"stopped after {run.elapsed():.0f} s, with {len(run.waiting)} steps not started")
        return 130
    finally:
        run.stop()
    run.summary()
    passed = sum(run.passed.values())
    failed = len(run.passed) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
