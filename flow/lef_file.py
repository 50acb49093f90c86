# LEF reader for macro sizes, classes and pin directions


class Master:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.kind = ""
        self.pins = {}
        self.pin_rects = {}

    @property
    def area(self):
        return self.size[0] * self.size[1]

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "INPUT"]


def read_lef(path, masters=None):
    masters = {} if masters is None else masters
    master = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif pin is None and words[0] == "SIZE":
                master.size = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS":
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INOUT"
                master.pin_rects[pin] = []
            elif pin is not None and words[0] == "DIRECTION":
                master.pins[pin] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                master.pin_rects[pin].append((layer, *map(float, words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters
