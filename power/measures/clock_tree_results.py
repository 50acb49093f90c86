#!/usr/bin/env python3
"""Clock tree variant results"""

import argparse
import json
import re
import sys
from pathlib import Path

ARRAY_POWER_MW = 227.7
TILE_COPIES = 14
LEVEL_POWER_MW = {"qpa_tile": 10.77, "qpa_array": 13.81}
SETUP_FLOOR_PS = 5.0
HOLD_MARGIN_PS = {"qpa_tile": 10.0, "qpa_array": 5.0}
FLOW_SKEW_BOUND_PS = {"qpa_tile": 25.0, "qpa_array": 40.0}
INSERTION_LIMIT_PS = 650.0
SKEW_LIMIT_PS = 120.0
MODES = ("func", "shift")
VEHICLE = "new base: the clock tree and the repair behind it change, which the ECO's frozen table keeps"


class Missing(Exception):
    pass


def progress(text):
    print(f"clock tree results: {text}", flush=True)


def read_figures(path):
    if not path.exists():
        raise Missing(f"no log {path}")
    figures = {}
    text = path.read_text()
    for match in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.M):
        value = match.group(2)
        number = re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", value)
        figures[match.group(1)] = float(value) if number else value
    if not figures:
        raise Missing(f"no figures in {path}")
    return figures, text


def need(figures, key, source):
    if key not in figures:
        raise Missing(f"no figure {key} in {source}")
    return figures[key]


def read_seconds(folder, names):
    total = 0
    for name in names:
        path = folder / "logs" / f"{name}.seconds"
        if not path.exists():
            raise Missing(f"no run time {path}")
        total += int(path.read_text().split()[0])
    return total


def read_ends(path):
    if not path.exists():
        raise Missing(f"no end slacks {path}")
    ends = {}
    for line in path.read_text().splitlines():
        name, slack = line.rsplit(" ", 1)
        ends[name] = float(slack)
    if not ends:
        raise Missing(f"no ends in {path}")
    return ends


def read_placement(path):
    if not path.exists():
        raise Missing(f"no DEF {path}")
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in path.open():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match and not match.group(2).startswith("FILLER"):
                cells[match.group(1)] = match.groups()[1:]
    if not cells:
        raise Missing(f"no placed components in {path}")
    return cells


def compare_placements(before, after):
    common = set(before) & set(after)
    removed = len(set(before) - set(after))
    added = len(set(after) - set(before))
    resized = sum(before[name][0] != after[name][0] for name in common)
    moved = sum(before[name][1:] != after[name][1:] for name in common)
    return {"removed": removed, "added": added, "master_changed": resized, "moved": moved,
            "changed": removed + added + resized}


def tree_step(folder):
    """Figures of the tree session: the builder's own and the tree before repair"""
    path = folder / "logs" / "4_1_cts.log"
    figures, text = read_figures(path)
    match = re.search(r"CTS-0901\]\s+Latency ([0-9.]+) - ([0-9.]+) ps, skew ([0-9.]+) ps, "
                      r"largest slew at a register ([0-9.]+) ps, wire (\d+) um", text)
    if not match:
        raise Missing(f"no CTS-0901 line in {path}")
    builder = dict(zip(("latency_min_ps", "latency_max_ps", "skew_ps", "register_slew_ps", "wire_um"),
                       map(float, match.groups())))
    used = re.search(r"Cells used:\n((?:[ \t]+\S+: \d+\n)+)", text)
    if not used:
        raise Missing(f"no cells used in {path}")
    builder["cells_used"] = {name: int(count) for name, count in re.findall(r"(\S+): (\d+)", used.group(1))}
    before = {key: need(figures, f"tree.{key}", path)
              for key in ("clock_cells", "clock_cell_area_um2", "clock_nets", "clock_sinks", "clock_pin_cap_ff",
                          "clock_wire_cap_ff", "cell_area_um2", "cells", "hold_buffers", "max_slew_violations",
                          "max_cap_violations", "max_fanout_violations")}
    for scene, corner in (("slow", "ss"), ("fast", "ff")):
        before[f"{corner}_setup_wns_ps"] = need(figures, f"tree.{scene}.setup_wns_ps", path)
        before[f"{corner}_hold_whs_ps"] = need(figures, f"tree.{scene}.hold_whs_ps", path)
        for key in ("latency_max_ps", "spread_ps"):
            before[f"{corner}_{key}"] = need(figures, f"tree.{scene}.{key}", path)
    result = {"builder": builder, "before_repair": before}
    if "tree swapped, repair left out" in text:
        result["repair"] = "left out: the tree was swapped on the release's repaired tree stage"
        return result
    result["hold_buffers_added_by_repair"] = need(figures, "repaired.hold_buffers", path) - before["hold_buffers"]
    result["area_added_by_repair_um2"] = round(need(figures, "repaired.cell_area_um2", path)
                                               - before["cell_area_um2"], 3)
    return result


