#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import bisect
import glob
import os
import re
import sys
import traceback

from def_file import pin_center, read_def
from lef_file import read_lef
from settings_file import read_settings

# Targets of the specification
UTILIZATION_MAX = {"qpa_tile": 0.68, "qpa_array": 0.62}
UTILIZATION_BAND = 0.05
CHANNEL_MAX = 10.0
TAP_REACH = 30.0
SLVT_MAX = 0.25
TOP_SIGNAL_LAYER = {"qpa_tile": "M6", "qpa_array": "M7"}
TOP_POWER_LAYERS = {"qpa_tile": {"M6"}, "qpa_array": {"M8", "M9"}}
SCAN_CHAINS = {"qpa_tile": 8, "qpa_array": 4}
SCAN_CHAINS_13 = {"qpa_tile_13": 12, "qpa_array_13": 12, "qpa_tile_20": 12, "qpa_array_20": 12}
EDGE_TILE_PINS = 323
EDGE_TOLERANCE = 0.001

WEST_PORTS = ("bc_in_", "rc_out_", "scan_in_e", "scan_out_w")
EAST_PORTS = ("bc_out_", "rc_in_", "scan_out_e", "scan_in_w")
SOUTH_PORTS = ("core_clk", "scan_en", "scan_mode", "tile_id")
PARTNERS = [("bc_in_", "bc_out_"), ("rc_out_", "rc_in_"),
            ("scan_in_e", "scan_out_e"), ("scan_out_w", "scan_in_w")]
HORIZONTAL = {"M2", "M4", "M6", "M8"}


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0


class Layout:
    """The placed design with its masters."""

    def __init__(self, level, def_path, masters, settings):
        self.level = level
        self.design = read_def(def_path)
        self.masters = masters
        self.settings = settings
        self.die = self.design.die
        self.boxes = {}
        for name, component in self.design.components.items():
            self.boxes[name] = self.box(component)

    def master(self, name):
        return self.masters[self.design.components[name]["master"]]

    def box(self, component):
        master = self.masters.get(component["master"])
        if master is None or component["x"] is None:
            return None
        width, height = master.size
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def macros(self):
        return [n for n in self.design.components
                if self.masters[self.design.components[n]["master"]].kind.startswith("BLOCK")]

    def cells(self):
        return [n for n in self.design.components
                if self.masters[self.design.components[n]["master"]].kind.startswith("CORE")]

    def core(self):
        rows = self.design.rows
        x0 = min(r["x"] for r in rows)
        y0 = min(r["y"] for r in rows)
        x1 = max(r["x"] + r["count_x"] * r["step_x"] for r in rows)
        y1 = max(r["y"] for r in rows) + self.settings["row_height"]
        return x0, y0, x1, y1

    def signal_pins(self):
        return {n: p for n, p in self.design.pins.items() if p["use"] not in ("POWER", "GROUND")}

    def pin_edge(self, pin):
        x, y = pin_center(pin)
        x0, y0, x1, y1 = self.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get), x, y


def overlap(a, b):
    tolerance = EDGE_TOLERANCE
    return (a[0] < b[2] - tolerance and a[2] > b[0] + tolerance
            and a[1] < b[3] - tolerance and a[3] > b[1] + tolerance)


# Utilization

def check_utilization(layout):
    limit = UTILIZATION_MAX[layout.level]
    if layout.level == "qpa_tile":
        x0, y0, x1, y1 = layout.core()
        region = "tile core"
    else:
        tiles = [layout.boxes[n] for n in layout.macros() if layout.master(n).name == "qpa_tile"]
        core = layout.core()
        x0, y0, x1, y1 = core[0], core[1], min(b[0] for b in tiles), core[3]
        region = "top region"
    area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for name in layout.cells() + layout.macros():
        box = layout.boxes[name]
        if box[0] >= x0 - EDGE_TOLERANCE and box[2] <= x1 + EDGE_TOLERANCE:
            used += layout.master(name).area
    share = used / area
    ok = limit - UTILIZATION_BAND <= share <= limit
    return ok, (f"{region} {x1 - x0:.2f} x {y1 - y0:.2f} um, {used:.0f} of {area:.0f} um2,"
                f" {100 * share:.1f}% (band {100 * (limit - UTILIZATION_BAND):.0f} to {100 * limit:.0f}%)")


