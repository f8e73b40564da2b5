import random
from collections import Counter
from dataclasses import dataclass, field

# FORMATS

SCALE_ONE = 0x10000
SIZE_LIMIT = 4096
TILE_BEATS = 32
SLOTS = 8

WIDTH = 0x000
HEIGHT = 0x001
SCALE_X = 0x002
SCALE_Y = 0x003
INVALIDATE = 0x008
PHASE_TABLE = 0x040
RANGE_TABLE = 0x080


class ModelError(Exception):
    pass


class ModelHang(ModelError):
    pass


# LINK ENTRIES

@dataclass
class RequestEntry:
    data: int
    config: bool = False
    gap: int = 0
    hold: bool = False       # res_ready falls at this entry's handshake


@dataclass
class FillEntry:
    data: int = 0
    flush: bool = False
    guide: bool = False
    tile_x: int = 0
    tile_y: int = 0
    beat: int = 0
    gap: int = 0
    after_issued: int = 0
    release: bool = False    # res_ready rises once this beat is taken


@dataclass
class Result:
    request: int
    ident: int
    pixels: tuple

    @property
    def rgb(self):
        word = 0
        for k, (red, green, blue) in enumerate(self.pixels):
            word |= (red | green << 8 | blue << 16) << (24 * k)
        return word


def pack_request(pixels, ident):
    data = (ident & 0xFF) << 96
    for k, (x, y) in enumerate(pixels):
        data |= (x & 0xFFF) << (24 * k) | (y & 0xFFF) << (24 * k + 12)
    return data


def unpack_request(data):
    pixels = tuple(((data >> (24 * k)) & 0xFFF, (data >> (24 * k + 12)) & 0xFFF) for k in range(4))
    return pixels, (data >> 96) & 0xFF


def pack_packet(address, value, ignored=0):
    return (value & 0xFFFFFFFF) | (address & 0xFFF) << 32 | (ignored & ((1 << 60) - 1)) << 44


def unpack_packet(data):
    return (data >> 32) & 0xFFF, data & 0xFFFFFFFF


def packet_kind(address):
    if address <= SCALE_Y:
        return "descriptor"
    if address == INVALIDATE:
        return "invalidate"
    if PHASE_TABLE <= address < RANGE_TABLE + 32:
        return "table"
    return "ignored"


def is_quad(pixels):
    (x, y) = pixels[0]
    return pixels[1] == (x + 1, y) and pixels[2] == (x, y + 1) and pixels[3] == (x + 1, y + 1)


def tile_slot(tile_x, tile_y):
    return 4 * (tile_y & 1) + (tile_x & 3)


# DATAPATH

