# ----------------------------------------------------------------------------
# test_model.py
# Reference model and decoder tests
# ----------------------------------------------------------------------------

import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from txe_decoder import DecodeError, decode  # noqa: E402
from txe_model import (ADDRESS_CTRL, ADDRESS_ID, ADDRESS_INFO, ADDRESS_STATUS,  # noqa: E402
                       ADDRESS_THRESH, DEFAULT_THRESH, ID_VALUE, INFO_REVISION_MASK,
                       RESPONSE_OKAY, STATUS_CFG_BUSY, STATUS_CORE_READY,
                       STATUS_FRAMING_ERROR, TYPE_CLUSTER, TYPE_DCT, TYPE_EXACT, TYPE_MASK1, Block,
                       Config, ControlRegisters, Encoder, Frame, classify, color_hash, encode,
                       histogram, refresh_component, select_seeds, stream_beats)


def gray(level, cb=128, cr=128):
    return (level, cb, cr)


def runs(*pairs):
    pixels = []
    for color, count in pairs:
        pixels.extend([color] * count)
    assert len(pixels) == 64
    return pixels


def one_frame(blocks, thresh=0x100, cache_en=True, pass2_en=True):
    return Frame(Config(thresh, cache_en, pass2_en), blocks)


# Worked block: seeds 0, 200, 100 and 150, pixels 120 and 121 join cluster 2.
# Pass 1 error is 20 + 21 = 41. Cluster 2 holds 100, 120 and 121, so its Y
# refreshes to floor((682 + 3) / 6) = 114 and pass 2 error is 14 + 6 + 7 = 27.
WORKED = runs((gray(0), 30), (gray(200), 30), (gray(100), 1), (gray(150), 1), (gray(120), 1),
              (gray(121), 1))

COLLIDE_A = (0x20, 0x60, 0xC0)
COLLIDE_B = (0xE0, 0x59, 0x88)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("color, expected", [
    ((0x00, 0x00, 0x00), 0x00),
    ((0xFF, 0xFF, 0xFF), 0xFF),
    ((0x00, 0x01, 0x00), 0x08),
    ((0x00, 0x00, 0x01), 0x20),
    ((0x00, 0x80, 0x00), 0x04),
    ((0x00, 0x00, 0x80), 0x10),
    ((0x12, 0x34, 0x56), 0x79),
    ((0x10, 0x80, 0x80), 0x04),
    (COLLIDE_A, 0x3B),
    (COLLIDE_B, 0x3B),
])
def test_hash(color, expected):
    assert color_hash(color) == expected


@pytest.mark.parametrize("total, count, expected", [
    (1, 2, 1),
    (3, 2, 2),
    (5, 2, 3),
    (301, 2, 151),
    (4, 3, 1),
    (5, 3, 2),
    (341, 3, 114),
    (130, 4, 33),
    (129, 4, 32),
    (16320, 64, 255),
    (0, 7, 0),
])
def test_refresh_rounds_half_up(total, count, expected):
    assert refresh_component(total, count) == expected


# ----------------------------------------------------------------------------
# Histogram and classification
# ----------------------------------------------------------------------------

def test_histogram_untracks_ninth_color():
    pixels = runs(*[(gray(entry), 1) for entry in range(8)], (gray(99), 50), (gray(0), 6))
    hist = histogram(pixels)
    assert len(hist.colors) == 8
    assert hist.counts == [7, 1, 1, 1, 1, 1, 1, 1]
    assert hist.untracked == 50
    assert hist.entry_of[8:58] == [-1] * 50
    assert classify(pixels, Config()).type in (TYPE_CLUSTER, TYPE_DCT)


def test_untracked_pixels_are_clustered():
    pixels = runs(*[(gray(10 * entry + 20), 1) for entry in range(8)], (gray(95, 120, 136), 56))
    decision = classify(pixels, Config(0xFFFF))
    assert decision.seeds == [0, 1, 2, 3]
    assert decision.type == TYPE_CLUSTER
    # 95 is nearest to seed 50 (entry 3): 45 + 8 + 8 per pixel, plus 10 to 40 for 60 to 90
    assert decision.error1 == 56 * 61 + 10 + 20 + 30 + 40
    assert decision.assign1[8:] == [3] * 56


