#!/usr/bin/env python3
# Proofs that surviving mutants change no output

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "mutants"
CLOCK_GATE_MODEL = "tests/unit/models/ICGx1_ASAP7_75t_R.sv"

MULTIPLIER_RTL = [
    "rtl/common/qpa_clock_gate.sv",
    "rtl/tile/qpa_mul_booth_encode.sv",
    "rtl/tile/qpa_mul_booth_row.sv",
    "rtl/tile/qpa_mul_csa.sv",
    "rtl/tile/qpa_mul_compress.sv",
    "rtl/tile/qpa_mul_round.sv",
    "rtl/tile/qpa_multiplier.sv",
]
MULTIPLIER = [CLOCK_GATE_MODEL] + MULTIPLIER_RTL
TILE = [CLOCK_GATE_MODEL, "rtl/common/qpa_clock_gate.sv"] + [
    f"rtl/tile/{name}.sv" for name in (
        "qpa_add_lzc", "qpa_add_pipe", "qpa_broadcast_reg", "qpa_decode", "qpa_mul_booth_encode",
        "qpa_mul_booth_row", "qpa_mul_compress", "qpa_mul_csa", "qpa_mul_round", "qpa_multiplier",
        "qpa_regfile", "qpa_result_chain", "qpa_rsqrt_seed", "qpa_seed_table", "qpa_tile")
]


@dataclass
class Edit:
    """A mutant copy of one RTL module, made by replacing one piece of its text."""
    rtl: str
    module: str
    old: str
    new: str


@dataclass
class Claim:
    name: str
    mutant: str
    top: str
    rtl: list
    proof: str
    depth: int
    multiclock: bool = True
    edits: list = field(default_factory=list)
    blackboxes: list = field(default_factory=list)
    models: list = field(default_factory=list)


@dataclass
class Release:
    source: str
    output: str
    claims: list
    made_by: str = ""


MULTIPLIER_MUTANT = "clock inverted at the CLK pin of the multiplier's rank 4 clock gate"
MULTIPLIER_EDIT = Edit("rtl/tile/qpa_multiplier.sv", "qpa_multiplier",
                       "      .clk         (clk),\n      .enable      (rank_enable[rank]),",
                       "      .clk         (rank == 4 ? !clk : clk),\n      .enable      (rank_enable[rank]),")

CLAIMS = [
    Claim(
        name="collector_fill",
        mutant="bit 8 of 'fill_written + 9'd1' stuck at 0 in the collector",
        top="collector_fill_proof",
        rtl=["rtl/top/qpa_collector.sv", "rtl/common/qpa_sram_256x128.sv", "rtl/macros/fakeram_256x128.v"],
        proof="collector_fill.sv",
        depth=4,
        multiclock=False,
        blackboxes=["fakeram_256x128"],
    ),
    Claim(
        name="multiplier_gate",
        mutant=MULTIPLIER_MUTANT,
        top="multiplier_gate_proof",
        rtl=MULTIPLIER,
        proof="multiplier_gate.sv",
        depth=2,
        edits=[MULTIPLIER_EDIT],
    ),
    Claim(
        name="south_reset_top",
        mutant="core reset stuck at 0 in the south bundle register's out_reset, at the top",
        top="south_reset_top_proof",
        rtl=["rtl/common/qpa_reset_sync.sv", "rtl/top/qpa_bundle_register.sv", "rtl/common/qpa_sram_256x128.sv",
             "rtl/macros/fakeram_256x128.v", "rtl/top/qpa_collector.sv"],
        proof="south_reset_top.sv",
        depth=8,
        edits=[Edit("rtl/top/qpa_bundle_register.sv", "qpa_bundle_register",
                    "      out_valid <= 1'b0;\n      out_reset <= 1'b1;\n",
                    "      out_valid <= 1'b0;\n      out_reset <= in_reset;\n")],
        blackboxes=["fakeram_256x128"],
    ),
    Claim(
        name="south_reset_tile",
        mutant="core reset stuck at 0 in the south bundle register's out_reset, in each south tile",
        top="south_reset_tile_proof",
        rtl=TILE,
        proof="south_reset_tile.sv",
        depth=2,
    ),
]

