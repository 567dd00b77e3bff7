#!/usr/bin/env python3
# Self-check of the reference model

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gconv_model as model
from gconv_model import PARTITIONS, LANES, PERM_IDENTITY, PERM_SHUFFLE


def truncating(product, shift):
    # wrong on purpose: rounds toward zero
    magnitude = abs(product) >> shift
    return -magnitude if product < 0 else magnitude


def tie_results(rounding):
    return [model.requantize(value, 1, 1, rounding) for value in (5, -5, 3, -3)]


def test_shuffle_lanes_match_channels():
    # every byte tagged with its own channel number
    words = [[16 * source + channel - 64 for channel in range(LANES)] for source in range(PARTITIONS)]
    by_lanes = model.gather_shuffle_lanes(words)
    assert by_lanes == model.gather_shuffle_channels(words)
    for destination in range(PARTITIONS):
        for byte in range(2):
            for source in range(PARTITIONS):
                assert by_lanes[destination][8 * byte + source] + 64 == 16 * source + 2 * destination + byte

    value = 12345
    for _ in range(50):
        words = []
        for source in range(PARTITIONS):
            word = []
            for lane in range(LANES):
                value = (value * 1103515245 + 12345) % (1 << 31)
                word.append((value >> 16) % 256 - 128)
            words.append(word)
        assert model.gather_shuffle_lanes(words) == model.gather_shuffle_channels(words)

    # crossbar is conflict-free: each lane of each source feeds exactly one destination
    for lane in range(LANES):
        assert sorted(model.crossbar_source(destination, lane) for destination in range(PARTITIONS)) == list(range(8))


def test_rounding_ties_and_clamps():
    assert tie_results(model.round_half_away) == [3, -3, 2, -2]
    assert model.round_half_away(6, 2) == 2
    assert model.round_half_away(-6, 2) == -2
    assert model.round_half_away(-7, 2) == -2
    assert model.round_half_away(7, 0) == 7
    assert model.round_half_away(3 << 30, 31) == 2
    assert model.requantize(200, 1, 0) == 127
    assert model.requantize(-200, 1, 0) == -128
    assert model.requantize(255, 1, 1) == 127
    assert model.requantize(-257, 1, 1) == -128
    assert model.requantize(-255, 1, 1) == -128
    assert model.requantize((1 << 23) - 1, 0xFFFF, 31) == 127
    assert model.requantize(-(1 << 23), 0xFFFF, 31) == -128
    assert model.requantize(12345, 0, 7) == 0

    # 24-bit wrap before the multiply
    assert model.requantize(1 << 23, 1, 16) == -128
    assert model.requantize(-(1 << 23) - 1, 1, 17) == 64


def test_wrong_rounding_is_caught():
    assert tie_results(truncating) != tie_results(model.round_half_away)
    assert tie_results(truncating) == [2, -2, 1, -1]


# Identity layer at g = 16 on inputs 1..16, expected outputs worked out by hand
HAND_INPUTS = list(range(1, 17))
HAND_CHANNELS = [
    # bias, scale, shift, weights (index: value), result
    (-100, 3, 2, {i: 1 for i in range(16)}, 27),        # 136-100 = 36, *3 = 108, /4 = 27
    (0, 1, 0, {1: 1}, 2),
    (0, 1, 0, {i: -1 for i in range(16)}, -128),        # -136 clamps
    (0, 1, 7, {i: 127 for i in range(16)}, 127),        # 17272/128 = 134.9 clamps
    (0, 1, 1, {0: 5}, 3),                               # +2.5 rounds away
    (0, 1, 1, {0: -5}, -3),                             # -2.5 rounds away
    (1, 0xFFFF, 16, {15: 2}, 33),                       # 33*65535/65536 = 32.9995
    (99, 0, 5, {3: 7}, 0),
    ((1 << 23) - 1, 1, 16, {0: 1}, -128),               # wraps to -2^23, /65536 = -128
    (-(1 << 23), 1, 17, {0: -1}, 64),                   # wraps to 2^23-1, /131072 = 63.99999
    (0, 1, 0, {i: 1 - 2 * (i % 2) for i in range(16)}, -8),
    (-1360, 7, 3, {i: i for i in range(16)}, 0),        # sum i*(i+1) = 1360
    (7, 1, 31, {}, 0),
    (3, 1, 1, {}, 2),
    (-3, 1, 1, {}, -2),
    (0, 1, 4, {14: -128}, -120),                        # -1920/16
]


def hand_layer(rounding):
    parameters = [(bias, scale, shift) for bias, scale, shift, _, _ in HAND_CHANNELS]
    weights = [[row.get(i, 0) for i in range(16)] for _, _, _, row, _ in HAND_CHANNELS]
    image = model.encode_layer_image(16, parameters, weights)
    base = 250
    commands = [model.encode_load(partition, base, len(image)) for partition in range(PARTITIONS)]
    commands += [model.encode_tile_in(0, 1), model.encode_layer(16, PERM_IDENTITY, 0, base, 1),
                 model.encode_result_out(1, 1)]
    tile = [[HAND_INPUTS] for _ in range(PARTITIONS)]
    engine = model.Engine(rounding)
    results = engine.run(commands, model.tile_to_beats(tile, 1), image * PARTITIONS)
    assert engine.vectors == 8 * 16 and engine.layer_cycles == 31 and engine.layers == 1
    return [model.int_to_word(beat) for beat in results]