@pytest.mark.parametrize("colors, block_type", [(1, TYPE_MASK1), (2, TYPE_MASK1),
                                                (3, TYPE_EXACT), (4, TYPE_EXACT)])
def test_exact_masks(colors, block_type):
    palette = [gray(200 - 40 * entry, 16 * entry, 255 - entry) for entry in range(colors)]
    pixels = [palette[(pixel * 7 // 3) % colors] for pixel in range(64)]
    decision = classify(pixels, Config(0))
    assert decision.type == block_type
    assert decision.palette == list(dict.fromkeys(pixels))
    assert [decision.palette[value] for value in decision.mask] == pixels


def test_exact_palette_in_first_appearance_order():
    pixels = runs((gray(9), 3), (gray(1), 60), (gray(5), 1))
    decision = classify(pixels, Config())
    assert decision.type == TYPE_EXACT
    assert decision.palette == [gray(9), gray(1), gray(5)]
    assert decision.mask[:4] == [0, 0, 0, 1] and decision.mask[63] == 2


def test_seed_ties_go_to_lower_entry():
    pixels = runs((gray(60), 5), (gray(180), 20), (gray(20), 10), (gray(60), 5),
                  (gray(240, 90, 160), 7), (gray(241, 90, 160), 7), (gray(20), 10))
    hist = histogram(pixels)
    assert hist.counts == [10, 20, 20, 7, 7]
    assert select_seeds(hist) == [1, 2, 0, 3]
    decision = classify(pixels, Config())
    assert decision.type == TYPE_CLUSTER
    assert decision.palette == [gray(180), gray(20), gray(60), gray(240, 90, 160)]
    assert decision.error1 == 7


def test_distance_ties_go_to_lower_index():
    pixels = runs(((100, 128, 128), 10), ((104, 128, 128), 20), ((0, 0, 0), 25),
                  ((255, 255, 255), 6), ((102, 128, 128), 2), ((102, 129, 128), 1))
    decision = classify(pixels, Config(40))
    assert decision.seeds == [2, 1, 0, 3]
    # both tie pixels are 2 and 3 away from clusters 1 (Y 104) and 2 (Y 100)
    assert decision.assign1[61:] == [1, 1, 1]
    assert decision.error1 == 2 + 2 + 3
    assert decision.type == TYPE_CLUSTER and decision.passes == 1


def test_worked_block_error_equal_to_thresh_is_mask():
    decision = classify(WORKED, Config(41))
    assert decision.error1 == 41
    assert decision.type == TYPE_CLUSTER and decision.passes == 1
    assert decision.palette == [gray(0), gray(200), gray(100), gray(150)]


def test_worked_block_thresh_minus_one_runs_pass2():
    decision = classify(WORKED, Config(40))
    assert decision.error1 == 41 and decision.error2 == 27
    assert decision.type == TYPE_CLUSTER
    assert decision.palette == [gray(0), gray(200), gray(114), gray(150)]
    assert decision.mask[60:] == [2, 3, 2, 2]


def test_worked_block_error2_against_thresh():
    assert classify(WORKED, Config(27)).type == TYPE_CLUSTER
    decision = classify(WORKED, Config(26))
    assert decision.type == TYPE_DCT and decision.error2 == 27


def test_worked_block_thresh_minus_one_without_pass2_is_dct():
    decision = classify(WORKED, Config(40, pass2_en=False))
    assert decision.type == TYPE_DCT
    assert decision.error1 == 41 and decision.error2 is None


def test_refresh_at_exact_half_in_block():
    pixels = runs((gray(0), 30), (gray(200), 29), (gray(100), 1), (gray(150), 1), (gray(120), 1),
                  (gray(121), 1), (gray(151, 129), 1))
    decision = classify(pixels, Config(40))
    assert decision.error1 == 43 and decision.error2 == 29
    assert decision.palette[3] == (151, 129, 128)


def test_empty_cluster_in_pass2_keeps_centroid():
    pixels = runs(((96, 128, 126), 10), ((95, 128, 131), 13), ((105, 128, 128), 9),
                  ((93, 128, 126), 10), ((96, 128, 131), 11), ((117, 128, 132), 5),
                  ((122, 128, 131), 6))
    decision = classify(pixels, Config(300))
    assert decision.error1 == 365 and decision.error2 == 229
    assert 2 not in decision.assign2
    assert decision.palette == [(95, 128, 131), (108, 128, 131), (100, 128, 127),
                                (93, 128, 126)]


# ----------------------------------------------------------------------------
# Records, packets and beats
# ----------------------------------------------------------------------------

def test_record_bytes_and_words():
    solid = [(0x10, 0x80, 0x80)] * 64
    encoder = encode([one_frame([Block(0x123, 0x45, solid), Block(0x129, 0x45, solid)])])
    assert encoder.results[0].record == bytes([0x01, 0x23, 0x45, 0x00, 0x10, 0x80, 0x80]
                                              + [0] * 8)
    assert encoder.results[1].record == bytes([0x01, 0x29, 0x45, 0x01, 0x04] + [0] * 8)
    assert encoder.words == [
        (0x45230103010006E0, 0xFF, 0),
        (0x0000000080801000, 0xFF, 0),
        (0x0145290100000000, 0xFF, 0),
        (0x0000000000000004, 0xFF, 0),
        (0x0000000000000000, 0x01, 1),
    ]


def test_mask_bit_order():
    first, second = gray(10), gray(90)
    pixels = [first] * 64
    pixels[1] = second
    pixels[9] = second
    record = encode([one_frame([Block(0, 0, pixels)])]).results[0].record
    assert record[10:18] == bytes([0x02, 0x02, 0, 0, 0, 0, 0, 0])

    pixels[63] = gray(50)
    record = encode([one_frame([Block(0, 0, pixels)])]).results[0].record
    assert record[0] == 0x30
    assert record[13:29] == bytes([0x04, 0x00, 0x04] + [0] * 12 + [0x80])


def test_dct_only_frame_fills_one_word():
    pixels = [(pixel * 4, 255 - pixel, (pixel * 37) % 256) for pixel in range(64)]
    encoder = encode([one_frame([Block(7, 2, pixels)])])
    assert encoder.words == [(0x02076003010006E0, 0xFF, 1)]
    assert len(encoder.dct_beats) == 32
    assert encoder.dct_beats[0] == ((0x04FE25 << 24) | 0x00FF00, 0)
    assert encoder.dct_beats[31][1] == 1


def test_packet_closed_before_frame_record_without_eof():
    solid = [gray(1)] * 64
    frames = [Frame(Config(), [Block(0, 0, solid)], eof=False), one_frame([Block(0, 0, solid)])]
    encoder = encode(frames)
    assert [last for _, _, last in encoder.words] == [0, 0, 1, 0, 0, 1]
    assert [keep for _, keep, _ in encoder.words] == [0xFF, 0xFF, 0x0F, 0xFF, 0xFF, 0x0F]


def test_stream_beats():
    pixels = [(pixel, 0x40, 0x80) for pixel in range(64)]
    beats = stream_beats([one_frame([Block(0x1FF, 0xFF, pixels)])])
    assert len(beats) == 32
    assert beats[0] == (0, 0x7FFFF, 0x014080_004080)
    assert beats[1] == (0, 0, 0x034080_024080)
    assert beats[31][0] == 1


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------

def two_color(first, second):
    return [second if pixel % 3 == 2 else first for pixel in range(64)]


def test_collision_inside_one_block():
    encoder = encode([one_frame([Block(0, 0, two_color(COLLIDE_A, COLLIDE_B)),
                                 Block(6, 0, two_color(COLLIDE_A, COLLIDE_B)),
                                 Block(12, 0, two_color(COLLIDE_B, COLLIDE_A))])])
    assert [result.hits for result in encoder.results] == [[False, False], [False, False],
                                                          [True, False]]
    assert encoder.results[2].record[3:5] == bytes([0x01, 0x3B])


def test_equal_centroids_hit_inside_one_block():
    pixels = runs(((101, 126, 128), 8), ((109, 130, 128), 8), ((108, 129, 128), 8),
                  ((105, 131, 128), 5), ((103, 127, 128), 8), ((100, 128, 128), 8),
                  ((104, 128, 128), 3), ((111, 126, 128), 4), ((98, 129, 128), 6),
                  ((96, 131, 128), 6))
    encoder = encode([one_frame([Block(0, 0, pixels)], thresh=151)])
    result = encoder.results[0]
    assert result.decision.error1 == 175 and result.decision.error2 == 151
    assert result.decision.palette == [(99, 128, 128), (108, 129, 128), (108, 129, 128),
                                       (103, 127, 128)]
    assert result.hits == [False, False, True, False]
    assert result.record[3:12] == bytes([0x04, 99, 128, 128, 108, 129, 128, 0x70, 103])


def test_cache_disabled_sends_literals():
    pixels = two_color(gray(5), gray(250))
    blocks = [Block(0, 0, pixels), Block(6, 0, pixels)]
    encoder = encode([one_frame(blocks, cache_en=False), one_frame(blocks)])
    assert [result.hits for result in encoder.results] == [[False, False], [False, False],
                                                          [False, False], [True, True]]


@pytest.mark.parametrize("skipped", [1, 2])
def test_lane_skipping_frames_starts_clear(skipped):
    colors = two_color(gray(30), gray(220))
    other = two_color(gray(31), gray(221))
    frames = [one_frame([Block(1, 0, colors), Block(2, 0, other)])]
    frames += [one_frame([Block(2, 0, other)]) for _ in range(skipped)]
    frames.append(one_frame([Block(1, 0, colors), Block(7, 0, colors)]))
    encoder = encode(frames)
    lane1 = [result.hits for result in encoder.results if result.lane == 1]
    assert lane1 == [[False, False], [False, False], [True, True]]
    assert all(not any(result.hits) for result in encoder.results if result.sof)
    assert decode(encoder.words, encoder.dct_beats)[-1].blocks[0].pixels == colors


def test_dct_blocks_leave_cache_alone():
    noise = [(pixel * 4, (pixel * 97) % 256, (pixel * 45) % 256) for pixel in range(64)]
    solid = [gray(77)] * 64
    encoder = encode([one_frame([Block(0, 0, solid), Block(6, 0, noise), Block(12, 0, solid)])])
    assert encoder.results[1].decision.type == TYPE_DCT
    assert encoder.results[2].hits == [True]


# ----------------------------------------------------------------------------
# Decoder round trip
# ----------------------------------------------------------------------------

def random_block(rng, col, row):
    kind = rng.randrange(5)
    if kind == 4:
        return Block(col, row, [tuple(rng.randrange(256) for _ in range(3)) for _ in range(64)])
    palette = [tuple(rng.choice((0, 16, 128, 235, 255)) for _ in range(3))
               for _ in range((1, 2, 4, 6)[kind])]
    return Block(col, row, [rng.choice(palette) for _ in range(64)])


@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("lanes", [4, 6, 7, 8])
def test_round_trip(seed, lanes):
    rng = random.Random(1000 * lanes + seed)
    frames = []
    for _ in range(rng.randrange(1, 5)):
        positions = sorted(rng.sample(range(4 * 64), rng.randrange(1, 40)))
        blocks = [random_block(rng, position % 64, position // 64) for position in positions]
        config = Config(rng.choice((0, 50, 300, 2000, 0xFFFF)), rng.random() < 0.7,
                        rng.random() < 0.7)
        frames.append(Frame(config, blocks))
    encoder = encode(frames, lanes)
    decoded = decode(encoder.words, encoder.dct_beats)

    assert [(frame.lanes, frame.config) for frame in decoded] == \
        [(lanes, frame.config) for frame in frames]
    rebuilt = [block for frame in decoded for block in frame.blocks]
    assert len(rebuilt) == len(encoder.results)
    for block, result in zip(rebuilt, encoder.results):
        decision = result.decision
        assert (block.col, block.row, block.type) == (result.col, result.row, decision.type)
        if decision.type == TYPE_CLUSTER:
            assert block.palette == decision.palette
            assert block.pixels == [decision.palette[value] for value in decision.mask]
        else:
            assert block.pixels == result.block.pixels
        assert block.hits == result.hits


def test_decoder_rejects_index_to_empty_entry():
    solid = [gray(3)] * 64
    encoder = encode([one_frame([Block(0, 0, solid), Block(6, 0, solid)])])
    assert encoder.results[1].hits == [True]
    # moving the second block to lane 1 leaves its index pointing at an empty entry
    data, keep, last = encoder.words[2]
    moved = data + (1 << 8 * ((len(encoder.results[0].record) + 6) % 8))
    words = list(encoder.words)
    words[2] = (moved, keep, last)
    with pytest.raises(DecodeError):
        decode(words, encoder.dct_beats)


def test_encoder_keeps_state_across_calls():
    blocks = [Block(0, 0, two_color(gray(8), gray(9)))]
    encoder = Encoder()
    encoder.encode_frame(one_frame(blocks))
    encoder.encode_frame(one_frame(blocks))
    assert [result.hits for result in encoder.results] == [[False, False], [False, False]]


# ----------------------------------------------------------------------------
# STATUS and the FRAMING_ERROR clear
# ----------------------------------------------------------------------------

def running():
    registers = ControlRegisters(7)
    registers.core_ready_rise()
    assert registers.run_transfer()
    return registers


def with_error():
    registers = running()
    registers.framing_error_detected()
    registers.status_copy()
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY | STATUS_FRAMING_ERROR
    return registers


def clear(registers):
    return registers.write(ADDRESS_STATUS, STATUS_FRAMING_ERROR, 0x1)


def test_status_after_power_up():
    registers = ControlRegisters(7)
    assert registers.read(ADDRESS_STATUS) == STATUS_CFG_BUSY
    assert not registers.can_load
    registers.core_ready_rise()
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY | STATUS_CFG_BUSY
    assert registers.run_transfer()
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY
    assert registers.core_config == Config()


def test_clear_reaches_core_with_next_transfer():
    registers = with_error()
    assert clear(registers) == RESPONSE_OKAY
    assert registers.read(ADDRESS_STATUS) == (STATUS_CORE_READY | STATUS_CFG_BUSY
                                              | STATUS_FRAMING_ERROR)
    assert registers.transfer_load() and registers.transfer.clear
    assert registers.core_framing_error
    assert registers.core_capture()
    assert not registers.core_framing_error
    assert registers.cfg_busy
    assert registers.transfer_complete()

    # the copy taken before the capture still shows the flag
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY | STATUS_FRAMING_ERROR
    registers.status_copy()
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY


@pytest.mark.parametrize("data, strobe", [
    (0x00000000, 0xF),
    (0x00000003, 0xF),
    (0xFFFFFFFB, 0xF),
    (0x00000004, 0xE),
    (0x00000004, 0x0),
    (0x00000400, 0x2),
    (0x00040000, 0x4),
    (0x04000000, 0x8),
])
def test_status_write_without_clear_changes_nothing(data, strobe):
    registers = with_error()
    assert registers.write(ADDRESS_STATUS, data, strobe) == RESPONSE_OKAY
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY | STATUS_FRAMING_ERROR
    assert not registers.can_load and not registers.pending_clear
    assert registers.core_framing_error


def test_error_in_capture_cycle_wins_and_uses_up_clear():
    registers = with_error()
    clear(registers)
    assert registers.run_transfer(framing_error=True)
    assert registers.core_framing_error

    registers.write(ADDRESS_CTRL, 0x1)
    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


def test_clear_while_transfer_without_clear_is_open():
    registers = with_error()
    registers.write(ADDRESS_CTRL, 0x2)
    assert registers.transfer_load() and not registers.transfer.clear
    clear(registers)
    assert registers.core_capture() and registers.core_framing_error
    assert registers.transfer_complete()
    assert registers.cfg_busy and registers.pending_clear

    assert registers.transfer_load() and registers.transfer.clear
    assert registers.core_capture() and not registers.core_framing_error
    assert registers.cfg_busy
    assert registers.transfer_complete() and not registers.cfg_busy


def test_clear_while_transfer_with_clear_is_open():
    registers = with_error()
    clear(registers)
    assert registers.transfer_load() and registers.transfer.clear
    clear(registers)
    assert registers.core_capture() and not registers.core_framing_error
    registers.framing_error_detected()
    assert registers.transfer_complete() and registers.cfg_busy

    # the second write clears the error detected after the first capture
    assert registers.transfer_load() and registers.transfer.clear
    assert registers.core_capture() and not registers.core_framing_error
    assert registers.transfer_complete() and not registers.cfg_busy


def test_two_clears_before_transfer_merge():
    registers = with_error()
    clear(registers)
    clear(registers)
    assert registers.run_transfer() and not registers.core_framing_error
    assert not registers.cfg_busy
    registers.framing_error_detected()

    registers.write(ADDRESS_THRESH, 0x40)
    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


def test_clear_then_ctrl_before_transfer_opens():
    registers = with_error()
    clear(registers)
    registers.write(ADDRESS_CTRL, 0x0)
    assert registers.run_transfer()
    assert registers.core_config == Config(DEFAULT_THRESH, False, False)
    assert not registers.core_framing_error and not registers.cfg_busy


def test_ctrl_after_clear_transfer_opened_keeps_later_error():
    registers = with_error()
    clear(registers)
    assert registers.transfer_load()
    registers.write(ADDRESS_CTRL, 0x0)
    assert registers.core_capture() and not registers.core_framing_error
    registers.framing_error_detected()
    assert registers.transfer_complete() and registers.cfg_busy

    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_config == Config(DEFAULT_THRESH, False, False)
    assert registers.core_framing_error and not registers.cfg_busy


def test_clear_in_load_cycle_waits_for_next_transfer():
    registers = with_error()
    registers.write(ADDRESS_CTRL, 0x1)
    assert registers.transfer_load()
    clear(registers)
    assert not registers.transfer.clear and registers.pending_clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error
    assert registers.run_transfer() and not registers.core_framing_error


def test_control_reset_keeps_core_error():
    registers = with_error()
    registers.control_reset_begin()
    assert registers.core_framing_error
    registers.control_reset_end(ready=False)
    assert registers.read(ADDRESS_STATUS) == STATUS_CFG_BUSY
    registers.core_ready_rise()
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY | STATUS_CFG_BUSY
    registers.status_copy()
    assert registers.read(ADDRESS_STATUS) & STATUS_FRAMING_ERROR


def test_control_reset_drops_clear_not_yet_loaded():
    registers = with_error()
    clear(registers)
    registers.control_reset()
    assert not registers.pending_clear
    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


def test_control_reset_after_capture_keeps_clear_applied():
    registers = with_error()
    clear(registers)
    assert registers.transfer_load() and registers.core_capture()
    registers.control_reset()
    assert not registers.core_framing_error
    assert registers.run_transfer() and not registers.core_framing_error


def test_control_reset_before_capture_drops_clear():
    registers = with_error()
    clear(registers)
    assert registers.transfer_load()
    registers.control_reset_begin()
    assert not registers.core_capture()
    registers.control_reset_end()
    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


def test_core_reset_during_clear_transfer():
    registers = with_error()
    clear(registers)
    assert registers.transfer_load()
    registers.core_reset_begin()
    assert not registers.core_framing_error
    assert registers.transfer is None and not registers.pending_clear
    assert registers.read(ADDRESS_STATUS) == STATUS_CFG_BUSY | STATUS_FRAMING_ERROR
    registers.core_reset_end()
    registers.framing_error_detected()

    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


@pytest.mark.parametrize("window", ["in reset", "before CORE_READY rises"])
def test_clear_while_core_not_ready_is_dropped(window):
    registers = with_error()
    registers.core_reset_begin()
    if window == "before CORE_READY rises":
        registers.core_reset_end(ready=False)
    assert clear(registers) == RESPONSE_OKAY
    assert not registers.pending_clear and not registers.core_framing_error
    assert registers.read(ADDRESS_STATUS) & STATUS_CFG_BUSY
    if window == "in reset":
        registers.core_reset_end(ready=False)
    registers.framing_error_detected()
    registers.core_ready_rise()

    assert registers.transfer_load() and not registers.transfer.clear
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_framing_error


def test_clear_written_after_core_ready_rises_is_carried():
    registers = with_error()
    registers.core_reset()
    registers.framing_error_detected()
    clear(registers)
    assert registers.run_transfer() and not registers.core_framing_error


def test_clear_and_status_read_on_one_edge():
    registers = with_error()
    value, response = registers.access(ADDRESS_STATUS, ADDRESS_STATUS, STATUS_FRAMING_ERROR, 0x1)
    assert response == RESPONSE_OKAY
    assert value == STATUS_CORE_READY | STATUS_FRAMING_ERROR
    assert registers.read(ADDRESS_STATUS) & STATUS_CFG_BUSY


def test_transfer_carries_register_values_at_load():
    registers = running()
    registers.write(ADDRESS_THRESH, 0x1234, 0x1)
    registers.write(ADDRESS_CTRL, 0x2)
    assert registers.read(ADDRESS_THRESH) == 0x0134
    assert registers.transfer_load()
    registers.write(ADDRESS_THRESH, 0x5600, 0x2)
    assert registers.core_capture() and registers.transfer_complete()
    assert registers.core_config == Config(0x0134, False, True)
    assert registers.run_transfer()
    assert registers.core_config == Config(0x5634, False, True)


@pytest.mark.parametrize("seed", range(4))
def test_random_events_keep_clear_rules(seed):
    rng = random.Random(seed)
    registers = running()
    unloaded = False        # accepted clear not yet in a loaded transfer
    protected = False       # error that no written clear may reach
    for _ in range(3000):
        event = rng.randrange(10)
        if registers.control_in_reset:
            if event < 5:
                registers.control_reset_end()
            continue
        if registers.core_in_reset:
            if event < 5:
                registers.core_reset_end(ready=rng.random() < 0.5)
            continue
        if event == 0:
            clear(registers)
            if registers.core_ready:
                unloaded, protected = True, False
        elif event == 1:
            registers.write(ADDRESS_CTRL, rng.randrange(4))
        elif event == 2:
            was_clear_pending = unloaded
            if registers.transfer_load():
                assert registers.transfer.clear == was_clear_pending
                unloaded = False
        elif event == 3:
            error = rng.random() < 0.3
            transfer = registers.transfer
            if registers.core_capture(error) and transfer.clear and not error:
                assert not protected
        elif event == 4:
            registers.transfer_complete()
        elif event == 5:
            registers.framing_error_detected()
            in_flight = registers.transfer is not None and registers.transfer.clear \
                and not registers.transfer.captured
            protected = not (unloaded or in_flight)
        elif event == 6:
            registers.status_copy()
        elif event == 7 and not registers.core_ready:
            registers.core_ready_rise()
        elif event == 8 and rng.random() < 0.1:
            registers.core_reset_begin()
            unloaded = protected = False
        elif event == 9 and rng.random() < 0.1:
            registers.control_reset_begin()
            unloaded = False

        if protected:
            assert registers.core_framing_error
        if unloaded or (registers.transfer is not None and registers.transfer.clear):
            assert registers.cfg_busy


# ----------------------------------------------------------------------------
# INFO and the metal revision
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("revision, info", [(0, 0x00000007), (1, 0x00000017)])
def test_info_by_revision(revision, info):
    registers = ControlRegisters(7, revision)
    assert registers.read(ADDRESS_INFO) == info
    assert registers.read(ADDRESS_ID) == ID_VALUE
    assert registers.read(ADDRESS_INFO) & INFO_REVISION_MASK == revision << 4


def test_revision_out_of_range():
    with pytest.raises(ValueError):
        ControlRegisters(7, 16)


@pytest.mark.parametrize("data, strobe", [
    (0xFFFFFFFF, 0xF),
    (0x00000000, 0xF),
    (0x000000F0, 0x1),
    (0x00000020, 0xF),
    (0xFFFFFFFF, 0x0),
])
def test_info_write_ignored(data, strobe):
    registers = ControlRegisters(7, 1)
    registers.core_ready_rise()
    assert registers.run_transfer()
    assert registers.write(ADDRESS_INFO, data, strobe) == RESPONSE_OKAY
    assert registers.read(ADDRESS_INFO) == 0x17
    assert registers.read(ADDRESS_STATUS) == STATUS_CORE_READY
    assert not registers.can_load and not registers.pending_clear


@pytest.mark.parametrize("revision", [0, 1])
def test_revision_kept_through_resets_and_traffic(revision):
    registers = ControlRegisters(7, revision)
    info = 7 | revision << 4
    registers.core_ready_rise()
    assert registers.run_transfer()

    # traffic, a transfer and a status copy
    registers.count(frames=1, blocks=40, dcts=3)
    registers.write(ADDRESS_THRESH, 0x0040)
    assert registers.transfer_load()
    assert registers.read(ADDRESS_INFO) == info
    assert registers.core_capture() and registers.transfer_complete()
    registers.status_copy()
    assert registers.read(ADDRESS_INFO) == info

    # core reset, read while the core is held and after
    registers.core_reset_begin()
    assert registers.read(ADDRESS_INFO) == info
    registers.core_reset_end()
    assert registers.read(ADDRESS_INFO) == info

    # control reset returns the other registers to their defaults
    registers.control_reset()
    assert registers.read(ADDRESS_INFO) == info
    assert registers.read(ADDRESS_THRESH) == DEFAULT_THRESH

    # both resets together
    registers.control_reset_begin()
    registers.core_reset_begin()
    registers.core_reset_end(ready=False)
    registers.control_reset_end()
    assert registers.read(ADDRESS_INFO) == info
    assert registers.revision == revision


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
WIDTHS = {"meta": 8, "in": 17, "frames": 8, "dma": 19, "dct": 13}


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    assert all(len(line) == digits for line in lines[1:]), path.name
    return [int(line, 16) for line in lines[1:]]


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out),
                    "--lanes", "7"], check=True, capture_output=True)
    return out


def case_names():
    return sorted({path.name.split(".")[0] for path in CASES_DIR.glob("*.meta.hex")})


def test_committed_vectors_are_current(generated):
    fresh = sorted(path.name for path in generated.glob("*.hex"))
    assert fresh == sorted(path.name for path in CASES_DIR.glob("*.hex"))
    for name in fresh:
        assert (generated / name).read_bytes() == (CASES_DIR / name).read_bytes(), name


@pytest.mark.parametrize("name", case_names())
def test_vectors_decode(name):
    data = {part: read_hex(CASES_DIR / f"{name}.{part}.hex", digits)
            for part, digits in WIDTHS.items()}
    beats, words, dct_beats, frames, blocks = data["meta"]
    assert (len(data["in"]), len(data["dma"]), len(data["dct"]), len(data["frames"])) == \
        (beats, words, dct_beats, frames)
    assert beats == 32 * blocks
    assert [value >> 67 for value in data["in"]] == ([0] * 31 + [1]) * blocks

    # block attributes on first beats only, SOF once a frame
    users = [(value >> 48) & 0x7FFFF for value in data["in"]]
    assert not any(users[beat] for beat in range(beats) if beat % 32)
    assert sum(users[beat] & 1 for beat in range(0, beats, 32)) == frames

    dma = [(value & (2**64 - 1), (value >> 64) & 0xFF, value >> 72) for value in data["dma"]]
    dct = [(value & (2**48 - 1), value >> 48) for value in data["dct"]]
    decoded = decode(dma, dct)
    assert len(decoded) == frames
    assert sum(len(frame.blocks) for frame in decoded) == blocks
    assert [frame.config.word for frame in decoded] == data["frames"]

    # the case table in the folder's README
    types = [sum(block.type == kind for frame in decoded for block in frame.blocks)
             for kind in range(4)]
    rows = [line.split() for line in (CASES_DIR / "README.rst").read_text().splitlines()
            if line.startswith(f"``{name}`` ") and line.split()[1].isdigit()]
    assert len(rows) == 1
    assert [int(value) for value in rows[0][1:7]] == [frames, blocks] + types