# The low-power and production bases read the cell model from the repository
# and the RTL from their patched copies. Their arrays draw no mutant of the
# south bundle register's reset, so the two south_reset claims have no 1.2
# form. Release 1.3 keeps the survivors of 1.2, whose files it leaves as
# they are, and so do release 1.4, which changes only the control
# registers, and release 2.0, which leaves the collector and the
# multiplier as they are.
CLAIMS_LP = [
    Claim(
        name="collector_fill",
        mutant="bit 8 of 'fill_written + 9'd1' stuck at 0 in the clock-gated collector",
        top="collector_fill_lp_proof",
        rtl=["rtl/common/qpa_clock_gate.sv", "rtl/top/qpa_collector.sv", "rtl/common/qpa_sram_256x128.sv",
             "rtl/macros/fakeram_256x128.v"],
        proof="collector_fill_lp.sv",
        depth=8,
        models=[CLOCK_GATE_MODEL],
    ),
    Claim(
        name="multiplier_gate",
        mutant=MULTIPLIER_MUTANT,
        top="multiplier_gate_proof",
        rtl=MULTIPLIER_RTL,
        proof="multiplier_gate.sv",
        depth=2,
        edits=[MULTIPLIER_EDIT],
        models=[CLOCK_GATE_MODEL],
    ),
]

RELEASES = {
    "1.0": Release(source=".", output="build/mutants", claims=CLAIMS),
    "1.2": Release(source="build/qpa_lp/src", output="build/mutants_lp", claims=CLAIMS_LP,
                   made_by="make lp-sources"),
    "1.3": Release(source="build/qpa_13/src", output="build/mutants_13", claims=CLAIMS_LP,
                   made_by="make prod-sources"),
    "1.4": Release(source="build/qpa_14/src", output="build/mutants_14", claims=CLAIMS_LP,
                   made_by="make eco-14-sources"),
    "2.0": Release(source="build/qpa_20/src", output="build/mutants_20", claims=CLAIMS_LP,
                   made_by="make speed-sources"),
}


def mutant_copy(edit, source, folder):
    """Write the mutant module beside the design's, under its own name; returns the file name."""
    text = source.read_text()
    header = f"module {edit.module} ("
    for piece in (header, edit.old):
        count = text.count(piece)
        if count != 1:
            raise RuntimeError(f"{source} holds '{piece.strip()}' {count} times, expected once")
    text = text.replace(edit.old, edit.new).replace(header, f"module {edit.module}_mutant (")
    name = f"{edit.module}_mutant.sv"
    (folder / name).write_text(text)
    return name


def write_job(claim, work, source, replace, budget):
    """Copy the inputs into the work folder and write the sby file; returns its path."""
    sources = work / "inputs"
    sources.mkdir(parents=True)
    files = []
    inputs = [(model, ROOT / model) for model in claim.models] + [(rtl, source / rtl) for rtl in claim.rtl]
    for name, default in inputs:
        path = replace.get(name, default)
        if not path.is_file():
            raise RuntimeError(f"missing {path}")
        files.append(path)
    for edit in claim.edits:
        name = mutant_copy(edit, replace.get(edit.rtl, source / edit.rtl), sources)
        files.append(sources / name)
    files.append(HERE / claim.proof)

    # Read the clock with the Verilog reader, which knows $global_clock
    script = [f"read_slang {' '.join(path.name for path in files)} --top {claim.top}"]
    if claim.multiclock:
        files.append(HERE / "proof_clock.v")
        script.append("read_verilog -formal -overwrite proof_clock.v")
    script += [f"blackbox {name}" for name in claim.blackboxes]

    # Start both copies from the same state of zeros
    script += [f"hierarchy -top {claim.top}", "proc", "flatten", "memory_map", "setundef -zero -init", "opt_clean"]

    names = [path.name for path in files]
    if len(set(names)) != len(names):
        raise RuntimeError(f"two inputs of {claim.name} share a file name")
    job = work / f"{claim.name}.sby"
    job.write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {claim.depth}",
        f"multiclock {'on' if claim.multiclock else 'off'}",
        f"timeout {budget}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        *script,
        "",
        "[files]",
        *[str(path.resolve()) for path in files],
        "",
    ]))
    return job


