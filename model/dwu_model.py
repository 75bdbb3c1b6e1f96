# ----------------------------------------------------------------------
# dwu_model.py
# Transaction-level reference model of the DWU
# ----------------------------------------------------------------------

ENTRIES = 128
QUADS = 256

# ---------------------------------------------------------------------- registers

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_CLEAR_VALUE = 0x02
ADDR_STATUS = 0x03
ADDR_SNAPSHOT = 0x04
ADDR_ERROR_CLEAR = 0x05
ADDR_STATE_DEPTH = 0x10
ADDR_STATE_STENCIL = 0x18
ADDR_COUNTER = 0x20

ID_VALUE = 0x44570100

DEFAULT_CONTROL = 0x00000001
DEFAULT_CLEAR_VALUE = 0x00FFFFFF
DEFAULT_STATE_DEPTH = 0x000000E9
DEFAULT_STATE_STENCIL = 0x0000FFFF

# Order in which the core registers cross to the core
CORE_REGISTERS = (
    [ADDR_CONTROL, ADDR_CLEAR_VALUE]
    + [ADDR_STATE_DEPTH + n for n in range(8)]
    + [ADDR_STATE_STENCIL + n for n in range(8)]
)

REGISTER_MASK = {ADDR_CONTROL: 0x1, ADDR_CLEAR_VALUE: 0xFFFFFFFF}
for _n in range(8):
    REGISTER_MASK[ADDR_STATE_DEPTH + _n] = 0x1FFFF
    REGISTER_MASK[ADDR_STATE_STENCIL + _n] = 0xFFFF


def default_registers():
    registers = {ADDR_CONTROL: DEFAULT_CONTROL, ADDR_CLEAR_VALUE: DEFAULT_CLEAR_VALUE}
    for n in range(8):
        registers[ADDR_STATE_DEPTH + n] = DEFAULT_STATE_DEPTH
        registers[ADDR_STATE_STENCIL + n] = DEFAULT_STATE_STENCIL
    return registers


# ---------------------------------------------------------------------- tile port

OP_CLEAR = 0
OP_LOAD = 1
OP_STORE = 2
OP_DISCARD = 3


def beat_address(beat):
    word = beat >> 1
    bank = beat & 1
    qy = word >> 3
    qx = ((word & 7) << 1) | (bank ^ (qy & 1))
    return (qy << 4) | qx


def quad_bank(address):
    return (address & 1) ^ ((address >> 4) & 1)


def signature(beats):
    value = 0xCBF29CE484222325
    for beat in beats:
        for pixel in range(4):
            value ^= (beat >> (32 * pixel)) & 0xFFFFFFFF
            value = (value * 0x100000001B3) & 0xFFFFFFFFFFFFFFFF
    return value


# ---------------------------------------------------------------------- depth and stencil test


def compare(func, a, b):
    return [False, a < b, a == b, a <= b, a > b, a != b, a >= b, True][func]


def stencil_op(op, old, reference):
    if op == 0:
        return old
    if op == 1:
        return 0
    if op == 2:
        return reference
    if op == 3:
        return min(old + 1, 255)
    if op == 4:
        return max(old - 1, 0)
    if op == 5:
        return (~old) & 0xFF
    if op == 6:
        return (old + 1) & 0xFF
    return (old - 1) & 0xFF


class State:
    def __init__(self, depth_word, stencil_word):
        self.depth_func = depth_word & 7
        self.depth_write = (depth_word >> 3) & 1
        self.alpha = (depth_word >> 4) & 1
        self.stencil_func = (depth_word >> 5) & 7
        self.sfail = (depth_word >> 8) & 7
        self.zfail = (depth_word >> 11) & 7
        self.zpass = (depth_word >> 14) & 7
        self.read_mask = stencil_word & 0xFF
        self.write_mask = (stencil_word >> 8) & 0xFF


def test_pixel(state, depth, reference, old):
    """Returns (pass, write, new pixel value) for one covered pixel."""
    old_depth = old & 0xFFFFFF
    old_stencil = (old >> 24) & 0xFF
    stencil_pass = compare(state.stencil_func, reference & state.read_mask, old_stencil & state.read_mask)
    depth_pass = compare(state.depth_func, depth, old_depth)
    if not stencil_pass:
        op = state.sfail
        passed = False
    elif not depth_pass:
        op = state.zfail
        passed = False
    else:
        op = state.zpass
        passed = True
    stencil = (old_stencil & ~state.write_mask & 0xFF) | (stencil_op(op, old_stencil, reference) & state.write_mask)
    new_depth = depth if (passed and state.depth_write) else old_depth
    write = (passed and state.depth_write) or (op != 0 and state.write_mask != 0)
    return passed, bool(write), (stencil << 24) | new_depth


# ---------------------------------------------------------------------- quads


