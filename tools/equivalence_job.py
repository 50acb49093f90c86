# Equivalence job for gatesyn and eqcheck

import json
from pathlib import Path

EXIT_MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def reference_command(top, output, sources, libraries, blackboxes, removed_ports):
    """Command that writes the RTL as a flat reference, with its black boxes in OUTPUT.boxes."""
    command = ["gatesyn", "ref", "--top", top, "-o", str(output)]
    for library in libraries:
        command += ["--lib", str(library)]
    for box in blackboxes:
        command += ["--blackbox", box]
    for port in removed_ports:
        command += ["--remove-port", port]
    return command + [str(source) for source in sources]


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, top, reference, netlist, libraries, clocks, several_domains, constants, hints, threads,
              budget_seconds):
    """Write the job file. Paths are relative to the job's folder, where the checker runs."""
    boxes = f"{reference}.boxes"
    constant_map = ", ".join(f"{name}: {value}" for name, value in constants.items())
    lines = [
        "input_paths:",
        f"  - {quoted_list([reference, boxes])}",
        f"  - {quoted_list([netlist, boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
        f"constants: {{{constant_map}}}",
    ]

    # Turn the pulse guard off where a second domain runs on a clock made by a
    # register, as cfg_clk is. With the guard on, the search finds no relation
    # between the registers there. Glitches and crossings are left to the
    # crossing check.
    if several_domains:
        lines.append("control_rule: off")

    if hints:
        lines.append(f"hints: {quoted_list(hints)}")
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {budget_seconds}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_reset_job(path, top, reference, netlist, libraries, clocks, resets, hints, threads, budget_seconds):
    """Write a job that compares the outputs from a reset on, with the registers free.

    The netlist may then hold registers that the reference lacks, such as
    copies of one register. Paths are relative to the job's folder.
    """
    boxes = f"{reference}.boxes"
    reset_map = ", ".join(f"{name}: {value}" for name, value in resets.items())
    lines = [
        "input_paths:",
        f"  - {quoted_list([reference, boxes])}",
        f"  - {quoted_list([netlist, boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted_list(libraries)}",
        "mode: reset",
        "registers: free",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
        f"reset: {{{reset_map}}}",
        "reset_cycles: 1",
    ]
    if hints:
        lines.append(f"hints: {quoted_list(hints)}")
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {budget_seconds}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def prove_command(job):
    return ["eqcheck", "--config", str(job)]


def summarize(report_path):
    """Lines that tell the verdict, the compared points and the first differences."""
    report = json.loads(Path(report_path).read_text())
    lines = [f"verdict {report['verdict']} (exit {report['exit_code']})"]
    if report.get("why"):
        lines.append(f"why: {report['why']}")
    for design in report["designs"]:
        points = design["compare_points"]
        lines.append(
            f"{design['role']}: {points['collected']} compare points, {points['open']} open, "
            f"{points['broken']} broken, {design['free_variables']['sequential_outputs']} register outputs"
        )
    comparison = report.get("comparison", {})
    lines.append(
        f"compared {comparison.get('compare_points_compared', 0)} of "
        f"{comparison.get('compare_points_comparable', 0)} points, "
        f"{comparison.get('differences_found', 0)} differences"
    )
    for difference in comparison.get("differences", [])[:8]:
        lines.append(f"difference at {difference['golden']} after {difference['frames']} cycles")
    lines.append(f"{report['counted']['box_pins_compared']} pins of black boxes and macros compared")
    for assumption in report.get("assumes", []):
        lines.append(f"assumes: {assumption}")
    resources = report.get("resources", {})
    lines.append(f"wall {resources.get('wall_s', 0):.0f} s, peak {resources.get('peak_rss_mb', 0)} MB")
    return lines


def refuted(exit_code, report_path):
    """True for an exit of 1 with a difference that the checker traced, not one seen under names or a guess."""
    if exit_code != 1 or not Path(report_path).is_file():
        return False
    report = json.loads(Path(report_path).read_text())
    comparison = report.get("comparison", {})
    return (report.get("verdict") == "NOT-EQUIVALENT" and comparison.get("difference_kind") == "refuted"
            and comparison.get("differences_found", 0) > 0)


def passed(exit_code, report_path):
    """Only an exit of 0 with an equivalent verdict in the report passes."""
    if exit_code != 0 or not Path(report_path).is_file():
        return False
    return json.loads(Path(report_path).read_text()).get("verdict") == "EQUIVALENT"
