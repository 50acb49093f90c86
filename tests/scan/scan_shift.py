#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from lef_file import read_lef

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")

# Kit models that a master is looked up in
# The platform's dff.v defines the DFFHQN cells a second time, so it is left out.
CELL_MODEL_FILES = ["asap7sc7p5t_*_RVT_TT_*.v", "empty.v"]
SRAM_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.v"))
SHIFT_HALF_PERIOD_NS = 2.5
CHAINS = {"tile": 8, "top": 4, "array": 12}

# Release 1.3: twelve tile chains, and a share of the top's flops at the tail of every array chain
CHAINS_13 = {"tile": 12, "top": 12, "array": 12}
TILE_PASSES_13 = 14

# Cells that the chain passes through unchanged or inverted
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TILE_INSTANCE = re.compile(r"\\?(north|south)_row\[(\d+)\]\.u_\w+_tile")


class Module:
    """One flat module of a gate netlist."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def statements(text):
    """Split Verilog text at semicolons outside escaped names."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    i = 0
    start = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if char == ";":
            current.append(text[start:i])
            yield " ".join(current).strip()
            current = []
            start = i + 1
        i += 1


def expand(connection, widths):
    """Bits of a connection, most significant first."""
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        bits = []
        for part in split_top(connection[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if connection.startswith("\\"):
        return [connection.split()[0]]
    match = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", connection)
    if match:
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        return [f"{match[1]}[{i}]" for i in range(high, low + step, step)]
    if connection in widths:
        high, low = widths[connection]
        return [f"{connection}[{i}]" for i in range(high, low - 1, -1)]
    return [connection.replace(" ", "")]


def split_top(text):
    """Split a concatenation's members at commas outside escaped names."""
    parts = []
    start = 0
    i = 0
    while i < len(text):
        if text[i] == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if text[i] == ",":
            parts.append(text[start:i])
            start = i + 1
        i += 1
    parts.append(text[start:])
    return [p for p in parts if p.strip()]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = Module(re.match(r"module\s+([^\s(;]+)", statement)[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if words[0] == "endmodule":
            module = None
            if len(words) > 1:
                raise ValueError(f"unparsed text after endmodule in {path}: {statement[:60]}")
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement)
            for name in match[4].split(","):
                name = name.strip()
                module.ports[name] = match[1]
                if match[2] is not None:
                    module.widths[name] = (int(match[2]), int(match[3]))
            continue
        if words[0] == "wire":
            match = re.fullmatch(r"wire\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement)
            if match[1] is not None:
                for name in match[3].split(","):
                    module.widths[name.strip()] = (int(match[1]), int(match[2]))
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if not match:
                raise ValueError(f"unparsed assign in {path}: {statement[:60]}")
            module.instances.append(("assign", f"assign_{len(module.instances)}",
                                     {"Y": match[1].strip(), "A": match[2].strip()}))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {statement[:60]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match[3]):
            pins[pin[1]] = pin[2].strip()
        module.instances.append((match[1], match[2], pins))
    return modules


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions, submodules):
        self.loads = {}
        self.masters = {}
        self.outputs = {}
        self.inputs = {}
        for name, direction in module.ports.items():
            if direction == "output":
                for bit in expand(name, module.widths):
                    self.loads.setdefault(bit, []).append(("PORT", bit))
        for master, name, pins in module.instances:
            if master == "assign":
                targets = expand(pins["Y"], module.widths)
                sources = expand(pins["A"], module.widths)
                for index, (target, source) in enumerate(zip(targets, sources)):
                    self.masters[f"{name}.{index}"] = "assign"
                    self.outputs[(f"{name}.{index}", "Y")] = target
                    self.loads.setdefault(source, []).append((f"{name}.{index}", "A"))
                    self.inputs[(f"{name}.{index}", "A")] = source
                continue
            self.masters[name] = master
            for pin, connection in pins.items():
                if master in submodules:
                    direction = submodules[master].ports.get(pin)
                    width = submodules[master].widths.get(pin)
                else:
                    direction = directions.get(master, {}).get(pin)
                    width = None
                if direction is None:
                    continue
                bits = expand(connection, module.widths)
                names = [f"{pin}[{i}]" for i in range(width[0], width[1] - 1, -1)] if width else [pin]
                if len(names) != len(bits):
                    raise ValueError(f"{name}/{pin} has {len(bits)} bits connected, wanted {len(names)}")
                for pin_bit, bit in zip(names, bits):
                    if direction.lower() == "output":
                        self.outputs[(name, pin_bit)] = bit
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
                        self.inputs[(name, pin_bit)] = bit

    def follow(self, bit, segments):
        """Where a net leads through buffers and inverters: ((instance, pin), inversions)."""
        found = []
        stack = [(bit, 0, 0)]
        while stack:
            net, inversions, depth = stack.pop()
            if depth > 64:
                raise ValueError(f"buffer chain too deep at {net}")
            for instance, pin in self.loads.get(net, []):
                if instance == "PORT":
                    if pin.startswith("scan_out"):
                        found.append((("PORT", pin), inversions))
                    continue
                master = self.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(((instance, "SI"), inversions))
                elif master in segments and pin in segments[master]:
                    found.append(((instance, pin), inversions))
                elif master == "assign" or BUFFER.match(master) or INVERTER.match(master):
                    output = self.outputs.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inversions + bool(INVERTER.match(master)), depth + 1))
        return found


def trace_chains(graph, starts, segments):
    """Follow each chain from its input port bit: (output port, flops, inversions, path)."""
    chains = {}
    for start in starts:
        net = start
        flops = 0
        inversions = 0
        path = []
        while True:
            targets = graph.follow(net, segments)
            if len(targets) != 1:
                where = ", ".join(f"{t[0][0]}/{t[0][1]}" for t in targets[:4]) or "nothing"
                raise ValueError(f"chain from {start} forks or ends at {net}: reaches {where}")
            (instance, pin), extra = targets[0]
            inversions += extra
            if instance == "PORT":
                chains[start] = (pin, flops, inversions % 2, path)
                break
            if pin == "SI":
                flops += 1
                inversions += 1
                path.append(instance)
                net = graph.outputs.get((instance, "QN"))
            else:
                master = graph.masters[instance]
                out_pin, length, parity = segments[master][pin]
                flops += length
                inversions += parity
                path.append(f"{instance}/{pin}")
                net = graph.outputs.get((instance, out_pin))
            if net is None:
                raise ValueError(f"chain from {start} stops at {instance}, whose output is open")
            if flops > 200000:
                raise ValueError(f"chain from {start} does not end")
    return chains


def cell_directions():
    directions = {}
    lefs = sorted((PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM_DIR / "lef" / "fakeram_256x128.lef", PLATFORM_DIR / "lef" / "fakeram_256x64.lef"]
    masters = {}
    for lef in lefs:
        read_lef(str(lef), masters)
    for name, master in masters.items():
        directions[name] = {pin: d for pin, d in master.pins.items()}
    return directions


def netlist_from_def(level, def_path, output, build):
    """Write a placed level's netlist with the open layout tool."""
    script = output.with_suffix(".tcl")
    lefs = [PLATFORM_DIR / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    if level == "qpa_array":
        lefs += [PLATFORM_DIR / "lef" / f"{m}.lef" for m in ("fakeram_256x128", "fakeram_256x64")]
        lefs.append(build / "qpa_tile" / "qpa_tile.lef")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines.append(f"read_def {def_path}")
    lines.append(f"write_verilog -remove_cells {{FILLER* TAPCELL* DECAP*}} {output}")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"could not write a netlist from {def_path}")


def level_netlist(level, placed_only, build):
    """The final netlist unless the placed DEF is newer, else one written from the placed DEF."""
    final = build / level / "6_final.v"
    placed = build / level / "3_4_detail_place.def"
    if final.exists() and not placed_only and (
            not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    if not placed.exists():
        raise FileNotFoundError(f"neither {final} nor {placed} exists")
    # Name the copy after the level's own folder, which a release folder links under the module's name
    output = ROOT / "build" / "checks" / "netlists" / f"{(build / level).resolve().name}_placed.v"
    output.parent.mkdir(parents=True, exist_ok=True)
    if not output.exists() or output.stat().st_mtime < placed.stat().st_mtime:
        print(f"Writing the netlist of {placed}")
        netlist_from_def(level, placed, output, build)
    return output


def simulation_netlist(source, output, keep_modules):
    """Copy a netlist onto the kit's RVT models, leaving out physical cells."""
    text = Path(source).read_text()
    text = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    if keep_modules is not None:
        kept = []
        for block in re.findall(r"^module\s.*?^endmodule", text, re.M | re.S):
            if re.match(r"module\s+([^\s(;]+)", block)[1] in keep_modules:
                kept.append(block)
        text = "\n\n".join(kept) + "\n"
    output.write_text(text)


def model_modules(paths):
    """Module names defined in each model file."""
    found = {}
    for path in paths:
        for name in re.findall(r"^[ \t]*module\s+([\w$]+)", Path(path).read_text(errors="replace"), re.M):
            found.setdefault(name, path)
    return found


def cell_models(netlists, extra_models):
    """The kit model files that define every master of the simulation netlists.

    Masters defined by the netlists themselves or by extra_models (the SRAMs)
    need no kit model. A master without one stops the run with its name.
    """
    kit = []
    for pattern in CELL_MODEL_FILES:
        kit += sorted((PLATFORM_DIR / "verilog" / "stdcell").glob(pattern))
    if not kit:
        raise FileNotFoundError(f"no cell models in {PLATFORM_DIR / 'verilog' / 'stdcell'}")
    kit_modules = model_modules(kit)
    own = model_modules(list(netlists) + list(extra_models))
    uses = {}
    for netlist in netlists:
        for module in read_netlist(netlist).values():
            for master, name, _ in module.instances:
                if master != "assign" and master not in own:
                    uses.setdefault(master, []).append(name)
    missing = sorted(master for master in uses if master not in kit_modules)
    if missing:
        listed = "; ".join(f"{master} ({len(uses[master])} cells, such as {uses[master][0].strip()})"
                           for master in missing[:4])
        raise ValueError(f"no model in {', '.join(CELL_MODEL_FILES)} of the kit for {listed}")
    files = sorted({kit_modules[master] for master in uses})
    return files, sorted(uses)


def pass_through(module, output):
    """A tile whose scan outputs follow its scan inputs, so the top's share alone sets each chain."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {name}" for name in module.ports))
    lines.append(");")
    for name, direction in module.ports.items():
        width = module.widths.get(name)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bus} {name};")
    lines += ["  assign scan_out_e = scan_in_e;", "  assign scan_out_w = scan_in_w;", "endmodule"]
    output.write_text("\n".join(lines) + "\n")


def gated_flops(graph):
    """Scan flops clocked through a clock gate, and the number of such gates."""
    drivers = {net: instance for (instance, pin), net in graph.outputs.items()}
    flops, gates = 0, set()
    for (instance, pin), net in graph.inputs.items():
        if pin != "CLK" or not SCAN_FLOP.match(graph.masters[instance]):
            continue
        for _ in range(64):
            driver = drivers.get(net)
            master = graph.masters.get(driver, "")
            if CLOCK_GATE.match(master):
                flops += 1
                gates.add(driver)
                break
            if not (master == "assign" or BUFFER.match(master) or INVERTER.match(master)):
                break
            net = graph.inputs.get((driver, "A"))
    return flops, len(gates)


def black_box(module, output):
    """An empty module with the ports of a level, so its outputs float."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {name}" for name in module.ports))
    lines.append(");")
    for name, direction in module.ports.items():
        width = module.widths.get(name)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{bus} {name};")
    lines.append("endmodule")
    output.write_text("\n".join(lines) + "\n")


def pattern(chain_index, cycles):
    """A walking one in zeros, then a walking zero in ones, at places that differ by chain."""
    one = 8 + 3 * chain_index
    switch = one + 40
    zero = switch + 17 + 5 * chain_index
    bits = []
    for cycle in range(cycles):
        if cycle < switch:
            bits.append(1 if cycle == one else 0)
        else:
            bits.append(0 if cycle == zero else 1)
    return bits


def write_bench(top, chains, cycles, output):
    """A bench that shifts every chain and prints the scan outputs at each falling edge."""
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "",
             "  reg core_clk = 1'b0;",
             f"  always #{SHIFT_HALF_PERIOD_NS} core_clk = ~core_clk;", ""]
    for name, direction in top.ports.items():
        if name == "core_clk":
            continue
        width = top.widths.get(name)
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'}{bus} {name};")
    for index in range(len(chains)):
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index};")
    lines += ["  integer cycle;", ""]

    # Connect the level by name
    connections = ",\n".join(f"    .{name}({name})" for name in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", ""]

    # Hold the shift mode and drive a pattern into each chain
    lines.append("  initial begin")
    for name, direction in top.ports.items():
        if direction == "input" and name != "core_clk":
            value = "'1" if name in ("scan_en", "scan_mode", "core_rst_n", "cfg_rst_n") else "'0"
            lines.append(f"    {name} = {value};")
    for index in range(len(chains)):
        bits = "".join(str(b) for b in reversed(pattern(index, cycles)))
        lines.append(f"    pattern_{index} = {cycles}'b{bits};")
    outputs = ", ".join(end for _, end in reversed(chains))
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge core_clk);",
              f"      $display(\"SCAN %0d %b\", cycle, {{{outputs}}});"]
    for index, (start, _) in enumerate(chains):
        lines.append(f"      {start} = pattern_{index}[cycle];")
    lines += ["    end", "    $display(\"SCAN END\");", "    $finish;", "  end", "", "endmodule"]
    output.write_text("\n".join(lines) + "\n")


