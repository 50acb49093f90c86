#!/usr/bin/env python3
# Switching activity of the routed netlists

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POWER = ROOT / "power"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
TILE_NETLIST = ROOT / "build" / "qpa_tile" / "6_final.v"
ECO = ROOT / "build" / "qpa_array_eco"
LP_SOURCE = ROOT / "build" / "qpa_lp" / "src"
PROD_SOURCE = ROOT / "build" / "qpa_13" / "src"
SPEED_SOURCE = ROOT / "build" / "qpa_20" / "src"
TEST = "+test=workload"
CLOCK = "core_clk"
IDLE_CYCLES = 50

TILE_COPIES = [f"dut.{row}_row[{index}].u_{row}_tile" for row in ("north", "south") for index in range(7)]

SRAM_MODELS = ["rtl/macros/fakeram_256x128.v", "rtl/macros/fakeram_256x64.v"]

# The patched bench of release 1.1 names its cases from the repository root
# (build/qpa_array_eco/src/tests/cases/...), so both 1.1 levels run from there.
# The low-power base's bench carries the same patch, so its runs start in a
# folder of their own in which that path leads to the base's own cases. The
# benches of the production base and the speed grade name their own copy's
# cases and run from the root.
LEVELS = {
    "qpa_tile": {
        "module": "qpa_tile",
        "netlist": TILE_NETLIST,
        "tile_netlist": TILE_NETLIST,
        "bench": ROOT / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_tile.json",
        "sram_models": [ROOT / name for name in SRAM_MODELS],
        "dump": "dump_tile.sv",
        "top": "power_dump_tile",
        "instance": "dut.north_row[0].u_north_tile",
        "copies": TILE_COPIES,
    },
    "qpa_array_eco": {
        "module": "qpa_array",
        "netlist": ECO / "6_final.v",
        "tile_netlist": TILE_NETLIST,
        "bench": ECO / "src" / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_array_eco.json",
        "sram_models": [ROOT / name for name in SRAM_MODELS],
        "dump": "dump_array.sv",
        "top": "power_dump_array",
        "instance": "dut",
        "copies": [],
    },
    "qpa_tile_lp": {
        "module": "qpa_tile",
        "netlist": ROOT / "build" / "qpa_tile_lp" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_lp" / "6_final.v",
        "bench": LP_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_tile_lp.json",
        "sram_models": [LP_SOURCE / name for name in SRAM_MODELS],
        "cases": LP_SOURCE / "tests" / "cases",
        "dump": "dump_tile.sv",
        "top": "power_dump_tile",
        "instance": "dut.north_row[0].u_north_tile",
        "copies": TILE_COPIES,
    },
    "qpa_array_lp": {
        "module": "qpa_array",
        "netlist": ROOT / "build" / "qpa_array_lp" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_lp" / "6_final.v",
        "bench": LP_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_array_lp.json",
        "sram_models": [LP_SOURCE / name for name in SRAM_MODELS],
        "cases": LP_SOURCE / "tests" / "cases",
        "dump": "dump_array.sv",
        "top": "power_dump_array",
        "instance": "dut",
        "copies": [],
    },
    "qpa_tile_13": {
        "module": "qpa_tile",
        "netlist": ROOT / "build" / "qpa_tile_13" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_13" / "6_final.v",
        "bench": PROD_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_tile_13.json",
        "sram_models": [PROD_SOURCE / name for name in SRAM_MODELS],
        "cases": PROD_SOURCE / "tests" / "cases",
        "dump": "dump_tile.sv",
        "top": "power_dump_tile",
        "instance": "dut.north_row[0].u_north_tile",
        "copies": TILE_COPIES,
    },
    "qpa_array_13": {
        "module": "qpa_array",
        "netlist": ROOT / "build" / "qpa_array_13" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_13" / "6_final.v",
        "bench": PROD_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_array_13.json",
        "sram_models": [PROD_SOURCE / name for name in SRAM_MODELS],
        "cases": PROD_SOURCE / "tests" / "cases",
        "dump": "dump_array.sv",
        "top": "power_dump_array",
        "instance": "dut",
        "copies": [],
    },
    "qpa_tile_20": {
        "module": "qpa_tile",
        "netlist": ROOT / "build" / "qpa_tile_20" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_20" / "6_final.v",
        "bench": SPEED_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_tile_20.json",
        "sram_models": [SPEED_SOURCE / name for name in SRAM_MODELS],
        "cases": SPEED_SOURCE / "tests" / "cases",
        "dump": "dump_tile.sv",
        "top": "power_dump_tile",
        "instance": "dut.north_row[0].u_north_tile",
        "copies": TILE_COPIES,
    },
    "qpa_array_20": {
        "module": "qpa_array",
        "netlist": ROOT / "build" / "qpa_array_20" / "6_final.v",
        "tile_netlist": ROOT / "build" / "qpa_tile_20" / "6_final.v",
        "bench": SPEED_SOURCE / "tb" / "qpa_array_tb.sv",
        "design": ROOT / "designs" / "qpa_array_20.json",
        "sram_models": [SPEED_SOURCE / name for name in SRAM_MODELS],
        "cases": SPEED_SOURCE / "tests" / "cases",
        "dump": "dump_array.sv",
        "top": "power_dump_array",
        "instance": "dut",
        "copies": [],
    },
}


