#!/usr/bin/env python3
# Testbench runs on bad inputs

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
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VERILATOR_THREADS = 4

# Runs: name, case folder made for it, and the line that the bench must print
RUNS = [
    ("good inputs", "start", "BENCH PASS"),
    ("missing case file", "start_missing", "BENCH FAIL cycle 0: cannot open "),
    ("case file that cannot be read", "start_unreadable", "BENCH FAIL cycle 0: cannot read "),
    ("run with no transfer", "no_transfer", "BENCH FAIL cycle "),
]
NO_TRANSFER = "no stream beat and no AXI4-Lite access in the whole run"


def case_prefix(bench):
    """Folder from which the bench reads its cases, relative to where it runs."""
    match = re.search(r'case_folder = \$sformatf\("([^"%]*)/%s"', bench.read_text())
    if not match:
        raise ValueError(f"no case folder in {bench}")
    return match.group(1)


def make_cases(source_cases, cases):
    """The good case, the same case with its script missing or a folder in its place, and a run with no transfer."""
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    for name in ("start", "no_transfer"):
        if not (source_cases / name / "script.hex").is_file():
            raise FileNotFoundError(f"no case {source_cases / name}")
        shutil.copytree(source_cases / name, cases / name)
    shutil.copytree(source_cases / "start", cases / "start_missing")
    (cases / "start_missing" / "script.hex").unlink()
    shutil.copytree(source_cases / "start", cases / "start_unreadable")
    (cases / "start_unreadable" / "script.hex").unlink()
    (cases / "start_unreadable" / "script.hex").mkdir()
    print(f"Wrote the cases into {cases}: script.hex left out of start_missing, "
          "and a folder in place of start_unreadable/script.hex", flush=True)


def verdict(log, code, expected):
    """Whether the run printed what it must, and the line that says so."""
    lines = log.read_text(errors="replace").splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    if expected == "BENCH PASS":
        good = bench == ["BENCH PASS"] and code == 0
        return good, bench[-1] if bench else "no BENCH line"
    if "BENCH PASS" in bench or not bench:
        return False, bench[-1] if bench else "no BENCH line"
    first = bench[0]
    good = first.startswith(expected)
    if expected == "BENCH FAIL cycle ":
        good = good and first.endswith(NO_TRANSFER)
    return good, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--design", default="designs/qpa_array_13.json", help="design whose RTL and bench run")
    parser.add_argument("--bench", help="another testbench file in place of the design's")
    parser.add_argument("--work", help="build folder, default build/checks/bench_inputs")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / "bench_inputs"
    passed = failed = 0

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")
        if shutil.which("verilator") is None:
            raise RuntimeError("no verilator on the path")

        # List the design, the SRAM models and the bench
        design = json.loads((ROOT / args.design).read_text())
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        bench = Path(args.bench).resolve() if args.bench else ROOT / design["bench"]["files"][-1]
        files = [ROOT / name for name in design["files"]]
        files += sorted((ROOT / "rtl" / "macros").glob("*.v"))
        files += [PLATFORM_DIR / "verilog" / "stdcell" / name for name in CELL_MODELS]
        files.append(bench)

        # Verilator takes the clock gate from the unit benches' model, which it can build
        sequential = [PLATFORM_DIR / "verilog" / "stdcell" / SEQUENTIAL_MODEL]
        gate_model = [ROOT / "tests" / "unit" / "models" / "ICGx1_ASAP7_75t_R.sv"]
        for path in files + sequential + gate_model:
            if not path.is_file():
                raise FileNotFoundError(f"no file {path}")
        print(f"Testbench {os.path.relpath(bench, ROOT)}, design {args.design}, {period}", flush=True)

        # Lay the cases out where the bench looks for them, inside the run folder
        run_dir = work / "run"
        prefix = case_prefix(bench)
        make_cases(ROOT / design["bench"]["data"][0], run_dir / prefix)

        # Build the bench as sign-off does
        verilator_dir = work / "verilator"
        if verilator_dir.exists():
            shutil.rmtree(verilator_dir)
        verilator_dir.mkdir(parents=True)
        print("Building the bench with Verilator", flush=True)
        build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(VERILATOR_THREADS),
                                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
                                "--x-initial", "unique", "--x-assign", "unique",
                                "--top-module", "qpa_array_tb", "-Mdir", str(verilator_dir), *map(str, gate_model + files)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (verilator_dir / "build.log").write_text(build.stdout)
        if build.returncode != 0:
            raise RuntimeError(f"Verilator exited with {build.returncode}, see {verilator_dir / 'build.log'}")

        # Each run in each simulator
        for simulator in ("verilator", "simulator"):
            for description, case, expected in RUNS:
                log = work / f"{simulator}_{case}.log"
                plusargs = [f"+test={case}", period]
                if simulator == "verilator":
                    command = [str(verilator_dir / "Vqpa_array_tb"), "+verilator+seed+1", *plusargs]
                else:
                    listing = work / f"files_{case}.f"
                    listing.write_text("\n".join([str(path) for path in files + sequential] + plusargs) + "\n")
                    command = args.simulator.format(top="qpa_array_tb", files=listing)
                with open(log, "w") as handle:
                    run = subprocess.run(command, shell=isinstance(command, str), cwd=run_dir,
                                         stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
                good, line = verdict(log, run.returncode, expected)
                print(f"{'PASS' if good else 'FAIL'} {description} in {simulator} (exit {run.returncode}): {line}",
                      flush=True)
                passed += good
                failed += not good
    except Exception as error:
        print(f"FAIL bench input check: {error}")
        failed += 1

    print(f"Ran in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
