# Liberty views of both levels

import gzip
import re
from pathlib import Path

from session import run_timer

CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CONDITIONS = ("nom_process", "nom_voltage", "nom_temperature")
TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token.strip('"') if token.startswith('"') else token


def read_liberty(path):
    """The library group of a Liberty file, with every group below it."""
    with open_text(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path}: ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, found '{token}' at token {position}")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def group_body(group):
        take("{")
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = take()
                if position < len(stream) and stream[position] == ";":
                    take(";")
                group.attributes.setdefault(name, []).append(value)
            elif stream[position] == "(":
                values = arguments()
                if stream[position] == "{":
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"{path}: unexpected '{stream[position]}' after '{name}'")
        take("}")

    name = take()
    if name != "library":
        raise ValueError(f"{path}: starts with '{name}', not a library group")
    library = Group(name, arguments())
    group_body(library)
    return library


def conditions(path):
    """Nominal process, voltage and temperature from a library's header."""
    found = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_\w+)\s*:\s*([-\d.]+)", line)
            if match and match[1] in CONDITIONS:
                found[match[1]] = float(match[2])
            if len(found) == len(CONDITIONS) or number > 400:
                break
    return found


def kit_conditions(platform_dir, corner):
    """The operating point of the kit's cells at a corner."""
    path = Path(platform_dir) / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{CORNER_CODES[corner]}_nldm_220123.lib"
    return conditions(path)


def cell_pins(cell):
    """Pin groups of a cell by name, bus members included."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.name] = member
    return pins


def timer_read(timer, view, work, tag):
    """Read a view in the timer and return its libraries and their cells' pins."""
    log = work / f"read_liberty_{tag}.log"
    lines = run_timer(timer, "tests/handoff/read_liberty.tcl", {"HANDOFF_LIBERTY": str(view)}, log, "LIBERTY")
    libraries = {}
    for line in lines:
        words = line.split()
        if words[:2] == ["LIBERTY", "cell"] and len(words) == 4:
            libraries.setdefault(words[2], {})[words[3]] = {}
        elif words[:2] == ["LIBERTY", "pin"] and len(words) == 6:
            libraries[words[2]][words[3]][words[4]] = words[5]
    return libraries


def netlist_ports(netlist, module):
    """Bit ports and their directions from a Verilog module's declarations."""
    text = Path(netlist).read_text(errors="replace")
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        raise ValueError(f"no module {module} in {netlist}")
    end = text.find("endmodule", start)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", text[start:end], re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_view(timer, view, level, corner, netlist, platform_dir, work):
    """Problems of one Liberty view, and a summary."""
    problems = []
    expected_library = f"{level}_{corner}"
    libraries = timer_read(timer, view, work, f"{level}_{corner}")
    if list(libraries) != [expected_library]:
        problems.append(f"the timer read libraries {', '.join(libraries) or 'none'}, wanted {expected_library}")
    cells = libraries.get(expected_library, {})
    if list(cells) != [level]:
        problems.append(f"cells {', '.join(cells) or 'none'}, wanted {level}")
    pins = cells.get(level, {})

    # Every port of the routed netlist, and no other pin
    ports = netlist_ports(netlist, level)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    for label, names in (("missing", missing), ("not in the netlist", extra), ("of another direction", turned)):
        if names:
            problems.append(f"{len(names)} pins {label}, such as {', '.join(names[:3])}")

    # Operating point of the corner's cells
    found = conditions(view)
    wanted = kit_conditions(platform_dir, corner)
    for name in CONDITIONS:
        if name not in found:
            problems.append(f"no {name}")
        elif name not in wanted or abs(found[name] - wanted[name]) > 1e-6:
            problems.append(f"{name} {found[name]:g}, the kit's {corner} cells have {wanted.get(name)}")
    summary = (f"library {expected_library}, cell {level}, {len(pins)} pins as in the netlist,"
               f" {found.get('nom_voltage', 0):g} V {found.get('nom_temperature', 0):g} C")
    return problems, summary


# Interpolation

def table_axes(table, templates):
    """Variables and index values of a table, from its template or its own indexes."""
    template = templates.get(table.name)
    variables = []
    indexes = []
    for number in (1, 2):
        variable = template.attribute(f"variable_{number}") if template else None
        index = table.attribute(f"index_{number}") or (template.attribute(f"index_{number}") if template else None)
        if variable is None and index is None:
            break
        if index is None:
            raise ValueError(f"table of template {table.name} has no index_{number}")
        variables.append(variable)
        indexes.append([float(value) for value in index[0].replace(",", " ").split()])
    return variables, indexes


def table_values(table):
    rows = table.attribute("values")
    if rows is None:
        raise ValueError(f"table of template {table.name} has no values")
    return [[float(value) for value in row.replace(",", " ").split()] for row in rows]


def curvature_bound(index, values, point):
    """Largest error of linear interpolation at point, from the second differences around it.

    Between or beyond the two nearest index values a and b the error is at most
    |(x - a)(x - b)| / 2 times the largest second derivative, h^2 / 8 at a midpoint.
    """
    if len(index) < 3:
        return 0.0
    upper = next((i for i, value in enumerate(index) if value >= point), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    largest = 0.0
    for middle in (upper - 1, upper):
        if 1 <= middle <= len(index) - 2:
            left = (values[middle] - values[middle - 1]) / (index[middle] - index[middle - 1])
            right = (values[middle + 1] - values[middle]) / (index[middle + 1] - index[middle])
            second = (right - left) / ((index[middle + 1] - index[middle - 1]) / 2)
            largest = max(largest, abs(second))
    return abs((point - index[upper - 1]) * (point - index[upper])) / 2 * largest


def interpolation_bound(table, templates, point):
    """Bound of the bilinear interpolation error of a table at a point of named variables."""
    variables, indexes = table_axes(table, templates)
    values = table_values(table)
    if len(indexes) == 1:
        return curvature_bound(indexes[0], values[0], point[variables[0]])
    x, y = point[variables[0]], point[variables[1]]
    bound_x = max(curvature_bound(indexes[0], [row[j] for row in values], x) for j in range(len(indexes[1])))
    bound_y = max(curvature_bound(indexes[1], row, y) for row in values)
    return bound_x + bound_y


def port_bounds(view, clock_slew, data_slew, load):
    """Interpolation bound of each port figure of a view: setup, hold, late and early."""
    library = read_liberty(view)
    templates = {group.name: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{view} holds {len(cells)} cells")
    kinds = {"setup_rising": "setup", "hold_rising": "hold"}
    bounds = {}
    for name, pin in cell_pins(cells[0]).items():
        # The output tables index the whole net, the port's own capacitance included
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                 "input_net_transition": clock_slew,
                 "total_output_net_capacitance": load + float(pin.attribute("capacitance", 0.0))}
        for timing in pin.children("timing"):
            timing_type = timing.attribute("timing_type")
            kind = kinds.get(timing_type)
            if timing_type == "rising_edge":
                kind = "early" if timing.attribute("sdf_cond") else "late"
            if kind is None:
                continue
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    bound = interpolation_bound(table, templates, point)
                    bounds[(name, kind)] = max(bounds.get((name, kind), 0.0), bound)
    return bounds