def note(message):
    print(message, flush=True)


def absolute(path):
    """An absolute path that keeps the build link, so that names stay short."""
    return Path(os.path.abspath(path))


def relative(path):
    try:
        return str(absolute(path).relative_to(ROOT))
    except ValueError:
        return str(path)


# Netlist nets

def statements(text):
    """Statements of Verilog text, split at semicolons outside escaped names."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    current = []
    for match in re.finditer(r"\\\S+\s?|;|[^\\;]+", text):
        piece = match.group(0)
        if piece == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(piece)


def plain_name(name):
    """A net name without the Verilog escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_nets(path, module_name):
    """Bit names of every port and wire of one module, in declaration order."""
    nets = []
    seen = set()
    inside = False
    found = False
    declaration = re.compile(r"(input|output|inout|wire)\s+(?:(?:wire|reg|logic)\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)",
                             re.S)
    for statement in statements(Path(path).read_text()):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "module":
            inside = re.match(r"module\s+(\\\S+|[^\s(]+)", statement)[1] == module_name
            found = found or inside
            continue
        if not inside:
            continue
        if words[0] == "endmodule":
            break
        if words[0] not in ("input", "output", "inout", "wire"):
            continue
        match = declaration.fullmatch(statement)
        if not match:
            raise ValueError(f"unparsed declaration in {path}: {statement[:80]}")
        for name in re.findall(r"\\\S+|[^\s,]+", match[4]):
            name = plain_name(name)
            if match[2] is None:
                bits = [name]
            else:
                high, low = int(match[2]), int(match[3])
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                if bit not in seen:
                    seen.add(bit)
                    nets.append(bit)
    if not found:
        raise ValueError(f"no module {module_name} in {path}")
    if not nets:
        raise ValueError(f"module {module_name} in {path} declares no nets")
    return nets


def simulation_netlist(source, output):
    """Copy a netlist onto the kit's RVT models, without filler, tap and decap cells."""
    text = Path(source).read_text()
    text = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    output.write_text(text)


# Simulation

def design_period(design):
    """Period of the core clock in the level's design file, in ns."""
    description = json.loads(Path(design).read_text())
    periods = [clock.get("period_ns") for clock in description.get("clocks", []) if clock.get("port") == CLOCK]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise RuntimeError(f"{relative(design)} gives no single period_ns for {CLOCK}")
    return float(periods[0])


