#!/usr/bin/env python3
# Four-state reset check of the array

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))

from scan_shift import cell_models, simulation_netlist

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# Verdicts that the bench must print for each output
# Every output has one for the whole run and every handshake one for each
# reset that clears it. The stream ready also has one for the header offered
# at the core reset's release, each response port five for the accesses
# around the lone resets and one for OKAY while no response is valid, read
# data one for the read left waiting, and rvalid one for the STATUS read.
EXPECTED = {
    "s_axis_tready": 4, "m_axis_tdata": 1, "m_axis_tvalid": 3, "m_axis_tlast": 3,
    "s_axil_awready": 3, "s_axil_wready": 3, "s_axil_bresp": 7, "s_axil_bvalid": 3,
    "s_axil_arready": 3, "s_axil_rdata": 2, "s_axil_rresp": 7, "s_axil_rvalid": 4,
}

# A netlist run also judges the SLVERR bit of each code on its own: OKAY
# while no response waits, known, and right in every response
SLVERR_BITS = {"s_axil_bresp[1]": 3, "s_axil_rresp[1]": 3}
RESPONSE_PORTS = ("s_axil_bresp", "s_axil_rresp")

# RTL files of the top, which a netlist of the top replaces
TOP_RTL = "rtl/top/"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--patch", help="simulate a copy of the sources with this patch applied (patch -p1 from"
                        " the source root), written under the build folder")
    parser.add_argument("--error-responses", action="store_true",
                        help="expect SLVERR for an unlisted address, as from release 1.4 on")
    parser.add_argument("--netlist", help="simulate this gate netlist of the top, with the tiles and memories"
                        " as RTL")
    parser.add_argument("--reject", metavar="NAME",
                        help="expect the bench to fail on the response codes and nothing else, and pass if it"
                        " does, as for a design that breaks them")
    parser.add_argument("--work", help="build folder, default build/checks/reset, or build/checks/reset_netlist"
                        " with --netlist")
    args = parser.parse_args()

    started = time.time()
    default_work = "reset_netlist" if args.netlist else "reset"
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / default_work
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    expected = dict(EXPECTED, **SLVERR_BITS) if args.netlist else dict(EXPECTED)
    counts = dict.fromkeys(expected, 0)
    failed_names = []

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")

        # List the design, the memory and cell models and the bench
        design = json.loads((ROOT / "designs" / "qpa_array.json").read_text())
        files = [ROOT / name for name in design["files"]]
        for replacement in args.replace:
            original, copy = replacement.split("=", 1)
            index = files.index(ROOT / original)
            files[index] = Path(copy).resolve()
        if args.replace:
            original, copy = args.replace[0].split("=", 1)
            more = f", and {len(args.replace) - 1} more copies" if len(args.replace) > 1 else ""
            print(f"Simulating {copy} in place of {original}{more}")

        # Patch a copy of every design file
        if args.patch:
            patched = work / "patched"
            shutil.rmtree(patched, ignore_errors=True)
            for index, name in enumerate(design["files"]):
                copy = patched / name
                copy.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(files[index], copy)
                files[index] = copy
            with open(args.patch) as handle:
                applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch"], cwd=patched,
                                         stdin=handle, capture_output=True, text=True)
            if applied.returncode != 0:
                raise RuntimeError(f"{args.patch} does not apply: {(applied.stdout + applied.stderr).strip()}")
            print(f"Simulating a copy in {patched} with {args.patch} applied", flush=True)

        # Put a netlist in place of the top's RTL
        if args.netlist:
            files = [path for name, path in zip(design["files"], files) if not name.startswith(TOP_RTL)]
        files += sorted((ROOT / "rtl" / "macros").glob("*.v"))
        models = [PLATFORM_DIR / "verilog" / "stdcell" / name for name in CELL_MODELS]

        # Copy the netlist without its physical cells and load a model for each of its masters
        if args.netlist:
            netlist = Path(args.netlist)
            if not netlist.exists():
                raise FileNotFoundError(f"no netlist {netlist}")
            print(f"Simulating the netlist {netlist} in place of the top's RTL", flush=True)
            copy = work / f"{design['top']}_netlist.v"
            simulation_netlist(netlist, copy, {design["top"]})
            if not copy.read_text().strip():
                raise ValueError(f"no module {design['top']} in {netlist}")
            netlist_models, masters = cell_models([copy], files)
            models += [path for path in netlist_models if path not in models]
            files.append(copy)
            print(f"{len(masters)} cell masters, modelled in {', '.join(path.name for path in models)},"
                  f" read in {time.time() - started:.1f} s", flush=True)
        files += models
        files.append(ROOT / "tests" / "reset" / "reset_tb.sv")
        for path in files:
            if not path.exists():
                raise FileNotFoundError(f"no file {path}")
        file_list = work / "files.f"
        plusargs = ["+error_responses"] if args.error_responses else []
        plusargs += ["+slverr_bits"] if args.netlist else []
        file_list.write_text("\n".join([str(f) for f in files] + plusargs) + "\n")

        # Run the bench
        responses = "SLVERR" if args.error_responses else "OKAY"
        print(f"Simulating {design['top']} from an unknown state through both resets, then each reset alone,"
              f" with {responses} expected for an unlisted address", flush=True)
        log = work / "simulation.log"
        command = args.simulator.format(top="reset_tb", files=file_list)
        with open(log, "w") as handle:
            run = subprocess.run(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
        print(f"Simulated in {time.time() - started:.1f} s", flush=True)

        # Read the bench's verdicts
        ended = False
        for line in log.read_text(errors="replace").splitlines():
            if not line.startswith("RESET "):
                continue
            words = line.split()
            if words[1] == "END":
                ended = True
            elif words[1] in ("PASS", "FAIL") and words[2] in expected:
                print(" ".join(words[1:]))
                counts[words[2]] += 1
                passed += words[1] == "PASS"
                failed += words[1] == "FAIL"
                if words[1] == "FAIL":
                    failed_names.append(words[2])
            elif words[1] in ("asserting", "releasing"):
                print("  " + " ".join(words[1:]))
            else:
                raise ValueError(f"unparsed bench line: {line}")
        if run.returncode != 0 or not ended:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("  | " + line for line in tail))
            raise RuntimeError(f"simulator exited with {run.returncode}"
                               f"{'' if ended else ' before the bench ended'}, see {log}")
        missing = [name for name, count in expected.items() if counts[name] != count]
        if missing:
            raise ValueError(f"no verdict or too many for {', '.join(missing)}")
    except Exception as error:
        print(f"FAIL reset check: {error}")
        failed += 1
        failed_names.append("reset check")

    # Turn the verdicts into one that the design was rejected on its response codes alone
    if args.reject:
        print(f"Bench verdicts: {passed} passed, {failed} failed")
        others = sorted({name for name in failed_names if name.split("[")[0] not in RESPONSE_PORTS})
        codes = sorted({name for name in failed_names if name.split("[")[0] in RESPONSE_PORTS})
        if others:
            problem = f"the run also failed on {', '.join(others)}"
        elif not codes:
            problem = "every response code passed"
        elif args.netlist and not set(codes) & set(SLVERR_BITS):
            problem = "neither SLVERR bit failed"
        else:
            problem = ""
        verdict = problem or f"{len(failed_names)} failed verdicts, all on {', '.join(codes)}"
        print(f"{'FAIL' if problem else 'PASS'} {args.reject} rejected: {verdict}")
        passed, failed = (0, 1) if problem else (1, 0)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
