#!/usr/bin/env python3
# Slew estimates of new nets

import re
from bisect import bisect_left

import eco_patch


def read_tables(paths, masters):
    """Output transition tables and input capacitances of the named masters."""
    found = {}
    for path in paths:
        with eco_patch.open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match[1] not in masters or match[1] in found:
                continue
            body = eco_patch.group_body(text, match.end() - 1)
            found[match[1]] = parse_cell(body)
    return found


def parse_cell(body):
    cell = {"capacitance": {}, "transition": {}}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        inner = eco_patch.group_body(body, match.end() - 1)
        pin = match[1]
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", inner)
        if capacitance:
            cell["capacitance"][pin] = float(capacitance[1])
        tables = []
        for kind in ("rise_transition", "fall_transition"):
            for table in re.finditer(kind + r"\s*\([^)]*\)\s*\{", inner):
                tables.append(parse_table(eco_patch.group_body(inner, table.end() - 1)))
        if tables:
            cell["transition"][pin] = tables
    return cell


def parse_table(text):
    def numbers(key):
        found = re.search(key + r"\s*\(\s*\"([^\"]*)\"", text)
        return [float(value) for value in found[1].split(",")]
    rows = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)[1]
    values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
    return {"slews": numbers("index_1"), "loads": numbers("index_2"), "values": values}


def interpolate(points, values, point):
    index = min(max(bisect_left(points, point), 1), len(points) - 1)
    low, high = points[index - 1], points[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def transition(tables, input_slew, load):
    """Worst output transition over the arcs of one pin, extrapolated at the table edges."""
    worst = 0.0
    for table in tables:
        column = [interpolate(table["loads"], row, load) for row in table["values"]]
        worst = max(worst, interpolate(table["slews"], column, input_slew))
    return worst


def read_net_capacitance(path):
    """Total capacitance (fF) of every net of a SPEF file, by name without escapes."""
    names = {}
    totals = {}
    scale = None
    with eco_patch.open_text(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}[fields[2].upper()]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if line.startswith("*PORTS") or line.startswith("*POWER") or line.startswith("*GROUND"):
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2]) * scale
    if not totals or scale is None:
        raise ValueError(f"no capacitance unit or no net in {path}")
    return totals


def tree_length(points):
    """Rectilinear spanning tree length of a set of points."""
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    left = list(points[1:])
    total = 0.0
    while left:
        distance, index = min((min(abs(x - a) + abs(y - b) for a, b in reached), index)
                              for index, (x, y) in enumerate(left))
        total += distance
        reached.append(left.pop(index))
    return total
