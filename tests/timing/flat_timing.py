#!/usr/bin/env python3
# Flat timing across the tiles and the top

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
LEVELS = ("qpa_tile", "qpa_array")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# Parasitics that a routed array is timed with, sign-off's first
# Sign-off extracts each run's layout into parasitics/SS.spef and FF.spef,
# and the flow's final stage writes 6_final.spef beside the database.
SOURCES = ("signoff", "flow")
SOURCE_LABELS = {"signoff": "sign-off parasitics", "flow": "flow extraction",
                 "estimate": "placement estimate"}
GROUPS = ("all", "between_tiles", "top_to_tiles", "tiles_to_top", "stream_inputs", "stream_outputs")
GROUP_LABELS = {"all": "all paths", "between_tiles": "tile to tile", "top_to_tiles": "top to tiles",
                "tiles_to_top": "tiles to top", "stream_inputs": "from the stream inputs",
                "stream_outputs": "to the stream outputs"}

# Clock targets of the specification, in ps
INSERTION_MAX = {"core_clk": 650.0, "cfg_clk": 765.0}
SKEW_MAX = 120.0


def level_database(level, given, build):
    """The given database, else the final one unless the placed one is newer."""
    if given:
        return Path(given)
    final = build / level / "6_final.odb"
    placed = build / level / "3_4_detail_place.odb"
    if final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    if placed.exists():
        return placed
    raise FileNotFoundError(f"no placed or final database of {level}")


def signoff_parasitics(database, corners, runs):
    """Sign-off's parasitics of a database at each corner, from the run named after its build folder."""
    run = database.resolve().parent.name
    folder = runs / run / "parasitics"
    return {corner: folder / f"{CORNER_NAMES[corner]}.spef" for corner in corners}


def flow_parasitics(database):
    """The flow's extraction beside a final database, unless the database was written after it."""
    spef = database.with_suffix(".spef")
    if database.name == "6_final.odb" and spef.exists() and spef.stat().st_mtime >= database.stat().st_mtime:
        return spef
    return None


def prepare_level(timer, level, database, work, corners, build, runs):
    """Write the level's netlist, and the parasitics that the flow left none of."""
    work.mkdir(parents=True, exist_ok=True)
    routed = database.name.startswith("6_final")
    flow_spef = flow_parasitics(database) if routed else None
    method = "estimate" if not routed else "flow" if flow_spef else "extract"

    # Redo only when the database or the method changed
    stamp = work / "stamp.txt"
    script = ROOT / "tests" / "timing" / "level_parasitics.tcl"
    wanted = f"{database.resolve()} {database.stat().st_mtime} {script.stat().st_mtime} {method}\n"
    netlist = work / "netlist.v"
    spef = work / "parasitics.spef"
    own_spef = method in ("estimate", "extract")
    if not (stamp.exists() and stamp.read_text() == wanted and netlist.exists() and (spef.exists() or not own_spef)):
        what = {"estimate": " and estimated parasitics", "extract": " and extracted parasitics"}.get(method, "")
        print(f"Writing the netlist{what} of {level} from {database}", flush=True)
        environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), CHECK_WORK=str(work),
                           CHECK_LEVEL=level, LEVEL_DB=str(database), PARASITICS=method if own_spef else "none",
                           TILE_VIEW=str(build / "qpa_tile" / "qpa_tile_slow.lib")
                           if level == "qpa_array" else "")
        log = work / "prepare.log"
        with open(log, "w") as handle:
            result = subprocess.run(f"{timer} tests/timing/level_parasitics.tcl", shell=True, cwd=ROOT,
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not netlist.exists() or (own_spef and not spef.exists()):
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("  | " + line for line in tail))
            raise RuntimeError(f"could not prepare {level}, see {log}")
        stamp.write_text(wanted)

    # Parasitics of each source at each corner
    sources = {}
    if routed:
        signoff = signoff_parasitics(database, corners, runs)
        if all(path.exists() for path in signoff.values()):
            sources["signoff"] = signoff
        sources["flow"] = {corner: flow_spef or spef for corner in corners}
    else:
        sources["estimate"] = {corner: spef for corner in corners}
    return {"netlist": netlist, "sources": sources, "routed": routed, "method": method, "database": database,
            "signoff": signoff_parasitics(database, corners, runs)}


