# DEF reader for the flow's own checks

import re


class Def:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}

    def um(self, value):
        return int(value) / self.units


def statements(path):
    """Yield DEF statements as word lists, split at ';'."""
    words = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            if line.lstrip().startswith("END"):
                if words:
                    yield words
                words = []
                yield line.split()
                continue
            for word in line.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


def read_def(path):
    design = Def()
    section = None
    for words in statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                points = [(design.um(words[i + 1]), design.um(words[i + 2]))
                          for i in range(1, len(words), 4) if words[i] == "("]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(read_row(design, words))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, words)
        elif section == "PINS":
            read_pin(design, words)
        elif section == "NETS":
            read_net(design, words)
        elif section == "SPECIALNETS":
            read_special_net(design, words)
    return design


def read_row(design, words):
    x, y = design.um(words[3]), design.um(words[4])
    count_x = int(words[7]) if len(words) > 7 else 1
    count_y = int(words[9]) if len(words) > 9 else 1
    step_x = design.um(words[11]) if len(words) > 11 else 0.0
    return {"name": words[1], "site": words[2], "x": x, "y": y,
            "orient": words[5], "count_x": count_x, "count_y": count_y, "step_x": step_x}


def read_component(design, words):
    component = {"name": words[1], "master": words[2], "status": None,
                 "x": None, "y": None, "orient": None, "halo": None}
    i = 3
    while i < len(words):
        if words[i] == "+" and words[i + 1] in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = words[i + 1]
            component["x"] = design.um(words[i + 3])
            component["y"] = design.um(words[i + 4])
            component["orient"] = words[i + 6]
            i += 7
        elif words[i] == "+" and words[i + 1] == "HALO":
            j = i + 2
            if words[j] == "SOFT":
                j += 1
            component["halo"] = tuple(design.um(v) for v in words[j:j + 4])
            i = j + 4
        else:
            i += 1
    design.components[words[1]] = component


def read_pin(design, words):
    pin = {"name": words[1], "net": None, "direction": None, "use": None,
           "layer": None, "rect": None, "x": None, "y": None, "orient": None, "status": None}
    i = 2
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key == "NET":
                pin["net"] = words[i + 2]
            elif key == "DIRECTION":
                pin["direction"] = words[i + 2]
            elif key == "USE":
                pin["use"] = words[i + 2]
            elif key == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 2]
                numbers = [w for w in words[i + 3:i + 13] if re.fullmatch(r"-?\d+", w)]
                pin["rect"] = tuple(design.um(v) for v in numbers[:4])
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["status"] = key
                pin["x"] = design.um(words[i + 3])
                pin["y"] = design.um(words[i + 4])
                pin["orient"] = words[i + 6]
        i += 1
    design.pins[words[1]] = pin


def read_net(design, words):
    connections = []
    i = 2
    while i < len(words) and words[i] != "+":
        if words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        else:
            i += 1
    design.nets[words[1]] = connections


def read_special_net(design, words):
    layers = design.special_layers.setdefault(words[1], set())
    for i, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words):
            layers.add(words[i + 1])


def pin_center(pin):
    """Centre of a placed pin's first shape, in microns."""
    x0, y0, x1, y1 = pin["rect"]
    x, y = pin["x"], pin["y"]
    orient = pin["orient"]
    if orient in ("N", "FN"):
        return x + (x0 + x1) / 2, y + (y0 + y1) / 2
    if orient in ("S", "FS"):
        return x - (x0 + x1) / 2, y - (y0 + y1) / 2
    if orient in ("W", "FW"):
        return x - (y0 + y1) / 2, y + (x0 + x1) / 2
    return x + (y0 + y1) / 2, y - (x0 + x1) / 2
