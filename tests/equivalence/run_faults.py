#!/usr/bin/env python3
# Equivalence proof on damaged layouts of a metal-only change

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PROVE = ROOT / "tests" / "equivalence" / "prove.py"
sys.path.insert(0, str(ROOT / "tools"))
import equivalence_job  # noqa: E402


def drop_pin(text, component, pin):
    pattern = re.compile(r" \( " + re.escape(component) + r" " + re.escape(pin) + r" \)")
    text, count = pattern.subn("", text)
    if count != 1:
        raise ValueError(f"{component}/{pin} found {count} times")
    return text


def add_pin(text, net, component, pin):
    pattern = re.compile(r"^(\s*- " + re.escape(net) + r" )", re.M)
    text, count = pattern.subn(lambda match: match[1] + f"( {component} {pin} ) ", text, count=1)
    if count != 1:
        raise ValueError(f"no net {net}")
    return text


def moved_pin(text, component, pin, net):
    return add_pin(drop_pin(text, component, pin), net, component, pin)


def make_faults(text, plan):
    spares = sorted(plan["new_registers"].values())
    if len(spares) < 2:
        raise ValueError("the plan has fewer than two new registers")
    first, second = spares[:2]
    nets = {(item["instance"], item["pin"]): item for item in plan["reconnections"]}
    for spare, pin in ((first, "D"), (second, "D"), (first, "CLK")):
        if (spare, pin) not in nets:
            raise ValueError(f"the plan does not connect {spare}/{pin}")
    faults = {}

    # Cross the data inputs of two taken flops
    crossed = moved_pin(text, first, "D", nets[second, "D"]["new"])
    crossed = moved_pin(crossed, second, "D", nets[first, "D"]["new"])
    faults["crossed_data"] = (f"data inputs of {first} and {second} crossed", crossed)

    # Leave a taken flop's clock on its old leaf
    clock = nets[first, "CLK"]
    if not clock["old"]:
        raise ValueError(f"the plan names no old clock net of {first}")
    faults["old_clock"] = (f"clock of {first} left on {clock['old']}", moved_pin(text, first, "CLK", clock["old"]))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Prove damaged copies of a layout, each of which must differ.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to damage copies of")
    parser.add_argument("--plan", required=True, help="patch plan with the new registers and their connections")
    parser.add_argument("--work", required=True)
    parser.add_argument("proof", nargs=argparse.REMAINDER, help="-- and the level and options of prove.py")
    args = parser.parse_args()
    proof = args.proof[1:] if args.proof[:1] == ["--"] else args.proof
    if not proof:
        parser.error("give the level and options of prove.py after --")

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def prove(def_file, folder):
        command = [sys.executable, str(PROVE), *proof, "--layout", str(def_file), "--plan", args.plan,
                   "--output", str(folder)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        folder.with_suffix(".log").write_text(output)
        return result.returncode, output

    def tail(output):
        print("\n".join("  | " + line for line in output.splitlines()[-12:]))

    # The undamaged layout passes
    print(f"Proving {Path(args.def_file).name}", flush=True)
    code, output = prove(args.def_file, work / "undamaged")
    ok = code == 0 and equivalence_job.passed(code, work / "undamaged" / "report.json")
    print(f"{'PASS' if ok else 'FAIL'} undamaged layout: the proof exits {code}", flush=True)
    if not ok:
        tail(output)
    passed += ok
    failed += not ok

    # Each fault ends in a traced difference
    try:
        faults = make_faults(Path(args.def_file).read_text(), json.loads(Path(args.plan).read_text()))
    except (ValueError, KeyError) as error:
        print(f"FAIL faults: could not make them: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    for name, (fault, text) in faults.items():
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        layout = folder / "6_final.def"
        layout.write_text(text)
        print(f"Proving the layout with the {fault}", flush=True)
        code, output = prove(layout, folder / "proof")
        differences = [line.strip() for line in output.splitlines() if line.strip().startswith("difference at ")]
        ok = equivalence_job.refuted(code, folder / "proof" / "report.json")
        print(f"{'PASS' if ok else 'FAIL'} {fault}: the proof exits {code}"
              + (f", {differences[0]}" if ok and differences else ", with no traced difference"), flush=True)
        if not ok:
            tail(output)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed, {time.time() - started:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