def file_list(level, settings, args, work, vcd, plusargs):
    """Sources, models and plusargs of the run, checked to exist."""
    cells = [PLATFORM_DIR / "verilog" / "stdcell" / name for name in CELL_MODELS]
    tile_copy = work / "qpa_tile_sim.v"
    simulation_netlist(args.tile_netlist, tile_copy)
    files = cells + [tile_copy]
    if settings["module"] == "qpa_tile":
        design = settings["design"]
        description = json.loads(design.read_text())

        # Add the shared modules of the design's own list, such as the clock gate
        # wrapper, which the top's RTL of release 1.2 uses as well
        top_rtl = [ROOT / name for name in description["bench"]["files"] if Path(name).parent.name != "tb"]
        top_rtl += [ROOT / name for name in description["files"]
                    if Path(name).parent.name == "common" and ROOT / name not in top_rtl]
        tile_rtl = [name for name in top_rtl if name.parent.name == "tile"]
        if tile_rtl:
            raise RuntimeError(f"the bench files of {relative(design)} include tile RTL: {tile_rtl[0]}")
        files += top_rtl
    else:
        top_copy = work / "qpa_array_sim.v"
        simulation_netlist(args.netlist, top_copy)
        files.append(top_copy)
    files += settings["sram_models"]
    files += [args.bench, POWER / "dump_traffic.sv", POWER / settings["dump"]]
    for path in files:
        if not Path(path).is_file():
            raise FileNotFoundError(f"no file {path}")
    listing = work / "files.f"
    listing.write_text("\n".join([str(f) for f in files] + plusargs + [f"+power_vcd={vcd}"]) + "\n")
    return listing


def bench_cases(bench):
    """Case folder that the bench names, relative to where it runs."""
    match = re.search(r'case_folder\s*=\s*\$sformatf\("([^"%]+)/%s', Path(bench).read_text())
    if not match:
        raise RuntimeError(f"no case folder in {bench}")
    return Path(match[1])


def case_run_folder(bench, cases, work):
    """A run folder in which the bench's case path leads to the level's own cases."""
    named = bench_cases(bench)
    if not Path(cases).is_dir():
        raise FileNotFoundError(f"no case folder {cases}")
    if (ROOT / named).resolve() == Path(cases).resolve():
        return ROOT
    run_dir = Path(work) / "run"
    link = run_dir / named
    if link.is_symlink():
        link.unlink()
    link.parent.mkdir(parents=True, exist_ok=True)
    link.symlink_to(Path(cases).resolve(), target_is_directory=True)
    return run_dir


def simulate(command, run_dir, log):
    """Run the bench and print its progress lines as they come."""
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=run_dir, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            handle.write(line)
            match = re.match(r"cycle (\d+): (.*)", line)
            if match:
                note(f"  {time.time() - started:6.0f} s  cycle {match[1]}: {match[2]}")
            elif line.startswith(("BENCH", "FIGURE workload")):
                note(f"  {time.time() - started:6.0f} s  {line.strip()}")
        process.wait()
    return process.returncode, time.time() - started


def read_log(log, run_dir, period_ns):
    """What the bench and the traffic marks printed."""
    text = Path(log).read_text(errors="replace")
    result = {"quiet": []}
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        tail = "\n".join("  | " + line for line in text.splitlines()[-15:])
        raise RuntimeError(f"the bench did not pass, see {log}\n{tail}")
    match = re.search(r"^cycle 0: run workload from (\S+),.* period (\S+) ns", text, re.M)
    if not match:
        raise RuntimeError(f"no case folder or period in {log}")
    if abs(float(match[2]) - period_ns) > 0.0005:
        raise RuntimeError(f"the bench ran at {match[2]} ns, the design file gives {period_ns:.3f} ns")
    if not (Path(run_dir) / match[1]).is_dir():
        raise RuntimeError(f"the bench read its case from {match[1]}, which does not exist under {run_dir}")
    result["case"] = match[1]
    for key in ("cycles", "workload_start_ns", "workload_end_ns"):
        match = re.search(rf"^FIGURE {key} (\S+)", text, re.M)
        if not match:
            raise RuntimeError(f"no FIGURE {key} in {log}: the workload kernel did not run")
        result[key] = float(match[1])
    match = re.search(r"^cycle (\d+): \d+ beats in, \d+ beats out", text, re.M)
    if not match:
        raise RuntimeError(f"no closing beat count in {log}")
    result["bench_cycles"] = int(match[1])
    for line in text.splitlines():
        words = line.split()
        if line.startswith("POWER QUIET"):
            result["quiet"].append((int(words[2]), float(words[3])))
        elif line.startswith("POWER KNOWN_FROM"):
            result["known_from"] = float(words[2])
        elif line.startswith("POWER END"):
            result["end"] = float(words[2])
    for key in ("known_from", "end"):
        if key not in result:
            raise RuntimeError(f"no POWER {key.upper()} line in {log}")
    return result


