# Pin alignment across the channels of the routed array

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "targets"))

from check_targets import ALIGNMENT_TOLERANCE, neighbor_pairs, pin_position, read_masters, scan_chains_each_way
from def_file import read_def


def west_pins(scan_chains):
    """The tile's west-edge pins, which face the top region in the first column."""
    return [receiver_pin if receiver == "east" else driver_pin
            for driver, driver_pin, receiver, receiver_pin in neighbor_pairs("west", "east", scan_chains)]


def rows_of(design):
    tiles = [name for name, component in design.components.items() if component["master"] == "qpa_tile"]
    if not tiles:
        raise ValueError("no tiles placed in the top")
    middle = (design.die[1] + design.die[3]) / 2
    rows = {"north": [], "south": []}
    for name in tiles:
        rows["north" if design.components[name]["y"] > middle else "south"].append(name)
    for names in rows.values():
        names.sort(key=lambda name: design.components[name]["x"])
    return rows


def line(net, pin_a, place_a, pin_b, place_b, verdict):
    layer_a, xa, ya = place_a
    layer_b, xb, yb = place_b
    return (f"{net:<14} {pin_a:<44} {layer_a} {xa:9.3f} {ya:8.3f}   {pin_b:<44} {layer_b} {xb:9.3f} {yb:8.3f}"
            f"   {abs(xb - xa):7.3f} {yb - ya:+8.3f}  {verdict}")


def alignment(def_path, tile_lef, report_path):
    """Write the report of every neighbor net, and return the problems and a summary."""
    masters = read_masters(tile_lef)
    design = read_def(def_path)
    tile = masters["qpa_tile"]
    scan_chains = scan_chains_each_way(tile.pins)
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def place(instance, pin):
        return pin_position(design.components[instance], masters[design.components[instance]["master"]], pin)

    problems = []
    between = []
    facing = []
    offsets = []
    for row, names in rows_of(design).items():
        # Nets between neighboring tiles, each one straight wire
        for west, east in zip(names, names[1:]):
            for driver, driver_pin, receiver, receiver_pin in neighbor_pairs(west, east, scan_chains):
                net = net_of.get((driver, driver_pin))
                if net is None or net_of.get((receiver, receiver_pin)) != net or len(design.nets[net]) != 2:
                    problems.append(f"{driver}/{driver_pin} and {receiver}/{receiver_pin} are not one two-pin net")
                    continue
                a = place(driver, driver_pin)
                b = place(receiver, receiver_pin)
                straight = a[0] == b[0] and abs(a[2] - b[2]) <= ALIGNMENT_TOLERANCE
                if not straight:
                    problems.append(f"net {net}: {driver_pin} at y {a[2]:.3f} on {a[0]}, {receiver_pin} at y {b[2]:.3f} on {b[0]}")
                between.append(line(net, f"{driver}/{driver_pin}", a, f"{receiver}/{receiver_pin}", b,
                                    "straight" if straight else "OFFSET"))

        # Nets between the top region and the first tile, to the nearest pin in the top
        first = names[0]
        for pin in west_pins(scan_chains):
            net = net_of.get((first, pin))
            others = [connection for connection in design.nets.get(net, []) if connection[0] != first]
            cells = [connection for connection in others if connection[0] in design.components]
            if net is None or not cells:
                problems.append(f"{first}/{pin} has no connection into the top region")
                continue
            tile_place = place(first, pin)
            nearest = min(cells, key=lambda connection: abs(place(*connection)[1] - tile_place[1])
                          + abs(place(*connection)[2] - tile_place[2]))
            top_place = place(*nearest)
            offsets.append(abs(tile_place[2] - top_place[2]))
            facing.append(line(net, f"{nearest[0]}/{nearest[1]}", top_place, f"{first}/{pin}", tile_place,
                               f"nearest of {len(cells)}" if len(cells) > 1 else "only"))

    wanted = len(neighbor_pairs("west", "east", scan_chains))
    tiles = sum(len(names) for names in rows_of(design).values())
    if len(between) != wanted * (tiles - 2):
        problems.append(f"{len(between)} nets between tiles, wanted {wanted * (tiles - 2)}")
    if len(facing) != 2 * wanted:
        problems.append(f"{len(facing)} nets from the top region, wanted {2 * wanted}")

    report_path.parent.mkdir(parents=True, exist_ok=True)
    header = [f"Pin alignment of the routed array ({def_path.name}, tile abstract {Path(tile_lef).name})",
              "Each line: net, first pin (layer, x, y in um), second pin, distance across, offset in y, verdict",
              "",
              f"Between neighboring tiles, west pin first: {len(between)} nets, "
              f"{sum(entry.endswith('straight') for entry in between)} straight", ""]
    middle = ["", f"Between the top region and the first tile of each row, top pin first: {len(facing)} nets", ""]
    report_path.write_text("\n".join(header + between + middle + facing) + "\n")
    largest = max(offsets, default=0.0)
    summary = (f"{len(between)} nets straight between tiles, {len(facing)} nets from the top region"
               f" with offsets up to {largest:.3f} um, listed in {report_path}")
    return problems, summary
