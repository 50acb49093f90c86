#!/usr/bin/env python3
# Floorplan numbers

import argparse
import math
import re
import sys

from settings_file import lef_macro_size, read_settings

ROW = 0.27
SITE = 0.054


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def tile_numbers(settings):
    # Size the core from the placed cell area
    core_area = settings["placed_cell_area"] / settings["target_utilization"]
    width = snap_up(settings["core_width_target"], SITE)
    rows = math.ceil(core_area / width / ROW)

    # Keep the rows even, so that a ground rail runs along both edges and a
    # mirrored tile looks the same to its neighbours
    rows += rows % 2
    height = rows * ROW
    margin = settings["core_margin"]

    print(f"placed cell area     {settings['placed_cell_area']:10.1f} um2")
    print(f"target utilization   {settings['target_utilization']:10.2f}")
    print(f"core area needed     {core_area:10.1f} um2")
    print(f"core width           {width:10.3f} um ({round(width / SITE)} sites)")
    print(f"core height          {height:10.3f} um ({rows} rows)")
    print(f"core area            {width * height:10.1f} um2")
    print(f"utilization          {settings['placed_cell_area'] / (width * height):10.3f}")

    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    return {"die_area": die, "core_area": core}


def array_numbers(settings, tile_lef, sram_lefs, tiles_per_row):
    tile_width, tile_height = lef_macro_size(tile_lef, "qpa_tile")
    sram_sizes = {}
    for path in sram_lefs:
        name = path.rsplit("/", 1)[-1].removesuffix(".lef")
        sram_sizes[name] = lef_macro_size(path, name)
    counts = dict(zip(settings["sram_counts"][::2], map(int, settings["sram_counts"][1::2])))
    margin = settings["core_margin"]
    pitch = settings["pin_track_pitch"]
    offset = settings["pin_track_offset"]

    # Take the die height from two tile rows and the middle channel
    height = snap_up(2 * tile_height + settings["middle_channel"] + 2 * margin, ROW)
    core_height = height - 2 * margin
    print(f"tile outline          {tile_width:8.3f} x {tile_height:.3f} um")
    print(f"die height            {height:8.3f} um")

    # Put the north row (R0) at the top of the core, the south row (MX) at the bottom
    # A mirrored tile has its pins on the top's tracks only when its origin plus
    # its height lies on twice the track offset.
    north_y = snap_down(height - margin - tile_height, pitch)
    south_y = snap_up(margin + tile_height - 2 * offset, pitch) - tile_height + 2 * offset
    middle = (south_y + tile_height, north_y)
    print(f"middle channel        {middle[1] - middle[0]:8.3f} um")

    # Size the top region from its cells and memories
    sram_area = sum(w * h * counts[name] for name, (w, h) in sram_sizes.items())
    needed = (sram_area + settings["placed_cell_area"]) / settings["target_utilization"]
    region_width = snap_up(needed / core_height, 0.432)
    print(f"memory area           {sram_area:8.1f} um2")
    print(f"top cell area         {settings['placed_cell_area']:8.1f} um2")
    print(f"top region width      {region_width:8.3f} um for {needed:.1f} um2")

    # Share the spare width between the strips and the two logic channels
    sram_width = max(w for w, _ in sram_sizes.values())
    halo = settings["sram_halo"]
    spare = region_width - 4 * sram_width - 2 * halo
    weights = [float(w) for w in settings["channel_weights"]]
    strips = [snap_down(spare * w / sum(weights), 0.216) for w in weights]
    strips[-1] = round(spare - sum(strips[:-1]), 3)
    west_strip, channel_a, channel_b, east_strip = strips
    for label, value in zip(("west strip", "logic channel A", "logic channel B", "east strip"), strips):
        print(f"{label:22s}{value:8.3f} um")


    # Face the west pair into channel A and the east pair into channel B
    x = margin + west_strip
    column_x = [snap_up(x, 0.216)]
    x += sram_width + channel_a
    column_x.append(snap_up(x, 0.216))
    x += sram_width + 2 * halo
    column_x.append(snap_up(x, 0.216))
    x += sram_width + channel_b
    column_x.append(snap_up(x, 0.216))
    region_east = margin + region_width

    # Stack each column's two memories about the middle channel
    slots = []
    roles = settings["sram_columns"]
    orients = ["MY", "R0", "MY", "R0"]
    centre = (middle[0] + middle[1]) / 2
    gap = settings["sram_gap"]
    for column, role in enumerate(roles):
        master = settings[f"{role}_master"]
        sram_height = sram_sizes[master][1]
        upper = snap_up(centre + gap / 2, pitch)
        lower = snap_down(centre - gap / 2 - sram_height, pitch)
        slots.append((role, column_x[column], upper, orients[column]))
        slots.append((role, column_x[column], lower, orients[column]))

    # Put each tile column on the 0.432 um grid that every vertical track shares
    tile_x = []
    x = snap_up(region_east, 0.432)
    for column in range(tiles_per_row):
        tile_x.append(x)
        x = snap_up(x + tile_width + settings["tile_gap"], 0.432)
    width = snap_up(tile_x[-1] + tile_width + settings["east_end_strip"] + margin, 0.432)
    print(f"tile gap              {tile_x[1] - tile_x[0] - tile_width:8.3f} um")
    print(f"die                   {width:8.3f} x {height:.3f} um")
    region_util = (sram_area + settings["placed_cell_area"]) / (region_width * core_height)
    print(f"top region            {region_width:8.3f} x {core_height:.3f} um,"
          f" estimated utilization {region_util:.3f}")

    return {
        "die_area": (0.0, 0.0, width, height),
        "core_area": (margin, margin, width - margin, height - margin),
        "region_area": (margin, margin, region_east, height - margin),
        "sram_slots": slots,
        "tile_x": tile_x,
        "tile_rows": [(north_y, "R0"), (south_y, "MX")],
        "middle_channel": middle,
    }


def count_tiles(netlist):
    """Tiles in a row, from the qpa_tile instances of the synthesized top."""
    text = open(netlist).read()
    tiles = len(re.findall(r"^\s*qpa_tile\s", text, re.M))
    if tiles < 2 or tiles % 2:
        raise SystemExit(f"{netlist}: {tiles} tiles, expected an even number")
    print(f"tiles                 {tiles:8d} in two rows")
    return tiles // 2


def write_tcl(numbers, path):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        for name, value in numbers.items():
            handle.write(f"set {name} {{{tcl_list(value)}}}\n")


def tcl_list(value):
    if isinstance(value, (list, tuple)):
        return " ".join("{" + tcl_list(item) + "}" if isinstance(item, (list, tuple))
                        else format_item(item) for item in value)
    return format_item(value)


def format_item(item):
    if isinstance(item, float):
        return f"{item:.3f}"
    return str(item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--tile-lef")
    parser.add_argument("--sram-lefs", nargs="*", default=[])
    parser.add_argument("--netlist", help="synthesized top, to count its tiles")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    print(f"Deriving the {args.level} floorplan")
    if args.level == "qpa_tile":
        numbers = tile_numbers(settings)
    else:
        numbers = array_numbers(settings, args.tile_lef, args.sram_lefs, count_tiles(args.netlist))
    write_tcl(numbers, args.output)
    print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
