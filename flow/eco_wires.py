#!/usr/bin/env python3
# Wires of a metal-only change

import argparse
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


# LEF

def read_lef(paths):
    """Layer widths and kinds, via shapes and macro pin shapes, in microns."""
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layer = {"type": None, "width": None}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        layer["type"] = inner[1]
                    elif inner[:1] == ["WIDTH"] and layer["width"] is None:
                        layer["width"] = float(inner[1])
                    index += 1
                layers[name] = layer
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                    index += 1
                vias[name] = shapes
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": (0.0, 0.0), "pins": {}}
                pin = None
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        macro["pins"][pin] = []
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin is not None:
                        values = [value for value in inner[1:] if value != "MASK"]
                        if inner[1] == "MASK":
                            values = inner[3:7]
                        macro["pins"][pin].append((layer, tuple(float(value) for value in values[:4])))
                    elif inner[:1] == ["POLYGON"] and pin is not None:
                        values = [float(value) for value in inner[1:]]
                        xs, ys = values[0::2], values[1::2]
                        macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif inner[:2] == ["END", pin]:
                        pin = None
                    index += 1
                macros[name] = macro
            index += 1
    return layers, vias, macros


def place(box, origin, orientation, size):
    """A macro-relative box placed as DEF places the macro (origin at the lower left after the turn)."""
    x1, y1, x2, y2 = box
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orientation == "N":
            corners.append((x, y))
        elif orientation == "S":
            corners.append((width - x, height - y))
        elif orientation == "FN":
            corners.append((width - x, y))
        elif orientation == "FS":
            corners.append((x, height - y))
        elif orientation == "W":
            corners.append((height - y, x))
        elif orientation == "E":
            corners.append((y, width - x))
        elif orientation == "FW":
            corners.append((y, x))
        elif orientation == "FE":
            corners.append((height - y, width - x))
        else:
            raise ValueError(f"unknown orientation {orientation}")
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# DEF

class Def:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.units = 1000
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.nets_begin = self.nets_end = None
        section = None
        index = 0
        pin_text = []
        while index < len(self.lines):
            line = self.lines[index]
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(stripped.split()[3])
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                if section == "NETS":
                    self.nets_begin = index
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                if section == "NETS":
                    self.nets_end = index
                if section == "PINS" and pin_text:
                    self.read_pin(" ".join(pin_text))
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    self.components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "PINS":
                if stripped.startswith("- ") and pin_text:
                    self.read_pin(" ".join(pin_text))
                    pin_text = []
                pin_text.append(stripped)
            elif section == "NETS" and stripped.startswith("- "):
                start = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                text = "".join(self.lines[start:index + 1])
                name = stripped.split()[1]
                self.nets[name] = {"start": start, "end": index, "text": text}
            index += 1

    def read_pin(self, text):
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if net and layer and placed:
            self.pins[name] = {"net": net[1], "layer": layer[1], "box": tuple(int(layer[i]) for i in range(2, 6)),
                               "origin": (int(placed[1]), int(placed[2])), "orient": placed[3]}


def split_net(text):
    """Header (name and connections, up to the routing) and routing elements of a net's text."""
    body = text.strip()
    if body.endswith(";"):
        body = body[:-1]
    match = re.search(r"\+ ROUTED ", body)
    if not match:
        return body, []
    head = body[:match.start()]
    routing = body[match.end():]
    elements = [part.strip() for part in re.split(r"\sNEW\s", " " + routing) if part.strip()]
    return head, elements


def connections(head):
    return re.findall(r"\( (\S+) (\S+) \)", head)