class Quad:
    def __init__(self, address, depths, coverage, reference, state, last, gap=0):
        self.address = address
        self.depths = list(depths)
        self.coverage = coverage
        self.reference = reference
        self.state = state
        self.last = last
        self.gap = gap

    def pack(self):
        value = self.address
        for pixel in range(4):
            value |= (self.depths[pixel] & 0xFFFFFF) << (8 + 24 * pixel)
        value |= self.coverage << 104
        value |= self.reference << 108
        value |= self.state << 116
        value |= int(self.last) << 119
        value |= self.gap << 120
        return value


class Answer:
    def __init__(self, passed, candidates, tentative, entry):
        self.passed = passed
        self.candidates = candidates
        self.tentative = tentative
        self.entry = entry


class ModelError(Exception):
    pass


class Entry:
    def __init__(self, tile, address, candidates, new, old):
        self.tile = tile
        self.address = address
        self.candidates = candidates
        self.new = new
        self.old = old


# ---------------------------------------------------------------------- block


class Dwu:
    """Block behaviour in transfer order.

    A quad that touches a word with a pending entry cannot be tested before that
    entry resolves, and a release needs every entry of its tile resolved; the
    caller delivers results first, as the hazard and finish rules force the
    hardware to do.
    """

    def __init__(self, entries=ENTRIES, buffers=2):
        self.entries = entries
        self.ring = default_registers()
        self.buffers = buffers
        self.core_reset()

    # ring side

    def ring_write(self, address, data):
        if address in REGISTER_MASK:
            self.ring[address] = data & REGISTER_MASK[address]
            self.core[address] = self.ring[address]
        elif address == ADDR_SNAPSHOT:
            self.snapshot()
        elif address == ADDR_ERROR_CLEAR:
            self.errors &= ~data & 7

    def ring_read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address in REGISTER_MASK:
            return self.ring[address]
        if address == ADDR_STATUS:
            return self.snapshot_errors << 8
        if ADDR_COUNTER <= address < ADDR_COUNTER + 8:
            return self.snapshot_counters[address - ADDR_COUNTER]
        return 0

    def snapshot(self):
        self.snapshot_counters = list(self.counters)
        self.snapshot_errors = self.errors

    def ring_reset(self, core_waiting=False):
        self.ring = default_registers()
        if core_waiting:
            self.core = dict(self.ring)

    # core side

    def core_reset(self):
        self.core = dict(self.ring)
        self.tiles = []
        self.released = 0
        self.prepared = 0
        self.rendering = 0
        self.pending = {}
        self.head = 0
        self.tail = 0
        self.counters = [0] * 8
        self.errors = 0
        self.snapshot_counters = [0] * 8
        self.snapshot_errors = 0

    def count(self, index, amount=1):
        if self.core[ADDR_CONTROL] & 1:
            self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def state(self, number):
        return State(self.core[ADDR_STATE_DEPTH + number], self.core[ADDR_STATE_STENCIL + number])

    def pending_words(self, tile):
        words = set()
        for entry in self.pending.values():
            if entry.tile == tile:
                if entry.candidates & 3:
                    words.add((entry.address, 0))
                if entry.candidates & 12:
                    words.add((entry.address, 1))
        return words

    def quad_blocked(self, quad):
        """Pending entry numbers, oldest first, whose words the quad covers."""
        tile = self.rendering
        blocking = []
        for number in self.pending_order():
            entry = self.pending[number]
            if entry.tile != tile or entry.address != quad.address:
                continue
            if ((entry.candidates & 3) and (quad.coverage & 3)) or ((entry.candidates & 12) and (quad.coverage & 12)):
                blocking.append(number)
        return blocking

    def pending_order(self):
        return [(self.head + k) % self.entries for k in range(len(self.pending))]

    def full(self):
        return len(self.pending) == self.entries

    def quad(self, quad):
        if self.rendering >= len(self.tiles):
            raise ModelError("quad before its tile was prepared")
        if self.quad_blocked(quad):
            raise ModelError("quad tested over a pending entry")
        if self.full():
            raise ModelError("no free entry")
        tile = self.tiles[self.rendering]
        state = self.state(quad.state)
        old = list(tile[quad.address])
        new = list(old)
        passed = 0
        writes = 0
        for pixel in range(4):
            if not (quad.coverage >> pixel) & 1:
                continue
            pixel_pass, write, value = test_pixel(state, quad.depths[pixel], quad.reference, old[pixel])
            passed |= int(pixel_pass) << pixel
            if write:
                writes |= 1 << pixel
                new[pixel] = value
        self.count(0)
        self.count(1, bin(passed).count("1"))
        if state.alpha:
            if writes:
                entry = self.tail
                self.pending[entry] = Entry(self.rendering, quad.address, writes, new, old)
                self.tail = (self.tail + 1) % self.entries
                self.count(2)
                answer = Answer(passed, writes, 1, entry)
            else:
                answer = Answer(passed, 0, 0, 0)
        else:
            tile[quad.address] = new
            answer = Answer(passed, 0, 0, 0)
        if quad.last:
            self.rendering += 1
        return answer

    def result(self, entry, kill):
        """Applies one combiner result, by plan Section 7 rule 6."""
        self.count(4)
        if entry not in self.pending:
            self.errors |= 2
            return
        while self.head != entry:
            self.errors |= 1
            self.commit(self.head, 0xF)
        self.commit(entry, kill)

    def commit(self, number, kill):
        entry = self.pending.pop(number)
        survivors = entry.candidates & ~kill & 0xF
        words = 0
        value = list(entry.old)
        for pixel in range(4):
            if (survivors >> pixel) & 1:
                value[pixel] = entry.new[pixel]
        tile = self.tiles[entry.tile]
        for word in range(2):
            if (survivors >> (2 * word)) & 3:
                words += 1
                tile[entry.address][2 * word] = value[2 * word]
                tile[entry.address][2 * word + 1] = value[2 * word + 1]
        self.count(5, words)
        self.head = (number + 1) % self.entries

    def tile_busy(self, tile):
        return any(entry.tile == tile for entry in self.pending.values())

    def command(self, op, load_beats=None):
        """Returns the store beats of a store, else None."""
        if op in (OP_CLEAR, OP_LOAD):
            if self.prepared - self.released >= self.buffers:
                raise ModelError("prepare with every buffer in use")
            if op == OP_CLEAR:
                value = self.core[ADDR_CLEAR_VALUE]
                content = [[value] * 4 for _ in range(QUADS)]
            else:
                content = [None] * QUADS
                for beat, data in enumerate(load_beats):
                    content[beat_address(beat)] = [(data >> (32 * p)) & 0xFFFFFFFF for p in range(4)]
            self.tiles.append(content)
            self.prepared += 1
            self.count(6)
            return None
        if self.released >= self.prepared:
            self.errors |= 4
            self.count(6)
            return None
        if self.released >= self.rendering:
            raise ModelError("release before the tile closed")
        if self.tile_busy(self.released):
            raise ModelError("release with entries pending")
        content = self.tiles[self.released]
        self.released += 1
        self.count(6)
        if op == OP_DISCARD:
            return None
        beats = []
        for beat in range(QUADS):
            pixels = content[beat_address(beat)]
            beats.append(sum(pixels[p] << (32 * p) for p in range(4)))
        return beats


