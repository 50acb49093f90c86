#!/usr/bin/env python3
# Clock gate and SRAM clock checks of releases 1.2 to 2.0

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# Design, patched sources and work folder of each release
RELEASES = {
    "1.2": ("designs/qpa_array_lp.json", "build/qpa_lp/src", "lp-sources", "gating"),
    "1.3": ("designs/qpa_array_13.json", "build/qpa_13/src", "prod-sources", "gating_13"),
    "1.4": ("designs/qpa_array_14.json", "build/qpa_14/src", "eco-14-sources", "gating_14"),
    "2.0": ("designs/qpa_array_20.json", "build/qpa_20/src", "speed-sources", "gating_20"),
}
TOP_GATES = 28
ELEMENTS = 14
GATES = TOP_GATES + 2 * ELEMENTS
SRAMS = 8
RUN_SECONDS = 900

GATE_LINE = re.compile(r"GATE (\S+) checked (\d+) failed (\d+) test_failed (\d+) open (\d+) "
                       r"kernel (\d+) kernel_open (\d+)$")
SRAM_LINE = re.compile(r"SRAM (\S+) checked (\d+) enabled (\d+) pulses (\d+) mismatched (\d+) shift (\d+) "
                       r"shift_pulses (\d+) shift_idle (\d+) kernel (\d+) kernel_pulses (\d+)$")
PULSE_LINE = re.compile(r"PULSE (\S+) shift (\d+) passed (\d+) closed (\d+)$")
FAIL_LINE = re.compile(r"(GATE|SRAM) FAIL \S+ cycle \d+: .+$")
GATE_FIELDS = ("checked", "failed", "test_failed", "open", "kernel", "kernel_open")
SRAM_FIELDS = ("checked", "enabled", "pulses", "mismatched", "shift", "shift_pulses", "shift_idle",
               "kernel", "kernel_pulses")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, problems):
        if problems:
            self.failed += 1
            print(f"  FAIL {name}: {problems[0]}", flush=True)
            for problem in problems[1:4]:
                print(f"       {problem}", flush=True)
            if len(problems) > 4:
                print(f"       and {len(problems) - 4} more", flush=True)
        else:
            self.passed += 1
            print(f"  pass {name}", flush=True)


def run_name(plusargs):
    """The bench's name for a run, +test with _SEED when +seed is given."""
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    if not test:
        raise RuntimeError(f"no +test= in the run '{plusargs}'")
    return test[1] + (f"_{seed[1]}" if seed else "")


# Broken copies

