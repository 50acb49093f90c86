# Element array at the microcode level

from collections import deque, namedtuple

from .tile import CLOSING_WORDS, NOP, Tile, UndefinedOperandError, UndefinedUse, decode_word

PROGRAM_0 = 0
PROGRAM_1 = 1
BANK_0 = 2
BANK_1 = 3
TARGET_NAMES = ("program 0", "program 1", "bank 0", "bank 1")

PROGRAM_WORDS = 256
BANK_WORDS = 512
MASK_64 = (1 << 64) - 1
MASK_128 = (1 << 128) - 1
COUNTER_MAX = (1 << 32) - 1

# Control register addresses
ID = 0x000
COMMAND = 0x004
STATUS = 0x008
PROGRAM_LAST = 0x00C
LOOP_LAST = 0x010
BROADCAST_BASE = 0x014
BROADCAST_STRIDE = 0x018
KERNEL_CYCLES = 0x020
WORDS_ISSUED = 0x024
HELD_CYCLES = 0x028
RESULTS = 0x02C

CONFIG_MASKS = {PROGRAM_LAST: 0xFF, LOOP_LAST: 0xFFFF, BROADCAST_BASE: 0x1FF, BROADCAST_STRIDE: 0x1FF}

KernelResult = namedtuple("KernelResult", "program bank results beats words_issued undefined")


def header_beat(target, start, length):
    """tdata of a stream input header."""
    if target not in range(4) or start not in range(256) or length not in range(512):
        raise ValueError("header out of range: target %r start %r length %r" % (target, start, length))
    return target | (start << 8) | (length << 16)


def program_packet(program, words, start=0):
    """Beats (tdata, tlast) that load microcode words at word address start."""
    beats = [(header_beat(PROGRAM_0 + program, start, len(words)), not words)]
    beats += [(word & MASK_64, index == len(words) - 1) for index, word in enumerate(words)]
    return beats


def bank_packet(bank, words, start=0):
    """Beats that load an even number of broadcast words from word address 2 * start."""
    if len(words) % 2:
        raise ValueError("a bank beat carries two words, got %d words" % len(words))
    pairs = len(words) // 2
    beats = [(header_beat(BANK_0 + bank, start, pairs), not words)]
    for index in range(pairs):
        data = (words[2 * index] & MASK_128) | ((words[2 * index + 1] & MASK_128) << 128)
        beats.append((data, index == pairs - 1))
    return beats


def result_beats(results):
    """Output beats (tdata, tlast) of one result set, undefined results sent as 0."""
    values = [0 if value is None else value for value in results]
    beats = []
    for index in range(0, len(values), 2):
        beats.append((values[index] | (values[index + 1] << 128), index + 2 == len(values)))
    return beats


