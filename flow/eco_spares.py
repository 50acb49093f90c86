#!/usr/bin/env python3
# Metal-only patch plan from spare cells

import argparse
import json
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import eco_slew  # noqa: E402

MASK = eco_patch.MASK
CONSTANTS = ("1'b0", "1'b1")

# Spare masters that can take another's role
# Each maps its pins to those of the role, and a pin that it leaves out stays
# on the group's tie-low net, as the start has it. The penalty (um) keeps the
# role's own master first where one is near.
STAND_INS = {
    "INVx2": {"AOI22x1": ({"A1": "A", "A2": "A", "Y": "Y"}, 4.0),
              "OAI22x1": ({"A1": "A", "B1": "A", "Y": "Y"}, 4.0),
              "NOR2x1": ({"A": "A", "Y": "Y"}, 8.0)},
    "BUFx2": {"XOR2x2": ({"A": "A", "Y": "Y"}, 0.0),
              "AO22x1": ({"A1": "A", "A2": "A", "Y": "Y"}, 4.0)},
    "NAND2x1": {"AOI22x1": ({"A1": "A", "A2": "B", "Y": "Y"}, 4.0)},
    "NOR2x1": {"OAI22x1": ({"A1": "A", "A2": "B", "B1": "A", "B2": "B", "Y": "Y"}, 4.0)},
}


# Layout facts of the start

def read_places(def_path):
    """Instance places in um, and the database units."""
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        name = match[1]
        places[name] = (int(match[3]) / units, int(match[4]) / units, match[2])
    return places


def read_spare_plan(path):
    """Spare instances with master, place and group."""
    spares = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        group = re.match(r"(.*_g\d+)_\d+$", fields[0])
        spares[fields[0]] = {"master": fields[1], "x": float(fields[2]), "y": float(fields[3]),
                             "group": group[1] if group else fields[0], "line": line}
    return spares


def read_chains(path):
    """Chains as (header fields, flops in shift order)."""
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append({"header": line.split()[1:], "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    return chains


# Remapped logic

def read_mapped(path):
    """Cells of the remapped netlist: (master, name, {pin: net})."""
    netlist = eco_patch.read_netlist(path)
    cells = []
    for master, name, pins in netlist["instances"]:
        cells.append((master, name, {pin: bits[0] for pin, bits in pins.items()}))
    return netlist, cells


def verilog_expression(function, inputs):
    """Verilog text of a Liberty function over the given input names."""
    text = function
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]|\s+", text)
    out = []
    for token in tokens:
        if token.isspace():
            out.append(" ")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise ValueError(f"postfix complement in {function} is not written")
        elif token in ("(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(inputs[token])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="Plan a metal-only change from a routed netlist, "
                                                 "its spare cells and a patched netlist")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare plan of the start")
    parser.add_argument("--chains", required=True, help="scan chain record of the start")
    parser.add_argument("--tile-chains", help="scan chain record of the tile, for the array chains' full lengths")
    parser.add_argument("--inserted", nargs="*", default=[])
    parser.add_argument("--work", required=True, help="folder for the plan's files")
    parser.add_argument("--remap", help="command that remaps a cone onto the spare masters, with {cone}, "
                                        "{masters} and {output}; without it the cones are written and the plan stops")
    parser.add_argument("--spare-masters", nargs="+", default=[], help="spare masters that logic may use")
    parser.add_argument("--buffer-master", default="BUFx2_ASAP7_75t_R",
                        help="master whose role a repeater of a long net takes")
    parser.add_argument("--parasitics", required=True, help="SPEF of the start, for the routed nets' capacitance")
    parser.add_argument("--slew-target", type=float, default=220.0,
                        help="ps of estimated slew above which a net gets a repeater")
    parser.add_argument("--wire-capacitance", type=float, default=0.25, help="fF per um of routed wire")
    parser.add_argument("--detour", type=float, default=1.5,
                        help="routed length of a new connection over its rectilinear length")
    parser.add_argument("--slew-derate", type=float, default=1.15,
                        help="routed slew over the table's, for the wire's resistance and the input slew")
    parser.add_argument("--delta-leaves", nargs="*", default=[],
                        help="registers, as patterns, whose nets may form the added cases of a next state")
    parser.add_argument("--spare-reach", type=float, default=100.0,
                        help="um from the middle of the near cells within which spares are taken")
    parser.add_argument("--near", default="u_control_regs.",
                        help="instance prefix whose cells the spares are taken near")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--goals", help="sign-off configuration whose nets_rerouted goal must be the plan's count")
    parser.add_argument("--exhaustive", nargs="*", default=[],
                        help="register buses, as patterns whose group is the bit, that run through all values")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    print("reading Liberty", flush=True)
    cells = eco_patch.read_liberty(arguments.liberty)
    print(f"  {len(cells)} cells")
    spares = read_spare_plan(arguments.spares)
    print(f"  {len(spares)} spare cells in the plan")
    variables = bus_variables(arguments.seed, arguments.exhaustive)

    print(f"reading {arguments.patched}", flush=True)
    patched = eco_patch.Design(eco_patch.read_netlist(arguments.patched), cells, variables, {})
    print(f"reading {arguments.routed}", flush=True)
    routed_netlist = eco_patch.read_netlist(arguments.routed)
    routed = eco_patch.Design(routed_netlist, cells, variables, {})

    # Find the registers that the routed netlist lacks
    new_registers = sorted({key[1] for key in patched.endpoints
                            if key[0] == "register" and key not in routed.endpoints})
    other_new = [key for key in patched.endpoints if key not in routed.endpoints
                 and key[0] != "register" and not eco_patch.inserted(key, arguments.inserted)]
    if other_new:
        print(f"the patched netlist has endpoints that are no registers and that the routed one lacks: "
              f"{other_new[:3]}")
        return 1
    print(f"{len(new_registers)} new registers: {' '.join(new_registers)}")

    # Compare the endpoints that both have
    changed = []
    for key, bit in sorted(patched.endpoints.items(), key=lambda item: str(item[0])):
        if key not in routed.endpoints or eco_patch.inserted(key, arguments.inserted):
            continue
        if routed.value(routed.endpoints[key]) != patched.value(bit):
            changed.append(key)
    print(f"{len(changed)} endpoints changed")
    for key in changed:
        print(f"  {key}")

    # Stand the new registers' outputs in for routed nets
    register_outputs = {}
    placeholders = {}
    for name in new_registers:
        master, pins = patched.instance[name]
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] == "output":
                placeholder = f"new_register_{len(register_outputs)}_{pin}"
                register_outputs[placeholder] = (name, pin, master)
                placeholders[patched.values[bits[0]]] = placeholder

    # Build each changed cone from the routed nets, in two ways
    # A cone may start from any routed net that carries one of its values, which
    # reuses the old decode, or only from register, port and macro outputs,
    # which lets the remapping choose its own decode. Each cone keeps the way
    # whose remapped netlist has fewer cells.
    targets = changed + [("register", name, "D") for name in new_registers]
    old_cones = set()
    for key in changed:
        old_cones |= routed.cone(routed.endpoints[key])
    choices = []
    for index, key in enumerate(targets):
        best = None
        stem = work / f"eco_cone_{index}_delta"
        delta = delta_cone(routed, patched, key, arguments.delta_leaves)
        if delta is not None and arguments.remap:
            write_cone(cells, delta, stem.with_suffix(".v"))
            count = remap(arguments.remap, arguments.spare_masters, stem)
            print(f"  cone {index} {key}: the old next state or-ed with {' & '.join(delta['terms'])}, "
                  f"{count} spare gates")
            choices.append((key, (count, "delta", delta, stem)))
            continue
        for leaves_kind in ("registers", "any"):
            by_value = value_index(routed, old_cones, leaves_kind)
            for word, placeholder in placeholders.items():
                by_value[word] = (-100, placeholder)
            cone = take_cone(patched, cells, by_value, [key])
            stem = work / f"eco_cone_{index}_{leaves_kind}"
            if not cone["logic"]:
                count = 0
            else:
                write_cone(cells, cone, stem.with_suffix(".v"))
                if not arguments.remap:
                    print(f"  cone {index} from {leaves_kind} nets: {len(cone['logic'])} gates over "
                          f"{len(cone['leaves'])} nets (not remapped)")
                    continue
                count = remap(arguments.remap, arguments.spare_masters, stem)
            print(f"  cone {index} {key} from {leaves_kind} nets: {len(cone['logic'])} gates over "
                  f"{len(cone['leaves'])} nets, {count} spare gates")
            if best is None or count < best[0]:
                best = (count, leaves_kind, cone, stem)
        if best is not None:
            choices.append((key, best))
    if not arguments.remap:
        return 0

    # Remap every changed cone together as well, which lets cones that decode
    # the same address share their gates, and keep that where it is smaller
    if arguments.remap:
        separate = sum(best[0] for key, best in choices)
        for leaves_kind in ("any", "registers"):
            by_value = value_index(routed, old_cones, leaves_kind)
            for word, placeholder in placeholders.items():
                by_value[word] = (-100, placeholder)
            cone = take_cone(patched, cells, by_value, targets)
            stem = work / f"eco_cone_joint_{leaves_kind}"
            write_cone(cells, cone, stem.with_suffix(".v"))
            count = remap(arguments.remap, arguments.spare_masters, stem)
            print(f"  all cones together from {leaves_kind} nets: {len(cone['logic'])} gates over "
                  f"{len(cone['leaves'])} nets, {count} spare gates (apart: {separate})")
            if count < separate:
                choices = [(targets[0], (count, f"joint {leaves_kind}", cone, stem))]
                separate = count

    # Join the chosen cones under names of their own
    cone_ports = {"leaves": {}, "outputs": {}}
    mapped = []
    for index, (key, (count, leaves_kind, cone, stem)) in enumerate(choices):
        prefix = f"c{index}_"
        net = next(iter(cone["outputs"]))
        if not cone["logic"]:
            cone_ports["outputs"][prefix + "o0"] = [net, list(key)]
            cone_ports["leaves"][prefix + "o0"] = net
            continue
        for port, leaf in cone["ports"]["leaves"].items():
            cone_ports["leaves"][prefix + port] = leaf
        for port, (net, target) in cone["ports"]["outputs"].items():
            cone_ports["outputs"][prefix + port] = [net, target]
        _, cells_of_cone = read_mapped(stem.with_suffix(".mapped.v"))
        for master, name, pins in cells_of_cone:
            mapped.append((master, prefix + name, {pin: prefix + net for pin, net in pins.items()}))
        print(f"cone {index} {key}: {count} spare gates, from {leaves_kind} nets")
    (work / "eco_cone.json").write_text(json.dumps(cone_ports, indent=1) + "\n")

    try:
        plan(arguments, cells, routed, patched, spares, cone_ports, mapped, register_outputs, new_registers, work)
    except PlanError as error:
        print(error)
        return 1
    return 0


