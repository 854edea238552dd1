# ----------------------------------------------------------------------------
# txe_decoder.py
# Code stream decoder with mirrored lane caches
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field

from txe_model import (BLOCK_BEATS, BLOCK_PIXELS, CACHE_ENTRIES, FRAME_RECORD_BYTES, FRAME_TAG,
                       TYPE_CLUSTER, TYPE_DCT, TYPE_EXACT, TYPE_MASK1, TYPE_NAMES, Config,
                       color_hash, unpack_color)


class DecodeError(Exception):
    pass


@dataclass
class DecodedBlock:
    col: int
    row: int
    lane: int
    type: int
    hits: list
    palette: list
    mask: list
    pixels: list


@dataclass
class DecodedFrame:
    lanes: int
    config: Config
    blocks: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Packet framing
# ----------------------------------------------------------------------------

def split_packets(words):
    packets = []
    current = bytearray()
    for number, (data, keep, last) in enumerate(words):
        if data >> 64 or keep >> 8:
            raise DecodeError(f"word {number}: field out of range")
        if last:
            count = keep.bit_length()
            if keep == 0 or keep != (1 << count) - 1:
                raise DecodeError(f"word {number}: last word tkeep {keep:02x} is not a low run")
        elif keep != 0xFF:
            raise DecodeError(f"word {number}: tkeep {keep:02x} before the end of a packet")
        else:
            count = 8
        raw = data.to_bytes(8, "little")
        if any(raw[count:]):
            raise DecodeError(f"word {number}: pad bytes are not 0")
        current.extend(raw[:count])
        if last:
            packets.append(bytes(current))
            current = bytearray()
    if current:
        raise DecodeError(f"{len(current)} bytes after the last tlast")
    return packets


