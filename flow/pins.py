#!/usr/bin/env python3
# Pin order and positions

import argparse
import math
import re
import sys

from def_file import read_def
from settings_file import read_settings

PIN_DEPTH = 0.192
PIN_WIDTH = 0.024
SOUTH_PITCH = 0.048
SOUTH_OFFSET = 0.012


def bits(pins, base):
    """Bits of a bus in ascending order, or the scalar port itself."""
    if base in pins:
        return [base]
    found = []
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            found.append((int(match.group(1)), name))
    return [name for _, name in sorted(found)]


def tile_pairs(pins):
    """West and east partners, south to north, with the scan pairs kept apart."""
    pairs = [("bc_in_valid", "bc_out_valid"), ("bc_in_reset", "bc_out_reset"),
             ("rc_out_valid", "rc_in_valid")]
    pairs += [(w, w.replace("bc_in", "bc_out")) for w in bits(pins, "bc_in_word")]

    # Interleave the broadcast and result bits of each data slice
    for west in bits(pins, "bc_in_data"):
        index = west[west.index("["):]
        pairs.append((west, "bc_out_data" + index))
        pairs.append(("rc_out_data" + index, "rc_in_data" + index))

    # Scan pairs alternate direction from south to north
    scan = []
    for chain in range(4):
        scan.append((f"scan_in_e[{chain}]", f"scan_out_e[{chain}]"))
        scan.append((f"scan_out_w[{chain}]", f"scan_in_w[{chain}]"))

    # Chains beyond the first four in each direction
    added = []
    for chain in range(4, len(bits(pins, "scan_in_e"))):
        added.append((f"scan_in_e[{chain}]", f"scan_out_e[{chain}]"))
        added.append((f"scan_out_w[{chain}]", f"scan_in_w[{chain}]"))
    return pairs, scan, added


def track_y(index, offset, pitch):
    return round(offset + index * pitch, 3)


def tile_placement(design, settings):
    x0, y0, x1, y1 = design.die
    pairs, scan, added = tile_pairs(design.pins)
    count = len(pairs) + len(scan)

    # Spread the slots evenly over the edge on whole tracks
    clearance = settings["pin_edge_clearance"]
    slots = [y for _, y in spread(list(range(count)), y0 + clearance, y1 - clearance,
                                  settings, "centre")]

    # Each scan pair takes the slot nearest the middle of its band
    scan_slots = set()
    for band in range(len(scan)):
        scan_slots.add(round((band + 0.5) * count / len(scan) - 0.5))
    ordered = []
    data = iter(pairs)
    chains = iter(scan)
    for slot in range(count):
        ordered.append(next(chains) if slot in scan_slots else next(data))

    placements = []
    for (west, east), y in zip(ordered, slots):
        placements.append((west, settings["pin_layer"], x0 + PIN_DEPTH / 2, y))
        placements.append((east, settings["pin_layer"], x1 - PIN_DEPTH / 2, y))
    spacing = round((slots[1] - slots[0]) / settings["pin_track_pitch"])
    print(f"{count} pin pairs on {settings['pin_layer']}, {spacing} tracks apart,"
          f" from y {slots[0]:.3f} to {slots[-1]:.3f} um")

    # Added scan pairs on the free middle tracks between existing pins
    # Every pin of the first four chains keeps its track, and the added pairs
    # go in twos, one each way, in gaps spread evenly over the edge.
    if added:
        if spacing % 2:
            raise SystemExit(f"pins {spacing} tracks apart leave no middle track")
        groups = len(added) // 2
        pitch = settings["pin_track_pitch"]
        for group in range(groups):
            gap = round((group + 1) * count / (groups + 1))
            for side in range(2):
                west, east = added[2 * group + side]
                y = round((slots[gap + side - 1] + slots[gap + side]) / 2, 3)
                if abs((y - settings["pin_track_offset"]) / pitch - round((y - settings["pin_track_offset"]) / pitch)) > 1e-6:
                    raise SystemExit(f"{west} at y {y:.3f} is off the tracks")
                placements.append((west, settings["pin_layer"], x0 + PIN_DEPTH / 2, y))
                placements.append((east, settings["pin_layer"], x1 - PIN_DEPTH / 2, y))
                print(f"  {west} and {east} at y {y:.3f} um")
        print(f"{len(added)} added scan pairs on the middle tracks")

    # South edge pins in the middle, on vertical tracks
    south = ["core_clk", "scan_en", "scan_mode"] + bits(design.pins, "tile_id")
    middle = (x0 + x1) / 2
    step = settings["south_pin_spacing_tracks"] * SOUTH_PITCH
    start = middle - step * (len(south) - 1) / 2
    for i, name in enumerate(south):
        x = round(SOUTH_OFFSET + round((start + i * step - SOUTH_OFFSET) / SOUTH_PITCH)
                  * SOUTH_PITCH, 3)
        placements.append((name, settings["south_pin_layer"], x, y0 + PIN_DEPTH / 2))
    return placements