class Array:
    """The top level: loaders, start conditions, sequencer, tiles and collector.

    Time is not modeled. A kernel that has started stays busy until
    run_kernel() executes it, and stream input that must wait for it
    (a header for a memory in use) is queued until then.
    """

    def __init__(self, elements=12, strict=False):
        if elements % 2 or not 6 <= elements <= 14:
            raise ValueError("elements must be even, 6 to 14")
        self.elements = elements
        self.undefined = []
        self.tiles = [Tile(element, strict, self.undefined) for element in range(elements)]
        self.strict = strict
        self.programs = [[None] * PROGRAM_WORDS for _ in range(2)]
        self.banks = [[None] * BANK_WORDS for _ in range(2)]
        self.config = dict.fromkeys(CONFIG_MASKS, 0)
        self.output_packets = []
        self.kernel_count = 0
        self.in_reset = False
        self._clear_core()

    @property
    def strict(self):
        return self._strict

    @strict.setter
    def strict(self, enabled):
        """Raise UndefinedOperandError instead of only recording undefined uses."""
        self._strict = enabled
        for tile in self.tiles:
            tile.strict = enabled

    # Resets

    def _clear_core(self):
        self.loaded = [False] * 4
        self.fresh = [False] * 4
        self.busy = False
        self.pending = None
        self.done = False
        self.dropped = False
        self.words_issued = 0
        self.results = 0
        self.running = None
        self._input = deque()
        self._packet = None
        for tile in self.tiles:
            tile.reset()

    def set_core_reset(self, asserted):
        """Hold or release the core domain reset, which clears the core as it begins."""
        if asserted and not self.in_reset:
            self._clear_core()
        self.in_reset = asserted

    def reset(self):
        """Pulse the core domain reset."""
        self.set_core_reset(True)
        self.set_core_reset(False)

    def cfg_reset(self):
        """Pulse the control domain reset; a running kernel is not affected."""
        self.config = dict.fromkeys(CONFIG_MASKS, 0)

    # Control registers

    def configure(self, program_last=None, loop_last=None, broadcast_base=None, broadcast_stride=None):
        for address, value in (
            (PROGRAM_LAST, program_last),
            (LOOP_LAST, loop_last),
            (BROADCAST_BASE, broadcast_base),
            (BROADCAST_STRIDE, broadcast_stride),
        ):
            if value is not None:
                self.write_register(address, value)

    def write_register(self, address, value):
        if address in CONFIG_MASKS:
            self.config[address] = value & CONFIG_MASKS[address]
        elif address == COMMAND and value & 1:
            self.start((value >> 1) & 1, (value >> 2) & 1, bool(value & 8), bool(value & 16))

    def status(self):
        value = self.busy | (self.pending is not None) << 1 | self.done << 2 | self.in_reset << 3 | self.dropped << 4
        for index in range(4):
            value |= self.loaded[index] << (8 + index)
            value |= self.fresh[index] << (12 + index)
        return value

    def read_register(self, address):
        """Register value, or None for the cycle counters, which depend on timing."""
        if address == ID:
            return 0x51500000 | self.elements
        if address == STATUS:
            return self.status()
        if address in CONFIG_MASKS:
            return self.config[address]
        if address == WORDS_ISSUED:
            return min(self.words_issued, COUNTER_MAX)
        if address == RESULTS:
            return min(self.results, COUNTER_MAX)
        if address in (KERNEL_CYCLES, HELD_CYCLES):
            return None
        return 0

    # Stream input

    def load_packet(self, beats):
        """Offer beats (tdata, tlast); a beat that must wait is queued until the kernel ends."""
        if self.in_reset:
            raise RuntimeError("stream input offered during core reset")
        self._input.extend(beats)
        self._drain_input()

    def load_program(self, program, words, start=0):
        self.load_packet(program_packet(program, words, start))

    def load_bank(self, bank, words, start=0):
        self.load_packet(bank_packet(bank, words, start))

    def queued_beats(self):
        return len(self._input)

    def _in_use(self, target):
        if not self.busy:
            return False
        program, bank = self.running[:2]
        return target == PROGRAM_0 + program or target == BANK_0 + bank

    def _drain_input(self):
        while self._input:
            data, last = self._input[0]
            if self._packet is None:
                target = data & 3
                if self._in_use(target):
                    return
                self._accept_header(target, (data >> 8) & 0xFF, (data >> 16) & 0x1FF, last)
            else:
                self._accept_data(data, last)
            self._input.popleft()
            self._try_start()

    def _accept_header(self, target, start, length, last):
        self.loaded[target] = False
        self.fresh[target] = False
        if last:
            return
        self._packet = {"target": target, "start": start, "length": length, "count": 0}
        if length == 0:
            self._mark_loaded(target)

    def _accept_data(self, data, last):
        packet = self._packet
        packet["count"] += 1
        count = packet["count"]
        target = packet["target"]
        if count <= packet["length"]:
            address = packet["start"] + count - 1
            if target in (PROGRAM_0, PROGRAM_1):
                self.programs[target][address % PROGRAM_WORDS] = data & MASK_64
            else:
                bank = self.banks[target - BANK_0]
                bank[(2 * address) % BANK_WORDS] = data & MASK_128
                bank[(2 * address + 1) % BANK_WORDS] = (data >> 128) & MASK_128
            if count == packet["length"]:
                self._mark_loaded(target)
        if last:
            self._packet = None

    def _mark_loaded(self, target):
        self.loaded[target] = True
        self.fresh[target] = True

    # Start and sequencer

    def start(self, program, bank, fresh_program=False, fresh_bank=False):
        """Start command; returns "started", "pending" or "dropped"."""
        if self.in_reset or self.busy or self.pending is not None:
            self.dropped = True
            return "dropped"
        self.pending = (program, bank, fresh_program, fresh_bank)
        self.done = False
        self.dropped = False
        self._try_start()
        return "started" if self.busy else "pending"

    def _try_start(self):
        if self.pending is None or self.busy:
            return
        program, bank, fresh_program, fresh_bank = self.pending
        program_target = PROGRAM_0 + program
        bank_target = BANK_0 + bank
        if not (self.loaded[program_target] and self.loaded[bank_target]):
            return
        if (fresh_program and not self.fresh[program_target]) or (fresh_bank and not self.fresh[bank_target]):
            return

        # Sample the configuration and claim the memories
        self.pending = None
        self.busy = True
        self.fresh[program_target] = False
        self.fresh[bank_target] = False
        self.words_issued = 0
        self.results = 0
        self.running = (
            program,
            bank,
            self.config[PROGRAM_LAST],
            self.config[LOOP_LAST],
            self.config[BROADCAST_BASE],
            self.config[BROADCAST_STRIDE],
        )

    def run_kernel(self):
        """Execute the started kernel to its end; return its KernelResult."""
        if not self.busy:
            state = "pending" if self.pending is not None else "idle"
            raise RuntimeError("no kernel has started (%s)" % state)
        program, bank, program_last, loop_last, base, stride = self.running
        words = self.programs[program]
        bank_words = self.banks[bank]
        passes = loop_last + 1
        first_undefined = len(self.undefined)
        results = []
        issued = 0

        # Issue every pass of the program
        for pass_index in range(passes):
            offset = (base + pass_index * stride) % BANK_WORDS
            for address in range(program_last + 1):
                context = (self.kernel_count, pass_index, address)
                word = words[address]
                if word is None:
                    self._report_word(context)
                    word = NOP
                fields = decode_word(word)
                if (fields.first_only and pass_index != 0) or (fields.last_only and pass_index != passes - 1):
                    fields = decode_word(NOP)
                broadcast = bank_words[(fields.bc_addr + offset) % BANK_WORDS]
                loads = [tile.step(fields, broadcast, context) for tile in self.tiles]
                if fields.rload:
                    results += loads
                issued += 1

        # Complete everything in flight
        closing = decode_word(NOP)
        for _ in range(CLOSING_WORDS):
            for tile in self.tiles:
                tile.step(closing)
        assert not any(tile.busy() for tile in self.tiles)

        # End the kernel
        self.busy = False
        self.running = None
        self.done = True
        self.words_issued = issued
        self.results = len(results)
        self.kernel_count += 1
        beats = result_beats(results)
        if beats:
            self.output_packets.append(beats)
        self._drain_input()
        return KernelResult(program, bank, results, beats, issued, self.undefined[first_undefined:])

    def run(self, program, bank, fresh_program=False, fresh_bank=False):
        """Start a kernel and run it at once; return its KernelResult."""
        outcome = self.start(program, bank, fresh_program, fresh_bank)
        if outcome != "started":
            raise RuntimeError("start %s" % outcome)
        return self.run_kernel()

    def _report_word(self, context):
        self.undefined.append(UndefinedUse(None, None, context, "program word"))
        if self.strict:
            raise UndefinedOperandError("kernel %d pass %d: program word %d was never written" % context)
