#!/usr/bin/env python3
# Spare cell check

import argparse
import csv
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from def_file import read_def, statements  # noqa: E402
from lef_file import read_lef  # noqa: E402
from settings_file import read_settings  # noqa: E402

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
PLACE_TOLERANCE = 0.0005


def read_plan(path):
    spares = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        name, master, x, y, orient, inputs = words
        ties = {}
        if inputs != "-":
            for item in inputs.split(","):
                pin, net = item.split(":", 1)
                ties[pin] = net
        spares[name] = {"master": master, "x": float(x), "y": float(y), "orient": orient, "ties": ties}
    if not spares:
        raise ValueError(f"{path} lists no spare cells")
    return spares


def net_uses(path):
    """USE of each net in the NETS section."""
    uses = {}
    section = None
    for words in statements(path):
        if words[0] in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "NETS" and words[0] == "-":
            for index, word in enumerate(words[:-1]):
                if word == "USE":
                    uses[words[1]] = words[index + 1]
                    break
    return uses


def read_chain_members(path):
    members = set()
    for line in open(path):
        if line.strip() and not line.startswith("chain "):
            members.add(line.strip())
    return members


def group_of(name):
    return name.rsplit("_", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, such as build/LEVEL/6_final.def")
    parser.add_argument("--plan", required=True, help="spare plan that the flow wrote, build/LEVEL/spares.txt")
    parser.add_argument("--chains", required=True, help="scan chain order, build/LEVEL/scan_chains.txt")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings of the level, base first")
    parser.add_argument("--list", action="store_true", help="print every spare with its type, place and ties")
    parser.add_argument("--table", help="CSV of every spare as the routed DEF places it, for the hand-off")
    parser.add_argument("--taken", help="spares that a metal-only ECO took and the plan no longer lists,"
                        " build/LEVEL/spares_taken.txt")
    args = parser.parse_args()

    passed = failed = 0

    def result(ok, label, message, examples=()):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {label}: {message}", flush=True)
        for example in list(examples)[:5]:
            print(f"  {example}")
        passed += ok
        failed += not ok

    try:
        settings = read_settings(*args.settings)
        prefix = settings["spare_prefix"]
        distance = float(settings["spare_distance"])
        clock_port = settings["spare_clock_port"]
        print(f"Reading {args.plan} and {args.def_file}", flush=True)
        plan = read_plan(args.plan)
        design = read_def(args.def_file)
        uses = net_uses(args.def_file)
        chained = read_chain_members(args.chains)
        taken = set()
        if args.taken:
            taken = {line.split()[0] for line in open(args.taken) if line.strip() and not line.startswith("#")}
        reach_boxes = [(*map(float, box[:4]), None if box[4] == "none" else float(box[4]))
                       for box in settings.get("spare_reach_boxes") or []]
        masters = {}
        for path in sorted(glob.glob(str(PLATFORM_DIR / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef"))):
            read_lef(path, masters)
        if not masters:
            raise FileNotFoundError(f"no cell LEFs under {PLATFORM_DIR / 'lef'}")
    except Exception as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    # Pins of every component, from the nets
    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    # List the spares
    groups = {}
    for name, spare in plan.items():
        groups.setdefault(group_of(name), []).append(name)
        if args.list:
            ties = " ".join(f"{pin}={net}" for pin, net in sorted(spare["ties"].items())) or "drives the tie net"
            print(f"  {name:18s} {spare['master']:22s} ({spare['x']:8.3f}, {spare['y']:8.3f}) "
                  f"{spare['orient']:2s} {ties}")
    print(f"{len(plan)} spare cells in {len(groups)} groups in the plan", flush=True)

    # Write the hand-off's spare list from the routed DEF
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "x_um", "y_um", "orientation", "group", "inputs"])
            for name, spare in plan.items():
                placed = design.components.get(name)
                if placed is None or placed["x"] is None:
                    continue
                ties = " ".join(f"{pin}={net}" for pin, net in sorted(spare["ties"].items()))
                writer.writerow([name, placed["master"], f"{placed['x']:.3f}", f"{placed['y']:.3f}",
                                 placed["orient"], group_of(name), ties])
        print(f"Wrote {args.table}", flush=True)

    # Every planned spare present, and no cell of the prefix unplanned
    missing = [n for n in plan if n not in design.components]
    unplanned = [n for n in design.components if n.startswith(prefix) and n not in plan and n not in taken]
    result(not missing and not unplanned, "present",
           f"{len(plan) - len(missing)} of {len(plan)} planned spares in the layout, "
           f"{len(unplanned)} cells of the prefix {prefix} not in the plan"
           + (f" apart from the {len(taken)} taken" if args.taken else ""),
           [f"{n} missing" for n in missing] + [f"{n} not planned" for n in unplanned])
    present = [n for n in plan if n in design.components]

    # Same master
    retyped = [f"{n} is {design.components[n]['master']}, planned {plan[n]['master']}"
               for n in present if design.components[n]["master"] != plan[n]["master"]]
    result(not retyped, "type", f"{len(present) - len(retyped)} of {len(present)} spares of their planned master",
           retyped)

    # Same place and orientation, fixed
    moved = []
    for name in present:
        component, spare = design.components[name], plan[name]
        if component["x"] is None:
            moved.append(f"{name} is not placed")
        elif (abs(component["x"] - spare["x"]) > PLACE_TOLERANCE or abs(component["y"] - spare["y"]) > PLACE_TOLERANCE
              or component["orient"] != spare["orient"]):
            moved.append(f"{name} at ({component['x']:.3f}, {component['y']:.3f}) {component['orient']}, "
                         f"planned ({spare['x']:.3f}, {spare['y']:.3f}) {spare['orient']}")
        elif component["status"] != "FIXED":
            moved.append(f"{name} is {component['status']}, not FIXED")
    result(not moved, "place", f"{len(present) - len(moved)} of {len(present)} spares fixed where planned", moved)

    # Inputs on their tie nets, each driven by its group's tie cell, and
    # the clock pins on the clock, which the tree splits into leaf nets
    untied = []
    for name in present:
        for pin, net in plan[name]["ties"].items():
            actual = net_of.get((name, pin))
            if net == clock_port:
                if actual is None or (actual != net and uses.get(actual) != "CLOCK"):
                    untied.append(f"{name}/{pin} on {actual or 'no net'}, wanted a clock net")
                continue
            if actual != net:
                untied.append(f"{name}/{pin} on {actual or 'no net'}, wanted {net}")
                continue
            drivers = [c for c in design.nets[net] if c[0] in plan and not plan[c[0]]["ties"]
                       and group_of(c[0]) == group_of(name)]
            if not drivers:
                untied.append(f"{name}/{pin} on {net}, which no tie cell of its group drives")
    input_count = sum(len(plan[n]["ties"]) for n in present)
    result(not untied, "tied", f"{input_count - len(untied)} of {input_count} spare inputs on their tie or clock net",
           untied)

    # Outputs without loads, and tie nets that reach only their own group
    connected = []
    for name in present:
        master = masters.get(plan[name]["master"])
        if master is None:
            connected.append(f"{name}: no LEF master {plan[name]['master']}")
            continue
        for pin, direction in master.pins.items():
            if direction != "OUTPUT":
                continue
            net = net_of.get((name, pin))
            if net is None:
                continue
            others = [c for c in design.nets[net] if c != (name, pin)]
            if not plan[name]["ties"]:
                strangers = [c for c in others if c[0] == "PIN" or group_of(c[0]) != group_of(name)]
                if strangers:
                    connected.append(f"tie net {net} of {name} also reaches {strangers[0][0]}/{strangers[0][1]}")
            elif others:
                connected.append(f"{name}/{pin} drives {net}, which reaches {others[0][0]}/{others[0][1]}")
    result(not connected, "unconnected",
           f"{len(connected)} spare outputs with a load or tie nets beyond their group", connected)

    # Off the scan chains
    on_chain = [f"{n} is in the chain order" for n in present if n in chained]
    for name in present:
        if not plan[name]["master"].startswith("SDFH"):
            continue
        for pin in ("SI", "QN"):
            net = net_of.get((name, pin))
            if net is None:
                continue
            links = [c for c in design.nets[net] if c[0] != name and c[0] != "PIN"
                     and design.components.get(c[0], {}).get("master", "").startswith("SDFH") and c[1] in ("SI", "QN")]
            if links:
                on_chain.append(f"{name}/{pin} on {net} with {links[0][0]}/{links[0][1]}")
    flops = sum(plan[n]["master"].startswith("SDFH") for n in present)
    result(not on_chain, "off the chains", f"{flops} spare flops, {len(on_chain)} scan links to them", on_chain)

    # A whole group within the distance of every standard cell
    boxes = []
    for group, names in groups.items():
        centres = []
        for name in names:
            if name not in design.components or design.components[name]["x"] is None:
                continue
            component = design.components[name]
            width, height = masters[component["master"]].size if component["master"] in masters else (0, 0)
            centres.append((component["x"] + width / 2, component["y"] + height / 2))
        if len(centres) == len(names):
            xs, ys = [c[0] for c in centres], [c[1] for c in centres]
            boxes.append((group, min(xs), min(ys), max(xs), max(ys)))
    worst = (0.0, None, None)
    beyond = []
    cells = 0
    exempted = 0
    farther = 0
    worst_far = (0.0, None, None)
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or name.startswith(prefix) or component["x"] is None:
            continue
        if master.kind != "CORE" or re.match(r"(TAPCELL|FILLER|DECAP)", master.name):
            continue
        cells += 1
        x = component["x"] + master.size[0] / 2
        y = component["y"] + master.size[1] / 2
        limit = distance
        for x0, y0, x1, y1, box_distance in reach_boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                limit = box_distance
                break
        if limit is None:
            exempted += 1
            continue
        farther += limit != distance
        nearest = (float("inf"), None)
        for group, x0, y0, x1, y1 in boxes:
            reach = max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1))
            if reach < nearest[0]:
                nearest = (reach, group)
        if limit == distance and nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
        if limit != distance and nearest[0] > worst_far[0]:
            worst_far = (nearest[0], name, nearest[1])
        if nearest[0] > limit:
            beyond.append(f"{name} at ({x:.2f}, {y:.2f}): {nearest[0]:.2f} um to {nearest[1]}, limit {limit:g} um")
    result(cells > 0 and not beyond, "reach",
           f"{cells - len(beyond)} of {cells} cells with a whole group within their distance, "
           f"worst {worst[0]:.2f} um of {distance:g} at {worst[1]} to {worst[2]}"
           + (f"; {farther} cells in the settings' boxes of a longer distance, worst {worst_far[0]:.2f} um at "
              f"{worst_far[1]}" if farther else "")
           + (f"; {exempted} cells in boxes left out" if exempted else ""), beyond)

    total = cells + exempted + len(plan) + sum(name in design.components for name in taken)
    share = 100 * len(plan) / total if total else 0.0
    print(f"{len(plan)} spare cells of {total} standard cells ({share:.2f}%)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