def spread(names, low, high, settings, align):
    """Pins evenly on whole tracks between low and high, packed to one end or centred."""
    pitch = settings["pin_track_pitch"]
    offset = settings["pin_track_offset"]
    if len(names) < 2:
        return [(names[0], track_y(round((low - offset) / pitch), offset, pitch))] if names else []
    spacing = min(settings["pin_spacing_tracks"], int((high - low) / pitch) // (len(names) - 1))
    if spacing < 2:
        raise SystemExit(f"{len(names)} pins do not fit between y {low:.3f} and {high:.3f}")
    span = (len(names) - 1) * spacing * pitch
    start = {"low": low, "high": high - span, "centre": (low + high - span) / 2}[align]
    first = math.ceil((start - offset) / pitch - 1e-6)
    return [(name, track_y(first + i * spacing, offset, pitch)) for i, name in enumerate(names)]


def array_placement(design, settings):
    x0, y0, x1, y1 = design.die
    names = list(design.pins)

    # Stream output and control port below the middle of the west edge
    south = (bits(design.pins, "m_axis_tdata") + bits(design.pins, "m_axis_tvalid")
             + bits(design.pins, "m_axis_tlast") + bits(design.pins, "m_axis_tready")
             + sorted(n for n in names if n.startswith("s_axil_")))

    # Clock, resets and test pins from the middle, in line with the middle channel,
    # then the stream input
    north = (["core_clk", "scan_en", "scan_mode", "cfg_phase", "core_rst_n", "cfg_rst_n"]
             + bits(design.pins, "scan_in") + bits(design.pins, "scan_out")
             + bits(design.pins, "s_axis_tdata") + bits(design.pins, "s_axis_tvalid")
             + bits(design.pins, "s_axis_tlast") + bits(design.pins, "s_axis_tready"))
    placed = set(south + north)
    missing = sorted(set(names) - placed - {"VDD", "VSS"})
    if missing:
        raise SystemExit(f"ports without a place: {' '.join(missing[:10])}")

    middle = (y0 + y1) / 2
    clearance = settings["pin_edge_clearance"]
    pitch = settings["pin_track_pitch"]
    positions = spread(south, y0 + clearance, middle - 2 * pitch, settings, "high")
    positions += spread(north, middle, y1 - clearance, settings, "low")
    positions.sort(key=lambda item: item[1])
    if any(b[1] - a[1] < 2 * pitch - 1e-6 for a, b in zip(positions, positions[1:])):
        raise SystemExit("west edge pins closer than two tracks")
    print(f"{len(south)} pins below and {len(north)} from the middle of the west edge,"
          f" core_clk at y {dict(positions)['core_clk']:.3f} um")
    return [(name, settings["pin_layer"], x0 + PIN_DEPTH / 2, y) for name, y in positions]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(*args.settings)
    design = read_def(args.def_file)
    print(f"Placing the pins of {args.level}")
    if args.level == "qpa_tile":
        placements = tile_placement(design, settings)
    else:
        placements = array_placement(design, settings)

    with open(args.output, "w") as handle:
        handle.write("# Generated by flow/pins.py\n")
        for name, layer, x, y in placements:
            size = (PIN_DEPTH, PIN_WIDTH) if layer == settings["pin_layer"] else (PIN_WIDTH, PIN_DEPTH)
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")
    print(f"Wrote {len(placements)} pins to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
