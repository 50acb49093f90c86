#!/usr/bin/env python3
"""Results of the buffer removal at one level"""

import argparse
import csv
import json
import sys
from pathlib import Path

# Sign-off power of release 1.1 at TT on the workload, in mW
LEVEL_POWER_MW = {"qpa_tile": 10.77, "qpa_array": 13.81}
ARRAY_POWER_MW = 227.7
COPIES = {"qpa_tile": 14, "qpa_array": 1}
CHECKS = ["setup_func_slow", "setup_shift_slow", "hold_func_fast", "hold_shift_fast",
          "hold_func_slow", "hold_shift_slow"]


def fail(message):
    sys.exit(f"buffers_results: {message}")


def table(path):
    if not path.exists():
        fail(f"missing {path}")
    with open(path) as stream:
        return list(csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))


def pairs(path):
    values = {}
    for row in table(path):
        if len(row) != 2:
            fail(f"unreadable row {row} in {path}")
        values[row[0]] = row[1]
    return values


def timing(path):
    rows = table(path)
    if rows[0] != ["check", "item", "value"]:
        fail(f"{path} is no figures table")
    worst = {check: float(value) for check, item, value in rows[1:] if item == "worst"}
    for check in CHECKS:
        if check not in worst:
            fail(f"{path} has no worst slack of {check}")
    return {
        "setup_ss_ps": {"func": worst["setup_func_slow"], "shift": worst["setup_shift_slow"]},
        "hold_ff_ps": {"func": worst["hold_func_fast"], "shift": worst["hold_shift_fast"]},
        "hold_ss_ps": {"func": worst["hold_func_slow"], "shift": worst["hold_shift_slow"]},
    }


def power_mw(path):
    values = pairs(path)
    if "total_w" not in values:
        fail(f"{path} has no total")
    return {key.replace("_w", "_mw"): round(float(value) * 1e3, 5) for key, value in values.items()}


def places(path):
    rows = table(path)
    if rows[0] != ["instance", "master", "x", "y", "orient"]:
        fail(f"{path} is no placement table")
    return {row[0]: row for row in rows[1:]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="qpa_tile")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = Path("build/power/measures/buffers") / args.level
    base = folder / "base"
    routed = folder / "routed"
    estimate = folder / "estimate"

    # Units by kind
    kinds = {}
    for row in table(folder / "trials.tsv")[1:]:
        unit, kind, cells, result, note = row
        entry = kinds.setdefault(kind, {"tried": 0, "removed_units": 0, "removed_cells": 0, "skipped": 0})
        if result == "skipped":
            entry["skipped"] += 1
            continue
        entry["tried"] += 1
        if result == "removed":
            entry["removed_units"] += 1
            entry["removed_cells"] += len(cells.split(","))

    # Baseline power of the removed cells by kind
    # The saving is smaller, because the loads and wires of a removed cell stay.
    cell_power = {}
    for row in table(base / "instances.tsv")[1:]:
        if len(row) != 5:
            fail(f"unreadable row {row} in {base / 'instances.tsv'}")
        cell_power[row[0]] = float(row[4]) * 1e3
    for row in table(folder / "trials.tsv")[1:]:
        unit, kind, cells, result, note = row
        if result == "removed":
            for cell in cells.split(","):
                if cell not in cell_power:
                    fail(f"removed cell {cell} has no baseline power")
                kinds[kind]["removed_cells_own_power_mw"] = round(
                    kinds[kind].get("removed_cells_own_power_mw", 0.0) + cell_power[cell], 5)

    # Cells removed and moved
    before = places(base / "places.tsv")
    after = places(routed / "places.tsv")
    fillers = ("FILLER", "TAPCELL")
    removed = [name for name, row in before.items() if name not in after]
    added = [name for name, row in after.items() if name not in before and not row[1].startswith(fillers)]
    fillers_added = [name for name, row in after.items() if name not in before and row[1].startswith(fillers)]
    moved = [name for name, row in before.items() if name in after and after[name][2:] != row[2:]]
    resized = [name for name, row in before.items() if name in after and after[name][1] != row[1]]
    if any(before[name][1].startswith(fillers) for name in removed):
        fail("a filler or tap cell went missing")

    base_power = power_mw(base / "power.tsv")
    routed_power = power_mw(routed / "power.tsv")
    estimate_power = power_mw(estimate / "power.tsv")
    saving = base_power["total_mw"] - routed_power["total_mw"]
    copies = COPIES[args.level]
    route = pairs(routed / "route_summary.tsv")
    base_summary = pairs(base / "summary.tsv")
    routed_summary = pairs(routed / "summary.tsv")
    excluded = table(folder / "excluded.tsv") if (folder / "excluded.tsv").stat().st_size else []
    run_times = {step: round(float(seconds), 1) for step, seconds in pairs(folder / "run_times.tsv").items()}

    result = {
        "level": args.level,
        "measure": "removal of buffers and inverter pairs that no limit needs",
        "baseline": {
            **timing(base / "figures.tsv"),
            "power": base_power,
            "cell_area_um2": float(base_summary["cell_area"]),
        },
        "after_routed": {
            **timing(routed / "figures.tsv"),
            "power": routed_power,
            "cell_area_um2": float(routed_summary["cell_area"]),
            "limit_violations": int(routed_summary["limit_violations"]),
            "checks_failed": int(routed_summary["refusals"]),
            "parasitics": "extracted after routing the changed nets, with their old wires joined",
        },
        "after_estimate": {
            **timing(estimate / "figures.tsv"),
            "power": estimate_power,
            "parasitics": "routed for untouched nets, merged routed sections for the changed nets (an estimate)",
        },
        "saving_mw": round(saving, 5),
        "saving_share_of_level": round(saving / LEVEL_POWER_MW[args.level], 6),
        "level_power_mw": LEVEL_POWER_MW[args.level],
        "copies_in_array": copies,
        "saving_in_array_mw": round(saving * copies, 5),
        "saving_share_of_array": round(saving * copies / ARRAY_POWER_MW, 6),
        "units_by_kind": kinds,
        "kept_buffers_and_inverters": {reason: int(count) for reason, count in pairs(folder / "kept.tsv").items()},
        "units_refused_after_routing": len(excluded),
        "cells_removed": len(removed),
        "cells_added": len(added),
        "fillers_added": len(fillers_added),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_rerouted": int(route["routed_nets"]),
        "router_rule_violations": int(route["rule_violations"]),
        "vehicle": "ECO on the 1.1 database: placement and clock tree kept, the removed cells listed",
        "run_time_s": run_times,
        "files": {
            "trials": str(folder / "trials.tsv"),
            "removed_cells": str(routed / "removed_cells.txt"),
            "routed_database": str(routed / "6_final.odb"),
            "routed_def": str(routed / "6_final.def"),
            "routed_spef": str(routed / "6_final.spef"),
        },
    }
    Path(args.output).write_text(json.dumps(result, indent=2) + "\n")
    print(f"buffers_results: wrote {args.output}: saving {saving:.4f} mW at {args.level}, "
          f"{len(removed)} cells removed, {len(moved)} moved", flush=True)


if __name__ == "__main__":
    main()