def prove(claim, output, source, replace, budget):
    work = output / claim.name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        job = write_job(claim, work, source, replace, budget)
    except RuntimeError as error:
        return False, f"not run: {error}", 0.0
    started = time.time()
    log = work / "sby.log"
    if not shutil.which("sby"):
        return False, "sby is not on the path", 0.0

    # The proof tool stops its solvers at the budget; the margin covers the rest
    with open(log, "w") as out:
        process = subprocess.Popen(["sby", "-f", job.name], cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=budget + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return False, f"no answer within {budget} s, see {log}", time.time() - started
    seconds = time.time() - started
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log.read_text())
    if not done:
        return False, f"no result in {log}", seconds
    status = done[-1][0]
    if code == 0 and status == "PASS":
        return True, "proved", seconds
    failed = re.findall(r"failed assertion .* at (\S+)", log.read_text())
    where = f" at {', '.join(sorted(set(failed))[:3])}" if failed else ""
    return False, f"{status}{where}, see {log}", seconds


def main():
    parser = argparse.ArgumentParser(description="Prove that the listed mutants change no output of the design.")
    parser.add_argument("claims", nargs="*", help="claims to prove (default: all of the release)")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.0",
                        help="release whose claims are proved; 1.0 also covers 1.1 (default: 1.0)")
    parser.add_argument("--source", help="folder that holds the release's rtl/ (default: the release's own)")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="prove against a copy in place of one RTL file")
    parser.add_argument("--output", help="work folder (default: build/mutants, build/mutants_lp for 1.2, "
                                         "build/mutants_13 for 1.3, build/mutants_14 for 1.4, build/mutants_20 for 2.0)")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="claims proved side by side, two solver processes each")
    parser.add_argument("--budget", type=int, default=3600, help="seconds allowed for each claim")
    args = parser.parse_args()

    release = RELEASES[args.release]
    names = [claim.name for claim in release.claims]
    unknown = [name for name in args.claims if name not in names]
    if unknown:
        sys.exit(f"Unknown claims {' '.join(unknown)}; the claims of {args.release} are {' '.join(names)}")
    selected = [claim for claim in release.claims if not args.claims or claim.name in args.claims]

    source = (ROOT / (args.source or release.source)).resolve()
    if not (source / "rtl").is_dir():
        made_by = f" ({release.made_by} writes it)" if release.made_by and not args.source else ""
        sys.exit(f"No rtl/ in {source}{made_by}")

    replace = {}
    for pair in args.replace:
        rtl, _, copy = pair.partition("=")
        if not copy or not Path(copy).is_file():
            sys.exit(f"--replace needs RTL=COPY with an existing copy, got {pair}")
        replace[rtl] = Path(copy).resolve()
    unused = set(replace) - {name for claim in selected for name in claim.rtl + claim.models}
    if unused:
        sys.exit(f"No selected claim reads {' '.join(sorted(unused))}")

    output = (ROOT / (args.output or release.output)).resolve()
    output.mkdir(parents=True, exist_ok=True)
    print(f"release {args.release}: RTL from {source}, work in {output}", flush=True)
    for claim in selected:
        print(f"proving {claim.name}: {claim.mutant}", flush=True)

    passed = 0
    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda claim: (claim, *prove(claim, output, source, replace, args.budget)), selected)
        for claim, proved, message, seconds in results:
            print(f"{'PASS' if proved else 'FAIL'} {claim.name}: {message} ({seconds:.0f} s)", flush=True)
            passed += proved
            failed += not proved
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
