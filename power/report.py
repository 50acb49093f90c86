#!/usr/bin/env python3
# Power breakdown of a routed level

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TILE_UNITS = [
    ("u_add", "add pipeline"),
    ("u_multiplier", "multiplier"),
    ("u_regfile", "register file"),
    ("u_seed", "reciprocal square root seed"),
    ("u_decode", "decode"),
    ("u_broadcast", "broadcast register"),
    ("u_result", "result chain"),
    ("clock_tree", "clock tree"),
    ("ports", "ports"),
]
TOP_UNITS = [
    ("u_sequencer", "sequencer"),
    ("u_program_memory", "program memory"),
    ("u_broadcast_memory", "broadcast memory"),
    ("u_collector", "collector"),
    ("u_stream_in", "stream input"),
    ("u_stream_out", "stream output"),
    ("u_control_regs", "control registers"),
    ("u_clock_reset", "clock and reset"),
    ("u_status_hold", "status hold"),
    ("u_north_bundle", "north bundle register"),
    ("u_south_bundle", "south bundle register"),
    ("clock_tree", "clock tree"),
    ("ports", "ports"),
]
OTHER_UNIT = ("other", "not attributed")
SPARE_UNIT = ("spares", "spare cells")
TILE_OF = {"qpa_array_eco": "qpa_tile", "qpa_array_lp": "qpa_tile_lp", "qpa_array_13": "qpa_tile_13",
           "qpa_array_20": "qpa_tile_20"}
LEVELS = ["qpa_tile", "qpa_tile_lp", "qpa_tile_13", "qpa_tile_20", "qpa_array_eco", "qpa_array_lp", "qpa_array_13",
          "qpa_array_20"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_EDGE|TAP_)")
SPARE = re.compile(r"^spare_")

ATTRIBUTION_RULE = (
    "Registers, clock gates and named cells belong to the unit that their hierarchical name "
    "starts with, and port buffers to the ports. A clock buffer or inverter (a cell that drives "
    "a clock net) belongs to the clock tree. Every other cell is followed forward through "
    "combinational cells to the first registers, clock gates, SRAM pins and output ports that it "
    "reaches, and goes to the unit that owns most of those endpoints (each endpoint counted "
    "once, an SRAM counting for its memory). A tie, or a cell that reaches no unit, is settled "
    "the same way on the registers, SRAM outputs and input ports of its fan-in. A cell with "
    "neither goes to 'not attributed'.")
CLOCK_SPLIT_METHOD = (
    "The workload analysis is repeated with every net outside the clock network at its own duty "
    "and zero toggles, while the clock nets, gated ones included, keep their workload activity. "
    "A register's internal power in that second analysis is the part its clock pin causes; the "
    "rest of its workload internal power is charged to the register row. The tool charges a net's "
    "switching power to the cell that drives it. The clock nets row takes that switching from the "
    "clock buffers, inverters and gates, so those rows keep only their internal and leakage power. "
    "The net from the clock port has no driving cell and is counted nowhere, as in the sign-off "
    "figure.")
SPARE_RULE = (
    "Spare cells (spare_*) form a group and a unit of their own, so they are not in the register, "
    "logic or clock rows. Their clock pins are split off as a register's are. A clock net that reaches "
    "a spare flop gives the spares the share of its switching that their pin capacitance takes of "
    "the net's. A tree cell that drives nothing but spares goes to them whole. The wire to a spare on "
    "a shared net and the internal power of the tree cell that drives it stay in the clock rows.")
DECODE_RULE = (
    "qpa_decode has no register, and its outputs are mostly slices of the broadcast word, so it "
    "has no cell of its own once the netlist is flat. It is sized as the combinational cells "
    "whose whole fan-in is the instruction fields of the broadcast register (u_broadcast.out_word, "
    "out_valid and out_reset) and the tile_id ports, and which reach a register outside the "
    "broadcast register. Logic that synthesis merged with a unit's own signals is not counted, "
    "so this is a lower bound.")
ELEMENT_MATCH_RULE = (
    "From release 2.0 the broadcast register holds the element match of a move "
    "(u_broadcast.out_element_here) in place of the tile_id comparison, and it counts as an "
    "instruction field.")