def delta_cone(routed, patched, key, allowed, limit=200):
    """A register's new next state as its old one or-ed with a product of routed nets.

    Where the change only adds cases to a register's next state (as a new ID
    bit does), the added cases are looked for as a product of up to three
    routed nets or their complements. Only nets whose cone starts from the
    registers named in allowed (the address and its valid) are taken, so that
    the product cannot depend on data that the patterns happen to miss."""
    if key[0] != "register" or key not in routed.endpoints or not allowed:
        return None
    old_net = routed.endpoints[key]
    old = routed.value(old_net)
    new = patched.value(patched.endpoints[key])
    mask = eco_patch.MASK
    if old & ~new & mask:
        return None
    added = new & ~old & mask
    if not added:
        return None
    expressions = [re.compile(pattern) for pattern in allowed]
    candidates = []
    for bit, word in routed.values.items():
        if bit in CONSTANTS or bit.startswith(("spare_", "clknet", "clkbuf")) or eco_patch.net_rank(routed, bit) is None:
            continue
        for value, inverted in ((word, False), (mask ^ word, True)):
            if value & added != added:
                continue
            leaves = [net for net in routed.cone(bit) if routed.kind.get(net) in ("register", "port", "macro")]
            if any(routed.kind.get(net) != "register" for net in leaves):
                continue
            names = {routed.drivers[net][0] for net in leaves}
            if not all(any(expression.fullmatch(name) for expression in expressions) for name in names):
                continue
            excess = bin(value & ~new & mask).count("1")
            candidates.append((excess, len(routed.loads.get(bit, [])), bit, inverted, value))
    candidates.sort()
    candidates = candidates[:limit]
    found = None
    for first in candidates:
        if first[0] == 0:
            found = [first]
            break
    if found is None:
        for position, first in enumerate(candidates):
            for second in candidates[position + 1:]:
                if first[4] & second[4] & ~new & mask == 0:
                    found = [first, second]
                    break
            if found:
                break
    if found is None:
        for position, first in enumerate(candidates):
            for middle, second in enumerate(candidates[position + 1:], position + 1):
                both = first[4] & second[4]
                for third in candidates[middle + 1:]:
                    if both & third[4] & ~new & mask == 0:
                        found = [first, second, third]
                        break
                if found:
                    break
            if found:
                break
    if found is None:
        return None
    terms = " & ".join(("~{}" if inverted else "{}") for _, _, _, inverted, _ in found)
    logic = [{"expression": "{} | (" + terms + ")", "inputs": [old_net] + [bit for _, _, bit, _, _ in found],
              "net": "eco_n0"}]
    return {"leaves": {old_net} | {bit for _, _, bit, _, _ in found}, "logic": logic, "outputs": {"eco_n0": key},
            "terms": [("~" if inverted else "") + bit for _, _, bit, inverted, _ in found]}


def value_index(routed, old_cones, leaves_kind):
    """Routed nets by value, the best net to tap for each."""
    by_value = {}
    for bit, word in routed.values.items():
        if bit in CONSTANTS or routed.kind.get(bit) == "port":
            continue
        score = eco_patch.net_rank(routed, bit)
        if score is None or bit.startswith("spare_"):
            continue

        # Input ports are tapped behind their port buffers, where the router can
        # reach them inside the core and sign-off finds the buffer it wants
        # between a port and logic
        behind_port = port_buffer_input(routed, bit) is not None
        if leaves_kind == "registers" and routed.kind.get(bit) not in ("register", "macro") and not behind_port:
            continue

        # Leave out gate outputs that already drive many loads, whose slew has
        # no room for a further branch
        if not behind_port and routed.kind.get(bit) == "gate" and len(routed.loads.get(bit, [])) > 3:
            continue
        if behind_port:
            score = 3
        if bit in old_cones:
            score -= 10
        best = by_value.get(word)
        if best is None or score < best[0]:
            by_value[word] = (score, bit)
    return by_value