def module_files(rtl):
    files = {}
    for path in sorted(rtl.rglob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            files[name] = path
    return files


def instance_module(text, instance):
    """Module of a named instance in a module's text."""
    pattern = rf"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?{re.escape(instance)}\s*\("
    found = re.findall(pattern, text, re.M)
    return found[0] if len(found) == 1 else None


def find_parent(rtl, path):
    """File of the module that holds the last element of an instance path below qpa_array."""
    files = module_files(rtl)
    module = "qpa_array"
    for part in path.split(".")[:-1]:
        name = part.split("[")[0]
        text = files[module].read_text()
        child = instance_module(text, name)
        if child:
            if child not in files:
                raise RuntimeError(f"no RTL of {child}, the module of {name}")
            module = child
        elif not re.search(rf"begin\s*:\s*{re.escape(name)}\b", text):
            raise RuntimeError(f"{module} has no instance or block {name} (in {path})")
    return files[module]


def replace_once(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        raise RuntimeError(f"'{old.strip()}' occurs {count} times in {path}, not once")
    path.write_text(text.replace(old, new))


def hold_open(rtl, gate):
    """Tie one gate's enable to 1, in every copy of the module that holds it."""
    path = find_parent(rtl, gate)
    instance = gate.split(".")[-1]
    text = path.read_text()
    match = re.search(rf"qpa_clock_gate\s+{re.escape(instance)}\s*\((.*?)\);", text, re.S)
    if not match:
        raise RuntimeError(f"no clock gate {instance} in {path}")
    enable = re.search(r"\.enable\s*\([^;]*?\),\n", match[0])
    if not enable:
        raise RuntimeError(f"no enable connection on {instance} in {path}")
    block = match[0].replace(enable[0], ".enable      (1'b1),\n")
    replace_once(path, match[0], block)
    return f"{enable[0].strip()} -> .enable (1'b1) in {path.relative_to(rtl.parent)}"


def clock_sram(rtl, sram):
    """Let one SRAM's gate pass every edge by setting its test enable in that copy alone."""
    sram = sram.split(".u_sram")[0]
    match = re.fullmatch(r"(.+)\.(\w+)\[(\d+)\]", sram)
    if not match:
        raise RuntimeError(f"name an SRAM as it is in the gate table, such as u_collector.result_sram[1], not {sram}")
    path = find_parent(rtl, f"{match[1]}.{match[2]}.u_sram")
    text = path.read_text()
    loop = re.search(rf"for\s*\(genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*{match[2]}\b(.*?)\n  end\n", text, re.S)
    if not loop:
        raise RuntimeError(f"no generate loop {match[2]} in {path}")
    connection = re.search(r"\.test_enable\s*\(scan_en\)", loop[2])
    if not connection:
        raise RuntimeError(f"no test enable from scan_en in {match[2]} of {path}")
    changed = loop[0].replace(connection[0], f".test_enable  (scan_en | ({loop[1]} == {match[3]}))")
    replace_once(path, loop[0], changed)
    return f"{connection[0]} -> .test_enable (scan_en | ({loop[1]} == {match[3]})) in {path.relative_to(rtl.parent)}"


# Simulation

def design_files(release, source):
    """RTL of the release's design from a source root, with the macro and cell models."""
    design_path, design_source, _, _ = RELEASES[release]
    design = json.loads((ROOT / design_path).read_text())
    files = []
    for name in design["files"]:
        if not name.startswith(design_source + "/"):
            raise RuntimeError(f"{name} in {design_path} is not under {design_source}")
        files.append(source / name[len(design_source) + 1:])
    files += sorted((source / "rtl" / "macros").glob("*.v"))
    files += [PLATFORM_DIR / "verilog" / "stdcell" / name for name in CELL_MODELS]
    return design, files


def simulate(simulator, top, files, plusargs, work):
    """Run one simulation from the repository root and return its exit and log lines."""
    for path in files:
        if not Path(path).is_file():
            raise FileNotFoundError(f"no file {path}")
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "files.f"
    listing.write_text("\n".join([str(path) for path in files] + plusargs.split()) + "\n")
    log = work / "simulation.log"
    command = simulator.format(top=top, files=listing)
    started = time.time()
    with open(log, "w") as handle:
        try:
            run = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=RUN_SECONDS)
            code = run.returncode
        except subprocess.TimeoutExpired:
            code = f"a time-out after {RUN_SECONDS} s"
    lines = log.read_text(errors="replace").splitlines()
    print(f"  simulated in {time.time() - started:.1f} s, {len(lines)} lines in {log.relative_to(ROOT)}"
          if log.is_relative_to(ROOT) else f"  simulated in {time.time() - started:.1f} s, log {log}", flush=True)
    return code, lines


def parse(lines):
    """Report lines of the checkers, and the lines that start like one but do not parse."""
    found = {"GATE": {}, "SRAM": {}, "PULSE": {}, "FAIL": [], "unparsed": [], "figures": {}}
    for line in lines:
        if FAIL_LINE.match(line):
            found["FAIL"].append(line)
        elif match := GATE_LINE.match(line):
            found["GATE"][match[1]] = dict(zip(GATE_FIELDS, map(int, match.groups()[1:])))
        elif match := SRAM_LINE.match(line):
            found["SRAM"][match[1]] = dict(zip(SRAM_FIELDS, map(int, match.groups()[1:])))
        elif match := PULSE_LINE.match(line):
            found["PULSE"][match[1]] = dict(shift=int(match[2]), passed=int(match[3]), closed=int(match[4]))
        elif line.startswith(("GATE", "SRAM", "PULSE")):
            found["unparsed"].append(line)
        elif match := re.match(r"FIGURE (\w+) (\S+)$", line):
            found["figures"][match[1]] = float(match[2])
    return found


def simulator_problems(code, lines, found):
    problems = []
    if code != 0:
        problems.append(f"the simulator ended with {code}")
    problems += [f"simulator: {line}" for line in lines if re.match(r"(ERROR|Error|error)\b|\S+:\d+: error:", line)][:3]
    problems += [f"line not parsed: {line}" for line in found["unparsed"]]
    return problems


def edges(count):
    return f"{count} edge" + ("" if count == 1 else "s")


def gate_problems(found):
    gates = found["GATE"]
    problems = []
    if len(gates) != GATES:
        problems.append(f"{len(gates)} gates reported, expected {GATES}")
    for name, counts in gates.items():
        if counts["checked"] == 0:
            problems.append(f"{name} never checked, its enable stayed unknown")
        if counts["failed"] or counts["test_failed"]:
            problems.append(f"{name}: enable wrong at {edges(counts['failed'])}, test enable "
                            f"at {edges(counts['test_failed'])}")
    problems += [line for line in found["FAIL"] if line.startswith("GATE")]
    return problems


def sram_problems(found, shifted):
    srams = found["SRAM"]
    problems = []
    if len(srams) != SRAMS:
        problems.append(f"{len(srams)} SRAMs reported, expected {SRAMS}")
    for name, counts in srams.items():
        if counts["checked"] == 0:
            problems.append(f"{name} never checked")
        if counts["mismatched"]:
            problems.append(f"{name}: clock edges differ from ce_in in {counts['mismatched']} cycles")
        if not shifted and counts["pulses"] != counts["enabled"]:
            problems.append(f"{name}: {counts['pulses']} clock edges in {counts['enabled']} cycles with ce_in set")
        if shifted and (counts["shift"] == 0 or counts["shift_idle"] == 0):
            problems.append(f"{name}: no shift cycle with ce_in low")
        if counts["shift_pulses"] != counts["shift"]:
            problems.append(f"{name}: {counts['shift_pulses']} clock edges in {counts['shift']} shift cycles")
    problems += [line for line in found["FAIL"] if line.startswith("SRAM")]
    return problems


def pulse_problems(found):
    pulses = found["PULSE"]
    if not pulses:
        return ["no pulse counts"]
    problems = []
    table = {name.split(".u_pulse_check")[0].split(".dut.", 1)[-1] for name in pulses}
    missing = sorted(set(found["GATE"]) - table)
    if missing:
        problems.append(f"no pulse count of {len(missing)} gates of the table, first {missing[0]}")
    if not any(counts["closed"] for counts in pulses.values()):
        problems.append("no gate had its enable low during the shift")
    for name, counts in pulses.items():
        if counts["shift"] == 0 or counts["passed"] != counts["shift"]:
            problems.append(f"{name}: passed {counts['passed']} of {counts['shift']} shift edges")
    return problems


def share(count, cycles):
    return 100.0 * count / cycles if cycles else 0.0


def write_figures(found, path):
    """Open share of each gate and clocked share of each SRAM, over the last kernel and the run."""
    rows = ["kind\tname\tkernel_cycles\tkernel_open\tkernel_pct\trun_cycles\trun_open\trun_pct"]
    print("Open share in the workload run (last kernel, whole run)", flush=True)
    for name, counts in found["GATE"].items():
        kernel = share(counts["kernel_open"], counts["kernel"])
        run = share(counts["open"], counts["checked"])
        rows.append(f"gate\t{name}\t{counts['kernel']}\t{counts['kernel_open']}\t{kernel:.2f}\t"
                    f"{counts['checked']}\t{counts['open']}\t{run:.2f}")
        print(f"  {name:56s} {kernel:6.2f}% {run:6.2f}%")
    print("Clocked share of each SRAM in the workload run (last kernel, whole run)", flush=True)
    for name, counts in found["SRAM"].items():
        kernel = share(counts["kernel_pulses"], counts["kernel"])
        run = share(counts["pulses"], counts["checked"])
        rows.append(f"sram\t{name}\t{counts['kernel']}\t{counts['kernel_pulses']}\t{kernel:.2f}\t"
                    f"{counts['checked']}\t{counts['pulses']}\t{run:.2f}")
        print(f"  {name:56s} {kernel:6.2f}% {run:6.2f}%")
    path.write_text("\n".join(rows) + "\n")
    print(f"Figures in {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--release", choices=RELEASES, default="1.2", help="release whose design runs, default 1.2")
    parser.add_argument("--source", help="source root that holds rtl/, default the release's patched copy")
    parser.add_argument("--runs", nargs="+", metavar="RUN",
                        help="bench runs by name (workload, random_1), default every run of the design")
    parser.add_argument("--no-scan", action="store_true", help="leave out the scan shift run")
    broken = parser.add_mutually_exclusive_group()
    broken.add_argument("--hold-open", metavar="GATE",
                        help="check a copy with this gate's enable tied to 1 (u_collector.u_read_gate)")
    broken.add_argument("--clock-sram", metavar="SRAM",
                        help="check a copy with this SRAM clocked every cycle (u_collector.result_sram[1])")
    parser.add_argument("--work", help="build folder, default build/checks/gating, or gating_13, gating_14 and"
                        " gating_20 for 1.3, 1.4 and 2.0")
    args = parser.parse_args()

    started = time.time()
    _, default_source, sources_target, work_name = RELEASES[args.release]
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / work_name
    tally = Tally()

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")
        source = (ROOT / (args.source or default_source)).resolve()
        if not (source / "rtl").is_dir():
            raise FileNotFoundError(f"no RTL under {source} (make {sources_target} writes it)")

        # Make the broken copy
        if args.hold_open or args.clock_sram:
            label = "hold_open" if args.hold_open else "clock_sram"
            work = work / "broken" / label
            copy = work / "src"
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(source / "rtl", copy / "rtl")
            change = hold_open(copy / "rtl", args.hold_open) if args.hold_open \
                else clock_sram(copy / "rtl", args.clock_sram)
            print(f"Checking a broken copy in {copy}: {change}", flush=True)
            source = copy

        # Choose the runs
        print(f"Checking release {args.release} from {source}", flush=True)
        design, files = design_files(args.release, source)
        bench = design["bench"]
        runs = {run_name(plusargs): plusargs for plusargs in bench["plusargs"]}
        chosen = args.runs or list(runs)
        unknown = [name for name in chosen if name not in runs]
        if unknown:
            raise RuntimeError(f"no run {unknown[0]}; the runs are {', '.join(runs)}")
        for folder in bench["data"]:
            if not (ROOT / folder).is_dir():
                raise FileNotFoundError(f"no case folder {folder} (make {sources_target} writes it)")
        bench_files = files + [ROOT / name for name in bench["files"]] + [HERE / "gate_check.sv"]
        totals = {}
        workload = None

        # Run the locked bench with the checkers bound in
        for number, name in enumerate(chosen, 1):
            print(f"Run {name} ({number} of {len(chosen)}): {runs[name]}", flush=True)
            code, lines = simulate(args.simulator, bench["top"], bench_files, runs[name], work / name)
            found = parse(lines)
            problems = simulator_problems(code, lines, found)
            if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
                problems.append(next((line for line in lines if line.startswith("BENCH FAIL")),
                                     "the bench did not pass"))
            tally.judge(f"{name}: simulation and bench", problems)
            tally.judge(f"{name}: gate enables", gate_problems(found))
            tally.judge(f"{name}: SRAM clocks", sram_problems(found, shifted=False))
            for sram, counts in found["SRAM"].items():
                total = totals.setdefault(sram, [0, 0])
                total[0] += counts["enabled"]
                total[1] += counts["pulses"]

            # Compare the kernel window with the bench
            if name == "workload":
                kernels = {counts["kernel"] for counts in found["GATE"].values()}
                cycles = found["figures"].get("cycles")
                if cycles is None:
                    problems = ["the bench printed no FIGURE cycles"]
                elif kernels != {cycles}:
                    problems = [f"last kernel of {sorted(kernels)} cycles, against the bench's {cycles:.0f}"]
                else:
                    problems = []
                tally.judge("workload: kernel window against KERNEL_CYCLES", problems)
                workload = found

        # Shift with scan_en high
        if not args.no_scan:
            print("Run scan shift: scan_mode and scan_en high", flush=True)
            scan_files = files + [HERE / "gate_check.sv", HERE / "gating_scan_tb.sv"]
            code, lines = simulate(args.simulator, "gating_scan_tb", scan_files, "", work / "scan")
            found = parse(lines)
            problems = simulator_problems(code, lines, found)
            if not any(line.startswith("SCAN END") for line in lines):
                problems.append("the scan run did not reach its end")
            tally.judge("scan: simulation", problems)
            tally.judge("scan: gate enables", gate_problems(found))
            tally.judge("scan: SRAM clocks in shift", sram_problems(found, shifted=True))
            tally.judge(f"scan: all {len(found['PULSE'])} gates pass every shift edge", pulse_problems(found))

        # Sum the SRAM clocks over the runs
        if totals:
            print(f"SRAM clock edges and cycles with ce_in set over {len(chosen)} run"
                  + ("" if len(chosen) == 1 else "s"), flush=True)
            problems = []
            for sram, (enabled, pulses) in totals.items():
                print(f"  {sram:52s} {pulses:7d} edges {enabled:7d} cycles")
                if pulses != enabled:
                    problems.append(f"{sram}: {pulses} clock edges in {enabled} cycles with ce_in set")
            tally.judge("all runs: SRAM clock edges equal cycles with ce_in set", problems)

        # Write the figures of the workload
        if workload and workload["GATE"] and workload["SRAM"]:
            write_figures(workload, work / "figures.tsv")
    except (OSError, RuntimeError, json.JSONDecodeError, KeyError) as error:
        print(f"error: {error}", flush=True)
        tally.failed += 1

    print(f"Checked in {time.time() - started:.0f} s")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
