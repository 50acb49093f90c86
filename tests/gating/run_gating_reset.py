#!/usr/bin/env python3
# Core reset with the clock gates closed

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# Patched sources and work folder of each release
RELEASES = {
    "1.2": ("build/qpa_lp/src", "gating_reset"),
    "1.3": ("build/qpa_13/src", "gating_reset_13"),
    "1.4": ("build/qpa_14/src", "gating_reset_14"),
    "2.0": ("build/qpa_20/src", "gating_reset_20"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--release", choices=RELEASES, default="1.2", help="release whose RTL runs, default 1.2")
    parser.add_argument("--source", help="source root that holds rtl/, default the release's patched copy")
    parser.add_argument("--work", help="build folder, default build/checks/gating_reset, or gating_reset_13,"
                        " gating_reset_14 and gating_reset_20 for 1.3, 1.4 and 2.0")
    args = parser.parse_args()

    started = time.time()
    default_source, work_name = RELEASES[args.release]
    source = (ROOT / (args.source or default_source)).resolve()
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / work_name
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")

        # List the RTL of the source root, the models and the bench
        files = []
        for folder in ("common", "tile", "top"):
            files += sorted((source / "rtl" / folder).glob("*.sv"))
        files += sorted((source / "rtl" / "macros").glob("*.v"))
        files += [PLATFORM_DIR / "verilog" / "stdcell" / name for name in CELL_MODELS]
        files.append(ROOT / "tests" / "gating" / "gating_reset_tb.sv")
        for path in files:
            if not path.exists():
                raise FileNotFoundError(f"no file {path}")
        if len(files) < 10:
            raise FileNotFoundError(f"no RTL under {source}")
        file_list = work / "files.f"
        lines = [f"-I{ROOT / 'tests' / 'unit'}"] + [str(path) for path in files]
        file_list.write_text("\n".join(lines) + "\n")

        # Run the bench
        print(f"Simulating the array from {source}", flush=True)
        log = work / "simulation.log"
        command = args.simulator.format(top="gating_reset_tb", files=file_list)
        with open(log, "w") as handle:
            run = subprocess.run(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
        print(f"Simulated in {time.time() - started:.1f} s", flush=True)

        # Print the bench's progress and verdicts
        summary = None
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("Core reset", "Running", "Releasing", "FAIL")):
                print(line)
            match = re.match(r"^(\d+) passed, (\d+) failed$", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        if run.returncode != 0:
            raise RuntimeError(f"simulator exited with {run.returncode}, see {log}")
        if summary is None:
            raise RuntimeError(f"no summary line in {log}")
    except (OSError, RuntimeError) as error:
        print(f"error: {error}")
        print("0 passed, 1 failed")
        return 1

    passed, failed = summary
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
