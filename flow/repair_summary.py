#!/usr/bin/env python3
# Placement repair tables

import argparse
import collections
import csv
import re
import sys

KINDS = ["scan enable", "gate test enable", "gate enable", "clock", "data"]
LIMITS = ["slew", "capacitance", "fanout", "margin"]


class Run:
    """One run of flow/repair_report.tcl: its table and its log."""

    def __init__(self, label, folder):
        self.label = label
        self.rows = []
        with open(f"{folder}/repair.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                self.rows.append(row)
        if not self.rows:
            raise ValueError(f"{folder}/repair.tsv has no rows")
        log = open(f"{folder}/repair.log").read()
        self.slacks = [float(value) for value in re.findall(r"^worst slack max (\S+)", log, re.M)]
        cells = re.findall(r"^Cells (\d+):", log, re.M)
        usage = re.search(r"^Placed utilization ([\d.]+)% \(([\d.]+) of ([\d.]+) um2\)", log, re.M)
        spares = re.search(r"^Spare stand-in: (\d+) groups, (\d+) cells, ([\d.]+) um2", log, re.M)
        if len(self.slacks) != 2 or len(cells) != 2 or usage is None or "Wrote " not in log:
            raise ValueError(f"{folder}/repair.log is incomplete: the run stopped or its reports changed")
        self.cells = int(cells[-1])
        self.utilization = float(usage.group(1))
        self.cell_area = float(usage.group(2))
        self.spares = (int(spares.group(2)), float(spares.group(3))) if spares else (0, 0.0)
        counters = {}
        for name, pattern in (("inserted", r"RSZ-0040\] Inserted (\d+) buffers"),
                              ("removed", r"RSZ-0059\] Removed (\d+) buffers"),
                              ("unbuffered", r"RSZ-0026\] Removed (\d+) buffers")):
            found = re.search(pattern, log)
            counters[name] = int(found.group(1)) if found else 0
        self.counters = counters

    def count(self, step=None, action=None, cause=None, kind=None):
        return sum(1 for row in self.rows
                   if (step is None or row["step"] == step)
                   and (action is None or row["action"] == action)
                   and (cause is None or row["cause"] == cause)
                   and (kind is None or row["kind"] == kind))

    def resized(self):
        return sum(int(row["instance"]) for row in self.rows if row["action"] == "resized")

    def repeaters(self):
        """Buffers and inverters that the repair put in or took out, port buffers and rebuilt logic aside."""
        return [row for row in self.rows
                if row["action"] in ("inserted", "removed") and row["cause"] not in ("port", "rebuilt")]


def signed(value):
    return f"{value:+d}" if value else "0"


def cause_rows(runs):
    rows = [("Global placement's buffers taken out", [-r.count("unbuffer", "removed") for r in runs]),
            ("Input port buffers", [r.count("ports", "inserted") for r in runs])]
    for limit in LIMITS:
        rows.append((f"Design repair, {limit}", [r.count("design", "inserted", limit) for r in runs]))
    for kind in KINDS:
        rows.append((f"Setup repair, {kind} nets, inserted",
                     [r.count("timing", "inserted", "setup", kind) for r in runs]))
        rows.append((f"Setup repair, {kind} nets, removed",
                     [-r.count("timing", "removed", "setup", kind) for r in runs]))
    rows.append(("Hold buffers", [r.count("timing", "inserted", "hold") for r in runs]))
    rows.append(("Buffers and inverters, net",
                 [sum(1 if row["action"] == "inserted" else -1 for row in r.repeaters()) for r in runs]))
    rows = [(name, [signed(v) for v in values]) for name, values in rows if any(values)]
    rows.append(("Repair's counters, inserted and removed",
                 [f"{r.counters['inserted']} and {r.counters['removed']}" for r in runs]))
    rows.append(("Logic rebuilt, cells added and deleted",
                 [f"{r.count('timing', cause='rebuilt')} and {r.count('timing', 'deleted')}" for r in runs]))
    rows.append(("Cells resized", [str(r.resized()) for r in runs]))
    rows.append(("Stand-in spare cells", [f"{r.spares[0]} ({r.spares[1]:.1f} um2)" for r in runs]))
    rows.append(("Setup slack after repair and placed (ps)",
                 [f"{r.slacks[0]:+.2f} and {r.slacks[1]:+.2f}" for r in runs]))
    rows.append(("Cells after placement", [f"{r.cells:,}" for r in runs]))
    rows.append(("Placed utilization", [f"{r.utilization:.2f}% ({r.cell_area:,.0f} um2)" for r in runs]))
    return rows


def unit_rows(runs):
    totals = [collections.Counter() for _ in runs]
    for index, run in enumerate(runs):
        for row in run.repeaters():
            unit = row["unit"] or "none"
            totals[index][unit] += 1 if row["action"] == "inserted" else -1
    units = sorted(set().union(*totals), key=lambda u: -sum(abs(t[u]) for t in totals))
    return [(unit, [signed(t[unit]) for t in totals]) for unit in units if any(t[unit] for t in totals)]


def net_rows(run, count):
    inserted = collections.Counter()
    notes = {}
    for row in run.rows:
        if row["action"] == "inserted" and row["cause"] not in ("port", "hold") and row["net"]:
            inserted[row["net"]] += 1
            notes[row["net"]] = row
    return [(net, str(total), notes[net]["sinks"], notes[net]["kind"], notes[net]["unit"] or "none")
            for net, total in inserted.most_common(count)]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Tables of the placement repair by cause, unit and net")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a folder of flow/repair_report.tcl")
    parser.add_argument("--nets", type=int, default=5, help="nets with the most repeaters, for each run")
    parser.add_argument("--output", help="file for the tables, beside the standard output")
    args = parser.parse_args()

    runs = []
    for item in args.runs:
        label, _, folder = item.partition("=")
        if not folder:
            parser.error(f"'{item}' is not LABEL=FOLDER")
        print(f"Reading {folder}")
        try:
            runs.append(Run(label, folder))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {label}: {error}")
            return 1

    labels = [run.label for run in runs]
    text = table("Placement repair by cause", ["Step and cause"] + labels,
                 [[name] + values for name, values in cause_rows(runs)])
    text += "\n" + table("Net repeaters by unit", ["Unit"] + labels,
                         [[name] + values for name, values in unit_rows(runs)])
    for run in runs:
        text += "\n" + table(f"Nets with the most repeaters, {run.label}",
                             ["Net", "Repeaters", "Sinks", "Kind", "Unit"],
                             [list(row) for row in net_rows(run, args.nets)])
    print(text)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
        print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