def quiet_stretches(marks, end):
    """Runs of cycles without traffic after both resets are released: (begin_ns, end_ns)."""
    stretches = []
    begin = None
    for quiet, at in marks:
        if quiet and begin is None:
            begin = at
        elif not quiet and begin is not None:
            stretches.append((begin, at))
            begin = None
    if begin is not None:
        stretches.append((begin, end))
    return stretches


# Conversion

def converter(build):
    """The VCD counter, compiled into the build folder when its source is newer."""
    source = POWER / "vcd_activity.cpp"
    binary = build / "bin" / "vcd_activity"
    if not source.is_file():
        raise FileNotFoundError(f"no file {source}")
    if not binary.exists() or binary.stat().st_mtime < source.stat().st_mtime:
        binary.parent.mkdir(parents=True, exist_ok=True)
        compiler = shlex.split(os.environ.get("CXX", "c++"))
        note(f"Compiling {relative(source)}")
        run = subprocess.run(compiler + ["-O2", "-std=c++17", "-o", str(binary), str(source)],
                             capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"could not compile {source}:\n{run.stderr[-2000:]}")
    return binary


def convert(binary, vcd, counts, windows):
    arguments = [str(binary), str(vcd), str(counts)]
    for begin, end, known in windows:
        arguments += [f"{begin:.3f}", f"{end:.3f}", f"{known:.3f}"]
    started = time.time()
    run = subprocess.run(arguments, stderr=subprocess.PIPE, text=True)
    for line in run.stderr.splitlines():
        note(f"  {line}")
    if run.returncode != 0:
        raise RuntimeError(f"the VCD conversion failed with {run.returncode}")
    return time.time() - started


def read_counts(path, windows):
    """Counts by scope and bit name: one (toggles, rises, high_ticks, unknown) a window."""
    header = {}
    scopes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                key, value = line[1:].split()
                header[key] = float(value)
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 + 4 * windows:
                raise ValueError(f"unparsed line in {path}: {line[:80]}")
            numbers = [int(value) for value in fields[2:]]
            bits = scopes.setdefault(fields[0], {})
            bits[plain_name(fields[1])] = [tuple(numbers[4 * w:4 * w + 4]) for w in range(windows)]
    if "timescale_ps" not in header:
        raise ValueError(f"no timescale in {path}")
    return header, scopes