def stage_figures(folder, stage):
    """Timing, clock network and power of one stage (cts or routed) of a variant"""
    result = {}
    for mode in MODES:
        path = folder / "logs" / f"{stage}_measure_{mode}.log"
        figures, _ = read_figures(path)
        entry = {"parasitics": need(figures, "parasitics", path)}
        for scene, corner in (("slow", "ss"), ("fast", "ff")):
            entry[f"{corner}_setup_wns_ps"] = need(figures, f"{mode}.{scene}.setup_wns_ps", path)
            entry[f"{corner}_hold_whs_ps"] = need(figures, f"{mode}.{scene}.hold_whs_ps", path)
        for key in ("max_slew_violations", "max_cap_violations", "max_fanout_violations"):
            entry[key] = need(figures, f"{mode}.{key}", path)
        for scene, corner in (("slow", "ss"), ("fast", "ff")):
            for key in ("latency_min_ps", "latency_max_ps", "latency_mean_ps", "spread_ps", "spread_ps_derated",
                        "register_latency_min_ps", "register_latency_max_ps", "register_spread_ps",
                        "setup_skew_ps", "hold_skew_ps"):
                entry[f"{corner}_{key}"] = need(figures, f"{stage}.{mode}.{scene}.{key}", path)
        result[mode] = entry
        if mode == "func":
            keys = ["cell_area_um2", "cells", "hold_buffers", "hold_buffer_area_um2", "clock_cells",
                    "clock_cell_area_um2", "clock_gates", "clock_nets", "clock_sinks", "clock_pin_cap_ff",
                    "clock_wire_cap_ff", "clock_nets_without_loads"]
            if stage == "routed":
                keys.append("clock_wire_um")
            for key in keys:
                result[key] = need(figures, f"{stage}.{key}", path)
            result["clock_masters"] = {key.rsplit(".", 1)[1]: int(value) for key, value in figures.items()
                                       if key.startswith(f"{stage}.clock_master.")}
    result["parasitics"] = result["func"]["parasitics"]
    result["power"] = power_figures(folder / "logs" / f"{stage}_power.log")
    return result


def power_figures(path, loader="tree"):
    figures, _ = read_figures(path)
    result = {"parasitics": need(figures, "parasitics", path)}
    for group in ("total", "clock", "sequential", "combinational", "macro"):
        result[group] = {kind: need(figures, f"power.{loader}.{group}.{kind}_mw", path)
                         for kind in ("internal", "switching", "leakage", "total")}
    result["standard_cells_mw"] = round(result["total"]["total"] - result["macro"]["total"], 5)
    result["tree_cells_mw"] = need(figures, f"power.{loader}.tree_cells.total_mw", path)
    result["clock_gates_mw"] = need(figures, f"power.{loader}.tree_gates.total_mw", path)
    result["clock_pin_slew_tt_ps"] = need(figures, "typical.clock_pin_slew_ps", path)
    if loader == "tree":
        result["activity"] = {key: need(figures, f"activity.{key}", path)
                              for key in ("annotated", "tree", "missing", "unused")}
        result["propagated_drivers"] = {
            "count": need(figures, f"power.{loader}.propagated_drivers.count", path),
            "total_mw": need(figures, f"power.{loader}.propagated_drivers.total_mw", path)}
    return result


def check_timing(level, reference, variant, stage, reference_folder, variant_folder):
    """Hold a variant to the margins against a reference of the same stage"""
    margin = HOLD_MARGIN_PS[level]
    reasons = []
    detail = {}
    for mode in MODES:
        before, after = reference[mode], variant[mode]
        floors = {"ss_setup_wns_ps": min(before["ss_setup_wns_ps"], SETUP_FLOOR_PS),
                  "ff_hold_whs_ps": min(before["ff_hold_whs_ps"], margin),
                  "ss_hold_whs_ps": min(before["ss_hold_whs_ps"], margin)}
        for key, floor in floors.items():
            if after[key] < floor:
                reasons.append(f"{mode}: {key} {after[key]:.2f} under {floor:.2f}")
        for key in ("max_slew_violations", "max_cap_violations", "max_fanout_violations"):
            if after[key] > before[key]:
                reasons.append(f"{mode}: {key} {after[key]:.0f} against {before[key]:.0f}")
        ends = {}
        for scene, check, limit in (("slow", "max", SETUP_FLOOR_PS), ("slow", "min", margin), ("fast", "min", margin)):
            name = f"ends_{stage}_{mode}_{scene}_{check}.txt"
            old = read_ends(reference_folder / "reports" / name)
            new = read_ends(variant_folder / "reports" / name)
            ends[f"{scene}_{check}_under_{limit:g}ps"] = {"before": sum(slack < limit for slack in old.values()),
                                                         "after": sum(slack < limit for slack in new.values())}
        detail[mode] = {"floors_ps": floors, "ends": ends}
    return {"pass": not reasons, "reasons": reasons, "detail": detail}