def fail(message):
    print(f"power report: error: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power report: {message}", flush=True)


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: expected columns {columns}, found {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: expected {len(columns)} fields, found '{line.rstrip()}'")
            rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_power(path):
    power = {}
    for name, internal, switching, leakage in read_table(path, ["instance", "internal", "switching", "leakage"]):
        try:
            power[name] = (float(internal), float(switching), float(leakage))
        except ValueError:
            fail(f"{path}: unreadable power of {name}")
    return power


def read_report_total(path):
    """Total line of a report_power text report, in watts."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing report {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            try:
                return [float(word) for word in words[1:5]]
            except ValueError:
                break
    fail(f"{path} has no Total line")


def read_activity(path):
    """Header and rows of an activity table of power/activity.py."""
    path = Path(path)
    if not path.is_file():
        fail(f"no activity file {path}")
    header = {}
    rows = {}
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                words = line[1:].split()
                if not words:
                    continue
                key = words[0].rstrip(":")
                if key == "clock":
                    if len(words) < 6 or words[2] != "period_ns" or words[4] != "cycles":
                        fail(f"{path}:{number}: unreadable clock line")
                    header["clock"] = words[1]
                    header["period_ns"] = float(words[3])
                    header["cycles"] = int(words[5])
                elif key == "window_ns":
                    header["window"] = (float(words[1]), float(words[2]))
                elif key in ("generated-by", "level", "instance"):
                    header[key] = " ".join(words[1:])
                continue
            if "columns" not in header:
                if line.split("\t") != ["net", "toggles", "high_ns"]:
                    fail(f"{path}:{number}: expected the column line 'net toggles high_ns'")
                header["columns"] = True
                continue
            if not line:
                continue
            fields = line.split("\t")
            try:
                rows[fields[0]] = (int(fields[1]), float(fields[2]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable row '{line}'")
    for key in ("generated-by", "level", "instance", "window", "clock", "cycles", "columns"):
        if key not in header:
            fail(f"{path} has no '{key}' header line")
    header["window_ns"] = header["window"][1] - header["window"][0]
    return header, rows


def loose(name):
    return name.replace("\\", "").replace(" ", "")


class Design:
    def __init__(self, raw):
        self.cells = {}
        for name, master, *flags in read_table(raw / "cells.tsv",
                                               ["instance", "master", "sequential", "clock_gate",
                                                "buffer", "inverter", "macro"]):
            sequential, clock_gate, buffer, inverter, macro = (flag == "1" for flag in flags)
            self.cells[name] = dict(master=master, sequential=sequential, clock_gate=clock_gate,
                                    buffer=buffer, inverter=inverter, macro=macro)
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.clock_nets = set()
        for instance, pin, direction, net, clock, register_clock in read_table(
                raw / "pins.tsv", ["instance", "pin", "direction", "net", "clock", "register_clock"]):
            if instance not in self.cells:
                fail(f"pins.tsv names unknown instance {instance}")
            self.pins[instance].append((pin, direction, net, register_clock == "1"))
            if net == "-":
                continue
            if clock == "1":
                self.clock_nets.add(net)
            if direction == "output":
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.loads[net].append((instance, pin))
        self.ports = {}
        for port, direction, net in read_table(raw / "ports.tsv", ["port", "direction", "net"]):
            self.ports[port] = (direction, net)
            if direction == "input" and net != "-":
                self.driver.setdefault(net, ("port", port))
            elif direction == "output" and net != "-":
                self.loads[net].append(("port", port))
        self.nets = set(self.driver) | set(self.loads)

    def outputs(self, instance):
        return [net for pin, direction, net, _ in self.pins[instance] if direction == "output" and net != "-"]

    def inputs(self, instance):
        return [net for pin, direction, net, _ in self.pins[instance] if direction == "input" and net != "-"]


def classify(design, name):
    cell = design.cells[name]
    master = cell["master"]
    if PHYSICAL.match(master) or PHYSICAL.match(name):
        return "physical"
    if master.startswith("fakeram"):
        return "sram"
    if master == "qpa_tile":
        return "tile"
    if cell["macro"]:
        fail(f"macro {name} of unknown master {master}")
    if SPARE.match(name):
        return "spare"
    if cell["clock_gate"]:
        return "clock_gate"
    if cell["sequential"]:
        return "register"
    if any(net in design.clock_nets for net in design.outputs(name)):
        return "clock_buffer"
    if name.startswith("hold"):
        return "hold"
    if name.startswith("rebuffer"):
        return "rebuffer"
    if name.startswith(("load_slew", "max_length")):
        return "design_repair"
    if "port_buffer" in name or name.startswith("scan_out_buffer"):
        return "port_buffer"
    if name.startswith("remap"):
        return "remap"
    return "logic"


def name_unit(name, unit_keys):
    head = name.split(".", 1)[0]
    return head if "." in name and head in unit_keys else None


def register_stem(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def attribute(design, kinds, unit_keys, level):
    """Unit of every cell, the decode set and the endpoint counts behind each choice."""
    units = {}
    endpoint_id = {}
    endpoint_unit = []

    def endpoint(key, unit):
        if key not in endpoint_id:
            endpoint_id[key] = len(endpoint_unit)
            endpoint_unit.append(unit)
        return endpoint_id[key]

    # Fixed units
    for name, kind in kinds.items():
        if kind == "physical":
            continue
        if kind == "tile":
            units[name] = "tiles"
        elif kind in ("spare", "spare_tree"):
            units[name] = "spares"
        elif kind == "sram":
            units[name] = "sram:" + (name_unit(name, unit_keys) or "other")
        elif kind == "port_buffer":
            units[name] = "ports"
        elif kind == "clock_buffer":
            units[name] = name_unit(name, unit_keys) or "clock_tree"
        elif kind in ("register", "clock_gate"):
            units[name] = name_unit(name, unit_keys) or "other"
        elif name_unit(name, unit_keys):
            units[name] = name_unit(name, unit_keys)

    # Endpoints and startpoints
    def is_stop(instance):
        return instance == "port" or kinds.get(instance) in ("register", "clock_gate", "sram", "tile")

    def stop_unit(instance, pin):
        if instance == "port":
            return None
        kind = kinds[instance]
        if kind == "sram":
            return name_unit(instance, unit_keys)
        if kind == "tile":
            return None
        return units.get(instance)

    free = [name for name, kind in kinds.items()
            if kind not in ("physical", "register", "clock_gate", "sram", "tile", "clock_buffer", "spare",
                            "spare_tree")]
    free_set = set(free)

    # Order the free cells from inputs to outputs
    fanin_cells = {name: set() for name in free}
    fanout_cells = {name: set() for name in free}
    for name in free:
        for net in design.inputs(name):
            source = design.driver.get(net)
            if source and source[0] in free_set:
                fanin_cells[name].add(source[0])
                fanout_cells[source[0]].add(name)
    pending = {name: len(fanin_cells[name]) for name in free}
    order = [name for name in free if pending[name] == 0]
    for name in order:
        for successor in fanout_cells[name]:
            pending[successor] -= 1
            if pending[successor] == 0:
                order.append(successor)
    if len(order) != len(free):
        fail(f"combinational loop among {len(free) - len(order)} cells, attribution impossible")

    backward = {}
    for name in order:
        bits = 0
        for net in design.inputs(name):
            source = design.driver.get(net)
            if source is None:
                continue
            if source[0] in free_set:
                bits |= backward[source[0]]
            elif is_stop(source[0]):
                key = ("start",) + source
                bits |= 1 << endpoint(key, stop_unit(*source))
        backward[name] = bits
    forward = {}
    for name in reversed(order):
        bits = 0
        for net in design.outputs(name):
            for load in design.loads.get(net, []):
                if load[0] in free_set:
                    bits |= forward[load[0]]
                elif is_stop(load[0]):
                    # A cell counts once however many of its pins are reached
                    key = ("end",) + load if load[0] == "port" or kinds[load[0]] == "tile" else ("end", load[0])
                    bits |= 1 << endpoint(key, stop_unit(*load))
        forward[name] = bits

    masks = defaultdict(int)
    for index, unit in enumerate(endpoint_unit):
        if unit:
            masks[unit] |= 1 << index

    def counts(bits):
        return {unit: (bits & mask).bit_count() for unit, mask in masks.items() if bits & mask}

    # Decode of the tile
    decode = set()
    if not level.startswith("qpa_array"):
        instruction = 0
        tile_id = 0
        for key, index in endpoint_id.items():
            if key[0] != "start":
                continue
            if key[1] == "port" and key[2].startswith("tile_id"):
                tile_id |= 1 << index
            elif key[1] != "port" and re.match(r"u_broadcast\.out_(word|valid|reset|element_here)\b", key[1]):
                instruction |= 1 << index
        allowed = instruction | tile_id
        others = 0
        for unit, mask in masks.items():
            if unit != "u_broadcast":
                others |= mask
        for name in free:
            if kinds[name] == "port_buffer" or name in units:
                continue
            bits = backward[name]
            if bits and bits & ~allowed == 0 and bits & instruction and forward[name] & others:
                decode.add(name)

    # Attribute the rest
    reasons = Counter()
    for name in free:
        if name in units:
            continue
        if name in decode:
            units[name] = "u_decode"
            reasons["decode rule"] += 1
            continue
        ahead = counts(forward[name])
        behind = counts(backward[name])
        if ahead:
            best = max(ahead.values())
            tied = sorted(unit for unit, count in ahead.items() if count == best)
            if len(tied) == 1:
                units[name] = tied[0]
                reasons["forward majority"] += 1
                continue
            scored = sorted(tied, key=lambda unit: (-behind.get(unit, 0), unit))
            units[name] = scored[0]
            reasons["forward tie, fan-in"] += 1
            continue
        if behind:
            best = max(behind.values())
            units[name] = sorted(unit for unit, count in behind.items() if count == best)[0]
            reasons["fan-in only"] += 1
            continue
        units[name] = "other"
        reasons["no unit"] += 1

    decode_fanout = Counter()
    for name in decode:
        reached = {unit for unit in counts(forward[name]) if unit != "u_broadcast"}
        decode_fanout[len(reached)] += 1
    return units, decode, reasons, decode_fanout


def sum_power(power, names):
    total = [0.0, 0.0, 0.0]
    for name in names:
        values = power.get(name)
        if values is None:
            fail(f"no power for instance {name}")
        for index in range(3):
            total[index] += values[index]
    return total


def row(name, values, parent=None, note=None, cells=None):
    internal, switching, leakage = (value * 1e3 for value in values)
    entry = dict(name=name, internal_mw=internal, switching_mw=switching, leakage_mw=leakage,
                 total_mw=internal + switching + leakage)
    if parent:
        entry["parent"] = parent
    if note:
        entry["note"] = note
    if cells is not None:
        entry["cells"] = cells
    return entry


def spare_clock_loads(raw, design, kinds):
    """Tree cells that serve only spares, and the share of each clock driver's switching that spares load."""
    spares = {name for name, kind in kinds.items() if kind == "spare"}
    path = raw / "spare_clock_loads.tsv"
    if not path.is_file():
        fail(f"{len(spares)} spare cells but no {path}: the analysis predates the spare cells")
    loads = defaultdict(dict)
    totals = {}
    for net, pin, pin_cap, net_cap in read_table(path, ["net", "pin", "pin_capacitance", "net_capacitance"]):
        instance = pin.rpartition("/")[0]
        try:
            loads[net][instance] = loads[net].get(instance, 0.0) + float(pin_cap)
            totals[net] = float(net_cap)
        except ValueError:
            fail(f"{path}: unreadable capacitance of {pin}")
    for name in spares:
        for net in design.inputs(name):
            if net in design.clock_nets and name not in loads.get(net, {}):
                fail(f"{path} has no load {name} on clock net {net}")

    # Climb from the spares through tree cells whose every load is a spare
    serving = set(spares)
    changed = True
    while changed:
        changed = False
        for net in loads:
            source = design.driver.get(net)
            if source is None or source[0] == "port" or source[0] in serving:
                continue
            if kinds[source[0]] != "clock_buffer":
                continue
            sinks = [load[0] for output in design.outputs(source[0]) for load in design.loads.get(output, [])]
            if sinks and all(sink in serving for sink in sinks):
                serving.add(source[0])
                changed = True
    tree = serving - spares

    fractions = {}
    for net, capacitances in loads.items():
        source = design.driver.get(net)
        if source is None or source[0] == "port" or source[0] in serving:
            continue
        share = sum(value for instance, value in capacitances.items() if instance in serving)
        if share:
            if totals[net] <= 0.0:
                fail(f"{path}: clock net {net} has no capacitance")
            fractions[source[0]] = fractions.get(source[0], 0.0) + share / totals[net]
    return tree, fractions


def spare_load_by_kind(kinds, power, fractions):
    """Switching that the spares load onto clock nets, by the kind of cell that drives them."""
    load = defaultdict(float)
    for driver, fraction in fractions.items():
        load[kinds[driver]] += fraction * power[driver][1]
    stray = set(load) - {"clock_buffer", "clock_gate", "register"}
    if stray:
        fail(f"spare clock pins on nets driven by {sorted(stray)} cells")
    return load


def group_rows(design, kinds, power, clock_only, spare_fractions=None):
    """Groups of one analysis; clock_only splits the registers' internal power."""
    by_kind = defaultdict(list)
    for name, kind in kinds.items():
        by_kind[kind].append(name)
    spare_load = spare_load_by_kind(kinds, power, spare_fractions or {})
    rows = []
    registers = by_kind["register"]
    clock_pin = [0.0, 0.0, 0.0]
    for name in registers:
        clock_pin[0] += clock_only[name][0]
    register_total = sum_power(power, registers)
    register_rest = [register_total[0] - clock_pin[0], register_total[1] - spare_load["register"],
                     register_total[2]]
    clock_buffers = sum_power(power, by_kind["clock_buffer"])
    clock_gates = sum_power(power, by_kind["clock_gate"])
    tree_load = spare_load["clock_buffer"] + spare_load["clock_gate"]
    clock_total = [clock_buffers[i] + clock_gates[i] + clock_pin[i] for i in range(3)]
    clock_total[1] -= tree_load
    rows.append(row("clock network", clock_total))

    # Take the clock nets' switching off their drivers, the tree cells and the gates
    clock_nets = [0.0, clock_buffers[1] + clock_gates[1] - tree_load, 0.0]
    rows.append(row("clock buffers and inverters", [clock_buffers[0], 0.0, clock_buffers[2]],
                    parent="clock network", cells=len(by_kind["clock_buffer"])))
    rows.append(row("clock nets (switching)", clock_nets, parent="clock network",
                    note="nets driven by the clock tree and the clock gates"))
    rows.append(row("clock gates", [clock_gates[0], 0.0, clock_gates[2]], parent="clock network",
                    cells=len(by_kind["clock_gate"])))
    rows.append(row("register clock pins (internal)", clock_pin, parent="clock network",
                    cells=len(registers)))
    rows.append(row("registers", register_rest, cells=len(registers),
                    note="internal power apart from the clock pin, switching of the outputs"))
    combinational_kinds = [("rebuffer", "setup-repair buffers (rebuffer*)"),
                           ("design_repair", "design-repair buffers (load_slew*, max_length*)"),
                           ("port_buffer", "port buffers"),
                           ("remap", "logic remapped by repair (remap*)"),
                           ("logic", "other logic")]
    combinational = [sum_power(power, by_kind[kind]) for kind, _ in combinational_kinds]
    rows.append(row("combinational logic", [sum(values[i] for values in combinational) for i in range(3)],
                    cells=sum(len(by_kind[kind]) for kind, _ in combinational_kinds)))
    for (kind, label), values in zip(combinational_kinds, combinational):
        if by_kind[kind]:
            rows.append(row(label, values, parent="combinational logic", cells=len(by_kind[kind])))
    rows.append(row("hold buffers (hold*)", sum_power(power, by_kind["hold"]), cells=len(by_kind["hold"])))

    # Spare cells with their clock pins, their share of the clock nets and the tree cells of their own
    spares = by_kind["spare"]
    if spares:
        tree = by_kind["spare_tree"]
        flops = [name for name in spares if design.cells[name]["sequential"]]
        pins = [sum(clock_only[name][0] for name in flops), 0.0, 0.0]
        own = sum_power(power, spares)
        tree_power = sum_power(power, tree)
        load = sum(spare_load.values())
        rows.append(row("spare cells (spare_*)", [own[0] + tree_power[0], own[1] + tree_power[1] + load,
                                                  own[2] + tree_power[2]], cells=len(spares) + len(tree)))
        rows.append(row("spare flop clock pins (internal)", pins, parent="spare cells (spare_*)", cells=len(flops)))
        rows.append(row("clock net load of the spares (switching)", [0.0, load, 0.0], parent="spare cells (spare_*)",
                        note=f"pin capacitance share of {len(spare_fractions or {})} clock nets"))
        if tree:
            rows.append(row("tree cells that drive only spares", tree_power, parent="spare cells (spare_*)",
                            cells=len(tree)))
        rows.append(row("spare cells apart from their clock pins", [own[0] - pins[0], own[1], own[2]],
                        parent="spare cells (spare_*)", cells=len(spares),
                        note="leakage, and internal power with tied inputs"))
    physical = sum_power(power, by_kind["physical"])
    if any(physical):
        rows.append(row("fill, tap and edge cells", physical, cells=len(by_kind["physical"])))
    return rows, by_kind


def standard_total(rows):
    return sum(entry["total_mw"] for entry in rows if "parent" not in entry)


def leakage_total(rows):
    return sum(entry["leakage_mw"] for entry in rows if "parent" not in entry)


def held_registers(design, kinds, units, rows, header, clock_only):
    """Registers without a clock gate and how often they keep their state."""
    cycles = header["cycles"]

    # Find the clock nets behind clock gates
    gated_nets = set()
    front = [net for name, kind in kinds.items() if kind == "clock_gate" for net in design.outputs(name)]
    while front:
        net = front.pop()
        if net in gated_nets:
            continue
        gated_nets.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            cell = design.cells[instance]
            if (cell["buffer"] or cell["inverter"]) and not cell["sequential"]:
                front.extend(design.outputs(instance))

    by_unit = defaultdict(lambda: dict(registers=0, register_cycles=0, held_cycles=0, held_90=0, held_99=0,
                                       divided_clock=0, clock_pin_mw=0.0, clock_pin_90_mw=0.0,
                                       clock_pin_99_mw=0.0, stoppable_mw=0.0))
    by_stem = defaultdict(lambda: dict(unit="", registers=0, register_cycles=0, held_cycles=0, held_90=0,
                                       held_99=0, clock_pin_mw=0.0, stoppable_mw=0.0))
    unmeasured = []
    over = 0
    gated = 0
    for name, kind in kinds.items():
        if kind != "register":
            continue
        clock_pins = [net for pin, direction, net, register_clock in design.pins[name] if register_clock]
        if not clock_pins or clock_pins[0] in gated_nets:
            gated += 1
            continue

        # Count the register's own clock edges, which a divided clock halves
        outputs = {pin: net for pin, direction, net, _ in design.pins[name] if direction == "output" and net != "-"}
        net = outputs.get("Q") or outputs.get("QN") or next(iter(outputs.values()), None)
        if net is None or net not in rows or clock_pins[0] not in rows or rows[clock_pins[0]][0] < 2:
            unmeasured.append(name)
            continue
        edges = rows[clock_pins[0]][0] // 2
        toggles = rows[net][0]
        if toggles > edges:
            over += 1
        held = max(0, edges - toggles)
        share = held / edges
        clock_pin = clock_only[name][0] * 1e3
        unit = units.get(name, "other")
        stem = by_stem[register_stem(name)]
        for entry in (by_unit[unit], stem):
            entry["registers"] += 1
            entry["register_cycles"] += edges
            entry["held_cycles"] += held
            entry["held_90"] += share >= 0.9
            entry["held_99"] += share >= 0.99
            entry["clock_pin_mw"] += clock_pin
            entry["stoppable_mw"] += clock_pin * share
        by_unit[unit]["divided_clock"] += abs(edges - cycles) > 1
        if share >= 0.9:
            by_unit[unit]["clock_pin_90_mw"] += clock_pin
        if share >= 0.99:
            by_unit[unit]["clock_pin_99_mw"] += clock_pin
        stem["unit"] = unit
    for entry in list(by_unit.values()) + list(by_stem.values()):
        entry["held_share"] = entry["held_cycles"] / entry["register_cycles"] if entry["register_cycles"] else 0.0
    return dict(by_unit=dict(by_unit), by_stem=dict(by_stem), unmeasured=unmeasured,
                over_one_toggle_a_cycle=over, behind_gates=gated, gated_clock_nets=len(gated_nets))


def clock_gate_table(design, kinds, units, rows, header):
    cycles = header["cycles"]
    window = header["window_ns"]
    table = []
    for name, kind in sorted(kinds.items()):
        if kind != "clock_gate":
            continue
        enable = None
        gated = None
        for pin, direction, net, _ in design.pins[name]:
            if direction == "output":
                gated = net
            elif pin.upper() in ("ENA", "EN", "E"):
                enable = net
        if gated is None or gated not in rows:
            fail(f"clock gate {name} has no gated clock net in the activity")
        registers = Counter()
        srams = []
        front = [gated]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    continue
                if kinds[instance] == "register":
                    registers[register_stem(instance)] += 1
                elif kinds[instance] == "sram":
                    srams.append(instance)
                elif kinds[instance] in ("clock_buffer", "spare_tree"):
                    front.extend(design.outputs(instance))
        enabled = rows[gated][0] / 2 / cycles
        duty = rows[enable][1] / window if enable in rows else None
        table.append(dict(gate=name, unit=units.get(name, "other"), enabled_share=enabled,
                          enable_duty=duty, registers=sum(registers.values()),
                          register_groups=dict(sorted(registers.items())), srams=sorted(srams)))
    return table


def gated_branches(design, kinds, workload, clock_only):
    """Clock gates by what they stop, with the buffers, nets and clock pins behind them."""
    branches = {}
    for gate in sorted(name for name, kind in kinds.items() if kind == "clock_gate"):
        buffers = []
        registers = []
        srams = []
        front = list(design.outputs(gate))
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance == "port":
                    continue
                kind = kinds[instance]
                if kind == "clock_buffer":
                    buffers.append(instance)
                    front.extend(design.outputs(instance))
                elif kind == "spare_tree":
                    front.extend(design.outputs(instance))
                elif kind == "register":
                    registers.append(instance)
                elif kind == "sram":
                    srams.append(instance)
        key = "SRAM gates" if srams else "register gates"
        entry = branches.setdefault(key, dict(gates=0, gate_mw=0.0, buffers=0, buffer_mw=0.0, nets_mw=0.0,
                                              registers=0, register_pins_mw=0.0, srams=0, sram_pins_mw=0.0))
        internal, switching, leakage = workload[gate]
        entry["gates"] += 1
        entry["gate_mw"] += (internal + leakage) * 1e3
        entry["nets_mw"] += (switching + sum(workload[name][1] for name in buffers)) * 1e3
        entry["buffers"] += len(buffers)
        entry["buffer_mw"] += sum(workload[name][0] + workload[name][2] for name in buffers) * 1e3
        entry["registers"] += len(registers)
        entry["register_pins_mw"] += sum(clock_only[name][0] for name in registers) * 1e3
        entry["srams"] += len(srams)
        entry["sram_pins_mw"] += sum(clock_only[name][0] for name in srams) * 1e3
    for entry in branches.values():
        entry["total_mw"] = (entry["gate_mw"] + entry["buffer_mw"] + entry["nets_mw"] + entry["register_pins_mw"]
                             + entry["sram_pins_mw"])
    return branches


def clock_gate_ahead(design, kinds, net):
    """The clock gate at the head of a net's branch, through single-input tree cells."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            return None
        kind = kinds.get(source[0])
        if kind == "clock_gate":
            return source[0]
        inputs = design.inputs(source[0])
        if kind != "clock_buffer" or len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def sram_table(design, kinds, units, rows, header, workload, clock_only):
    """Each SRAM's clocked share and power, its clock pin apart."""
    table = []
    for name in sorted(name for name, kind in kinds.items() if kind == "sram"):
        clock = next((net for pin, direction, net, _ in design.pins[name] if pin == "clk"), None)
        if clock is None or clock == "-" or clock not in rows:
            fail(f"SRAM {name} has no clock net in the activity")
        entry = row(name, workload[name])
        entry.update(instance=name, master=design.cells[name]["master"], unit=units[name].split(":", 1)[-1],
                     clock_net=clock, gate=clock_gate_ahead(design, kinds, clock),
                     clocked_share=rows[clock][0] / 2 / header["cycles"],
                     clock_pin_mw=clock_only[name][0] * 1e3)
        table.append(entry)
    return table


def toggle_rates(design, units, rows, header):
    cycles = header["cycles"]
    rates = defaultdict(lambda: dict(nets=0, toggles=0, silent=0))
    for net in design.nets:
        if net in design.clock_nets or net not in rows:
            continue
        source = design.driver.get(net)
        if source is None:
            continue
        unit = "ports" if source[0] == "port" else units.get(source[0], "other")
        if unit.startswith("sram:"):
            unit = unit[5:]
        entry = rates[unit]
        entry["nets"] += 1
        entry["toggles"] += rows[net][0]
        entry["silent"] += rows[net][0] == 0
    for entry in rates.values():
        entry["toggles_per_net_per_cycle"] = entry["toggles"] / entry["nets"] / cycles
    return dict(rates)


def unit_rows(kinds, units, power, clock_only, unit_list, sram_labels, spare_flops=(), spare_fractions=None):
    members = defaultdict(list)
    for name, kind in kinds.items():
        if kind == "physical":
            members["physical"].append(name)
        else:
            members[units[name]].append(name)

    # Move the spares' share of the clock nets from the units of the drivers
    moved = defaultdict(float)
    for driver, fraction in (spare_fractions or {}).items():
        share = fraction * power[driver][1]
        moved[units[driver]] -= share
        moved["spares"] += share

    table = []
    spare_unit = [SPARE_UNIT] if members.get("spares") else []
    for key, label in unit_list + spare_unit + [OTHER_UNIT]:
        names = members.get(key, [])
        if not names and key == "other":
            continue
        values = sum_power(power, names)
        values[1] += moved.get(key, 0.0)
        entry = row(label, values, cells=len(names))
        entry["unit"] = key
        entry["register_clock_pin_mw"] = sum(clock_only[name][0] for name in names
                                             if kinds[name] == "register" or name in spare_flops) * 1e3
        table.append(entry)
    for key in sorted(members):
        if key.startswith("sram:"):
            entry = row(f"SRAMs of the {sram_labels.get(key[5:], key[5:])} (Liberty)",
                        sum_power(power, members[key]), cells=len(members[key]))
            entry["unit"] = key
            table.append(entry)
    if members.get("physical"):
        values = sum_power(power, members["physical"])
        if any(values):
            entry = row("fill, tap and edge cells", values, cells=len(members["physical"]))
            entry["unit"] = "physical"
            table.append(entry)
    known = {key for key, _ in unit_list} | {"other", "physical", "tiles", "spares"} | \
        {k for k in members if k.startswith("sram:")}
    stray_moves = {key for key, value in moved.items() if value and key not in {k for k, _ in unit_list + spare_unit}}
    if stray_moves:
        fail(f"spare clock load moved from units outside the table: {sorted(stray_moves)}")
    stray = set(members) - known
    if stray:
        fail(f"cells in units outside the table: {sorted(stray)}")
    return table, members


def copies_table(raw, kinds):
    folder = raw / "copies"
    files = sorted(path for path in folder.glob("*.tsv") if not path.name.endswith(".header.tsv"))
    table = []
    for path in files:
        power = read_power(path)
        header_path = folder / (path.stem + ".header.tsv")
        if not header_path.is_file():
            fail(f"missing {header_path}")
        header = dict(line.split("\t", 1) for line in header_path.read_text().splitlines())
        entry = row(path.stem, sum_power(power, [name for name in kinds if kinds[name] != "physical"]))
        entry["instance"] = header.get("instance", path.stem)
        table.append(entry)
    return table


def decode_synthesis(netlist):
    """Cell count of qpa_decode synthesized alone."""
    if not netlist.is_file():
        fail(f"missing decode netlist {netlist}")
    masters = Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    if not masters:
        fail(f"{netlist} has no kit cells")
    kinds = Counter("buffer or inverter" if re.match(r"(BUF|INV|HB)", master) else
                    "tie" if master.startswith("TIE") else "logic" for master in masters.elements())
    return dict(netlist=str(netlist), cells=sum(masters.values()), by_kind=dict(kinds),
                summary=", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def format_table(title, columns, lines):
    widths = [max(len(str(column)), *(len(str(line[index])) for line in lines)) if lines else len(str(column))
              for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [title, "-" * len(title), "", rule,
            "  ".join(str(column).ljust(width) for column, width in zip(columns, widths)), rule]
    for line in lines:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)))
    text += [rule, ""]
    return "\n".join(text)