RECIPROCAL = [-(-(1 << 24) // m) for m in range(256, 512)]


def map_axis(coordinate, scale):
    position = (2 * coordinate + 1) * scale - 65536
    return (position >> 17) - 1, (position >> 13) & 15


def unmasked_range(origin, size):
    low = max(0, -origin)
    high = min(3, size - 1 - origin)
    if low > high:
        return None
    return low, high


def normalize(colour_sum, weight_sum, counts=None):
    top = weight_sum.bit_length() - 1
    if top >= 8:
        mantissa = weight_sum >> (top - 8)
        scaled = colour_sum >> (top - 8)
    else:
        mantissa = weight_sum << (8 - top)
        scaled = colour_sum << (8 - top)
    quotient = (scaled * RECIPROCAL[mantissa - 256]) >> 24
    if counts is not None:
        # never taken while colours are bytes, see test_clamp_unreachable
        if quotient > 255:
            counts["clamp"] += 1
        elif quotient == 255 and colour_sum < 255 * weight_sum:
            counts["rounded to 255"] += 1
    return min(255, quotient)


def nearest_tap(phase, span):
    choice = 1 if phase < 8 else 2
    return min(max(choice, span[0]), span[1])


@dataclass(frozen=True)
class PixelSetup:
    x: int
    y: int
    origin_x: int
    origin_y: int
    phase_x: int
    phase_y: int
    columns: tuple
    rows: tuple

    @property
    def unmasked(self):
        return self.columns is not None and self.rows is not None

    @property
    def mask(self):
        column_bits = sum(1 << i for i in range(self.columns[0], self.columns[1] + 1)) if self.columns else 0
        row_bits = sum(1 << j for j in range(self.rows[0], self.rows[1] + 1)) if self.rows else 0
        return column_bits | row_bits << 4

    def taps(self):
        for j in range(self.rows[0], self.rows[1] + 1):
            for i in range(self.columns[0], self.columns[1] + 1):
                yield i, j

    def tap_tiles(self):
        if not self.unmasked:
            return set()
        first_x = (self.origin_x + self.columns[0]) >> 4
        last_x = (self.origin_x + self.columns[1]) >> 4
        first_y = (self.origin_y + self.rows[0]) >> 4
        last_y = (self.origin_y + self.rows[1]) >> 4
        return {(tx, ty) for tx in range(first_x, last_x + 1) for ty in range(first_y, last_y + 1)}

    def guide_tile(self):
        return (self.x >> 5, self.y >> 5) if self.unmasked else None


def setup_pixel(x, y, width, height, scale_x, scale_y):
    origin_x, phase_x = map_axis(x, scale_x)
    origin_y, phase_y = map_axis(y, scale_y)
    return PixelSetup(x, y, origin_x, origin_y, phase_x, phase_y,
                      unmasked_range(origin_x, width), unmasked_range(origin_y, height))


def filter_pixel(setup, guide_value, texel, phase_table, range_table, counts=None):
    """Filter one pixel; texel(i, j) gives the 32-bit texel of tap column i, row j.

    counts, a Counter, collects the channels that take the clamp and those whose
    inexact quotient rounds up to 255.
    """
    if not setup.unmasked:
        return (0, 0, 0)

    weight_sum = 0
    colour_sums = [0, 0, 0]
    for i, j in setup.taps():
        value = texel(i, j)
        spatial = phase_table(setup.phase_x, i) * phase_table(setup.phase_y, j)
        difference = abs(guide_value - (value >> 24)) >> 3
        weight = ((spatial * range_table(difference)) >> 8) & 0xFFFF
        weight_sum += weight
        for channel in range(3):
            colour_sums[channel] += weight * ((value >> (8 * channel)) & 0xFF)

    if weight_sum:
        return tuple(normalize(colour_sums[channel], weight_sum, counts) for channel in range(3))

    # zero weight sum
    value = texel(nearest_tap(setup.phase_x, setup.columns), nearest_tap(setup.phase_y, setup.rows))
    return (value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF)


# CACHES

class TapCache:
    def __init__(self):
        self.columns = [[None] * 256, [None] * 256]
        self.tags = [None] * SLOTS
        self.valid = [False] * SLOTS

    @staticmethod
    def address(word, y):
        tile_x = word >> 2
        tile_y = y >> 4
        return (tile_y & 1) << 7 | (tile_x & 3) << 5 | (y & 15) << 1 | (word >> 1) & 1

    def write_beat(self, tile_x, tile_y, beat, data):
        y = 16 * tile_y + (beat >> 1)
        even_word = 4 * tile_x + 2 * (beat & 1)
        address = self.address(even_word, y)
        texels = tuple((data >> (32 * n)) & 0xFFFFFFFF for n in range(8))
        self.columns[0][address] = texels[0:4]
        self.columns[1][address] = texels[4:8]

    def read_row(self, origin_x, y):
        first = origin_x >> 2
        texels = ()
        for word in (first, first + 1):
            texels += self.columns[word & 1][self.address(word, y)] or (None,) * 4
        return texels[origin_x & 3:(origin_x & 3) + 4]


class GuideCache:
    def __init__(self):
        self.banks = [[[None] * 8 for _ in range(256)] for _ in range(4)]
        self.tags = [None] * SLOTS
        self.valid = [False] * SLOTS

    @staticmethod
    def locate(x, y):
        slot = tile_slot(x >> 5, y >> 5)
        column = x & 31
        row = y & 31
        bank = 2 * (y & 1) + (x & 1)
        return bank, slot << 5 | (row >> 1) << 1 | column >> 4, (column >> 1) & 7

    def write_beat(self, tile_x, tile_y, beat, data):
        for column in range(32):
            bank, address, byte = self.locate(32 * tile_x + column, 32 * tile_y + beat)
            self.banks[bank][address][byte] = (data >> (8 * column)) & 0xFF

    def read(self, x, y):
        bank, address, byte = self.locate(x, y)
        return self.banks[bank][address][byte]


# SAMPLER STATE

@dataclass
class Pass:
    request: int
    number: int
    pixels: tuple
    setups: tuple
    tap_tiles: frozenset
    guide_tiles: frozenset
    results: dict = field(default_factory=dict)

    @property
    def tap_slots(self):
        return {tile_slot(*tile) for tile in self.tap_tiles}

    @property
    def guide_slots(self):
        return {tile_slot(*tile) for tile in self.guide_tiles}

    def describe(self):
        pixels = ", ".join("(%d,%d)" % (s.x, s.y) for s in self.setups)
        return "pass %d of request %d, pixels %s" % (self.number, self.request, pixels)


class Sampler:
    def __init__(self):
        self.phase_table = [[None] * 4 for _ in range(16)]
        self.range_table = [None] * 32
        self.taps = TapCache()
        self.guides = GuideCache()
        self.counts = Counter()
        self.reset()

    def reset(self):
        self.width = 0
        self.height = 0
        self.scale_x = SCALE_ONE
        self.scale_y = SCALE_ONE
        self.taps.valid = [False] * SLOTS
        self.guides.valid = [False] * SLOTS
        self.open_tile = None
        self.drops = 0

    # configuration packets

    def write_register(self, address, value):
        kind = packet_kind(address)
        if address == WIDTH:
            self.width = min(value, SIZE_LIMIT)
        elif address == HEIGHT:
            self.height = min(value, SIZE_LIMIT)
        elif address == SCALE_X:
            self.scale_x = min(value, SCALE_ONE)
        elif address == SCALE_Y:
            self.scale_y = min(value, SCALE_ONE)
        elif kind == "table" and address < RANGE_TABLE:
            entry = address - PHASE_TABLE
            self.phase_table[entry >> 2][entry & 3] = value & 0xFF
        elif kind == "table":
            self.range_table[address - RANGE_TABLE] = value & 0xFF
        return kind

    def phase_weight(self, phase, tap):
        value = self.phase_table[phase][tap]
        if value is None:
            raise ModelError("PT[%d][%d] is read before it is written" % (phase, tap))
        return value

    def range_weight(self, difference):
        value = self.range_table[difference]
        if value is None:
            raise ModelError("RT[%d] is read before it is written" % difference)
        return value

    # requests and passes

    def setup(self, x, y):
        return setup_pixel(x, y, self.width, self.height, self.scale_x, self.scale_y)

    def plan_request(self, request, data, first_pass=0):
        pixels, _ = unpack_request(data)
        setups = [self.setup(x, y) for x, y in pixels]
        if is_quad(pixels):
            groups = [(0, 1, 2, 3)]
        else:
            groups = [(k,) for k in range(4)]

        passes = []
        for number, group in enumerate(groups):
            tap_tiles = set()
            guide_tiles = set()
            for k in group:
                tap_tiles |= setups[k].tap_tiles()
                if setups[k].unmasked:
                    guide_tiles.add(setups[k].guide_tile())
            item = Pass(request, first_pass + number, group, tuple(setups[k] for k in group),
                        frozenset(tap_tiles), frozenset(guide_tiles))
            for kind, tiles in (("tap", tap_tiles), ("guide", guide_tiles)):
                if len({tile_slot(*tile) for tile in tiles}) < len(tiles):
                    raise ModelHang("%s needs two %s tiles in one slot: %s" % (item.describe(), kind, sorted(tiles)))
            passes.append(item)
        return passes

    def pass_blocker(self, item):
        for kind, cache, tiles in (("tap", self.taps, item.tap_tiles), ("guide", self.guides, item.guide_tiles)):
            for tile in sorted(tiles):
                slot = tile_slot(*tile)
                if not cache.valid[slot] or cache.tags[slot] != tile:
                    return "%s tile %s in slot %d" % (kind, tile, slot)
        return None

    def issue(self, item):
        if self.pass_blocker(item) is not None:
            raise ModelError("%s issued while %s is missing" % (item.describe(), self.pass_blocker(item)))
        for k, setup in zip(item.pixels, item.setups):
            item.results[k] = self.filter_cached(setup)
        return item.results

    def filter_cached(self, setup):
        if not setup.unmasked:
            return (0, 0, 0)

        guide_value = self.guides.read(setup.x, setup.y)
        if guide_value is None:
            raise ModelError("guide byte at (%d,%d) read before it is written" % (setup.x, setup.y))
        rows = {j: self.taps.read_row(setup.origin_x, setup.origin_y + j)
                for j in range(setup.rows[0], setup.rows[1] + 1)}

        def texel(i, j):
            value = rows[j][i]
            if value is None:
                raise ModelError("texel (%d,%d) read before it is written" % (setup.origin_x + i, setup.origin_y + j))
            return value

        return filter_pixel(setup, guide_value, texel, self.phase_weight, self.range_weight, self.counts)

    # fills

    def beat_target(self, entry):
        cache = self.guides if entry.guide else self.taps
        return cache, tile_slot(entry.tile_x, entry.tile_y)

    def apply_beat(self, entry, close=True):
        """Apply the beat rules to the beat at the head of the fill FIFO."""
        if entry.flush:
            raise ModelError("a flush marker is not a data beat")
        cache, slot = self.beat_target(entry)
        tile = (entry.tile_x, entry.tile_y)
        kind = "guide" if entry.guide else "tap"

        if entry.beat == 0:
            self.open_tile = (kind, tile, 1)
            cache.tags[slot] = tile
            cache.valid[slot] = False
            cache.write_beat(entry.tile_x, entry.tile_y, 0, entry.data)
            return "opened"

        if self.open_tile != (kind, tile, entry.beat):
            self.drops = min(255, self.drops + 1)
            return "dropped"

        cache.write_beat(entry.tile_x, entry.tile_y, entry.beat, entry.data)
        if entry.beat < TILE_BEATS - 1:
            self.open_tile = (kind, tile, entry.beat + 1)
            return "written"
        self.open_tile = None
        if close:
            cache.valid[slot] = True
        return "closed"

    def invalidate(self):
        # A tile left open at the pair has no specified outcome, so the model refuses it.
        if self.open_tile is not None:
            raise ModelError("invalidate pair retires while %s tile %s is open" % self.open_tile[:2])
        self.taps.valid = [False] * SLOTS
        self.guides.valid = [False] * SLOTS


# UNTIMED RUN

@dataclass
class FunctionalRun:
    results: list
    passes: list
    drops: int
    sampler: Sampler


def run_functional(requests, fills, policy="requests", seed=0, sampler=None):
    """Play both streams in an order the given policy picks among all legal ones.

    Any order that honours after_issued is one a real front end can produce, so a
    contract-abiding case gives the same results under every policy.
    """
    sampler = sampler or Sampler()
    chooser = random.Random(seed)
    results = []
    passes = []
    queue = []
    pixels = {}
    request_index = 0
    fill_index = 0
    issued = 0

    while True:
        actions = []
        fill = fills[fill_index] if fill_index < len(fills) else None
        fill_open = fill is not None and fill.after_issued <= issued

        if request_index < len(requests):
            entry = requests[request_index]
            if entry.config:
                address, _ = unpack_packet(entry.data)
                if packet_kind(address) != "invalidate":
                    actions.append("packet")
                elif fill_open and fill.flush:
                    actions.append("pair")
            else:
                if not queue:
                    queue = sampler.plan_request(request_index, entry.data, len(passes))
                    passes.extend(queue)
                if sampler.pass_blocker(queue[0]) is None:
                    actions.append("issue")
        if fill_open and not fill.flush:
            actions.append("beat")

        if not actions:
            if request_index >= len(requests) and fill_index >= len(fills):
                break
            raise ModelHang(describe_hang(sampler, requests, request_index, queue, fill, issued))

        if policy == "requests":
            action = actions[0]
        elif policy == "fills":
            action = actions[-1]
        else:
            action = chooser.choice(actions)

        if action == "packet":
            sampler.write_register(*unpack_packet(requests[request_index].data))
            request_index += 1
        elif action == "pair":
            sampler.invalidate()
            request_index += 1
            fill_index += 1
        elif action == "issue":
            item = queue.pop(0)
            pixels.update(sampler.issue(item))
            issued += 1
            if not queue:
                _, ident = unpack_request(requests[request_index].data)
                results.append(Result(request_index, ident, tuple(pixels[k] for k in range(4))))
                pixels = {}
                request_index += 1
        else:
            sampler.apply_beat(fill)
            fill_index += 1

    return FunctionalRun(results, passes, sampler.drops, sampler)


def describe_hang(sampler, requests, request_index, queue, fill, issued):
    if request_index < len(requests) and requests[request_index].config:
        waiting = "request entry %d, an invalidate packet, waits for its marker" % request_index
    elif queue:
        waiting = "%s waits for %s" % (queue[0].describe(), sampler.pass_blocker(queue[0]))
    else:
        waiting = "the request stream is done"
    if fill is None:
        blocked = "the fill stream is done"
    elif fill.after_issued > issued:
        blocked = "the next fill entry waits for %d issued passes and %d have issued" % (fill.after_issued, issued)
    else:
        blocked = "the next fill entry is a flush marker"
    return "hang: %s, and %s" % (waiting, blocked)


# FRONT END

@dataclass
class TileSend:
    guide: bool
    tile_x: int
    tile_y: int
    epoch: int
    first_pass: int
    after_issued: int
    gap: int = 0


@dataclass
class MarkerSend:
    after_issued: int = 0
    gap: int = 0


def plan_tiles(requests):
    """Order tile sends as the texture front end must.

    Tiles go in the order in which passes first need them, and a tile that replaces
    another in its slot waits for every earlier pass that needs the old one.
    """
    sampler = Sampler()
    sends = []
    resident = {}
    last_need = {}
    epoch = 0
    pass_count = 0

    for index, entry in enumerate(requests):
        if entry.config:
            address, value = unpack_packet(entry.data)
            if packet_kind(address) == "invalidate":
                sends.append(MarkerSend())
                resident = {}
                last_need = {}
                epoch += 1
            elif packet_kind(address) == "descriptor":
                sampler.write_register(address, value)
            continue

        for item in sampler.plan_request(index, entry.data, pass_count):
            needs = [(False, tile) for tile in sorted(item.tap_tiles)]
            needs += [(True, tile) for tile in sorted(item.guide_tiles)]
            for guide, tile in needs:
                key = (guide, tile_slot(*tile))
                if resident.get(key) != tile:
                    wait = 0
                    if key in resident:
                        wait = last_need[(guide, resident[key])] + 1
                    sends.append(TileSend(guide, tile[0], tile[1], epoch, item.number, wait))
                    resident[key] = tile
                last_need[(guide, tile)] = item.number
            pass_count += 1
    return sends
