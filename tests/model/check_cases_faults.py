#!/usr/bin/env python3
"""Show that tests/model/check_cases.py fails on damaged copies of the bench cases.

Each damage is made in a copy of tb/, model/ and tests/cases/ in a
temporary folder, and the check must exit 1 naming the damaged file. The
undamaged copy must pass. Exit status 0 when every damage was caught.
"""

import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "tests" / "model" / "check_cases.py"
RUN = "core_reset"
SCRIPT = pathlib.Path("tests/cases") / RUN / "script.hex"
STREAM_OUT = pathlib.Path("tests/cases") / RUN / "stream_out.hex"
OP_READ = 0x0A


def first_line(lines, wanted):
    """Index of the first command line (after the header) that passes wanted(value)."""
    for index, line in enumerate(lines[1:], start=1):
        if wanted(int(line, 16)):
            return index
    raise RuntimeError("no line of %s fits the damage" % SCRIPT)


def masked_read(value):
    return value >> 120 == OP_READ and ((value >> 32) & 0xFFFFFFFF) != 0xFFFFFFFF


def edit_line(path, choose, change):
    lines = path.read_text().splitlines()
    index = first_line(lines, choose)
    lines[index] = "%032x" % change(int(lines[index], 16))
    path.write_text("\n".join(lines) + "\n")


def flip_in_mask(value):
    mask = (value >> 32) & 0xFFFFFFFF
    bit = mask & -mask
    return value ^ (bit << 64)


def damage_in_mask(tree):
    edit_line(tree / SCRIPT, masked_read, flip_in_mask)


def damage_mask(tree):
    edit_line(tree / SCRIPT, masked_read, lambda value: value ^ (0x10 << 32))


def damage_other_command(tree):
    edit_line(tree / SCRIPT, lambda value: value >> 120 != OP_READ, lambda value: value ^ 1)


def damage_stream(tree):
    path = tree / STREAM_OUT
    lines = path.read_text().splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")


def damage_short(tree):
    path = tree / SCRIPT
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1]) + "\n")


def damage_missing(tree):
    (tree / STREAM_OUT).unlink()


DAMAGES = [
    ("expected bit inside the mask of a read", damage_in_mask),
    ("mask of a read", damage_mask),
    ("field of a command other than a read", damage_other_command),
    ("expected output beat", damage_stream),
    ("script one line short", damage_short),
    ("missing stream file", damage_missing),
]


def check(tree):
    done = subprocess.run([sys.executable, str(CHECK), "--root", str(tree), RUN],
                          capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        base = pathlib.Path(scratch) / "base"
        for part in ("tb", "model", "tests/cases/" + RUN):
            shutil.copytree(ROOT / part, base / part, ignore=shutil.ignore_patterns("__pycache__"))
        status, output = check(base)
        if status != 0:
            print("FAIL undamaged copy: exit %d\n%s" % (status, output))
            failed += 1
        else:
            print("pass undamaged copy accepted")
        for number, (name, damage) in enumerate(DAMAGES):
            tree = pathlib.Path(scratch) / ("damage_%d" % number)
            shutil.copytree(base, tree)
            damage(tree)
            status, output = check(tree)
            if status == 1 and "FAIL tests/cases/%s/" % RUN in output:
                print("pass %s rejected" % name)
            else:
                print("FAIL %s not rejected: exit %d\n%s" % (name, status, output))
                failed += 1
    print("%d passed, %d failed" % (len(DAMAGES) + 1 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
