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
GROUPS = ("all", "between_tiles", "top_to_tiles", "tiles_to_top")
GROUP_LABELS = {"all": "all paths", "between_tiles": "tile to tile", "top_to_tiles": "top to tiles",
                "tiles_to_top": "tiles to top"}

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


def prepare_level(timer, level, database, work, corners, build):
    """Write the level's netlist and its parasitics, estimated or extracted."""
    work.mkdir(parents=True, exist_ok=True)
    routed = database.name.startswith("6_final")
    # A sign-off run is named after the build folder of its database (qpa_array_eco for the ECO)
    run = database.resolve().parent.name
    signoff_spefs = {c: ROOT / "build" / "signoff" / run / "parasitics" / f"{c}.spef" for c in corners}
    if routed and all(p.exists() for p in signoff_spefs.values()):
        method = "signoff"
    else:
        method = "extract" if routed else "estimate"

    # Redo only when the database or the method changed
    stamp = work / "stamp.txt"
    script = ROOT / "tests" / "timing" / "level_parasitics.tcl"
    wanted = f"{database.resolve()} {database.stat().st_mtime} {script.stat().st_mtime} {method}\n"
    netlist = work / "netlist.v"
    spef = work / "parasitics.spef"
    if not (stamp.exists() and stamp.read_text() == wanted and netlist.exists()
            and (method == "signoff" or spef.exists())):
        print(f"Writing the netlist and {'estimated' if method == 'estimate' else 'extracted'}"
              f" parasitics of {level} from {database}", flush=True)
        environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), CHECK_WORK=str(work),
                           CHECK_LEVEL=level, LEVEL_DB=str(database), PARASITICS="none" if method == "signoff" else method,
                           TILE_VIEW=str(build / "qpa_tile" / "qpa_tile_slow.lib")
                           if level == "qpa_array" else "")
        log = work / "prepare.log"
        with open(log, "w") as handle:
            result = subprocess.run(f"{timer} tests/timing/level_parasitics.tcl", shell=True, cwd=ROOT,
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not netlist.exists() or (method != "signoff" and not spef.exists()):
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("  | " + line for line in tail))
            raise RuntimeError(f"could not prepare {level}, see {log}")
        stamp.write_text(wanted)
    spefs = signoff_spefs if method == "signoff" else {c: spef for c in corners}
    return {"netlist": netlist, "spefs": spefs, "routed": routed, "method": method, "database": database}


def run_session(timer, corner, mode, levels, propagated, work):
    """Time the linked array at one corner and mode, and return its FLAT lines."""
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), CHECK_WORK=str(work),
                       CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_PROPAGATED="1" if propagated else "0",
                       TILE_NETLIST=str(levels["qpa_tile"]["netlist"]),
                       TOP_NETLIST=str(levels["qpa_array"]["netlist"]),
                       TILE_SPEF=str(levels["qpa_tile"]["spefs"][corner]),
                       TOP_SPEF=str(levels["qpa_array"]["spefs"][corner]))
    log = work / f"flat_{corner}_{mode}.log"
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


def judge(lines, corner, mode, propagated, result):
    """Turn one session's FLAT lines into verdicts."""
    where = f"{CORNER_NAMES[corner]} {mode}"
    slacks = {}
    insertion = {}
    flops = None
    for words in lines:
        if words[0] == "end":
            continue
        if words[0] == "tiles" and len(words) == 2:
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
        else:
            raise ValueError(f"unparsed timer line: FLAT {' '.join(words)}")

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
    if mode != "func":
        return
    if not propagated:
        result(False, f"clock insertion and skew, {where}",
               "not measured: the top has no clock tree yet, so clocks are ideal")
        return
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
    parser.add_argument("--work", help="build folder, default build/checks/timing")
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

        # Prepare each level
        levels = {}
        for level in LEVELS:
            database = level_database(level, args.tile_db if level == "qpa_tile" else args.top_db, build)
            if not database.exists():
                raise FileNotFoundError(f"no database {database}")
            levels[level] = prepare_level(args.timer, level, database, work / level, args.corners, build)
            state = "routed" if levels[level]["routed"] else "placed"
            wires = {"estimate": "wires estimated from the placement",
                     "extract": "wires extracted from the routing",
                     "signoff": "sign-off's extracted parasitics"}[levels[level]["method"]]
            print(f"{level}: {state} database {database}, {wires}", flush=True)
        propagated = all(levels[level]["routed"] for level in LEVELS)
        if not propagated:
            print("Estimates: a level is only placed, so clocks are ideal and slack is an estimate")

        # Time each corner and mode in a session of its own
        for corner in args.corners:
            for mode in args.modes:
                print(f"Timing {CORNER_NAMES[corner]} {mode}", flush=True)
                session_started = time.time()
                try:
                    lines, log = run_session(args.timer, corner, mode, levels, propagated, work)
                    print(f"  paths in {log} ({time.time() - session_started:.0f} s)", flush=True)
                    judge(lines, corner, mode, propagated, result)
                except Exception as error:
                    result(False, f"timing {CORNER_NAMES[corner]} {mode}", str(error))
    except Exception as error:
        result(False, "flat timing", str(error))

    print(f"Finished in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
