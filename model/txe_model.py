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


# ----------------------------------------------------------------------------
# Control registers
# ----------------------------------------------------------------------------

ADDRESS_ID = 0x000
ADDRESS_INFO = 0x004
ADDRESS_CTRL = 0x008
ADDRESS_THRESH = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_FRAME_COUNT = 0x014
ADDRESS_BLOCK_COUNT = 0x018
ADDRESS_DCT_COUNT = 0x01C

ID_VALUE = 0x54584531
INFO_REVISION_SHIFT = 4
INFO_REVISION_MASK = 0xF << INFO_REVISION_SHIFT
STATUS_CORE_READY = 1 << 0
STATUS_CFG_BUSY = 1 << 1
STATUS_FRAMING_ERROR = 1 << 2
RESPONSE_OKAY = 0


def is_clear(address, data, strobe):
    return address == ADDRESS_STATUS and bool(strobe & 1) and bool(data & STATUS_FRAMING_ERROR)


@dataclass
class Transfer:
    config: Config
    clear: bool
    captured: bool = False


class ControlRegisters:
    """Registers and both crossings at the level of transfers.

    Every method is one event. A write made in the cycle of a load is
    modelled as a write right after transfer_load(), because the held data
    takes the values from before that edge.

    revision is the metal revision in INFO bits 7:4 (0 up to release 1.2,
    1 from release 1.3). No event changes it.
    """

    def __init__(self, lanes=DEFAULT_LANES, revision=0):
        if not 0 <= revision <= 0xF:
            raise ValueError(f"revision {revision} out of range")
        self.lanes = lanes
        self.revision = revision

        # core side
        self.core_in_reset = False
        self.core_config = None
        self.core_framing_error = False
        self.core_counts = [0, 0, 0]

        # control side, just after both resets with CORE_READY still 0
        self.control_in_reset = False
        self.core_ready = False
        self.ctrl = DEFAULT_CTRL
        self.thresh = DEFAULT_THRESH
        self.dirty = True
        self.pending_clear = False
        self.transfer = None
        self.framing_error_copy = False
        self.count_copies = [0, 0, 0]

    # ------------------------------------------------------------------
    # Control port
    # ------------------------------------------------------------------

    @property
    def cfg_busy(self):
        return self.dirty or self.transfer is not None

    @property
    def status(self):
        return (int(self.core_ready) * STATUS_CORE_READY
                | int(self.cfg_busy) * STATUS_CFG_BUSY
                | int(self.framing_error_copy) * STATUS_FRAMING_ERROR)

    @property
    def info(self):
        return self.lanes | self.revision << INFO_REVISION_SHIFT

    def read(self, address):
        self._check_port()
        values = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_INFO: self.info,
            ADDRESS_CTRL: self.ctrl,
            ADDRESS_THRESH: self.thresh,
            ADDRESS_STATUS: self.status,
            ADDRESS_FRAME_COUNT: self.count_copies[0],
            ADDRESS_BLOCK_COUNT: self.count_copies[1],
            ADDRESS_DCT_COUNT: self.count_copies[2],
        }
        return values.get(address, 0)

    def write(self, address, data, strobe=0xF):
        self._check_port()
        if address == ADDRESS_CTRL:
            if strobe & 1:
                self.ctrl = data & 0x3
            self.dirty = True
        elif address == ADDRESS_THRESH:
            if strobe & 1:
                self.thresh = (self.thresh & 0xFF00) | (data & 0x00FF)
            if strobe & 2:
                self.thresh = (self.thresh & 0x00FF) | (data & 0xFF00)
            self.dirty = True
        elif is_clear(address, data, strobe) and self.core_ready:
            self.dirty = True
            self.pending_clear = True
        return RESPONSE_OKAY

    def access(self, read_address, write_address, data, strobe=0xF):
        """Read and write taking effect on one edge: the read sees the old value."""
        value = self.read(read_address)
        return value, self.write(write_address, data, strobe)

    def _check_port(self):
        if self.control_in_reset:
            raise RuntimeError("control port accepts nothing in reset")

    # ------------------------------------------------------------------
    # Configuration transfer
    # ------------------------------------------------------------------

    @property
    def can_load(self):
        return (not self.control_in_reset and self.core_ready and self.dirty
                and self.transfer is None)

    def transfer_load(self):
        if not self.can_load:
            return False
        self.transfer = Transfer(Config.from_registers(self.ctrl, self.thresh),
                                 self.pending_clear)
        self.dirty = False
        self.pending_clear = False
        return True

    def core_capture(self, framing_error=False):
        """Capture of the open transfer, with a framing error detected in that cycle or not."""
        if self.core_in_reset or self.transfer is None or self.transfer.captured:
            return False
        self.transfer.captured = True
        self.core_config = self.transfer.config
        if self.transfer.clear:
            self.core_framing_error = False
        if framing_error:
            self.core_framing_error = True
        return True

    def transfer_complete(self):
        if self.transfer is None or not self.transfer.captured:
            return False
        self.transfer = None
        return True

    def run_transfer(self, framing_error=False):
        return (self.transfer_load() and self.core_capture(framing_error)
                and self.transfer_complete())

    # ------------------------------------------------------------------
    # Core events and status copy
    # ------------------------------------------------------------------

    def framing_error_detected(self):
        if self.core_in_reset:
            raise RuntimeError("core detects nothing in reset")
        self.core_framing_error = True

    def count(self, frames=0, blocks=0, dcts=0):
        if self.core_in_reset:
            raise RuntimeError("core counts nothing in reset")
        for index, amount in enumerate((frames, blocks, dcts)):
            self.core_counts[index] = (self.core_counts[index] + amount) & 0xFFFFFFFF

    def status_copy(self):
        if self.control_in_reset:
            return False
        self.framing_error_copy = self.core_framing_error
        self.count_copies = list(self.core_counts)
        return True

    # ------------------------------------------------------------------
    # Resets. Each lasts until the other side has seen it.
    # ------------------------------------------------------------------

    def core_reset_begin(self):
        self.core_in_reset = True
        self.core_config = None
        self.core_framing_error = False
        self.core_counts = [0, 0, 0]
        if not self.control_in_reset:
            self._core_not_ready()

    def core_reset_end(self, ready=True):
        self.core_in_reset = False
        if ready:
            self.core_ready_rise()

    def core_ready_rise(self):
        if self.control_in_reset or self.core_in_reset:
            raise RuntimeError("CORE_READY rises only with both sides out of reset")
        self.core_ready = True

    def core_reset(self):
        self.core_reset_begin()
        self.core_reset_end()

    def control_reset_begin(self):
        self.control_in_reset = True
        self.ctrl = DEFAULT_CTRL
        self.thresh = DEFAULT_THRESH
        self.framing_error_copy = False
        self.count_copies = [0, 0, 0]
        self._core_not_ready()

    def control_reset_end(self, ready=True):
        self.control_in_reset = False
        if ready and not self.core_in_reset:
            self.core_ready_rise()

    def control_reset(self):
        self.control_reset_begin()
        self.control_reset_end()

    def _core_not_ready(self):
        # the request falls, so a transfer the core has not captured is dropped
        self.core_ready = False
        self.dirty = True
        self.pending_clear = False
        self.transfer = None
