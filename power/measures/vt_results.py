#!/usr/bin/env python3
"""Results of a recovery measure against its baseline, as JSON."""

import argparse
import json
import sys

ARRAY_POWER_MW = 227.7
TILE_COPIES = 14
SETUP_FLOOR_PS = 5.0
SIGNOFF = {
    "qpa_tile": {"setup_ps": 14.3, "hold_ps": 7.9, "power_mw": 10.77, "hold_margin_ps": 10.0},
    "qpa_array": {"setup_ps": 46.9, "hold_ps": 5.7, "power_mw": 13.81, "hold_margin_ps": 5.0},
}


def fail(message):
    print(f"vt_results: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    rows = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"{path}:{number}: expected section, key and value")
                section, key, value = fields
                rows.setdefault(section, {})[key] = float(value)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no figures")
    return rows


def read_places(path):
    places = {}
    try:
        with open(path) as stream:
            for line in stream:
                name, x, y, orient, master = line.rstrip("\n").split("\t")
                places[name] = (int(x), int(y), orient, master)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not places:
        fail(f"{path} holds no instances")
    return places


def need_section(rows, section, path):
    if section not in rows:
        fail(f"{path} has no {section} figures")
    return rows[section]


def need(rows, section, key, path):
    if section not in rows or key not in rows[section]:
        fail(f"{path} has no figure {section} {key}")
    return rows[section][key]


def summary(rows, path):
    """Timing, area and power of one copy, in ps, um2 and mW."""
    figures = {
        "setup_ss_ps": {mode: round(need(rows, "setup", f"{mode}_slow", path), 2) for mode in ("func", "shift")},
        "hold_ff_ps": {mode: round(need(rows, "hold", f"{mode}_fast", path), 2) for mode in ("func", "shift")},
        "hold_ss_ps": {mode: round(need(rows, "hold", f"{mode}_slow", path), 2) for mode in ("func", "shift")},
        "limit_violators": int(need(rows, "limits", "violators", path)),
        "logic_cells": int(need(rows, "cells", "logic", path)),
        "cell_area_um2": round(need(rows, "cells", "area_um2", path), 3),
        "threshold_mix": {tag: int(need(rows, "threshold", tag, path)) for tag in ("R", "L", "SL")},
        "power_tt_mw": {},
        "leakage_ff_uw": round(1e6 * need(rows, "power_fast", "total_leakage", path), 3),
        "leakage_tt_uw": round(1e6 * need(rows, "power_typical", "total_leakage", path), 3),
    }
    for kind in ("internal", "switching", "leakage", "total"):
        figures["power_tt_mw"][kind] = round(1e3 * need(rows, "power_typical", f"total_{kind}", path), 5)
    for group in ("sequential", "combinational", "clock", "macro"):
        figures["power_tt_mw"][group] = round(1e3 * need(rows, "power_typical", f"{group}_total", path), 5)
    figures["power_tt_mw"]["standard_cells"] = round(
        1e3 * (need(rows, "power_typical", "total_total", path) - need(rows, "power_typical", "macro_total", path)), 5)
    return figures


def rule_breaks(level, before, after):
    """The signed-off margins that the changed copy breaks, empty if none."""
    breaks = []
    for mode in ("func", "shift"):
        floor = min(before["setup_ss_ps"][mode], SETUP_FLOOR_PS)
        if after["setup_ss_ps"][mode] < floor:
            breaks.append(f"{mode} setup at SS {after['setup_ss_ps'][mode]} ps under {floor} ps")
        for corner in ("ff", "ss"):
            key = f"hold_{corner}_ps"
            floor = min(before[key][mode], SIGNOFF[level]["hold_margin_ps"])
            if after[key][mode] < floor:
                breaks.append(f"{mode} hold at {corner.upper()} {after[key][mode]} ps under {floor} ps")
    if after["limit_violators"] > before["limit_violators"]:
        breaks.append(f"{after['limit_violators']} slew, load or fanout violators against {before['limit_violators']}")
    return breaks


def compare_places(before, after):
    """Cells resized or swapped, and cells moved, leaving fillers apart."""
    changed = []
    moved = []
    fillers = {"removed": 0, "added": 0}
    for name, (x, y, orient, master) in before.items():
        if name not in after:
            if master.startswith("FILLER"):
                fillers["removed"] += 1
                continue
            fail(f"instance {name} is gone from the changed copy")
        new_x, new_y, new_orient, new_master = after[name]
        if master.startswith("FILLER"):
            continue
        if new_master != master:
            changed.append(name)
        if (new_x, new_y, new_orient) != (x, y, orient):
            moved.append(name)
    for name, place in after.items():
        if name not in before:
            if place[3].startswith("FILLER"):
                fillers["added"] += 1
                continue
            fail(f"instance {name} is new in the changed copy")
    return changed, moved, fillers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SIGNOFF))
    parser.add_argument("--measure", required=True)
    parser.add_argument("--baseline", required=True, help="figures of the unchanged copy")
    parser.add_argument("--baseline-places", required=True)
    parser.add_argument("--changed", required=True, help="figures of the changed copy")
    parser.add_argument("--changed-places", required=True)
    parser.add_argument("--counts", action="append", default=[], help="counts of a step of the measure")
    parser.add_argument("--estimate", help="figures of the changed copy before its wires were routed")
    parser.add_argument("--route", help="counts of the reroute that made the changed copy")
    parser.add_argument("--rounds", type=int, help="rounds of routing and checking")
    parser.add_argument("--check", help="counts of the check on rerouted wires")
    parser.add_argument("--timing", action="append", default=[], help="counts of another step, for its run time")
    parser.add_argument("--parasitics", required=True, help="how the changed copy's wires were timed")
    parser.add_argument("--vehicle", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    before = summary(read_rows(arguments.baseline), arguments.baseline)
    after = summary(read_rows(arguments.changed), arguments.changed)
    changed, moved, fillers = compare_places(read_places(arguments.baseline_places),
                                             read_places(arguments.changed_places))

    saving = before["power_tt_mw"]["total"] - after["power_tt_mw"]["total"]
    copies = TILE_COPIES if arguments.level == "qpa_tile" else 1
    signoff = SIGNOFF[arguments.level]
    breaks = rule_breaks(arguments.level, before, after)
    result = {
        "level": arguments.level,
        "measure": arguments.measure,
        "rules_hold": not breaks,
        "rule_breaks": breaks,
        "baseline": before,
        "changed": after,
        "saving": {
            "power_tt_mw": round(saving, 5),
            "share_of_level": round(saving / signoff["power_mw"], 6),
            "level_signoff_mw": signoff["power_mw"],
            "share_of_measured_level": round(saving / before["power_tt_mw"]["standard_cells"], 6),
            "copies_in_array": copies,
            "array_mw": round(copies * saving, 4),
            "share_of_array": round(copies * saving / ARRAY_POWER_MW, 6),
            "leakage_ff_uw": round(before["leakage_ff_uw"] - after["leakage_ff_uw"], 3),
            "leakage_ff_uw_in_array": round(copies * (before["leakage_ff_uw"] - after["leakage_ff_uw"]), 3),
            "cell_area_um2": round(before["cell_area_um2"] - after["cell_area_um2"], 3),
        },
        "cells_changed": len(changed),
        "cells_moved": len(moved),
        "moved_cells": sorted(moved)[:200],
        "fillers": fillers,
        "parasitics": arguments.parasitics,
        "vehicle": arguments.vehicle,
        "baseline_against_signoff": {
            "setup_ss_func_ps": round(before["setup_ss_ps"]["func"] - signoff["setup_ps"], 2),
            "hold_worst_ps": round(min(list(before["hold_ff_ps"].values())
                                       + list(before["hold_ss_ps"].values())) - signoff["hold_ps"], 2),
            "power_tt_mw": round(before["power_tt_mw"]["standard_cells"] - signoff["power_mw"], 4),
        },
        "notes": arguments.note,
    }
    if arguments.estimate:
        estimate = summary(read_rows(arguments.estimate), arguments.estimate)
        estimate_saving = before["power_tt_mw"]["total"] - estimate["power_tt_mw"]["total"]
        result["estimate_on_release_wires"] = {
            "figures": estimate,
            "power_tt_mw_saving": round(estimate_saving, 5),
            "array_mw": round(copies * estimate_saving, 4),
        }
    seconds = 0.0
    if arguments.route:
        rows = read_rows(arguments.route)
        result["route"] = {key: int(value) for key, value in need_section(rows, "route", arguments.route).items()}
    if arguments.check:
        rows = read_rows(arguments.check)
        result["check"] = {key: int(value) for key, value in need_section(rows, "check", arguments.check).items()}
    result["counts"] = {}
    for path in arguments.counts:
        counts = read_rows(path)
        step = path.split("/")[-1].split(".")[0]
        result["counts"][step] = {section: {key: int(value) for key, value in keys.items()}
                                  for section, keys in counts.items()}
        seconds += counts.get("run", {}).get("seconds", 0)
    for path in arguments.timing:
        for section, keys in read_rows(path).items():
            seconds += keys.get("seconds", 0)
    result["run_time_s"] = int(seconds)
    if arguments.rounds is not None:
        result["route_rounds"] = arguments.rounds

    if arguments.vehicle == "auto":
        if moved:
            result["vehicle"] = ("new base: legalisation moved placed cells, so the placement of the 1.1 "
                                 "database is not kept")
        else:
            result["vehicle"] = ("ECO on the 1.1 database: placement and clock tree kept, only masters "
                                 "change and their nets are rerouted")

    with open(arguments.output, "w") as stream:
        json.dump(result, stream, indent=2)
        stream.write("\n")
    print(f"{arguments.level} {arguments.measure}: {saving:+.4f} mW at TT "
          f"({100 * result['saving']['share_of_level']:.3f}% of the level, "
          f"{100 * result['saving']['share_of_array']:.3f}% of the array), "
          f"{len(changed)} cells changed, {len(moved)} moved; wrote {arguments.output}")
    if breaks:
        print(f"{arguments.level} {arguments.measure}: the changed copy breaks the signed-off margins: "
              + "; ".join(breaks), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
