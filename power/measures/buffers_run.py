#!/usr/bin/env python3
"""Buffer removal rounds"""

import argparse
import csv
import shutil
import subprocess
import sys
import time
from pathlib import Path

START = time.monotonic()
DEFAULT_FOLDER = "build/power/measures/buffers"
PIN_CORES = ""
# Settings passed on to every make call, such as START, OUTPUT and SETUP_GUARD
MAKE_SETTINGS = []
OUTPUT = None


def progress(text):
    print(f"buffers_run {time.monotonic() - START:7.1f} s: {text}", flush=True)


def make(level, *targets, check=True, label=None):
    command = ["make", "-f", "power/measures/buffers.mk", f"LEVEL={level}", *MAKE_SETTINGS, *targets]
    if PIN_CORES:
        command.insert(4, f"PIN_CORES={PIN_CORES}")
    progress("running " + " ".join(command[3:]))
    started = time.monotonic()
    result = subprocess.run(command)
    seconds = time.monotonic() - started
    with open(OUTPUT / "run_times.tsv", "a") as stream:
        stream.write(f"{label or '_'.join(targets)}\t{seconds:.1f}\n")
    progress(f"make {' '.join(targets)} took {seconds:.0f} s")
    if check and result.returncode != 0:
        sys.exit(f"buffers_run: make {' '.join(targets)} failed")
    return result.returncode == 0


def plain(name):
    return name.replace("\\", "")


def coupled_nets(spef):
    """Nets coupled to each net in a routed SPEF, by plain name."""
    names = {}
    pin_nets = {}
    couplings = []
    net = None
    section = None
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                section = None
                continue
            if net is None:
                if line.startswith(("*NAME_MAP", "*PORTS")):
                    section = line.split()[0]
                elif section == "*NAME_MAP" and line.startswith("*"):
                    key, _, name = line.strip().partition(" ")
                    if key[1:].isdigit():
                        names[key] = plain(name)
                continue
            if line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = line.split()[0]
                continue
            words = line.split()
            if section == "*CONN" and words[:1] in (["*I"], ["*P"]):
                pin_nets[words[1]] = net
            elif section == "*CAP" and len(words) == 4:
                couplings.append((net, words[1], words[2]))

    # A coupled node is a node of its own net or a pin of some net
    def node_net(node):
        if node in pin_nets:
            return pin_nets[node]
        return node.split(":")[0]

    neighbours = {}
    for net, first, second in couplings:
        for node in (first, second):
            other = node_net(node)
            if other != net:
                left, right = names.get(net, plain(net)), names.get(other, plain(other))
                neighbours.setdefault(left, set()).add(right)
                neighbours.setdefault(right, set()).add(left)
    if not neighbours:
        sys.exit(f"buffers_run: no couplings read from {spef}")
    return neighbours


def read_lines(path):
    if not path.exists():
        sys.exit(f"buffers_run: missing {path}")
    return [line for line in path.read_text().split("\n") if line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="qpa_tile")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--cores", default="", help="cores for the layout runs, such as 11,12")
    parser.add_argument("--start", help="folder of the routed copy to start from, instead of the release")
    parser.add_argument("--output", help="folder of the run, instead of " + DEFAULT_FOLDER + "/LEVEL")
    parser.add_argument("--threads", type=int, help="threads of each layout run, instead of the makefile's")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable for every step, such as SETUP_GUARD=0")
    args = parser.parse_args()
    global PIN_CORES, OUTPUT
    PIN_CORES = args.cores
    default_output = Path(DEFAULT_FOLDER) / args.level
    output = Path(args.output) if args.output else default_output
    OUTPUT = output
    if args.start:
        if not (Path(args.start) / "6_final.odb").exists():
            sys.exit(f"buffers_run: no 6_final.odb in {args.start}")
        MAKE_SETTINGS.append(f"START={args.start}")
    if args.output:
        MAKE_SETTINGS.append(f"OUTPUT={args.output}")
    if args.threads:
        MAKE_SETTINGS.append(f"LAYOUT_THREADS={args.threads}")
    for setting in args.set:
        if "=" not in setting:
            sys.exit(f"buffers_run: --set takes NAME=VALUE, not '{setting}'")
        MAKE_SETTINGS.append(setting)
    if MAKE_SETTINGS:
        progress("settings: " + " ".join(MAKE_SETTINGS))
    output.mkdir(parents=True, exist_ok=True)
    (output / "run_times.tsv").unlink(missing_ok=True)
    excluded_path = output / "excluded.tsv"
    excluded_path.unlink(missing_ok=True)
    make(args.level, "baseline")
    neighbours = coupled_nets(output / "base" / "6_final.spef")
    progress(f"read the couplings of {len(neighbours)} nets")

    # Screen, route and check until the routed copy passes
    # Each failed round leaves out the units whose nets lie on the failing
    # paths, or failing that the units whose nets couple to them, and the next
    # round screens again without them.
    for round_number in range(1, args.rounds + 1):
        progress(f"round {round_number}")
        (output / "trials.tsv").unlink(missing_ok=True)
        shutil.rmtree(output / "routed", ignore_errors=True)
        make(args.level, "screen", label=f"round{round_number}_screen")
        make(args.level, "route", label=f"round{round_number}_route")
        passed = make(args.level, "routed", check=False, label=f"round{round_number}_routed")
        for log in ["screen", "route", "routed"]:
            shutil.copy(output / "logs" / f"{log}.log", output / "logs" / f"{log}_round{round_number}.log")
        shutil.copy(output / "trials.tsv", output / "logs" / f"trials_round{round_number}.tsv")
        if passed:
            progress(f"round {round_number}: the routed copy passes")
            break

        excluded = {}
        if excluded_path.exists():
            for line in read_lines(excluded_path):
                fields = line.split("\t")
                if len(fields) != 2:
                    sys.exit(f"buffers_run: unreadable line '{line}' in {excluded_path}")
                excluded[fields[0]] = fields[1]
        unit_nets = {}
        with open(output / "routed" / "unit_nets.tsv") as stream:
            for row in csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE):
                if len(row) != 3:
                    sys.exit(f"buffers_run: unreadable row {row} in unit_nets.tsv")
                unit, final, touched = row
                unit_nets[unit] = {plain(final)} | {plain(net) for net in touched.split(",")}
        culprits = {plain(net) for net in read_lines(output / "routed" / "culprit_nets.txt")}
        new = [unit for unit, nets in unit_nets.items() if nets & culprits and unit not in excluded]
        if not new:
            routed_neighbours = coupled_nets(output / "routed" / "6_final.spef")
            culprits |= {other for net in list(culprits)
                         for other in neighbours.get(net, set()) | routed_neighbours.get(net, set())}
            new = [unit for unit, nets in unit_nets.items() if nets & culprits and unit not in excluded]
            progress(f"round {round_number}: no removed unit lies on a failing path, so coupled nets count")
        if not new:
            sys.exit(f"buffers_run: round {round_number} fails, but no removed unit lies on or beside a failing path")
        with open(excluded_path, "a") as stream:
            for unit in new:
                stream.write(f"{unit}\t{round_number}\n")
        progress(f"round {round_number}: left out {len(new)} units on failing paths")
    else:
        sys.exit(f"buffers_run: no round of {args.rounds} passed")

    make(args.level, "estimate", "power")

    # Gather the figures of the default folder only
    # buffers_results.py reads build/power/measures/buffers/LEVEL, so another
    # folder must be summed up by its own script.
    if output != default_output:
        progress(f"results not gathered: buffers_results.py does not read {output}")
        return
    make(args.level, "results")


if __name__ == "__main__":
    main()
