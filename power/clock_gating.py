#!/usr/bin/env python3
"""Clock-gating candidates from the workload"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from activity import case_run_folder

ROOT = Path(__file__).resolve().parent.parent
BENCH_ROOT = "qpa_array_tb"
LEVELS = {
    "qpa_tile": {
        "design": "designs/qpa_tile.json",
        "registers": "build/qpa_tile/1_synth.registers.tsv",
        "scope": "dut.north_row[0].u_north_tile",
        "macros": "rtl/macros",
    },
    "qpa_array_eco": {
        "design": "designs/qpa_array_eco.json",
        "registers": "build/qpa_array_eco/1_synth.registers.tsv",
        "scope": "dut",
        "macros": "rtl/macros",
    },
    "qpa_tile_lp": {
        "design": "designs/qpa_tile_lp.json",
        "registers": "build/qpa_tile_lp/1_synth.registers.tsv",
        "scope": "dut.north_row[0].u_north_tile",
        "macros": "build/qpa_lp/src/rtl/macros",
        "cases": "build/qpa_lp/src/tests/cases",
    },
    "qpa_array_lp": {
        "design": "designs/qpa_array_lp.json",
        "registers": "build/qpa_array_lp/1_synth.registers.tsv",
        "scope": "dut",
        "macros": "build/qpa_lp/src/rtl/macros",
        "cases": "build/qpa_lp/src/tests/cases",
    },
    "qpa_tile_13": {
        "design": "designs/qpa_tile_13.json",
        "registers": "build/qpa_tile_13/1_synth.registers.tsv",
        "scope": "dut.north_row[0].u_north_tile",
        "macros": "build/qpa_13/src/rtl/macros",
        "cases": "build/qpa_13/src/tests/cases",
    },
    "qpa_array_13": {
        "design": "designs/qpa_array_13.json",
        "registers": "build/qpa_array_13/1_synth.registers.tsv",
        "scope": "dut",
        "macros": "build/qpa_13/src/rtl/macros",
        "cases": "build/qpa_13/src/tests/cases",
    },
}
CLOCK_PORTS = ("clk", "core_clk", "cfg_clk")
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
WORKLOAD = ["+test=workload", "+period_ns=0.833"]


def fail(message):
    print(f"clock_gating: error: {message}", flush=True)
    sys.exit(1)


def free_running_registers(path):
    """Register bits that no clock gate stops, by name stem."""
    if not path.exists():
        fail(f"missing register list {path}")
    stems = defaultdict(list)
    gated = 0
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"unparsed line in {path}: {line!r}")
        source, fate, detail = fields[0], fields[1], fields[5]
        if fate != "kept":
            continue
        if "clock gate" in detail:
            gated += 1
            continue
        match = re.fullmatch(r"(.+?)\[(\d+)\]", source)
        stem, bit = (match[1], int(match[2])) if match else (source, None)
        stems[stem].append(bit)
    if not stems:
        fail(f"no free-running register in {path}")
    return stems, gated


def split_stem(stem):
    """Scope path and variable name of a register stem."""
    depth = 0
    for index in range(len(stem) - 1, -1, -1):
        char = stem[index]
        if char == "]":
            depth += 1
        elif char == "[":
            depth -= 1
        elif char == "." and depth == 0:
            return stem[:index], stem[index + 1:]
    return "", stem


def write_dumper(path, vcd, scopes):
    lines = ["module power_gating_dump;", "  initial begin", f'    $dumpfile("{vcd}");']
    for scope in scopes:
        lines.append(f"    $dumpvars(1, {scope});")
    lines += ["  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def read_vcd(path, wanted):
    """Change times of the wanted variables and rising edges of clocks, per scope."""
    codes = defaultdict(list)
    scope = []
    header = True
    changes = defaultdict(set)
    values = {}
    edges = defaultdict(list)
    clock_codes = {}
    now = 0
    end = 0
    with open(path, "r", buffering=1 << 24) as handle:
        for line in handle:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    code, name = words[3], words[4]
                    path_name = ".".join(scope)
                    if name in CLOCK_PORTS and int(words[2]) == 1:
                        clock_codes.setdefault(code, []).append((path_name, name))
                    if (path_name, name) in wanted:
                        codes[code].append((path_name, name))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                end = now
                continue
            if first in "01xzXZ":
                code, value = line[1:].strip(), first
            elif first in "bB":
                value, code = line[1:].split()
            else:
                continue
            old = values.get(code)
            values[code] = value
            if code in clock_codes and value == "1" and old == "0":
                for key in clock_codes[code]:
                    edges[key].append(now)
            if code in codes:
                if old is not None and "x" not in old and "x" not in value.lower() and old != value:
                    for key in codes[code]:
                        changes[key].add(now)
    declared = {key for keys in codes.values() for key in keys}
    return changes, edges, end, declared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()
    started = time.time()
    level = LEVELS[args.level]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Registers that run on every cycle
    stems, gated = free_running_registers(ROOT / level["registers"])
    bits = sum(len(v) for v in stems.values())
    print(f"{args.level}: {bits} free-running register bits in {len(stems)} groups, {gated} behind clock gates",
          flush=True)

    # Scopes to dump
    base = f"{BENCH_ROOT}.{level['scope']}"
    wanted = {}
    for stem in stems:
        scope, name = split_stem(stem)
        wanted[(f"{base}.{scope}" if scope else base, name)] = stem
    scopes = sorted({key[0] for key in wanted})

    # Simulate the workload at RTL
    design = json.loads((ROOT / level["design"]).read_text())
    bench = design["bench"]
    files = design["files"] + bench["files"] if args.level.startswith("qpa_array") else \
        bench["files"][:-1] + design["files"] + bench["files"][-1:]
    files += [str(p.relative_to(ROOT)) for p in sorted((ROOT / level["macros"]).glob("*.v"))]
    files = [str(CELL_MODELS / name) for name in CELL_FILES] + files
    for name in files:
        if not (ROOT / name).exists():
            fail(f"missing source {name}")
    vcd = (out / "workload.vcd").resolve()
    dumper = out / "dump.sv"
    write_dumper(dumper, vcd, scopes)
    file_list = out / "files.f"
    file_list.write_text("\n".join([str(ROOT / f) for f in files] + [str(dumper.resolve())] + WORKLOAD) + "\n")
    command = args.simulator.format(top=f"{BENCH_ROOT} --top power_gating_dump", files=file_list.resolve())
    run_dir = ROOT
    if "cases" in level:
        try:
            run_dir = case_run_folder(ROOT / bench["files"][-1], ROOT / level["cases"], Path(os.path.abspath(out)))
        except (OSError, RuntimeError) as error:
            fail(str(error))
    print(f"simulating the workload in {run_dir}: {command}", flush=True)
    log = out / "simulation.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, shell=True, cwd=run_dir, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if run.returncode != 0 or "BENCH PASS" not in text:
        fail(f"workload run did not pass (exit {run.returncode}), see {log}")

    # Stop on a run whose case files were not found, which passes with no traffic
    case = re.search(r"^cycle 0: run workload from (\S+),", text, re.M)
    if not case or not (run_dir / case[1]).is_dir() or "FIGURE workload_end_ns" not in text:
        fail(f"the workload kernel did not run (case folder {case[1] if case else 'not printed'}), see {log}")
    if not vcd.exists():
        fail(f"no waveform written to {vcd}")
    print(f"simulated in {time.time() - started:.0f} s, reading {vcd.stat().st_size / 1e6:.0f} MB", flush=True)

    # Count cycles with a change
    changes, edges, end, declared = read_vcd(vcd, wanted)
    groups = []
    for (scope, name), stem in sorted(wanted.items(), key=lambda item: item[1]):
        clock = next(((scope, port) for port in CLOCK_PORTS if (scope, port) in edges), None)
        if clock is None:
            parent = scope
            while clock is None and "." in parent:
                parent = parent.rsplit(".", 1)[0]
                clock = next(((parent, port) for port in CLOCK_PORTS if (parent, port) in edges), None)
        if clock is None:
            fail(f"no clock found for {stem} in scope {scope}")
        if (scope, name) not in declared:
            fail(f"{stem} is not in the waveform (looked for {name} in {scope})")
        cycles = len(edges[clock])
        changed = len(changes.get((scope, name), ()))
        groups.append({
            "stem": stem,
            "bits": len(stems[stem]),
            "clock": f"{clock[0][len(BENCH_ROOT) + 1:]}.{clock[1]}",
            "cycles": cycles,
            "cycles_changed": changed,
            "held_fraction": 1.0 - changed / cycles if cycles else None,
        })
    missing = [g["stem"] for g in groups if g["cycles"] == 0]
    if missing:
        fail(f"no clock edges for {missing[:5]}")
    report = {
        "level": args.level,
        "end_time": end,
        "free_running_bits": bits,
        "gated_bits": gated,
        "groups": groups,
    }
    (out / "gating.json").write_text(json.dumps(report, indent=1) + "\n")
    held = sum(g["bits"] * g["held_fraction"] for g in groups) / bits
    print(f"{len(groups)} groups, bit-weighted share of cycles with no change: {held:.1%}", flush=True)
    for group in sorted(groups, key=lambda g: -g["bits"] * g["held_fraction"])[:15]:
        print(f"  {group['stem']:45s} {group['bits']:5d} bits  held {group['held_fraction']:.1%}", flush=True)
    if not args.keep_vcd:
        vcd.unlink()
    print(f"wrote {out / 'gating.json'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
