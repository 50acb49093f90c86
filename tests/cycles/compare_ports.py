#!/usr/bin/env python3
# Cycle-for-cycle comparison of the output ports of release 2.0 with those of release 1.4

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# Design, patched sources and the make target that writes them, of each release
RELEASES = {
    "1.4": ("designs/qpa_array_14.json", "build/qpa_14/src", "eco-14-sources"),
    "2.0": ("designs/qpa_array_20.json", "build/qpa_20/src", "speed-sources"),
}
OLD, NEW = "1.4", "2.0"
DUT_MODULE = "qpa_array"
DUT_INSTANCE = "dut"
CLOCK = "core_clk"

# The one difference that release 2.0 may make: the ID register's revision
ID_PORT = "s_axil_rdata"
ID_VALUES = {OLD: 0x5150030E, NEW: 0x5150040E}

MAX_THREADS = 4
RUN_SECONDS = 300
MONITOR = "qpa_port_record"
SIMULATOR_ERROR = re.compile(r"(ERROR|Error|error|FATAL|Fatal|fatal)\b|\S+:\d+: (error|fatal)\b")


def run_name(plusargs):
    """The bench's name for a run, +test with _SEED when +seed is given."""
    test = re.search(r"\+test=(\S+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    if not test:
        raise RuntimeError(f"no +test= in the run '{plusargs}'")
    return test[1] + (f"_{seed[1]}" if seed else "")


def show(path):
    """A path relative to the checkout where it lies inside it."""
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Sources

def snapshot(release, root):
    """Copy a release's patched sources to the same relative place under root.

    The copy is taken between two looks at the 'applied' stamp that make writes last, so that a
    make call that rewrites the sources meanwhile (make speed-sources) is seen and the copy taken again.
    """
    _, source, target, = RELEASES[release]
    stamp = ROOT / source / "applied"
    copy = root / source
    for attempt in range(3):
        try:
            before = stamp.stat()
        except FileNotFoundError:
            raise FileNotFoundError(f"no {source}/applied (make {target} writes the {release} sources)") from None
        shutil.rmtree(copy, ignore_errors=True)
        copy.parent.mkdir(parents=True, exist_ok=True)
        try:
            shutil.copytree(ROOT / source, copy, symlinks=True)
            after = stamp.stat()
        except (FileNotFoundError, shutil.Error):
            after = None
        if after and (after.st_ino, after.st_mtime_ns) == (before.st_ino, before.st_mtime_ns):
            return copy
        print(f"  {source} changed while it was copied, copying again", flush=True)
        time.sleep(2 + 3 * attempt)
    raise RuntimeError(f"{source} kept changing while it was copied (make {target} running?)")


def apply_patch(patch, copy):
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch"], cwd=copy,
                                 stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        raise RuntimeError(f"{show(patch)} does not apply to the {NEW} sources: {applied.stdout.strip()}")
    return [line.split(maxsplit=2)[-1] for line in applied.stdout.splitlines() if line.startswith("patching file")]


def output_ports(rtl):
    """Output ports of the top module, in order, with their widths, from its ANSI header."""
    path = rtl / "top" / f"{DUT_MODULE}.sv"
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(rf"\bmodule\s+{DUT_MODULE}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError(f"no module header of {DUT_MODULE} in {path}")
    ports = []
    inputs = []
    for declaration in header[1].split(","):
        words = declaration.split()
        if not words:
            continue
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if not match:
            raise RuntimeError(f"port declaration '{' '.join(words)}' of {path} not understood"
                               " (a direction, a literal range or none, and one name)")
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        if direction == "output":
            ports.append((name, width))
        elif direction == "inout":
            raise RuntimeError(f"inout port {name} in {path}")
        else:
            inputs.append(name)
    if CLOCK not in inputs:
        raise RuntimeError(f"no input {CLOCK} on {DUT_MODULE} in {path}")
    if not ports:
        raise RuntimeError(f"no output port on {DUT_MODULE} in {path}")
    return ports


def write_monitor(ports, path):
    """A module bound into the top that writes its outputs at each core_clk edge."""
    # Bound into qpa_array, not a second top: the simulator command takes one {top}, and binds work in it (tests/gating)
    width = sum(width for _, width in ports)
    declarations = ",\n".join([f"  input logic {CLOCK}"] +
                              [f"  input logic {'' if w == 1 else f'[{w - 1}:0] '}{name}" for name, w in ports])
    sampled = ", ".join(f"$sampled({name})" for name, _ in ports)
    names = " ".join(f"{name}:{w}" for name, w in ports)
    formats = " ".join("%h" for _ in ports)
    path.write_text(f"""// Output ports of {DUT_MODULE}, written by tests/cycles/compare_ports.py

`timescale 1ns/1ps

module {MONITOR} (
{declarations}
);

  int               record = 0;
  int unsigned      cycle = 0;
  bit               written = 1'b0;
  logic [{width - 1}:0] last;
  string            file_name;

  initial begin
    if (!$value$plusargs("port_record=%s", file_name)) $fatal(1, "no +port_record=FILE");
    record = $fopen(file_name, "w");
    if (record == 0) $fatal(1, "cannot write %s", file_name);
    $fwrite(record, "PORTS %m {names}\\n");
  end

  // Every output as it stood just before each rising edge of {CLOCK} (the
  // sampled value, taken before anything of that time step), on a line of its
  // own whenever one of them differs from the line before
  always @(posedge {CLOCK}) begin
    logic [{width - 1}:0] now;
    now = {{{sampled}}};
    if (!written || now !== last) begin
      $fwrite(record, "%0d {formats}\\n", cycle, {sampled});
      last = now;
      written = 1'b1;
    end
    cycle++;
  end

  final begin
    if (record != 0) begin
      $fwrite(record, "END %0d\\n", cycle);
      $fclose(record);
    end
  end

endmodule

bind {DUT_MODULE} {MONITOR} u_port_record (.*);
""")


# Records

class Record:
    """The changes of the outputs, cycle by cycle, as the monitor wrote them."""

    def __init__(self, path, instance):
        if not path.is_file():
            raise RuntimeError(f"no record {show(path)}")
        lines = path.read_text(errors="replace").splitlines()
        if not lines or not lines[0].startswith("PORTS "):
            raise RuntimeError(f"record {show(path)} has no PORTS line")
        words = lines[0].split()
        if words[1] != instance:
            raise RuntimeError(f"record {show(path)} is of {words[1]}, not {instance}")
        self.ports = [tuple(word.rsplit(":", 1)) for word in words[2:]]
        if not lines[-1].startswith("END "):
            raise RuntimeError(f"record {show(path)} has no END line: the run stopped before the bench ended")
        self.cycles = int(lines[-1].split()[1])
        self.changes = []
        for number, line in enumerate(lines[1:-1], 2):
            words = line.split()
            if len(words) != len(self.ports) + 1 or not words[0].isdigit():
                raise RuntimeError(f"line {number} of {show(path)} not understood: {line[:80]}")
            cycle = int(words[0])
            if self.changes and cycle <= self.changes[-1][0] or cycle >= self.cycles:
                raise RuntimeError(f"line {number} of {show(path)} is out of order: cycle {cycle}")
            self.changes.append((cycle, words[1:]))
        if not self.changes or self.changes[0][0] != 0:
            raise RuntimeError(f"record {show(path)} does not start at cycle 0")


def compare(old, new):
    """First difference of two records other than the ID, and the cycles compared and with the ID accepted."""
    if old.ports != new.ports:
        return f"the output ports differ: {OLD} {old.ports}, {NEW} {new.ports}", 0, 0
    names = [name for name, _ in old.ports]
    id_index = names.index(ID_PORT) if ID_PORT in names else None
    id_old, id_new = (f"{ID_VALUES[release]:08x}" for release in (OLD, NEW))
    cycles = min(old.cycles, new.cycles)
    starts = sorted({cycle for cycle, _ in old.changes + new.changes if cycle < cycles})
    old_changes = dict(old.changes)
    new_changes = dict(new.changes)
    old_values = new_values = None
    id_cycles = 0
    for position, cycle in enumerate(starts):
        old_values = old_changes.get(cycle, old_values)
        new_values = new_changes.get(cycle, new_values)
        if old_values == new_values:
            continue
        # Both records hold these values until the next change of either
        for index, (old_value, new_value) in enumerate(zip(old_values, new_values)):
            if old_value == new_value:
                continue
            if index == id_index and old_value.lower() == id_old and new_value.lower() == id_new:
                end = starts[position + 1] if position + 1 < len(starts) else cycles
                id_cycles += end - cycle
                continue
            return (f"cycle {cycle}, {names[index]}: {OLD} {old_value}, {NEW} {new_value}", cycle + 1, id_cycles)
    if old.cycles != new.cycles:
        return (f"the run ends after {old.cycles} cycles in {OLD} and after {new.cycles} in {NEW}",
                cycles, id_cycles)
    return None, cycles, id_cycles


# Simulations

class Simulation:
    def __init__(self, release, name, command, listing, log, record, cwd):
        self.release = release
        self.name = name
        self.command = command
        self.listing = listing
        self.log = log
        self.record = record
        self.cwd = cwd
        self.process = None
        self.handle = None
        self.cpu = None
        self.started = None
        self.seconds = None
        self.code = None

    def start(self, cpu):
        """Start the run on one CPU of the pool, in a process group of its own."""
        self.cpu = cpu
        self.log.parent.mkdir(parents=True, exist_ok=True)
        self.record.unlink(missing_ok=True)
        self.handle = open(self.log, "w")
        self.started = time.time()
        self.process = subprocess.Popen(self.command, shell=True, cwd=self.cwd, stdout=self.handle,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, start_new_session=True,
                                        preexec_fn=lambda: os.sched_setaffinity(0, {cpu}))

    def poll(self):
        """Whether the run has ended, ending it at the time limit."""
        code = self.process.poll()
        if code is None and time.time() - self.started > RUN_SECONDS:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()
            code = f"a time-out after {RUN_SECONDS} s"
        if code is None:
            return False
        self.code = code
        self.seconds = time.time() - self.started
        self.handle.close()
        return True

    def stop(self):
        if self.process and self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGKILL)
            self.process.wait()
        if self.handle:
            self.handle.close()

    def problems(self):
        """What went wrong in the simulation and the bench, from the exit and the log."""
        lines = self.log.read_text(errors="replace").splitlines()
        found = []
        if self.code != 0:
            found.append(f"the simulator ended with {self.code}")
        bench = [line for line in lines if line.startswith("BENCH ")]
        failures = [line for line in bench if line != "BENCH PASS"]
        if failures:
            found.append(failures[0])
        elif bench != ["BENCH PASS"]:
            found.append("the bench did not end in BENCH PASS")
        found += [f"simulator: {line}" for line in lines
                  if SIMULATOR_ERROR.match(line) and not line.startswith("BENCH ")][:2]
        return [f"{self.release}: {problem}" for problem in found]


def main():
    parser = argparse.ArgumentParser(
        description=f"Run every bench run of {RELEASES[NEW][0]} on the {OLD} and the {NEW} RTL and compare every "
        f"output port of {DUT_MODULE} at every {CLOCK} cycle.")
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it, default $BENCH_SIMULATOR")
    parser.add_argument("--runs", nargs="+", metavar="RUN",
                        help="bench runs by name (workload, random_1), default every run of the 2.0 design")
    parser.add_argument("--patch", help=f"compare a copy of the {NEW} sources with this patch applied (patch -p1"
                        " from the source root), written under the work folder")
    parser.add_argument("--reject", metavar="NAME",
                        help="expect the ports to differ in at least one run and nothing else to fail, and pass"
                        " if so, as for a variant that the comparison must catch")
    parser.add_argument("--threads", type=int, default=MAX_THREADS,
                        help=f"CPUs to use, one simulation on each at a time, at most {MAX_THREADS} (default)")
    parser.add_argument("--work", help="build folder, default build/checks/cycles, or"
                        " build/checks/cycles_variant/NAME with --patch, NAME the patch's folder")
    args = parser.parse_args()

    started = time.time()
    if args.work:
        work = Path(args.work).resolve()
    elif args.patch:
        work = ROOT / "build" / "checks" / "cycles_variant" / Path(args.patch).resolve().parent.name
    else:
        work = ROOT / "build" / "checks" / "cycles"
    passed = failed = 0
    failures = []
    differing = []
    simulations = []

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")
        if not 1 <= args.threads <= MAX_THREADS:
            raise RuntimeError(f"--threads {args.threads}: give 1 to {MAX_THREADS}")
        cpus = sorted(os.sched_getaffinity(0))[:args.threads]

        # Copy both releases' sources, so that a make call that rewrites them meanwhile changes no run
        root = work / "root"
        shutil.rmtree(root, ignore_errors=True)
        shutil.rmtree(work / "runs", ignore_errors=True)
        designs = {}
        for release in (OLD, NEW):
            design_path, source, target = RELEASES[release]
            design = json.loads((ROOT / design_path).read_text())
            bench = design["bench"]
            for name in design["files"] + bench["files"] + bench["data"]:
                if not name.startswith(source + "/"):
                    raise RuntimeError(f"{name} in {design_path} is not under {source}")
            copy = snapshot(release, root)
            print(f"Copied the {release} sources of {design_path} to {show(copy)}", flush=True)
            designs[release] = design
        if args.patch:
            patch = Path(args.patch).resolve()
            if not patch.is_file():
                raise FileNotFoundError(f"no patch {args.patch}")
            changed = apply_patch(patch, root / RELEASES[NEW][1])
            print(f"Applied {show(patch)} to the {NEW} copy: {', '.join(changed) or 'no file named'}", flush=True)

        # The ports of both tops, and a monitor for each from its own header
        ports = {}
        monitors = {}
        for release in (OLD, NEW):
            ports[release] = output_ports(root / RELEASES[release][1] / "rtl")
            monitors[release] = work / "runs" / f"port_record_{release}.sv"
            monitors[release].parent.mkdir(parents=True, exist_ok=True)
            write_monitor(ports[release], monitors[release])
        if ports[OLD] != ports[NEW]:
            raise RuntimeError(f"the output ports of {DUT_MODULE} differ: {OLD} {ports[OLD]}, {NEW} {ports[NEW]}")
        print(f"Recording {len(ports[NEW])} outputs of {DUT_MODULE} ({sum(w for _, w in ports[NEW])} bits) at each "
              f"{CLOCK} edge: {', '.join(name for name, _ in ports[NEW])}", flush=True)

        # Every run of the 2.0 bench, on each release at the 2.0 clock period
        bench = designs[NEW]["bench"]
        runs = {run_name(plusargs): plusargs for plusargs in bench["plusargs"]}
        chosen = args.runs or list(runs)
        unknown = [name for name in chosen if name not in runs]
        if unknown:
            raise RuntimeError(f"no run {unknown[0]}; the runs are {', '.join(runs)}")
        clock = [entry for entry in designs[NEW]["clocks"] if entry["port"] == CLOCK]
        if len(clock) != 1:
            raise RuntimeError(f"no single {CLOCK} in the clocks of {RELEASES[NEW][0]}")
        period = f"+period_ns={clock[0]['period_ns']}"
        print(f"{len(chosen)} run{'s' if len(chosen) != 1 else ''} on each release at {period}, "
              f"{len(cpus)} simulations at a time, one on each of CPUs {', '.join(map(str, cpus))}", flush=True)

        for name in chosen:
            for release in (OLD, NEW):
                design = designs[release]
                source = root / RELEASES[release][1]
                files = [root / path for path in design["files"]]
                files += sorted((source / "rtl" / "macros").glob("*.v"))
                files += [PLATFORM_DIR / "verilog" / "stdcell" / model for model in CELL_MODELS]
                files += [root / path for path in design["bench"]["files"]] + [monitors[release]]
                for path in files:
                    if not path.is_file():
                        raise FileNotFoundError(f"no file {path}")
                folder = work / "runs" / release / name
                folder.mkdir(parents=True, exist_ok=True)
                record = folder / "ports.txt"
                listing = folder / "files.f"
                listing.write_text("\n".join([str(path) for path in files] + runs[name].split() +
                                             [period, f"+port_record={record}"]) + "\n")
                command = args.simulator.format(top=design["bench"]["top"], files=listing)
                simulations.append(Simulation(release, name, command, listing, folder / "simulation.log",
                                              record, root))

        # Run them side by side, one on each CPU, and judge each run once both releases have ended
        waiting = list(simulations)
        running = []
        free = list(cpus)
        shown = 0
        while shown < len(chosen):
            while waiting and free:
                simulation = waiting.pop(0)
                simulation.start(free.pop(0))
                running.append(simulation)
            for simulation in list(running):
                if simulation.poll():
                    running.remove(simulation)
                    free.append(simulation.cpu)
            while shown < len(chosen):
                old, new = simulations[2 * shown], simulations[2 * shown + 1]
                if old.code is None or new.code is None:
                    break
                name = old.name
                problems = old.problems() + new.problems()
                cycles = id_cycles = 0
                difference = None
                try:
                    records = [Record(simulation.record, f"{designs[simulation.release]['bench']['top']}."
                                      f"{DUT_INSTANCE}.u_port_record") for simulation in (old, new)]
                    difference, cycles, id_cycles = compare(*records)
                except Exception as error:
                    problems.append(str(error))
                timing = f"{OLD} {old.seconds:.1f} s, {NEW} {new.seconds:.1f} s"
                if problems and difference:
                    problems.append(f"the ports also differ at {difference}")
                if problems:
                    failed += 1
                    failures.append(name)
                    print(f"FAIL {name}: {problems[0]} ({timing})", flush=True)
                    for problem in problems[1:4]:
                        print(f"       {problem}", flush=True)
                    print(f"       logs {show(old.log)} and {show(new.log)}", flush=True)
                elif difference:
                    failed += 1
                    differing.append((name, difference))
                    print(f"FAIL {name}: {cycles} cycles compared, the ports differ at {difference} ({timing})",
                          flush=True)
                    print(f"       records {show(old.record)} and {show(new.record)}", flush=True)
                else:
                    passed += 1
                    exception = f" but {ID_PORT} in the {id_cycles} cycles that hold the ID" if id_cycles else ""
                    print(f"PASS {name}: {cycles} cycles compared, every port equal{exception} ({timing})",
                          flush=True)
                shown += 1
            if running:
                time.sleep(0.05)
    except Exception as error:
        print(f"FAIL port comparison: {error}", flush=True)
        failed += 1
        failures.append("port comparison")
    finally:
        for simulation in simulations:
            simulation.stop()

    # Turn the verdicts into one that the variant was caught on its ports alone
    if args.reject:
        print(f"Comparison verdicts: {passed} passed, {failed} failed")
        if failures:
            problem = f"failed on more than the ports: {', '.join(failures)}"
        elif not differing:
            problem = "the ports were equal in every run"
        else:
            problem = ""
        first = ", ".join(sorted({difference.split(": ")[0].split(", ")[1] for _, difference in differing
                                  if difference.startswith("cycle ")}))
        verdict = problem or (f"the bench passed every run on both, and the ports differ in {len(differing)} of "
                              f"{passed + failed} runs (first on {first or 'the run length'})")
        print(f"{'FAIL' if problem else 'PASS'} {args.reject} rejected: {verdict}")
        passed, failed = (0, 1) if problem else (1, 0)

    print(f"Ran in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
