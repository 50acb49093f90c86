#!/usr/bin/env python3
"""Clock gating estimate"""

import argparse
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

GATE_MASTER = "ICGx1_ASAP7_75t_R"
GATE_AREA_UM2 = 0.26244
MIN_BITS = 8


def fail(message):
    print(f"gating estimate: error: {message}", flush=True)
    sys.exit(1)


def read_table(path, columns):
    if not path.exists():
        fail(f"missing {path}")
    rows = []
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"empty {path}")
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"no column {column} in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line!r}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_power(path):
    power = {}
    for row in read_table(path, ["instance", "internal", "switching", "leakage"]):
        name = row["instance"].replace("\\", "")
        power[name] = tuple(float(row[key]) for key in ("internal", "switching", "leakage"))
    return power


def register_instances(path):
    """Netlist instances of each register stem, from the synthesis register list."""
    if not path.exists():
        fail(f"missing {path}")
    stems = defaultdict(list)
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"unparsed line in {path}: {line!r}")
        source, fate, instance = fields[0], fields[1], fields[2]
        if fate != "kept":
            continue
        stem = source.rsplit("[", 1)[0] if source.endswith("]") else source
        stems[stem].append(instance)
    return stems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gating", required=True, type=Path)
    parser.add_argument("--registers", required=True, type=Path)
    parser.add_argument("--raw", required=True, type=Path)
    parser.add_argument("--gate-raw", required=True, type=Path,
                        help="report folder of a level that has clock gates, for their power")
    parser.add_argument("--level-mw", required=True, type=float)
    parser.add_argument("--array-mw", required=True, type=float)
    parser.add_argument("--copies", type=int, default=1)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    # Read the inputs
    if not args.gating.exists():
        fail(f"missing {args.gating}")
    gating = json.loads(args.gating.read_text())
    stems = register_instances(args.registers)
    clock_only = read_power(args.raw / "power_clock_only.tsv")
    workload = read_power(args.raw / "power_workload.tsv")
    print(f"{args.level}: {len(gating['groups'])} free-running groups, "
          f"{len(clock_only)} instances in the clock-only analysis", flush=True)

    # Power of one clock gate on the workload
    gate_cells = [row["instance"].replace("\\", "")
                  for row in read_table(args.gate_raw / "cells.tsv", ["instance", "master", "clock_gate"])
                  if row["clock_gate"] == "1"]
    gate_power = read_power(args.gate_raw / "power_workload.tsv")
    if not gate_cells:
        fail(f"no clock gate in {args.gate_raw / 'cells.tsv'}")
    gate_mw = sum(sum(gate_power[name]) for name in gate_cells) / len(gate_cells) * 1e3

    # Share of each leaf clock buffer and net that one register pin takes
    # A leaf behind a new gate stops with its registers, so its driver's
    # internal and switching power count.
    pins = read_table(args.raw / "pins.tsv", ["instance", "pin", "direction", "net", "register_clock"])
    drivers = {}
    sinks = defaultdict(int)
    register_net = {}
    for row in pins:
        name = row["instance"].replace("\\", "")
        if row["direction"] == "output":
            drivers[row["net"]] = name
        elif row["register_clock"] == "1":
            sinks[row["net"]] += 1
            register_net[name] = row["net"]
    print(f"mean clock gate power {gate_mw * 1e3:.2f} uW over {len(gate_cells)} gates", flush=True)

    # Saving of each group
    rows = []
    for group in gating["groups"]:
        instances = stems.get(group["stem"])
        if not instances:
            fail(f"no instances for {group['stem']} in {args.registers}")
        missing = [name for name in instances if name not in clock_only]
        if missing:
            fail(f"{len(missing)} registers of {group['stem']} not in the power analysis, such as {missing[0]}")
        pins_mw = sum(clock_only[name][0] for name in instances) * 1e3
        leaf_mw = 0.0
        for name in instances:
            net = register_net.get(name)
            if net is None or net not in drivers:
                fail(f"no clock net with a driver for {name}")
            internal, switching, _ = workload[drivers[net]]
            leaf_mw += (internal + switching) / sinks[net] * 1e3
        total_mw = sum(sum(workload[name]) for name in instances) * 1e3
        held = group["held_fraction"]
        gates = math.ceil(group["bits"] / 128) if group["bits"] >= MIN_BITS else 0
        saving = (pins_mw + leaf_mw) * held - gates * gate_mw if gates else 0.0
        rows.append({
            "stem": group["stem"],
            "bits": group["bits"],
            "held_fraction": held,
            "clock_pin_mw": pins_mw,
            "leaf_net_mw": leaf_mw,
            "register_mw": total_mw,
            "gates": gates,
            "gate_mw": gates * gate_mw,
            "saving_mw": saving,
        })

    # Keep the groups where a gate pays
    chosen = [row for row in rows if row["gates"] and row["saving_mw"] > 0]
    saving = sum(row["saving_mw"] for row in chosen)
    gates = sum(row["gates"] for row in chosen)
    summary = {
        "level": args.level,
        "gate_master": GATE_MASTER,
        "mean_gate_mw": gate_mw,
        "groups": rows,
        "chosen_groups": len(chosen),
        "gated_bits": sum(row["bits"] for row in chosen),
        "gates_added": gates,
        "area_added_um2": gates * GATE_AREA_UM2,
        "clock_pin_mw_all": sum(row["clock_pin_mw"] for row in rows),
        "saving_mw": saving,
        "saving_share_of_level": saving / args.level_mw,
        "saving_share_of_array": saving * args.copies / args.array_mw,
        "copies": args.copies,
    }
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(summary, indent=1) + "\n")

    # Write the table
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Register",
        "     - Bits",
        "     - Held",
        "     - Clock pins (mW)",
        "     - Leaf buffers and nets (mW)",
        "     - Gates",
        "     - Saving (mW)",
    ]
    for row in sorted(rows, key=lambda row: -row["saving_mw"]):
        if not row["gates"]:
            continue
        lines += [
            f"   * - ``{row['stem']}``",
            f"     - {row['bits']}",
            f"     - {row['held_fraction']:.1%}",
            f"     - {row['clock_pin_mw']:.4f}",
            f"     - {row['leaf_net_mw']:.4f}",
            f"     - {row['gates']}",
            f"     - {row['saving_mw']:.4f}",
        ]
    args.table.write_text("\n".join(lines) + "\n")
    print(f"{len(chosen)} groups of {summary['gated_bits']} bits gain from a gate: {gates} gates, "
          f"{saving:.3f} mW ({summary['saving_share_of_level']:.2%} of the level, "
          f"{summary['saving_share_of_array']:.2%} of the array)", flush=True)
    print(f"wrote {args.json} and {args.table}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