def power_lines(entries):
    lines = []
    for entry in entries:
        name = ("  " + entry["name"]) if "parent" in entry else entry["name"]
        lines.append([name, f"{entry['internal_mw']:.4f}", f"{entry['switching_mw']:.4f}",
                      f"{entry['leakage_mw']:.5f}", f"{entry['total_mw']:.4f}",
                      entry.get("cells", ""), entry.get("note", "")])
    return lines


POWER_COLUMNS = ["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Cells", "Note"]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed level")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--raw", required=True, type=Path)
    parser.add_argument("--activity", required=True, type=Path)
    parser.add_argument("--idle-activity", type=Path)
    parser.add_argument("--corner", default="typical", choices=["typical", "fast", "slow"])
    parser.add_argument("--signoff-mw", type=float, required=True)
    parser.add_argument("--signoff-release", default="1.1", help="release of the sign-off figure")
    parser.add_argument("--signoff-period-ns", type=float,
                        help="core_clk period of the sign-off figure, if it differs from the workload's")
    parser.add_argument("--beside", type=Path, help="report of the earlier release at the same corner")
    parser.add_argument("--tile-report", type=Path)
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--parasitics", required=True, type=Path)
    parser.add_argument("--decode-synthesis", type=Path)
    parser.add_argument("--json", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path)
    args = parser.parse_args()

    raw = args.raw
    if not (raw / "done").is_file():
        fail(f"{raw} is incomplete: the layout tool's run did not finish")
    top_level = args.level.startswith("qpa_array")
    corner_code = {"typical": "TT", "fast": "FF", "slow": "SS"}[args.corner]

    progress(f"reading {raw}")
    design = Design(raw)
    header, rows = read_activity(args.activity)
    if header["level"] != args.level:
        fail(f"{args.activity} is for {header['level']}, not {args.level}")
    by_loose = {loose(name): name for name in rows}
    for net in design.nets:
        if net not in rows and loose(net) in by_loose:
            rows[net] = rows[by_loose[loose(net)]]
    workload = read_power(raw / "power_workload.tsv")
    clock_only = read_power(raw / "power_clock_only.tsv")
    if set(workload) != set(design.cells) or set(clock_only) != set(design.cells):
        fail("the power dumps and cells.tsv list different instances")

    # Check the instance sums against the tool's own totals
    for analysis in ("workload", "clock_only", "idle_low", "idle_high"):
        reported = read_report_total(raw / f"groups_{analysis}.txt")
        dump = read_power(raw / f"power_{analysis}.tsv") if analysis not in ("workload", "clock_only") \
            else (workload if analysis == "workload" else clock_only)
        summed = sum(sum(values) for values in dump.values())
        if abs(summed - reported[3]) > 1e-4 * reported[3] + 1e-9:
            fail(f"{analysis}: the instances add up to {summed:.6e} W, report_power says {reported[3]:.6e} W")
    progress("instance sums match report_power in every analysis")

    unit_check = dict(line.split("\t", 1) for line in (raw / "unit_check.tsv").read_text().splitlines())
    expected = float(unit_check["expected_w"])
    measured = float(unit_check["measured_w"])
    if abs(measured - expected) > 1e-3 * expected:
        fail(f"activity unit check: a net given {unit_check['toggles']} toggles took {measured:.4e} W, "
             f"expected {expected:.4e} W")
    progress(f"unit check: {unit_check['toggles']} toggles on {unit_check['net']} give {measured * 1e6:.4f} uW "
             f"against 0.5 C V^2 f = {expected * 1e6:.4f} uW")

    kinds = {name: classify(design, name) for name in design.cells}
    spare_tree, spare_fractions = set(), {}
    if any(kind == "spare" for kind in kinds.values()):
        spare_tree, spare_fractions = spare_clock_loads(raw, design, kinds)
        for name in spare_tree:
            kinds[name] = "spare_tree"
    spare_flops = {name for name, kind in kinds.items() if kind == "spare" and design.cells[name]["sequential"]}
    unit_list = TOP_UNITS if top_level else TILE_UNITS
    unit_keys = {key for key, _ in unit_list}
    progress("attributing cells to units")
    units, decode, reasons, decode_fanout = attribute(design, kinds, unit_keys, args.level)

    decode_rule = DECODE_RULE
    if any(re.match(r"u_broadcast\.out_element_here\b", name) for name in design.cells):
        decode_rule += " " + ELEMENT_MATCH_RULE

    # Groups
    groups, by_kind = group_rows(design, kinds, workload, clock_only, spare_fractions)
    standard_mw = standard_total(groups)
    standard_rows = len(groups)
    report = dict(level=args.level, corner=corner_code,
                  activity=dict(file=str(args.activity), instance=header["instance"],
                                window_ns=header["window_ns"], cycles=header["cycles"],
                                period_ns=header["period_ns"], generator=header["generated-by"]),
                  libraries=dict(standard_cells=f"ASAP7 {corner_code} Liberty of the RVT, LVT and SLVT cells",
                                 sram="fakeram_256x128 and fakeram_256x64 Liberty (their only view, TT at 0.7 V)"),
                  parasitics=str(args.parasitics),
                  unit_check=unit_check,
                  method=dict(clock_pin_split=CLOCK_SPLIT_METHOD, attribution=ATTRIBUTION_RULE,
                              decode=decode_rule))
    notes = []
    if corner_code == "FF":
        notes.append("The standard cells use the FF Liberty (0.77 V, 0 C). Its leakage is below TT's, which is "
                     "at 25 C. The SRAMs keep their TT Liberty, their only view, and the sign-off figure, which "
                     "is at TT, is not comparable.")
        if top_level:
            notes.append("The tiles' FF views carry no power, so each tile counts as the tile report's own "
                         "FF figure.")
    if corner_code == "SS":
        notes.append("The standard cells use the SS Liberty (0.63 V, 100 C), the hottest corner of the kit, "
                     "for its leakage. The SRAMs keep their TT Liberty, their only view, and the sign-off "
                     "figure, which is at TT, is not comparable.")
        if top_level:
            notes.append("The tiles' SS views carry no power, so each tile counts as the tile report's own "
                         "SS figure.")

    # Read the locked limits for the goal and the SRAM estimate
    limits = {}
    if args.limits:
        if not args.limits.is_file():
            fail(f"missing limits file {args.limits}")
        limits = tomllib.loads(args.limits.read_text())
    goal_mw = next((goal["max"] for goal in limits.get("goal", [])
                    if goal.get("figure") == "power_mw" and "max" in goal), None)

    sram_labels = {"u_program_memory": "program memory", "u_broadcast_memory": "broadcast memory",
                   "u_collector": "collector"}
    if top_level:
        if not args.tile_report or not args.limits:
            fail("the array report needs --tile-report and --limits")
        if not args.tile_report.is_file():
            fail(f"missing tile report {args.tile_report}")
        tile = json.loads(args.tile_report.read_text())
        if tile.get("corner") != corner_code:
            fail(f"{args.tile_report} is at {tile.get('corner')}, this report is at {corner_code}")
        if tile.get("level") != TILE_OF[args.level]:
            fail(f"{args.tile_report} is for {tile.get('level')}, the tiles of {args.level} are {TILE_OF[args.level]}")
        tile_mw = tile["totals"]["total_mw"]
        macro_mw = limits.get("power", {}).get("macro_mw")
        if not macro_mw:
            fail(f"{args.limits} has no [power] macro_mw")
        srams = by_kind["sram"]
        tiles = by_kind["tile"]
        if len(tiles) != 14:
            fail(f"expected 14 tile instances, found {len(tiles)}")
        sram_liberty = sum_power(workload, srams)
        estimate = 0.0
        per_master = Counter(design.cells[name]["master"] for name in srams)
        for master, count in per_master.items():
            if master not in macro_mw:
                fail(f"{args.limits} gives no macro_mw for {master}")
            estimate += count * macro_mw[master]
        tile_view = sum_power(workload, tiles)
        groups.append(row("SRAM macros (Liberty)", sram_liberty, cells=len(srams)))
        sram_clock = sum(clock_only[name][0] for name in srams)
        gated_srams = sum(clock_gate_ahead(design, kinds, net) is not None for name in srams
                          for pin, direction, net, _ in design.pins[name] if pin == "clk")
        groups.append(row("SRAM clock pins (internal)", [sram_clock, 0.0, 0.0], parent="SRAM macros (Liberty)",
                          cells=len(srams), note=f"{gated_srams} of {len(srams)} behind a clock gate"))
        groups.append(row("SRAM other pins and leakage", [sram_liberty[0] - sram_clock, sram_liberty[1],
                                                           sram_liberty[2]], parent="SRAM macros (Liberty)"))
        groups.append(dict(name="SRAM macros (specification's estimate, [power] macro_mw)", internal_mw=None,
                           switching_mw=None, leakage_mw=None, total_mw=estimate, cells=len(srams),
                           note=", ".join(f"{count} x {macro_mw[master]} mW {master}"
                                          for master, count in sorted(per_master.items())) + ", an estimate"))
        tile_groups = {entry["name"]: entry for entry in tile["groups"]}
        groups.append(dict(name="tiles (14 x one copy)", internal_mw=14 * tile["totals"]["internal_mw"],
                           switching_mw=14 * tile["totals"]["switching_mw"],
                           leakage_mw=14 * tile["totals"]["leakage_mw"], total_mw=14 * tile_mw, cells=14,
                           note=f"14 x {tile_mw:.4f} mW, {tile['activity']['instance']}"))
        total_mw = standard_mw + sum(sram_liberty) * 1e3 + estimate + 14 * tile_mw
        report["construction"] = dict(top_standard_cells_mw=standard_mw, sram_liberty_mw=sum(sram_liberty) * 1e3,
                                      sram_estimate_mw=estimate, tile_mw=tile_mw, tiles_mw=14 * tile_mw,
                                      tile_views_in_top_analysis_mw=sum(tile_view) * 1e3, total_mw=total_mw)
        notes.append(f"The tiles' timing views carry no internal or leakage power. The top's analysis charges "
                     f"{sum(tile_view) * 1e3:.4f} mW of switching to the tile instances, for the top nets that "
                     f"the tiles' outputs drive. The construction leaves it out, because the tile's own figure "
                     f"already counts 10 fF on each output (set_load of the tile constraints).")

        # Flat alternative
        copies = tile.get("copies", [])
        if copies:
            names = sorted(entry["instance"].split("dut.", 1)[-1] for entry in copies)
            if names != sorted(tiles):
                fail(f"the tile copies {names[:3]}... do not match the array's tiles {sorted(tiles)[:3]}...")
            flat_tiles = sum(entry["total_mw"] for entry in copies)
            report["flat"] = dict(copies=copies, tiles_mw=flat_tiles,
                                  total_mw=standard_mw + sum(sram_liberty) * 1e3 + estimate + flat_tiles,
                                  one_copy_times_14_mw=14 * tile_mw,
                                  difference_mw=flat_tiles - 14 * tile_mw)
        else:
            notes.append("The tile report has no per-copy analysis, so the flat alternative is missing.")
    else:
        total_mw = standard_mw
        groups.append(row("SRAM macros", [0.0, 0.0, 0.0], cells=0, note="none in the tile"))
        copies = copies_table(raw, kinds)
        if copies:
            report["copies"] = copies
    leakage_mw = leakage_total([entry for entry in groups if entry.get("leakage_mw") is not None])
    report["groups"] = groups
    report["leakage_total_mw"] = leakage_mw
    if top_level:
        report["leakage_parts"] = dict(top_standard_cells_mw=leakage_total(groups[:standard_rows]),
                                       sram_liberty_mw=sum(sram_liberty[2:]) * 1e3,
                                       tiles_mw=14 * tile["totals"]["leakage_mw"])
        report["leakage_total_note"] = ("Top standard cells, SRAM Liberty and 14 x the tile's leakage; "
                                        "the specification's SRAM estimate has no leakage split.")
    # Scale a sign-off figure of another clock to this one, the SRAM estimate held
    compare_mw = args.signoff_mw
    scaled = {}
    if args.signoff_period_ns is not None:
        if args.signoff_period_ns <= 0:
            fail(f"sign-off period {args.signoff_period_ns} ns")
        if abs(args.signoff_period_ns - header["period_ns"]) > 1e-6:
            fixed_mw = estimate if top_level else 0.0
            compare_mw = (args.signoff_mw - fixed_mw) * args.signoff_period_ns / header["period_ns"] + fixed_mw
            scaled = dict(signoff_period_ns=args.signoff_period_ns, signoff_scaled_mw=compare_mw,
                          signoff_fixed_mw=fixed_mw)
    difference = total_mw - compare_mw
    report["totals"] = dict(total_mw=total_mw, signoff_mw=args.signoff_mw, signoff_corner="TT",
                            signoff_release=args.signoff_release, **scaled,
                            **(dict(goal_mw=goal_mw, goal_difference_mw=total_mw - goal_mw,
                                    goal_met=total_mw <= goal_mw if corner_code == "TT" else None)
                               if goal_mw is not None else {}),
                            difference_mw=difference, difference_pct=100 * difference / compare_mw,
                            within_1pct=abs(difference) <= 0.01 * compare_mw,
                            internal_mw=sum(entry["internal_mw"] for entry in groups
                                            if "parent" not in entry and entry.get("internal_mw") is not None),
                            switching_mw=sum(entry["switching_mw"] for entry in groups
                                             if "parent" not in entry and entry.get("switching_mw") is not None),
                            leakage_mw=leakage_mw)
    at_period = (f" at {args.signoff_period_ns:.3f} ns, {compare_mw:.4f} mW at {header['period_ns']:.3f} ns"
                 if scaled else "")
    progress(f"total {total_mw:.4f} mW at {corner_code} against release {args.signoff_release}'s sign-off figure "
             f"{args.signoff_mw} mW at TT{at_period}: "
             f"{difference:+.4f} mW ({100 * difference / compare_mw:+.2f}%)")
    if goal_mw is not None and corner_code == "TT":
        progress(f"goal {goal_mw} mW at TT ({args.limits}): {total_mw - goal_mw:+.4f} mW, "
                 f"{'met' if total_mw <= goal_mw else 'missed'}")

    # Units
    units_table, members = unit_rows(kinds, units, workload, clock_only, unit_list, sram_labels, spare_flops,
                                     spare_fractions)
    if top_level:
        for key in sorted(k for k in members if k.startswith("sram:")):
            masters = Counter(design.cells[name]["master"] for name in members[key])
            units_table.append(dict(name=f"SRAMs of the {sram_labels.get(key[5:], key[5:])} (specification's estimate)",
                                    unit=key + ":estimate", internal_mw=None, switching_mw=None, leakage_mw=None,
                                    total_mw=sum(count * macro_mw[master] for master, count in masters.items()),
                                    cells=len(members[key]), note="an estimate"))
        tile_entry = next(entry for entry in units_table if entry["unit"] == "tiles") \
            if any(entry["unit"] == "tiles" for entry in units_table) else None
        if tile_entry is None:
            units_table.append(dict(name="tiles", unit="tiles", cells=14))
            tile_entry = units_table[-1]
        tile_entry.update(name="tiles (14 x one copy)", internal_mw=14 * tile["totals"]["internal_mw"],
                          switching_mw=14 * tile["totals"]["switching_mw"],
                          leakage_mw=14 * tile["totals"]["leakage_mw"], total_mw=14 * tile_mw,
                          note="replaces the tiles' views, which carry no power")
    unit_sum = sum(entry["total_mw"] for entry in units_table)
    if abs(unit_sum - total_mw) > 1e-6 * total_mw + 1e-9:
        fail(f"the units add up to {unit_sum:.6f} mW, the groups to {total_mw:.6f} mW")
    report["units"] = units_table
    report["attribution"] = dict(reasons=dict(reasons))

    # Spares
    tile_spares = tile.get("spares") if top_level else None
    if by_kind.get("spare") or tile_spares:
        report["spares"] = spare_summary(groups, total_mw, standard_mw, spare_flops, spare_tree, spare_fractions,
                                         tile_spares)

    # Earlier release at the same corner
    if args.beside:
        if not args.beside.is_file():
            fail(f"missing report {args.beside}")
        other = json.loads(args.beside.read_text())
        if other.get("corner") != corner_code:
            fail(f"{args.beside} is at {other.get('corner')}, this report is at {corner_code}")
        report["beside"] = beside(report, other, args.beside)

    # Decode
    if not top_level:
        decode_kinds = Counter("buffer or inverter" if design.cells[name]["buffer"] or design.cells[name]["inverter"]
                               else "logic" for name in decode)
        buffers = [name for name in decode if design.cells[name]["buffer"] or design.cells[name]["inverter"]]
        logic = [name for name in decode if name not in set(buffers)]
        report["decode"] = dict(cells=len(decode), by_kind=dict(decode_kinds),
                                reaching_units=dict(sorted(decode_fanout.items())),
                                total_mw=sum(sum_power(workload, decode)) * 1e3,
                                logic_mw=sum(sum_power(workload, logic)) * 1e3,
                                buffers_mw=sum(sum_power(workload, buffers)) * 1e3, rule=decode_rule)
        if args.decode_synthesis:
            report["decode"]["separate_synthesis"] = decode_synthesis(args.decode_synthesis)

    # Activity
    progress("analysing the activity")
    report["clock_gates"] = clock_gate_table(design, kinds, units, rows, header)
    report["gated_branches"] = gated_branches(design, kinds, workload, clock_only)
    if top_level:
        report["srams"] = sram_table(design, kinds, units, rows, header, workload, clock_only)
    report["toggle_rates"] = toggle_rates(design, units, rows, header)
    report["held_registers"] = held_registers(design, kinds, units, rows, header, clock_only)

    # Idle
    idle = {}
    idle_sources = [("lower", "power_idle_low.tsv",
                     "estimate: data nets at rest, every clock gate closed"),
                    ("upper", "power_idle_high.tsv",
                     "estimate: data nets at rest, every clock gate open")]
    if (raw / "power_idle.tsv").is_file():
        if not args.idle_activity:
            fail(f"{raw}/power_idle.tsv exists but no --idle-activity names its window")
        idle_header, _ = read_activity(args.idle_activity)
        begin, end = idle_header["window"]
        basis = (f"estimate: the last {idle_header['cycles']} cycles of the workload run ({begin:.3f} to "
                 f"{end:.3f} ns), after the last kernel and the drain, resets released")
        if top_level:
            basis += ", with the bench's random s_axis_tdata toggling while tvalid is low"
        idle_sources.insert(0, ("measured", "power_idle.tsv", basis))
    elif args.idle_activity:
        fail(f"idle activity {args.idle_activity} given but {raw}/power_idle.tsv is missing")
    for key, file, label in idle_sources:
        power = read_power(raw / file)
        split = clock_only if key != "measured" else {name: (0.0, 0.0, 0.0) for name in power}
        entries, _ = group_rows(design, kinds, power, split, spare_fractions)
        own = standard_total(entries)
        figure = dict(label=label, groups=entries, standard_cells_mw=own)
        if top_level:
            tile_idle = tile.get("idle", {}).get(key)
            if tile_idle is None:
                fail(f"{args.tile_report} has no idle figure '{key}'")
            figure["tiles_mw"] = 14 * tile_idle["total_mw"]
            figure["sram_liberty_mw"] = sum(sum_power(power, by_kind["sram"])) * 1e3
            figure["sram_estimate_mw"] = estimate
            figure["total_mw"] = own + figure["sram_liberty_mw"] + estimate + figure["tiles_mw"]
        else:
            figure["total_mw"] = own
        idle[key] = figure
    if "measured" in idle:
        idle["measured"]["note"] = ("The measured idle analysis has no clock-only run, so its register row "
                                    "holds the registers' whole internal power.")
    report["idle"] = idle
    report["notes"] = notes

    # Write
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(report, indent=1) + "\n")
    write_table(report, args.table, top_level)
    print_summary(report, top_level)
    progress(f"wrote {args.json} and {args.table}")


