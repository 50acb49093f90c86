#!/usr/bin/env python3
# Functional ECO patch

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Shares of patterns and the chance of a one in each, so that wide decodes
# such as an address compare to zero are hit as often as their complements
BIASES = ((0.5, 1024), (0.1, 768), (0.9, 768), (0.02, 768), (0.98, 768))


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells with their pins' directions, output functions and flop groups."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            cells[match[1]] = parse_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match[0] == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


BRACE = re.compile(r"[{}]")


def parse_cell(body):
    cell = {"pins": {}, "functions": {}, "ff": None, "latch": False, "buses": {}}
    position = 0
    for match in re.finditer(r"\b(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body):
        if match.start() < position:
            continue
        inner = group_body(body, match.end() - 1)
        position = match.end() + len(inner)
        kind, name = match[1], match[2].strip().strip('"')
        if kind in ("pin", "bus"):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
            cell["pins"][name] = direction[1] if direction else "internal"
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
            if function and kind == "pin":
                cell["functions"][name] = function[1]
            if kind == "bus":
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", inner)
                cell["buses"][name] = bus_type[1] if bus_type else None
        elif kind == "ff":
            variables = [part.strip() for part in name.split(",")]
            next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", inner)
            cell["ff"] = {"vars": variables, "next": next_state[1] if next_state else None}
        else:
            cell["latch"] = True
    return cell


def compile_function(text):
    """Python expression over a dict v of pin values for a Liberty function."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return "(" + " ^ ".join(operands) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(M ^ " + unary() + ")"
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = "(M ^ " + value + ")"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return expression


CODE = {}


def apply(function, values):
    if function not in CODE:
        CODE[function] = compile(compile_function(function), function, "eval")
    return eval(CODE[function], {"M": MASK}, {"v": values})


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    widths = {}
    ports = {}
    instances = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "wire", "inout"):
            index += 1
            msb = lsb = None
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = plain(tokens[index])
                    widths[name] = (msb, lsb)
                    if token != "wire":
                        ports[name] = token
                index += 1
        elif token == "module":
            while tokens[index] != ";":
                index += 1
        elif token == "endmodule":
            pass
        elif token == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        elif re.match(r"[A-Za-z_\\]", token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            master, name = token, plain(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    bits = []
                    depth = 1
                    while depth:
                        bits_token = tokens[index]
                        if bits_token == "(":
                            depth += 1
                        elif bits_token == ")":
                            depth -= 1
                            if not depth:
                                break
                        bits.append(bits_token)
                        index += 1
                    pins[pin] = bits
                index += 1
            instances.append((master, name, pins))
            while tokens[index] != ";":
                index += 1
        index += 1
    netlist = {"ports": ports, "widths": widths, "instances": []}
    for master, name, pins in instances:
        netlist["instances"].append((master, name, {pin: expand(bits, widths) for pin, bits in pins.items()}))
    return netlist


def plain(token):
    """Name as the database keeps it, with the brackets of an escaped name escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def expand(tokens, widths):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{name}[{tokens[index + 2]}]")
            index += 4
            continue
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        index += 1
    return bits


# Signatures

class Design:
    def __init__(self, netlist, cells, variables, constant_inputs):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.endpoints = {}
        self.leaves = {}
        self.kind = {}
        self.instance = {}
        sequential = []
        combinational = []
        for master, name, pins in netlist["instances"]:
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise KeyError(f"no Liberty cell for {master} ({name})")
            self.instance[name] = (master, pins)
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise KeyError(f"{master} has no pin {pin}")
                for position, bit in enumerate(bits):
                    if direction == "output":
                        self.drivers[bit] = (name, pin, position)
                    else:
                        self.loads[bit].append((name, pin, position))
            if cell["ff"] or cell["latch"] or pins_are_macro(cell):
                sequential.append(name)
            else:
                combinational.append(name)
        self.sequential = set(sequential)
        self.values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in netlist["ports"].items():
            if direction == "input":
                for bit in expand([port], netlist["widths"]):
                    self.values[bit] = constant_inputs.get(bit, variables(("port", bit)))
                    self.kind[bit] = "port"
        for name in sequential:
            self.leaf_values(name, variables)
        self.order = self.topological(combinational)
        for name in self.order:
            self.evaluate(name)
        self.collect_endpoints()

    def leaf_values(self, name, variables):
        master, pins = self.instance[name]
        cell = self.cells[master]
        if cell["ff"]:
            polarity = flop_polarity(cell)
            state = variables(("register", name))
            stored = state if polarity else MASK ^ state
            v = {cell["ff"]["vars"][0]: stored, cell["ff"]["vars"][1]: MASK ^ stored}
            for pin, bits in pins.items():
                if cell["pins"][pin] == "output":
                    self.values[bits[0]] = apply(cell["functions"][pin], v)
                    self.kind[bits[0]] = "register"
            return
        for pin, bits in pins.items():
            if cell["pins"][pin] == "output":
                for position, bit in enumerate(bits):
                    self.values[bit] = variables(("pin", name, pin, position))
                    self.kind[bit] = "macro"

    def topological(self, combinational):
        pending = {}
        users = defaultdict(list)
        for name in combinational:
            master, pins = self.instance[name]
            cell = self.cells[master]
            inputs = {bit for pin, bits in pins.items() if cell["pins"][pin] == "input" for bit in bits}
            waiting = [bit for bit in inputs if bit not in self.values]
            pending[name] = len(waiting)
            for bit in waiting:
                users[bit].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instance[name]
            for pin, bits in pins.items():
                if self.cells[master]["pins"][pin] == "output":
                    for user in users.get(bits[0], []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(combinational):
            stuck = sorted(set(combinational) - set(order))[:5]
            raise ValueError(f"combinational loop or undriven input near {stuck}")
        return order

    def evaluate(self, name):
        master, pins = self.instance[name]
        cell = self.cells[master]
        v = {}
        for pin, bits in pins.items():
            if cell["pins"][pin] == "input":
                v[pin] = self.values[bits[0]]
        for pin, bits in pins.items():
            if cell["pins"][pin] == "output":
                function = cell["functions"].get(pin)
                if function is None:
                    raise KeyError(f"{master} pin {pin} has no function")
                missing = [p for p in cell["pins"] if cell["pins"][p] == "input" and p not in v]
                for p in missing:
                    v[p] = 0
                self.values[bits[0]] = apply(function, v)
                self.kind[bits[0]] = "gate"

    def collect_endpoints(self):
        for name in self.sequential:
            master, pins = self.instance[name]
            cell = self.cells[master]
            for pin, bits in pins.items():
                if cell["pins"][pin] != "input" or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                key = ("register", name, pin) if cell["ff"] else None
                for position, bit in enumerate(bits):
                    self.endpoints[key or ("pin", name, pin, position)] = bit
        for port, direction in self.netlist["ports"].items():
            if direction == "output":
                for bit in expand([port], self.netlist["widths"]):
                    self.endpoints[("port", bit)] = bit

    def cone(self, bit):
        """Nets of the combinational fan-in of a net, the net and its leaves included."""
        nets = set()
        queue = [bit]
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] in self.sequential:
                continue
            master, pins = self.instance[driver[0]]
            for pin, bits in pins.items():
                if self.cells[master]["pins"][pin] == "input":
                    queue.append(bits[0])
        return nets

    def value(self, bit):
        if bit not in self.values:
            raise KeyError(f"net {bit} has no driver")
        return self.values[bit]


CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


def pins_are_macro(cell):
    return not cell["functions"] and any(d == "output" for d in cell["pins"].values())


def flop_polarity(cell):
    """True when the flop's first state variable holds D as it was."""
    next_state = cell["ff"]["next"]
    inputs = {pin: 0 for pin, direction in cell["pins"].items() if direction == "input"}
    inputs["D"] = MASK
    value = apply(next_state, inputs)
    return value == MASK


def make_variables(seed):
    generator = random.Random(seed)
    cache = {}

    def variable(key):
        if key not in cache:
            word = 0
            offset = 0
            for probability, count in BIASES:
                for bit in range(count):
                    if generator.random() < probability:
                        word |= 1 << (offset + bit)
                offset += count
            cache[key] = word
        return cache[key]
    return variable


# Patch

def main():
    parser = argparse.ArgumentParser(description="Take over the changed cones of a patched netlist into a routed one")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewires, such as scan outputs")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print("reading Liberty", flush=True)
    cells = read_liberty(arguments.liberty)
    print(f"  {len(cells)} cells")
    variables = make_variables(arguments.seed)
    held = {}
    print(f"reading {arguments.routed}", flush=True)
    routed = Design(read_netlist(arguments.routed), cells, variables, held)
    print(f"  {len(routed.instance)} instances, {len(routed.endpoints)} endpoints")
    print(f"reading {arguments.patched}", flush=True)
    patched = Design(read_netlist(arguments.patched), cells, variables, held)
    print(f"  {len(patched.instance)} instances, {len(patched.endpoints)} endpoints")

    # Compare the endpoints
    missing = sorted(set(patched.endpoints) - set(routed.endpoints), key=str)
    added = [key for key in missing if not inserted(key, arguments.inserted)]
    if added:
        print(f"the patched netlist has {len(added)} endpoints that the routed one lacks, for example {added[:3]}")
        return 1
    changed = []
    for key, bit in sorted(patched.endpoints.items(), key=lambda item: str(item[0])):
        if inserted(key, arguments.inserted):
            continue
        if routed.value(routed.endpoints[key]) != patched.value(bit):
            changed.append(key)
    print(f"{len(changed)} endpoints changed")
    for key in changed:
        print(f"  {key}")

    # Index the routed nets by value
    # Nets that the old cones already use come first, so that fewer nets get
    # new pins, then nets driven by a gate that is no buffer.
    old_cones = set()
    for key in changed:
        old_cones |= routed.cone(routed.endpoints[key])
    by_value = {}
    for bit, word in routed.values.items():
        if bit.startswith("1'b") or routed.kind.get(bit) == "port" and bit not in routed.loads:
            continue
        score = net_rank(routed, bit)
        if score is None:
            continue
        if bit in old_cones:
            score -= 10
        best = by_value.get(word)
        if best is None or score < best[0]:
            by_value[word] = (score, bit)

    # Rebuild each changed cone from the routed nets that already carry its values
    new_cells = []
    new_nets = []
    taken = {}
    reused = set()

    def rebuild(bit):
        if bit in taken:
            return taken[bit]
        word = patched.value(bit)
        if word in by_value:
            taken[bit] = by_value[word][1]
            reused.add(taken[bit])
            return taken[bit]
        if bit in ("1'b0", "1'b1"):
            raise ValueError("a constant with no tie net in the routed design")
        complement = MASK ^ word
        if complement in by_value:
            source = by_value[complement][1]
            reused.add(source)
            net = f"{arguments.prefix}n{len(new_nets)}"
            new_nets.append(net)
            new_cells.append({"name": f"{arguments.prefix}g{len(new_cells)}", "master": INVERTER,
                              "pins": {"A": source, "Y": net}})
            taken[bit] = net
            return net
        driver = patched.drivers.get(bit)
        if driver is None or driver[0] in patched.sequential:
            raise ValueError(f"no routed net carries {bit}, and it is no gate output")
        name, pin, _ = driver
        master, pins = patched.instance[name]
        connections = {}
        for other_pin, bits in pins.items():
            if patched.cells[master]["pins"][other_pin] == "input":
                connections[other_pin] = rebuild(bits[0])
        net = f"{arguments.prefix}n{len(new_nets)}"
        new_nets.append(net)
        connections[pin] = net
        new_cells.append({"name": f"{arguments.prefix}g{len(new_cells)}", "master": master, "pins": connections})
        taken[bit] = net
        return net

    reconnections = []
    for key in changed:
        target = rebuild(patched.endpoints[key])
        old = routed.endpoints[key]
        if key[0] == "register":
            sink = (key[1], key[2], 0)
        elif key[0] == "pin":
            sink = (key[1], key[2], key[3])
        else:
            print(f"output port {key[1]} changed, which this patch does not rewire")
            return 1
        reconnections.append({"instance": sink[0], "pin": sink[1], "old": old, "new": target})

    # Remove what the rewiring leaves without a load
    loads = {bit: len(users) for bit, users in routed.loads.items()}
    for item in reconnections:
        loads[item["old"]] -= 1
    for bit in reused:
        loads[bit] = loads.get(bit, 0) + 1
    removed = []
    removed_nets = []
    freed = set()
    queue = [item["old"] for item in reconnections]
    while queue:
        bit = queue.pop()
        if loads.get(bit, 0) > 0 or routed.kind.get(bit) in ("port", "register", "macro") or bit.startswith("1'b"):
            continue
        if bit in routed.netlist["ports"] or bit.split("[")[0] in routed.netlist["ports"]:
            continue
        driver = routed.drivers.get(bit)
        if driver is None or driver[0] in removed:
            continue
        name = driver[0]
        master, pins = routed.instance[name]
        outputs = [bits[0] for pin, bits in pins.items() if cells[master]["pins"][pin] == "output"]
        if any(loads.get(out, 0) > 0 for out in outputs):
            continue
        removed.append(name)
        removed_nets.extend(outputs)
        for pin, bits in pins.items():
            if cells[master]["pins"][pin] == "input":
                loads[bits[0]] -= 1
                freed.add(bits[0])
                queue.append(bits[0])

    # Write the edits
    touched = sorted(({item["old"] for item in reconnections} | reused | freed | set(new_nets))
                     - set(removed_nets) - {"1'b0", "1'b1"})
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the routed and the patched netlists\n\n")
        out.write(f"set eco_added_cells {tcl_list(cell['name'] for cell in new_cells)}\n")
        out.write(f"set eco_removed_cells {tcl_list(removed)}\n")
        out.write(f"set eco_touched_nets {tcl_list(touched)}\n")
        out.write("\n")
        for net in new_nets:
            out.write(f"make_net {tcl_name(net)}\n")
        for cell in new_cells:
            out.write(f"make_instance {tcl_name(cell['name'])} {cell['master']}\n")
            for pin, net in sorted(cell["pins"].items()):
                out.write(f"connect_pin {tcl_name(net)} {tcl_name(cell['name'] + '/' + pin)}\n")
        for item in reconnections:
            pin = item["instance"] + "/" + item["pin"]
            out.write(f"disconnect_pin {tcl_name(item['old'])} {tcl_name(pin)}\n")
            out.write(f"connect_pin {tcl_name(item['new'])} {tcl_name(pin)}\n")
        for name in removed:
            out.write(f"delete_instance {tcl_name(name)}\n")
        for net in removed_nets:
            out.write(f"delete_net {tcl_name(net)}\n")
    summary = {
        "changed_endpoints": [list(key) for key in changed],
        "cells_added": [cell["name"] for cell in new_cells],
        "cells_added_masters": [cell["master"] for cell in new_cells],
        "cells_removed": removed,
        "nets_added": new_nets,
        "nets_removed": removed_nets,
        "nets_touched": touched,
    }
    Path(arguments.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{len(new_cells)} cells to add, {len(removed)} to remove, "
          f"{len(summary['nets_touched'])} nets whose pins change")
    print(f"wrote {arguments.tcl} and {arguments.summary}")
    return 0


INVERTER = "INVx1_ASAP7_75t_R"


def inserted(key, patterns):
    return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in patterns)


def net_rank(design, bit):
    """Lower is a better net to tap; None for nets that must not be tapped."""
    driver = design.drivers.get(bit)
    if bit.startswith("clknet") or bit.startswith("clkbuf"):
        return None
    if driver is None:
        return 0 if design.kind.get(bit) == "port" else None
    name = driver[0]
    master = design.instance[name][0]
    if name.startswith("hold") or master.startswith(("BUF", "HB")):
        return 2
    return 1


def tcl_name(name):
    return "{" + name + "}"


def tcl_list(names):
    return "[list " + " ".join(tcl_name(name) for name in names) + "]"


if __name__ == "__main__":
    sys.exit(main())
