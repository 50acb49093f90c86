#!/usr/bin/env python3
# Masks that a metal-only change alters

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_wires  # noqa: E402


def layer_shapes(design, lef):
    """Signal wire and via shapes of a layout, counted by layer."""
    layers, vias, macros = lef
    shapes = {}
    for name, net in design.nets.items():
        _, elements = eco_wires.split_net(net["text"])
        for element in elements:
            for layer, box in eco_wires.element_shapes(element, layers, vias, design.units):
                shapes.setdefault(layer, Counter())[box] += 1
    return shapes


def placements(design):
    return {name: value for name, value in design.components.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare the layers of two routed layouts")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lef = eco_wires.read_lef(arguments.lef)
    print(f"reading {arguments.start}", flush=True)
    start = eco_wires.Def(arguments.start)
    print(f"reading {arguments.final}", flush=True)
    final = eco_wires.Def(arguments.final)

    # Cells and their places are the base layers
    moved = [name for name, value in placements(start).items() if final.components.get(name) != value]
    added = [name for name in final.components if name not in start.components]
    special_changed = start_special(start) != start_special(final)

    before = layer_shapes(start, lef)
    after = layer_shapes(final, lef)
    order = [name for name, layer in lef[0].items() if layer["type"] in ("ROUTING", "CUT")]
    lines = ["# layer state shapes_removed shapes_added"]
    changed = []
    for layer in order:
        old = before.get(layer, Counter())
        new = after.get(layer, Counter())
        removed = sum((old - new).values())
        added_shapes = sum((new - old).values())
        state = "changed" if removed or added_shapes else "unchanged"
        if state == "changed":
            changed.append(layer)
        lines.append(f"{layer} {state} {removed} {added_shapes}")
    lines.append(f"# base layers: {len(moved)} cells moved or resized, {len(added)} added; "
                 f"supply wiring {'changed' if special_changed else 'unchanged'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"changed masks: {' '.join(changed) if changed else 'none'}")
    return 1 if moved or added or special_changed else 0


def start_special(design):
    text = "".join(design.lines)
    begin = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", begin)
    return hash(text[begin:end])


if __name__ == "__main__":
    sys.exit(main())