def check_utilization_setting(layout):
    target = layout.settings["target_utilization"]
    limit = UTILIZATION_MAX[layout.level]
    return target <= limit, f"flow target {100 * target:.1f}%, limit {100 * limit:.0f}%"


# Macros

def check_keepouts(layout):
    macros = layout.macros()
    if layout.level == "qpa_tile":
        return not macros, f"{len(macros)} macros in the tile"
    problems = []
    halos = {}
    for name in macros:
        halo = layout.design.components[name]["halo"]
        master = layout.master(name).name
        wanted = layout.settings["tile_halo"] if master == "qpa_tile" else layout.settings["sram_halo"]
        if halo is None or min(halo) < wanted - EDGE_TOLERANCE:
            problems.append(f"{name} halo {halo}, wanted {wanted}")
        x0, y0, x1, y1 = layout.boxes[name]
        halos[name] = (x0 - wanted, y0 - wanted, x1 + wanted, y1 + wanted)

    # No standard cell inside a macro or its halo
    inside = 0
    for cell in layout.cells():
        box = layout.boxes[cell]
        for halo in halos.values():
            if overlap(box, halo):
                inside += 1
                break
    if inside:
        problems.append(f"{inside} cells inside macro halos")

    # No two macros overlap
    names = sorted(macros)
    for i, first in enumerate(names):
        a = layout.boxes[first]
        for second in names[i + 1:]:
            if overlap(a, layout.boxes[second]):
                problems.append(f"{first} overlaps {second}")
    return not problems, "; ".join(problems[:5]) or f"{len(macros)} macros with halos, no cell inside"


def sram_pin_side(layout, name):
    orient = layout.design.components[name]["orient"]
    return "west" if orient in ("N", "FS") else "east"


def check_orientation(layout):
    if layout.level == "qpa_tile":
        return not layout.macros(), "no macros in the tile"
    problems = []
    middle = (layout.die[1] + layout.die[3]) / 2
    tiles = [n for n in layout.macros() if layout.master(n).name == "qpa_tile"]
    for name in tiles:
        box = layout.boxes[name]
        orient = layout.design.components[name]["orient"]
        wanted = "N" if box[1] > middle else "FS"
        if orient != wanted:
            problems.append(f"{name} is {orient}, wanted {wanted}")
    north = sum(1 for n in tiles if layout.boxes[n][1] > middle)
    if north != len(tiles) - north:
        problems.append(f"{north} tiles north, {len(tiles) - north} south")

    # Each memory faces a logic channel, never the back of another memory
    srams = [n for n in layout.macros() if layout.master(n).name != "qpa_tile"]
    for name in srams:
        box = layout.boxes[name]
        side = sram_pin_side(layout, name)
        gap = None
        for other in layout.macros():
            if other == name:
                continue
            o = layout.boxes[other]
            if o[1] >= box[3] or o[3] <= box[1]:
                continue
            distance = box[0] - o[2] if side == "west" else o[0] - box[2]
            if distance >= 0 and (gap is None or distance < gap):
                gap = distance
        if gap is not None and gap < layout.settings["minimum_pin_channel"]:
            problems.append(f"{name} faces {side} into a {gap:.2f} um gap")

    # Broadcast memory in the west pair, program memory and collector in the east pair
    columns = sorted({round(layout.boxes[n][0], 3) for n in srams})
    for name in srams:
        column = columns.index(round(layout.boxes[name][0], 3))
        plain = name.replace("\\", "")
        if re.match(layout.settings["broadcast_pattern"], plain) and column > 1:
            problems.append(f"{name} is a broadcast memory in column {column}")
        for role in ("collector", "program"):
            if re.match(layout.settings[f"{role}_pattern"], plain) and column < 2:
                problems.append(f"{name} is a {role} memory in column {column}")
    return not problems, "; ".join(problems[:5]) or (
        f"{len(tiles)} tiles (north R0, south MX), {len(srams)} memories in {len(columns)} columns")


