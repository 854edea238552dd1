# ----------------------------------------------------------------------------
# txe_model.py
# Bit-exact reference model of the text-block encoder
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DEFAULT_LANES = 6
DEFAULT_THRESH = 0x0100
DEFAULT_CTRL = 0x3

BLOCK_PIXELS = 64
BLOCK_BEATS = 32
HIST_ENTRIES = 8
CLUSTERS = 4
CACHE_ENTRIES = 256

TYPE_MASK1 = 0
TYPE_EXACT = 1
TYPE_CLUSTER = 2
TYPE_DCT = 3
TYPE_NAMES = ("mask1", "exact", "cluster", "dct")

FRAME_TAG = 0xE0
FRAME_RECORD_BYTES = 5
DCT_RECORD_BYTES = 3


# ----------------------------------------------------------------------------
# Pixel helpers
# ----------------------------------------------------------------------------

def pack_color(color):
    return (color[0] << 16) | (color[1] << 8) | color[2]


def unpack_color(value):
    return ((value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def color_hash(color):
    return color[0] ^ rotl8(color[1], 3) ^ rotl8(color[2], 5)


def distance(pixel, centroid):
    return (abs(pixel[0] - centroid[0])
            + abs(pixel[1] - centroid[1])
            + abs(pixel[2] - centroid[2]))


def refresh_component(total, count):
    return (2 * total + count) // (2 * count)


# ----------------------------------------------------------------------------
# Stream objects
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    thresh: int = DEFAULT_THRESH
    cache_en: bool = True
    pass2_en: bool = True

    @property
    def ctrl(self):
        return int(self.cache_en) | (int(self.pass2_en) << 1)

    @property
    def word(self):
        return (self.ctrl << 16) | (self.thresh & 0xFFFF)

    @classmethod
    def from_registers(cls, ctrl, thresh):
        return cls(thresh & 0xFFFF, bool(ctrl & 1), bool(ctrl & 2))


@dataclass
class Block:
    col: int
    row: int
    pixels: list

    def __post_init__(self):
        if len(self.pixels) != BLOCK_PIXELS:
            raise ValueError(f"block ({self.col},{self.row}) has {len(self.pixels)} pixels")
        if not (0 <= self.col < 512 and 0 <= self.row < 256):
            raise ValueError(f"block position ({self.col},{self.row}) out of range")
        for pixel in self.pixels:
            if len(pixel) != 3 or not all(0 <= value <= 0xFF for value in pixel):
                raise ValueError(f"bad pixel {pixel!r}")
        self.pixels = [tuple(pixel) for pixel in self.pixels]


@dataclass
class Frame:
    config: Config
    blocks: list
    eof: bool = True


@dataclass
class Histogram:
    colors: list
    counts: list
    entry_of: list
    untracked: int


@dataclass
class Decision:
    type: int
    palette: list
    mask: list
    error1: int = None
    error2: int = None
    seeds: list = None
    assign1: list = None
    assign2: list = None
    histogram: Histogram = None

    @property
    def ncolors(self):
        return 0 if self.type == TYPE_DCT else len(self.palette)

    @property
    def passes(self):
        return (self.error1 is not None) + (self.error2 is not None)


@dataclass
class BlockResult:
    frame: int
    index: int
    col: int
    row: int
    lane: int
    sof: bool
    eof: bool
    config: Config
    decision: Decision
    block: Block = None
    hits: list = field(default_factory=list)
    indices: list = field(default_factory=list)
    record: bytes = b""


# ----------------------------------------------------------------------------
# Lane algorithm
# ----------------------------------------------------------------------------

def histogram(pixels):
    colors = []
    counts = []
    entry_of = []
    untracked = 0
    for pixel in pixels:
        if pixel in colors:
            entry = colors.index(pixel)
            counts[entry] += 1
        elif len(colors) < HIST_ENTRIES:
            entry = len(colors)
            colors.append(pixel)
            counts.append(1)
        else:
            entry = -1
            untracked += 1
        entry_of.append(entry)
    return Histogram(colors, counts, entry_of, untracked)


def select_seeds(hist):
    order = sorted(range(len(hist.colors)), key=lambda entry: (-hist.counts[entry], entry))
    return order[:CLUSTERS]


def cluster_pass(pixels, centroids):
    sums = [[0, 0, 0] for _ in range(CLUSTERS)]
    counts = [0] * CLUSTERS
    assign = []
    error = 0
    for pixel in pixels:
        best = 0
        best_distance = distance(pixel, centroids[0])
        for cluster in range(1, CLUSTERS):
            candidate = distance(pixel, centroids[cluster])
            if candidate < best_distance:
                best = cluster
                best_distance = candidate
        for component in range(3):
            sums[best][component] += pixel[component]
        counts[best] += 1
        error += best_distance
        assign.append(best)
    return assign, error, sums, counts


def refresh_centroids(centroids, sums, counts):
    refreshed = []
    for cluster in range(CLUSTERS):
        if counts[cluster] == 0:
            refreshed.append(centroids[cluster])
        else:
            refreshed.append(tuple(refresh_component(sums[cluster][component], counts[cluster])
                                   for component in range(3)))
    return refreshed


def classify(pixels, config):
    hist = histogram(pixels)

    # exact masks
    if hist.untracked == 0 and len(hist.colors) <= 4:
        block_type = TYPE_MASK1 if len(hist.colors) <= 2 else TYPE_EXACT
        return Decision(block_type, list(hist.colors), list(hist.entry_of), histogram=hist)

    # pass 1 from the seeds
    seeds = select_seeds(hist)
    centroids = [hist.colors[entry] for entry in seeds]
    assign1, error1, sums, counts = cluster_pass(pixels, centroids)
    if error1 <= config.thresh:
        return Decision(TYPE_CLUSTER, centroids, assign1, error1, None, seeds, assign1,
                        histogram=hist)
    if not config.pass2_en:
        return Decision(TYPE_DCT, [], [], error1, None, seeds, assign1, histogram=hist)

    # pass 2 from the refreshed centroids
    refreshed = refresh_centroids(centroids, sums, counts)
    assign2, error2, _, _ = cluster_pass(pixels, refreshed)
    if error2 <= config.thresh:
        return Decision(TYPE_CLUSTER, refreshed, assign2, error1, error2, seeds, assign1,
                        assign2, hist)
    return Decision(TYPE_DCT, [], [], error1, error2, seeds, assign1, assign2, hist)


# ----------------------------------------------------------------------------
# Record encoding
# ----------------------------------------------------------------------------

def frame_record(lanes, config):
    return bytes([FRAME_TAG, lanes, config.thresh & 0xFF, (config.thresh >> 8) & 0xFF,
                  config.ctrl])


def pack_mask(block_type, mask):
    if block_type == TYPE_MASK1:
        data = bytearray(8)
        for pixel, value in enumerate(mask):
            data[pixel // 8] |= value << (pixel % 8)
    else:
        data = bytearray(16)
        for pixel, value in enumerate(mask):
            data[pixel // 4] |= value << (2 * (pixel % 4))
    return bytes(data)


def block_record(col, row, decision, hits):
    ncolors_code = max(decision.ncolors - 1, 0)
    header = bytes([(decision.type << 5) | (ncolors_code << 3) | ((col >> 8) & 1),
                    col & 0xFF, row & 0xFF])
    if decision.type == TYPE_DCT:
        return header

    hit_bits = 0
    palette = bytearray()
    for entry, color in enumerate(decision.palette):
        if hits[entry]:
            hit_bits |= 1 << entry
            palette.append(color_hash(color))
        else:
            palette.extend(color)
    return header + bytes([hit_bits]) + bytes(palette) + pack_mask(decision.type, decision.mask)


def pack_words(packet):
    words = []
    for start in range(0, len(packet), 8):
        chunk = packet[start:start + 8]
        last = start + 8 >= len(packet)
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        words.append((data, keep, int(last)))
    return words


def block_beats(pixels):
    beats = []
    for beat in range(BLOCK_BEATS):
        low = pack_color(pixels[2 * beat])
        high = pack_color(pixels[2 * beat + 1])
        beats.append((high << 24) | low)
    return beats


def block_tuser(col, row, sof, eof):
    return int(sof) | (int(eof) << 1) | ((col & 0x1FF) << 2) | ((row & 0xFF) << 11)


def stream_beats(frames):
    """Input beats as (tlast, tuser, tdata), tuser on the first beat of each block only."""
    beats = []
    for frame in frames:
        for index, block in enumerate(frame.blocks):
            sof = index == 0
            eof = frame.eof and index == len(frame.blocks) - 1
            tuser = block_tuser(block.col, block.row, sof, eof)
            for beat, data in enumerate(block_beats(block.pixels)):
                beats.append((int(beat == BLOCK_BEATS - 1), tuser if beat == 0 else 0, data))
    return beats


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

class Encoder:
    def __init__(self, lanes=DEFAULT_LANES):
        if not 1 <= lanes <= 8:
            raise ValueError(f"lane count {lanes} out of range")
        self.lanes = lanes
        self.cache_valid = [[False] * CACHE_ENTRIES for _ in range(lanes)]
        self.cache_color = [[0] * CACHE_ENTRIES for _ in range(lanes)]
        self.new_frame = [False] * lanes
        self.packet = bytearray()
        self.words = []
        self.dct_beats = []
        self.results = []
        self.frame_count = 0

    def close_packet(self):
        if self.packet:
            self.words.extend(pack_words(bytes(self.packet)))
            self.packet = bytearray()

    def lookup(self, lane, color):
        slot = color_hash(color)
        hit = self.cache_valid[lane][slot] and self.cache_color[lane][slot] == pack_color(color)
        if not hit:
            self.cache_color[lane][slot] = pack_color(color)
            self.cache_valid[lane][slot] = True
        return hit, slot

    def encode_block(self, block, config, sof, eof):
        lane = block.col % self.lanes

        # new-frame bits and cache clear
        if sof:
            self.new_frame = [True] * self.lanes
        if self.new_frame[lane]:
            self.cache_valid[lane] = [False] * CACHE_ENTRIES
            self.new_frame[lane] = False

        decision = classify(block.pixels, config)

        # palette lookups in palette order
        hits = []
        indices = []
        if decision.type != TYPE_DCT:
            for color in decision.palette:
                if config.cache_en:
                    hit, slot = self.lookup(lane, color)
                else:
                    hit, slot = False, color_hash(color)
                hits.append(hit)
                indices.append(slot)

        # records and packet framing
        if sof:
            self.close_packet()
            self.packet.extend(frame_record(self.lanes, config))
        record = block_record(block.col, block.row, decision, hits)
        self.packet.extend(record)
        if eof:
            self.close_packet()

        if decision.type == TYPE_DCT:
            for beat, data in enumerate(block_beats(block.pixels)):
                self.dct_beats.append((data, int(beat == BLOCK_BEATS - 1)))

        result = BlockResult(self.frame_count - 1, len(self.results), block.col, block.row, lane,
                             sof, eof, config, decision, block, hits, indices, record)
        self.results.append(result)
        return result

    def encode_frame(self, frame):
        if not frame.blocks:
            raise ValueError("a frame needs at least one block to carry its start")
        self.frame_count += 1
        for index, block in enumerate(frame.blocks):
            sof = index == 0
            eof = frame.eof and index == len(frame.blocks) - 1
            self.encode_block(block, frame.config, sof, eof)

    def encode(self, frames):
        for frame in frames:
            self.encode_frame(frame)
        return self

    @property
    def pending_bytes(self):
        return len(self.packet)


def encode(frames, lanes=DEFAULT_LANES):
    return Encoder(lanes).encode(frames)
