#!/usr/bin/env python3
"""Threshold raise with buffer removal, against the release"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, "power/measures")
import buffers_results as results  # noqa: E402

LEVEL_POWER_MW = {"qpa_tile": 10.77, "qpa_array": 13.81}
ARRAY_POWER_MW = 227.7
COPIES = {"qpa_tile": 14, "qpa_array": 1}
HOLD_MARGIN_PS = {"qpa_tile": 10.0, "qpa_array": 5.0}
SETUP_MARGIN_PS = 5.0
FILLERS = ("FILLER", "TAPCELL")


def fail(message):
    sys.exit(f"combined_figures: {message}")


def progress(text):
    print(f"combined_figures: {text}", flush=True)


def macro_mw(path):
    for line in path.read_text().split("\n"):
        words = line.split()
        if words[:1] == ["Macro"]:
            return float(words[4]) * 1e3
    fail(f"no Macro line in {path}")


def power(folder):
    values = results.power_mw(folder / "power.tsv")
    values["macro_mw"] = round(macro_mw(folder / "power.txt"), 5)
    values["standard_cells_mw"] = round(values["total_mw"] - values["macro_mw"], 5)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(COPIES))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    level = args.level
    release = Path("build/power/measures/buffers") / level / "base"
    folder = Path("build/power/measures/combined") / level
    raised = folder / "base"
    routed = folder / "routed"
    estimate = folder / "estimate"
    vt_json = Path("build/power/measures/vt") / level / "vt_raise.json"
    if not vt_json.exists():
        fail(f"missing {vt_json}")
    vt = json.loads(vt_json.read_text())

    # Read the three copies
    figures = {name: results.timing(path / "figures.tsv")
               for name, path in [("release", release), ("raised", raised), ("after", routed)]}
    powers = {name: power(path) for name, path in [("release", release), ("raised", raised), ("after", routed)]}
    estimate_power = power(estimate)
    summaries = {name: results.pairs(path / "summary.tsv")
                 for name, path in [("release", release), ("raised", raised), ("after", routed)]}
    route = results.pairs(routed / "route_summary.tsv")
    progress(f"read {release}, {raised} and {routed}")

    # Compare the placements with the release
    before = results.places(release / "places.tsv")
    after = results.places(routed / "places.tsv")
    removed = [name for name in before if name not in after]
    added = [name for name, row in after.items() if name not in before and not row[1].startswith(FILLERS)]
    fillers_added = [name for name, row in after.items() if name not in before and row[1].startswith(FILLERS)]
    moved = [name for name, row in before.items() if name in after and after[name][2:] != row[2:]]
    remastered = [name for name, row in before.items() if name in after and after[name][1] != row[1]]
    if any(before[name][1].startswith(FILLERS) for name in removed):
        fail("a filler or tap cell went missing")
    progress(f"{len(removed)} removed, {len(remastered)} masters changed, {len(moved)} moved, "
             f"{len(added)} added, {len(fillers_added)} fillers added")

    # Hold the rules against the release
    breaks = []
    release_timing = figures["release"]
    after_timing = figures["after"]
    for mode in ["func", "shift"]:
        floor = min(release_timing["setup_ss_ps"][mode], SETUP_MARGIN_PS)
        if after_timing["setup_ss_ps"][mode] < floor:
            breaks.append(f"setup SS {mode} {after_timing['setup_ss_ps'][mode]} ps under {floor} ps")
        for corner in ["hold_ff_ps", "hold_ss_ps"]:
            floor = min(release_timing[corner][mode], HOLD_MARGIN_PS[level])
            if after_timing[corner][mode] < floor:
                breaks.append(f"{corner} {mode} {after_timing[corner][mode]} ps under {floor} ps")
    if int(summaries["after"]["limit_violations"]) > int(summaries["release"].get("limit_violations", 0)):
        breaks.append(f"{summaries['after']['limit_violations']} limit violations")
    if int(summaries["after"]["refusals"]) != 0:
        breaks.append(f"{summaries['after']['refusals']} routed checks failed")
    if int(route["rule_violations"]) != 0 or int(route.get("wiring_faults", 0)) != 0:
        breaks.append(f"router: {route['rule_violations']} rule violations, {route.get('wiring_faults')} wiring faults")
    for line in breaks:
        progress("rule broken: " + line)

    # Savings against the release and the raised start
    saving = powers["release"]["total_mw"] - powers["after"]["total_mw"]
    saving_cells = powers["release"]["standard_cells_mw"] - powers["after"]["standard_cells_mw"]
    raise_saving = powers["release"]["total_mw"] - powers["raised"]["total_mw"]
    removal_saving = powers["raised"]["total_mw"] - powers["after"]["total_mw"]
    copies = COPIES[level]
    separate = {"qpa_tile": {"vt_raise": 0.13048, "buffers": 0.03795},
                "qpa_array": {"vt_raise": 0.05139, "buffers": 0.22392}}[level]
    trials = results.table(folder / "trials.tsv")[1:]
    removed_units = [row for row in trials if row[3] == "removed"]
    excluded = results.table(folder / "excluded.tsv") if (folder / "excluded.tsv").stat().st_size else []
    run_times = {step: round(float(seconds), 1) for step, seconds in results.pairs(folder / "run_times.tsv").items()}
    run_times["vt_raise"] = float(vt["run_time_s"])

    result = {
        "level": level,
        "measure": "threshold raise, then removal of buffers and inverter pairs on the raised copy",
        "rules_hold": not breaks,
        "rule_breaks": breaks,
        "release": {**release_timing, "power": powers["release"],
                    "cell_area_um2": float(summaries["release"]["cell_area"])},
        "raised_start": {**figures["raised"], "power": powers["raised"],
                         "cell_area_um2": float(summaries["raised"]["cell_area"])},
        "after_routed": {
            **after_timing,
            "power": powers["after"],
            "cell_area_um2": float(summaries["after"]["cell_area"]),
            "limit_violations": int(summaries["after"]["limit_violations"]),
            "checks_failed": int(summaries["after"]["refusals"]),
            "parasitics": "extracted after routing the changed nets, with their old wires joined",
        },
        "after_estimate_power": {**estimate_power,
                                 "parasitics": "merged routed sections for the changed nets (an estimate)"},
        "saving_mw": round(saving, 5),
        "saving_standard_cells_mw": round(saving_cells, 5),
        "saving_share_of_level": round(saving / LEVEL_POWER_MW[level], 6),
        "level_power_mw": LEVEL_POWER_MW[level],
        "copies_in_array": copies,
        "saving_in_array_mw": round(saving * copies, 5),
        "saving_share_of_array": round(saving * copies / ARRAY_POWER_MW, 6),
        "saving_of_raise_mw": round(raise_saving, 5),
        "saving_of_removal_after_raise_mw": round(removal_saving, 5),
        "separate_savings_mw": {**separate, "sum": round(sum(separate.values()), 5)},
        "cells_raised": int(vt["cells_changed"]),
        "cells_remastered_against_release": len(remastered),
        "cells_removed": len(removed),
        "removed_units": len(removed_units),
        "units_refused_after_routing": len(excluded),
        "cells_added": len(added),
        "fillers_added": len(fillers_added),
        "cells_changed": len(remastered) + len(removed),
        "cells_moved": len(moved),
        "nets_rerouted": int(route["routed_nets"]),
        "router_rule_violations": int(route["rule_violations"]),
        "vehicle": "ECO on the 1.1 database: placement and clock tree kept, masters swapped in place, "
                   "removed cells listed, changed nets rerouted",
        "run_time_s": run_times,
        "files": {
            "start": "build/power/measures/vt/" + level + "/raised/6_final.odb",
            "trials": str(folder / "trials.tsv"),
            "removed_cells": str(routed / "removed_cells.txt"),
            "routed_database": str(routed / "6_final.odb"),
            "routed_def": str(routed / "6_final.def"),
            "routed_spef": str(routed / "6_final.spef"),
        },
    }
    Path(args.output).write_text(json.dumps(result, indent=2) + "\n")
    progress(f"wrote {args.output}: saving {saving:.4f} mW at {level} ({raise_saving:.4f} raise, "
             f"{removal_saving:.4f} removal), rules {'hold' if not breaks else 'broken'}")


if __name__ == "__main__":
    main()
