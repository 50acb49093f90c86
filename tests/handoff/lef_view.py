# LEF abstracts of both levels

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "targets"))

from check_targets import neighbor_pairs, scan_chains_each_way
from session import run_timer

EDGE_TOLERANCE = 0.001
SUPPLIES = ("VDD", "VSS")

# Pin plan of the tile
TILE_WEST = re.compile(r"^(bc_in_|rc_out_|scan_in_e|scan_out_w)")
TILE_EAST = re.compile(r"^(bc_out_|rc_in_|scan_out_e|scan_in_w)")
TILE_SOUTH = re.compile(r"^(core_clk|scan_en|scan_mode|tile_id)")
TILE_EDGE_LAYER = "M4"
TILE_SOUTH_LAYER = "M5"
TILE_SUPPLY_LAYERS = {"M6"}
TILE_ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
# Neighbor bus pins on each side edge, besides one scan pin of each chain
TILE_EDGE_BUS_PINS = 323
TILE_SOUTH_PINS = 7

# Pin plan of the array
ARRAY_SUPPLY_LAYERS = {"M8", "M9"}
ARRAY_ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []

    @property
    def layers(self):
        return {rect[0] for rect in self.rects}


def read_lef(path):
    """Macros of a LEF file with their pins, uses and obstructions."""
    macros = {}
    macro = pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif head == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif head == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif head == "OBS":
                in_obstruction = True
            elif head == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif head == "END" and pin is not None and len(words) > 1 and words[1] == pin.name:
                pin = None
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                try:
                    rect = (layer, *map(float, words[1:5]))
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable RECT") from None
                if pin is not None:
                    pin.rects.append(rect)
                elif in_obstruction:
                    macro.obstructions.setdefault(layer, []).append(rect[1:])
            elif pin is not None and head == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and head == "USE":
                pin.use = words[1]
            elif pin is None and not in_obstruction and head == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif pin is None and not in_obstruction and head == "CLASS":
                macro.kind = " ".join(words[1:])
    return macros


def edges_of(rect, size):
    """Die edges that a pin shape touches."""
    _, x0, y0, x1, y1 = rect
    width, height = size
    edges = set()
    if x0 <= EDGE_TOLERANCE:
        edges.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        edges.add("east")
    if y0 <= EDGE_TOLERANCE:
        edges.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        edges.add("north")
    return edges


def blocked_layers(macro, layers):
    """Layers of the list that the obstructions do not cover over the whole die."""
    width, height = macro.size
    missing = []
    for layer in layers:
        rects = macro.obstructions.get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        if area < 0.999 * width * height:
            missing.append(layer)
    return missing


def supply_problems(macro, layers):
    problems = []
    for name in SUPPLIES:
        pin = macro.pins.get(name)
        if pin is None:
            problems.append(f"no {name} pin")
            continue
        wanted = "POWER" if name == "VDD" else "GROUND"
        if pin.use != wanted:
            problems.append(f"{name} is USE {pin.use}, not {wanted}")
        missing = sorted(layers - pin.layers)
        if missing:
            problems.append(f"{name} has no shape on {', '.join(missing)}")
    return problems