def run_session(timer, source, corner, mode, levels, propagated, work, sdc):
    """Time the linked array with one source of parasitics at one corner and mode, and return its FLAT lines."""
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), CHECK_WORK=str(work),
                       CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_PROPAGATED="1" if propagated else "0",
                       CHECK_SOURCE=source, CHECK_SDC=str(sdc),
                       TILE_NETLIST=str(levels["qpa_tile"]["netlist"]),
                       TOP_NETLIST=str(levels["qpa_array"]["netlist"]),
                       TILE_SPEF=str(levels["qpa_tile"]["sources"][source][corner]),
                       TOP_SPEF=str(levels["qpa_array"]["sources"][source][corner]))
    log = work / f"flat_{source}_{corner}_{mode}.log"
    with open(log, "w") as handle:
        result = subprocess.run(f"{timer} tests/timing/flat_timing.tcl", shell=True, cwd=ROOT,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line.split()[1:] for line in log.read_text(errors="replace").splitlines()
             if line.startswith("FLAT ")]
    if result.returncode != 0 or not lines or lines[-1] != ["end"]:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        print("\n".join("  | " + line for line in tail))
        raise RuntimeError(f"the timer stopped with {result.returncode} before the end, see {log}")
    return lines, log


def judge(lines, source, corner, mode, propagated, result, period=None):
    """Turn one session's FLAT lines into verdicts, and return the slack of all paths at both edges."""
    where = f"{CORNER_NAMES[corner]} {mode}, {SOURCE_LABELS[source]}"
    slacks = {}
    insertion = {}
    periods = {}
    flops = None
    annotated = None
    for words in lines:
        if words[0] == "end":
            continue
        if words[0] == "period" and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[0] == "tiles" and len(words) == 2:
            print(f"  {words[1]} tiles linked")
        elif words[0] == "registers" and len(words) == 3:
            print(f"  {words[1]} registers in the top, {words[2]} in the tiles")
        elif words[0] in GROUPS and words[1] in ("max", "min") and len(words) in (3, 5):
            slacks[(words[0], words[1])] = words[2:]
        elif words[:2] == ["clock", "makers"]:
            makers = " ".join(words[2:]).strip("{}") or "none"
            print(f"  registers that make a clock, left out of the skew: {makers}")
        elif words[0] == "flops" and len(words) == 3:
            flops = (int(words[1]), int(words[2]))
        elif words[0] == "insertion" and len(words) == 7:
            insertion[words[1]] = (int(words[2]), float(words[3]), words[4], float(words[5]), words[6])
        elif words[0] == "annotated" and len(words) >= 3:
            annotated = (int(words[1]), int(words[2]), " ".join(words[3:]).strip("{}"))
        else:
            raise ValueError(f"unparsed timer line: FLAT {' '.join(words)}")
    print("  clock periods " + (", ".join(f"{name} {value:g} ps" for name, value in periods.items()) or "none"))

    # Clock period of the functional mode, where one is wanted
    if period is not None and mode == "func":
        found = periods.get("core_clk")
        result(found == period, f"core_clk period, {where}",
               f"{found:g} ps, wanted {period:g} ps" if found is not None else "no core_clk")

    # Parasitics on every driven net
    if annotated is None:
        result(False, f"parasitics read, {where}", "no count")
    else:
        drivers, loaded, first = annotated
        result(loaded == 0, f"parasitics read, {where}",
               f"{drivers} drivers without parasitics, {loaded} of them with a load"
               + (f", such as {first}" if loaded else ""))

    # Slack of each group
    for group in GROUPS:
        for delay, check in (("max", "setup"), ("min", "hold")):
            label = f"{check} {GROUP_LABELS[group]}, {where}"
            figures = slacks.get((group, delay))
            if figures is None:
                result(False, label, "no report")
            elif figures[0] == "none":
                result(False, label, "no paths found")
            else:
                slack = float(figures[0])
                result(slack >= 0, label, f"{slack:+.2f} ps from {figures[1]} to {figures[2]}")

    # Every flip-flop clocked
    if flops is None:
        result(False, f"clocked flip-flops, {where}", "no count")
    else:
        result(flops[1] == 0, f"clocked flip-flops, {where}",
               f"{flops[1]} of {flops[0]} flip-flops get no clock")

    # Insertion delay and skew in the functional mode
    worst = {delay: slacks.get(("all", delay)) for delay in ("max", "min")}
    if mode != "func":
        return worst
    if not propagated:
        result(False, f"clock insertion and skew, {where}",
               "not measured: the top has no clock tree yet, so clocks are ideal")
        return worst
    for clock, limit in INSERTION_MAX.items():
        if clock not in insertion:
            result(False, f"insertion delay of {clock}, {where}", "no flip-flops found on it")
            continue
        count, earliest, earliest_pin, latest, latest_pin = insertion[clock]
        result(latest <= limit, f"insertion delay of {clock}, {where}",
               f"{latest:.1f} ps at {latest_pin} over {count} flip-flops, limit {limit:.0f} ps")
        skew = latest - earliest
        result(skew <= SKEW_MAX, f"skew of {clock}, {where}",
               f"{skew:.1f} ps, from {earliest:.1f} ps at {earliest_pin}, limit {SKEW_MAX:.0f} ps")
    return worst


