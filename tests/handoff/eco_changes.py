#!/usr/bin/env python3
# Spares taken and masks changed by a metal-only ECO

import argparse
import csv
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "tests" / "spares"))

from check_spares import group_of, read_plan  # noqa: E402
from def_file import read_def  # noqa: E402
from lef_file import read_lef  # noqa: E402

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
PLACE_TOLERANCE = 0.0005

# Layers of the technology LEF that a change in metal alone may touch: the
# metals and the vias above M1, and not V0, which only the cells use
METAL_LAYER = re.compile(r"M[1-9]|V[1-9]|Pad")
STATES = ("changed", "unchanged")


def read_taken(path):
    """Spares that the ECO took, one line each: instance master x_um y_um group distance_um function."""
    taken = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 7:
                raise ValueError
            name, master, x, y, group, distance, function = words
            spare = {"master": master, "x": float(x), "y": float(y), "group": group,
                     "distance": float(distance), "function": function}
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:70]}") from None
        if name in taken:
            raise ValueError(f"{path}:{number}: {name} is listed twice")
        taken[name] = spare
    if not taken:
        raise ValueError(f"{path} lists no spare")
    return taken


def read_masks(path):
    """Layers of the mask report, one line each: layer, state, shapes removed and shapes added."""
    masks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in STATES or not words[2].isdigit() or not words[3].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:70]}")
        masks.append((words[0], words[1] == "changed", int(words[2]), int(words[3])))
    if not masks:
        raise ValueError(f"{path} lists no layer")
    return masks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--taken", required=True, help="spares that the ECO took, build/LEVEL/spares_taken.txt")
    parser.add_argument("--plan", required=True, help="spare plan after the ECO, build/LEVEL/spares.txt")
    parser.add_argument("--start-plan", required=True, help="spare plan of the database that the ECO started from")
    parser.add_argument("--masks", required=True, help="layers against the start, build/LEVEL/reports/masks.txt")
    parser.add_argument("--taken-table", help="CSV of the spares taken, for the hand-off")
    parser.add_argument("--mask-table", help="CSV of every layer with its state, for the hand-off")
    args = parser.parse_args()
    passed = failed = 0

    def result(ok, label, message, problems=()):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {label}: {'; '.join(problems[:4]) if problems else message}", flush=True)
        for problem in problems[4:8]:
            print(f"  {problem}")
        passed += ok
        failed += not ok

    # Read every input
    try:
        print(f"Reading {args.taken}, {args.plan} and {args.start_plan}", flush=True)
        taken = read_taken(args.taken)
        plan = read_plan(args.plan)
        start = read_plan(args.start_plan)
        print(f"Reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        print(f"Reading {args.masks}", flush=True)
        masks = read_masks(args.masks)
        masters = {}
        for path in sorted(glob.glob(str(PLATFORM_DIR / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef"))):
            read_lef(path, masters)
        if not masters:
            raise FileNotFoundError(f"no cell LEFs under {PLATFORM_DIR / 'lef'}")
    except Exception as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    # Every spare taken comes from the start's plan as listed
    problems = []
    for name, spare in taken.items():
        was = start.get(name)
        if was is None:
            problems.append(f"{name} is not in the start's plan")
        elif was["master"] != spare["master"]:
            problems.append(f"{name} is listed as {spare['master']}, planned {was['master']}")
        elif abs(was["x"] - spare["x"]) > PLACE_TOLERANCE or abs(was["y"] - spare["y"]) > PLACE_TOLERANCE:
            problems.append(f"{name} is listed at ({spare['x']:.3f}, {spare['y']:.3f}),"
                            f" planned ({was['x']:.3f}, {was['y']:.3f})")
        elif spare["group"] != group_of(name):
            problems.append(f"{name} is listed in group {spare['group']}")
    groups = sorted({spare["group"] for spare in taken.values()})
    result(not problems, "taken from the plan", f"{len(taken)} spares of {len(groups)} groups, each of its planned"
           f" master and place", problems)

    # The plan after the ECO is the start's without the spares taken
    problems = [f"{name} is taken and still planned" for name in taken if name in plan]
    problems += [f"{name} is planned and not in the start's plan" for name in plan if name not in start]
    problems += [f"{name} is missing from the plan and not listed as taken" for name in start
                 if name not in plan and name not in taken]
    problems += [f"{name} differs from the start's plan" for name in plan if name in start and plan[name] != start[name]]
    result(not problems, "plan", f"{len(plan)} spares left of the start's {len(start)}, every one as planned there",
           problems)

    # Each spare taken stays fixed where it was, of its master
    problems = []
    for name, spare in taken.items():
        placed = design.components.get(name)
        was = start.get(name, spare)
        if placed is None:
            problems.append(f"{name} is not in the layout")
        elif placed["master"] != spare["master"]:
            problems.append(f"{name} is {placed['master']} in the layout, listed {spare['master']}")
        elif placed["x"] is None or abs(placed["x"] - spare["x"]) > PLACE_TOLERANCE \
                or abs(placed["y"] - spare["y"]) > PLACE_TOLERANCE or placed["orient"] != was.get("orient"):
            problems.append(f"{name} is not at its planned place and orientation")
        elif placed["status"] != "FIXED":
            problems.append(f"{name} is {placed['status']}, not FIXED")
    result(not problems, "in place", f"{len(taken)} spares taken, fixed where they were planned", problems)

    # Each spare taken drives a load
    loads = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            loads[(component, pin)] = (net, [c for c in connections if c != (component, pin)])
    problems = []
    for name, spare in taken.items():
        master = masters.get(spare["master"])
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"] if master else []
        if not outputs:
            problems.append(f"no output of {spare['master']} in the cell LEFs")
            continue
        driven = [other for pin in outputs for other in loads.get((name, pin), (None, []))[1] if other[0] not in plan]
        if not driven:
            problems.append(f"{name} drives no pin but those of planned spares")
    result(not problems, "used", f"{len(taken)} spares taken, each driving a load outside the plan", problems)

    # Layers against the start
    seen = [layer for layer, _, _, _ in masks]
    problems = [f"{layer} is listed more than once" for layer in sorted(set(seen)) if seen.count(layer) > 1]
    problems += [f"{layer} is {'changed' if changed else 'unchanged'} with {removed} shapes removed and {added} added"
                 for layer, changed, removed, added in masks if changed != (removed + added > 0)]
    changed = [layer for layer, state, _, _ in masks if state]
    problems += [f"{layer} changed, which is no metal or via layer" for layer in changed
                 if not METAL_LAYER.fullmatch(layer)]
    if not changed:
        problems.append("no layer changed")
    shown = ", ".join(f"{layer} (-{removed} +{added})" for layer, state, removed, added in masks if state)
    result(not problems, "masks", f"{len(changed)} of {len(masks)} layers changed, all metal or via: {shown}",
           problems)

    # Write the tables
    if args.taken_table:
        with open(args.taken_table, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["instance", "master", "x_um", "y_um", "orientation", "group", "distance_um", "function"])
            for name, spare in sorted(taken.items()):
                writer.writerow([name, spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
                                 start.get(name, {}).get("orient", ""), spare["group"], f"{spare['distance']:.1f}",
                                 spare["function"]])
        print(f"Wrote {args.taken_table}")
    if args.mask_table:
        with open(args.mask_table, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["layer", "state", "shapes_removed", "shapes_added"])
            for layer, state, removed, added in masks:
                writer.writerow([layer, "changed" if state else "unchanged", removed, added])
        print(f"Wrote {args.mask_table}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
