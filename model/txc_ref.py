"""Reference model of the Picabo-TXC texture LOD cache."""

import struct
from dataclasses import dataclass, field

NUM_BINS = 16
BIN_SLOTS = 32
NUM_BANKS = 4
NUM_SETS = 64
NUM_WAYS = 4
NUM_TRACK = 32
NUM_REGFILES = 4
LINE_MASK = (1 << 28) - 1
TIMEOUT_RESET = 64
TIMEOUT_MASK = (1 << 10) - 1
HIT_LATENCY = 10

# Control registers (word addresses)
CTL_DESC_LAST = 0x1FF
CTL_ID = 0x200
CTL_TIMEOUT = 0x201
CTL_INVALIDATE = 0x202
CTL_STATUS = 0x203
CTL_REQUESTS = 0x204
CTL_RESPONSES = 0x205
CTL_L2_REQUESTS = 0x206
CTL_FILLS_DROPPED = 0x207
CTL_FLUSH_FULL = 0x208
CTL_FLUSH_TIMEOUT = 0x209
CTL_FLUSH_FORCED = 0x20A
CTL_CLEAR_COUNTERS = 0x20B
CTL_LAST = 0xFFF
TXC_ID = 0x54584302

COUNTER_NAMES = {
    CTL_REQUESTS: "requests",
    CTL_RESPONSES: "responses",
    CTL_L2_REQUESTS: "l2_requests",
    CTL_FILLS_DROPPED: "fills_dropped",
    CTL_FLUSH_FULL: "flush_full",
    CTL_FLUSH_TIMEOUT: "flush_timeout",
    CTL_FLUSH_FORCED: "flush_forced",
}

# Flush causes in the order in which they count where they meet
CAUSES = ("full", "timeout", "forced")


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def float32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def counter_bounds(events, read_edge, clear_edge=None):
    """Fewest and most events that a counter read sampled at read_edge returns.

    events maps an edge to the events of one counter at that edge. An event
    at read_edge - 1 may or may not be counted, and so may one at the edge of
    the last clear, which clear_edge gives (None after a reset).
    """
    first = -1 if clear_edge is None else clear_edge
    low = sum(n for edge, n in events.items() if first < edge <= read_edge - 2)
    high = sum(n for edge, n in events.items()
               if (clear_edge is None or clear_edge <= edge) and edge <= read_edge - 1)
    return low & 0xFFFFFFFF, high & 0xFFFFFFFF


# Descriptor

@dataclass(frozen=True)
class Descriptor:
    base: int
    log2_width: int
    log2_height: int
    max_level: int
    reserved: int = 0

    def pack(self):
        return ((self.base & LINE_MASK)
                | (self.log2_width & 0xF) << 28
                | (self.log2_height & 0xF) << 32
                | (self.max_level & 0xF) << 36
                | (self.reserved & 0xFFFFFF) << 40)

    @classmethod
    def unpack(cls, word):
        return cls(base=word & LINE_MASK,
                   log2_width=(word >> 28) & 0xF,
                   log2_height=(word >> 32) & 0xF,
                   max_level=(word >> 36) & 0xF,
                   reserved=(word >> 40) & 0xFFFFFF)


# Request word

@dataclass(frozen=True)
class Request:
    ray: int
    texture: int
    bias: int
    u: int
    v: int
    width: int

    def pack(self):
        return ((self.ray & 0xFFFF)
                | (self.texture & 0xFF) << 16
                | (self.bias & 0xFF) << 24
                | (self.u & 0xFFFFFFFF) << 32
                | (self.v & 0xFFFFFFFF) << 64
                | (self.width & 0xFFFF) << 96)

    @classmethod
    def unpack(cls, word):
        return cls(ray=word & 0xFFFF,
                   texture=(word >> 16) & 0xFF,
                   bias=(word >> 24) & 0xFF,
                   u=(word >> 32) & 0xFFFFFFFF,
                   v=(word >> 64) & 0xFFFFFFFF,
                   width=(word >> 96) & 0xFFFF)


# Mip level

def top_level(desc):
    return min(desc.max_level, desc.log2_width - 2, desc.log2_height - 2)