def check_clock(level, figures, builder=None):
    """Hold the tree to the clock limits, and note the flow's own skew bound apart

    Skew is the spread of the registers' own arrivals, without derates, which
    at the top leaves out the divider and cfg_clk registers of the early branches.
    """
    reasons = []
    result = {}
    for mode in MODES:
        entry = figures[mode]
        if entry["ss_latency_max_ps"] > INSERTION_LIMIT_PS:
            reasons.append(f"{mode}: insertion {entry['ss_latency_max_ps']} ps over {INSERTION_LIMIT_PS:g}")
        for corner in ("ss", "ff"):
            spread = entry[f"{corner}_register_spread_ps"]
            if spread > SKEW_LIMIT_PS:
                reasons.append(f"{mode}: {corner} skew {spread} ps over {SKEW_LIMIT_PS:g}")
    result["pass"] = not reasons
    result["reasons"] = reasons
    if builder:
        result["builder_skew_ps"] = builder["skew_ps"]
        result["within_flow_skew_bound"] = builder["skew_ps"] <= FLOW_SKEW_BOUND_PS[level]
    return result


def level_power(level, power):
    return power["total"]["total"] if level == "qpa_tile" else power["standard_cells_mw"]


def saving(level, reference, variant):
    before = level_power(level, reference)
    after = level_power(level, variant)
    delta = before - after
    copies = TILE_COPIES if level == "qpa_tile" else 1
    return {"before_mw": round(before, 5), "after_mw": round(after, 5), "saving_mw": round(delta, 5),
            "clock_group_mw": round(reference["clock"]["total"] - variant["clock"]["total"], 5),
            "tree_cells_mw": round(reference["tree_cells_mw"] - variant["tree_cells_mw"], 5),
            "sequential_mw": round(reference["sequential"]["total"] - variant["sequential"]["total"], 5),
            "combinational_mw": round(reference["combinational"]["total"] - variant["combinational"]["total"], 5),
            "share_of_level": round(delta / LEVEL_POWER_MW[level], 5),
            "array_mw": round(delta * copies, 4),
            "share_of_array": round(delta * copies / ARRAY_POWER_MW, 5)}