def port_buffer_input(routed, bit):
    """The input port whose buffer drives a net, or None."""
    driver = routed.drivers.get(bit)
    if driver is None or driver[0] not in routed.instance:
        return None
    master, pins = routed.instance[driver[0]]
    inputs = [bits[0] for pin, bits in pins.items() if pin != driver[1]]
    if len(inputs) == 1 and routed.kind.get(inputs[0]) == "port" and master.startswith("BUF"):
        return inputs[0]
    return None


def take_cone(patched, cells, by_value, keys):
    """Gates of the patched netlist between the endpoints and nets of the routed one."""
    leaves = set()
    logic = []
    taken = {}

    def rebuild(bit):
        if bit in taken:
            return taken[bit]
        word = patched.value(bit)
        if word in by_value:
            taken[bit] = by_value[word][1]
            leaves.add(taken[bit])
            return taken[bit]
        driver = patched.drivers.get(bit)
        if driver is None or driver[0] in patched.sequential:
            raise ValueError(f"no routed net carries {bit}, and it is no gate output")
        name, pin, _ = driver
        master, pins = patched.instance[name]
        connections = {}
        for other_pin, bits in pins.items():
            if cells[master]["pins"][other_pin] == "input":
                connections[other_pin] = rebuild(bits[0])
        net = f"eco_n{len(logic)}"
        logic.append({"master": master, "inputs": connections, "output": pin, "net": net})
        taken[bit] = net
        return net

    outputs = {}
    for key in keys:
        outputs[rebuild(patched.endpoints[key] if key in patched.endpoints else key[1])] = key
    return {"leaves": leaves, "logic": logic, "outputs": outputs}


def write_cone(cells, cone, path):
    """The cone as a module whose inputs are the routed nets that it starts from."""
    leaves = sorted(cone["leaves"])
    outputs = sorted(cone["outputs"])
    local = {name: f"p{index}" for index, name in enumerate(leaves)}
    with open(path, "w") as out:
        out.write("// Generated by flow/eco_spares.py from the patched netlist: the gates of one changed cone\n")
        out.write(f"module eco_cone ({', '.join([local[name] for name in leaves] + [f'o{index}' for index in range(len(outputs))])});\n")
        for name in leaves:
            out.write(f"  input {local[name]};\n")
        for index in range(len(outputs)):
            out.write(f"  output o{index};\n")
        for gate in cone["logic"]:
            out.write(f"  wire {gate['net']};\n")
        for gate in cone["logic"]:
            if "expression" in gate:
                names = [local.get(net, net) for net in gate["inputs"]]
                out.write(f"  assign {gate['net']} = {gate['expression'].format(*names)};\n")
                continue
            function = cells[gate["master"]]["functions"][gate["output"]]
            names = {pin: local.get(net, net) for pin, net in gate["inputs"].items()}
            out.write(f"  assign {gate['net']} = {verilog_expression(function, names)};\n")
        for index, net in enumerate(outputs):
            out.write(f"  assign o{index} = {local.get(net, net)};\n")
        out.write("endmodule\n")
    cone["ports"] = {"leaves": {local[name]: name for name in leaves},
                     "outputs": {f"o{index}": [net, list(cone["outputs"][net])] for index, net in enumerate(outputs)}}