def check_chain(index, expected, column):
    """Compare one chain's output with its input delayed by the chain and inverted by its parity."""
    _, length, parity, _ = expected
    bits = pattern(index, len(column))
    problems = []
    checked = 0
    for cycle in range(length, len(column)):
        wanted = str(bits[cycle - length] ^ parity)
        if column[cycle] != wanted:
            problems.append(f"cycle {cycle}: {column[cycle]}, wanted {wanted}")
        checked += 1
    if checked < 100:
        problems.append(f"only {checked} cycles after the chain filled")
    if problems:
        found = measure(index, column, length)
        return False, (f"{len(problems)} of {checked} cycles wrong, first {problems[0]}; "
                       f"expected latency {length} and {'inverted' if parity else 'true'} polarity, "
                       f"output matches {found}")
    first_known = next((c for c, v in enumerate(column) if v in "01"), None)
    return True, (f"{checked} cycles match, latency {length}, "
                  f"{'inverted' if parity else 'true'} polarity, known from cycle {first_known}")


def measure(index, column, expected):
    """The latency and polarity near the expected ones that fit an output best."""
    bits = pattern(index, len(column))
    best = None
    for length in range(max(0, expected - 100), min(len(column) - 50, expected + 100)):
        for parity in (0, 1):
            window = range(length, len(column))
            hits = sum(column[c] == str(bits[c - length] ^ parity) for c in window)
            if hits == len(window):
                return f"latency {length}, {'inverted' if parity else 'true'} polarity"
            if best is None or hits / len(window) > best[0]:
                best = (hits / len(window), length, parity)
    return f"nothing (best {100 * best[0]:.0f}% at latency {best[1]})" if best else "nothing"


