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
LEVELS = ("qpa_tile_20", "qpa_array_20")
CORES = 15
LOG_TAIL = 25

# Environment of every step
# A make call of a step must not inherit the flags of a make above this
# script, whose jobserver it cannot reach.
STEP_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
STEP_ENVIRONMENT.setdefault("PYTHONDONTWRITEBYTECODE", "1")

# Function checks of releases 1.0 to 1.4
# Their RTL and bench are frozen, so their mutants and coverage are those of
# their release records (runs/12, runs/15, runs/17, runs/18, runs/20), and
# CI runs their bench alone. Each tile's bench is its array's bench on the
# same files, with a subset of its runs, so only the array's runs.
FROZEN_CHECKS = "lock,design,bench"
FROZEN_BENCHES = {"qpa_array": (), "qpa_array_eco": ("qpa_array_eco.sources",), "qpa_array_lp": ("qpa_lp.sources",),
                  "qpa_array_13": ("qpa_13.sources",), "qpa_array_14": ("qpa_14.sources",)}

# Cores of the steps that the Makefile does not pin
FUNCTION_CORES = {"qpa_tile_20": 3, "qpa_array_20": 4, "qpa_array_14": 3, "qpa_array_13": 3, "qpa_array": 3,
                  "qpa_array_eco": 3, "qpa_array_lp": 3}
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
# Steps that run make on layout targets take the lock "layout", because two
# make calls that walk the same content stamps at once can clobber them.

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


def place_step(level, threads, after=()):
    return Step(f"{level}.place", f"flow of {level} through placement", "flow",
                ["make", "place", f"LEVEL={level}"], threads=threads, after=tuple(after), lock="layout")


def final_step(level, threads, targets=("final",)):
    return Step(f"{level}.final", f"flow of {level} through detailed routing", "flow",
                ["make", *targets, f"LEVEL={level}"], threads=threads, after=(f"{level}.place",),
                lock="layout")


def floorplan_step(level):
    return Step(f"{level}.floorplan", f"floorplan check of {level}", "flow",
                ["make", "check-floorplan", f"LEVEL={level}"], after=(f"{level}.place",), lock="layout")