def remap(command, masters, stem):
    """Run the remapping command on a cone and count the cells that it gives."""
    output = stem.with_suffix(".mapped.v")
    line = command.format(cone=stem.with_suffix(".v"), masters=" ".join(masters), output=output)
    with open(stem.with_suffix(".log"), "w") as log:
        result = subprocess.run(line, shell=True, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        raise RuntimeError(f"remapping {stem} failed; see {stem.with_suffix('.log')}")
    _, mapped = read_mapped(output)
    return len(mapped)


class PlanError(Exception):
    """A check that stops the plan, with the line that it prints."""


def plan(arguments, cells, routed, patched, spares, cone_ports, mapped, register_outputs, new_registers, work):
    places = read_places(arguments.def_file)
    center = near_center(places, arguments.near)
    spare_masters = {spare["master"] for spare in spares.values()}
    check_mapped_masters(mapped, spare_masters)

    # Name the nets of the remapped cone in routed terms
    net_of = dict(cone_ports["leaves"])
    for port, (net, _) in cone_ports["outputs"].items():
        if net in cone_ports["leaves"].values():
            continue
        net_of[port] = None
    new_nets = []

    def routed_net(name):
        if name in net_of and net_of[name] is not None:
            return net_of[name]
        net_of[name] = f"eco_14_n{len(new_nets)}"
        new_nets.append(net_of[name])
        return net_of[name]

    # Check the spares within reach and their stand-ins
    free = free_spares(spares, center, arguments.spare_reach)
    stand_ins = check_stand_ins(cells, spare_masters)
    check_tied_spares(routed, free, stand_ins)

    def serving(master):
        return stand_ins.get(master, {master: {"pins": None, "penalty": 0.0}})

    def take(master, target):
        choices = [(math.hypot(spares[name]["x"] - target[0], spares[name]["y"] - target[1])
                    + serving(master)[physical]["penalty"], name)
                   for physical in serving(master) for name in free[physical]]
        if not choices:
            raise ValueError(f"no free spare serves as {master}")
        best = min(choices)[1]
        free[spares[best]["master"]].remove(best)
        return best

    # Place the new registers, then the gates
    flop_master = spare_flop_master(cells, spare_masters)
    register_spare = place_registers(places, center, arguments.near, take, flop_master, new_registers)
    name_register_outputs(cells, flop_master, register_outputs, cone_ports, net_of)
    spots = fixed_spots(routed, places, spares, cone_ports, net_of, register_spare, register_outputs)
    gate_spare = place_gates(mapped, spots, spares, center, take)

    # Improve the choice by moves and swaps among spares that can serve
    gate_spare = improve(mapped, gate_spare, spares, free, cone_ports, net_of, spots, routed, places,
                         register_spare, serving)

    # Wire the taken spares, the endpoints and the scan chains
    assignments = connect_spares(mapped, gate_spare, spares, serving, routed_net)
    reconnections = reconnect_endpoints(cells, routed, cone_ports, net_of, register_spare, routed_net)
    chains = read_chains(arguments.chains)
    count_tile_flops(chains, arguments.tile_chains, routed)
    chain_edits = put_flops_on_chains(cells, routed, patched, places, spares, chains, new_registers, register_spare,
                                      register_outputs, reconnections)

    # Repeat the new nets and branches whose estimated slew is too high
    tables = slew_tables(arguments.liberty, assignments, reconnections, routed, flop_master, stand_ins)
    old_capacitance = eco_slew.read_net_capacitance(arguments.parasitics)
    estimates = repeat_long_nets(arguments, assignments, reconnections, register_spare, register_outputs, spares,
                                 places, routed, tables, old_capacitance, free, serving, routed_net)

    # Write the edit script
    flop_outputs = [{"instance": register_spare[name], "pin": pin, "new": net}
                    for name, pin, net in register_outputs.values()]
    taken = {item["spare"] for item in assignments} | set(register_spare.values())
    edit_path = work / "eco_edits.tcl"
    nets_added = sorted(set(new_nets) | {item["new"] for item in flop_outputs})
    write_edit_script(edit_path, taken, nets_added, flop_outputs, assignments, reconnections)
    touched = count_touched_nets(routed, nets_added, assignments, reconnections, flop_outputs)

    # Find the cells that the change leaves without a load
    new_loads = [net for item in assignments for pin, net in item["pins"].items()
                 if cells[item["master"]]["pins"][pin] == "input"]
    new_loads += [item["new"] for item in reconnections]
    unloaded = unloaded_cells(routed, cells, reconnections, new_loads)

    if arguments.goals:
        check_goal(arguments.goals, len(touched))

    # Write the chain record, the spare plans and the summary
    write_chain_record(work / "scan_chains.txt", chains)
    write_spare_plan(arguments.spares, work / "spares.txt", taken)
    taken_rows = taken_spare_rows(spares, taken, assignments, register_spare, center)
    write_taken_spares(work / "spares_taken.txt", taken_rows)
    summary = {
        "near": arguments.near,
        "near_center_um": [round(center[0], 3), round(center[1], 3)],
        "new_registers": {name: register_spare[name] for name in new_registers},
        "spares_taken": taken_rows,
        "groups_used": sorted({row["group"] for row in taken_rows}),
        "nets_added": nets_added,
        "nets_touched": sorted(touched),
        "reconnections": reconnections,
        "chains": chain_edits,
        "cells_unloaded": unloaded,
        "slew_estimates": estimates,
        "cells_added": 0,
        "cells_removed": 0,
    }
    (work / "eco_plan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{len(taken)} spares taken from {len(summary['groups_used'])} groups, "
          f"{len(nets_added)} new nets, {len(touched)} nets whose pins change, "
          f"{len(unloaded)} cells left without a load")
    print(f"wrote {edit_path}, {work / 'eco_plan.json'}, {work / 'scan_chains.txt'} and {work / 'spares.txt'}")


def near_center(places, near):
    """Middle of the placed instances whose names begin with near."""
    points = [places[name] for name in places if name.startswith(near)]
    if not points:
        raise PlanError(f"no placed instance begins with {near}")
    center = (sum(x for x, y, _ in points) / len(points), sum(y for x, y, _ in points) / len(points))
    print(f"the spares are taken near {near}* at ({center[0]:.1f}, {center[1]:.1f}) um")
    return center


def check_mapped_masters(mapped, spare_masters):
    for master, _, _ in mapped:
        if master not in spare_masters:
            raise PlanError(f"the remapped cone uses {master}, which no spare group holds")
    print(f"the remapped change has {len(mapped)} gates: "
          + ", ".join(f"{count} {master}" for master, count in
                      sorted(count_masters(master for master, _, _ in mapped).items())))


def free_spares(spares, center, reach):
    """Spares by master within the reach of the center.

    Spares further out are left for fixes elsewhere, so that the change stays
    compact."""
    free = defaultdict(list)
    for name, spare in spares.items():
        if math.hypot(spare["x"] - center[0], spare["y"] - center[1]) <= reach:
            free[spare["master"]].append(name)
    return free


def check_tied_spares(routed, free, stand_ins):
    logic_masters = {physical for serving in stand_ins.values() for physical in serving}
    for name in [name for master in logic_masters for name in free[master]]:
        if not tied_inputs(routed, name):
            raise PlanError(f"spare {name} has an input that is not on its group's tie cell")


def spare_flop_master(cells, spare_masters):
    flop_masters = [master for master in spare_masters if cells[master]["ff"]]
    if len(flop_masters) != 1:
        raise PlanError(f"the spare groups hold {len(flop_masters)} kinds of flop, not one")
    return flop_masters[0]


def place_registers(places, center, near, take, flop_master, new_registers):
    """Spare flops for the new registers, nearest the valid and held registers of the near cells."""
    register_spare = {}
    for name in new_registers:
        related = [place for inst, place in places.items()
                   if inst.startswith(near) and inst.split("$")[0].endswith(("valid", "held"))]
        target = center if not related else (sum(p[0] for p in related) / len(related),
                                             sum(p[1] for p in related) / len(related))
        register_spare[name] = take(flop_master, target)
    return register_spare


def name_register_outputs(cells, flop_master, register_outputs, cone_ports, net_of):
    """Give each taken flop's output a net, in place of its register's placeholder."""
    for placeholder, (name, pin, master) in register_outputs.items():
        spare_pin = output_pin(cells, flop_master)
        if pin != spare_pin and cells[master]["functions"].get(pin) != cells[flop_master]["functions"].get(spare_pin):
            raise PlanError(f"{name} drives from {pin}, which the spare flop {flop_master} lacks")
        net_of_placeholder = f"eco_14_{name.split('.')[-1].split('$')[0]}_{spare_pin.lower()}"
        for port, leaf in cone_ports["leaves"].items():
            if leaf == placeholder:
                net_of[port] = net_of_placeholder
        register_outputs[placeholder] = (name, spare_pin, net_of_placeholder)


def net_middle(routed, places, net):
    """Middle of the placed pins of a routed net, or None."""
    points = []
    driver = routed.drivers.get(net)
    if driver and driver[0] in places:
        points.append(places[driver[0]][:2])
    for load in routed.loads.get(net, [])[:8]:
        if load[0] in places:
            points.append(places[load[0]][:2])
    if not points:
        return None
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def fixed_spots(routed, places, spares, cone_ports, net_of, register_spare, register_outputs):
    """Points of the cone's ports: routed pins, the taken flops and the endpoints."""
    spots = defaultdict(list)
    for port in cone_ports["leaves"]:
        known = net_of.get(port)
        if known is None:
            continue
        if known.startswith("eco_14_"):
            for name, spare in register_spare.items():
                if register_outputs_for(register_outputs, name) == known:
                    spots[port].append((spares[spare]["x"], spares[spare]["y"]))
        else:
            spot = net_middle(routed, places, known)
            if spot:
                spots[port].append(spot)
    for port, (_, key) in cone_ports["outputs"].items():
        key = tuple(key)
        if key[0] == "register" and key[1] in register_spare:
            spare = spares[register_spare[key[1]]]
            spots[port].append((spare["x"], spare["y"]))
        elif key[0] in ("register", "pin") and key[1] in places:
            spots[port].append(places[key[1]][:2])
        elif key[0] == "port":
            driver = routed.drivers.get(key[1])
            if driver and driver[0] in places:
                spots[port].append(places[driver[0]][:2])
    return spots


def place_gates(mapped, spots, spares, center, take):
    """Spares for the gates, from the endpoints towards the leaves.

    Each gate goes to the free spare nearest the middle of what it joins:
    routed pins, the taken flops, the endpoints and the gates placed before it,
    so that cells of one path stay in one spare group where they can."""
    gate_spare = {}
    pending = list(reversed(mapped))
    while pending:
        # Take next the gate that joins the most placed points
        pending.sort(key=lambda cell: -sum(len(spots[net]) for net in cell[2].values()))
        master, name, pins = pending.pop(0)
        points = [point for net in pins.values() for point in spots[net]]
        target = center if not points else (sum(x for x, y in points) / len(points),
                                            sum(y for x, y in points) / len(points))
        gate_spare[name] = take(master, target)
        spare = spares[gate_spare[name]]
        for net in pins.values():
            spots[net].append((spare["x"], spare["y"]))
    return gate_spare


def connect_spares(mapped, gate_spare, spares, serving, routed_net):
    """Connections of every taken spare, through the pins of its stand-in."""
    assignments = []
    for master, name, pins in mapped:
        spare = gate_spare[name]
        physical = spares[spare]["master"]
        pin_map = serving(master)[physical]["pins"] or {pin: pin for pin in pins}
        connections = {pin: routed_net(pins[role_pin]) for pin, role_pin in pin_map.items()}
        assignments.append({"spare": spare, "master": physical, "role": master, "pins": connections,
                            "cone_cell": name})
    return assignments


def reconnect_endpoints(cells, routed, cone_ports, net_of, register_spare, routed_net):
    """New nets of the register inputs, macro pins and output ports."""
    reconnections = []
    for port, (_, key) in cone_ports["outputs"].items():
        target = net_of[port] if port in cone_ports["leaves"] else routed_net(port)
        key = tuple(key)
        if key[0] == "register" and key[1] in register_spare:
            reconnections.append({"instance": register_spare[key[1]], "pin": "D", "old": None, "new": target})
            continue
        if key[0] == "register":
            old = routed.endpoints[key]
            reconnections.append({"instance": key[1], "pin": key[2], "old": old, "new": target})
        elif key[0] == "pin":
            old = routed.endpoints[key]
            reconnections.append({"instance": key[1], "pin": key[2], "old": old, "new": target})
        else:
            # An output port is driven through its port buffer: rewire the buffer's input
            port_net = key[1]
            driver = routed.drivers.get(port_net)
            if driver is None:
                raise PlanError(f"output port {port_net} has no driver in the routed netlist")
            buffer, buffer_pin, _ = driver
            buffer_master = routed.instance[buffer][0]
            function = cells[buffer_master]["functions"][buffer_pin]
            inputs = [pin for pin, direction in cells[buffer_master]["pins"].items() if direction == "input"]
            if len(inputs) != 1 or function.strip() != inputs[0]:
                raise PlanError(f"output port {port_net} is driven by {buffer_master}, which is no buffer")
            old = routed.instance[buffer][1][inputs[0]][0]
            reconnections.append({"instance": buffer, "pin": inputs[0], "old": old, "new": target})
    return reconnections


def count_tile_flops(chains, tile_chains, routed):
    """Count the tile flops that each array chain passes through, which its full length includes."""
    tile_lengths = {}
    if tile_chains:
        for chain in read_chains(tile_chains):
            tile_lengths[chain["header"][1]] = len(chain["flops"])
    for chain in chains:
        chain["tiles"] = 0
        match = re.match(r"(\w+)\\\[.*/scan_out_[ew]\[(\d+)\]$", chain["header"][0])
        if match and tile_lengths:
            row = match[1]
            count = sum(1 for name, (master, _) in routed.instance.items()
                        if name.startswith(row) and master == routed.instance[chain["header"][0].split("/")[0]][0])
            lane = match[2]
            chain["tiles"] = count * (tile_lengths[f"scan_out_e[{lane}]"] + tile_lengths[f"scan_out_w[{lane}]"])


def put_flops_on_chains(cells, routed, patched, places, spares, chains, new_registers, register_spare,
                        register_outputs, reconnections):
    """Clock, scan enable and chain position of each taken flop, as chain edits and reconnections."""
    chain_edits = []
    used_chains = set()
    longest = max(len(chain["flops"]) + chain["tiles"] for chain in chains)
    for name in new_registers:
        spare = register_spare[name]
        spare_place = (spares[spare]["x"], spares[spare]["y"])
        clock_net, enable_net = nearest_clock_and_enable(routed, places, spare_place, patched, name)
        index = nearest_chain(cells, routed, places, chains, used_chains, longest, spare_place)
        used_chains.add(index)
        chain = chains[index]
        last = chain["flops"][-1]
        last_pins = routed.instance[last][1]
        scan_output = last_pins.get("QN", last_pins.get("Q"))[0]
        # The chain's next element after the last flop: the first buffer on the
        # way to its scan output, found from the port backwards
        follower = scan_out_follower(routed, cells, chain["header"][1], scan_output)
        if follower is None:
            raise PlanError(f"the last flop {last} of chain {chain['header'][1]} reaches its port through "
                            f"something other than buffers")
        spare_output = register_outputs_for(register_outputs, name)
        chain_edits.append({"chain": chain["header"][1], "last": last, "flop": spare,
                            "array_length": len(chain["flops"]) + 1 + chain["tiles"],
                            "register": name, "scan_in_net": scan_output,
                            "scan_out_buffer": follower[0], "scan_out_pin": follower[1],
                            "flop_output_net": spare_output, "length": len(chain["flops"]) + 1})
        reconnections.extend([
            {"instance": spare, "pin": "CLK", "old": routed.instance[spare][1]["CLK"][0], "new": clock_net},
            {"instance": spare, "pin": "SE", "old": None, "new": enable_net},
            {"instance": spare, "pin": "SI", "old": None, "new": scan_output, "scan": True},
            {"instance": follower[0], "pin": follower[1], "old": scan_output, "new": spare_output, "scan": True},
        ])
        chain["flops"].append(spare)
    return chain_edits


def nearest_chain(cells, routed, places, chains, used_chains, longest, spot):
    """Index of the unused chain whose last top flop lies nearest the spot."""
    best = None
    for index, chain in enumerate(chains):
        if index in used_chains or not chain["flops"]:
            continue
        last = chain["flops"][-1]
        if last not in places:
            continue
        distance = math.hypot(places[last][0] - spot[0], places[last][1] - spot[1])
        # A chain whose last flop reaches its port through a hold delay cell
        # would put that delay behind the taken flop's longer output, so a
        # chain with the scan-out buffer alone is taken first
        last_pins = routed.instance[last][1]
        last_output = last_pins.get("QN", last_pins.get("Q"))[0]
        follower = scan_out_follower(routed, cells, chain["header"][1], last_output)
        if follower is None or not follower[0].startswith("scan_out_buffer"):
            distance += 1000
        # A chain already as long as the longest would make every pattern
        # one shift cycle longer
        if len(chain["flops"]) + chain["tiles"] >= longest:
            distance += 500
        if best is None or distance < best[0]:
            best = (distance, index)
    if best is None:
        raise PlanError("no scan chain is left to take the flop")
    return best[1]


def write_edit_script(path, taken, nets_added, flop_outputs, assignments, reconnections):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco_spares.py: rewire the spare cells of the patch plan\n\n")
        out.write(f"set eco_taken_spares {tcl_list(sorted(taken))}\n")
        out.write(f"set eco_new_nets {tcl_list(nets_added)}\n\n")
        for net in nets_added:
            out.write(f"make_net {tcl_name(net)}\n")
        for item in flop_outputs:
            out.write(f"disconnect_pin_any {tcl_name(item['instance'] + '/' + item['pin'])}\n")
            out.write(f"connect_pin {tcl_name(item['new'])} {tcl_name(item['instance'] + '/' + item['pin'])}\n")
        for item in assignments:
            for pin, net in sorted(item["pins"].items()):
                out.write(f"disconnect_pin_any {tcl_name(item['spare'] + '/' + pin)}\n")
                out.write(f"connect_pin {tcl_name(net)} {tcl_name(item['spare'] + '/' + pin)}\n")
        for item in reconnections:
            pin = item["instance"] + "/" + item["pin"]
            out.write(f"disconnect_pin_any {tcl_name(pin)}\n")
            out.write(f"connect_pin {tcl_name(item['new'])} {tcl_name(pin)}\n")


def count_touched_nets(routed, nets_added, assignments, reconnections, flop_outputs):
    """Nets whose pins change, without the constants."""
    touched = set(nets_added)
    for item in assignments:
        touched |= set(item["pins"].values())
        for pin, bits in routed.instance[item["spare"]][1].items():
            touched.add(bits[0])
    for item in reconnections:
        touched.add(item["new"])
        if item["old"]:
            touched.add(item["old"])
        for pin, bits in routed.instance[item["instance"]][1].items():
            if pin == item["pin"]:
                touched.add(bits[0])
    for item in flop_outputs:
        for pin, bits in routed.instance[item["instance"]][1].items():
            if pin == item["pin"]:
                touched.add(bits[0])
    touched -= set(CONSTANTS)
    return touched


def check_goal(goals_path, count):
    """Hold the nets_rerouted goal of the sign-off configuration to the plan's count."""
    goals = [goal for goal in tomllib.loads(Path(goals_path).read_text()).get("goal", [])
             if goal.get("figure") == "nets_rerouted"]
    if len(goals) != 1:
        raise PlanError(f"{goals_path} has {len(goals)} nets_rerouted goals, not one")
    if goals[0].get("max") != count:
        raise PlanError(f"{goals_path} allows {goals[0].get('max')} rerouted nets, but the plan changes the pins "
                        f"of {count} nets")
    print(f"the nets_rerouted goal of {goals_path} is the plan's {count} nets")


def write_chain_record(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            out.write("chain " + " ".join(chain["header"][:2]) + f" {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                out.write(flop + "\n")


def write_spare_plan(start_path, path, taken):
    """The start's spare plan without the taken spares."""
    start_plan = Path(start_path).read_text().splitlines()
    with open(path, "w") as out:
        for line in start_plan:
            if line.split() and line.split()[0] in taken:
                continue
            out.write(line + "\n")


def taken_spare_rows(spares, taken, assignments, register_spare, center):
    """Place, group, distance from the center and function of each taken spare."""
    taken_rows = []
    functions = {}
    for item in assignments:
        functions[item["spare"]] = f"{item['master']} of the change ({item['cone_cell']})"
    for name, spare in register_spare.items():
        functions[spare] = f"register {name}"
    for spare_name in sorted(taken):
        spare = spares[spare_name]
        taken_rows.append({"instance": spare_name, "master": spare["master"], "x_um": spare["x"], "y_um": spare["y"],
                           "group": spare["group"],
                           "distance_um": round(math.hypot(spare["x"] - center[0], spare["y"] - center[1]), 1),
                           "function": functions[spare_name]})
    return taken_rows


def write_taken_spares(path, taken_rows):
    with open(path, "w") as out:
        out.write("# instance master x_um y_um group distance_um function\n")
        for row in taken_rows:
            out.write(f"{row['instance']} {row['master']} {row['x_um']:.3f} {row['y_um']:.3f} {row['group']} "
                      f"{row['distance_um']:.1f} {row['function'].replace(' ', '_')}\n")


def scan_out_follower(routed, cells, port, scan_output):
    """The load of a flop's output net that starts the buffers towards a scan output port."""
    net = port
    for step in range(16):
        driver = routed.drivers.get(net)
        if driver is None:
            return None
        name, pin, _ = driver
        master, pins = routed.instance[name]
        inputs = [other for other, direction in cells[master]["pins"].items() if direction == "input"]
        if len(inputs) != 1 or cells[master]["functions"].get(pin, "").strip() != inputs[0]:
            return None
        previous = pins[inputs[0]][0]
        if previous == scan_output:
            return (name, inputs[0])
        net = previous
    return None


def improve(mapped, gate_spare, spares, free, cone_ports, net_of, spots, routed, places, register_spare, serving):
    """Gate spares after moves and swaps that lower the cost.

    The cost is the half perimeter of each new net and, for a routed net, the
    distance from each new pin to the nearest old pin, squared so that one
    long net costs more than several short ones."""
    fixed = defaultdict(list)
    old_points = {}
    for master, name, pins in mapped:
        for net in pins.values():
            known = net_of.get(net)
            if net in cone_ports["leaves"] and known and not known.startswith("eco_14_"):
                if net not in old_points:
                    points = []
                    driver = routed.drivers.get(known)
                    users = ([driver] if driver else []) + routed.loads.get(known, [])
                    for user in users:
                        if user[0] in places:
                            points.append(places[user[0]][:2])
                    old_points[net] = points
            elif net not in fixed:
                # Endpoints and taken flops stay where they are
                fixed[net] = [point for point in spots.get(("fixed", net), [])]
    endpoint_points = {}
    for port, (net, key) in cone_ports["outputs"].items():
        key = tuple(key)
        if key[0] == "register" and key[1] in register_spare:
            spare = spares[register_spare[key[1]]]
            endpoint_points[port] = [(spare["x"], spare["y"])]
        elif key[0] in ("register", "pin") and key[1] in places:
            endpoint_points[port] = [places[key[1]][:2]]
        elif key[0] == "port":
            driver = routed.drivers.get(key[1])
            if driver and driver[0] in places:
                endpoint_points[port] = [places[driver[0]][:2]]
    for port, leaf in cone_ports["leaves"].items():
        known = net_of.get(port)
        if known and known.startswith("eco_14_"):
            for name, spare in register_spare.items():
                endpoint_points.setdefault(port, []).append((spares[spare]["x"], spares[spare]["y"]))
    nets_of_cell = {name: set(pins.values()) for master, name, pins in mapped}
    cells_of_net = defaultdict(set)
    for master, name, pins in mapped:
        for net in pins.values():
            cells_of_net[net].add(name)
    assignment = dict(gate_spare)

    def position(name):
        spare = spares[assignment[name]]
        return (spare["x"], spare["y"])

    def net_cost(net):
        cells = [position(name) for name in cells_of_net[net]]
        if net in old_points and old_points[net]:
            return sum(min(abs(x - a) + abs(y - b) for a, b in old_points[net]) ** 2 for x, y in cells)
        points = cells + endpoint_points.get(net, [])
        if len(points) < 2:
            return 0.0
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) ** 2

    # A stand-in costs as much as a pin that far from its net
    roles = {name: master for master, name, pins in mapped}

    def stand_in_cost(name):
        return serving(roles[name])[spares[assignment[name]]["master"]]["penalty"] ** 2

    for sweep in range(30):
        improved = False
        for name in sorted(assignment):
            current = assignment[name]
            current_master = spares[current]["master"]
            owners = {spare: other for other, spare in assignment.items()}
            candidates = [spare for physical in serving(roles[name]) for spare in free[physical]]
            candidates += [spare for spare, other in owners.items()
                           if spares[spare]["master"] in serving(roles[name]) and current_master in serving(roles[other])]
            best = None
            for candidate in candidates:
                if candidate == current:
                    continue
                other = owners.get(candidate)
                touched = nets_of_cell[name] | (nets_of_cell[other] if other else set())
                moved = [name] + ([other] if other else [])
                before = sum(net_cost(net) for net in touched) + sum(stand_in_cost(cell) for cell in moved)
                assignment[name] = candidate
                if other:
                    assignment[other] = current
                after = sum(net_cost(net) for net in touched) + sum(stand_in_cost(cell) for cell in moved)
                assignment[name] = current
                if other:
                    assignment[other] = candidate
                if after < before - 1e-6 and (best is None or after - before < best[0]):
                    best = (after - before, candidate, other)
            if best:
                _, candidate, other = best
                assignment[name] = candidate
                if other:
                    assignment[other] = current
                else:
                    free[spares[candidate]["master"]].remove(candidate)
                    free[current_master].append(current)
                improved = True
        if not improved:
            break
    total = sum(net_cost(net) for net in cells_of_net)
    print(f"spare choice improved in {sweep + 1} sweeps, cost {total:.0f} um2")
    return assignment


def load_splits(loads, spot, sources):
    """Sets of loads that a repeater at a spot may take over from a net's sources.

    The loads at one spot (the pins of one cell) move together. Up to six
    spots, every non-empty set of them is tried; beyond that, those nearer
    to the repeater than to any source."""
    by_spot = defaultdict(list)
    for load in loads:
        by_spot[load[1]].append(load)
    spots = sorted(by_spot)
    if len(spots) > 6:
        moved = [load for load in loads if abs(load[1][0] - spot[0]) + abs(load[1][1] - spot[1])
                 < min(abs(load[1][0] - x) + abs(load[1][1] - y) for x, y in sources)]
        return [moved] if moved else []
    return [[load for index, place in enumerate(spots) if mask >> index & 1 for load in by_spot[place]]
            for mask in range(1, 1 << len(spots))]


def check_stand_ins(cells, spare_masters):
    """Stand-ins by role master, each checked against the role's function with its left-out pins at 0."""
    stand_ins = {}
    for base, others in STAND_INS.items():
        role = next((master for master in spare_masters if master.startswith(base + "_")), None)
        if role is None:
            continue
        suffix = role[len(base):]
        inputs = [pin for pin, direction in cells[role]["pins"].items() if direction == "input"]
        size = 1 << len(inputs)
        words = {pin: sum(1 << pattern for pattern in range(size) if pattern >> index & 1)
                 for index, pin in enumerate(inputs)}
        mask = (1 << size) - 1
        wanted = eco_patch.apply(cells[role]["functions"]["Y"], words) & mask
        stand_ins[role] = {role: {"pins": None, "penalty": 0.0}}
        for other, (pins, penalty) in others.items():
            physical = other + suffix
            if physical not in spare_masters:
                continue
            values = {pin: words[pins[pin]] if pin in pins else 0
                      for pin, direction in cells[physical]["pins"].items() if direction == "input"}
            if eco_patch.apply(cells[physical]["functions"]["Y"], values) & mask != wanted:
                raise ValueError(f"{physical} wired as listed is no {role}")
            stand_ins[role][physical] = {"pins": pins, "penalty": penalty}
    return stand_ins


def tied_inputs(routed, name):
    """Whether every input of a spare is on the output of a tie-low cell."""
    master, pins = routed.instance[name]
    for pin, bits in pins.items():
        driver = routed.drivers.get(bits[0])
        if driver is None or driver[0] == name:
            continue
        if not routed.instance[driver[0]][0].startswith("TIELO"):
            return False
    return True


def slew_tables(liberty, assignments, reconnections, routed, flop_master, stand_ins):
    """Liberty tables of every master that drives or loads a net of the change."""
    masters = {flop_master} | {physical for serving in stand_ins.values() for physical in serving}
    nets = {net for item in assignments for net in item["pins"].values()}
    nets |= {item["new"] for item in reconnections}
    masters |= {routed.instance[item["instance"]][0] for item in reconnections}
    for net in nets:
        for user in [routed.drivers.get(net)] + routed.loads.get(net, []):
            if user and user[0] in routed.instance:
                masters.add(routed.instance[user[0]][0])
    return eco_slew.read_tables(liberty, masters)


def repeat_long_nets(arguments, assignments, reconnections, register_spare, register_outputs, spares, places,
                     routed, tables, old_capacitance, free, serving, routed_net):
    """Repeat the nets whose estimated slew is above the target, from spares that serve as buffers.

    A new net's wire is its spanning tree, and a routed net gets a branch from
    its nearest old pin to each new load. A repeater takes the loads nearer to
    it than to the net's source, where that lowers the worse of the two
    estimates."""
    flop_of_net = {register_outputs_for(register_outputs, name): spare for name, spare in register_spare.items()}

    def point(instance):
        if instance in places:
            return places[instance][:2]
        return (spares[instance]["x"], spares[instance]["y"])

    def pin_capacitance(master, pin):
        return tables.get(master, {"capacitance": {}})["capacitance"].get(pin, 1.0)

    def users(net):
        """Driver (master, pin, point), old pin points, old capacitance and new loads of a net."""
        loads = []
        driver = None
        for item in assignments:
            for pin, connection in item["pins"].items():
                if connection != net:
                    continue
                spot = (spares[item["spare"]]["x"], spares[item["spare"]]["y"])
                if pin == "Y":
                    driver = (item["master"], pin, spot)
                else:
                    loads.append((("gate", item, pin), spot, pin_capacitance(item["master"], pin)))
        for item in reconnections:
            if item["new"] == net and item["old"] != net:
                master = routed.instance[item["instance"]][0]
                loads.append((("endpoint", item, item["pin"]), point(item["instance"]),
                              pin_capacitance(master, item["pin"])))
        old_points = []
        capacitance = 0.0
        if net in flop_of_net:
            spare = flop_of_net[net]
            driver = (spares[spare]["master"], "QN", point(spare))
        elif driver is None and net in routed.drivers:
            name, pin, _ = routed.drivers[net]
            if name in routed.instance:
                driver = (routed.instance[name][0], pin, point(name) if name in places else None)
            old_points = [point(name)] if name in places else []
            capacitance = old_capacitance.get(net.replace("\\", ""), 0.0)
            for load in routed.loads.get(net, []):
                if load[0] in places:
                    old_points.append(point(load[0]))
                    capacitance += pin_capacitance(routed.instance[load[0]][0], load[1])
        return driver, old_points, capacitance, loads

    def estimate(driver, old_points, capacitance, loads):
        """Slew (ps) and wire length (um) of a driver with its old and new loads."""
        if driver is None or driver[0] not in tables or driver[1] not in tables[driver[0]]["transition"]:
            return None, 0.0
        if not old_points and driver[2] is None:
            return None, 0.0
        spots = [spot for _, spot, _ in loads]
        if old_points:
            length = sum(min(abs(x - a) + abs(y - b) for a, b in old_points) for x, y in set(spots))
        else:
            length = eco_slew.tree_length([driver[2]] + spots)
        total = capacitance + sum(load for _, _, load in loads) + arguments.wire_capacitance * arguments.detour * length
        slew = arguments.slew_derate * eco_slew.transition(tables[driver[0]]["transition"][driver[1]], 100.0, total)
        return slew, length

    def is_clock(loads):
        return any(reference[2] == "CLK" for reference, _, _ in loads)

    def all_nets():
        nets = {net for item in assignments for net in item["pins"].values()}
        nets |= {item["new"] for item in reconnections}
        return sorted(net for net in nets if net not in CONSTANTS)

    repeaters = 0
    for attempt in range(60):
        over = []
        for net in all_nets():
            driver, old_points, capacitance, loads = users(net)
            slew, _ = estimate(driver, old_points, capacitance, loads)
            if slew is not None and slew > arguments.slew_target and loads and not is_clock(loads):
                over.append((slew, net))
        if not over:
            break
        changed = False
        for slew, net in sorted(over, reverse=True):
            driver, old_points, capacitance, loads = users(net)
            sources = old_points or [driver[2]]
            if sources[0] is None:
                continue
            best = None

            # Repeat the scan path from flop to flop and to the scan-out buffer
            # only with the buffer master itself, which the chain tracers follow
            functional = [load for load in loads if not (load[0][0] == "endpoint" and load[0][1].get("scan"))]
            for physical, role in serving(arguments.buffer_master).items():
                movable = loads if physical == arguments.buffer_master else functional
                input_pins = [pin for pin in (role["pins"] or {"A": "A"}) if pin != "Y"]
                for candidate in free[physical]:
                    spot = (spares[candidate]["x"], spares[candidate]["y"])
                    entry = (None, spot, sum(pin_capacitance(physical, pin) for pin in input_pins))
                    for moved in load_splits(movable, spot, sources):
                        kept = [load for load in loads if load not in moved]
                        first, _ = estimate(driver, old_points, capacitance, kept + [entry])
                        second, _ = estimate((physical, "Y", spot), [], 0.0, moved)
                        if first is None or second is None:
                            continue
                        score = (max(first, second) + role["penalty"], candidate)
                        if best is None or score < best[0]:
                            best = (score, candidate, physical, input_pins, moved)
            if best is None or best[0][0] >= slew - 1.0:
                continue
            _, candidate, physical, input_pins, moved = best
            free[physical].remove(candidate)
            repeated = routed_net(f"{net}_repeated")
            pins = {pin: net for pin in input_pins}
            pins["Y"] = repeated
            assignments.append({"spare": candidate, "master": physical, "role": arguments.buffer_master,
                                "pins": pins, "cone_cell": f"repeater of {net}"})
            for (kind, item, pin), _, _ in moved:
                if kind == "gate":
                    item["pins"][pin] = repeated
                else:
                    item["new"] = repeated
            repeaters += 1
            print(f"  {net} at {slew:.0f} ps: {candidate} ({physical}) repeats it to {len(moved)} loads, "
                  f"now {best[0][0] - serving(arguments.buffer_master)[physical]['penalty']:.0f} ps at most")
            changed = True
            break
        if not changed:
            break

    # Estimates of every net of the change
    estimates = {}
    for net in all_nets():
        driver, old_points, capacitance, loads = users(net)
        slew, length = estimate(driver, old_points, capacitance, loads)
        if loads:
            estimates[net] = {"driver": driver[0] if driver else None, "loads": len(loads),
                              "new_wire_um": round(length, 1), "slew_ps": None if slew is None else round(slew, 1),
                              "clock": is_clock(loads)}
    worst = sorted((value["slew_ps"] or 0.0, net) for net, value in estimates.items())[::-1]
    print(f"{repeaters} repeaters; estimated slew of the worst nets (target {arguments.slew_target:.0f} ps):")
    for slew, net in worst[:12]:
        value = estimates[net]
        print(f"  {net:32s} {slew:6.1f} ps  {value['new_wire_um']:6.1f} um new wire  {value['loads']} new loads  "
              f"driven by {value['driver']}")
    missing = [net for net, value in estimates.items() if value["slew_ps"] is None]
    if missing:
        print(f"  no estimate for {len(missing)} nets without a timed driver: {' '.join(missing[:6])}")
    return estimates


def bus_variables(seed, buses):
    """Random values, and beside them every value of each named register bus in turn.

    Random patterns almost never hit one 12-bit address, so a net that differs
    from the wanted one at a single address would pass for it. Each bus named
    here therefore runs through all its values in patterns of its own, while
    every other variable stays random there."""
    width = eco_patch.WIDTH
    random_part = eco_patch.make_variables(seed)
    extra = eco_patch.make_variables(seed + 1000)
    # Each bus runs through its values several times, each time beside other
    # random values, because a wrong net can differ at one address only when
    # other registers hold particular values too
    rounds = 8
    patterns = rounds << 12
    total = width + patterns * len(buses)
    eco_patch.WIDTH = total
    eco_patch.MASK = (1 << total) - 1
    global MASK
    MASK = eco_patch.MASK
    expressions = [re.compile(pattern) for pattern in buses]
    cache = {}

    def variable(key):
        if key in cache:
            return cache[key]
        word = random_part(key)
        for index, expression in enumerate(expressions):
            offset = width + index * patterns
            match = expression.fullmatch(key[1]) if key[0] == "register" else None
            if match:
                bit = int(match[1])
                part = sum(1 << value for value in range(patterns) if ((value & 4095) >> bit) & 1)
            else:
                part = 0
                for repeat in range(rounds):
                    part |= extra((key, index, repeat)) << (repeat * 4096)
                part &= (1 << patterns) - 1
            word |= part << offset
        cache[key] = word
        return word
    return variable


def count_masters(masters):
    counts = defaultdict(int)
    for master in masters:
        counts[master] += 1
    return counts


def output_pin(cells, master):
    pins = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
    if len(pins) != 1:
        raise ValueError(f"{master} has {len(pins)} outputs")
    return pins[0]


def register_outputs_for(register_outputs, name):
    for placeholder, (register, pin, net) in register_outputs.items():
        if register == name:
            return net
    raise KeyError(name)


def nearest_clock_and_enable(routed, places, spot, patched, register):
    """Clock and scan enable nets of the nearest register that shares the new register's clock."""
    clock_source = patched.instance[register][1]["CLK"][0]
    peers = [name for name, (master, pins) in patched.instance.items()
             if name in patched.sequential and pins.get("CLK", [None])[0] == clock_source and name != register]
    best = None
    for peer in peers:
        if peer not in routed.instance or peer not in places:
            continue
        pins = routed.instance[peer][1]
        if "SE" not in pins or "CLK" not in pins:
            continue
        distance = math.hypot(places[peer][0] - spot[0], places[peer][1] - spot[1])
        if best is None or distance < best[0]:
            best = (distance, pins["CLK"][0], pins["SE"][0])
    if best is None:
        raise ValueError(f"no scan register on the clock of {register} was found")
    return best[1], best[2]


def unloaded_cells(routed, cells, reconnections, new_loads):
    loads = {bit: len(users) for bit, users in routed.loads.items()}
    for bit in new_loads:
        loads[bit] = loads.get(bit, 0) + 1
    ports = set(routed.netlist["ports"])
    for item in reconnections:
        if item["old"]:
            loads[item["old"]] -= 1
    unloaded = []
    queue = [item["old"] for item in reconnections if item["old"]]
    seen = set()
    while queue:
        bit = queue.pop()
        if bit in seen or loads.get(bit, 0) > 0 or bit in CONSTANTS or bit.split("[")[0] in ports:
            continue
        seen.add(bit)
        driver = routed.drivers.get(bit)
        if driver is None or driver[0] in routed.sequential:
            continue
        name = driver[0]
        master, pins = routed.instance[name]
        unloaded.append({"instance": name, "master": master, "net": bit})
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] == "input":
                loads[bits[0]] -= 1
                queue.append(bits[0])
    return unloaded


def tcl_name(name):
    return "{" + name + "}"


def tcl_list(names):
    return "[list " + " ".join(tcl_name(name) for name in names) + "]"


if __name__ == "__main__":
    sys.exit(main())
