#!/usr/bin/env python3
# Scan chain table

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_shift import ROOT, Graph, cell_directions, level_netlist, read_netlist

# One capture cycle follows the load of each pattern, and scan_en may change
# at any shift edge (it is timed like the scan inputs), so no cycles are lost
# to its turn.
CAPTURE_CYCLES = 1


def plain(name):
    return name.strip().lstrip("\\")


def trace(graph, start, segments):
    """Flops of one chain from its scan input: (flop, segment, inverted at the flop), the output and parity."""
    net = start
    parity = 0
    flops = []
    wanted = start.replace("scan_in", "scan_out", 1)
    while True:
        targets = graph.follow(net, segments)
        if len(targets) != 1:
            where = ", ".join(f"{t[0][0]}/{t[0][1]}" for t in targets[:4]) or "nothing"
            raise ValueError(f"chain from {start} forks or ends at {net}: reaches {where}")
        (instance, pin), extra = targets[0]
        parity += extra
        if instance == "PORT":
            if pin != wanted:
                raise ValueError(f"chain from {start} ends at {pin}, not {wanted}")
            return flops, pin, parity % 2
        if pin == "SI":
            flops.append((plain(instance), "top", parity % 2))
            parity += 1
            net = graph.outputs.get((instance, "QN"))
        else:
            out_pin, members, inversions = segments[graph.masters[instance]][pin]
            segment = f"{plain(instance)} {pin}"
            flops += [(f"{plain(instance)}/{name}", segment, (parity + inverted) % 2)
                      for name, _, inverted in members]
            parity += inversions
            net = graph.outputs.get((instance, out_pin))
        if net is None:
            raise ValueError(f"chain from {start} stops at {instance}, whose output is open")
        if len(flops) > 200000:
            raise ValueError(f"chain from {start} does not end")


def port_index(name):
    return int(re.search(r"\[(\d+)\]", name)[1])


def release_chains(build, placed, tile_source=None, top_source=None):
    """Tile and array chains of one release folder, each as (scan in, scan out, flops, parity)."""
    directions = cell_directions()
    tile_source = Path(tile_source or level_netlist("qpa_tile", placed, build))
    top_source = Path(top_source or level_netlist("qpa_array", placed, build))
    for source in (tile_source, top_source):
        if not source.exists():
            raise FileNotFoundError(f"no netlist {source}")
    print(f"Tracing {tile_source} and {top_source}", flush=True)

    # Trace the tile chains
    tile = read_netlist(tile_source)["qpa_tile"]
    tile_graph = Graph(tile, directions, {})
    width = tile.widths["scan_in_e"][0] + 1
    tile_chains = []
    for start in [f"scan_in_{side}[{i}]" for side in ("e", "w") for i in range(width)]:
        flops, end, parity = trace(tile_graph, start, {})
        tile_chains.append((start, end, flops, parity))

    # Trace the array chains through every tile
    top = read_netlist(top_source)["qpa_array"]
    top_graph = Graph(top, directions, {"qpa_tile": tile})
    segments = {"qpa_tile": {start: (end, flops, parity) for start, end, flops, parity in tile_chains}}
    array_chains = []
    for index in range(top.widths["scan_in"][0] + 1):
        start = f"scan_in[{index}]"
        flops, end, parity = trace(top_graph, start, segments)
        array_chains.append((start, end, flops, parity))
    return {"tile": tile_chains, "array": array_chains, "netlists": (tile_source, top_source)}


def figures(chains):
    lengths = [len(flops) for _, _, flops, _ in chains["array"]]
    longest = max(lengths)
    mean = sum(lengths) / len(lengths)
    tile = [len(flops) for _, _, flops, _ in chains["tile"]]
    top = [sum(segment == "top" for _, segment, _ in flops) for _, _, flops, _ in chains["array"]]
    return {"tile chains": len(tile), "tile chain flops": f"{min(tile)} to {max(tile)}",
            "array chains": len(lengths), "top flops in array chains": sum(top),
            "top flops per array chain": f"{min(top)} to {max(top)}" if max(top) else "0",
            "longest array chain": longest, "shortest array chain": min(lengths),
            "mean array chain": f"{mean:.1f}", "longest over the mean": f"{100 * (longest / mean - 1):+.1f}%",
            "shift cycles per pattern": longest + CAPTURE_CYCLES}


def tile_passes(flops):
    """Tile chains in the order that a chain passes them, as 'instance pin'."""
    passes = []
    for _, segment, _ in flops:
        if segment != "top" and (not passes or passes[-1] != segment):
            passes.append(segment)
    return passes


def pass_text(passes):
    """A short form of the tile chains passed, such as north_row[0..6] east 2, north_row[6..0] west 2."""
    groups = []
    for segment in passes:
        instance, pin = segment.split()
        match = re.match(r"(\w+_row)\[(\d+)\]", instance)
        side = "east" if "_e[" in pin else "west"
        key = (match[1] if match else instance, side, port_index(pin))
        tile = match[2] if match else "?"
        if groups and groups[-1][0] == key:
            groups[-1][2] = tile
        else:
            groups.append([key, tile, tile])
    return ", ".join(f"{row}[{first}..{last}] {side} {chain}" for (row, side, chain), first, last in groups)