def check_channels(layout):
    if layout.level == "qpa_tile":
        return True, "no channels inside the tile"
    tiles = [layout.boxes[n] for n in layout.macros() if layout.master(n).name == "qpa_tile"]
    middle = (layout.die[1] + layout.die[3]) / 2
    widths = []
    for row in ([b for b in tiles if b[1] > middle], [b for b in tiles if b[1] <= middle]):
        row.sort()
        if 2 * len(row) != len(tiles):
            return False, f"a row holds {len(row)} tiles"
        widths += [b[0] - a[2] for a, b in zip(row, row[1:])]
    north = min(b[1] for b in tiles if b[1] > middle)
    south = max(b[3] for b in tiles if b[1] <= middle)
    widths.append(north - south)
    ok = all(0 <= w <= CHANNEL_MAX for w in widths)
    return ok, (f"between tiles {min(widths[:-1]):.3f} to {max(widths[:-1]):.3f} um,"
                f" between rows {widths[-1]:.3f} um, limit {CHANNEL_MAX:.0f} um")


def macro_pin_y(layout, name, rect):
    x0, y0, x1, y1 = layout.boxes[name]
    low, high = rect[2], rect[4]
    if layout.design.components[name]["orient"] in ("FS", "S"):
        return y1 - (low + high) / 2
    return y0 + (low + high) / 2


def check_macro_tracks(layout):
    pitch = layout.settings["pin_track_pitch"]
    offset = layout.settings["pin_track_offset"]
    off_track = []
    count = 0
    for name in layout.macros():
        master = layout.master(name)
        for pin, rects in master.pin_rects.items():
            if master.pins[pin] == "INOUT":
                continue
            for rect in rects:
                if rect[0] != layout.settings["pin_layer"]:
                    continue
                y = macro_pin_y(layout, name, rect)
                count += 1
                if abs((y - offset) / pitch - round((y - offset) / pitch)) > 0.01:
                    off_track.append(f"{name}/{pin} at y {y:.3f}")
    return not off_track, (f"{len(off_track)} of {count} macro pins off the"
                           f" {layout.settings['pin_layer']} tracks"
                           + (f", such as {off_track[0]}" if off_track else ""))


# Pins

