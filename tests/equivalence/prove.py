#!/usr/bin/env python3
# Layout netlist against the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import equivalence_job  # noqa: E402

# Functional mode and the clock inputs of each level
# The top's cfg_clk is made from core_clk by the divider register, so it is
# no input of its own, but it makes the top a level of two domains.
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
CLOCKS = {"qpa_tile": ["core_clk"], "qpa_array": ["core_clk"]}
SEVERAL_DOMAINS = {"qpa_tile": False, "qpa_array": True}


def last_layout(level):
    """The routed DEF when it is at least as new as the placed one, else the placed one."""
    final = ROOT / "build" / level / "6_final.def"
    placed = ROOT / "build" / level / "3_4_detail_place.def"
    if final.is_file() and (not placed.is_file() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    if final.is_file():
        print(f"Skipping {final.name}, which is older than {placed.name}")
    return placed


def layout_def(path):
    # The router's database format is its own, so the DEF written beside it is read.
    path = Path(path)
    if path.suffix == ".odb":
        print(f"Reading {path.with_suffix('.def').name} in place of {path.name}")
        path = path.with_suffix(".def")
    if not path.is_file():
        sys.exit(f"No layout at {path}")
    return path.resolve()


def run(command, log, **options):
    started = time.time()
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    return result.returncode, time.time() - started


def without_ports(netlist, ports):
    """Copy of a netlist whose listed output ports have become internal wires."""
    text = netlist.read_text()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in module[2].split(",")]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"Ports {' '.join(sorted(missing))} are not in {netlist}")
    header = f"module {module[1]} (" + ",\n    ".join(name for name in names if name not in ports) + ");"
    body = text[module.end():]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"Output {port} is not declared in {netlist}")
    return text[:module.start()] + header + body


def verilog_name(name):
    """Escaped Verilog identifier of a DEF instance name."""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def with_register_names(text, registers):
    """Copy of a netlist whose spare flops carry the names of the registers that they hold."""
    for register, spare in sorted(registers.items()):
        old, new = verilog_name(spare), verilog_name(register)
        if re.search(rf"^\s*\S+\s+{re.escape(new)}\s*\(", text, re.M):
            sys.exit(f"The netlist already has an instance {register}")
        text, count = re.subn(rf"^(\s*\S+\s+){re.escape(old)}(\s*\()", lambda match: match[1] + new + match[2],
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"Spare {spare} of {register} is found {count} times in the netlist")
        print(f"  {spare} holds {register}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove the netlist of a layout equal to the RTL.")
    parser.add_argument("level", choices=sorted(CLOCKS))
    parser.add_argument("--build-level", help="build folder of the level, such as qpa_tile_lp (default: LEVEL)")
    parser.add_argument("--layout", help="DEF or database (default: the level's last one)")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the level")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules compared at their pins")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--tile-lef", default="build/qpa_tile/qpa_tile.lef")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=1500, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--output", help="work folder (default: build/equivalence/LEVEL)")
    parser.add_argument("--stages", help="synthesis stages of the RTL (default: build/LEVEL/synth_stages)")
    parser.add_argument("--plan", help="patch plan of a metal-only change, whose new registers stand on spare flops")
    args = parser.parse_args()
    folder = args.build_level or args.level
    layout = layout_def(args.layout or last_layout(folder))
    os.chdir(ROOT)

    # Run in the real folder, because the checker refuses paths through links
    work = Path(args.output or f"build/equivalence/{folder}").resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    print(f"Proving {layout.name} of {args.level} in {work}")

    # Write the layout's netlist
    print("Writing the layout netlist")
    environment = dict(os.environ, LEVEL=args.level, PLATFORM_DIR=args.platform, DEF_FILE=str(layout),
                       TILE_LEF=str(Path(args.tile_lef).resolve()),
                       NETLIST_FILE=str(work / f"{args.level}.v"), PROOF_INPUTS_FILE=str(work / "inputs.txt"))
    code, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                         "tests/equivalence/write_netlist.tcl"], work / "netlist.log", env=environment)
    if code:
        sys.exit(f"Netlist writing failed (exit {code}), see {work / 'netlist.log'}")
    print(f"  {seconds:.0f} s")

    libraries = []
    scan_outputs = []
    for line in (work / "inputs.txt").read_text().splitlines():
        kind, value = line.split()
        if kind == "liberty":
            libraries.append(value)
        elif kind == "scan_output":
            scan_outputs.append(value)
        else:
            sys.exit(f"Unknown line in {work / 'inputs.txt'}: {line}")
    if not libraries:
        sys.exit("The netlist writer named no Liberty file")

    # Leave the scan outputs out of the netlist, as out of the reference
    print(f"Copying the netlist without {' '.join(scan_outputs)}")
    netlist = without_ports(work / f"{args.level}.v", scan_outputs)

    # Rename the taken spare flops
    # The checker pairs registers by name, and a taken flop keeps its name in
    # the spare grid. The names only guide the pairing, so a wrong pair never
    # passes, but its proof ends with no answer rather than a difference.
    if args.plan:
        registers = json.loads(Path(args.plan).read_text()).get("new_registers")
        if not registers:
            sys.exit(f"No new registers in {args.plan}")
        print(f"Naming {len(registers)} spare flops after their registers")
        netlist = with_register_names(netlist, registers)
    (inputs / "net.v").write_text(netlist)

    # Write the reference from the RTL
    print("Writing the RTL reference")
    command = equivalence_job.reference_command(args.level, inputs / "ref.v", args.rtl, libraries,
                                                args.blackbox, scan_outputs)
    code, seconds = run(command, work / "reference.log")
    if code:
        sys.exit(f"Reference writing failed (exit {code}), see {work / 'reference.log'}")
    print(f"  {seconds:.0f} s")

    # Guide the search with the synthesis stages where they exist
    hints = []
    stages = Path(args.stages) if args.stages else ROOT / "build" / folder / "synth_stages"
    if stages.is_dir():
        shutil.copytree(stages, inputs / "stages")
        hints.append("in/stages")

    # Prove
    equivalence_job.write_job(work / "job.yaml", args.level, "in/ref.v", "in/net.v", libraries,
                              CLOCKS[args.level], SEVERAL_DOMAINS[args.level], CONSTANTS, hints,
                              args.threads, args.budget)
    print(f"Proving with {args.threads} threads and a budget of {args.budget} s")
    code, seconds = run(equivalence_job.prove_command("job.yaml"), work / "run.log", cwd=work)
    meaning = equivalence_job.EXIT_MEANINGS.get(code, "unknown exit")
    print(f"  exit {code} ({meaning}) after {seconds:.0f} s")
    report = work / "report.json"
    if report.is_file():
        for line in equivalence_job.summarize(report):
            print(f"  {line}")
    else:
        print(f"  no report, see {work / 'run.log'}")

    if equivalence_job.passed(code, report):
        print(f"PASS {args.level}: {layout.name} is equal to the RTL")
        return 0
    print(f"FAIL {args.level}: {layout.name} is not proven equal to the RTL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