def compare(level, stage, reference_name, reference, reference_folder, name, entry, folder, defs):
    result = {"against": reference_name,
              "saving": saving(level, reference["power"], entry["power"]),
              "timing": check_timing(level, reference, entry, stage, reference_folder, folder),
              "cell_area_um2": {"before": reference["cell_area_um2"], "after": entry["cell_area_um2"]},
              "clock_cell_area_um2": {"before": reference["clock_cell_area_um2"],
                                      "after": entry["clock_cell_area_um2"]},
              "hold_buffers": {"before": reference["hold_buffers"], "after": entry["hold_buffers"]}}
    result["placement"] = compare_placements(defs[(reference_name, stage)], defs[(name, stage)])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--routed", nargs="*", default=[])
    parser.add_argument("--swapped", nargs="*", default=[])
    parser.add_argument("--baseline", default="base")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    level = arguments.level
    root = Path(arguments.folder)
    stage_def = {"cts": "4_1_cts.def", "routed": "6_final.def"}
    try:
        progress(f"reading the release of {level}")
        release = {"cts": stage_figures(root / "release", "cts"),
                   "routed": stage_figures(root / "release", "routed")}
        release["routed"]["power_table"] = power_figures(root / "release" / "logs" / "routed_power_table.log", "table")
        release["cts"]["clock_check"] = check_clock(level, release["cts"])
        release["routed"]["clock_check"] = check_clock(level, release["routed"])
        defs = {("release", stage): read_placement(root / "release" / file) for stage, file in stage_def.items()}

        variants = {}
        for name in arguments.variants + arguments.swapped:
            folder = root / name
            progress(f"reading {name}")
            entry = {"vehicle": VEHICLE, "tree_step": tree_step(folder), "cts": stage_figures(folder, "cts")}
            entry["cts"]["clock_check"] = check_clock(level, entry["cts"], entry["tree_step"]["builder"])
            entry["run_time_s"] = {"tree_and_repair": read_seconds(folder, ["4_1_cts"])}
            defs[(name, "cts")] = read_placement(folder / stage_def["cts"])
            if name in arguments.routed:
                entry["routed"] = stage_figures(folder, "routed")
                entry["routed"]["clock_check"] = check_clock(level, entry["routed"])
                entry["run_time_s"]["routing"] = read_seconds(folder, ["5_1_global_route", "5_2_detail_route",
                                                                       "6_final"])
                defs[(name, "routed")] = read_placement(folder / stage_def["routed"])
            variants[name] = entry
        swap_baseline = "swap_" + arguments.baseline
        for needed, names in ((arguments.baseline, arguments.variants), (swap_baseline, arguments.swapped)):
            if names and needed not in names:
                raise Missing(f"the baseline {needed} is not among {' '.join(names)}")

        # Compare at the tree stage with the base tree, and after routing with the release and the base
        base = variants.get(arguments.baseline)
        for name, entry in variants.items():
            reference = swap_baseline if name in arguments.swapped else arguments.baseline
            entry["cts"]["against_base"] = compare(level, "cts", reference, variants[reference]["cts"],
                                                   root / reference, name, entry["cts"], root / name, defs)
            if name in arguments.swapped:
                entry["vehicle"] = VEHICLE + "; figures of the tree alone on the release's data path, unrepaired"
            if "routed" in entry:
                entry["routed"]["against_release"] = compare(level, "routed", "release", release["routed"],
                                                             root / "release", name, entry["routed"], root / name,
                                                             defs)
                if base and "routed" in base:
                    entry["routed"]["against_base"] = compare(level, "routed", arguments.baseline, base["routed"],
                                                              root / arguments.baseline, name, entry["routed"],
                                                              root / name, defs)
    except Missing as error:
        print(f"clock tree results: {error}", file=sys.stderr)
        return 1

    # Compare the base tree and the release, which must agree
    calibration = {}
    if base:
        for stage in ("cts", "routed"):
            if stage in base:
                calibration[stage] = {"placement": compare_placements(defs[("release", stage)],
                                                                      defs[(arguments.baseline, stage)]),
                                      "saving": saving(level, release[stage]["power"], base[stage]["power"])}

    result = {"level": level, "measure": "clock tree variants", "baseline": arguments.baseline,
              "calibration_base_against_release": calibration,
              "level_power_mw": LEVEL_POWER_MW[level], "array_power_mw": ARRAY_POWER_MW,
              "power_counted": "whole tile" if level == "qpa_tile" else "top standard cells (total less macros)",
              "cts_parasitics": "estimated from placement, an estimate",
              "routed_parasitics": "extracted after routing",
              "release": release, "variants": variants}
    Path(arguments.output).write_text(json.dumps(result, indent=2) + "\n")

    # Print the comparison, at the tree stage against its base and after routing against the release
    print(f"{'variant':22} {'bufs':>4} {'area':>6} {'SSins':>6} {'SSskw':>5} {'FFskw':>5} {'bskw':>5} "
          f"{'setup':>6} {'hFF':>6} {'hSS':>6} {'hbuf':>5} {'slew':>5} {'level':>7} {'saving':>7} "
          f"{'clock':>7} {'seq':>7} {'comb':>7}  timing limits")
    rows = [(name, "cts", entry["cts"], entry["cts"]["against_base"]) for name, entry in variants.items()]
    rows += [(name, "routed", entry["routed"], entry["routed"]["against_release"])
             for name, entry in variants.items() if "routed" in entry]
    for name, stage, figures, against in rows:
        func = figures["func"]
        builder = variants[name]["tree_step"]["builder"]["skew_ps"] if stage == "cts" else float("nan")
        hold_ss = min(figures[mode]["ss_hold_whs_ps"] for mode in MODES)
        hold_ff = min(figures[mode]["ff_hold_whs_ps"] for mode in MODES)
        setup = min(figures[mode]["ss_setup_wns_ps"] for mode in MODES)
        delta = against["saving"]
        print(f"{name + ' ' + stage:22} {figures['clock_cells']:4.0f} {figures['clock_cell_area_um2']:6.2f} "
              f"{func['ss_latency_max_ps']:6.1f} {func['ss_register_spread_ps']:5.1f} {func['ff_register_spread_ps']:5.1f} "
              f"{builder:5.1f} {setup:6.2f} {hold_ff:6.2f} {hold_ss:6.2f} {figures['hold_buffers']:5.0f} "
              f"{figures['power']['clock_pin_slew_tt_ps']:5.1f} {level_power(level, figures['power']):7.4f} "
              f"{delta['saving_mw']:7.4f} {delta['clock_group_mw']:7.4f} {delta['sequential_mw']:7.4f} "
              f"{delta['combinational_mw']:7.4f}  {against['timing']['pass']!s:6} {figures['clock_check']['pass']}")
    progress(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