def spare_summary(groups, total_mw, standard_mw, flops, tree, fractions, tile_spares):
    """The spares' figures and their share of the level, and of the array with the tiles' spares."""
    name = "spare cells (spare_*)"
    group = next((entry for entry in groups if entry["name"] == name), None)
    parts = {entry["name"]: entry["total_mw"] for entry in groups if entry.get("parent") == name}
    own = group["total_mw"] if group else 0.0
    summary = dict(cells=group["cells"] - len(tree) if group else 0, flops=len(flops), tree_cells=len(tree),
                   clock_nets=len(fractions), total_mw=own,
                   clock_pins_mw=parts.get("spare flop clock pins (internal)", 0.0),
                   clock_load_mw=parts.get("clock net load of the spares (switching)", 0.0),
                   tree_mw=parts.get("tree cells that drive only spares", 0.0),
                   cells_mw=parts.get("spare cells apart from their clock pins", 0.0),
                   leakage_mw=group["leakage_mw"] if group else 0.0,
                   share_pct=100 * own / total_mw, standard_share_pct=100 * own / standard_mw, rule=SPARE_RULE)
    if tile_spares is not None:
        summary.update(tile_mw=tile_spares["total_mw"], tiles_mw=14 * tile_spares["total_mw"],
                       tile_leakage_mw=tile_spares["leakage_mw"], array_mw=own + 14 * tile_spares["total_mw"],
                       array_share_pct=100 * (own + 14 * tile_spares["total_mw"]) / total_mw)
    return summary


