# Port arcs of the array's views against the routed top

import re
from pathlib import Path

from liberty_view import netlist_ports, port_bounds
from session import run_timer

# Constraints that the routed top is timed with, unless a release names its own
SDC = Path(__file__).resolve().parent.parent.parent / "constraints" / "qpa_array.sdc"

# Slews and load of the comparison, between the tables' index points
DATA_SLEW = 30.0
CLOCK_SLEW = 30.0
LOAD = 10.0

# Allow 3% of the clock insertion delay for the view's folded clock and data delays
# At the tables' own index points, where nothing is interpolated, the views
# differed from the timer by up to 2.2% of it (7.0 ps of 318 ps at SS).
FOLDING_SHARE = 0.03
ROUNDING = 0.01
KINDS = ("setup", "hold", "late", "early")


def write_harness(netlist, path):
    """A top that holds one copy of the array, with its ports."""
    ports = netlist_ports(netlist, "qpa_array")
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module qpa_array_harness ({', '.join(buses)});"]
    for base, (direction, indexes) in buses.items():
        width = f"[{max(indexes)}:{min(indexes)}] " if indexes else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  qpa_array u_array ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def port_figures(lines):
    """Figures of PORT lines by port and kind, with the rest of each line."""
    figures = {}
    extra = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PORT"]:
            if len(words) < 4 or words[2] not in KINDS:
                raise ValueError(f"unparsed timer line: {line}")
            value = None if words[3] == "none" else float(words[3])
            figures[(words[1], words[2])] = (value, words[4:])
        elif words[:2] == ["PORTS", "insertion"] and len(words) == 3:
            extra["insertion"] = float(words[2])
        elif words[:2] == ["PORTS", "period"] and len(words) == 3:
            extra["period"] = float(words[2])
        elif words[:2] == ["PORTS", "inside"] and len(words) == 7:
            extra[f"inside_{words[2]}"] = words[3:]
    return figures, extra


def time_layout(timer, build, corner, work, sdc):
    environment = {"PORT_CORNER": corner, "PORT_SOURCE": "layout", "SDC_FOR_VIEWS": "1", "PORT_SDC": str(sdc),
                   "PORT_TILE_VIEW": str(build / "qpa_tile" / f"qpa_tile_{corner}.lib"),
                   "PORT_DB": str(build / "qpa_array" / "6_final.odb"),
                   "PORT_SPEF": str(build / "qpa_array" / "6_final.spef"),
                   "PORT_DATA_SLEW": str(DATA_SLEW), "PORT_CLOCK_SLEW": str(CLOCK_SLEW), "PORT_LOAD": str(LOAD)}
    log = work / f"ports_layout_{corner}.log"
    return port_figures(run_timer(timer, "tests/handoff/port_timing.tcl", environment, log, "PORTS"))


def time_view(timer, view, harness, corner, work, tag, period):
    environment = {"PORT_CORNER": corner, "PORT_SOURCE": "view", "PORT_VIEW": str(view),
                   "PORT_HARNESS": str(harness), "PORT_PERIOD": str(period),
                   "PORT_DATA_SLEW": str(DATA_SLEW), "PORT_CLOCK_SLEW": str(CLOCK_SLEW), "PORT_LOAD": str(LOAD)}
    log = work / f"ports_view_{tag}.log"
    return port_figures(run_timer(timer, "tests/handoff/port_timing.tcl", environment, log, "PORTS"))[0]


def compare(layout, view, bounds, insertion):
    """Rows of the comparison and the problems found."""
    folding = FOLDING_SHARE * insertion
    rows = []
    problems = []
    for key in sorted(set(layout) | set(view)):
        port, kind = key
        timed, details = layout.get(key, (None, []))
        modelled = view.get(key, (None, []))[0]
        if key not in layout or key not in view:
            problems.append(f"{port} {kind} is timed on one side only")
            continue
        if timed is None or modelled is None:
            if timed != modelled:
                problems.append(f"{port} {kind}: {'no arc in the view' if modelled is None else 'no path in the layout'}")
            continue
        tolerance = bounds.get(key, 0.0) + folding + ROUNDING
        difference = modelled - timed
        memory = details[1] if len(details) > 1 else "-"
        rows.append((port, kind, timed, modelled, difference, tolerance, memory))
        if abs(difference) > tolerance:
            problems.append(f"{port} {kind}: view {modelled:.2f} ps, layout {timed:.2f} ps,"
                            f" off by {difference:+.2f} ps against {tolerance:.2f} ps")
    return rows, problems


def write_table(rows, corner, insertion, path):
    lines = [f"Port arcs of qpa_array_{corner} against the routed top at {corner}",
             f"Data slew {DATA_SLEW:g} ps, clock slew {CLOCK_SLEW:g} ps, load {LOAD:g} fF,"
             f" clock insertion {insertion:.1f} ps",
             "Each line: port, figure, layout (ps), view (ps), difference, tolerance, memory on the path", ""]
    for port, kind, timed, modelled, difference, tolerance, memory in rows:
        lines.append(f"{port:<20} {kind:<6} {timed:9.2f} {modelled:9.2f} {difference:+7.2f} {tolerance:6.2f}  {memory}")
    path.write_text("\n".join(lines) + "\n")


def check_corner(timer, handoff, build, corner, work, reports, view=None, layout_cache=None, sdc=SDC):
    """Problems of one corner's array view, a summary and the layout's extra figures."""
    view = Path(view) if view else handoff / "qpa_array" / f"qpa_array_{corner}.lib"
    harness = work / "qpa_array_harness.v"
    write_harness(build / "qpa_array" / "6_final.v", harness)
    if layout_cache is not None and corner in layout_cache:
        layout, extra = layout_cache[corner]
    else:
        layout, extra = time_layout(timer, build, corner, work, sdc)
        if layout_cache is not None:
            layout_cache[corner] = (layout, extra)
    if "insertion" not in extra or "period" not in extra:
        raise ValueError("the layout session printed no insertion delay or no clock period")
    modelled = time_view(timer, view, harness, corner, work, f"{corner}_{view.stem}", extra["period"])
    bounds = port_bounds(view, CLOCK_SLEW, DATA_SLEW, LOAD)
    rows, problems = compare(layout, modelled, bounds, extra["insertion"])
    if reports is not None:
        write_table(rows, corner, extra["insertion"], reports / f"port_arcs_{corner}.txt")
    if not rows:
        problems.append("no arc compared")
    worst = max(rows, key=lambda row: abs(row[4]) / row[5]) if rows else None
    summary = (f"{len(rows)} figures within tolerance, worst {worst[0]} {worst[1]} off by {worst[4]:+.2f} ps"
               f" against {worst[5]:.2f} ps" if worst else "nothing compared")
    return problems, summary, rows, extra
