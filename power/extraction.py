#!/usr/bin/env python3
# Extraction comparison

import argparse
import json
import re
import sys
from pathlib import Path

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0}


def fail(message):
    print(f"extraction: error: {message}", flush=True)
    sys.exit(1)


def spef_totals(path):
    """Net count, total net capacitance in pF and coupling capacitors of a SPEF."""
    if not path.is_file():
        fail(f"missing {path}")
    scale = None
    nets = 0
    total = 0.0
    couplings = 0
    section = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * CAP_UNITS[words[2].upper()] / 1e-12
            elif line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                total += float(words[2])
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN", "*END")):
                section = None
            elif section == "cap" and len(line.split()) == 4:
                couplings += 1
    if scale is None:
        fail(f"{path} has no *C_UNIT line")
    if nets == 0:
        fail(f"{path} has no *D_NET section")
    return dict(file=str(path), nets=nets, total_pf=total * scale, coupling_capacitors=couplings)


def read_timing(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["scene", "check", "worst_slack_ps"]:
        fail(f"{path} has no header line")
    for line in lines[1:]:
        scene, check, slack = line.split("\t")
        rows[f"{check}_{scene}"] = float(slack)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def-file", required=True, type=Path)
    parser.add_argument("--database-spef", required=True, type=Path, help="the routed database's own SPEF")
    parser.add_argument("--layout-spef", required=True, type=Path)
    parser.add_argument("--open-spef", required=True, type=Path)
    parser.add_argument("--layout-timing", required=True, type=Path)
    parser.add_argument("--open-timing", required=True, type=Path)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    # Add up the net capacitance of each extraction
    extractions = {}
    for key, label, spef, timing in (
            ("layout", "layout tool, extract_parasitics on the DEF", args.layout_spef, args.layout_timing),
            ("open", "OpenROAD, extract_parasitics on the DEF", args.open_spef, args.open_timing)):
        entry = spef_totals(spef)
        entry.update(label=label, timing=read_timing(timing))
        extractions[key] = entry
        print(f"extraction: {label}: {entry['nets']} nets, {entry['total_pf']:.3f} pF, "
              f"setup at SS {entry['timing']['setup_func_slow']:+.2f} ps", flush=True)
    database = spef_totals(args.database_spef)
    print(f"extraction: routed database's SPEF: {database['nets']} nets, {database['total_pf']:.3f} pF", flush=True)

    # Compare them
    layout, open_tool = extractions["layout"], extractions["open"]
    if layout["nets"] != open_tool["nets"]:
        print(f"extraction: note: {layout['nets']} nets against {open_tool['nets']}", flush=True)
    ratio = layout["total_pf"] / open_tool["total_pf"]
    report = dict(level=args.level, def_file=str(args.def_file), rules="rcx_patterns.rules of the platform",
                  extractions=extractions, database_spef=database,
                  layout_over_open=ratio,
                  setup_difference_ps=layout["timing"]["setup_func_slow"] - open_tool["timing"]["setup_func_slow"])
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(report, indent=1) + "\n")

    # Write the table
    scenes = sorted(layout["timing"])
    lines = [f"Extractions of {args.level}", "=" * (15 + len(args.level)), "",
             f"Both extractions read {args.def_file} with the platform's rcx_patterns.rules. The timing is the "
             f"power measures' session (power/measures/vt_session.tcl) with each SPEF. The layout tool's "
             f"extraction has {ratio:.4f} times the net capacitance of OpenROAD's. The routed database's own "
             f"SPEF holds {database['total_pf']:.3f} pF on {database['nets']} nets.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Figure",
             f"     - {layout['label']}", f"     - {open_tool['label']}"]
    rows = [("Nets", layout["nets"], open_tool["nets"]),
            ("Net capacitance (pF)", f"{layout['total_pf']:.3f}", f"{open_tool['total_pf']:.3f}"),
            ("Coupling capacitors", layout["coupling_capacitors"], open_tool["coupling_capacitors"])]
    rows += [(re.sub(r"^(setup|hold)_(\w+)$", r"\1 \2 (ps)", key).replace("_", " "),
              f"{layout['timing'][key]:+.2f}", f"{open_tool['timing'][key]:+.2f}") for key in scenes]
    for name, first, second in rows:
        lines += [f"   * - {name}", f"     - {first}", f"     - {second}"]
    args.table.write_text("\n".join(lines) + "\n")
    print(f"extraction: layout tool over OpenROAD {ratio:.4f}, setup at SS "
          f"{report['setup_difference_ps']:+.2f} ps, wrote {args.json} and {args.table}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