def plain(name):
    """An instance name without its Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_record(path):
    """Chains of a stitching record, each with its ports and its flops in shift order."""
    chains = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4 and words[3].isdigit():
            chains.append({"start": words[1], "end": words[2], "length": int(words[3]), "flops": []})
        elif len(words) == 1 and words[0] != "chain" and chains:
            chains[-1]["flops"].append(plain(words[0]))
        else:
            raise ValueError(f"unparsed line {number} of {path}: {line[:60]}")
    if not chains:
        raise ValueError(f"no chain in {path}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"{chain['end']} in {path} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains, problems


def own_share(path):
    """Flops of a traced chain after its last tile segment, the level's own share."""
    tail = max((i for i, step in enumerate(path) if "/" in step), default=-1)
    return [plain(step) for step in path[tail + 1:]]


def compare_record(record_path, chains, by_end):
    """Each traced chain's own share against the stitching record, flop by flop.

    The tile's record names each chain by its scan input. The top's names a
    chain that comes out of a tile by the tile's pin, so the top's chains are
    matched by their scan output. A chain with no flops of its own level
    may be left out of the record, as the tile passes of 1.0 to 1.2 are.
    """
    recorded, problems = read_record(record_path)
    traced = {(end if by_end else start): own_share(path) for start, (end, _, _, path) in chains.items()}
    seen = set()
    for chain in recorded:
        key = chain["end"] if by_end else chain["start"]
        if key in seen:
            problems.append(f"{key} is recorded twice in {record_path}")
        seen.add(key)
        flops = traced.get(key)
        if flops is None:
            problems.append(f"{key} is in {record_path} but no traced chain ends there")
        elif flops != chain["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                         min(len(flops), len(chain["flops"])))
            found = flops[first] if first < len(flops) else "the end"
            wanted = chain["flops"][first] if first < len(chain["flops"]) else "the end"
            problems.append(f"{key}: {len(flops)} flops in the netlist, {chain['length']} in {record_path},"
                            f" flop {first + 1} is {found}, recorded {wanted}")
    for key, flops in traced.items():
        if flops and key not in seen:
            problems.append(f"{key} has {len(flops)} flops of its level and is not in {record_path}")
    return problems


def spare_flops(plan):
    """Spare scan flops of a spare plan."""
    flops = set()
    for line in Path(plan).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not words[0].startswith("#") and SCAN_FLOP.match(words[1]):
            flops.add(words[0])
    return flops


def base_changes(base, chains, plan):
    """The top's shares against those of the database that a metal-only ECO started from.

    Every share must be the base's share with nothing or some of the spare
    flops that the ECO took appended at its tail, and every taken flop must
    be on a chain. The taken flops are those of the base's spare plan that
    the ECO's plan no longer lists. Returns the base's share length and the
    added flops of each chain, the taken flops and the problems.
    """
    recorded, problems = read_record(base / "scan_chains.txt")
    taken = spare_flops(base / "spares.txt") - spare_flops(plan)
    shares = {end: own_share(path) for end, _, _, path in chains.values()}
    shares_then = {}
    placed = []
    for chain in recorded:
        end = chain["end"]
        flops = shares.get(end)
        if flops is None:
            problems.append(f"{end} of {base.name} is not traced")
            continue
        kept = flops[:len(chain["flops"])]
        if kept != chain["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(kept, chain["flops"])) if a != b), len(kept))
            problems.append(f"{end}: the first {len(chain['flops'])} flops are not those of {base.name},"
                            f" flop {first + 1} differs")
            continue
        added = flops[len(chain["flops"]):]
        for flop in added:
            if flop not in taken:
                problems.append(f"{end}: {flop} is added at the tail and is no spare flop that the ECO took")
        placed += added
        shares_then[end] = (len(chain["flops"]), added)
    for flop in sorted(taken - set(placed)):
        problems.append(f"{flop} was taken from the spare plan and is on no chain")
    for flop in sorted({f for f in placed if placed.count(f) > 1}):
        problems.append(f"{flop} is on more than one chain")
    return shares_then, taken, problems


def tile_pass_problems(chains, tile_width):
    """Each array chain must run east through chain k of every tile of its row and back west through chain k."""
    problems = []
    for start, (_, _, _, path) in chains.items():
        index = int(re.search(r"\[(\d+)\]", start)[1])
        row = "north" if index < tile_width else "south"
        tiles = TILE_PASSES_13 // 2
        chain = index % tile_width
        wanted = ([(row, tile, f"scan_in_e[{chain}]") for tile in range(tiles)]
                  + [(row, tile, f"scan_in_w[{chain}]") for tile in reversed(range(tiles))])
        found = []
        for step in path:
            if "/" in step:
                instance, pin = step.rsplit("/", 1)
                match = TILE_INSTANCE.fullmatch(instance.strip())
                found.append((match[1], int(match[2]), pin) if match else (instance, -1, pin))
        if found != wanted:
            first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            seen = "{}_row[{}] {}".format(*found[first]) if first < len(found) else "the scan output"
            expected = "{}_row[{}] {}".format(*wanted[first]) if first < len(wanted) else "the scan output"
            problems.append(f"{start} passes {len(found)} tile chains, pass {first + 1} is {seen}, wanted {expected}")
        tail = max((i for i, step in enumerate(path) if "/" in step), default=-1)
        if any("/" not in step for step in path[:tail]):
            problems.append(f"{start} has flops of the top ahead of its last tile chain")
    return problems


def release_of(build, given):
    """The release that the checks read, from --release or the release folder's name."""
    if given:
        return given
    match = re.fullmatch(r"release-(\d+\.\d+)", build.name)
    return match[1] if match else "1.2"


def production(release):
    """Whether a release has the chain plan of the production base, 1.3 and later."""
    match = re.fullmatch(r"(\d+)\.(\d+)", release)
    if not match:
        raise ValueError(f"no release {release}")
    return (int(match[1]), int(match[2])) >= (1, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CHAINS),
                        help="tile: the tile alone; top: the top with black-box tiles; array: the top with its tiles")
    parser.add_argument("--netlist", help="netlist of the tile (tile) or the top (top, array)")
    parser.add_argument("--tile-netlist", help="netlist of the tile, linked into the array")
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIMULATOR"),
                        help="simulator command with {top} and {files} in it")
    parser.add_argument("--placed", action="store_true",
                        help="write the netlists from the placed DEFs even where final netlists exist")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="folder that holds the levels qpa_tile and qpa_array, such as a release folder")
    parser.add_argument("--top-record", help="stitching record of the top, default BUILD/qpa_array/scan_chains.txt")
    parser.add_argument("--work", help="build folder, default build/checks/scan/CASE")
    parser.add_argument("--release", help="release whose chain plan applies, default from a release folder's name"
                        " or 1.2")
    parser.add_argument("--base", help="level folder of the database that a metal-only ECO started from, whose"
                        " scan_chains.txt and spares.txt the top's shares are compared with")
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build).absolute()
    release = release_of(build, args.release)
    plan = CHAINS_13 if production(release) else CHAINS
    top_record = Path(args.top_record) if args.top_record else build / "qpa_array" / "scan_chains.txt"
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "checks" / "scan" / args.case
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def result(ok, label, message):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {label}: {message}", flush=True)
        passed += ok
        failed += not ok

    try:
        if not args.simulator:
            raise RuntimeError("no simulator command (set BENCH_SIMULATOR or --simulator)")

        # Find the netlists
        tile_source = Path(args.tile_netlist or (args.netlist if args.case == "tile" else "")
                           or level_netlist("qpa_tile", args.placed, build))
        top_source = None
        if args.case != "tile":
            top_source = Path(args.netlist or level_netlist("qpa_array", args.placed, build))
        for source in (tile_source, top_source):
            if source is not None and not source.exists():
                raise FileNotFoundError(f"no netlist {source}")
        print(f"Tile netlist {tile_source}" + (f", top netlist {top_source}" if top_source else ""), flush=True)

        # Trace the tile's chains
        directions = cell_directions()
        tile_modules = read_netlist(tile_source)
        if "qpa_tile" not in tile_modules:
            raise ValueError(f"no module qpa_tile in {tile_source}")
        tile = tile_modules["qpa_tile"]
        tile_graph = Graph(tile, directions, {})
        tile_width = tile.widths.get("scan_in_e", (0, 0))[0] + 1
        tile_starts = [f"scan_in_{side}[{i}]" for side in ("e", "w") for i in range(tile_width)]
        tile_chains = trace_chains(tile_graph, tile_starts, {})
        for start, (end, length, parity, _) in tile_chains.items():
            print(f"  tile chain {start} to {end}: {length} flops, {'inverted' if parity else 'true'}")
        problems = compare_record(build / "qpa_tile" / "scan_chains.txt", tile_chains, by_end=False)
        gated, gates = gated_flops(tile_graph)
        print(f"  tile: {gated} scan flops clocked through {gates} clock gates", flush=True)

        # Trace the top's chains through the tiles
        grown = {}
        if args.case == "tile":
            top = tile
            chains = tile_chains
        else:
            top_modules = read_netlist(top_source)
            if "qpa_array" not in top_modules:
                raise ValueError(f"no module qpa_array in {top_source}")
            top = top_modules["qpa_array"]
            segments = {"qpa_tile": {}}
            for start, (end, length, parity, _) in tile_chains.items():
                segments["qpa_tile"][start] = (end, length, parity)
            top_graph = Graph(top, directions, {"qpa_tile": tile})
            first = 8 if args.case == "top" and not production(release) else 0
            starts = [f"scan_in[{i}]" for i in range(first, 12)]

            # The top case from 1.3 on takes the tiles as wires from scan input to scan output
            if args.case == "top" and production(release):
                for start, (end, _, _) in segments["qpa_tile"].items():
                    segments["qpa_tile"][start] = (end, 0, 0)
            chains = trace_chains(top_graph, starts, segments)
            for start, (end, length, parity, path) in chains.items():
                tiles = sum("/" in step for step in path)
                print(f"  chain {start} to {end}: {length} flops ({len(path) - tiles} in the top) through"
                      f" {tiles} tile segments, {'inverted' if parity else 'true'}")
            print(f"  record {top_record}", flush=True)
            problems += compare_record(top_record, chains, by_end=True)
            if production(release):
                problems += tile_pass_problems(chains, tile_width)

            # Compare each share with the base of a metal-only ECO
            if args.base:
                base = Path(args.base)
                shares_then, taken, changes = base_changes(base, chains, top_record.parent / "spares.txt")
                print(f"  spare flops taken from {base.name}: {', '.join(sorted(taken)) or 'none'}")
                for end, (length, added) in shares_then.items():
                    if added:
                        grown[end] = f"{len(added)} more than {base.name}'s {length}: {', '.join(added)}"
                        print(f"  share of {end}: {length + len(added)} flops, {grown[end]} at the tail")
                result(not changes, f"shares against {base.name}", "; ".join(changes[:4]) or
                       f"{len(grown)} chains grown by the taken spare flops at their tails, "
                       f"{len(shares_then) - len(grown)} as in {base.name}")
            gated, gates = gated_flops(top_graph)
            print(f"  top: {gated} scan flops clocked through {gates} clock gates", flush=True)
        crossed = [f"{start} ends at {end}" for start, (end, _, _, _) in chains.items()
                   if end != start.replace("scan_in", "scan_out", 1)]
        problems += crossed
        if len(chains) != plan[args.case]:
            problems.append(f"{len(chains)} chains traced, wanted {plan[args.case]} for release {release}")
        result(not problems, "chain trace", "; ".join(problems[:4]) or
               f"{len(chains)} chains of {min(c[1] for c in chains.values())} to "
               f"{max(c[1] for c in chains.values())} flops, each as recorded")

        # Build the simulation
        tile_copy = work / "qpa_tile_sim.v"
        if args.case == "top" and production(release):
            pass_through(tile, tile_copy)
        elif args.case == "top":
            black_box(tile, tile_copy)
        else:
            simulation_netlist(tile_source, tile_copy, {"qpa_tile"})
        netlists = [tile_copy]
        if args.case != "tile":
            top_copy = work / "qpa_array_sim.v"
            simulation_netlist(top_source, top_copy, {"qpa_array"})
            netlists.append(top_copy)

        # Load a model for every master of the netlists
        macros = SRAM_MODELS if args.case != "tile" else []
        models, masters = cell_models(netlists, macros)
        print(f"{len(masters)} cell masters, modelled in {', '.join(m.name for m in models)}", flush=True)
        files = models + netlists + macros
        ordered = [(start, chains[start][0]) for start in sorted(chains, key=port_order)]
        cycles = max(c[1] for c in chains.values()) + 200
        bench = work / "scan_tb.sv"
        write_bench(top, ordered, cycles, bench)
        files.append(bench)
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(f) for f in files) + "\n")

        # Run it
        command = args.simulator.format(top="scan_tb", files=file_list)
        print(f"Shifting {cycles} cycles at 200 MHz through {len(chains)} chains", flush=True)
        log = work / "simulation.log"
        with open(log, "w") as handle:
            run = subprocess.run(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
        samples = read_samples(log, len(ordered), cycles)
        if run.returncode != 0:
            raise RuntimeError(f"simulator exited with {run.returncode}, see {log}")
        print(f"Simulated in {time.time() - started:.0f} s", flush=True)

        # Check every chain
        for index, (start, end) in enumerate(ordered):
            column = [row[index] for row in samples]
            ok, message = check_chain(index, chains[start], column)
            if end in grown:
                message += f", top share {grown[end]}"
            result(ok, f"chain {start} to {end}", message)
    except Exception as error:
        result(False, "scan shift", str(error))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def port_order(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2]))


def read_samples(log, width, cycles):
    """Rows of output bits from the bench, chain 0 first."""
    rows = []
    ended = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("SCAN"):
            continue
        words = line.split()
        if words[1] == "END":
            ended = True
            continue
        if len(words) != 3 or int(words[1]) != len(rows) or len(words[2]) != width:
            raise ValueError(f"unparsed bench line: {line}")
        rows.append(list(reversed(words[2].lower())))
    if not ended or len(rows) != cycles:
        tail = Path(log).read_text(errors="replace").splitlines()[-10:]
        print("\n".join("  | " + line for line in tail))
        raise ValueError(f"bench printed {len(rows)} of {cycles} cycles{'' if ended else ' and never ended'}")
    return rows


if __name__ == "__main__":
    sys.exit(main())
