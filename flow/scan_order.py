#!/usr/bin/env python3
# Scan chain order by location

import argparse
import sys


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            flops.append((name, float(x), float(y)))
    return flops


def read_ports(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            scan_in, in_x, in_y, scan_out, out_x, out_y = line.split()
            chains.append({"in": scan_in, "in_xy": (float(in_x), float(in_y)),
                           "out": scan_out, "out_xy": (float(out_x), float(out_y))})
    return chains


def serpentine(flops, start_x, end_x, start_y, strip):
    """Strips across x from the start side to the end side, alternating in y."""
    if not flops:
        return []
    east = end_x >= start_x
    x0 = min(f[1] for f in flops)
    x1 = max(f[1] for f in flops)
    count = max(1, round((x1 - x0) / strip))
    width = (x1 - x0) / count if x1 > x0 else 1.0
    strips = [[] for _ in range(count)]
    for flop in flops:
        index = min(count - 1, int((flop[1] - x0) / width))
        strips[index].append(flop)
    if not east:
        strips.reverse()
    middle = sum(f[2] for f in flops) / len(flops)
    upward = start_y <= middle
    ordered = []
    for members in strips:
        if not members:
            continue
        members.sort(key=lambda f: f[2], reverse=not upward)
        ordered.extend(members)
        upward = not upward
    return ordered


def order_chain(flops, chain, strip):
    in_x, in_y = chain["in_xy"]
    out_x, out_y = chain["out_xy"]
    if not flops:
        return []
    spread = max(f[1] for f in flops) - min(f[1] for f in flops)

    # Ports on opposite edges: one pass across
    if abs(out_x - in_x) > spread / 2:
        return serpentine(flops, in_x, out_x, in_y, strip)

    # Ports on one edge: out along the half nearer the input, back along the other
    by_y = sorted(flops, key=lambda f: f[2])
    half = len(by_y) // 2
    low, high = by_y[:half], by_y[half:]
    outward, back = (low, high) if in_y <= out_y else (high, low)
    far_x = max(f[1] for f in flops) if in_x <= min(f[1] for f in flops) else min(f[1] for f in flops)
    return (serpentine(outward, in_x, far_x, in_y, strip)
            + serpentine(back, far_x, out_x, out_y, strip))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--strip", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    chains = read_ports(args.ports)
    print(f"Ordering {len(flops)} scan flops into {len(chains)} chains")

    # Bands of equal count, one for each chain, in the order of the chains' ports
    chains.sort(key=lambda c: (c["in_xy"][1] + c["out_xy"][1]) / 2)
    flops.sort(key=lambda f: (f[2], f[1]))
    bounds = [round(i * len(flops) / len(chains)) for i in range(len(chains) + 1)]

    with open(args.output, "w") as handle:
        for index, chain in enumerate(chains):
            members = order_chain(flops[bounds[index]:bounds[index + 1]], chain, args.strip)
            length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(members, members[1:]))
            print(f"  {chain['in']} to {chain['out']}: {len(members)} flops, {length:.0f} um")
            handle.write(f"chain {chain['in']} {chain['out']} {len(members)}\n")
            for name, _, _ in members:
                handle.write(name + "\n")
    print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