# ---------------------------------------------------------------------- pipeline timing

# Edges after a quad's input transfer, without contention
EDGE_HAZARD = 1
EDGE_ALLOCATE = 5
EDGE_PASS_KILL = 6
READ_LEAD = 2


def schedule(stream, round_trip, entries=ENTRIES):
    """Times an all-alpha-tested stream of one quad per clock by the pipeline rules.

    Each item of the stream is the set of (buffer, address, word) store words
    that the quad's commit writes. Quad n is taken at edge n, compared at HZ in
    the clock after edge n + 1, allocated at edge n + 5 and answered at edge
    n + 6, and its result is taken round_trip clocks later. Its commit write is
    issued from the clock after that edge, in order, one per clock, in a clock
    whose test read uses the other bank, and is taken at the end of that clock.
    Returns the first quad whose compare finds one of its words still pending
    or unwritten (None when there is none) and the most entries pending at an
    edge.
    """
    unwritten_until = {}
    commit_clock = -1
    first_hit = None
    frees = []
    for quad, words in enumerate(stream):
        if first_hit is None and any(unwritten_until.get(word, -1) > quad + EDGE_HAZARD for word in words):
            first_hit = quad
        result = quad + EDGE_PASS_KILL + round_trip
        frees.append(result)
        clock = max(result, commit_clock + 1)
        bank = quad_bank(next(iter(words))[1])
        while 0 <= clock - READ_LEAD < len(stream) and quad_bank(next(iter(stream[clock - READ_LEAD]))[1]) == bank:
            clock += 1
        commit_clock = clock
        for word in words:
            unwritten_until[word] = clock + 1
    pending = 0
    most = 0
    events = sorted([(quad + EDGE_ALLOCATE, 1) for quad in range(len(stream))] + [(edge, -1) for edge in frees])
    for _, step in events:
        pending += step
        most = max(most, pending)
    return first_hit, most


def overdraw_stream(passes, tile_quads=QUADS):
    """Fully covered quads of one tile in beat order, each pass over every quad."""
    return [{(0, beat_address(beat % tile_quads), word) for word in (0, 1)} for beat in range(passes * tile_quads)]


def overdraw_bound(entries=ENTRIES, tile_quads=QUADS, passes=3):
    """Largest round trip up to which fully covered overdraw keeps one quad per clock."""
    stream = overdraw_stream(passes, tile_quads)
    bound = None
    for trip in range(entries):
        hit, most = schedule(stream, trip, entries)
        if hit is not None or most > entries:
            break
        bound = trip
    return bound