def test_identity_layer_by_hand():
    expected = [result for *_, result in HAND_CHANNELS]
    assert hand_layer(model.round_half_away) == [expected] * PARTITIONS
    assert hand_layer(truncating)[0] != expected


BLOCKS = {
    1: [1], 2: [2], 3: [3], 4: [4], 5: [5], 6: [6], 7: [7], 8: [8],
    9: [5, 4], 10: [5, 5], 11: [6, 5], 12: [6, 6], 13: [7, 6], 14: [7, 7], 15: [8, 7], 16: [8, 8],
    17: [8, 5, 4], 18: [8, 5, 5], 19: [8, 6, 5], 20: [8, 6, 6], 21: [8, 7, 6], 22: [8, 7, 7],
    23: [8, 8, 7], 24: [8, 8, 8], 49: [8, 8, 8, 8, 8, 5, 4],
}


def test_block_schedule():
    for pixels, sizes in BLOCKS.items():
        assert model.block_sizes(pixels) == sizes, pixels
    for pixels in range(1, 257):
        for width in model.GROUP_WIDTHS:
            order = model.gather_order(pixels, width)
            assert len(order) == model.gather_cycles(pixels, width)
            vectors = [entry for entry in order if entry is not None]
            assert sorted((pixel, slot) for pixel, slot, _ in vectors) == [
                (pixel, slot) for pixel in range(pixels) for slot in range(width)]
            last_read = max(cycle for cycle, entry in enumerate(order) if entry is not None)
            assert last_read + 1 == model.read_span(pixels, width)
    assert model.gather_order(1, 2) == [(0, 0, 0), None, (0, 1, 0), None]
    assert model.read_span(1, 16) == 31 and model.read_span(2, 16) == 32
    assert model.gather_order(9, 2)[:6] == [(0, 0, 0), (1, 0, 1), (2, 0, 2), (3, 0, 3), (4, 0, 4), (0, 1, 0)]


def test_schedule_matches_direct():
    value = 99
    for width in model.GROUP_WIDTHS:
        for pixels in (1, 2, 9, 17, 49):
            def next_int8():
                nonlocal value
                value = (value * 6364136223846793005 + 1442695040888963407) % (1 << 64)
                return (value >> 56) - 128
            inputs = [[next_int8() for _ in range(LANES)] for _ in range(pixels)]
            parameters = [(next_int8() * 1000, next_int8() + 128, 8) for _ in range(LANES)]
            weights = [[next_int8() for _ in range(width)] for _ in range(LANES)]
            direct = [model.compute_word(vector, width, parameters, weights) for vector in inputs]
            assert model.layer_by_schedule(inputs, width, parameters, weights) == direct


def test_encodings():
    assert model.encode_parameter(-1, 0xFFFF, 31) == 0x1FFFFFFFFFFF
    assert model.encode_parameter(0x123456, 0x89AB, 5) == 0x0589AB123456
    assert model.decode_parameter(0x0589AB123456) == (0x123456, 0x89AB, 5)
    assert model.encode_layer(16, PERM_SHUFFLE, 0, 0x30, 256) == 0x80100307
    assert model.encode_layer(2, PERM_IDENTITY, 1, 0xFF, 1) == 0x80001FF8
    assert model.encode_load(7, 0xFF, 256) == 0x3FFBFC00
    assert model.encode_tile_in(1, 256) == 0x40010001
    assert model.encode_result_out(0, 49) == 0xC0003100
    assert model.decode_command(0x80100307)["base"] == 0x30
    for word in (0x40000001, 0x40020000, 0xC001FF00, 0x80000003):
        try:
            model.decode_command(word)
        except model.CommandRejected:
            continue
        raise AssertionError("accepted %08x" % word)

    # g = 2, slot 1: lane 2q+i holds the weight of output 2q+1 for input i
    weights = [[8 * output + position for position in range(2)] for output in range(16)]
    image = model.encode_layer_image(2, [(0, 0, 0)] * 16, weights)
    assert len(image) == 20
    assert image[18] == 0x3938_2928_1918_0908
    assert image[19] == 0x7978_6968_5958_4948
    bank = [None] * 256
    for offset, word in enumerate(image):
        bank[(250 + offset) % 256] = word
    assert model.read_layer_image(bank, 250, 2)[1] == weights


def test_beat_order():
    tile = [[[16 * partition + pixel] * LANES for pixel in range(3)] for partition in range(PARTITIONS)]
    beats = model.tile_to_beats(tile, 3)
    assert len(beats) == 24
    assert model.int_to_word(beats[9]) == [17] * LANES
    assert model.int_to_word(beats[23]) == [16 * 7 + 2] * LANES


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
        print("pass", name)
    print("model self-check: %d tests passed" % len(tests))


if __name__ == "__main__":
    main()
