#!/usr/bin/env python3
# Hold buffer, threshold and pin alignment targets

import argparse
import os
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from def_file import read_def
from lef_file import read_lef

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR") or
                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
HOLD_BUFFER_MAX = 0.07
SLVT_MAX = 0.25
CHANNEL_MAX = 10.0
ALIGNMENT_TOLERANCE = 0.001

# Tile scan chains each way: four up to release 1.2, six from release 1.3
SCAN_CHAINS_EACH_WAY = (4, 6)

# Hold repair names each buffer that it inserts hold<N>, and the flow's
# padding at the input ports' registers hold_port<N> and hold_port_routed<N>
HOLD_NAME = re.compile(r"^hold(_port(_routed)?)?\d+$")
DELAY_MASTER = re.compile(r"^(BUF|HB)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def default_def(level, build):
    """The final DEF unless the placed one is newer."""
    final = build / level / "6_final.def"
    placed = build / level / "3_4_detail_place.def"
    if final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final
    return placed


def read_masters(tile_lef):
    masters = {}
    for path in sorted((PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        read_lef(str(path), masters)
    for name in ("fakeram_256x128", "fakeram_256x64"):
        read_lef(str(PLATFORM_DIR / "lef" / f"{name}.lef"), masters)
    if tile_lef:
        read_lef(str(tile_lef), masters)
    return masters


def cell_figures(design, masters):
    """Area of logic cells, of hold buffers, and counts of each threshold flavor."""
    figures = {"area": 0.0, "hold_area": 0.0, "hold_count": 0, "R": 0, "L": 0, "SL": 0, "tiles": 0}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF for {component['master']} of {name}")
        if component["master"] == "qpa_tile":
            figures["tiles"] += 1
        if not master.kind.startswith("CORE") or master.kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        figures["area"] += master.area
        flavor = FLAVOR.search(master.name)
        if flavor is None:
            raise ValueError(f"cell {name} of {master.name} has no threshold flavor")
        figures[flavor[1]] += 1
        if HOLD_NAME.match(name.replace("\\", "")):
            if not DELAY_MASTER.match(master.name):
                raise ValueError(f"{name} is named as a hold buffer but is a {master.name}")
            figures["hold_area"] += master.area
            figures["hold_count"] += 1
    if figures["area"] <= 0:
        raise ValueError("no logic cells")
    return figures


def hold_message(figures, note):
    share = figures["hold_area"] / figures["area"]
    return share <= HOLD_BUFFER_MAX, (
        f"{figures['hold_count']} buffers of {figures['hold_area']:.1f} um2 in {figures['area']:.1f} um2"
        f" of cells, {100 * share:.2f}%, limit {100 * HOLD_BUFFER_MAX:.0f}%{note}")


def slvt_message(figures):
    cells = figures["R"] + figures["L"] + figures["SL"]
    share = figures["SL"] / cells
    return share <= SLVT_MAX, (
        f"{figures['SL']} SLVT of {cells} cells, {100 * share:.1f}%, limit {100 * SLVT_MAX:.0f}%,"
        f" beside {figures['L']} LVT ({100 * figures['L'] / cells:.1f}%) and {figures['R']} RVT")


def whole(top, tile):
    """Figures of the top with every tile's cells counted in."""
    combined = dict(top)
    for key in ("area", "hold_area", "hold_count", "R", "L", "SL"):
        combined[key] = top[key] + top["tiles"] * tile[key]
    return combined


# Pin alignment

def pin_position(component, master, pin):
    """Centre of a macro pin's first shape, in the top's coordinates."""
    rects = master.pin_rects.get(pin)
    if not rects:
        raise ValueError(f"no shape for pin {pin} of {master.name}")
    layer, x0, y0, x1, y1 = rects[0]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    width, height = master.size
    orient = component["orient"]
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    if orient not in ("N", "FS", "FN", "S"):
        raise ValueError(f"{component['name']} is turned {orient}")
    return layer, component["x"] + x, component["y"] + y


def scan_chains_each_way(pin_names):
    """Tile scan chains in each direction, from the tile's scan_in_e pins."""
    count = sum(1 for name in pin_names if re.fullmatch(r"scan_in_e\[\d+\]", name))
    if count not in SCAN_CHAINS_EACH_WAY:
        raise ValueError(f"the tile has {count} scan_in_e pins, planned {' or '.join(map(str, SCAN_CHAINS_EACH_WAY))}")
    return count


def neighbor_pairs(west, east, scan_chains=4):
    """(driving tile, pin, receiving tile, pin) of every net across one channel."""
    pairs = [(west, "bc_out_valid", east, "bc_in_valid"), (west, "bc_out_reset", east, "bc_in_reset")]
    pairs += [(west, f"bc_out_word[{i}]", east, f"bc_in_word[{i}]") for i in range(64)]
    pairs += [(west, f"bc_out_data[{i}]", east, f"bc_in_data[{i}]") for i in range(128)]
    pairs.append((east, "rc_out_valid", west, "rc_in_valid"))
    pairs += [(east, f"rc_out_data[{i}]", west, f"rc_in_data[{i}]") for i in range(128)]
    pairs += [(west, f"scan_out_e[{i}]", east, f"scan_in_e[{i}]") for i in range(scan_chains)]
    pairs += [(east, f"scan_out_w[{i}]", west, f"scan_in_w[{i}]") for i in range(scan_chains)]
    return pairs


def check_alignment(design, masters, report_path):
    tiles = [n for n, c in design.components.items() if c["master"] == "qpa_tile"]
    if not tiles:
        raise ValueError("no tiles placed in the top")
    master = masters["qpa_tile"]
    scan_chains = scan_chains_each_way(master.pins)
    middle = (design.die[1] + design.die[3]) / 2
    rows = {"north": [], "south": []}
    for name in tiles:
        component = design.components[name]
        rows["north" if component["y"] > middle else "south"].append(name)

    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    lines = []
    problems = []
    widest = 0.0
    checked = 0
    for row, names in rows.items():
        names.sort(key=lambda n: design.components[n]["x"])
        for west, east in zip(names, names[1:]):
            channel = design.components[east]["x"] - (design.components[west]["x"] + master.size[0])
            widest = max(widest, channel)
            if channel > CHANNEL_MAX:
                problems.append(f"{west} to {east}: channel {channel:.3f} um")
            for driver, driver_pin, receiver, receiver_pin in neighbor_pairs(west, east, scan_chains):
                net = net_of.get((driver, driver_pin))
                if net is None or net_of.get((receiver, receiver_pin)) != net:
                    problems.append(f"{driver}/{driver_pin} and {receiver}/{receiver_pin} are not on one net")
                    continue
                if len(design.nets[net]) != 2:
                    problems.append(f"net {net} has {len(design.nets[net])} connections")
                layer_a, xa, ya = pin_position(design.components[driver], master, driver_pin)
                layer_b, xb, yb = pin_position(design.components[receiver], master, receiver_pin)
                straight = abs(ya - yb) <= ALIGNMENT_TOLERANCE and layer_a == layer_b
                if not straight:
                    problems.append(f"net {net}: {driver_pin} at y {ya:.3f}, {receiver_pin} at y {yb:.3f}")
                lines.append(f"{net:<12} {driver}/{driver_pin:<16} {layer_a} {xa:9.3f} {ya:8.3f}"
                             f"   {receiver}/{receiver_pin:<16} {layer_b} {xb:9.3f} {yb:8.3f}"
                             f"   {abs(xb - xa):6.3f} {'straight' if straight else 'OFFSET'}")
                checked += 1

    wanted = len(neighbor_pairs("west", "east", scan_chains)) * sum(max(0, len(n) - 1) for n in rows.values())
    if checked != wanted:
        problems.append(f"{checked} nets checked, wanted {wanted}")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    header = [f"Pin alignment between neighboring tiles, {checked} nets",
              f"Each line: net, driving pin (layer, x, y in um), receiving pin, distance, verdict",
              f"Widest channel {widest:.3f} um, limit {CHANNEL_MAX:.0f} um", ""]
    report_path.write_text("\n".join(header + lines) + "\n")
    return not problems, "; ".join(problems[:4]) or (
        f"{checked} nets straight across {len(tiles) - len(rows)} channels of at most {widest:.3f} um,"
        f" listed in {report_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("qpa_tile", "qpa_array"))
    parser.add_argument("--def", dest="def_file", help="default: the final DEF, or the placed one if newer")
    parser.add_argument("--tile-def", help="the tile's DEF, for the figures of the whole array")
    parser.add_argument("--tile-lef", help="default: BUILD/qpa_tile/qpa_tile.lef")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="folder that holds the levels qpa_tile and qpa_array, such as a release folder")
    parser.add_argument("--report", help="pin alignment report, default BUILD/LEVEL/reports/pin_alignment.txt")
    args = parser.parse_args()

    build = Path(args.build).absolute()
    tile_lef = Path(args.tile_lef) if args.tile_lef else build / "qpa_tile" / "qpa_tile.lef"
    def_path = Path(args.def_file) if args.def_file else default_def(args.level, build)
    note = " (placed, before the clock tree and hold repair)" if "3_4" in def_path.name else ""
    print(f"Checking the targets of {args.level} in {def_path}", flush=True)
    passed = failed = 0

    def result(ok, label, message):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {label}: {message}", flush=True)
        passed += ok
        failed += not ok

    checks = []
    try:
        masters = read_masters(tile_lef if args.level == "qpa_array" else None)
        design = read_def(def_path)
        figures = cell_figures(design, masters)
    except Exception as error:
        result(False, "read", f"{def_path}: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    checks.append(("hold buffer share", lambda: hold_message(figures, note)))
    checks.append(("SLVT share", lambda: slvt_message(figures)))
    if args.level == "qpa_array":
        tile_def = Path(args.tile_def) if args.tile_def else default_def("qpa_tile", build)

        def tile_figures():
            print(f"Reading the tile in {tile_def}", flush=True)
            return cell_figures(read_def(tile_def), masters)

        cache = {}

        def whole_figures():
            if "whole" not in cache:
                cache["whole"] = whole(figures, tile_figures())
            return cache["whole"]

        whole_note = f" (top from {def_path.name}, tiles from {tile_def.name})"
        checks.append(("hold buffer share of the whole array",
                       lambda: hold_message(whole_figures(), whole_note)))
        checks.append(("SLVT share of the whole array", lambda: slvt_message(whole_figures())))
        report = Path(args.report) if args.report else build / args.level / "reports" / "pin_alignment.txt"
        checks.append(("pin alignment", lambda: check_alignment(design, masters, report)))

    for label, check in checks:
        try:
            ok, message = check()
        except Exception as error:
            ok, message = False, f"could not run: {error}"
            traceback.print_exc(file=sys.stdout)
        result(ok, label, message)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