def unpack_mask(block_type, data):
    if block_type == TYPE_MASK1:
        return [(data[pixel // 8] >> (pixel % 8)) & 1 for pixel in range(BLOCK_PIXELS)]
    return [(data[pixel // 4] >> (2 * (pixel % 4))) & 3 for pixel in range(BLOCK_PIXELS)]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    def __init__(self):
        self.frames = []
        self.caches = {}
        self.dct_position = 0

    def take_dct_block(self, dct_beats):
        if self.dct_position + BLOCK_BEATS > len(dct_beats):
            raise DecodeError("DCT record without its 32 beats")
        pixels = []
        for beat in range(BLOCK_BEATS):
            data, last = dct_beats[self.dct_position + beat]
            if last != (beat == BLOCK_BEATS - 1):
                raise DecodeError(f"DCT beat {self.dct_position + beat}: last is {last}")
            pixels.append(unpack_color(data & 0xFFFFFF))
            pixels.append(unpack_color(data >> 24))
        self.dct_position += BLOCK_BEATS
        return pixels

    def parse_block(self, packet, position, frame, dct_beats):
        if position + 3 > len(packet):
            raise DecodeError(f"block record cut at byte {position}")
        head = packet[position]
        block_type = head >> 5
        if block_type > TYPE_DCT or head & 0x06:
            raise DecodeError(f"byte {position}: bad record header {head:02x}")
        ncolors = ((head >> 3) & 3) + 1
        col = ((head & 1) << 8) | packet[position + 1]
        row = packet[position + 2]
        lane = col % frame.lanes
        position += 3

        if block_type == TYPE_DCT:
            if ncolors != 1:
                raise DecodeError(f"DCT record at ({col},{row}) with a color count")
            pixels = self.take_dct_block(dct_beats)
            frame.blocks.append(DecodedBlock(col, row, lane, block_type, [], [], [], pixels))
            return position

        allowed = {TYPE_MASK1: (1, 2), TYPE_EXACT: (3, 4), TYPE_CLUSTER: (4,)}[block_type]
        if ncolors not in allowed:
            raise DecodeError(f"type {block_type} record at ({col},{row}) with {ncolors} colors")
        if position >= len(packet):
            raise DecodeError(f"block record cut at byte {position}")
        hit_bits = packet[position]
        if hit_bits >> ncolors:
            raise DecodeError(f"hit bits {hit_bits:02x} beyond {ncolors} colors")
        position += 1

        # palette with the mirrored cache
        cache = self.caches.setdefault(lane, [None] * CACHE_ENTRIES)
        hits = []
        palette = []
        for entry in range(ncolors):
            if hit_bits >> entry & 1:
                if not frame.config.cache_en:
                    raise DecodeError(f"index sent with the cache disabled at ({col},{row})")
                slot = packet[position]
                if cache[slot] is None:
                    raise DecodeError(f"index {slot:02x} to an empty cache entry, lane {lane}")
                color = cache[slot]
                position += 1
                hits.append(True)
            else:
                color = tuple(packet[position:position + 3])
                if len(color) != 3:
                    raise DecodeError(f"palette cut at byte {position}")
                position += 3
                if frame.config.cache_en:
                    cache[color_hash(color)] = color
                hits.append(False)
            palette.append(color)

        mask_bytes = 8 if block_type == TYPE_MASK1 else 16
        if position + mask_bytes > len(packet):
            raise DecodeError(f"mask cut at byte {position}")
        mask = unpack_mask(block_type, packet[position:position + mask_bytes])
        position += mask_bytes
        if max(mask) >= ncolors:
            raise DecodeError(f"mask value beyond the palette at ({col},{row})")
        pixels = [palette[value] for value in mask]
        frame.blocks.append(DecodedBlock(col, row, lane, block_type, hits, palette, mask, pixels))
        return position

    def decode_packet(self, packet, dct_beats):
        if len(packet) < FRAME_RECORD_BYTES or packet[0] != FRAME_TAG:
            raise DecodeError("packet does not start with a frame record")
        lanes = packet[1]
        if not 1 <= lanes <= 8 or packet[4] >> 2:
            raise DecodeError(f"bad frame record {packet[:5].hex()}")
        config = Config.from_registers(packet[4], packet[2] | (packet[3] << 8))
        frame = DecodedFrame(lanes, config)
        self.frames.append(frame)

        # every lane starts the frame empty
        self.caches = {}

        position = FRAME_RECORD_BYTES
        while position < len(packet):
            if packet[position] == FRAME_TAG:
                raise DecodeError(f"frame record inside a packet at byte {position}")
            position = self.parse_block(packet, position, frame, dct_beats)

    def decode(self, words, dct_beats):
        for packet in split_packets(words):
            self.decode_packet(packet, dct_beats)
        if self.dct_position != len(dct_beats):
            raise DecodeError(f"{len(dct_beats) - self.dct_position} DCT beats left over")
        return self.frames


def decode(words, dct_beats):
    return Decoder().decode(words, dct_beats)


# ----------------------------------------------------------------------------
# Case listing
# ----------------------------------------------------------------------------

def read_case(prefix):
    def values(part):
        with open(f"{prefix}.{part}.hex") as handle:
            return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]

    words = [(value & (2**64 - 1), (value >> 64) & 0xFF, value >> 72) for value in values("dma")]
    beats = [(value & (2**48 - 1), value >> 48) for value in values("dct")]
    return words, beats


def main(argv):
    if len(argv) != 2:
        print("usage: txe_decoder.py tests/cases/NAME", file=sys.stderr)
        return 2
    frames = decode(*read_case(argv[1]))
    for number, frame in enumerate(frames):
        print(f"frame {number}  lanes {frame.lanes}  thresh {frame.config.thresh}  "
              f"cache_en {int(frame.config.cache_en)}  pass2_en {int(frame.config.pass2_en)}")
        for block in frame.blocks:
            palette = " ".join(("*" if hit else "") + "%02x%02x%02x" % color
                               for hit, color in zip(block.hits, block.palette))
            print(f"    col {block.col:<4}row {block.row:<4}lane {block.lane}  "
                  f"{TYPE_NAMES[block.type]:<8}{palette}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