def beside(report, other, path):
    """Groups and units of this report beside those of an earlier one, matched by name and unit."""
    def pair(these, those, key):
        earlier = {entry[key]: entry for entry in those if key in entry}
        lines = []
        for entry in these:
            match = earlier.pop(entry.get(key), None)
            lines.append(dict(name=entry["name"], parent=entry.get("parent"), total_mw=entry["total_mw"],
                              earlier_mw=match["total_mw"] if match else None))
        for entry in earlier.values():
            lines.append(dict(name=entry["name"], parent=entry.get("parent"), total_mw=None,
                              earlier_mw=entry["total_mw"]))
        return lines

    return dict(level=other["level"], file=str(path), earlier_total_mw=other["totals"]["total_mw"],
                groups=pair(report["groups"], other["groups"], "name"),
                units=pair(report["units"], other["units"], "unit"))


def print_summary(report, top_level):
    def figure(value, digits=4):
        return "" if value is None else f"{value:.{digits}f}"

    names = [("  " if "parent" in entry else "") + entry["name"] for entry in report["groups"]]
    width = max(len(name) for name in names + [entry["name"] for entry in report["units"]]) + 2
    print(f"{'group':<{width}}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  mW")
    for name, entry in zip(names, report["groups"]):
        print(f"{name:<{width}}{figure(entry.get('internal_mw')):>10}{figure(entry.get('switching_mw')):>11}"
              f"{figure(entry.get('leakage_mw'), 5):>10}{figure(entry['total_mw']):>10}")
    totals = report["totals"]
    print(f"{'total':<{width}}{figure(totals['internal_mw']):>10}{figure(totals['switching_mw']):>11}"
          f"{figure(totals['leakage_mw'], 5):>10}{figure(totals['total_mw']):>10}")
    print(f"{'unit':<{width}}{'total':>10}{'clock pins':>11}  mW")
    for entry in report["units"]:
        print(f"{entry['name']:<{width}}{figure(entry['total_mw']):>10}"
              f"{figure(entry.get('register_clock_pin_mw')):>11}")
    for key, entry in sorted(report["gated_branches"].items()):
        progress(f"{entry['gates']} {key}: gates {entry['gate_mw']:.4f}, {entry['buffers']} buffers behind "
                 f"{entry['buffer_mw']:.4f}, gated nets {entry['nets_mw']:.4f}, clock pins of {entry['registers']} "
                 f"registers {entry['register_pins_mw']:.4f} and {entry['srams']} SRAMs {entry['sram_pins_mw']:.4f} mW")
    for entry in report.get("srams", []):
        progress(f"SRAM {entry['instance']}: clocked {entry['clocked_share']:.2%} of cycles, clock pin "
                 f"{entry['clock_pin_mw']:.4f} of {entry['total_mw']:.4f} mW, gate {entry['gate'] or 'none'}")
    if "spares" in report:
        spares = report["spares"]
        progress(f"spares {spares['total_mw']:.4f} mW, {spares['share_pct']:.2f}% of the level ({spares['cells']} cells, "
                 f"clock pins {spares['clock_pins_mw']:.4f}, clock net load {spares['clock_load_mw']:.4f}, "
                 f"leakage {spares['leakage_mw']:.5f} mW)")
        if "array_mw" in spares:
            progress(f"spares of the array {spares['array_mw']:.4f} mW = top {spares['total_mw']:.4f} + 14 x tile "
                     f"{spares['tile_mw']:.4f}, {spares['array_share_pct']:.2f}% of the array")
    if top_level:
        construction = report["construction"]
        progress(f"array {construction['total_mw']:.3f} mW = top cells {construction['top_standard_cells_mw']:.3f} "
                 f"+ SRAM Liberty {construction['sram_liberty_mw']:.3f} + SRAM estimate "
                 f"{construction['sram_estimate_mw']:.3f} + 14 x tile {construction['tile_mw']:.4f}")
    if top_level:
        parts = report["leakage_parts"]
        progress(f"{report['corner']} leakage {report['leakage_total_mw']:.5f} mW = top cells "
                 f"{parts['top_standard_cells_mw']:.5f} + SRAM Liberty at TT {parts['sram_liberty_mw']:.5f} "
                 f"+ 14 x tile {parts['tiles_mw'] / 14:.5f}")
    else:
        progress(f"{report['corner']} leakage {report['leakage_total_mw']:.5f} mW")
    for key, entry in report["idle"].items():
        progress(f"idle {key} {entry['total_mw']:.4f} mW ({entry['label']})")


