#!/usr/bin/env python3
# Spare check on damaged layouts

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "tests" / "spares" / "check_spares.py"


def pin_text(component, pin):
    return f"( {component} {pin} )"


def drop_pin(text, component, pin):
    pattern = re.compile(r" \( " + re.escape(component) + r" " + re.escape(pin) + r" \)")
    text, count = pattern.subn("", text)
    if count != 1:
        raise ValueError(f"{component}/{pin} found {count} times")
    return text


def add_pin(text, net, component, pin):
    pattern = re.compile(r"^(\s*- " + re.escape(net) + r" )", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + pin_text(component, pin) + " ", text, count=1)
    if count != 1:
        raise ValueError(f"no net {net}")
    return text


def component_line(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" .*$", text, re.M)
    if not match:
        raise ValueError(f"no component {name}")
    return match


def read_plan(path):
    plan = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            words = line.split()
            ties = dict(item.split(":", 1) for item in words[5].split(",")) if words[5] != "-" else {}
            plan[words[0]] = {"master": words[1], "ties": ties}
    return plan


def chain_link(text):
    """A net from one chain flop's QN to the next one's SI."""
    for match in re.finditer(r"^\s*- (\S+) ((?:\( \S+ \S+ \) )+)", text, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        outputs = [c for c, p in pins if p == "QN"]
        inputs = [c for c, p in pins if p == "SI"]
        if outputs and inputs and not outputs[0].startswith("spare_") and inputs[0] != outputs[0]:
            return match.group(1), inputs[0]
    raise ValueError("no scan link between two flops")


def make_faults(text, plan):
    logic = next(n for n, s in plan.items() if s["master"].startswith("NAND2"))
    flop = next(n for n, s in plan.items() if s["master"].startswith("SDFH"))
    signal = next(m.group(1) for m in re.finditer(r"^\s*- (\S+) \( \S+ \S+ \).*\+ USE SIGNAL", text, re.M)
                  if not m.group(1).startswith("spare_"))
    faults = {}

    # A spare removed, with its pins
    line = component_line(text, logic)
    missing = text[:line.start()] + text[line.end() + 1:]
    for pin in plan[logic]["ties"]:
        missing = drop_pin(missing, logic, pin)
    faults["missing"] = (missing, "present")

    # A spare moved by two sites
    line = component_line(text, logic)
    moved = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 108} {m.group(2)} )", line.group(0), count=1)
    faults["moved"] = (text[:line.start()] + moved + text[line.end():], "place")

    # A spare of another master
    line = component_line(text, logic)
    retyped = line.group(0).replace("NAND2x1_", "NAND2x2_", 1)
    faults["retyped"] = (text[:line.start()] + retyped + text[line.end():], "type")

    # A spare output driving a signal net
    faults["connected"] = (add_pin(text, signal, logic, "Y"), "unconnected")

    # A spare input taken off its tie net
    faults["untied"] = (drop_pin(text, logic, "B"), "tied")

    # A spare flop stitched between two chain flops
    link, next_flop = chain_link(text)
    chained = drop_pin(text, flop, "SI")
    chained = drop_pin(chained, next_flop, "SI")
    chained = add_pin(chained, link, flop, "SI")
    chained = re.sub(r"^(NETS \d+ ;)$", r"\1\n    - spare_fault_link ( " + flop + " QN ) ( " + next_flop
                     + " SI ) + USE SIGNAL ;", chained, count=1, flags=re.M)
    faults["on a chain"] = (chained, "off the chains")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to damage copies of")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--work", default=str(ROOT / "build" / "tests" / "spares"))
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def check(def_file):
        command = [sys.executable, str(CHECK), "--def", str(def_file), "--plan", args.plan,
                   "--chains", args.chains, "--settings", *args.settings]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    # The undamaged layout passes
    code, output = check(args.def_file)
    ok = code == 0
    print(f"{'PASS' if ok else 'FAIL'} undamaged layout: the check exits {code}", flush=True)
    if not ok:
        print("\n".join("  | " + line for line in output.splitlines()[-12:]))
    passed += ok
    failed += not ok

    # Each fault fails its own check
    try:
        faults = make_faults(Path(args.def_file).read_text(), read_plan(args.plan))
    except Exception as error:
        print(f"FAIL faults: could not make them: {error}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    for fault, (text, wanted) in faults.items():
        path = work / f"{fault.replace(' ', '_')}.def"
        path.write_text(text)
        code, output = check(path)
        lines = [line for line in output.splitlines() if line.startswith(f"FAIL {wanted}:")]
        ok = code != 0 and bool(lines)
        print(f"{'PASS' if ok else 'FAIL'} {fault}: the check exits {code}"
              + (f", {lines[0]}" if lines else f", and its check '{wanted}' does not fail"), flush=True)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed, {time.time() - started:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