def check_tile(macro):
    """Problems of the tile abstract against its pin plan, and a summary."""
    problems = []
    counts = {"west": 0, "east": 0, "south": 0}
    signals = [pin for pin in macro.pins.values() if pin.name not in SUPPLIES]
    for pin in signals:
        if not pin.rects:
            problems.append(f"{pin.name} has no shape")
            continue
        if TILE_WEST.match(pin.name):
            side, layer = "west", TILE_EDGE_LAYER
        elif TILE_EAST.match(pin.name):
            side, layer = "east", TILE_EDGE_LAYER
        elif TILE_SOUTH.match(pin.name):
            side, layer = "south", TILE_SOUTH_LAYER
        else:
            problems.append(f"{pin.name} is in no edge group of the plan")
            continue
        if not all(side in edges_of(rect, macro.size) for rect in pin.rects):
            problems.append(f"{pin.name} is not on the {side} edge")
        if pin.layers != {layer}:
            problems.append(f"{pin.name} is on {', '.join(sorted(pin.layers))}, not {layer}")
        counts[side] += 1
    scan_chains = scan_chains_each_way(macro.pins)
    edge = TILE_EDGE_BUS_PINS + 2 * scan_chains
    wanted = {"west": edge, "east": edge, "south": TILE_SOUTH_PINS}
    for side, count in counts.items():
        if count != wanted[side]:
            problems.append(f"{count} pins on the {side} edge, planned {wanted[side]}")

    # Each east pin at the height of its west partner
    for _, driver_pin, _, receiver_pin in neighbor_pairs("west", "east", scan_chains):
        pins = [macro.pins.get(driver_pin), macro.pins.get(receiver_pin)]
        if None in pins or not all(pin.rects for pin in pins):
            problems.append(f"{driver_pin} or {receiver_pin} is missing")
            continue
        heights = [(pin.rects[0][2] + pin.rects[0][4]) / 2 for pin in pins]
        if abs(heights[0] - heights[1]) > EDGE_TOLERANCE:
            problems.append(f"{driver_pin} at y {heights[0]:.3f} and {receiver_pin} at y {heights[1]:.3f}")

    problems += supply_problems(macro, TILE_SUPPLY_LAYERS)
    unblocked = blocked_layers(macro, TILE_ROUTING_LAYERS)
    if unblocked:
        problems.append(f"no obstruction over the die on {', '.join(unblocked)}")
    summary = (f"{counts['west']} west and {counts['east']} east pins on {TILE_EDGE_LAYER} at equal heights,"
               f" {counts['south']} south on {TILE_SOUTH_LAYER}, supplies on {', '.join(sorted(TILE_SUPPLY_LAYERS))},"
               f" {TILE_ROUTING_LAYERS[0]} to {TILE_ROUTING_LAYERS[-1]} blocked")
    return problems, summary


def check_array(macro):
    """Problems of the array abstract against its pin plan, and a summary."""
    problems = []
    signals = [pin for pin in macro.pins.values() if pin.name not in SUPPLIES]
    if not signals:
        problems.append("no signal pins")
    signal_layers = set()
    for pin in signals:
        if not pin.rects:
            problems.append(f"{pin.name} has no shape")
        elif not all("west" in edges_of(rect, macro.size) for rect in pin.rects):
            problems.append(f"{pin.name} is not on the west edge")
        signal_layers |= pin.layers
    problems += supply_problems(macro, ARRAY_SUPPLY_LAYERS)
    unblocked = blocked_layers(macro, ARRAY_ROUTING_LAYERS)
    if unblocked:
        problems.append(f"no obstruction over the die on {', '.join(unblocked)}")
    supply_shapes = sum(len(macro.pins[name].rects) for name in SUPPLIES if name in macro.pins)
    summary = (f"{len(signals)} signal pins on the west edge ({', '.join(sorted(signal_layers))}),"
               f" {supply_shapes} supply shapes on {', '.join(sorted(ARRAY_SUPPLY_LAYERS))},"
               f" {ARRAY_ROUTING_LAYERS[0]} to {ARRAY_ROUTING_LAYERS[-1]} blocked")
    return problems, summary


def router_read(timer, tech_lef, lef, name, work):
    """Read the abstract with the router and return its macro's size and pin count."""
    log = work / f"read_lef_{name}.log"
    environment = {"HANDOFF_TECH_LEF": str(tech_lef), "HANDOFF_LEF": str(lef), "HANDOFF_MACRO": name}
    lines = run_timer(timer, "tests/handoff/read_lef.tcl", environment, log, "LEF")
    found = [line.split()[2:] for line in lines if line.startswith("LEF macro ")]
    if len(found) != 1 or len(found[0]) != 4 or found[0][0] != name:
        raise RuntimeError(f"the router read no macro {name} from {lef}, see {log}")
    _, width, height, pins = found[0]
    return float(width), float(height), int(pins)
