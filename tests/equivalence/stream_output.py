#!/usr/bin/env python3
# Stream output of release 2.0 against release 1.4

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import equivalence_job  # noqa: E402

TOP = "qpa_stream_out"
CLOCKS = ["clk"]
RESETS = {"reset": 1}


def run(command, log, timeout, **options):
    """Exit code and wall time of a command, or None for the code when it ran out of time."""
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            return None, time.time() - started
    return result.returncode, time.time() - started


def write_reference(name, source, files, libraries, folder):
    """Flat reference of the module's RTL under SOURCE, or None when it cannot be written."""
    sources = [Path(source) / relative for relative in files]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"  missing RTL: {' '.join(missing)}")
        return None
    output = folder / f"{name}.v"
    command = equivalence_job.reference_command(TOP, output, sources, libraries, [], [])
    code, seconds = run(command, folder / f"{name}.log", 600)
    if code != 0 or not output.is_file():
        print(f"  reference of {name} failed (exit {code}), see {folder / f'{name}.log'}")
        return None
    print(f"  reference of {name} written in {seconds:.0f} s")
    return output


def prove(name, reference, synthesis, libraries, work, threads, budget):
    """Run one job of a reference against a synthesized netlist, and return its exit code and report."""
    folder = work / name
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)

    # Copy the inputs one folder below the job, as the checker wants them
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(f"{reference}.boxes", inputs / "ref.v.boxes")
    shutil.copy(synthesis / "1_synth.v", inputs / "net.v")
    hints = []
    if (synthesis / "synth_stages").is_dir():
        shutil.copytree(synthesis / "synth_stages", inputs / "stages")
        hints.append("in/stages")

    equivalence_job.write_reset_job(folder / "job.yaml", TOP, "in/ref.v", "in/net.v", libraries, CLOCKS, RESETS,
                                    hints, threads, budget)
    code, seconds = run(equivalence_job.prove_command("job.yaml"), folder / "run.log", budget + 120, cwd=folder)
    report = folder / "report.json"
    if code is None:
        print(f"  {name}: no end after {seconds:.0f} s, see {folder / 'run.log'}")
    else:
        meaning = equivalence_job.EXIT_MEANINGS.get(code, "unknown exit")
        print(f"  {name}: exit {code} ({meaning}) after {seconds:.0f} s")
    if report.is_file():
        for line in equivalence_job.summarize(report):
            print(f"    {line}")
    else:
        print(f"    no report, see {folder / 'run.log'}")
    return code, report


def main():
    parser = argparse.ArgumentParser(description="Prove the 2.0 stream output equal to the 1.4 one at its ports.")
    parser.add_argument("--golden", required=True, help="patched 1.4 sources, such as build/qpa_14/src")
    parser.add_argument("--candidate", required=True,
                        help="synthesis folder of the 2.0 module, with its RTL in src/")
    parser.add_argument("--fault", action="append", default=[],
                        help="synthesis folder of a damaged copy, with its RTL in src/; the proof must fail on it")
    parser.add_argument("--files", nargs="+", required=True, help="RTL files of the module, from the source root")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the synthesis")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of each proof in seconds")
    args = parser.parse_args()

    # Run in the real folder, because the checker refuses paths through links
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    references = work / "references"
    references.mkdir(parents=True)
    libraries = [str(Path(library).resolve()) for library in args.lib]
    passed = failed = 0

    def record(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    # Write the RTL references
    print("Writing the RTL references")
    golden = write_reference("release_1.4", args.golden, args.files, libraries, references)
    designs = [(Path(folder).name, Path(folder).resolve()) for folder in [args.candidate] + args.fault]
    names = [name for name, _ in designs]
    if len(set(names)) != len(names):
        sys.exit(f"Each synthesis folder needs a name of its own: {' '.join(names)}")
    design_references = {}
    for name, synthesis in designs:
        design_references[name] = write_reference(name, synthesis / "src", args.files, libraries, references)
    if golden is None:
        record(False, "reference of the 1.4 RTL")

    # Prove each netlist equal to its own RTL, so that it stands for that RTL
    for name, synthesis in designs:
        print(f"Proving the netlist of {name} against its own RTL")
        reference = design_references[name]
        if reference is None or not (synthesis / "1_synth.v").is_file():
            record(False, f"{name}: no reference or no netlist in {synthesis}")
            continue
        code, report = prove(f"{name}_own", reference, synthesis, libraries, work, args.threads, args.budget)
        record(equivalence_job.passed(code, report), f"{name}: the netlist equals its RTL from a reset on")

    # Prove the 2.0 netlist equal to the 1.4 RTL, which with the step above
    # makes the two RTL copies equal at every output from a reset on
    name, synthesis = designs[0]
    if golden is None or not (synthesis / "1_synth.v").is_file():
        record(False, f"{name}: no 1.4 reference or no netlist in {synthesis}")
    else:
        print(f"Proving the netlist of {name} against the 1.4 RTL")
        code, report = prove(f"{name}_release_1.4", golden, synthesis, libraries, work, args.threads, args.budget)
        record(equivalence_job.passed(code, report), f"{name}: the netlist equals the 1.4 RTL from a reset on")

    # Show the proof failing on each damaged copy
    # Only a difference that the checker traced counts, not a run out of time.
    for name, synthesis in designs[1:]:
        if golden is None or not (synthesis / "1_synth.v").is_file():
            record(False, f"{name}: no 1.4 reference or no netlist in {synthesis}")
            continue
        print(f"Proving the damaged netlist of {name} against the 1.4 RTL")
        code, report = prove(f"{name}_release_1.4", golden, synthesis, libraries, work, args.threads, args.budget)
        record(equivalence_job.refuted(code, report), f"{name}: the proof finds a difference from the 1.4 RTL")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