def plan():
    """Every CI step, in the order in which ready steps are started."""
    python = sys.executable

    # Longest chain first
    # CI lays out release 2.0 alone: releases 1.0 to 1.4 are rebuilt to their
    # checksums by the release run. The layout threads are those that the
    # Makefile pins (tile 8, array 7, tile views 4), and the array's place
    # step counts 8 for synthesis. Every other step waits at least for the
    # 2.0 sources, so that the tile's layout takes its cores first.
    start = ("qpa_20.sources",)
    steps = [
        Step("qpa_20.sources", "patched sources of release 2.0", "flow", ["make", "speed-sources"]),
        place_step("qpa_tile_20", 8, after=start),
        final_step("qpa_tile_20", 8, targets=("final", "views")),
        place_step("qpa_array_20", 8, after=["qpa_tile_20.final"]),
        final_step("qpa_array_20", 7),
        function_step("qpa_array_20", FUNCTION_CORES["qpa_array_20"], after=start),
        function_step("qpa_tile_20", FUNCTION_CORES["qpa_tile_20"], after=start),
        Step("qpa_14.sources", "patched sources of release 1.4", "flow", ["make", "eco-14-sources"], after=start),
        Step("qpa_13.sources", "patched sources of the production base", "flow", ["make", "prod-sources"],
             after=start),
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

    # Checks on the final databases of release 2.0
    finals = tuple(f"{level}.final" for level in LEVELS)
    release = "RELEASE=2.0"
    steps += [
        Step("checks.handoff", "hand-off views of release 2.0, read back", "checks", ["make", "handoff", release],
             threads=CHECK_CORES, after=finals, lock="layout"),
        Step("checks.scan", "scan shift of release 2.0", "checks", ["make", "check-scan", release],
             threads=CHECK_CORES, after=finals),
        Step("checks.targets", "targets and pin alignment of release 2.0", "checks",
             ["make", "check-targets", release], after=finals),
        Step("checks.timing", "flat timing of release 2.0", "checks", ["make", "check-timing", release],
             threads=CHECK_CORES, after=finals),
    ]
    for level in LEVELS:
        steps += [
            Step(f"{level}.spares", f"spare cells of {level}", "checks", ["make", "check-spares", f"LEVEL={level}"],
                 after=(f"{level}.final",), lock="layout"),
            Step(f"{level}.spare_faults", f"spare check on damaged copies of {level}", "checks",
                 ["make", "check-spares-faults", f"LEVEL={level}"], after=(f"{level}.final",), lock="layout"),
        ]

    # Benches of the frozen releases
    for level, after in FROZEN_BENCHES.items():
        steps.append(function_step(level, FUNCTION_CORES[level], after=after or start, checks=FROZEN_CHECKS))

    # Unit benches and the RTL checks, on the RTL alone
    # The top-level benches take longest, so they start first. Each bench
    # runs on rtl/ (release 1.0) and on the copies of releases 1.2, 1.3 and
    # 2.0. The port comparison runs every bench case on the 1.4 and 2.0 RTL,
    # and on a registered stream output that it must reject. A synthesized R1
    # variant shows that the 1.4 reset check's netlist run rejects it.
    copies = [
        ("", "", ()),
        ("_lp", " on the low-power base", ("env", "SOURCE=build/qpa_lp/src", "UNIT_TAG=lp", "REVISION=1")),
        ("_13", " on the production base", ("env", "SOURCE=build/qpa_13/src", "UNIT_TAG=13", "REVISION=2")),
        ("_20", " on the speed grade", ("env", "SOURCE=build/qpa_20/src", "UNIT_TAG=20", "REVISION=4")),
    ]
    sources = {"": start, "_lp": ("qpa_lp.sources",), "_13": ("qpa_13.sources",), "_20": start}
    scripts = sorted((ROOT / "tests" / "unit").glob("run_*.sh"))
    scripts.sort(key=lambda script: script.name != "run_top_units.sh")
    for script in scripts:
        bench = script.stem[4:]
        for suffix, description, environment in reversed(copies):
            steps.append(Step(f"unit.{bench}{suffix}", f"unit bench {bench}{description}", "unit",
                              [*environment, "bash", str(script.relative_to(ROOT))], threads=UNIT_CORES,
                              after=sources[suffix]))
    sources_14 = ("qpa_14.sources",)
    steps += [
        Step("checks.cycles", "output ports of the 1.4 and 2.0 RTL compared cycle by cycle", "checks",
             ["make", "check-cycles"], threads=CHECK_CORES, after=sources_14),
        Step("checks.cycles_faults", "port comparison on a registered stream output", "checks",
             ["make", "check-cycles-faults"], threads=CHECK_CORES, after=("checks.cycles",)),
        Step("checks.stream_output", "stream output of 2.0 proved equal to 1.4's, and damaged copies", "checks",
             ["make", "check-stream-output"], threads=CHECK_CORES, after=sources_14),
        Step("checks.gating", "clock gate enables and SRAM clocks of release 2.0", "checks",
             ["make", "check-gating", release], threads=CHECK_CORES, after=start),
        Step("checks.reset", "four-state reset of release 2.0", "checks", ["make", "check-reset", release],
             threads=CHECK_CORES, after=start),
        Step("checks.bench", "2.0 testbench on bad case files and a run with no transfer", "checks",
             ["make", "check-bench", release], threads=CHECK_CORES, after=start),
        Step("checks.gating_13", "clock gate enables and SRAM clocks of the production base", "checks",
             ["make", "check-gating", "RELEASE=1.3"], threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.gating_lp", "clock gate enables and SRAM clocks of the low-power base", "checks",
             ["make", "check-gating", "RELEASE=1.2"], threads=CHECK_CORES, after=("qpa_lp.sources",)),
        Step("checks.reset_13", "four-state reset of the production base", "checks",
             ["make", "check-reset", "RELEASE=1.3"], threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.bench_13", "1.3 testbench on bad case files and a run with no transfer", "checks",
             ["make", "check-bench", "RELEASE=1.3"], threads=CHECK_CORES, after=("qpa_13.sources",)),
        Step("checks.gating_14", "clock gate enables and SRAM clocks of release 1.4", "checks",
             ["make", "check-gating", "RELEASE=1.4"], threads=CHECK_CORES, after=sources_14),
        Step("checks.reset_14_variant", "four-state reset of a synthesized R1 variant of release 1.4", "checks",
             ["make", "check-reset-variant"], threads=CHECK_CORES, after=sources_14),
        Step("checks.bench_14", "1.4 testbench on bad case files and a run with no transfer", "checks",
             ["make", "check-bench", "RELEASE=1.4"], threads=CHECK_CORES, after=sources_14),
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
             [python, "build/qpa_13/src/tests/model/run_tests.py"], after=("qpa_13.sources",)),
        Step("model.tests_20", "model tests of the speed grade", "model",
             [python, "build/qpa_20/src/tests/model/run_tests.py"], after=start),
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