def lod_fixed(width, bias, desc):
    """The 4.4 level before clamping, or None when e is 0 or 31."""
    exponent = (width >> 10) & 0x1F
    mantissa = width & 0x3FF
    if exponent in (0, 31):
        return None
    return (16 * (exponent - 15) + (mantissa >> 6)
            + 16 * max(desc.log2_width, desc.log2_height)
            + sign_extend(bias, 8))


def mip_level(width, bias, desc):
    top = top_level(desc)
    exponent = (width >> 10) & 0x1F
    if exponent == 0:
        return 0
    # "the top level below" is read as the upper end of the clamp range
    if exponent == 31:
        return top
    return max(0, min(top, lod_fixed(width, bias, desc) >> 4))


# Texel coordinates

def texel_fraction(bits):
    """U = frac(u) x 2^24 from an FP32 word, by the shift-and-negate rule."""
    exponent = (bits >> 23) & 0xFF
    if exponent in (0, 255):
        return 0
    significand = (bits & 0x7FFFFF) | 0x800000
    shift = exponent - 126
    if shift >= 24 or shift <= -24:
        return 0
    if shift >= 0:
        fraction = (significand << shift) & 0xFFFFFF
    else:
        fraction = significand >> -shift
    # A negative u negates the truncated magnitude, which rounds up, not
    # down, when nonzero bits were shifted out.
    if bits >> 31:
        fraction = -fraction & 0xFFFFFF
    return fraction


def texel_coordinate(fraction, log2_size, level):
    """Returns (c0, c1, f) along one axis at a level."""
    size = 1 << (log2_size - level)
    position = ((fraction >> (16 - log2_size + level)) - 128) % (256 * size)
    c0 = position >> 8
    return c0, (c0 + 1) % size, position & 0xFF


# Tiles, lines and banks

def level_offset(desc, level):
    return sum(1 << (desc.log2_width + desc.log2_height - 4 - 2 * k)
               for k in range(level))


def line_address(desc, level, tx, ty):
    row_tiles = 1 << (desc.log2_width - level - 2)
    return (desc.base + level_offset(desc, level) + ty * row_tiles + tx) & LINE_MASK


def bank_of(tx, ty):
    # Every aligned 2x2 group of tiles gets four banks, but a group at odd tx
    # and odd ty gets only two, so a four-way split can hit one bank twice.
    low = (tx & 1) ^ ((ty >> 1) & 1)
    high = (ty & 1) ^ ((tx >> 1) & 1)
    return low | high << 1


def cache_set(line):
    return line & 0x3F


def cache_tag(line):
    return (line >> 6) & 0x3FFFFF


# Footprint and splitting

@dataclass(frozen=True)
class Footprint:
    level: int
    width: int
    height: int
    x: tuple
    y: tuple
    fx: int
    fy: int


@dataclass(frozen=True)
class TileRequest:
    line: int
    bank: int
    mask: int
    x0: int
    y0: int
    fx: int
    fy: int
    tx: int
    ty: int


def footprint(request, desc):
    level = mip_level(request.width, request.bias, desc)
    x0, x1, fx = texel_coordinate(texel_fraction(request.u), desc.log2_width, level)
    y0, y1, fy = texel_coordinate(texel_fraction(request.v), desc.log2_height, level)
    return Footprint(level=level,
                     width=1 << (desc.log2_width - level),
                     height=1 << (desc.log2_height - level),
                     x=(x0, x1), y=(y0, y1), fx=fx, fy=fy)


def crosses_x(foot):
    return foot.x[0] % 4 == 3 and foot.width > 4


def crosses_y(foot):
    return foot.y[0] % 4 == 3 and foot.height > 4


def split(foot, desc):
    """Tile requests of a footprint in issue order."""
    columns = (0, 1) if crosses_x(foot) else (0,)
    rows = (0, 1) if crosses_y(foot) else (0,)
    tiles = []
    for j in rows:
        for i in columns:
            tiles.append((foot.x[i] >> 2, foot.y[j] >> 2))

    result = []
    for tx, ty in tiles:
        mask = 0
        for j in (0, 1):
            for i in (0, 1):
                if (foot.x[i] >> 2, foot.y[j] >> 2) == (tx, ty):
                    mask |= 1 << (i + 2 * j)
        result.append(TileRequest(line=line_address(desc, foot.level, tx, ty),
                                  bank=bank_of(tx, ty), mask=mask,
                                  x0=foot.x[0] % 4, y0=foot.y[0] % 4,
                                  fx=foot.fx, fy=foot.fy, tx=tx, ty=ty))
    return result