def write_activity(path, origin, level, instance, nets, bits, window, index, cycles, tick_ps, vcd_scope, period_ns):
    """One activity file; returns the unknown nets, the nets that never toggle, all toggles and the clock's."""
    missing = [net for net in nets if net not in bits]
    if missing:
        raise RuntimeError(f"{len(missing)} of {len(nets)} nets of {instance} have no activity in the dump "
                           f"(scope {vcd_scope}), first {', '.join(missing[:5])}")
    extra = len(bits) - len(nets)
    if extra:
        note(f"  {extra} bits of {vcd_scope} in the dump are no nets of the netlist and are left out")
    clock = bits.get(CLOCK)
    if clock is None:
        raise RuntimeError(f"no {CLOCK} net in {instance}")
    clock_toggles = clock[index][0]
    if abs(clock_toggles - 2 * cycles) > 1:
        raise RuntimeError(f"{CLOCK} of {instance} toggled {clock_toggles} times in "
                           f"{window[0]:.3f} to {window[1]:.3f} ns, wanted {2 * cycles} within 1")
    unknown = sum(bits[net][index][3] for net in nets)
    silent = sum(bits[net][index][0] == 0 for net in nets)
    toggles = sum(bits[net][index][0] for net in nets)
    lines = [f"# generated-by: power/activity.py ({origin})",
             f"# level {level}",
             f"# instance qpa_array_tb.{instance}",
             f"# window_ns {window[0]:.3f} {window[1]:.3f}",
             f"# clock {CLOCK} period_ns {period_ns:.3f} cycles {cycles}",
             f"# unknown_nets {unknown}",
             "net\ttoggles\thigh_ns"]
    for net in nets:
        count = bits[net][index]
        lines.append(f"{net}\t{count[0]}\t{count[2] * tick_ps / 1000.0:.3f}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return unknown, silent, toggles, clock_toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--out", help="output folder, default build/power/activity/LEVEL")
    parser.add_argument("--netlist", help="netlist of the level, default its 6_final.v")
    parser.add_argument("--tile-netlist", help="netlist of the tile, default that of the level's tile")
    parser.add_argument("--bench", help="bench source, default the level's bench")
    parser.add_argument("--run-dir", help="working folder of the simulation, default the repository root")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the VCD file after conversion")
    args = parser.parse_args()

    started = time.time()
    settings = LEVELS[args.level]
    out = absolute(args.out) if args.out else ROOT / "build" / "power" / "activity" / args.level
    work = out / "sim"
    args.netlist = absolute(args.netlist or settings["netlist"])
    args.tile_netlist = absolute(args.tile_netlist or settings["tile_netlist"])
    args.bench = absolute(args.bench or settings["bench"])
    run_dir = absolute(args.run_dir) if args.run_dir else None

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")
        for name in ("{top}", "{files}"):
            if name not in args.simulator:
                raise RuntimeError(f"the simulator command has no {name}")
        for path in (args.netlist, args.tile_netlist, args.bench):
            if not path.is_file():
                raise FileNotFoundError(f"no file {path}")
        work.mkdir(parents=True, exist_ok=True)
        if run_dir is None:
            run_dir = case_run_folder(args.bench, settings["cases"], work) if "cases" in settings else ROOT
        if not run_dir.is_dir():
            raise FileNotFoundError(f"no folder {run_dir}")

        # Read the level's nets
        note(f"Reading the nets of {settings['module']} from {relative(args.netlist)}")
        nets = netlist_nets(args.netlist, settings["module"])
        note(f"  {len(nets)} net bits")
        if CLOCK not in nets:
            raise RuntimeError(f"{settings['module']} has no net {CLOCK}")

        # Build the run
        vcd = work / "activity.vcd"
        if vcd.exists():
            vcd.unlink()
        period_ns = design_period(settings["design"])
        plusargs = [TEST, f"+period_ns={period_ns:g}"]
        note(f"Building the file list in {relative(work)}")
        listing = file_list(args.level, settings, args, work, vcd, plusargs)
        binary = converter(ROOT / "build" / "power" / "activity")

        # Simulate the workload
        command = args.simulator.format(top=settings["top"], files=listing)
        log = work / "simulation.log"
        note(f"Simulating {' '.join(plusargs)} from {relative(run_dir)}")
        note(f"  {command}")
        code, simulation_s = simulate(command, run_dir, log)
        note(f"Simulated in {simulation_s:.0f} s, exit {code}")
        if code != 0:
            raise RuntimeError(f"the simulator exited with {code}, see {log}")
        bench = read_log(log, run_dir, period_ns)
        cases = (run_dir / bench["case"]).resolve()
        if "cases" in settings and not cases.is_relative_to(settings["cases"].resolve()):
            raise RuntimeError(f"the bench read {bench['case']}, which is not under {relative(settings['cases'])}")
        if not vcd.is_file():
            raise RuntimeError(f"the simulation wrote no {vcd}")
        vcd_bytes = vcd.stat().st_size
        note(f"  BENCH PASS, case {bench['case']}, run ends at {bench['end']:.3f} ns, "
             f"bench cycle {bench['bench_cycles']}, VCD {vcd_bytes / 1e9:.2f} GB")

        # Find the idle window
        windows = [(0.0, bench["end"], bench["known_from"])]
        stretches = quiet_stretches(bench["quiet"], bench["end"])
        idle = None
        short = 0
        for begin, end in stretches:
            length = round((end - begin) / period_ns)
            after = begin >= bench["workload_end_ns"]
            if length < 8:
                short += 1
                continue
            note(f"  no bus traffic from {begin:.3f} to {end:.3f} ns, {length} cycles"
                 f"{', after the last kernel' if after else ''}")
            if length >= IDLE_CYCLES and after and (idle is None or end - begin > idle[1] - idle[0]):
                idle = (begin, end)
        note(f"  and {short} gaps in the bus traffic shorter than 8 cycles")
        if idle:
            note(f"Idle window {idle[0]:.3f} to {idle[1]:.3f} ns")
            windows.append((idle[0], idle[1], bench["known_from"]))
        else:
            note(f"No idle window: no {IDLE_CYCLES} cycles without bus traffic after the last kernel")
            stale = out / "idle.tsv"
            if stale.exists():
                stale.unlink()

        # Count the activity
        note(f"Converting {relative(vcd)}")
        counts = work / "counts.tsv"
        conversion_s = convert(binary, vcd, counts, windows)
        note(f"Converted in {conversion_s:.0f} s")
        header, scopes = read_counts(counts, len(windows))
        if abs(header["end_tick"] * header["timescale_ps"] / 1000.0 - bench["end"]) > 0.001:
            raise RuntimeError(f"the VCD ends at {header['end_tick'] * header['timescale_ps'] / 1000.0:.3f} ns, "
                               f"the run at {bench['end']:.3f} ns")
        if not args.keep_vcd:
            vcd.unlink()

        # Count the cycles on the bench's clock
        bench_scope = f"{settings['top']}.qpa_array_tb"
        bench_clock = scopes.get(bench_scope, {}).get(CLOCK)
        if bench_clock is None:
            raise RuntimeError(f"no {bench_scope}.{CLOCK} in the dump")
        cycles = [bench_clock[w][1] for w in range(len(windows))]
        note(f"  {cycles[0]} {CLOCK} cycles in the run" +
             (f", {cycles[1]} in the idle window" if idle else ""))

        # Write the activity files
        origin = (f"netlist {relative(args.netlist)}, bench {relative(args.bench)} {' '.join(plusargs)}, "
                  f"zero-delay gate-level simulation on the kit's TT models")
        targets = [(out / "workload.tsv", settings["instance"], 0)]
        if idle:
            targets.append((out / "idle.tsv", settings["instance"], 1))
        targets += [(out / "copies" / f"{copy}.tsv", copy, 0) for copy in settings["copies"]]
        for path, instance, index in targets:
            vcd_scope = f"{bench_scope}.{instance}"
            bits = scopes.get(vcd_scope)
            if bits is None:
                raise RuntimeError(f"no scope {vcd_scope} in the dump")
            unknown, silent, toggles, clock_toggles = write_activity(
                path, origin, args.level, instance, nets, bits, windows[index], index, cycles[index],
                header["timescale_ps"], vcd_scope, period_ns)
            note(f"Wrote {relative(path)}: {len(nets)} nets, {silent} never toggle, {unknown} unknown after "
                 f"{bench['known_from']:.3f} ns, {toggles / len(nets) / cycles[index]:.4f} toggles a net a cycle, "
                 f"{CLOCK} {clock_toggles} toggles in {cycles[index]} cycles")
    except Exception as error:
        note(f"FAIL activity {args.level}: {error}")
        return 1

    note(f"PASS activity {args.level} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
