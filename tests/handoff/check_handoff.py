#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lef_view
import liberty_view
import pin_alignment
import port_arcs

ROOT = Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
LEVELS = ("qpa_tile", "qpa_array")
CORNERS = ("slow", "typical", "fast")
TECH_LEF = PLATFORM_DIR / "lef" / "asap7_tech_1x_201209.lef"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def result(self, ok, label, message):
        self.say(f"{'PASS' if ok else 'FAIL'} {label}: {message}")
        self.passed += ok
        self.failed += not ok

    def run(self, label, check):
        """Run one check that returns its problems and a summary."""
        try:
            problems, summary = check()
        except Exception as error:
            self.result(False, label, f"could not run: {error}")
            return
        shown = "; ".join(problems[:4]) + (f"; and {len(problems) - 4} more" if len(problems) > 4 else "")
        self.result(not problems, label, shown or summary)


def check_lef(timer, level, handoff, work):
    lef = handoff / level / f"{level}.lef"
    macros = lef_view.read_lef(lef)
    if list(macros) != [level]:
        return [f"macros {', '.join(macros) or 'none'} in {lef.name}, wanted {level}"], ""
    macro = macros[level]
    problems = []
    if macro.kind != "BLOCK":
        problems.append(f"CLASS {macro.kind}, not BLOCK")
    if level == "qpa_tile":
        found, summary = lef_view.check_tile(macro)
    else:
        found, summary = lef_view.check_array(macro)
    problems += found
    width, height, pins = lef_view.router_read(timer, TECH_LEF, lef, level, work)
    if abs(width - macro.size[0]) > 0.001 or abs(height - macro.size[1]) > 0.001 or pins != len(macro.pins):
        problems.append(f"the router read {width} x {height} um and {pins} pins,"
                        f" the file holds {macro.size[0]} x {macro.size[1]} um and {len(macro.pins)}")
    return problems, f"{macro.size[0]:g} x {macro.size[1]:g} um read by the router, {summary}"


def sram_figures(layouts, path):
    """List the figures that pass an SRAM, whose timing view is typical at every corner."""
    lines = ["Figures of the array's views that rest on the SRAMs' typical view", ""]
    for corner, (figures, extra) in layouts.items():
        through = sorted(f"{port} {kind} ({details[1]})" for (port, kind), (value, details) in figures.items()
                         if value is not None and len(details) > 1 and details[1] != "-")
        lines.append(f"{corner}: port arcs through an SRAM: {len(through)}")
        lines += [f"  {entry}" for entry in through]
        for delay, label in (("max", "setup"), ("min", "hold")):
            words = extra.get(f"inside_{delay}")
            if words:
                slack, memory, start, end = words
                lines.append(f"{corner}: worst {label} path inside, {slack} ps from {start} to {end},"
                             f" {'through ' + memory if memory != '-' else 'through no SRAM'}")
    path.write_text("\n".join(lines) + "\n")
    return sum(1 for line in lines if line.startswith("  "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="folder of the views to read back")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder that the views came from")
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"),
                        help="timer command line, to which the script's path is added")
    parser.add_argument("--work", help="folder for logs, default BUILD/handoff_logs/checks")
    parser.add_argument("--reports", help="folder for the reports, default HANDOFF/reports")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--sdc", default=str(port_arcs.SDC),
                        help="constraints that the routed top is timed with, default constraints/qpa_array.sdc")
    args = parser.parse_args()

    started = time.time()
    handoff = Path(args.handoff).resolve()
    build = Path(args.build).resolve()
    work = Path(args.work).resolve() if args.work else build / "handoff_logs" / "checks"
    reports = Path(args.reports).resolve() if args.reports else handoff / "reports"
    work.mkdir(parents=True, exist_ok=True)
    reports.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    tally.say(f"Reading back the views in {handoff}")
    if not args.timer:
        tally.result(False, "timer", "no timer command (set CHECK_TIMER or --timer)")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1

    # LEF abstracts
    for level in LEVELS:
        tally.run(f"LEF of {level}", lambda level=level: check_lef(args.timer, level, handoff, work))

    # Liberty views
    for level in LEVELS:
        for corner in args.corners:
            view = handoff / level / f"{level}_{corner}.lib"
            tally.run(f"Liberty of {level} at {corner}", lambda level=level, corner=corner, view=view:
                      liberty_view.check_view(args.timer, view, level, corner, handoff / level / f"{level}.v",
                                              PLATFORM_DIR, work))

    # Port arcs of the array against its own timing
    layouts = {}
    for corner in args.corners:
        def arcs(corner=corner):
            problems, summary, _, _ = port_arcs.check_corner(args.timer, handoff, build, corner, work, reports,
                                                             layout_cache=layouts, sdc=args.sdc)
            return problems, summary
        tally.say(f"Timing the array's ports at {corner}")
        tally.run(f"port arcs of qpa_array at {corner}", arcs)
    if layouts:
        count = sram_figures(layouts, reports / "sram_figures.txt")
        tally.say(f"Figures through an SRAM: {count}, listed in {reports / 'sram_figures.txt'}")

    # Pin alignment
    tally.say("Measuring the pin alignment")
    tally.run("pin alignment", lambda: pin_alignment.alignment(
        build / "qpa_array" / "6_final.def", handoff / "qpa_tile" / "qpa_tile.lef", reports / "pin_alignment.txt"))

    tally.say(f"Finished in {time.time() - started:.0f} s")
    tally.say(f"{tally.passed} passed, {tally.failed} failed")
    (reports / "read_back.txt").write_text("\n".join(tally.lines) + "\n")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