# Bin entry

def pack_bin_entry(ray, is_split, tracker, x0, y0, mask, fx, fy):
    return ((ray & 0xFFFF)
            | (1 if is_split else 0) << 16
            | (tracker & 0x1F) << 17
            | (x0 & 3) << 22
            | (y0 & 3) << 24
            | (mask & 0xF) << 26
            | (fx & 0xFF) << 30
            | (fy & 0xFF) << 38)


def unpack_bin_entry(word):
    return dict(ray=word & 0xFFFF,
                split=(word >> 16) & 1,
                tracker=(word >> 17) & 0x1F,
                x0=(word >> 22) & 3,
                y0=(word >> 24) & 3,
                mask=(word >> 26) & 0xF,
                fx=(word >> 30) & 0xFF,
                fy=(word >> 38) & 0xFF)


# Bilinear weights and sums

def axis_weights(fraction):
    return 256 - fraction, fraction


def texel_weights(fx, fy):
    """w[j][i] for footprint texel (i, j), truncated to 9 bits."""
    wx = axis_weights(fx)
    wy = axis_weights(fy)
    return [[(wx[i] * wy[j]) >> 8 for i in (0, 1)] for j in (0, 1)]


def tile_sums(line_data, mask, x0, y0, fx, fy):
    """Channel sums (red, green, blue, alpha) of one tile request."""
    weights = texel_weights(fx, fy)
    sums = [0, 0, 0, 0]
    for j in (0, 1):
        for i in (0, 1):
            if not mask >> (i + 2 * j) & 1:
                continue
            x = (x0 + i) % 4
            y = (y0 + j) % 4
            for c in range(4):
                sums[c] += weights[j][i] * line_data[16 * y + 4 * x + c]
    return tuple(sums)


def entry_sums(entry, line_data):
    fields = unpack_bin_entry(entry)
    return tile_sums(line_data, fields["mask"], fields["x0"], fields["y0"],
                     fields["fx"], fields["fy"])


# Memory image

# Generation 15 is the white image of design-review case R1
WHITE_GENERATION = 15


def memory_byte(address, generation):
    if generation == WHITE_GENERATION:
        return 0xFF
    product = ((address & 0xFFFFFFFF) ^ (generation << 8)) * 0x9E3779B1
    return (product >> 16) & 0xFF


def line_bytes(line, generation):
    return bytes(memory_byte(line * 64 + offset, generation) for offset in range(64))


# Bank cache

class BankCache:
    """Four-way cache of one bank with valid bits and tree pseudo-LRU."""

    def __init__(self, policy="plru"):
        assert policy in ("plru", "lru")
        self.policy = policy
        self.invalidate()
        self.hits = 0
        self.misses = 0
        self.evictions = 0

    def invalidate(self):
        self.valid = [[False] * NUM_WAYS for _ in range(NUM_SETS)]
        self.tags = [[0] * NUM_WAYS for _ in range(NUM_SETS)]
        self.data = [[None] * NUM_WAYS for _ in range(NUM_SETS)]
        self.plru = [0] * NUM_SETS
        self.order = [list(range(NUM_WAYS)) for _ in range(NUM_SETS)]

    def touch(self, index, way):
        # Tree bits: [0] root (1: victim in ways 2-3), [1] ways 0-1, [2] ways 2-3.
        # Each bit is set to point away from the way just used.
        bits = self.plru[index]
        if way < 2:
            bits = (bits | 1) & ~2 | (0 if way else 2)
        else:
            bits = bits & ~1 & ~4 | (0 if way == 3 else 4)
        self.plru[index] = bits
        self.order[index].remove(way)
        self.order[index].append(way)

    def victim(self, index):
        if False in self.valid[index]:
            return self.valid[index].index(False)
        if self.policy == "lru":
            return self.order[index][0]
        bits = self.plru[index]
        if bits & 1:
            return 3 if bits & 4 else 2
        return 1 if bits & 2 else 0

    def lookup(self, line):
        """Returns the way that holds the line, or None."""
        index = cache_set(line)
        for way in range(NUM_WAYS):
            if self.valid[index][way] and self.tags[index][way] == cache_tag(line):
                return way
        return None

    def access(self, line, fetch):
        """Reads a line, calling fetch(line) for the fill on a miss."""
        index = cache_set(line)
        way = self.lookup(line)
        if way is None:
            self.misses += 1
            way = self.victim(index)
            if self.valid[index][way]:
                self.evictions += 1
            self.valid[index][way] = True
            self.tags[index][way] = cache_tag(line)
            self.data[index][way] = fetch(line)
            hit = False
        else:
            self.hits += 1
            hit = True
        self.touch(index, way)
        return hit, self.data[index][way]