def write_table(report, path, top_level):
    title = f"Power of {report['level']} at {report['corner']} on the workload"
    parts = [title, "=" * len(title), ""]
    activity = report["activity"]
    parts.append(f"Activity: {activity['file']} ({activity['instance']}, {activity['cycles']} cycles of "
                 f"{activity['period_ns']} ns in {activity['window_ns']:.3f} ns). Parasitics: {report['parasitics']}.")
    totals = report["totals"]
    if "signoff_scaled_mw" in totals:
        held = (f" with the SRAM estimate of {totals['signoff_fixed_mw']:.1f} mW held" if totals["signoff_fixed_mw"]
                else "")
        parts.append(f"Total {totals['total_mw']:.3f} mW at {report['corner']} against release "
                     f"{totals['signoff_release']}'s sign-off figure {totals['signoff_mw']} mW at TT and "
                     f"{totals['signoff_period_ns']:.3f} ns, which is {totals['signoff_scaled_mw']:.3f} mW at "
                     f"{activity['period_ns']:.3f} ns for the same energy per cycle{held}: "
                     f"{totals['difference_mw']:+.3f} mW ({totals['difference_pct']:+.2f}%), "
                     f"{'within' if totals['within_1pct'] else 'outside'} 1%.")
    else:
        parts.append(f"Total {totals['total_mw']:.3f} mW at {report['corner']} against release "
                     f"{totals.get('signoff_release', '1.1')}'s sign-off figure "
                     f"{totals['signoff_mw']} mW at TT: {totals['difference_mw']:+.3f} mW "
                     f"({totals['difference_pct']:+.2f}%), {'within' if totals['within_1pct'] else 'outside'} 1%.")
    if "goal_mw" in totals and totals["goal_met"] is not None:
        parts.append(f"The goal of {report['level']} is {totals['goal_mw']} mW at TT: "
                     f"{totals['goal_difference_mw']:+.3f} mW, {'met' if totals['goal_met'] else 'missed'}.")
    elif "goal_mw" in totals:
        parts.append(f"The goal of {report['level']} ({totals['goal_mw']} mW) applies at TT only.")
    parts.append("")
    group_lines = []
    for entry in report["groups"]:
        if entry.get("internal_mw") is None:
            group_lines.append([entry["name"], "", "", "", f"{entry['total_mw']:.4f}", entry.get("cells", ""),
                                entry.get("note", "")])
        else:
            group_lines += power_lines([entry])
    group_lines.append(["total", f"{totals['internal_mw']:.4f}", f"{totals['switching_mw']:.4f}",
                        f"{totals['leakage_mw']:.5f}", f"{totals['total_mw']:.4f}", "",
                        "with the specification's SRAM estimate" if top_level else ""])
    group_lines.append(["leakage total", "", "", f"{report['leakage_total_mw']:.5f}", "", "", ""])
    parts.append(format_table("Groups", POWER_COLUMNS, group_lines))
    parts.append(report["method"]["clock_pin_split"] + "\n")
    if "spares" in report:
        spares = report["spares"]
        text = (f"Spare cells: {spares['cells']} cells with {spares['flops']} flops take {spares['total_mw']:.4f} mW, "
                f"{spares['share_pct']:.2f}% of the level: {spares['clock_pins_mw']:.4f} mW in the flops' clock pins, "
                f"{spares['clock_load_mw']:.4f} mW of switching on {spares['clock_nets']} clock nets that they "
                f"share, {spares['tree_mw']:.4f} mW in {spares['tree_cells']} tree cells that drive only spares "
                f"and {spares['cells_mw']:.5f} mW in the cells apart from their clock pins. Leakage is "
                f"{spares['leakage_mw']:.5f} mW of the total.")
        if "array_mw" in spares:
            text += (f" The top's spares are {spares['standard_share_pct']:.2f}% of the top's standard cells."
                     f" With each tile's spares at {spares['tile_mw']:.4f} mW, the spares of the array take "
                     f"{spares['array_mw']:.4f} mW, {spares['array_share_pct']:.2f}% of the array figure.")
        parts.append(text + " " + spares["rule"] + "\n")

    unit_lines = []
    for entry in report["units"]:
        if entry.get("internal_mw") is None:
            unit_lines.append([entry["name"], "", "", "", f"{entry['total_mw']:.4f}", entry.get("cells", ""),
                               "", entry.get("note", "")])
        else:
            unit_lines.append([entry["name"], f"{entry['internal_mw']:.4f}", f"{entry['switching_mw']:.4f}",
                               f"{entry['leakage_mw']:.5f}", f"{entry['total_mw']:.4f}", entry.get("cells", ""),
                               f"{entry.get('register_clock_pin_mw', 0.0):.4f}", entry.get("note", "")])
    parts.append(format_table("Units", ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                                        "Cells", "Register clock pins (mW)", "Note"], unit_lines))
    parts.append(report["method"]["attribution"] + " Cells by reason: " +
                 ", ".join(f"{key} {value}" for key, value in sorted(report["attribution"]["reasons"].items())) + ".\n")

    if "beside" in report:
        earlier = report["beside"]

        def compare_lines(entries):
            lines = []
            for entry in entries:
                now, then = entry["total_mw"], entry["earlier_mw"]
                lines.append([("  " if entry["parent"] else "") + entry["name"],
                              "" if then is None else f"{then:.4f}", "" if now is None else f"{now:.4f}",
                              "" if now is None or then is None else f"{now - then:+.4f}"])
            return lines

        columns = [f"{earlier['level']} (mW)", f"{report['level']} (mW)", "Change (mW)"]
        group_lines = compare_lines(earlier["groups"])
        group_lines.append(["total", f"{earlier['earlier_total_mw']:.4f}", f"{totals['total_mw']:.4f}",
                            f"{totals['total_mw'] - earlier['earlier_total_mw']:+.4f}"])
        parts.append(format_table(f"Groups beside {earlier['level']}", ["Group"] + columns, group_lines))
        parts.append(format_table(f"Units beside {earlier['level']}", ["Unit"] + columns,
                                  compare_lines(earlier["units"])))
        parts.append(f"The rows are matched by name from {earlier['file']}, as it stands. A blank is a row that "
                     f"one of the two levels does not have.\n")

    if "decode" in report:
        decode = report["decode"]
        text = (f"Decode: {decode['cells']} cells ({', '.join(f'{v} {k}' for k, v in sorted(decode['by_kind'].items()))}), "
                f"{decode['total_mw']:.4f} mW ({decode['logic_mw']:.4f} mW in logic, {decode['buffers_mw']:.4f} mW "
                f"in buffers and inverters that carry the fields to the units). Cells by the number of units they reach: "
                f"{', '.join(f'{k}: {v}' for k, v in decode['reaching_units'].items())}. {decode['rule']}")
        if "separate_synthesis" in decode:
            synthesis = decode["separate_synthesis"]
            text += (f" Synthesized alone, qpa_decode has {synthesis['cells']} cells "
                     f"({synthesis.get('summary', '')}).")
        parts.append(text + "\n")

    if top_level:
        construction = report["construction"]
        lines = [["top standard cells", f"{construction['top_standard_cells_mw']:.3f}"],
                 ["SRAMs by their Liberty", f"{construction['sram_liberty_mw']:.3f}"],
                 ["SRAMs, the specification's estimate", f"{construction['sram_estimate_mw']:.3f}"],
                 [f"14 x tile ({construction['tile_mw']:.4f} mW)", f"{construction['tiles_mw']:.3f}"],
                 ["total", f"{construction['total_mw']:.3f}"]]
        if "flat" in report:
            flat = report["flat"]
            lines.append(["flat: 14 tiles, each on its own activity", f"{flat['tiles_mw']:.3f}"])
            lines.append(["flat total", f"{flat['total_mw']:.3f}"])
        parts.append(format_table("Construction of the array figure", ["Part", "Power (mW)"], lines))
        if "flat" in report:
            copy_lines = [[entry["instance"], f"{entry['total_mw']:.4f}"] for entry in report["flat"]["copies"]]
            parts.append(format_table("Tile copies on their own activity", ["Instance", "Total (mW)"], copy_lines))
        sram_lines = [[entry["instance"], entry["master"], entry["gate"] or "none", f"{entry['clocked_share']:.4f}",
                       f"{entry['clock_pin_mw']:.4f}", f"{entry['total_mw'] - entry['clock_pin_mw']:.4f}",
                       f"{entry['total_mw']:.4f}"] for entry in report["srams"]]
        sram_lines.append(["total", "", "", "", f"{sum(entry['clock_pin_mw'] for entry in report['srams']):.4f}",
                           f"{sum(entry['total_mw'] - entry['clock_pin_mw'] for entry in report['srams']):.4f}",
                           f"{sum(entry['total_mw'] for entry in report['srams']):.4f}"])
        parts.append(format_table("SRAMs by their Liberty models",
                                  ["Instance", "Master", "Clock gate", "Share of cycles clocked", "Clock pin (mW)",
                                   "Other pins and leakage (mW)", "Total (mW)"], sram_lines))
        parts.append("The share of cycles clocked is the toggles of the net on the SRAM's clk pin / 2 / cycles. "
                     "The clock pin's power is the SRAM's internal power with every data net at rest. The model "
                     "charges a fixed energy for every clock edge, selected or not.\n")
    elif "copies" in report:
        copy_lines = [[entry["instance"], f"{entry['total_mw']:.4f}"] for entry in report["copies"]]
        copy_lines.append(["sum of the 14", f"{sum(entry['total_mw'] for entry in report['copies']):.4f}"])
        parts.append(format_table("Tile copies on their own activity", ["Instance", "Total (mW)"], copy_lines))

    gate_lines = [[entry["gate"], entry["unit"], f"{entry['enabled_share']:.4f}",
                   "" if entry["enable_duty"] is None else f"{entry['enable_duty']:.4f}", entry["registers"],
                   len(entry["srams"]),
                   ", ".join(f"{stem} ({count})" for stem, count in list(entry["register_groups"].items())[:3])
                   + (" ..." if len(entry["register_groups"]) > 3 else "")]
                  for entry in report["clock_gates"]]
    if gate_lines:
        parts.append(format_table("Clock gates", ["Gate", "Unit", "Enabled share", "Enable duty", "Registers",
                                                   "SRAMs", "Register groups"], gate_lines))
        parts.append("The enabled share is the gated clock's toggles / 2 / cycles. The enable's duty is the share "
                     "of the window in which the enable net is high, a cross-check.\n")
        branch_lines = [[key, entry["gates"], f"{entry['gate_mw']:.4f}", entry["buffers"], f"{entry['buffer_mw']:.4f}",
                         f"{entry['nets_mw']:.4f}", entry["registers"], f"{entry['register_pins_mw']:.4f}",
                         entry["srams"], f"{entry['sram_pins_mw']:.4f}", f"{entry['total_mw']:.4f}"]
                        for key, entry in sorted(report["gated_branches"].items())]
        parts.append(format_table("Gated clock branches",
                                  ["Gates", "Count", "Gate cells (mW)", "Buffers behind", "Buffers (mW)",
                                   "Gated nets (mW)", "Registers", "Register clock pins (mW)", "SRAMs",
                                   "SRAM clock pins (mW)", "Total (mW)"], branch_lines))
        parts.append("A gate that drives an SRAM's clock pin counts as an SRAM gate. The gate cells and buffers "
                     "carry their internal and leakage power, the gated nets the switching of every net from a "
                     "gate to its clock pins. These parts are already in the clock network rows above, and the "
                     "SRAM clock pins in the SRAM rows.\n")
    else:
        parts.append("Clock gates\n-----------\n\nThis level has no clock gate.\n")

    rate_lines = [[unit, entry["nets"], entry["silent"], f"{entry['toggles_per_net_per_cycle']:.4f}"]
                  for unit, entry in sorted(report["toggle_rates"].items())]
    parts.append(format_table("Toggle rates of the data nets", ["Unit of the driver", "Nets", "Never toggle",
                                                                  "Toggles a net a cycle"], rate_lines))

    held = report["held_registers"]
    held_lines = [[unit, entry["registers"], entry["divided_clock"], entry["register_cycles"],
                   f"{entry['held_share']:.4f}",
                   entry["held_90"], entry["held_99"], f"{entry['clock_pin_mw']:.4f}",
                   f"{entry['clock_pin_90_mw']:.4f}", f"{entry['stoppable_mw']:.4f}"]
                  for unit, entry in sorted(held["by_unit"].items())]
    parts.append(format_table("Registers without a clock gate",
                              ["Unit", "Registers", "On cfg_clk", "Register-cycles", "Held share", "Held >= 90%",
                               "Held >= 99%", "Clock pins (mW)", "Clock pins, held >= 90% (mW)",
                               "Clock pins x held share (mW)"], held_lines))
    parts.append(f"These registers take every edge of their clock. A register holds in a clock cycle in which "
                 f"its output does not toggle, so the held cycles are its clock's rising edges minus its output "
                 f"toggles. Registers on the divided clock (cfg_clk at the top) count their own edges. "
                 f"{held['behind_gates']} registers sit behind clock gates, {len(held['unmeasured'])} have no "
                 f"measured output or clock, and {held['over_one_toggle_a_cycle']} toggle more often than their "
                 f"clock. The last column estimates what ideal clock gates could save.\n")
    stems = sorted(held["by_stem"].items(), key=lambda item: -item[1]["stoppable_mw"])
    stem_lines = [[stem, entry["unit"], entry["registers"], f"{entry['held_share']:.4f}", entry["held_90"],
                   f"{entry['clock_pin_mw']:.4f}", f"{entry['stoppable_mw']:.4f}"] for stem, entry in stems[:40]]
    parts.append(format_table("Registers without a clock gate, by name (40 largest)",
                              ["Registers", "Unit", "Count", "Held share", "Held >= 90%", "Clock pins (mW)",
                               "Clock pins x held share (mW)"], stem_lines))

    idle_lines = []
    for key, figure in report["idle"].items():
        line = [key, figure["label"], f"{figure['standard_cells_mw']:.3f}"]
        if top_level:
            line += [f"{figure['sram_liberty_mw']:.3f}", f"{figure['sram_estimate_mw']:.3f}",
                     f"{figure['tiles_mw']:.3f}"]
        idle_lines.append(line + [f"{figure['total_mw']:.3f}"])
    idle_columns = ["Case", "Basis", "Standard cells (mW)"]
    if top_level:
        idle_columns += ["SRAM Liberty (mW)", "SRAM estimate (mW)", "Tiles (mW)"]
    parts.append(format_table("Idle", idle_columns + ["Total (mW)"], idle_lines))
    if top_level:
        parts.append("The SRAM estimate of [power] macro_mw is a fixed figure for each instance, so the idle "
                     "totals carry it unchanged from the workload.\n")
    for note in report["notes"]:
        parts.append(note)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(parts) + "\n")


if __name__ == "__main__":
    main()
