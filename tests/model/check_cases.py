#!/usr/bin/env python3
"""Compare the bench cases that tb/make_cases.py writes now with those in tests/cases/.

The generator writes each register read of a case with the value that the
reference model gives and the mask of the bits that the bench compares.
This check runs the generator of a source tree (the repository, or a
patched copy under build/) without writing any file, and compares its
output with that tree's tests/cases/ line by line. Every line must be equal,
except that a register read may differ in expected bits outside its own
mask, which the bench does not compare. Such lines are printed;
tests/README.rst says which the committed cases hold.

Exit status: 0 when every case matches, 1 when any differs or is missing,
2 when the generator can't be run.
"""

import argparse
import importlib.util
import pathlib
import sys

OP_READ = 0x0A
LINE_DIGITS = 32


def fields(line):
    """Split a script line into operation, address, expected value, mask and the last field."""
    value = int(line, 16)
    return (value >> 120, (value >> 96) & 0xFFFFFF, (value >> 64) & 0xFFFFFFFF,
            (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF)


def compare_script(path, committed, generated):
    """Return (faults, masked) for one script.hex, as lists of messages."""
    faults = []
    masked = []
    old_lines = committed.splitlines()
    new_lines = generated.splitlines()
    if len(old_lines) != len(new_lines):
        faults.append("%s: %d lines written, %d committed" % (path, len(new_lines), len(old_lines)))
        return faults, masked
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old == new:
            continue
        if number == 1 or len(old) != LINE_DIGITS or len(new) != LINE_DIGITS:
            faults.append("%s:%d: %r written, %r committed" % (path, number, new, old))
            continue
        try:
            old_fields = fields(old)
            new_fields = fields(new)
        except ValueError:
            faults.append("%s:%d: line not read as hex: %r" % (path, number, old))
            continue
        op, address, old_value, mask, last = old_fields
        same_command = (op == OP_READ and new_fields[0] == op and new_fields[1] == address
                        and new_fields[3] == mask and new_fields[4] == last)
        if same_command and (new_fields[2] & mask) == (old_value & mask):
            masked.append("%s:%d: read of 0x%03x expects 0x%08x, committed 0x%08x, under mask 0x%08x"
                          % (path, number, address, new_fields[2], old_value, mask))
        else:
            faults.append("%s:%d: %s written, %s committed" % (path, number, new, old))
    return faults, masked


def load_generator(root):
    path = root / "tb" / "make_cases.py"
    if not path.is_file():
        raise FileNotFoundError("no case generator at %s" % path)
    spec = importlib.util.spec_from_file_location("make_cases_under_check", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to compare (default: all)")
    parser.add_argument("--root", default=str(pathlib.Path(__file__).resolve().parents[2]),
                        help="source tree that holds tb/make_cases.py and tests/cases/ (default: this repository)")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root).resolve()
    try:
        generator = load_generator(root)
    except Exception as error:
        print("ERROR: %s" % error)
        return 2
    names = arguments.runs or list(generator.RUNS)
    faults = []
    masked = []
    for name in names:
        if name not in generator.RUNS:
            faults.append("no run named %s in %s" % (name, root))
            continue
        try:
            run = generator.RUNS[name]()
            texts = run.write_files(generator.CASES / name)
        except Exception as error:
            print("ERROR: run %s: %s" % (name, error))
            return 2
        for path, text in texts.items():
            shown = path.relative_to(root)
            if not path.is_file():
                faults.append("%s: missing" % shown)
                continue
            committed = path.read_text()
            if committed == text:
                continue
            if path.name == "script.hex":
                run_faults, run_masked = compare_script(shown, committed, text)
                faults += run_faults
                masked += run_masked
            else:
                faults.append("%s: differs" % shown)
        print("%s: compared" % name, flush=True)
    for line in masked:
        print("outside mask: %s" % line)
    for line in faults:
        print("FAIL %s" % line)
    print("%d runs, %d lines differ only outside their mask, %d faults" % (len(names), len(masked), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