# Fragment tracker

class Tracker:
    def __init__(self):
        self.count = [0] * NUM_TRACK
        # lane that gets the next entry that both lanes wait for
        self.turn = 0

    def free_indices(self):
        return [k for k in range(NUM_TRACK) if self.count[k] == 0]

    def allocate(self, fragments):
        index = self.free_indices()[0]
        self.count[index] = fragments
        return index

    def release(self, index, fragments=1):
        """Takes the count down and returns True when it reaches 0."""
        assert self.count[index] >= fragments
        self.count[index] -= fragments
        return self.count[index] == 0


# Binning and flush for an ideal front end and ideal banks

@dataclass
class Bin:
    index: int
    state: str = "free"
    line: int = 0
    bank: int = 0
    entries: list = field(default_factory=list)
    first_cycle: int = 0
    sent: int = 0
    stream_start: int = 0


@dataclass
class Response:
    ray: int
    sums: tuple
    fragments: int
    last: bool
    phase: int
    lane: int
    bank: int
    line: int
    hit: bool
    cycle: int


@dataclass
class LaneRequest:
    lane: int
    gap: int
    request: Request


class TxcModel:
    """Whole-cache model.

    Sums, fragment counts and line contents are exact. The timeline is an
    ideal one: each lane hands binning one tile request per cycle, and a
    bank takes an entry every cycle and answers HIT_LATENCY cycles after
    the stream sent it. The bin order, the flush order, the fragment that
    carries last, the hit and miss counts and the flush causes all follow
    from that timeline, so the design can differ from them wherever its own
    timing differs.
    """

    def __init__(self, policy="plru"):
        self.descriptors = [0] * 256
        self.staged_low = 0
        self.generation = 0
        self.cycle = 0
        self.policy = policy
        self.reset()

    def reset(self):
        # Counters are taken to clear with the other registers
        self.timeout = TIMEOUT_RESET
        self.banks = [BankCache(self.policy) for _ in range(NUM_BANKS)]
        self.bins = [Bin(k) for k in range(NUM_BINS)]
        self.prefer1 = False
        self.tracker = Tracker()
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}

    # Control port

    def ctl_write(self, address, data):
        data &= 0xFFFFFFFF
        if address <= CTL_DESC_LAST:
            if address & 1:
                self.descriptors[address >> 1] = data << 32 | self.staged_low
            else:
                self.staged_low = data
        elif address == CTL_TIMEOUT:
            self.timeout = data & TIMEOUT_MASK
        elif address == CTL_INVALIDATE:
            for bank in self.banks:
                bank.invalidate()
        elif address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0
        elif address == CTL_CLEAR_COUNTERS:
            for name in self.counters:
                self.counters[name] = 0

    def ctl_read(self, address):
        if address == CTL_ID:
            return TXC_ID
        if address == CTL_TIMEOUT:
            return self.timeout
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]] & 0xFFFFFFFF
        return 0

    def set_descriptor(self, texture, desc):
        self.ctl_write(2 * texture, desc.pack() & 0xFFFFFFFF)
        self.ctl_write(2 * texture + 1, desc.pack() >> 32)

    def descriptor(self, texture):
        return Descriptor.unpack(self.descriptors[texture])

    def drop_fill(self):
        self.counters["fills_dropped"] += 1

    @property
    def evictions(self):
        return sum(bank.evictions for bank in self.banks)

    def fetch(self, line):
        return line_bytes(line, self.generation)

    # Single request without binning

    def tile_requests(self, request):
        return split(footprint(request, self.descriptor(request.texture)),
                     self.descriptor(request.texture))

    def sums_of(self, request):
        """Full bilinear sums straight from memory, for checks."""
        total = [0, 0, 0, 0]
        for tile in self.tile_requests(request):
            sums = tile_sums(self.fetch(tile.line), tile.mask, tile.x0, tile.y0,
                             tile.fx, tile.fy)
            total = [a + b for a, b in zip(total, sums)]
        return tuple(total)

    # Phase run

    def run_phase(self, lane_requests, phase=0, timed_writes=()):
        """Runs lane requests to completion and returns the responses.

        lane_requests holds LaneRequest items in each lane's order, and
        timed_writes holds (delay, address, data) writes made delay cycles
        after the phase starts.
        """
        start = self.cycle
        queues = {0: [], 1: []}
        for item in lane_requests:
            queues[item.lane].append(item)
        writes = sorted(timed_writes, key=lambda w: w[0])
        lanes = {lane: dict(queue=queues[lane], tiles=[],
                            next_time=start + (queues[lane][0].gap if queues[lane] else 0))
                 for lane in (0, 1)}
        streams = [None, None]
        responses = []

        while True:
            cycle = self.cycle
            while writes and start + writes[0][0] <= cycle:
                _, address, data = writes.pop(0)
                self.ctl_write(address, data)

            self._flush_step(cycle, streams, responses, phase)
            self._lane_step(cycle, lanes)
            self._close_step(cycle)

            busy_lanes = any(state["queue"] or state["tiles"] for state in lanes.values())
            busy_bins = any(b.state != "free" for b in self.bins)
            self.cycle += 1
            if not busy_lanes and not busy_bins and not writes:
                break

        for _, address, data in writes:
            self.ctl_write(address, data)
        responses.sort(key=lambda r: r.cycle)
        self._mark_last(responses)
        return responses

    def _lane_step(self, cycle, lanes):
        # Acceptance. When both lanes wait for the last free tracker entry,
        # they get it in turn.
        waiting = [lane for lane in (0, 1) if not lanes[lane]["tiles"] and lanes[lane]["queue"]
                   and lanes[lane]["next_time"] <= cycle]
        order = (0, 1)
        splits = [lane for lane in waiting
                  if len(self.tile_requests(lanes[lane]["queue"][0].request)) > 1]
        if len(splits) == 2 and len(self.tracker.free_indices()) == 1:
            order = (self.tracker.turn, 1 - self.tracker.turn)
            self.tracker.turn ^= 1
        for lane in order:
            state = lanes[lane]
            if lane in waiting and self._accept(state["queue"][0], state):
                state["queue"].pop(0)
                gap = state["queue"][0].gap if state["queue"] else 0
                state["next_time"] = cycle + 1 + gap

        # Binning. When both lanes need a new bin for different lines and one
        # bin is free, lane 0 takes it unless lane 1 lost the last such contest.
        heads = [lanes[lane]["tiles"][0] if lanes[lane]["tiles"] else None for lane in (0, 1)]
        contest = (heads[0] is not None and heads[1] is not None
                   and heads[0]["line"] != heads[1]["line"]
                   and self._open_bin(heads[0]["line"]) is None
                   and self._open_bin(heads[1]["line"]) is None
                   and sum(b.state == "free" for b in self.bins) == 1)
        for lane in (0, 1):
            if heads[lane] is None:
                continue
            if lane == 0 and contest and self.prefer1:
                self._starve(cycle)
                continue
            if self._bin_append(cycle, heads[lane]):
                lanes[lane]["tiles"].pop(0)
                if lane == 1:
                    self.prefer1 = False
            elif lane == 1 and contest:
                self.prefer1 = True

    def _accept(self, item, state):
        request = item.request
        tiles = self.tile_requests(request)
        tracker = 0
        if len(tiles) > 1:
            if not self.tracker.free_indices():
                return False
            tracker = self.tracker.allocate(len(tiles))
        self.counters["requests"] += 1
        for tile in tiles:
            entry = pack_bin_entry(request.ray, len(tiles) > 1, tracker, tile.x0,
                                   tile.y0, tile.mask, tile.fx, tile.fy)
            state["tiles"].append(dict(line=tile.line, bank=tile.bank, entry=entry,
                                       lane=item.lane, fragments=len(tiles)))
        return True

    def _open_bin(self, line):
        for b in self.bins:
            if b.state == "open" and b.line == line:
                return b
        return None

    def _bin_append(self, cycle, tile):
        # Lane 0 is served first, so two entries for one new line share a
        # bin, and lane 1 opens a new bin when lane 0's entry fills the last
        # slot of the old one.
        b = self._open_bin(tile["line"])
        if b is not None:
            b.entries.append(tile)
            if len(b.entries) == BIN_SLOTS:
                self._close(b, "full")
            return True

        free = [b for b in self.bins if b.state == "free"]
        if free:
            b = free[0]
            b.state = "open"
            b.line = tile["line"]
            b.bank = tile["bank"]
            b.entries = [tile]
            b.first_cycle = cycle
            b.sent = 0
            return True

        self._starve(cycle)
        return False

    def _starve(self, cycle):
        """A lane needs a bin and gets none. We close the oldest open bin
        only when no bin is already closed and on its way out, since that one
        frees a bin soon."""
        if not any(b.state in ("ready", "flushing") for b in self.bins):
            open_bins = [b for b in self.bins if b.state == "open"]
            if open_bins:
                oldest = min(open_bins, key=lambda b: (b.first_cycle, b.index))
                self._close(oldest, "timeout" if self._timed_out(oldest, cycle) else "forced")

    # The age is 0 in the cycle after the first entry, so a bin times out
    # T + 1 cycles after it and takes entries in T + 2 cycles.
    def _timed_out(self, b, cycle):
        return cycle - b.first_cycle > self.timeout

    def _close_step(self, cycle):
        for b in self.bins:
            if b.state == "open" and self._timed_out(b, cycle):
                self._close(b, "timeout")

    def _close(self, b, cause):
        b.state = "ready"
        self.counters["flush_" + cause] += 1

    def _flush_step(self, cycle, streams, responses, phase):
        for k in (0, 1):
            if streams[k] is None:
                other = streams[1 - k]
                # Oldest means the earliest first entry
                candidates = [b for b in self.bins if b.state == "ready"
                              and (other is None or b.bank != other.bank)]
                if candidates:
                    chosen = min(candidates, key=lambda b: (b.first_cycle, b.index))
                    chosen.state = "flushing"
                    chosen.stream_start = cycle
                    streams[k] = chosen

        # The stream that started earlier reads the register file first, and
        # stream 0 wins between streams that started in the same cycle.
        order = sorted((k for k in (0, 1) if streams[k] is not None),
                       key=lambda k: (streams[k].stream_start, k))
        used = set()
        for k in order:
            b = streams[k]
            regfile = b.sent % NUM_REGFILES
            if regfile in used:
                continue
            used.add(regfile)
            tile = b.entries[b.sent]
            b.sent += 1
            hit, data = self.banks[b.bank].access(b.line, self.fetch)
            if not hit:
                self.counters["l2_requests"] += 1
            ray = tile["entry"] & 0xFFFF
            responses.append(Response(ray=ray, sums=entry_sums(tile["entry"], data),
                                      fragments=tile["fragments"], last=False,
                                      phase=phase, lane=tile["lane"], bank=b.bank,
                                      line=b.line, hit=hit,
                                      cycle=cycle + HIT_LATENCY))
            self.counters["responses"] += 1
            fields = unpack_bin_entry(tile["entry"])
            if fields["split"]:
                self.tracker.release(fields["tracker"])
            if b.sent == len(b.entries):
                b.state = "free"
                b.entries = []
                streams[k] = None

    @staticmethod
    def _mark_last(responses):
        seen = {}
        for response in responses:
            seen[response.ray] = seen.get(response.ray, 0) + 1
            response.last = seen[response.ray] == response.fragments