def table(release, chains, beside):
    sources = [f"{path.absolute().parent.resolve().name}/{path.name}" for path in chains["netlists"]]
    lines = [f"Scan chains of release {release}", "",
             f"Traced from the netlists {sources[0]} and {sources[1]}.",
             "Position 1 of a chain is the flop next to its scan input. A chain inverts its data when",
             "the number of inversions along it is odd (each flop drives the next from QN).", ""]

    lines += ["Tile chains (qpa_tile)", "",
              f"{'Scan in':<14}{'Scan out':<15}{'Flops':>6}  Polarity"]
    for start, end, flops, parity in chains["tile"]:
        lines.append(f"{start:<14}{end:<15}{len(flops):>6}  {'inverted' if parity else 'true'}")

    lines += ["", "Array chains (qpa_array)", "",
              f"{'Scan in':<13}{'Scan out':<14}{'Top':>5}{'Tile':>6}{'Flops':>7}  {'Polarity':<10}Tile chains passed"]
    for start, end, flops, parity in chains["array"]:
        top = sum(segment == "top" for _, segment, _ in flops)
        passes = tile_passes(flops)
        lines.append(f"{start:<13}{end:<14}{top:>5}{len(flops) - top:>6}{len(flops):>7}  "
                     f"{'inverted' if parity else 'true':<10}{pass_text(passes) or 'none'}")

    # Figures beside the other release
    ours = figures(chains)
    lines += ["", f"Shift cycles per pattern: the longest chain plus {CAPTURE_CYCLES} capture cycle.",
              "The unload of each pattern overlaps the load of the next, so a test of N patterns",
              "takes N times this figure plus one more unload of the longest chain.", ""]
    if beside:
        other_release, other = beside
        theirs = figures(other)
        lines.append(f"{'Figure':<30}{other_release:>12}{release:>12}")
        for key, value in ours.items():
            lines.append(f"{key:<30}{theirs[key]!s:>12}{value!s:>12}")
    else:
        lines.append(f"{'Figure':<30}{release:>12}")
        for key, value in ours.items():
            lines.append(f"{key:<30}{value!s:>12}")
    return "\n".join(lines) + "\n"


def write_definition(chains, path):
    """Every flop of every array chain, in shift order."""
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "length", "position", "flop", "segment",
                         "inverted_from_scan_in", "inverted_to_scan_out"])
        for start, end, flops, parity in chains["array"]:
            for position, (flop, segment, inverted) in enumerate(flops, 1):
                writer.writerow([port_index(start), start, end, len(flops), position, flop, segment,
                                 inverted, inverted ^ parity])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="release folder, such as build/release-1.3")
    parser.add_argument("--release", help="release name, default from the folder name")
    parser.add_argument("--beside", help="release folder to give the figures of beside, such as build/release-1.2")
    parser.add_argument("--placed", action="store_true", help="trace netlists written from the placed DEFs")
    parser.add_argument("--tile-netlist", help="netlist of the tile, default the level's final one")
    parser.add_argument("--netlist", help="netlist of the array's top, default the level's final one")
    parser.add_argument("--table", help="text table, default BUILD/reports/scan_chains.txt")
    parser.add_argument("--definition", help="CSV of every flop of every array chain")
    parser.add_argument("--longest-over-mean", type=float,
                        help="fail when the longest array chain is more than this many percent over the mean")
    args = parser.parse_args()

    build = Path(args.build).absolute()
    release = args.release or build.name.replace("release-", "")
    failed = False
    try:
        chains = release_chains(build, args.placed, args.tile_netlist, args.netlist)
        beside = None
        if args.beside:
            other = Path(args.beside).absolute()
            beside = (other.name.replace("release-", ""), release_chains(other, args.placed))
        text = table(release, chains, beside)
        output = Path(args.table) if args.table else build / "reports" / "scan_chains.txt"
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
        print(text, end="")
        print(f"Wrote {output}")
        if args.longest_over_mean is not None:
            lengths = [len(flops) for _, _, flops, _ in chains["array"]]
            over = 100 * (max(lengths) * len(lengths) / sum(lengths) - 1)
            ok = over <= args.longest_over_mean
            failed = not ok
            print(f"{'PASS' if ok else 'FAIL'} chain balance: longest array chain {max(lengths)} flops,"
                  f" {over:+.2f}% over the mean of {sum(lengths) / len(lengths):.1f},"
                  f" limit {args.longest_over_mean:g}%")
        if args.definition:
            Path(args.definition).parent.mkdir(parents=True, exist_ok=True)
            write_definition(chains, args.definition)
            count = sum(len(flops) for _, _, flops, _ in chains["array"])
            print(f"Wrote {count} flops of {len(chains['array'])} chains to {args.definition}")
    except Exception as error:
        print(f"FAIL chain table: {error}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