def element_shapes(element, layers, vias, units):
    """Boxes of one routing element, in database units, by layer."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    if tokens[position] == "TAPER":
        position += 1
    points = []
    shapes = []
    via = None
    patch = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            if patch is not None:
                patch = tuple(int(value) for value in values)
                continue
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
        elif token == "RECT":
            patch = ()
            position += 1
        elif token == "TAPER" or token == "MASK":
            position += 2 if token == "MASK" else 1
        else:
            via = token
            position += 1
    width = round(layers[layer]["width"] * units) if layers.get(layer, {}).get("width") else 0
    half = width // 2
    if patch:
        x, y = points[0][:2]
        shapes.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
    elif len(points) >= 2:
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            first = half if e1 is None else e1
            last = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1 - first, y2 + last) if y1 <= y2 else (y2 - last, y1 + first)
                shapes.append((layer, (x1 - half, low, x1 + half, high)))
            else:
                low, high = (x1 - first, x2 + last) if x1 <= x2 else (x2 - last, x1 + first)
                shapes.append((layer, (low, y1 - half, high, y1 + half)))
    if via:
        if via not in vias:
            raise KeyError(f"via {via} is not in the LEF")
        x, y = points[-1][:2]
        for via_layer, box in vias[via]:
            shapes.append((via_layer, (x + round(box[0] * units), y + round(box[1] * units),
                                       x + round(box[2] * units), y + round(box[3] * units))))
    return shapes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Wiring:
    """A net's routing elements and the pins that they join."""

    def __init__(self, def_file, lef, name, head, elements):
        self.name = name
        self.head = head
        self.elements = elements
        layers, vias, macros = lef
        self.shapes = [element_shapes(element, layers, vias, def_file.units) for element in elements]
        self.pins = {}
        for instance, pin in connections(head):
            self.pins[(instance, pin)] = pin_shapes(def_file, macros, instance, pin)

    def graph(self, kept):
        edges = defaultdict(set)
        index = sorted(kept)
        by_layer = defaultdict(list)
        for element in index:
            for layer, box in self.shapes[element]:
                by_layer[layer].append((box, element))
        for layer, items in by_layer.items():
            items.sort()
            for position, (box, element) in enumerate(items):
                for other_box, other in items[position + 1:]:
                    if other_box[0] > box[2]:
                        break
                    if other != element and touch(box, other_box):
                        edges[element].add(other)
                        edges[other].add(element)
        return edges

    def open_via(self, element, neighbours):
        """A via whose top or bottom metal meets nothing but its own stack is a dangling end."""
        metals = [layer for layer, box in self.shapes[element] if not layer.startswith("V")]
        if len(metals) < 2:
            return False
        for metal in metals:
            boxes = [box for layer, box in self.shapes[element] if layer == metal]
            met = any(layer == metal and touch(box, other_box)
                      for other in neighbours for layer, other_box in self.shapes[other] for box in boxes)
            if not met:
                return True
        return False

    def touching(self, element, pin_boxes):
        return any(layer == pin_layer and touch(box, pin_box)
                   for layer, box in self.shapes[element] for pin_layer, pin_box in pin_boxes)

    def trim(self, removed_boxes):
        """Drop the elements on removed pins, and what no pin reaches any more."""
        return self.trim_from(set(range(len(self.elements))), removed_boxes, prune=False)

    def trim_from(self, kept, removed_boxes, prune=True):
        kept = set(kept)
        edges = self.graph(kept)
        current = [boxes for boxes in self.pins.values()]
        # Elements on a removed pin would short it to its new net, so they go
        # whatever they join. The wire behind them stays as a dangling end, which
        # keeps its area, and only pieces cut off from every pin go too.
        dropped = [element for element in kept if self.touching(element, removed_boxes)]
        queue = []
        for element in dropped:
            kept.discard(element)
            queue.extend(edges[element])
        if not prune:
            pinned = set()
            stack = [element for element in kept
                     if any(self.touching(element, boxes) for boxes in self.pins.values())]
            pinned.update(stack)
            while stack:
                element = stack.pop()
                for other in edges[element]:
                    if other in kept and other not in pinned:
                        pinned.add(other)
                        stack.append(other)
            floating = kept - pinned
            return pinned, dropped + sorted(floating)
        while queue:
            element = queue.pop()
            if element not in kept:
                continue
            if any(self.touching(element, boxes) for boxes in current):
                continue
            neighbours = [other for other in edges[element] if other in kept]
            if len(neighbours) > 1 and not self.open_via(element, neighbours):
                continue
            kept.discard(element)
            dropped.append(element)
            queue.extend(neighbours)
        return kept, dropped

    def components(self, kept):
        """Groups of pins joined by the kept elements, through wires and pins alike."""
        edges = self.graph(kept)
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            parent[find(first)] = find(second)

        for element in kept:
            find(("element", element))
            for other in edges[element]:
                if other in kept:
                    join(("element", element), ("element", other))
        for pin, boxes in self.pins.items():
            find(("pin", pin))
            for element in kept:
                if self.touching(element, boxes):
                    join(("pin", pin), ("element", element))
        groups = defaultdict(set)
        for pin in self.pins:
            groups[find(("pin", pin))].add(pin)
        return groups