def summary(figures, sources):
    """Worst slack of all paths in each session, one column for each source of parasitics."""
    print("Worst slack of all paths in ps, by the parasitics that each figure was timed with")
    print(f"  {'':22s}" + "".join(f"{SOURCE_LABELS[source]:>24s}" for source in sources))
    for corner, mode, delay in sorted({key[1:] for key in figures}, key=lambda k: (k[2], k[0] != "slow", k[1])):
        check = "setup" if delay == "max" else "hold"
        cells = []
        for source in sources:
            worst = figures.get((source, corner, mode, delay))
            cells.append(f"{float(worst[0]):+.2f}" if worst and worst[0] != "none" else "none")
        print(f"  {check + ' ' + CORNER_NAMES[corner] + ' ' + mode:22s}" + "".join(f"{cell:>24s}" for cell in cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER"),
                        help="timer command line, to which the script's path is added")
    parser.add_argument("--tile-db", help="default: the tile's final database, or its placed one if newer")
    parser.add_argument("--top-db", help="default: the top's final database, or its placed one if newer")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_NAMES))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="folder that holds the levels qpa_tile and qpa_array, such as a release folder")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"),
                        help="folder of the sign-off runs, default build/signoff")
    parser.add_argument("--work", help="build folder, default build/checks/timing")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "qpa_array.sdc"),
                        help="constraints of the array, default constraints/qpa_array.sdc")
    parser.add_argument("--period", type=float,
                        help="core_clk period in ps that the constraints must give in the functional mode")
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build).absolute()
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / "timing"
    passed = failed = 0

    def result(ok, label, message):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {label}: {message}", flush=True)
        passed += ok
        failed += not ok

    try:
        if not args.timer:
            raise RuntimeError("no timer command (set CHECK_TIMER or --timer)")
        sdc = Path(args.sdc).resolve()
        if not sdc.is_file():
            raise FileNotFoundError(f"no constraints {args.sdc}")
        print(f"Constraints {os.path.relpath(sdc, ROOT)}", flush=True)

        # Prepare each level
        levels = {}
        for level in LEVELS:
            database = level_database(level, args.tile_db if level == "qpa_tile" else args.top_db, build)
            if not database.exists():
                raise FileNotFoundError(f"no database {database}")
            levels[level] = prepare_level(args.timer, level, database, work / level, args.corners, build,
                                          Path(args.signoff))
            state = "routed" if levels[level]["routed"] else "placed"
            wires = {"estimate": "wires estimated from the placement",
                     "extract": "wires extracted here from the routing, as the flow left none",
                     "flow": f"the flow's extraction {flow_parasitics(database)}"}[levels[level]["method"]]
            print(f"{level}: {state} database {database}, {wires}", flush=True)
            if "signoff" in levels[level]["sources"]:
                folder = levels[level]["sources"]["signoff"][args.corners[0]].parent
                print(f"  sign-off parasitics in {folder}", flush=True)
            elif levels[level]["routed"]:
                missing = [str(path) for path in levels[level]["signoff"].values() if not path.exists()]
                print(f"  no sign-off parasitics: {', '.join(missing)} missing", flush=True)
        propagated = all(levels[level]["routed"] for level in LEVELS)
        if not propagated:
            print("Estimates: a level is only placed, so clocks are ideal and slack is an estimate")

        # Take each source of parasitics that both levels have
        # With a placed level the run is an estimate, and a routed level
        # takes part in it with the flow's extraction.
        if propagated:
            sources = [source for source in SOURCES if all(source in levels[level]["sources"] for level in LEVELS)]
            if "signoff" not in sources:
                print("No sign-off parasitics of both levels, so the array is timed with the flow's extraction"
                      " alone", flush=True)
        else:
            sources = ["estimate"]
            for level in LEVELS:
                levels[level]["sources"].setdefault("estimate", levels[level]["sources"].get("flow"))

        # Time each source, corner and mode in a session of its own
        figures = {}
        for source in sources:
            for corner in args.corners:
                for mode in args.modes:
                    print(f"Timing {CORNER_NAMES[corner]} {mode} with the {SOURCE_LABELS[source]}", flush=True)
                    session_started = time.time()
                    try:
                        lines, log = run_session(args.timer, source, corner, mode, levels, propagated, work, sdc)
                        print(f"  paths in {log} ({time.time() - session_started:.0f} s)", flush=True)
                        worst = judge(lines, source, corner, mode, propagated, result, args.period)
                        for delay, figure in worst.items():
                            figures[(source, corner, mode, delay)] = figure
                    except Exception as error:
                        result(False, f"timing {CORNER_NAMES[corner]} {mode}, {SOURCE_LABELS[source]}", str(error))
        summary(figures, sources)
    except Exception as error:
        result(False, "flat timing", str(error))

    print(f"Finished in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
