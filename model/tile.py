# Element tile at the microcode level

from collections import namedtuple

from . import binary128 as fp

REGISTERS = 8
ADD_LATENCY = 7
SEED_LATENCY = 2
MULTIPLY_LATENCY = 11
MULTIPLY_INTERVAL = 8
CLOSING_WORDS = 12

OP_NONE = 0
OP_ADD = 1
OP_SUB = 2
OP_MOVE = 3
OP_NAMES = {"none": OP_NONE, "add": OP_ADD, "sub": OP_SUB, "move": OP_MOVE}

# Name, lowest bit and width of each microcode field
FIELDS = (
    ("op0", 0, 2),
    ("a_bc", 2, 1),
    ("b_bc", 3, 1),
    ("ra", 4, 3),
    ("rb", 7, 3),
    ("wd0", 10, 3),
    ("mul", 13, 1),
    ("seed", 14, 1),
    ("c_bc", 15, 1),
    ("rc", 16, 3),
    ("wd1", 19, 3),
    ("rload", 22, 1),
    ("elem_en", 23, 1),
    ("elem", 24, 4),
    ("first_only", 28, 1),
    ("last_only", 29, 1),
    ("bc_addr", 32, 9),
)
FIELD_NAMES = tuple(name for name, _, _ in FIELDS)

Word = namedtuple("Word", FIELD_NAMES)
NOP = 0

UndefinedUse = namedtuple("UndefinedUse", "element step context destination")


class UndefinedOperandError(Exception):
    pass


def encode_word(**fields):
    """Microcode word from field values; op0 also takes "none", "add", "sub" or "move"."""
    word = 0
    for name, value in fields.items():
        if name not in FIELD_NAMES:
            raise ValueError("unknown field %s" % name)
        if name == "op0" and isinstance(value, str):
            value = OP_NAMES[value]
        _, low, width = FIELDS[FIELD_NAMES.index(name)]
        value = int(value)
        if value < 0 or value >> width:
            raise ValueError("%s = %d does not fit in %d bits" % (name, value, width))
        word |= value << low
    return word


_decoded = {}


def decode_word(word):
    """Fields of a microcode word; reserved bits are ignored."""
    cached = _decoded.get(word)
    if cached is None:
        cached = Word(*((word >> low) & ((1 << width) - 1) for _, low, width in FIELDS))
        if len(_decoded) < 65536:
            _decoded[word] = cached
    return cached


def _apply(function, *operands):
    if any(operand is None for operand in operands):
        return None
    return function(*operands)


class Tile:
    """One element: register file, W0 and W1 write ports, multiplier and result load.

    The tile counts steps (valid words) only, because a held cycle changes
    nothing. Register values are ints, or None while undefined.
    """

    def __init__(self, element, strict=False, report=None):
        self.element = element
        self.strict = strict
        self.report = report if report is not None else []
        self.registers = [None] * REGISTERS
        self.reset()

    def reset(self):
        """Bundle reset: drop every operation in flight and forget the register file."""
        self.step_count = 0
        self.pending_w0 = {}
        self.pending_product = {}
        self.pending_seed = {}
        self.last_multiply = None
        self.registers = [None] * REGISTERS

    def busy(self):
        return bool(self.pending_w0 or self.pending_product or self.pending_seed)

    def _undefined(self, context, destination):
        use = UndefinedUse(self.element, self.step_count, context, destination)
        self.report.append(use)
        if self.strict:
            raise UndefinedOperandError(
                "element %d, %s: undefined operand reaches %s" % (self.element, context, destination)
            )

    def step(self, word, broadcast=0, context=None):
        """Execute one valid word; return the value loaded into the result chain, if any."""
        fields = decode_word(word) if isinstance(word, int) else word
        now = self.step_count
        if context is None:
            context = "step %d" % now

        # Read operands in step 0
        a = broadcast if fields.a_bc else self.registers[fields.ra]
        b = broadcast if fields.b_bc else self.registers[fields.rb]
        c = broadcast if fields.c_bc else self.registers[fields.rc]

        # Start the W0 operation
        if fields.op0 == OP_ADD:
            self.pending_w0[now + ADD_LATENCY] = (fields.wd0, _apply(fp.add, a, b), context)
        elif fields.op0 == OP_SUB:
            self.pending_w0[now + ADD_LATENCY] = (fields.wd0, _apply(fp.sub, a, b), context)
        elif fields.op0 == OP_MOVE:
            if not fields.elem_en or fields.elem == self.element:
                self.pending_w0[now + ADD_LATENCY] = (fields.wd0, a, context)

        # Start the multiply, ignored within 7 steps of an accepted start
        if fields.mul:
            if self.last_multiply is None or now - self.last_multiply >= MULTIPLY_INTERVAL:
                self.last_multiply = now
                self.pending_product[now + MULTIPLY_LATENCY] = (fields.wd1, _apply(fp.mul, c, b), context)

        if fields.seed:
            self.pending_seed[now + SEED_LATENCY] = (fields.wd1, _apply(fp.rsqrt_seed, c), context)

        # Load the result chain
        loaded = None
        if fields.rload:
            loaded = c
            if c is None:
                self._undefined(context, "result")

        # Write W0 and W1 at the end of the step, W1 winning a shared entry
        w0 = self.pending_w0.pop(now, None)
        product = self.pending_product.pop(now, None)
        seed = self.pending_seed.pop(now, None)
        w1 = product if product is not None else seed
        if w0 is not None and not (w1 is not None and w1[0] == w0[0]):
            entry, value, origin = w0
            if value is None:
                self._undefined(origin, "r%d through W0" % entry)
            self.registers[entry] = value
        if w1 is not None:
            entry, value, origin = w1
            if value is None:
                self._undefined(origin, "r%d through W1" % entry)
            self.registers[entry] = value

        self.step_count += 1
        return loaded

    def run(self, words, broadcast=0):
        """Execute a list of words (or (word, broadcast) pairs); return the result loads."""
        loads = []
        for item in words:
            word, data = item if isinstance(item, tuple) else (item, broadcast)
            fields = decode_word(word)
            value = self.step(fields, data)
            if fields.rload:
                loads.append(value)
        return loads

    def close(self):
        """Issue the closing no-operations so that every operation in flight completes."""
        for _ in range(CLOSING_WORDS):
            self.step(NOP)