def pin_shapes(def_file, macros, instance, pin):
    if instance == "PIN":
        data = def_file.pins.get(pin)
        if data is None:
            return []
        box = data["box"]
        x, y = data["origin"]
        return [(data["layer"], (x + box[0], y + box[1], x + box[2], y + box[3]))]
    master, x, y, orientation = def_file.components[instance]
    macro = macros[master]
    units = def_file.units
    size = macro["size"]
    shapes = []
    for layer, box in macro["pins"].get(pin, []):
        placed = place(box, (x / units, y / units), orientation, size)
        shapes.append((layer, tuple(round(value * units) for value in placed)))
    return shapes


def centre(boxes):
    xs = [(box[0] + box[2]) / 2 for layer, box in boxes]
    ys = [(box[1] + box[3]) / 2 for layer, box in boxes]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def write_net(head, elements):
    if not elements:
        return head.rstrip() + " ;\n"
    text = head.rstrip() + "\n      + ROUTED " + elements[0] + "\n"
    for element in elements[1:]:
        text += "      NEW " + element + "\n"
    return text.rstrip("\n") + " ;\n"


def replace_connections(head, keep):
    """The net's header with only the given connections."""
    first = head.index("(") if "(" in head else len(head)
    name_part = head[:first].rstrip()
    rest = re.sub(r"\( \S+ \S+ \)", "", head[first:]).strip()
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in keep)
    return f"{name_part} {pins} {rest}".rstrip()


# Steps

def prepare(arguments):
    """Trim the touched nets, and write the routing task of the new connections."""
    lef = read_lef(arguments.lef)
    start = Def(arguments.start)
    edited = Def(arguments.edited)
    plan = json.loads(Path(arguments.plan).read_text())
    touched = set(plan["nets_touched"]) | set(plan["nets_added"])
    names = {name.replace("\\", ""): name for name in edited.nets}
    print(f"{len(touched)} nets touched by the plan; {len(edited.nets)} nets in the edited layout", flush=True)

    trimmed_text = {}
    scratch_text = {}
    stubs = []
    report = []
    for plain in sorted(touched):
        name = names.get(plain.replace("\\", ""))
        if name is None:
            raise KeyError(f"net {plain} of the plan is not in {arguments.edited}")
        head, elements = split_net(edited.nets[name]["text"])
        wiring = Wiring(edited, lef, name, head, elements)
        old_pins = set()
        if name in start.nets:
            old_pins = set(connections(split_net(start.nets[name]["text"])[0]))
        removed = old_pins - set(wiring.pins)
        removed_boxes = [shape for instance, pin in removed for shape in pin_shapes(start, lef[2], instance, pin)]
        kept, dropped = wiring.trim(removed_boxes) if removed_boxes else (set(range(len(elements))), [])
        if removed and re.fullmatch(arguments.reroute, name):
            # A spare group's tie wire runs over the taken spares' pins, so it is
            # routed again whole, on free layers
            dropped = sorted(range(len(elements)))
            kept = set()
        groups = wiring.components(kept)
        # The group with the most old pins stays; every other pin is joined to it
        main = None
        for key, pins in groups.items():
            score = len(pins & old_pins)
            if score and (main is None or score > main[0]):
                main = (score, key)
        unjoined = set(wiring.pins)
        if main is not None:
            unjoined -= groups[main[1]]
        lost = [pin for pin in unjoined if pin in old_pins]
        if lost:
            print(f"  {name}: old pins {' '.join(i + '/' + p for i, p in lost)} lost their wire with a removed pin")
        # A via that stood on a removed pin leaves its upper metal behind as a
        # patch, so that the wire above keeps its shape and no new line end or
        # small piece appears
        patches = []
        if kept and not re.fullmatch(arguments.reroute, name):
            for index in dropped:
                patch = via_top_patch(elements[index], lef, edited.units, removed_boxes)
                if patch:
                    patches.append(patch)
        kept_elements = [elements[index] for index in sorted(kept)] + patches
        trimmed_text[name] = write_net(head, kept_elements)
        layers_dropped = sorted({elements[index].split()[0] for index in dropped})
        entry = {"net": name, "elements": len(elements), "dropped": len(dropped), "layers_dropped": layers_dropped,
                 "pins_cut_off": sorted(f"{i}/{p}" for i, p in lost),
                 "pins_removed": sorted(f"{i}/{p}" for i, p in removed),
                 "pins_added": sorted(f"{i}/{p}" for i, p in unjoined), "anchor": None}
        if unjoined and kept_elements and main is not None:
            # Route the new pins to the nearest joined pin, whose wire is left out
            # of the routing task so that the new wire can land on it
            targets = [pin for pin in wiring.pins if pin in unjoined]
            spot = centre([shape for pin in targets for shape in wiring.pins[pin]])
            joined = [pin for pin in groups[main[1]] if wiring.pins[pin] and pin[0] != "PIN"]
            joined.sort(key=lambda pin: math.dist(spot, centre(wiring.pins[pin])))
            # The anchor's own branch is left out of the task back to the
            # junction, so that the router reaches the anchor as it did first.
            # The nearest pin whose wire leaves it clear is taken, because a
            # wire that runs on over a pin shuts in its access points.
            candidates = []
            for anchor in joined:
                anchor_boxes = wiring.pins[anchor]
                others = {pin: boxes for pin, boxes in wiring.pins.items() if pin != anchor}
                branch = Wiring.__new__(Wiring)
                branch.shapes = wiring.shapes
                branch.elements = wiring.elements
                branch.pins = others
                scratch_kept, _ = branch.trim_from(kept, anchor_boxes)
                margin = round(arguments.anchor_clearance * edited.units)
                near = [(layer, (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
                        for layer, box in anchor_boxes]
                near += [(upper, box) for layer, box in near for lower, upper in (("M1", "M2"), ("M1", "V1"))
                         if layer == lower]
                clear = not any(wiring.touching(index, near) for index in scratch_kept)
                candidates.append((not clear, len(candidates), anchor, scratch_kept))
            candidates.sort(key=lambda item: item[:2])
            if candidates[0][0]:
                print(f"  {name}: no pin of the net is clear of its own wire; the nearest is taken")
            stub = f"eco_stub_{len(stubs)}"
            options = []
            for _, _, anchor, scratch_kept in candidates[:arguments.anchors]:
                scratch_elements = [elements[index] for index in sorted(scratch_kept)] + patches
                keep = [pin for pin in connections(head) if pin not in set(targets) | {anchor}]
                options.append({
                    "anchor": f"{anchor[0]}/{anchor[1]}",
                    "pins": [list(pin) for pin in targets + [anchor]],
                    "box": bounding_box([shape for pin in targets + [anchor] for shape in wiring.pins[pin]]
                                        + [shape for index in sorted(kept - scratch_kept)
                                           for shape in wiring.shapes[index]]),
                    "net_text": write_net(replace_connections(head, keep), scratch_elements),
                    "stub_text": write_net(f"    - {stub} " + " ".join(f"( {i} {p} )" for i, p in targets + [anchor])
                                           + " + USE SIGNAL", []),
                    "branch": [elements[index] for index in sorted(kept - scratch_kept)]})
            stubs.append({"stub": stub, "net": name, "options": options[1:], **options[0]})
            scratch_text[name] = options[0]["net_text"]
            scratch_text[stub] = options[0]["stub_text"]
            entry["anchor"] = options[0]["anchor"]
        elif unjoined or (removed and not kept_elements and len(wiring.pins) > 1):
            # A net without wire is routed whole
            unjoined = set(wiring.pins)
            entry["pins_added"] = sorted(f"{i}/{p}" for i, p in unjoined)
            scratch_text[name] = write_net(head, [])
            stubs.append({"stub": name, "net": name, "pins": [list(pin) for pin in wiring.pins], "whole": True,
                          "box": bounding_box([shape for boxes in wiring.pins.values() for shape in boxes])})
        else:
            scratch_text[name] = trimmed_text[name]
        report.append(entry)
        print(f"  {name}: {len(elements)} elements, {len(dropped)} dropped, "
              f"{len(unjoined)} pins to join" + (f" to {entry['anchor']}" if entry["anchor"] else ""))

    write_def(edited, trimmed_text, {}, arguments.trimmed)
    write_def(edited, scratch_text, {stub["stub"]: scratch_text[stub["stub"]] for stub in stubs
                                     if not stub.get("whole")}, arguments.scratch)
    Path(arguments.task).write_text(json.dumps({"stubs": stubs, "nets": report}, indent=1) + "\n")
    print(f"wrote {arguments.trimmed}, {arguments.scratch} and {arguments.task}: "
          f"{len(stubs)} connections to route")
    return 0


def write_def(design, replaced, added, path, blockages=(), special_pins_last=False):
    with open(path, "w") as out:
        index = 0
        if special_pins_last:
            pins_begin = next(number for number, line in enumerate(design.lines) if line.startswith("PINS "))
            pins_end = next(number for number, line in enumerate(design.lines) if line.startswith("END PINS"))
            entries = []
            for number in range(pins_begin + 1, pins_end):
                if design.lines[number].lstrip().startswith("- "):
                    entries.append([])
                entries[-1].append(design.lines[number])
            # The database that reads the file keeps the pins in its order, so the
            # supply pins go last, where the routed start had them
            ordered = [entry for entry in entries if "+ SPECIAL" not in entry[0]] + \
                [entry for entry in entries if "+ SPECIAL" in entry[0]]
        special = next((number for number, line in enumerate(design.lines) if line.startswith("SPECIALNETS ")), None)
        by_start = {net["start"]: (name, net["end"]) for name, net in design.nets.items() if name in replaced}
        while index < len(design.lines):
            line = design.lines[index]
            if special_pins_last and index == pins_begin:
                out.write(line)
                for entry in ordered:
                    out.write("".join(entry))
                index = pins_end
                continue
            if index == special and blockages:
                out.write(f"BLOCKAGES {len(blockages)} ;\n")
                for layer, box in blockages:
                    out.write(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;\n")
                out.write("END BLOCKAGES\n")
            if index == design.nets_begin:
                count = len(design.nets) + len(added)
                out.write(f"NETS {count} ;\n")
                index += 1
                continue
            if index == design.nets_end:
                for text in added.values():
                    out.write(text)
            if index in by_start:
                name, end = by_start[index]
                out.write(replaced[name])
                index = end + 1
                continue
            out.write(line)
            index += 1


def via_top_patch(element, lef, units, removed_boxes):
    """The upper metal of a via element as a patch, when it clears the removed pins."""
    layers, vias, macros = lef
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    names = [token for token in tokens if token in vias]
    if not names or "RECT" in tokens:
        return None
    numbers = [token for token in tokens if re.fullmatch(r"-?\d+", token)]
    x, y = int(numbers[-2]), int(numbers[-1])
    metals = [layer for layer, box in vias[names[0]] if layers[layer]["type"] == "ROUTING"]
    top = max(metals, key=lambda layer: list(layers).index(layer))
    boxes = [box for layer, box in vias[names[0]] if layer == top]
    box = tuple(round(value * units) for value in boxes[0])
    placed = (x + box[0], y + box[1], x + box[2], y + box[3])
    if any(layer == top and touch(placed, other) for layer, other in removed_boxes):
        return None
    return f"{top} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


def bounding_box(shapes):
    boxes = [box for layer, box in shapes]
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def batches(stubs, margin):
    """Stubs in groups whose boxes lie apart, so that each group routes in one pass."""
    groups = []
    for stub in stubs:
        box = stub["box"]
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        for group in groups:
            if all(not touch(grown, other["box"]) and other["net"] != stub["net"] for other in group):
                group.append(stub)
                break
        else:
            groups.append([stub])
    return groups


def route(arguments):
    """Route the new connections, pass by pass, and splice them into the trimmed layout."""
    lef = read_lef(arguments.lef)
    base = Def(arguments.trimmed)
    task = json.loads(Path(arguments.task).read_text())
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    current = {}
    # Connections whose anchor left a rule violation in an earlier round go to
    # their next anchor
    # The first time, the new wire keeps its cuts clear of the old branch's; each
    # later time the connection moves to the next anchor.
    rounds = defaultdict(int)
    if arguments.avoid and Path(arguments.avoid).exists():
        for name in Path(arguments.avoid).read_text().split():
            rounds[name] += 1
    avoid = set(rounds)
    for stub in task["stubs"]:
        if stub["net"] not in avoid or stub.get("whole"):
            continue
        for _ in range(rounds[stub["net"]] - 1):
            if stub.get("options"):
                stub.update(stub["options"].pop(0))
        print(f"  {stub['net']}: its new wire crowded the old one in {rounds[stub['net']]} rounds; it is joined "
              f"at {stub['anchor']} with its cuts clear of the old branch's")
    whole = [stub for stub in task["stubs"] if stub.get("whole")]
    anchored = [stub for stub in task["stubs"] if not stub.get("whole")]
    margin = round(arguments.batch_margin * base.units)
    spacing = round(arguments.conflict_spacing * base.units)
    # Every connection is routed in a first pass. A new wire that comes near the
    # branch that another net's anchor left out of the task would touch that
    # branch once it is back, so such connections are routed again in later
    # passes, apart, with every other wire held.
    passes = [whole + anchored]
    print(f"{len(whole)} nets routed whole and {len(anchored)} connections to old wires", flush=True)
    number = -1
    while number + 1 < len(passes):
        number += 1
        group = passes[number]
        replaced = dict(current)
        added = {}
        for stub in group:
            if not stub.get("whole"):
                replaced[stub["net"]] = rejoin(stub["net_text"], current.get(stub["net"]), base)
                added[stub["stub"]] = stub["stub_text"]
        task_def = work / f"pass_{number}.def"
        routed_def = work / f"pass_{number}_routed.def"
        # Keep the pins of later passes free, so that no wire of this pass runs
        # over them and shuts in their access points
        later = [tuple(pin) for other in passes[number + 1:] for stub in other for pin in stub["pins"]]
        # The pins of connections routed again stay free in every pass before theirs
        blocked = []
        # Keep new cuts clear of the cuts of a crowded anchor's own branch, which
        # comes back once the new wire is spliced in
        clearance = round(arguments.cut_clearance * base.units)
        for stub in group:
            if stub["net"] in avoid and not stub.get("whole"):
                for element in stub["branch"]:
                    for layer, box in element_shapes(element, lef[0], lef[1], base.units):
                        if lef[0].get(layer, {}).get("type") == "CUT":
                            blocked.append((layer, (box[0] - clearance, box[1] - clearance,
                                                    box[2] + clearance, box[3] + clearance)))
        for instance, pin in later:
            for layer, box in pin_shapes(base, lef[2], instance, pin):
                if layer == "M1":
                    blocked += [("M2", box), ("V1", box)]
        write_def(base, replaced, added, task_def, blocked)
        nets_file = work / f"pass_{number}.nets"
        nets_file.write_text("\n".join(stub["stub"] for stub in group) + "\n")
        line = arguments.router.format(task=task_def, routed=routed_def, log=work / f"pass_{number}.log",
                                       nets=nets_file)
        result = subprocess.run(line, shell=True)
        if result.returncode != 0:
            print(f"routing pass {number} failed; see {work / f'pass_{number}.log'}")
            return 1
        routed = Def(routed_def)
        if number == 0:
            branches = [(stub["net"], shape) for stub in anchored for element in stub["branch"]
                        for shape in element_shapes(element, lef[0], lef[1], base.units)]
            again = []
            for stub in group:
                _, new_elements = split_net(routed.nets[stub["stub"]]["text"]) \
                    if stub["stub"] in routed.nets else (None, [])
                if not new_elements:
                    again.append(stub)
                    continue
                shapes = [shape for element in new_elements
                          for shape in element_shapes(element, lef[0], lef[1], base.units)]
                if any(net != stub["net"] and layer == other_layer
                       and touch((box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing), other)
                       for layer, box in shapes for net, (other_layer, other) in branches):
                    again.append(stub)
            group = [stub for stub in group if stub not in again]
            passes += batches(again, margin)
            print(f"  pass 0: {len(group)} connections kept, {len(again)} come near another net's anchor "
                  f"or were left unrouted, and are routed again in {len(passes) - 1} passes", flush=True)
        for stub in group:
            name = stub["stub"]
            if name not in routed.nets:
                raise KeyError(f"pass {number} lacks {name}")
            _, new_elements = split_net(routed.nets[name]["text"])
            if not new_elements:
                print(f"{name} was not routed")
                return 1
            net = stub["net"]
            head, elements = split_net(current.get(net, base.nets[net]["text"]))
            # A new via that stands exactly where the net has one already is left
            # out; the new wire still ends on the same point, where extraction
            # joins it to the old wire. Every other new via stays, because
            # extraction joins a new wire to the net only at shared points and
            # pins, and a new wire that crowds the old one is routed again in a
            # later round instead.
            if not stub.get("whole"):
                old_vias = {element.split(")")[0] + ")" + " " + element.split()[-1]
                            for element in elements if element.split()[-1].startswith("VIA")}
                kept_new = []
                for element in new_elements:
                    key = element.split(")")[0] + ")" + " " + element.split()[-1]
                    if element.split()[-1].startswith("VIA") and key in old_vias:
                        continue
                    kept_new.append(element)
                stub["vias_left_out"] = len(new_elements) - len(kept_new)
                new_elements = kept_new
            current[net] = write_net(head, elements + new_elements)
            stub["elements_added"] = len(new_elements)
            stub["layers_added"] = sorted({element.split()[0] for element in new_elements}
                                          | {via_layer for element in new_elements for via_layer in via_cuts(element, lef)})
        print(f"  pass {number}: {', '.join(stub['net'] for stub in group)}", flush=True)
        violations = re.findall(r"Number of violations = (\d+)", Path(work / f"pass_{number}.log").read_text())
        if violations and int(violations[-1]) > 0:
            print(f"  pass {number} left {violations[-1]} router violations")

    # Every pin of every touched net must be joined by its wire
    for stub in task["stubs"]:
        net = stub["net"]
        head, elements = split_net(current[net])
        wiring = Wiring(base, lef, net, head, elements)
        groups = wiring.components(set(range(len(elements))))
        if len(groups) != 1:
            pieces = "; ".join(" ".join(f"{i}/{p}" for i, p in sorted(pins)) for pins in groups.values())
            print(f"net {net} is in {len(groups)} pieces after the splice: {pieces}")
            return 1
    write_def(base, current, {}, arguments.output, special_pins_last=True)
    Path(arguments.task).write_text(json.dumps(task, indent=1) + "\n")
    print(f"wrote {arguments.output}")
    return 0


def rejoin(net_text, current_text, base):
    """The task's text of an anchored net, with the wires that earlier passes added."""
    if current_text is None:
        return net_text
    head, elements = split_net(net_text)
    _, now = split_net(current_text)
    _, start = split_net(base.nets[head.split()[1]]["text"])
    extra = [element for element in now if element not in start]
    return write_net(head, elements + extra)


def via_cuts(element, lef):
    layers, vias, macros = lef
    tokens = element.split()
    return [layer for token in tokens if token in vias for layer, box in vias[token] if layers[layer]["type"] == "CUT"]


def violations(arguments):
    """Nets of the routing task that a rule check finds violations on by themselves."""
    task = json.loads(Path(arguments.task).read_text())
    anchored = {stub["net"] for stub in task["stubs"] if not stub.get("whole")}
    nets = set()
    for match in re.finditer(r"srcs:((?: net:\S+)+)", Path(arguments.report).read_text()):
        names = [name[4:] for name in match[1].split()]
        nets.update(name for name in names if name in anchored)
    earlier = Path(arguments.output).read_text() if Path(arguments.output).exists() else ""
    Path(arguments.output).write_text(earlier + "".join(f"{name}\n" for name in sorted(nets)))
    print(f"{len(nets)} anchored nets with rule violations: {' '.join(sorted(nets))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trim, route and splice the wires of a metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--start", required=True, help="routed DEF before the change")
    first.add_argument("--edited", required=True, help="DEF with the new connections and the old wires")
    first.add_argument("--plan", required=True)
    first.add_argument("--trimmed", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--task", required=True)
    first.add_argument("--anchors", type=int, default=4, help="anchor pins tried for each new connection")
    first.add_argument("--anchor-clearance", type=float, default=0.1,
                       help="um around an anchor pin that its own remaining wire must keep clear")
    first.add_argument("--reroute", default=r"spare_g\d+_tie",
                       help="nets that are routed again whole when they lose a pin")
    second = commands.add_parser("route")
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--trimmed", required=True)
    second.add_argument("--task", required=True)
    second.add_argument("--router", required=True,
                        help="command that routes the nets listed in {nets} of {task} into {routed}, logging to {log}")
    second.add_argument("--work", required=True)
    second.add_argument("--batch-margin", type=float, default=5.0,
                        help="um between the connections that one pass routes")
    second.add_argument("--avoid", help="file of nets whose anchors left rule violations in an earlier round")
    second.add_argument("--cut-clearance", type=float, default=0.036,
                        help="um that new cuts keep from the cuts of a crowded anchor's branch")
    second.add_argument("--conflict-spacing", type=float, default=0.05,
                        help="um that a wire of the first pass must keep from another net's left-out branch")
    second.add_argument("--output", required=True)
    third = commands.add_parser("violations")
    third.add_argument("--task", required=True)
    third.add_argument("--report", required=True, help="rule check report of the spliced layout")
    third.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "violations":
        return violations(arguments)
    return prepare(arguments) if arguments.command == "prepare" else route(arguments)


if __name__ == "__main__":
    sys.exit(main())