def check_tile_pins(layout):
    pins = layout.signal_pins()
    problems = []
    sides = {"west": 0, "east": 0, "south": 0}
    pitch = layout.settings["pin_track_pitch"]
    offset = layout.settings["pin_track_offset"]
    for name, pin in pins.items():
        if pin["layer"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge, x, y = layout.pin_edge(pin)
        if name.startswith(WEST_PORTS):
            wanted = "west"
        elif name.startswith(EAST_PORTS):
            wanted = "east"
        elif name.startswith(SOUTH_PORTS):
            wanted = "south"
        else:
            problems.append(f"{name} has no side")
            continue
        if edge != wanted:
            problems.append(f"{name} on the {edge} edge, wanted {wanted}")
        sides[edge] = sides.get(edge, 0) + 1
        horizontal = wanted != "south"
        if (pin["layer"] in HORIZONTAL) != horizontal:
            problems.append(f"{name} on {pin['layer']}")
        if horizontal and abs((y - offset) / pitch - round((y - offset) / pitch)) > 0.01:
            problems.append(f"{name} off track at y {y:.3f}")
    wanted = tile_edge_pins(layout)
    if sides["west"] != wanted or sides["east"] != wanted:
        problems.append(f"{sides['west']} west and {sides['east']} east pins, wanted {wanted} each")
    return not problems, "; ".join(problems[:5]) or (
        f"{sides['west']} west, {sides['east']} east and {sides['south']} south pins on tracks")


def check_tile_partners(layout):
    pins = layout.signal_pins()
    problems = []
    pairs = 0
    for west_prefix, east_prefix in PARTNERS:
        for name, pin in pins.items():
            if not name.startswith(west_prefix):
                continue
            partner = east_prefix + name[len(west_prefix):]
            if partner not in pins:
                problems.append(f"{name} has no partner {partner}")
                continue
            west_y = pin_center(pin)[1]
            east_y = pin_center(pins[partner])[1]
            if abs(west_y - east_y) > EDGE_TOLERANCE or pin["layer"] != pins[partner]["layer"]:
                problems.append(f"{name} at {west_y:.3f}, {partner} at {east_y:.3f}")
            pairs += 1
    wanted = tile_edge_pins(layout)
    return not problems and pairs == wanted, "; ".join(problems[:5]) or (
        f"{pairs} pairs at equal y" + (f", wanted {wanted}" if pairs != wanted else ""))


def check_array_pins(layout):
    problems = []
    count = 0
    for name, pin in layout.signal_pins().items():
        if pin["layer"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge, _, _ = layout.pin_edge(pin)
        if edge != "west":
            problems.append(f"{name} on the {edge} edge")
        count += 1
    return not problems, "; ".join(problems[:5]) or f"all {count} signal ports on the west edge"


# Layers

def check_layers(layout):
    problems = []
    top = TOP_SIGNAL_LAYER[layout.level]
    if layout.settings["max_routing_layer"] != top:
        problems.append(f"flow routes signals up to {layout.settings['max_routing_layer']}, wanted {top}")
    for name, pin in layout.signal_pins().items():
        if pin["layer"] and layer_number(pin["layer"]) > layer_number(top):
            problems.append(f"pin {name} on {pin['layer']}")
    supply_layers = set()
    for layers in layout.design.special_layers.values():
        supply_layers |= {layer for layer in layers if layer.startswith("M")}
    if layout.level == "qpa_tile":
        above = sorted(layer for layer in supply_layers if layer_number(layer) > layer_number(top))
        if above:
            problems.append(f"supply wires on {' '.join(above)}")
    missing = sorted(TOP_POWER_LAYERS[layout.level] - supply_layers)
    if missing:
        problems.append(f"no supply wires on {' '.join(missing)}")
    supply_pins = {p["layer"] for p in layout.design.pins.values() if p["use"] in ("POWER", "GROUND")}
    if layout.level == "qpa_tile" and supply_pins != {"M6"}:
        problems.append(f"supply pins on {sorted(supply_pins)}, wanted M6")
    return not problems, "; ".join(problems[:5]) or (
        f"signals up to {top}, supply wires on {' '.join(sorted(supply_layers, key=layer_number))}")


# Taps

def check_taps(layout):
    taps = {}
    for name in layout.cells():
        if layout.master(name).name.startswith("TAPCELL"):
            box = layout.boxes[name]
            taps.setdefault(round(box[1], 3), []).append((box[0] + box[2]) / 2)
    for row in taps.values():
        row.sort()
    far = []
    for name in layout.cells():
        box = layout.boxes[name]
        row = taps.get(round(box[1], 3), [])
        centre = (box[0] + box[2]) / 2
        index = bisect.bisect_left(row, centre)
        nearest = min((abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)),
                      default=float("inf"))
        if nearest > TAP_REACH:
            far.append(name)
    return not far, (f"{len(far)} cells beyond {TAP_REACH:.0f} um of a tap in their row"
                     + (f", such as {far[0]}" if far else ""))


# Threshold mix

def check_slvt(layout):
    counts = {"R": 0, "L": 0, "SL": 0}
    for name in layout.cells():
        if layout.master(name).kind == "CORE WELLTAP":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", layout.master(name).name)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total
    return share <= SLVT_MAX, f"{counts['SL']} SLVT of {total} cells, {100 * share:.1f}%"


# Scan chains

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, connections in layout.design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net

    def driver(self, net):
        for component, pin in self.layout.design.nets.get(net, []):
            if component == "PIN":
                if self.layout.design.pins[pin]["direction"] == "INPUT":
                    return component, pin
                continue
            if self.layout.master(component).pins.get(pin) == "OUTPUT":
                return component, pin
        return None

    def source(self, net):
        """The flop or port behind a net, through buffers and inverters."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            component, pin = driver
            master = self.layout.master(component)
            if master.name.startswith("SDFH"):
                return driver
            inputs = master.inputs()
            if len(inputs) != 1 or not re.match(r"(BUF|INV|HB)", master.name):
                return driver
            net = self.net_of.get((component, inputs[0]))
            if net is None:
                return None
        return None


def wanted_chains(layout):
    return SCAN_CHAINS_13.get(getattr(layout, "build_level", None), SCAN_CHAINS[layout.level])


def tile_edge_pins(layout):
    """Pins on each side edge of the tile: the neighbor buses and one scan pin of each chain."""
    return EDGE_TILE_PINS + wanted_chains(layout)


def chain_ports(layout):
    ports = []
    for in_base, out_base, first, last in layout.settings["scan_port_pairs"]:
        for index in range(int(first), int(last) + 1):
            ports.append((f"{in_base}[{index}]", f"{out_base}[{index}]"))
    for entry in tile_entries(layout):
        ports.append((entry["in"], entry["out"]))
    return ports


def tile_entries(layout):
    """Array chains that run from a port through a row of tiles and back, and through the top's share."""
    entries = []
    for out_base, first, last, instance, pin_base, pin_first in layout.settings.get("scan_tile_exits", []):
        instance = instance[0] if isinstance(instance, list) else instance
        in_base = "scan_in" + out_base[len("scan_out"):]
        for index in range(int(first), int(last) + 1):
            entries.append({"in": f"{in_base}[{index}]", "out": f"{out_base}[{index}]",
                            "tile": instance.replace("\\", ""),
                            "chain": index - int(first) + int(pin_first)})
    return entries


def tile_rows(layout):
    """Tiles of each row from west to east, by the row's west-most tile."""
    tiles = [n for n in layout.macros() if layout.master(n).name == "qpa_tile"]
    middle = (layout.die[1] + layout.die[3]) / 2
    rows = {}
    for above in (True, False):
        row = sorted((n for n in tiles if (layout.boxes[n][1] > middle) == above), key=lambda n: layout.boxes[n][0])
        if row:
            rows[row[0].replace("\\", "")] = row
    return rows


def tile_passes_wanted(layout, entry):
    """Tile chains that an array chain passes, traced back from its scan output."""
    row = tile_rows(layout).get(entry["tile"])
    if row is None:
        return None
    chain = entry["chain"]
    return ([(tile, f"scan_out_w[{chain}]") for tile in row]
            + [(tile, f"scan_out_e[{chain}]") for tile in reversed(row)])


def tile_input(pin):
    """The tile's scan input of the chain that drives a scan output."""
    side, index = re.fullmatch(r"scan_out_([ew])(\[\d+\])", pin).groups()
    return f"scan_in_{side}{index}"


def check_scan(layout):
    netlist = Netlist(layout)
    ports = chain_ports(layout)
    problems = []
    if len(ports) != wanted_chains(layout):
        problems.append(f"{len(ports)} chains in the settings, wanted {wanted_chains(layout)}")
    entries = {entry["out"]: entry for entry in tile_entries(layout)}
    passed_tiles = set()
    synchronizer = re.compile(layout.settings["synchronizer_pattern"]) if layout.settings.get(
        "synchronizer_pattern") else None
    chained = set()
    lengths = []
    tile_counts = []
    for scan_in, scan_out in ports:
        if scan_in not in layout.design.pins or scan_out not in layout.design.pins:
            problems.append(f"no port {scan_in} or {scan_out}")
            continue
        source = netlist.source(layout.design.pins[scan_out]["net"])
        length = 0
        last = source[0] if source else None
        passes = []
        while source is not None and source[0] != "PIN":
            flop = source[0]

            # Step back through a tile chain to the tile's scan input
            if layout.master(flop).name == "qpa_tile" and source[1].startswith("scan_out_"):
                if source in passed_tiles:
                    problems.append(f"{flop}/{source[1]} is in two chains")
                    break
                passed_tiles.add(source)
                passes.append(source)
                net = netlist.net_of.get((flop, tile_input(source[1])))
                source = netlist.source(net) if net else None
                continue
            if flop in chained:
                problems.append(f"{flop} is in two chains")
                break
            chained.add(flop)
            length += 1
            net = netlist.net_of.get((flop, "SI"))
            source = netlist.source(net) if net else None
        if source is None or source[1] != scan_in:
            problems.append(f"{scan_out} does not trace back to {scan_in}")
        if scan_out in entries:
            wanted = tile_passes_wanted(layout, entries[scan_out])
            if wanted is None:
                problems.append(f"{entries[scan_out]['tile']} is not the west-most tile of a row")
            elif passes != wanted:
                index = next((i for i, (a, b) in enumerate(zip(passes, wanted)) if a != b),
                             min(len(passes), len(wanted)))
                found = "/".join(passes[index]) if index < len(passes) else "the top region"
                expected = "/".join(wanted[index]) if index < len(wanted) else "the top region"
                problems.append(f"{scan_out} passes {len(passes)} tile chains, step {index + 1} back is"
                                f" {found}, wanted {expected}")
            tile_counts.append(len(passes))
        elif passes:
            problems.append(f"{scan_out} passes {len(passes)} tile chains, wanted none")
        if synchronizer and last and synchronizer.search(last.replace("\\", "")):
            problems.append(f"{scan_out} ends on the synchronizer stage {last}")
        lengths.append(length)

        # Ports of a chain on the edges that the floorplan gives them
        in_edge = layout.pin_edge(layout.design.pins[scan_in])[0]
        out_edge = layout.pin_edge(layout.design.pins[scan_out])[0]
        if layout.level == "qpa_tile":
            wanted = ("west", "east") if scan_in.startswith("scan_in_e") else ("east", "west")
        else:
            wanted = ("west", "west")
        if (in_edge, out_edge) != wanted:
            problems.append(f"{scan_in} on the {in_edge} edge and {scan_out} on the {out_edge} edge")

    # Every scan flop in a chain, and no synchronizer stage in any
    # Spare flops are left out: they stay off the chains until a fix that
    # takes one stitches it.
    spare_prefix = layout.settings.get("spare_prefix")
    flops = {n for n in layout.cells() if layout.master(n).name.startswith("SDFH")
             and not (spare_prefix and n.startswith(spare_prefix))}
    loose = flops - chained
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain, such as {sorted(loose)[0]}")
    if synchronizer:
        caught = [n for n in chained if synchronizer.search(n.replace("\\", ""))]
        if caught:
            problems.append(f"{len(caught)} synchronizer stages in chains, such as {caught[0]}")
    summary = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    if tile_counts:
        passes = f"{min(tile_counts)}" if min(tile_counts) == max(tile_counts) else \
            f"{min(tile_counts)} to {max(tile_counts)}"
        summary += f" of the top region at their tails, after {passes} tile chains east through a row and back"
    return not problems, "; ".join(problems[:5]) or summary


CHECKS = {
    "qpa_tile": [
        ("utilization", check_utilization),
        ("utilization setting", check_utilization_setting),
        ("macro keep-outs", check_keepouts),
        ("pin sides", check_tile_pins),
        ("pin partners", check_tile_partners),
        ("routing layers", check_layers),
        ("taps", check_taps),
        ("scan chains", check_scan),
        ("SLVT share", check_slvt),
    ],
    "qpa_array": [
        ("utilization", check_utilization),
        ("utilization setting", check_utilization_setting),
        ("macro keep-outs", check_keepouts),
        ("macro orientation", check_orientation),
        ("channel widths", check_channels),
        ("macro pins on tracks", check_macro_tracks),
        ("pin sides", check_array_pins),
        ("routing layers", check_layers),
        ("taps", check_taps),
        ("scan chains", check_scan),
        ("SLVT share", check_slvt),
    ],
}


def read_masters(platform_dir, tile_lef):
    masters = {}
    for path in sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
        read_lef(path, masters)
    for name in ("fakeram_256x128", "fakeram_256x64"):
        read_lef(os.path.join(platform_dir, "lef", name + ".lef"), masters)
    if tile_lef:
        read_lef(tile_lef, masters)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--tile-lef")
    parser.add_argument("--pending", help="open items: a failure listed there as BUILD_LEVEL.floorplan.CHECK "
                        "is reported and not counted")
    parser.add_argument("--build-level", help="build folder of the level, such as qpa_tile_lp (default: LEVEL)")
    parser.add_argument("--platform-dir", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    print(f"Checking the floorplan of {args.level} in {args.def_file}")
    passed = failed = listed = 0
    pending = set()
    if args.pending:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    build_level = args.build_level or args.level
    try:
        layout = Layout(args.level, args.def_file, read_masters(args.platform_dir, args.tile_lef),
                        read_settings(*args.settings))
        layout.build_level = build_level
    except Exception as error:
        print(f"FAIL read: {error}")
        print("0 passed, 1 failed")
        return 1

    for name, check in CHECKS[args.level]:
        try:
            ok, message = check(layout)
        except Exception as error:
            ok, message = False, f"could not run: {error!r}"
            traceback.print_exc(file=sys.stdout)
        key = f"{build_level}.floorplan.{name.replace(' ', '_')}"
        if not ok and key in pending:
            print(f"FAIL {name}: {message} (listed as pending under {key})")
            listed += 1
            continue
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed" + (f", {listed} failed and listed as pending" if listed else ""))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
