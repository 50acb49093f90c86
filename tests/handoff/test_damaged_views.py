#!/usr/bin/env python3
# Read-back checks against damaged copies of the views

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lef_view
import liberty_view
import pin_alignment
import port_arcs

ROOT = Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
SHIFTED_PORT = "s_axis_tvalid"
SHIFTED_KIND = "setup"


def shift_arc(source, target, port, timing_type, shift):
    """Copy a Liberty view with every value of one arc of one pin moved by shift."""
    lines = source.read_text().splitlines(keepends=True)
    output = []
    in_pin = in_arc = False
    depth = arc_depth = 0
    changed = 0
    for line in lines:
        if re.match(rf'\s*pin\("?{re.escape(port)}"?\)\s*{{', line):
            in_pin = True
            pin_depth = depth
        if in_pin and re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", line):
            in_arc = True
            arc_depth = depth
        if in_arc and re.search(r"values\(|^\s*\"", line):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match[0]) + shift:.2f}", line)
            changed += 1
        depth += line.count("{") - line.count("}")
        if in_arc and depth < arc_depth:
            in_arc = False
        if in_pin and depth <= pin_depth:
            in_pin = False
        output.append(line)
    if not changed:
        raise ValueError(f"no {timing_type} arc of {port} in {source}")
    target.write_text("".join(output))


def edit_lef(source, target, pin, edit):
    """Copy a LEF file with one pin's RECT lines passed through edit."""
    output = []
    current = None
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
            current = None
        if current == pin and words[:1] in (["RECT"], ["LAYER"]):
            line = edit(line)
        output.append(line)
    target.write_text("".join(output))


def move_rect(dx, dy):
    def edit(line):
        words = line.split()
        if words[0] != "RECT":
            return line
        x0, y0, x1, y1 = map(float, words[1:5])
        return f"        RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;\n"
    return edit


def drop_layer(layer):
    state = {"dropping": False}

    def edit(line):
        words = line.split()
        if words[0] == "LAYER":
            state["dropping"] = words[1] == layer
        return "" if state["dropping"] else line
    return edit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default=str(ROOT / "build" / "handoff"), help="views to damage copies of")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder that the views came from")
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"))
    parser.add_argument("--work", default=str(ROOT / "build" / "tests" / "handoff_damage"))
    parser.add_argument("--sdc", default=str(port_arcs.SDC),
                        help="constraints that the routed top is timed with, default constraints/qpa_array.sdc")
    args = parser.parse_args()

    handoff = Path(args.handoff).resolve()
    build = Path(args.build).resolve()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    passed = failed = 0

    def expect_failure(label, check):
        """The check must find a problem in the damaged copy."""
        nonlocal passed, failed
        try:
            problems, _ = check()
            outcome = f"rejected: {problems[0]}" if problems else None
        except Exception as error:
            outcome = f"rejected: {error}"
        ok = outcome is not None
        print(f"{'PASS' if ok else 'FAIL'} {label}: {outcome or 'the damaged copy passed'}", flush=True)
        passed += ok
        failed += not ok

    if not args.timer:
        print("FAIL timer: no timer command (set CHECK_TIMER or --timer)")
        return 1

    # One arc of the typical view moved by twice its tolerance
    layouts = {}
    problems, summary, rows, _ = port_arcs.check_corner(args.timer, handoff, build, "typical", work, None,
                                                        layout_cache=layouts, sdc=args.sdc)
    clean = not problems
    print(f"{'PASS' if clean else 'FAIL'} undamaged typical view: {summary if clean else problems[0]}", flush=True)
    passed += clean
    failed += not clean
    row = next((row for row in rows if row[0] == SHIFTED_PORT and row[1] == SHIFTED_KIND), None)
    if row is None:
        print(f"FAIL {SHIFTED_PORT} {SHIFTED_KIND}: not among the compared figures")
        failed += 1
    else:
        shift = round(2 * row[5] + 1)
        damaged = work / "qpa_array_typical.lib"
        shift_arc(handoff / "qpa_array" / "qpa_array_typical.lib", damaged, SHIFTED_PORT, "setup_rising", shift)
        print(f"Moving the {SHIFTED_KIND} arc of {SHIFTED_PORT} by {shift} ps, tolerance {row[5]:.2f} ps", flush=True)
        expect_failure(f"{SHIFTED_KIND} of {SHIFTED_PORT} moved by {shift} ps", lambda: port_arcs.check_corner(
            args.timer, handoff, build, "typical", work, None, view=damaged, layout_cache=layouts, sdc=args.sdc)[:2])

    # The fast view handed over as the slow one
    wrong = work / "wrong_corner" / "qpa_array_slow.lib"
    wrong.parent.mkdir()
    shutil.copy(handoff / "qpa_array" / "qpa_array_fast.lib", wrong)
    expect_failure("fast view read as the slow one", lambda: liberty_view.check_view(
        args.timer, wrong, "qpa_array", "slow", handoff / "qpa_array" / "qpa_array.v", PLATFORM_DIR, work))
    expect_failure("fast view timed against the slow layout", lambda: port_arcs.check_corner(
        args.timer, handoff, build, "slow", work, None, view=wrong, sdc=args.sdc)[:2])

    # A view that the timer cannot read
    broken = work / "broken" / "qpa_tile_typical.lib"
    broken.parent.mkdir()
    text = (handoff / "qpa_tile" / "qpa_tile_typical.lib").read_text()
    broken.write_text(text[:text.rindex("}")])
    expect_failure("tile view cut short", lambda: liberty_view.check_view(
        args.timer, broken, "qpa_tile", "typical", handoff / "qpa_tile" / "qpa_tile.v", PLATFORM_DIR, work))

    # Abstracts with a pin off its edge, without M8 supply pins, and with a tile pin out of line
    array_lef = handoff / "qpa_array" / "qpa_array.lef"
    moved = work / "qpa_array_moved.lef"
    edit_lef(array_lef, moved, "s_axis_tvalid", move_rect(5.0, 0.0))
    expect_failure("array pin moved off the west edge",
                   lambda: lef_view.check_array(lef_view.read_lef(moved)["qpa_array"]))
    unpowered = work / "qpa_array_no_m8.lef"
    edit_lef(array_lef, unpowered, "VDD", drop_layer("M8"))
    expect_failure("array without M8 supply pins",
                   lambda: lef_view.check_array(lef_view.read_lef(unpowered)["qpa_array"]))
    tile_lef = work / "qpa_tile_offset.lef"
    edit_lef(handoff / "qpa_tile" / "qpa_tile.lef", tile_lef, "bc_out_data[5]", move_rect(0.0, 0.048))
    expect_failure("tile pin one track out of line",
                   lambda: lef_view.check_tile(lef_view.read_lef(tile_lef)["qpa_tile"]))
    expect_failure("pin alignment with that tile", lambda: pin_alignment.alignment(
        build / "qpa_array" / "6_final.def", tile_lef, work / "pin_alignment.txt"))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
